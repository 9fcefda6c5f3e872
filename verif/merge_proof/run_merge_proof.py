#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

OLD_COMMIT = "3c1849c^"
# The stage register with eight runs in flight, as C18 left it. The miter ties the two merges register by
# register, so it takes the merge from before the run queue grew to 32 runs.
NEW_COMMIT = "f4ca3eb"
ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

SOURCES = [
    "rtl/vc_pkg.sv",
    "sim/fakeregfile_64x64.v",
    "sim/ICGx1_ASAP7_75t_R.v",
    "rtl/vc_rf_64x64.sv",
    "rtl/vc_clock_gate.sv",
]

# clock gate of each gated register, and the register's clock net
GATES = {
    "u_bypass_gate": "bypass_clk",
    "u_skid_first_gate": "skid_clk [0]",
    "u_skid_second_gate": "skid_clk [1]",
    "u_out_gate": "out_clk",
}

# the bypass register takes only the engines' heads, as the review's fault
FAULT_FROM = "    bypass <= bypass_entry | (staged_entry & {ENTRY_BITS{from_staged}});\n"
FAULT_TO = "    bypass <= bypass_entry;\n"

UNBOUNDED = {"pdr", "induction"}

# defines of the miter, and what becomes of the merges' own assertions
PARTS = {
    "whole": ([], "chformal -remove t:$check a:src=*vc_merge.sv:* a:src=*vc_merge_old.sv:* %u %i"),
    "numbering": (["NUMBERING_ONLY"], ""),
    "equivalence": (["EQUIVALENCE_ONLY"], "chformal -remove t:$check a:src=*vc_merge.sv:* %i; "
                    "chformal -assert2assume t:$check a:src=*vc_merge_old.sv:* %i"),
    "outputs": (["OUTPUTS_ONLY"], "chformal -remove t:$check a:src=*vc_merge.sv:* %i; "
                "chformal -assert2assume t:$check a:src=*vc_merge_old.sv:* %i"),
}


def fail(message):
    print(f"merge proof: {message}")
    sys.exit(1)


def old_version(build):
    text = subprocess.run(["git", "-C", str(ROOT), "show", f"{OLD_COMMIT}:rtl/vc_merge.sv"],
                          check=True, capture_output=True, text=True).stdout
    text, count = re.subn(r"^module vc_merge$", "module vc_merge_old", text, flags=re.M)
    if count != 1:
        fail(f"the merge of {OLD_COMMIT} has {count} module lines named vc_merge")
    path = build / "vc_merge_old.sv"
    path.write_text(text)
    return path


def new_version(build, bad):
    text = subprocess.run(["git", "-C", str(ROOT), "show", f"{NEW_COMMIT}:rtl/vc_merge.sv"],
                          check=True, capture_output=True, text=True).stdout
    if not bad:
        path = build / "vc_merge.sv"
        path.write_text(text)
        return path
    if text.count(FAULT_FROM) != 1:
        fail("the bypass register line of the merge was not found once, so no fault was planted")
    path = build / "bad" / "vc_merge.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(FAULT_FROM, FAULT_TO))
    return path


def elaborate(build, old, new, part):
    files = [str(ROOT / source) for source in SOURCES] + [str(old), str(new), str(HERE / "merge_miter.sv")]
    flat = build / "merge_flat.il"
    defines, assertions = PARTS[part]
    options = " ".join(f"-D {define}" for define in defines)
    script = (f"read_slang {options} {' '.join(files)} --top merge_miter; hierarchy -top merge_miter; proc; flatten; "
              f"{assertions}; write_rtlil {flat}")
    result = subprocess.run(["yosys", "-q", "-l", str(build / "elaborate.log"), "-p", script])
    if result.returncode != 0 or not flat.exists():
        fail(f"elaboration failed, see {build / 'elaborate.log'}")
    return flat


def remove_clock_gates(flat, model):
    # Each gated register becomes an enable register on clk, enabled by the
    # gate's latch input (enable or scan enable). The gate's latch is open
    # while clk is low and the register takes its data at the rising edge, so
    # it loads exactly when that input was high before the edge.
    text = flat.read_text()
    latch_input = {}
    for cell in re.finditer(r"  cell \$dlatch \S+\n(.*?)  end\n", text, flags=re.S):
        data = re.search(r"connect \\D (.+)\n", cell.group(1)).group(1)
        output = re.search(r"connect \\Q \\(\S+)\.u_icg\.enable_latch\n", cell.group(1))
        if output:
            latch_input[output.group(1)] = data
    edits = 0

    def rewrite(cell):
        nonlocal edits
        body = cell.group(2)
        for copy in ("u_old", "u_new"):
            for gate, clock in GATES.items():
                if f"    connect \\CLK \\{copy}.{clock}\n" in body:
                    enable = latch_input.get(f"{copy}.{gate}")
                    if enable is None:
                        fail(f"no latch found for {copy}.{gate}")
                    body = body.replace(f"    connect \\CLK \\{copy}.{clock}\n",
                                        f"    connect \\CLK \\clk\n    connect \\EN {enable}\n")
                    body = "    parameter \\EN_POLARITY 1\n" + body
                    edits += 1
                    return f"  cell $dffe {cell.group(1)}\n{body}  end\n"
        return cell.group(0)

    text = re.sub(r"  cell \$dff (\S+)\n(.*?)  end\n", rewrite, text, flags=re.S)
    expected = len(set(re.findall(r"\\(u_old|u_new)\.", text))) * len(GATES)
    if edits != expected or len(latch_input) != expected:
        fail(f"{edits} gated registers and {len(latch_input)} gate latches found, {expected} expected")
    model.write_text(text)


def run_sby(build, task, limit, model):
    workdir = build / task
    env = dict(os.environ, MERGE_PROOF_MODEL=str(model))
    command = ["timeout", "--signal=TERM", "--kill-after=60", str(limit),
               "sby", "-f", "-d", str(workdir), str(HERE / "merge_proof.sby"), task]
    start = time.time()
    with open(build / f"{task}.log", "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    lines = (build / f"{task}.log").read_text().splitlines()
    return result.returncode, lines, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--task", default="pdr", choices=["pdr", "induction", "bmc"])
    parser.add_argument("--part", default="whole", choices=sorted(PARTS))
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--timeout", type=int, default=2700)
    args = parser.parse_args()

    build = args.build.resolve() / ("bad" if args.bad else "good") / args.part
    build.mkdir(parents=True, exist_ok=True)
    old = old_version(build)
    new = new_version(build, args.bad)
    flat = elaborate(build, old, new, args.part)
    model = build / "merge_model.il"
    remove_clock_gates(flat, model)

    returncode, lines, seconds = run_sby(build, args.task, args.timeout, model)
    done = [line for line in lines if " DONE (" in line]
    status = re.search(r"DONE \((\w+)", done[-1]).group(1) if done else "NONE"
    for line in lines:
        if "summary:" in line or "DONE (" in line:
            print(line)
    print(f"merge proof: task {args.task}, status {status}, {seconds:.0f} s wall")
    if returncode != 0 and not done:
        fail(f"no result (time limit {args.timeout} s), so nothing is proved")

    if args.bad:
        steps = [int(match.group(1)) for line in lines
                 for match in [re.search(r"failed assertion .* step (\d+)", line)] if match]
        if status != "FAIL" or not steps:
            fail("the planted fault was not found")
        print(f"merge proof: the planted fault is found, first difference in cycle {min(steps)} after reset was asserted")
        return
    if status != "PASS":
        fail(f"{args.task} ended {status}")
    if args.task not in UNBOUNDED:
        fail(f"{args.task} passed, which bounds the check to its depth and is not a proof")
    print("merge proof: the two merges are equal at every output in every cycle under the input protocol")


if __name__ == "__main__":
    main()
