#!/usr/bin/env bash
set -eEuo pipefail

# A failure before the checker runs exits 5, as the checker does when it can't run, so that it never
# reads as a verdict.
trap 'echo "equivalence: setup failed at line $LINENO of $0"; exit 5' ERR

blackbox=()
drop=()
fold=()
golden_x=free
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2 ;;
    --top) top=$2 ;;
    --netlist) netlist=$2 ;;
    --stages) stages=$2 ;;
    --drop-output) drop+=(--drop-output "$2") ;;
    --blackbox) blackbox+=(--blackbox "$2") ;;
    --fold-copies) fold=(--fold-copies "$2") ;;
    --libs) libs=$2 ;;
    --rtl) rtl=$2 ;;
    --wall) wall=$2 ;;
    --memory) memory=$2 ;;
    --threads) threads=$2 ;;
    --golden-x) golden_x=$2 ;;
    *) echo "equivalence: unknown option $1"; exit 5 ;;
  esac
  shift 2
done

case $golden_x in
  free|dont_care) ;;
  *) echo "equivalence: --golden-x takes free or dont_care, not $golden_x"; exit 5 ;;
esac

for file in "$netlist" "$stages/hints.lec" "$stages/ladder.txt" $libs $rtl; do
  if [ ! -f "$file" ]; then
    echo "equivalence: $file is missing"
    exit 5
  fi
done

# The checker refuses paths through a symbolic link and inputs in its working folder.
out=$(realpath -m "$out")
tools=$(realpath "$(dirname "$0")")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
rm -rf "$out"
mkdir -p "$out/in/stages"
sha256sum "$netlist" > "$out/inputs.txt"

# netlist copy, scan outputs off
# Copies that the clock tree made of a clock gate are folded back onto it, so that the checker sees the
# gates of synthesis. The netlist is refused unless every copy is clocked from the gate's own clock root
# and its enable and test inputs come from the gate's own nets, or are the same function of the same nets.
if [ ${#fold[@]} -gt 0 ]; then
  liberty=()
  for lib in $libs; do
    liberty+=(--liberty "$(realpath "$lib")")
  done
  fold+=("${liberty[@]}" --fold-report "$out/clock_gate_copies.txt")
fi
if ! python3 "$tools/eqcheck_netlist.py" --top "$top" "${drop[@]}" "${fold[@]}" "$netlist" "$out/in/net.v"; then
  echo "equivalence: the netlist of $top is refused"
  echo 3 > "$out/status"
  exit 3
fi

# reference
lib_options=()
lib_list=()
for lib in $libs; do
  lib_options+=(--lib "$(realpath "$lib")")
  lib_list+=("'$(realpath "$lib")'")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${blackbox[@]}" -o "$out/in/ref_full.v" \
  --findings "$out/in/ref.findings" $rtl > "$out/ref.log" 2>&1
mv "$out/in/ref_full.v.boxes" "$out/in/boxes.v"

# Where the reference holds x, dont_care lets the netlist take any value, so the places go on record.
grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$out/in/ref.findings" > "$out/x_places.txt" || true

# scan outputs off the reference and off the synthesis stages
python3 "$tools/eqcheck_netlist.py" --top "$top" "${drop[@]}" "$out/in/ref_full.v" "$out/in/ref.v"
cp "$stages/hints.lec" "$stages/ladder.txt" "$out/in/stages/"
for stage in $(awk -F '\t' '$1 == "stage" {print $3}' "$stages/ladder.txt"); do
  python3 "$tools/eqcheck_netlist.py" --top "$top" "${drop[@]}" "$stages/$stage" "$out/in/stages/$stage"
done

# job
lib_line=$(printf "%s, " "${lib_list[@]}")
lib_line=${lib_line%, }
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/boxes.v']
  - ['in/net.v', 'in/boxes.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_line]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $wall
budget_rss_gb: $memory
EOF

# check
trap - ERR
set +e
cd "$out"
timeout -k 30 $((wall + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
echo "$status" > status
grep -h "Verdict:" eqcheck.out | cut -c 1-2000 || echo "equivalence: the checker printed no verdict, exit $status"
python3 - "$top" "$status" "$golden_x" <<'EOF' | tee summary.txt
import json
import sys

top, status, golden_x = sys.argv[1:4]
try:
    report = json.load(open("report.json"))
except (OSError, ValueError) as error:
    print(f"{top}: exit {status}, no report ({error})")
    sys.exit()
resources = report.get("resources") or {}
wall = resources.get("wall_s") or 0
memory = (resources.get("peak_rss_mb") or 0) / 1024
print(f"{top}: {report.get('verdict')} (exit {status}) in {wall:.0f} s, {memory:.1f} GB peak")
if golden_x == "dont_care":
    places = [line.rstrip() for line in open("x_places.txt")]
    print(f"golden_x dont_care, over {len(places)} findings of the reference (x_places.txt):")
    for line in places:
        print(f"  {line[:160]}")
EOF
exit "$status"
