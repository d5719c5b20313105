#!/usr/bin/env bash
# Checks run at every landing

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

config=signoff/siarnaq_adr.toml
placed=build/place/siarnaq_adr.placed

step vectors make cases-check
step function signoff run $config --only lock,design,bench,coverage,mutants --out build/signoff/ci
step four-state make bench-poppy
step synthesis make synth
step macros python3 scripts/check_macros.py build/synth/siarnaq_adr.v
step global-placement make gpl-check
step placement make place
step floorplan make place-check
step gate-level make gate
step equivalence make equiv EQUIV_NETLIST=$placed.v
step early signoff run $config --early $placed.def

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
