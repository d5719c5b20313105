#!/usr/bin/env bash
# Full build and sign-off of the block

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

routed=build/route/siarnaq_adr

step layout make gds handoff
step sign-off signoff run signoff/siarnaq_adr.toml ${SIGNOFF_ARGS:-}
step scan-shift make gate-scan GATE_NETLIST=$routed.v
step reset-known make gate-reset GATE_NETLIST=$routed.v
step clock make clock-check
step utilization python3 scripts/check_floorplan.py $routed.def flow/flow.mk
step macros python3 scripts/check_macros.py $routed.v
step raster-loop python3 scripts/check_raster_loop.py build/route/reports/raster_loop.rpt

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
