#!/usr/bin/env bash
# usage: tb/run_bench.sh LOG_DIR RUN... -- COMMAND...
# a run is named as sign-off names it (test=stalls,seed=2), and passes when
# its log ends in BENCH PASS with no failure, error or failed assertion
set -u

log_dir=$1
shift
runs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  runs+=("$1")
  shift
done
shift
mkdir -p "$log_dir"

passed=0
failed=0
for run in "${runs[@]}"; do
  plusargs="+${run//,/ +}"
  log="$log_dir/${run//[=,]/_}.log"
  start=$(date +%s%N)
  timeout 300 "$@" $plusargs +period_ns=0.714 > "$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  last=$(grep -v '^- \|^$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|\$error' "$log"; then
    passed=$((passed + 1))
    printf 'pass  %-22s %6d ms\n' "$run" "$milliseconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-22s %6d ms  exit %d\n' "$run" "$milliseconds" "$status"
    grep -m 2 'BENCH FAIL\|%Error\|Assertion failed' "$log" | sed 's/^/      /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done

echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
