#!/usr/bin/env bash
# Checks run at every landing

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

config=signoff/siarnaq_adr.toml
selftest=signoff/siarnaq_adr_selftest.toml
tapeout=signoff/siarnaq_adr_tapeout.toml
metalfix=signoff/siarnaq_adr_metalfix.toml
lowpower=signoff/siarnaq_adr_lowpower.toml
fast=signoff/siarnaq_adr_fast.toml
fix=signoff/siarnaq_adr_fix.toml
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

# Release 1.1, the self-test as a patch on the frozen sources. Releases 1.2 and 1.3 repeat its runs,
# so its function check runs in make signoff.
step eco-sources make eco-src
step eco-synthesis make eco-synth
step eco-macros python3 scripts/check_macros.py build/eco/synth/siarnaq_adr.v
step eco-equivalence make eco-equiv ECO_EQUIV_NETLIST=build/eco/synth/siarnaq_adr.v
step eco-early signoff run $selftest --early build/eco/synth/siarnaq_adr.v --out build/signoff/ci-selftest-early

# Release 1.2, the tape-out patches on top of release 1.1's. Release 1.3 regenerates every vector and
# repeats its runs, so its vectors, function and four-state checks run in make signoff.
step tapeout-sources make tapeout-src
step tapeout-synthesis make tapeout-synth
step tapeout-macros python3 scripts/check_macros.py build/tapeout/synth/siarnaq_adr.v
step tapeout-equivalence make tapeout-equiv TAPEOUT_EQUIV_NETLIST=build/tapeout/synth/siarnaq_adr.v
step tapeout-early signoff run $tapeout --early build/tapeout/synth/siarnaq_adr.v --out build/signoff/ci-tapeout-early

# Release 1.3, the metal-only change's patches on top of release 1.2's. Release 2.0 regenerates every
# vector and repeats its runs, so its vectors, function and four-state checks run in make signoff.
step metalfix-sources make metalfix-src
step metalfix-synthesis make metalfix-synth
step metalfix-macros python3 scripts/check_macros.py build/metalfix/synth/siarnaq_adr.v
step metalfix-equivalence make metalfix-equiv METALFIX_EQUIV_NETLIST=build/metalfix/synth/siarnaq_adr.v
step metalfix-early signoff run $metalfix --early build/metalfix/synth/siarnaq_adr.v --out build/signoff/ci-metalfix-early

# Release 2.0, the power patches on top of release 1.3's. Release 3.0 regenerates every vector and
# repeats its runs, so its vectors, function and four-state checks run in make signoff.
step lowpower-sources make lowpower-src
step lowpower-synthesis make lowpower-synth
step lowpower-macros python3 scripts/check_macros.py build/lowpower/synth/siarnaq_adr.v
step lowpower-equivalence make lowpower-equiv LOWPOWER_EQUIV_NETLIST=build/lowpower/synth/siarnaq_adr.v
step lowpower-early signoff run $lowpower --early build/lowpower/synth/siarnaq_adr.v --out build/signoff/ci-lowpower-early

# Release 3.0, the 125 MHz speed grade on top of release 2.0's patches. Release 3.1 regenerates every
# vector and repeats its runs, so its vectors, function and four-state checks run in make signoff.
step fast-sources make fast-src
step fast-synthesis make fast-synth
step fast-macros python3 scripts/check_macros.py build/fast/synth/siarnaq_adr.v
step fast-equivalence make fast-equiv FAST_EQUIV_NETLIST=build/fast/synth/siarnaq_adr.v
step fast-early signoff run $fast --early build/fast/synth/siarnaq_adr.v --out build/signoff/ci-fast-early

# release 3.1, the mends of release 3.0's defects on top of its patches
step fix-sources make fix-src
step fix-vectors make fix-cases-check
step fix-function signoff run $fix --only lock,design,bench,coverage,mutants --out build/signoff/ci-fix
step fix-four-state make fix-bench-four-state
step fix-crossing-benches make fix-cdc
step fix-synthesis make fix-synth
step fix-macros python3 scripts/check_macros.py build/fix/synth/siarnaq_adr.v
step fix-equivalence make fix-equiv FIX_EQUIV_NETLIST=build/fix/synth/siarnaq_adr.v
step fix-early signoff run $fix --early build/fix/synth/siarnaq_adr.v --out build/signoff/ci-fix-early

finish
