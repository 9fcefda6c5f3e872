#!/usr/bin/env python3

import argparse
import dataclasses
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# the chip reset's minimum length, for which the top also holds every unit reset
RESET_CYCLES = 32


@dataclasses.dataclass
class Change:
    file: str
    old: str
    new: str
    text: str


@dataclasses.dataclass
class Case:
    survivor: str
    top: str
    sources: list
    reset: tuple
    mutant: Change
    planted: Change
    views: list = dataclasses.field(default_factory=list)
    wrapper: str = ""
    wired: list = dataclasses.field(default_factory=list)


# Each planted fault lies in the same group, and the group's ports must show it.
CASES = {
    # The register file's model stands in for the macro, so that the changed column is stored in both
    # designs rather than compared at the macro's pins.
    "22": Case(
        survivor="u_token.in_data[33] inverted at pin wdata_in of u_token.u_queue.u_macro",
        top="vc_token_queue",
        sources=["rtl/vc_pkg.sv", "sim/fakeregfile_128x64.v", "rtl/vc_rf_128x64.sv", "rtl/vc_token_queue.sv"],
        reset=("reset", 1),
        mutant=Change(
            "rtl/vc_rf_128x64.sv",
            "    .wdata_in  (write_data),\n",
            "    .wdata_in  (write_data ^ 64'h0000_0002_0000_0000),\n",
            "write data bit 33 inverted at the register file's pin"),
        planted=Change(
            "rtl/vc_rf_128x64.sv",
            "    .wdata_in  (write_data),\n",
            "    .wdata_in  (write_data ^ 64'h0000_0100_0000_0000),\n",
            "write data bit 40 inverted, the low bit of the register address that the decoder reads"),
    ),
    "100": Case(
        survivor="u_config.g_engine[1].u_state.state[2] stuck at 0 at pin A of the hold mux of ENABLED",
        top="vc_engine_state",
        sources=["rtl/vc_pkg.sv", "rtl/vc_engine_state.sv"],
        reset=("reset", 1),
        mutant=Change(
            "rtl/vc_engine_state.sv",
            "      ENABLED:   if (write_enable && !write_bit) state_next = DRAINING;\n",
            "      ENABLED:   if (write_enable && !write_bit) state_next = DRAINING;"
            " else state_next = state_t'({1'b0, state[1:0]});\n",
            "state[2] stuck at 0 where ENABLED holds its state"),
        planted=Change(
            "rtl/vc_engine_state.sv",
            "      ENABLED:   if (write_enable && !write_bit) state_next = DRAINING;\n",
            "      ENABLED:   if (write_enable && !write_bit) state_next = DRAINING;"
            " else state_next = state_t'({state[2:1], 1'b1});\n",
            "state[0] stuck at 1 where ENABLED holds its state"),
    ),
    # The token queue drives the merge's pushes and the engine states its slice resets, so both stay in
    # the group. The reset synchronizer does not: its branch flops power up apart, so the RTL's clear can
    # act before the reset arrives where the mutant's does not, and registers without a reset then differ
    # after it. With the synchronizer the checker gave no answer within 2,800 s.
    "109": Case(
        survivor="u_config.g_engine[0].u_state.slice_rst_n stuck at 1 in the clear of u_merge.g_engine[0]",
        top="vc_order_group",
        sources=["rtl/vc_pkg.sv", "rtl/vc_clock_gate.sv", "rtl/vc_rf_128x64.sv", "rtl/vc_rf_64x64.sv",
                 "rtl/vc_token_queue.sv", "rtl/vc_engine_state.sv", "rtl/vc_config.sv", "rtl/vc_merge.sv",
                 "tools/vc_order_group.sv"],
        reset=("reset", 1),
        views=["fakeregfile_128x64", "fakeregfile_64x64"],
        wrapper="tools/vc_order_group.sv",
        wired=["vc_token_queue u_token (", "assign drain_done =", "vc_config u_config (", "vc_merge u_merge ("],
        mutant=Change(
            "rtl/vc_merge.sv",
            "    assign clear = reset || !slice_rst_n[k];\n",
            "    assign clear = reset || !(k == 0 || slice_rst_n[k]);\n",
            "slice_rst_n[0] stuck at 1 in the clear of engine 0's runs"),
        planted=Change(
            "rtl/vc_merge.sv",
            "    assign clear = reset || !slice_rst_n[k];\n",
            "    assign clear = reset || (k == 0 ? slice_rst_n[k] : !slice_rst_n[k]);\n",
            "slice_rst_n[0] inverted in the clear of engine 0's runs"),
    ),
}


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode


def fail(message, status=5):
    print(f"mutant proof: {message}")
    sys.exit(status)


def changed_copy(change, folder):
    source = ROOT / change.file
    text = source.read_text()
    if text.count(change.old) != 1:
        fail(f"{change.file} holds the line to change {text.count(change.old)} times, not once")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    copy.write_text(text.replace(change.old, change.new))
    return copy


# Both designs are read by the same front end into word-level cells, with nothing optimised.
def reference(case, sources, libraries, out, log):
    command = ["gatesyn", "ref", "--top", case.top]
    for library in libraries:
        command += ["--lib", library]
    command += ["-o", str(out), "--findings", f"{out}.findings"] + [str(path) for path in sources]
    if run(command, log) != 0 or not out.is_file():
        fail(f"the reference {out.name} was not written, see {log}")


# The checker reads word-level cells in the golden alone, so the changed design's reference is mapped
# to one-bit cells and nothing else. Where the text leaves a value open, the reference writes x, which
# the candidate may not hold: it is tied to 0 there, while the golden keeps its x free, so the proof
# also shows that no such x of the RTL reaches a port.
def lower(case, libraries, reference_file, out, log):
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [
        f"read_verilog -lib {reference_file}.boxes",
        f"read_verilog -icells {reference_file}",
        f"hierarchy -top {case.top}",
        "techmap",
        "setundef -zero",
        f"write_verilog -noexpr -noattr {out}",
    ]
    if run(["yosys", "-q", "-p", "; ".join(script)], log) != 0 or not out.is_file():
        fail(f"the candidate {out.name} was not written, see {log}")


def statement(text, head):
    start = text.find(head)
    if start < 0:
        return None
    end = text.index(";\n", start) + 2
    return re.sub(r"\(reset\[RESET_\w+\]\)", "(reset)", text[start:end])


# The group holds the top's instances of its units as written there, with the reset branches joined,
# so that a change to the top's wiring fails the job rather than leaving it behind.
def check_wrapper(case, top_file):
    top = top_file.read_text()
    wrapper = (ROOT / case.wrapper).read_text()
    for head in case.wired:
        wired = statement(top, head)
        if wired is None or wired != statement(wrapper, head):
            fail(f"{case.wrapper} does not wire '{head}' as {top_file.name} does")


# Registers without a reset are the same flops in both designs, so the values that they hold after
# the reset may be picked alike (unset_registers: chosen_after_reset).
def job_file(case, libraries, arguments):
    name, level = case.reset
    quoted = ", ".join(f"'{library}'" for library in libraries)
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate.v', 'in/candidate_ref.v.boxes']",
        f"verilog_design1_top: '{case.top}'",
        f"verilog_design2_top: '{case.top}'",
        f"liberty_files: [{quoted}]",
        "mode: reset",
        f"reset: {{{name}: {level}}}",
        f"reset_cycles: {RESET_CYCLES}",
        "unset_registers: chosen_after_reset",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        "clock: ['clk']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"budget_rss_gb: {arguments.memory}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--planted", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libraries", required=True, help="standard cell Liberty files")
    parser.add_argument("--views", default="", help="folder of the SRAM Liberty views")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--memory", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    case = CASES[arguments.case]
    change = case.planted if arguments.planted else case.mutant
    libraries = [str(pathlib.Path(path).resolve()) for path in arguments.libraries.split()]
    libraries += [str(pathlib.Path(arguments.views, f"{view}.lib").resolve()) for view in case.views]
    for path in libraries + [str(ROOT / source) for source in case.sources]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    if case.wrapper:
        check_wrapper(case, ROOT / "rtl/vcache.sv")

    # The checker refuses paths through a symbolic link and inputs in its working folder.
    out = pathlib.Path(arguments.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    inputs = out / "in"
    inputs.mkdir(parents=True)

    # golden and changed references
    copy = changed_copy(change, inputs / "rtl")
    golden_sources = [ROOT / source for source in case.sources]
    changed_sources = [copy if source == change.file else ROOT / source for source in case.sources]
    reference(case, golden_sources, libraries, inputs / "golden.v", out / "golden_ref.log")
    reference(case, changed_sources, libraries, inputs / "candidate_ref.v", out / "candidate_ref.log")
    if (inputs / "golden.v").read_text() == (inputs / "candidate_ref.v").read_text():
        fail(f"the change to {change.file} leaves the reference as it was")
    lower(case, libraries, inputs / "candidate_ref.v", inputs / "candidate.v", out / "lower.log")
    (out / "job.yaml").write_text(job_file(case, libraries, arguments))

    # check
    kind = "planted fault" if arguments.planted else "mutant"
    print(f"mutant {arguments.case} ({case.survivor})")
    print(f"{kind}: {change.text}, in {case.top} from {RESET_CYCLES} cycles of {case.reset[0]}")
    try:
        status = run(["eqcheck", "--config", "job.yaml"], out / "eqcheck.out", cwd=out, timeout=arguments.wall + 300)
    except subprocess.TimeoutExpired:
        status = 2
    (out / "status").write_text(f"{status}\n")
    printed = (out / "eqcheck.out").read_text().splitlines()
    verdicts = [line for line in printed if "Verdict:" in line]
    differences = [line.split("[eqcheck]", 1)[-1].strip() for line in printed if "Found difference for" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else f"no verdict, exit {status}"
    try:
        resources = json.loads((out / "report.json").read_text()).get("resources") or {}
    except (OSError, ValueError):
        resources = {}
    summary = (f"mutant {arguments.case}, {kind}: {verdict.split()[0] if verdict else 'none'} (exit {status}) in "
               f"{resources.get('wall_s') or 0:.0f} s, {(resources.get('peak_rss_mb') or 0) / 1024:.1f} GB peak")
    (out / "summary.txt").write_text(summary + "\n")
    print(verdict[:1000])
    for line in differences[:4]:
        print(line)
    print(summary)

    # Only a proof passes a mutant, and only a difference passes a planted fault.
    if arguments.planted:
        if status != 1 or not verdict.startswith("NOT-EQUIVALENT"):
            fail(f"the planted fault was not found different (exit {status})", 1)
        print(f"mutant {arguments.case}: the planted fault was found different, as it must be")
    else:
        if status != 0 or not verdict.startswith("EQUIVALENT"):
            fail(f"the mutant was not proved equal (exit {status})", status if status else 1)
        print(f"mutant {arguments.case}: proved equal to the RTL at the ports of {case.top} from reset")


if __name__ == "__main__":
    main()
