# A bad case passes when its check fails, on no setup fault of the check's own, with a FAIL line that
# matches each expected pattern. judge_bad_case NAME CHECK LOG STATUS PATTERN... counts it into seen or
# missed.
judge_bad_case() {
  local name=$1 check=$2 log=$3 status=$4
  shift 4
  sed "s/^/bad case $name | /" "$log"
  if [ "$status" -eq 0 ] || grep -q '^FAIL setup:' "$log"; then
    echo "bad case $name: the $check did not judge it as a fault"
    missed=$((missed + 1))
    return
  fi
  for expected in "$@"; do
    if ! grep -qE "^FAIL $expected" "$log"; then
      echo "bad case $name: no line matches FAIL $expected"
      missed=$((missed + 1))
      return
    fi
  done
  seen=$((seen + 1))
}
