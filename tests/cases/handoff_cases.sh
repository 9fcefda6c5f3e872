#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUT_DIR" >&2
  exit 2
fi
out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$out"
mkdir -p "$out/empty"

# Each case gives the hand-off a view or a folder without what it reads, and must fail with its message.
missed=0
seen=0
bad_case() {
  local name=$1 expected=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "bad case $name: passed, see $out/$name.log"
    missed=$((missed + 1))
  elif ! grep -q -- "$expected" "$out/$name.log"; then
    tail -n 5 "$out/$name.log"
    echo "bad case $name: failed without '$expected', see $out/$name.log"
    missed=$((missed + 1))
  else
    echo "bad case $name: $(grep -m 1 -- "$expected" "$out/$name.log")"
    seen=$((seen + 1))
  fi
}

# a sign-off report whose run ended before LVS
cat > "$out/report.json" << 'EOF'
{"name": "vcache", "version": "1.6d", "verdict": "FAIL",
 "checks": {"drc": {"status": "pass", "items": [{"name": "deck", "status": "pass", "text": "ran 258 rules"}]}}}
EOF
bad_case section_missing "has no lvs check" python3 "$root/scripts/view_summary.py" section "$out/report.json" lvs

# a sign-off report of another layout
mkdir -p "$out/other/vcache_slice"
printf 'DESIGN vcache_slice ;\n' > "$out/other/vcache_slice/final.def"
printf '{"name": "vcache_slice", "inputs": {"build/vcache_slice/final.def": "%s"}}\n' "$(printf 'c%.0s' {1..64})" \
  > "$out/other/report.json"
bad_case other_layout "is not the build/vcache_slice/final.def that" \
  python3 "$root/scripts/view_summary.py" inputs "$out/other/report.json" "$out/other/vcache_slice/final.def"

# a timing model whose clock pin has no clock tree path
cat > "$out/no_tree.lib" << 'EOF'
library (vcache_slice_SS) {
  lu_table_template(template_5) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.556");
  }
  cell (vcache_slice) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_5) {
 values("130.08,130.2,130.3,130.34,129.73,128.47,125.93,120.47");
        }
      }
    }
  }
}
EOF
bad_case clock_tree_missing "has no clock tree path" python3 "$root/scripts/view_summary.py" clock "$out/no_tree.lib"

# an abstract with a pin of no shape
cat > "$out/no_shape.lef" << 'EOF'
VERSION 5.8 ;
MACRO vcache_slice
  CLASS BLOCK ;
  SIZE 272.16 BY 168.48 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END vcache_slice
END LIBRARY
EOF
bad_case pin_shape_missing "pin clk has no shape" python3 "$root/scripts/view_summary.py" pins "$out/no_shape.lef"

# slice views written from the placed database
mkdir -p "$out/placed_views"
printf '%s\n' 0000 "$(printf 'a%.0s' {1..64}) build/vcache_slice/place.stamp" \
  "$(printf 'b%.0s' {1..64}) flow/slice/views.tcl" > "$out/placed_views/views.stamp"
bad_case views_not_final "does not name the final database" \
  make -C "$root" --no-print-directory HANDOFF="$out/handoff" HANDOFF_SLICE="$out/placed_views" "$out/handoff/lef/vcache_slice.lef"

# a build without the top's layout, and sign-off runs without their reports
bad_case layout_missing "handoff: $out/empty/final.gds is missing" \
  make -C "$root" --no-print-directory HANDOFF="$out/handoff" HANDOFF_TOP="$out/empty" "$out/handoff/gds/vcache.gds"
# Sign-off runs that read another layout, and runs that read this build's layout but left no timing
# reports. The second needs the build's final DEF and GDS of both levels, as CI builds them before this.
fake_digest=$(printf 'c%.0s' {1..64})
for level in vcache_slice vcache; do
  mkdir -p "$out/other_signoff/$level" "$out/bare_signoff/$level"
  printf '{"name": "%s", "inputs": {"build/%s/final.def": "%s", "build/%s/final.gds": "%s"}}\n' \
    "$level" "$level" "$fake_digest" "$level" "$fake_digest" > "$out/other_signoff/$level/report.json"
  def_digest=$(sha256sum < "$root/build/$level/final.def" | cut -d ' ' -f 1)
  gds_digest=$(sha256sum < "$root/build/$level/final.gds" | cut -d ' ' -f 1)
  printf '{"name": "%s", "inputs": {"build/%s/final.def": "%s", "build/%s/final.gds": "%s"}}\n' \
    "$level" "$level" "$def_digest" "$level" "$gds_digest" > "$out/bare_signoff/$level/report.json"
done
bad_case timing_other_layout "is not the build/vcache_slice/final.def that" \
  make -C "$root" --no-print-directory HANDOFF="$out/handoff" HANDOFF_SIGNOFF="$out/other_signoff" \
  "$out/handoff/reports/timing/index.tsv"
bad_case ir_other_layout "is not the build/vcache_slice/final.def that" \
  make -C "$root" --no-print-directory HANDOFF="$out/handoff" HANDOFF_SIGNOFF="$out/other_signoff" \
  "$out/handoff/reports/ir/ir_total.txt"
bad_case timing_missing "timing/func/SS/setup.rpt is missing or empty" \
  make -C "$root" --no-print-directory HANDOFF="$out/handoff" HANDOFF_SIGNOFF="$out/bare_signoff" \
  "$out/handoff/reports/timing/index.tsv"

echo "hand-off bad cases: $seen seen to fail, $missed missed"
[ "$missed" -eq 0 ]
