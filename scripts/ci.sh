#!/usr/bin/env bash
# Checks run at every landing

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

config=signoff/siarnaq_adr.toml
selftest=signoff/siarnaq_adr_selftest.toml
tapeout=signoff/siarnaq_adr_tapeout.toml
placed=build/place/siarnaq_adr.placed

# release 1.0, the frozen design
step function signoff run $config --only lock,design,bench,coverage,mutants --out build/signoff/ci
step four-state make bench-four-state
step two-engines make bench-engines2
step synthesis make synth
step macros python3 scripts/check_macros.py build/synth/siarnaq_adr.v
step global-placement make gpl-check
step placement make place
step floorplan make place-check
step gate-level make gate
step equivalence make equiv EQUIV_NETLIST=$placed.v
step early signoff run $config --early $placed.def

# release 1.1, the self-test as a patch on the frozen sources; its runs repeat four-state in
# release 1.2's, and make eco-bench-four-state and eco-bench-engines2 run them on these sources
step eco-sources make eco-src
step eco-function signoff run $selftest --only lock,design,bench,coverage,mutants --out build/signoff/ci-selftest
step eco-synthesis make eco-synth
step eco-macros python3 scripts/check_macros.py build/eco/synth/siarnaq_adr.v
step eco-equivalence make eco-equiv ECO_EQUIV_NETLIST=build/eco/synth/siarnaq_adr.v
step eco-early signoff run $selftest --early build/eco/synth/siarnaq_adr.v --out build/signoff/ci-selftest-early

# release 1.2, the tape-out patches on top of release 1.1's; the vectors check regenerates those
# of every release, and the two-engine runs are in make signoff
step tapeout-sources make tapeout-src
step tapeout-vectors make tapeout-cases-check
step tapeout-function signoff run $tapeout --only lock,design,bench,coverage,mutants --out build/signoff/ci-tapeout
step tapeout-four-state make tapeout-bench-four-state
step tapeout-synthesis make tapeout-synth
step tapeout-macros python3 scripts/check_macros.py build/tapeout/synth/siarnaq_adr.v
step tapeout-equivalence make tapeout-equiv TAPEOUT_EQUIV_NETLIST=build/tapeout/synth/siarnaq_adr.v
step tapeout-early signoff run $tapeout --early build/tapeout/synth/siarnaq_adr.v --out build/signoff/ci-tapeout-early

finish
