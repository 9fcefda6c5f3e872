#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUT_DIR" >&2
  exit 2
fi
out=$1
root=$(dirname "$0")/../..
build=${BUILD:-$root/build}
mkdir -p "$out"

# the layout command of the flow, from the tools include
layout=$(make --no-print-directory -s -f "$root/tools/tools.mk" FLOW_THREADS=4 \
  --eval 'layout-command: ; @echo $(call layout,-no_init)' layout-command 2> /dev/null)
if [ -z "$layout" ] || ! command -v "${layout%% *}" > /dev/null; then
  echo "the layout tool is not installed"
  exit 1
fi

# Each case breaks a good database of the flow, and the check must give a failing line for each fault
# that the case makes.
missed=0
seen=0
source "$root/tests/cases/verdict.sh"
bad_case() {
  local name=$1 level=$2 state=$3 input=$4
  shift 4
  local database=$out/supplies_bad_$name.odb log=$out/supplies_bad_$name.log status
  if [ ! -f "$input" ]; then
    echo "bad case $name: $input is missing"
    missed=$((missed + 1))
    return
  fi
  if ! CASE_INPUT=$input CASE_OUTPUT=$database timeout 1800 $layout "$root/tests/cases/supplies_bad_$name.tcl" \
      > "$out/supplies_bad_${name}_edit.log" 2>&1 < /dev/null || [ ! -f "$database" ]; then
    tail -n 20 "$out/supplies_bad_${name}_edit.log"
    echo "bad case $name: the bad database was not written"
    missed=$((missed + 1))
    return
  fi
  sed -n "s/^\(moved\|disconnected\|added\|removed\|marked\) /bad case $name | made: \1 /p" "$out/supplies_bad_${name}_edit.log"

  "$root/scripts/check_supplies.sh" "$level" "$state" "$database" > "$log" 2>&1
  status=$?
  rm -f "$database"
  judge_bad_case "$name" "supply check" "$log" "$status" "$@"
}

bad_case top vcache routed "$build/vcache/final.odb" \
  "supply_nets: VSS is SIGNAL" \
  "slice_rails: u_slice2/VDD on VDD, not VDD_SW" \
  "top_cells: 2 pins off their rail" \
  "register_files: 1 pins off their rail: .*/VDD on VDD_SW, not VDD" \
  "supply_pins: .* 1 unconnected, 3 on another net" \
  "switched_wires: .* 1 outside" \
  "slice_ties: .*u_slice3/VDD touched by 1 VDD shapes"
bad_case slice vcache_slice routed "$build/vcache_slice/final.odb" \
  "supply_pins: .* 1 unconnected, 0 on another net" \
  "routing: .* 1 unrouted"

echo "supply check bad cases: $seen seen to fail, $missed missed"
[ "$missed" -eq 0 ]
