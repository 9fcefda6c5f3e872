#!/bin/sh
# usage: run_model.sh MODEL.m WORKDIR [EXPECTED_MESSAGE]
# with EXPECTED_MESSAGE the model must fail, and with that message
set -u

model=$1
work=$2
expected=${3:-}
name=$(basename "$model" .m)
mkdir -p "$work"

rumur --threads 4 --deadlock-detection stuck --output "$work/$name.c" "$model" || exit 2
gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || exit 2

start=$(date +%s)
timeout 300 "$work/$name" > "$work/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -n 1)

if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within 300 s"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
    echo "PASS $name: ${states:-?} states in ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: exit $status, see $work/$name.log"
  grep -m 1 -A 2 "error trace for" "$work/$name.log"
  exit 1
fi

if [ $status -eq 1 ] && grep -q "error(s) found" "$work/$name.log" \
   && grep -qF "$expected" "$work/$name.log"; then
  echo "PASS $name: fails as intended ($expected)"
  exit 0
fi
echo "FAIL $name: expected a failure with \"$expected\", got exit $status"
grep -m 1 -A 2 "error trace for" "$work/$name.log"
exit 1
