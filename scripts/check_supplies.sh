#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 3 ] || [[ $1 != vcache_slice && $1 != vcache ]] || [[ $2 != placed && $2 != routed ]]; then
  echo "usage: $0 vcache_slice|vcache placed|routed DATABASE" >&2
  exit 2
fi
level=$1
state=$2
database=$3
root=$(dirname "$0")/..

# the layout command of the flow, from the tools include
layout=$(make --no-print-directory -s -f "$root/tools/tools.mk" FLOW_THREADS="${CHECK_THREADS:-4}" \
  --eval 'layout-command: ; @echo $(call layout,-no_init)' layout-command 2> /dev/null)
if [ -z "$layout" ] || ! command -v "${layout%% *}" > /dev/null; then
  echo "FAIL setup: the layout tool is not installed"
  exit 1
fi

# The tool can end without an error after a script fault, so only the closing line counts.
output=$(CHECK_LEVEL=$level CHECK_STATE=$state CHECK_DB=$database \
  timeout "${CHECK_TIMEOUT:-1800}" $layout "$root/scripts/check_supplies.tcl" 2>&1 < /dev/null)
status=$?
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' <<< "$output" | tail -n 1)
grep -E '^(PASS|FAIL|NOTE) ' <<< "$output"
if [ -z "$closing" ]; then
  grep -vE "^(PASS|FAIL|NOTE) " <<< "$output" | tail -n 20
  echo "FAIL setup: the check ended with status $status and without its closing line"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  grep -vE "^(PASS|FAIL|NOTE) " <<< "$output" | tail -n 20
  echo "FAIL setup: the check ended with status $status"
  exit 1
fi
echo "supplies $level $state: $closing"
[[ $closing == *" 0 failed" ]]
