#!/usr/bin/env bash
# Full build and sign-off of both releases

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

routed=build/route/siarnaq_adr
eco=build/eco/layout/siarnaq_adr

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
step eco-exceptions make exceptions-report ROUTED=$eco EXCEPTIONS_DIR=build/eco/exceptions
step eco-models make eco-models-check
step eco-abstract make eco-abstract-check
step eco-units python3 scripts/count_units.py build/eco/synth/units.rpt $eco.def

finish
