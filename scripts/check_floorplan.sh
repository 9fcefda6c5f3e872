#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 vcache_slice|vcache DEF [LEF...]" >&2
  exit 2
fi
level=$1
def=$2
shift 2
pending=${CHECK_PENDING:-signoff/pending}

if ! command -v openroad > /dev/null; then
  echo "FAIL setup: openroad is not installed"
  exit 1
fi

# openroad exits 0 after a script error, so only the closing line counts
output=$(CHECK_LEVEL=$level CHECK_DEF=$def CHECK_LEFS="$*" openroad -no_init -no_splash -exit \
  "$(dirname "$0")/check_floorplan.tcl" 2>&1 < /dev/null)
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' <<< "$output" | tail -n 1)
if [ -z "$closing" ]; then
  echo "$output" | tail -n 20
  echo "FAIL setup: the check ended without its closing line"
  exit 1
fi

# A failed item passes the run only while signoff/pending lists it as floorplan/LEVEL/ITEM,
# and a listed item that no longer fails is an error, so that its row is removed.
listed=$(grep -oE "^floorplan/$level/[a-z_]+" "$pending" 2> /dev/null | sed "s|^floorplan/$level/||")
unlisted=0
while read -r verdict item rest; do
  item=${item%:}
  if [ "$verdict" = FAIL ] && grep -qx "$item" <<< "$listed"; then
    echo "PENDING $item: $rest"
  elif [ "$verdict" = FAIL ]; then
    echo "FAIL $item: $rest"
    unlisted=$((unlisted + 1))
  else
    echo "PASS $item: $rest"
    if grep -qx "$item" <<< "$listed"; then
      echo "FAIL pending: floorplan/$level/$item is listed in $pending but passes"
      unlisted=$((unlisted + 1))
    fi
  fi
done < <(grep -E '^(PASS|FAIL) ' <<< "$output")
echo "floorplan $level: $closing, $unlisted not listed as pending"
[ "$unlisted" -eq 0 ]
