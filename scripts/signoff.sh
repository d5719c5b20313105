#!/usr/bin/env bash
# Full build and sign-off of the seven releases

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

routed=build/route/siarnaq_adr
eco=build/eco/layout/siarnaq_adr
tapeout=build/tapeout/layout/siarnaq_adr
metalfix=build/metalfix/layout/siarnaq_adr

# the layout, sign-off and own checks of a release laid out again from synthesis, as
# respin_steps NAME CONFIGURATION SIGNOFF_NAME
respin_steps() {
  local name=$1 config=$2 signed=$3
  local result=build/$name/route/siarnaq_adr
  step $name-layout make $name-layout $name-handoff
  step $name-outline make $name-outline-check
  step $name-sign-off signoff run $config ${SIGNOFF_ARGS:-}
  step $name-power python3 scripts/power_units.py build/signoff/$signed/power/instances.tsv $result.v
  step $name-equivalence make $name-equiv
  step $name-scan-shift make $name-scan
  step $name-reset-known make gate-reset GATE_NETLIST=$result.v GATE_DIR=build/$name/gatesim
  step $name-clock make $name-clock-check
  step $name-utilization make $name-floorplan-check
  step $name-macros python3 scripts/check_macros.py $result.v
  step $name-timing make $name-timing
  step $name-raster-loop python3 scripts/check_raster_loop.py build/$name/route/reports/timing_func.rpt.raster_loop
  step $name-exceptions make $name-exceptions-report
  step $name-models make $name-models-check
  step $name-abstract make $name-abstract-check
  step $name-units python3 scripts/count_units.py build/$name/synth/units.rpt $result.def
  step $name-spares make $name-spares-check
  step $name-chains make $name-chains-check
  step $name-revision make $name-revision-check
  step $name-bench make $name-bench
  step $name-two-engines make $name-bench-engines2
  step $name-coverage make $name-coverage
}

# release 1.0, rebuilt from the frozen files
step layout make gds handoff
step sign-off signoff run signoff/siarnaq_adr.toml ${SIGNOFF_ARGS:-}
step scan-shift make gate-scan GATE_NETLIST=$routed.v
step reset-known make gate-reset GATE_NETLIST=$routed.v
step clock make clock-check
step utilization python3 scripts/check_floorplan.py $routed.def flow/flow.mk
step macros python3 scripts/check_macros.py $routed.v
step raster-loop python3 scripts/check_raster_loop.py build/route/reports/raster_loop.rpt
step exceptions make exceptions-report
step models make models-check
step abstract make abstract-check
step units python3 scripts/count_units.py build/synth/units.rpt $routed.def

# release 1.1, the ECO on that database
step eco-layout make eco eco-handoff
step eco-frozen make eco-frozen-check
step eco-sign-off signoff run signoff/siarnaq_adr_selftest.toml ${SIGNOFF_ARGS:-}
step eco-equivalence make eco-equiv
step eco-scan-shift make eco-scan
step eco-reset-known make gate-reset GATE_NETLIST=$eco.v GATE_DIR=build/eco/gatesim
step eco-clock make eco-clock-check
step eco-utilization python3 scripts/check_floorplan.py $eco.def flow/flow.mk
step eco-macros python3 scripts/check_macros.py $eco.v
step eco-timing make eco-timing
step eco-raster-loop python3 scripts/check_raster_loop.py build/eco/layout/reports/timing_eco_func.rpt.raster_loop
step eco-exceptions make eco-exceptions-report
step eco-models make eco-models-check
step eco-abstract make eco-abstract-check
step eco-units python3 scripts/count_units.py build/eco/synth/units.rpt $eco.def

# release 1.2, the tape-out ECO on the release 1.1 database
step tapeout-layout make tapeout-layout tapeout-gds tapeout-handoff
step tapeout-frozen make tapeout-frozen-check
step tapeout-sign-off signoff run signoff/siarnaq_adr_tapeout.toml ${SIGNOFF_ARGS:-}
step tapeout-equivalence make tapeout-equiv
step tapeout-scan-shift make tapeout-scan
step tapeout-reset-known make gate-reset GATE_NETLIST=$tapeout.v GATE_DIR=build/tapeout/gatesim
step tapeout-clock make tapeout-clock-check
step tapeout-utilization python3 scripts/check_floorplan.py $tapeout.def flow/flow.mk
step tapeout-macros python3 scripts/check_macros.py $tapeout.v
step tapeout-timing make tapeout-timing
step tapeout-raster-loop python3 scripts/check_raster_loop.py build/tapeout/layout/reports/timing_tapeout_func.rpt.raster_loop
step tapeout-exceptions make tapeout-exceptions-report
step tapeout-models make tapeout-models-check
step tapeout-abstract make tapeout-abstract-check
step tapeout-units python3 scripts/count_units.py build/tapeout/synth/units.rpt $tapeout.def
step tapeout-spares make tapeout-spares-check
step tapeout-chains make tapeout-chains-check
step tapeout-revision make tapeout-revision-check
step tapeout-two-engines make tapeout-bench-engines2

# release 1.3, the metal-only change on the release 1.2 database; the 1.1 and 1.2 runs that CI
# leaves to the later releases run here
step eco-function signoff run signoff/siarnaq_adr_selftest.toml --only lock,design,bench,coverage,mutants --out build/signoff/selftest-function
step tapeout-vectors make tapeout-cases-check
step tapeout-four-state make tapeout-bench-four-state
step metalfix-layout make metalfix-layout metalfix-gds metalfix-handoff metalfix-masks
step metalfix-masks-selftest make masks-selftest
step metalfix-sign-off signoff run signoff/siarnaq_adr_metalfix.toml ${SIGNOFF_ARGS:-}
step metalfix-equivalence make metalfix-equiv
step metalfix-scan-shift make metalfix-scan
step metalfix-reset-known make gate-reset GATE_NETLIST=$metalfix.v GATE_DIR=build/metalfix/gatesim
step metalfix-clock make metalfix-clock-check
step metalfix-utilization python3 scripts/check_floorplan.py $metalfix.def flow/flow.mk
step metalfix-macros python3 scripts/check_macros.py $metalfix.v
step metalfix-timing make metalfix-timing
step metalfix-raster-loop python3 scripts/check_raster_loop.py build/metalfix/layout/reports/timing_metalfix_func.rpt.raster_loop
step metalfix-exceptions make metalfix-exceptions-report
step metalfix-models make metalfix-models-check
step metalfix-abstract make metalfix-abstract-check
step metalfix-cells make metalfix-cells-check
step metalfix-spares make metalfix-spares-check
step metalfix-chains make metalfix-chains-check
step metalfix-revision make metalfix-revision-check
step metalfix-bench make metalfix-bench
step metalfix-two-engines make metalfix-bench-engines2
step metalfix-coverage make metalfix-coverage

# release 2.0, the low-power respin laid out again from synthesis; the 1.3 runs that CI leaves to
# the later release run here
step metalfix-vectors make metalfix-cases-check
step metalfix-function signoff run signoff/siarnaq_adr_metalfix.toml --only lock,design,bench,coverage,mutants --out build/signoff/metalfix-function
step metalfix-four-state make metalfix-bench-four-state
respin_steps lowpower signoff/siarnaq_adr_lowpower.toml siarnaq_adr-lowpower

# release 3.0, the 125 MHz speed grade laid out again from synthesis; the 2.0 runs that CI leaves to
# the later release run here
step lowpower-vectors make lowpower-cases-check
step lowpower-function signoff run signoff/siarnaq_adr_lowpower.toml --only lock,design,bench,coverage,mutants --out build/signoff/lowpower-function
step lowpower-four-state make lowpower-bench-four-state
respin_steps fast signoff/siarnaq_adr_fast.toml siarnaq_adr-fast
step fast-groups make fast-groups

# release 3.1, release 3.0 with its defects mended, laid out again from synthesis; the 3.0 runs that
# CI leaves to the later release run here
step fast-vectors make fast-cases-check
step fast-function signoff run signoff/siarnaq_adr_fast.toml --only lock,design,bench,coverage,mutants --out build/signoff/fast-function
step fast-four-state make fast-bench-four-state
respin_steps fix signoff/siarnaq_adr_fix.toml siarnaq_adr-fix
step fix-groups make fix-groups
step fix-crossing-benches make fix-cdc

finish
