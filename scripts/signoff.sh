#!/usr/bin/env bash
# Full build and sign-off of the block

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

routed=build/route/siarnaq_adr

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

finish
