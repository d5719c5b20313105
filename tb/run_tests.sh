#!/usr/bin/env bash
# Bench test runner

set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 LOG_DIR RUN_DIR 'TEST...' COMMAND..." >&2
  exit 2
fi
log_dir=$1
run_dir=$2
tests=$3
shift 3
mkdir -p "$log_dir"
log_dir=$(cd "$log_dir" && pwd)

# Refuse an empty run
if [ -z "${tests// /}" ]; then
  echo "no test folders found"
  echo "0 passed, 1 failed"
  exit 1
fi

period=()
if [ -n "${PERIOD_NS:-}" ]; then
  period=("+period_ns=$PERIOD_NS")
fi

passed=0
failed=0
for test in $tests; do
  log=$log_dir/$test.log
  start=$(date +%s.%N)

  # Run one test
  (cd "$run_dir" && "$@" "+test=$test" "${period[@]}") > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd, - | sed 's/,/, /g')

  # Judge it by its exit status and its last line, past the simulator footer
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-14s %6.1f s  %s\n' "$test" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL %-14s %6.1f s  exit %d, log %s\n' "$test" "$seconds" "$status" "$log"
    grep -m 5 -E '^ERROR|%Error|[Ee]rror:' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
