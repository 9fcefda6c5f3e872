#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR NETLIST CHECK_OPTIONS..." >&2
  exit 2
fi
out=$1
netlist=$2
shift 2
options=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
upf=$root/upf/vcache.upf
rm -rf "$out"
mkdir -p "$out"

# Each case changes the UPF or a copy of the netlist, and the check must give a failing line for each
# fault that the case makes.
missed=0
seen=0
source "$root/tests/cases/verdict.sh"
bad_case() {
  local name=$1 case_upf=$2 case_netlist=$3 log status
  shift 3
  log=$out/$name.log
  python3 "$root/scripts/check_isolation.py" --upf "$case_upf" --netlist "$case_netlist" "${options[@]}" \
    > "$log" 2>&1
  status=$?
  judge_bad_case "$name" "isolation check" "$log" "$status" "$@"
}

# a UPF changed by sed, which must change it
edited() {
  local name=$1
  shift
  sed "$@" "$upf" > "$out/$name.upf"
  if cmp -s "$upf" "$out/$name.upf"; then
    echo "bad case $name: the edit left the UPF as it was" >&2
  fi
  diff "$upf" "$out/$name.upf" | sed -n -e "s/^> /bad case $name | made: /p" -e "s/^< /bad case $name | made, removed: /p" >&2
  echo "$out/$name.upf"
}

# a UPF that names a scan_open register and a top net clamp[K] for its signals, neither of which the
# netlist holds, and clamps attr_rsp_tag
bad_case scan_open "$root/tests/cases/isolation_bad_scan_open.upf" "$netlist" \
  "clamp_slice2: isolation signal clamp\[2\]: .* is no net" \
  "scan_clamp_slice2: isolation signal g_boundary\[2\]\.u_boundary/scan_open: .* is no net" \
  "scan_clamp_slice3: isolation signal g_boundary\[3\]\.u_boundary/scan_open: .* is no net"

# attr_rsp_tag back among the clamped outputs, and still declared without isolation
bad_case tag_clamped "$(edited tag_clamped \
  -e 's|u_slice2/attr_rsp_valid u_slice2/attr_rsp_data|u_slice2/attr_rsp_valid u_slice2/attr_rsp_tag u_slice2/attr_rsp_data|')" \
  "$netlist" \
  "clamp_slice2: u_slice2/attr_rsp_tag\[[0-9]\] reaches no gate that takes the isolation signal" \
  "coverage: u_slice2/attr_rsp_tag\[[0-9]\] declared without isolation by tag_slice2 and clamped by clamp_slice2"

# the scan clamp of slice 3 with the wrong sense and its other clamps with the wrong value
bad_case wrong_sense "$(edited wrong_sense \
  -e '/^set_isolation scan_clamp_slice3 /,/-location/s/-isolation_sense low/-isolation_sense high/' \
  -e '/^set_isolation clamp_slice3 /,/-location/s/-clamp_value 0/-clamp_value 1/')" "$netlist" \
  "clamp_slice3: u_slice3/tri_valid reaches .* Y=0 with .* while the signal is active, and Y=1 for the clamp value" \
  "scan_clamp_slice3: u_slice3/scan_out\[[0-9]+\] reaches .* Y=1 with .* while the signal is active, and Y=0 for the clamp value"

# a command that the check does not read, and an element that the netlist does not hold
bad_case unread "$(edited unread \
  -e 's|u_slice3/tri_valid u_slice3/tri_slot |u_slice3/tri_valid u_slice3/tri_slots |' \
  -e '$a set_isolation_control clamp_slice3 -domain SWITCHED -isolation_signal scan_en')" "$netlist" \
  "upf: 1 lines not read: line [0-9]+: set_isolation_control" \
  "clamp_slice3: u_slice3/tri_slots: u_slice3 \(vcache_slice\) has no pin tri_slots" \
  "coverage: u_slice3/tri_slot\[[0-9]+\] named by 0 strategies"

# a netlist whose clamp on attr_rsp_valid of slice 2 is held open
if python3 "$root/tests/cases/gate_level_faults.py" "$netlist" "$out/open_clamp.v" \
    --open-clamp u_slice2 attr_rsp_valid 'u_state\.clamp' > "$out/open_clamp_edit.log" 2>&1; then
  sed "s/^/bad case open_clamp | made: /" "$out/open_clamp_edit.log"
  bad_case open_clamp "$upf" "$out/open_clamp.v" \
    "clamp_slice2: u_slice2/attr_rsp_valid reaches no gate that takes the isolation signal, u_slice2/attr_rsp_valid reaches .* unclamped"
  rm -f "$out/open_clamp.v"
else
  cat "$out/open_clamp_edit.log"
  echo "bad case open_clamp: the netlist with an open clamp was not written"
  missed=$((missed + 1))
fi

echo "isolation check bad cases: $seen seen to fail, $missed missed"
[ "$missed" -eq 0 ]
