#!/usr/bin/env bash
# usage: check_flow.sh LEVEL BUILD_DIR
# Holds the last stage that the flow reached at a level to its slack and
# router results. A miss passes only while signoff/pending lists it as
# flow/LEVEL/ITEM, and a listed item that passes is an error.
set -u
level=$1
dir=$2
pending=${CHECK_PENDING:-signoff/pending}

summary=
for stage in final route grt cts place; do
  if [ -f "$dir/reports/${stage}_summary.txt" ]; then
    summary=$dir/reports/${stage}_summary.txt
    break
  fi
done
if [ -z "$summary" ]; then
  echo "FAIL report: no stage summary under $dir/reports"
  exit 1
fi
echo "flow $level: reading $summary"

value() {
  awk -v key="$1" '$1 == key { print $2; found = 1 } END { if (!found) exit 1 }' "$2"
}

failed=()
passed=()
judge() {
  local item=$1 figure=$2 rule=$3
  if [ -z "$figure" ]; then
    echo "FAIL $item: no figure"
    failed+=("$item")
  elif awk -v x="$figure" "BEGIN { exit !($rule) }"; then
    echo "PASS $item: $figure"
    passed+=("$item")
  else
    echo "FAIL $item: $figure"
    failed+=("$item")
  fi
}

# slack at the slow corner for setup and at both corners for hold
judge setup "$(value setup_wns_ps_SS "$summary")" "x >= 0"
hold_ss=$(value hold_wns_ps_SS "$summary")
hold_ff=$(value hold_wns_ps_FF "$summary")
# placement reports the slow corner alone
judge hold "$(printf '%s\n' $hold_ss $hold_ff | sort -g | head -n 1)" "x >= 0"

# router violations and antennas, once the level is routed, and again after
# an ECO stage's routing where the level has one
for routed in route eco; do
  if [ -f "$dir/reports/${routed}_summary.txt" ]; then
    prefix=$([ "$routed" = eco ] && echo eco_)
    judge "${prefix}router_drc" "$(value drc_violations "$dir/reports/${routed}_summary.txt")" "x == 0"
    judge "${prefix}antenna" "$(value antenna_violations "$dir/reports/${routed}_summary.txt")" "x == 0"
  fi
done

status=0
listed=$(grep -oE "^flow/$level/[a-z_]+" "$pending" 2> /dev/null | sed "s|^flow/$level/||")
for item in "${failed[@]}"; do
  if ! grep -qx "$item" <<< "$listed"; then
    echo "FAIL unlisted: flow/$level/$item misses and is not in $pending"
    status=1
  fi
done
for item in "${passed[@]}"; do
  if grep -qx "$item" <<< "$listed"; then
    echo "FAIL pending: flow/$level/$item is listed in $pending but passes"
    status=1
  fi
done
echo "flow $level: ${#failed[@]} missed, status $status"
exit $status
