#!/usr/bin/env python3
# Cases of scripts/ir_total.py on small sign-off folders written here in the
# formats of the real ones: a good set must pass, and each changed copy must
# end with its exit status and its message.

import argparse
import copy
import json
import pathlib
import shutil
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "ir_total.py"
SLICE_POWER_W = 0.0755
CENTRES = {"u_slice0": (144.72, 270.889), "u_slice1": (144.72, 92.329),
           "u_slice2": (581.616, 270.889), "u_slice3": (581.616, 92.329)}

LEF = """VERSION 5.8 ;
MACRO vcache_slice
  CLASS BLOCK ;
  SIZE 272.16 BY 168.48 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END vcache_slice
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN vcache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 726336 363168 ) ;
COMPONENTS 6 ;
    - _000001_ BUFx2_ASAP7_75t_R + PLACED ( 360000 160000 ) N ;
    - _000002_ BUFx2_ASAP7_75t_R
      + PLACED ( 362000 170000 ) FS ;
    - u_slice0 vcache_slice + PLACED ( 8640 186624 ) N ;
    - u_slice1 vcache_slice + PLACED ( 8640 8064 ) N ;
    - u_slice2 vcache_slice + PLACED ( 445536 186624 ) FN ;
    - u_slice3 vcache_slice + PLACED ( 445536 8064 ) FN ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( _000001_ VDD ) ( _000002_ VDD )
      ( u_slice0 VDD ) ( u_slice1 VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 363168 ) ;
    - VDD_SW ( PIN VDD_SW ) ( u_slice2 VDD ) ( u_slice3 VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 500000 0 ) ( 500000 363168 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 363168 ) ;
END SPECIALNETS
END DESIGN
"""

LOG = """########## IR report #################
Net              : {net}
Corner           : default
Supply voltage   : {volts} V
######################################
SCRIPT FINISHED
"""


def good_set(root):
    top = root / "vcache"
    piece = root / "vcache_slice"
    (top / "ir").mkdir(parents=True)
    (top / "layout").mkdir(parents=True)
    piece.mkdir(parents=True)
    (root / "vcache_slice.lef").write_text(LEF)
    (top / "layout" / "final.def").write_text(DEF)

    voltages = {
        "VDD": [("_000001_", "VDD", 360.1, 160.2, 0.6950), ("_000002_", "VDD", 362.1, 170.2, 0.6962),
                ("u_slice0", "VDD", *CENTRES["u_slice0"], 0.6940), ("u_slice1", "VDD", *CENTRES["u_slice1"], 0.6945)],
        "VDD_SW": [("u_slice2", "VDD", *CENTRES["u_slice2"], 0.6935), ("u_slice3", "VDD", *CENTRES["u_slice3"], 0.6938)],
        "VSS": [("_000001_", "VSS", 360.1, 160.0, 0.0040), ("_000002_", "VSS", 362.1, 170.0, 0.0031)]
               + [(name, "VSS", *CENTRES[name], 0.0050) for name in sorted(CENTRES)],
    }
    members = {"VDD": ["u_slice0", "u_slice1"], "VDD_SW": ["u_slice2", "u_slice3"], "VSS": sorted(CENTRES)}
    for net, rows in voltages.items():
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        lines += [f"{inst},{pin},M1,{x:.4f},{y:.4f},{volts:.6f}" for inst, pin, x, y, volts in rows]
        (top / "ir" / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")
        volts = "0.00e+00" if net == "VSS" else "7.00e-01"
        (top / "ir" / f"{net}.log").write_text(LOG.format(net=net, volts=volts))
        watts = " ".join(f'"{name}" "{SLICE_POWER_W}"' for name in members[net])
        (top / "ir" / f"{net}.tcl").write_text(f'set ::so::volts "0.7"\nset ::so::watts [list "_000001_" "1e-06" {watts}]\n')

    report = {
        "name": "vcache_slice",
        "verdict": "PASS",
        "figures": {"power_mw": SLICE_POWER_W * 1000.0, "ir_drop_pct": 0.57471},
        "checks": {"ir": {"status": "pass", "items": [
            {"name": "drop/VDD", "status": "pass", "text": "0.38129 % (at most 0.6), 2.67 mV at clkbuf_leaf_64_clk (107.514, 83.97)"},
            {"name": "drop/VSS", "status": "pass", "text": "0.57471 % (at most 0.6), 4.02 mV at clkbuf_leaf_63_clk (104.004, 83.16)"},
        ]}},
    }
    (piece / "report.json").write_text(json.dumps(report, indent=1))


def edit_report(root, change):
    path = root / "vcache_slice" / "report.json"
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report, indent=1))


def edit_lines(path, change):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(change(lines)) + "\n")


def drop_item(report, name):
    report["checks"]["ir"]["items"] = [item for item in report["checks"]["ir"]["items"] if item["name"] != name]


def raise_item(report, name, text):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == name:
            item["text"] = text


def set_voltage(lines, inst, volts):
    out = []
    for line in lines:
        fields = line.split(",")
        if fields[0] == inst:
            fields[5] = f"{volts:.6f}"
        out.append(",".join(fields))
    return out


CASES = [
    ("slice_item_removed", 2, "has no ir item drop/VSS",
     lambda root: edit_report(root, lambda report: drop_item(report, "drop/VSS"))),
    ("slice_item_high", 1, "FAIL VDD_SW u_slice3:",
     lambda root: edit_report(root, lambda report: raise_item(
         report, "drop/VDD", "1.80000 % (at most 0.6), 12.60 mV at clkbuf_leaf_64_clk (107.514, 83.97)"))),
    ("slice_section_removed", 2, "has no ir check with items",
     lambda root: edit_report(root, lambda report: report["checks"].pop("ir"))),
    ("top_row_removed", 2, "has 0 rows for u_slice3/VDD",
     lambda root: edit_lines(root / "vcache" / "ir" / "VDD_SW.voltage.csv",
                             lambda lines: [line for line in lines if not line.startswith("u_slice3,")])),
    ("top_voltage_low", 1, "FAIL VDD_SW u_slice2:",
     lambda root: edit_lines(root / "vcache" / "ir" / "VDD_SW.voltage.csv",
                             lambda lines: set_voltage(lines, "u_slice2", 0.6850))),
    ("top_ground_high", 1, "FAIL VSS u_slice1:",
     lambda root: edit_lines(root / "vcache" / "ir" / "VSS.voltage.csv",
                             lambda lines: set_voltage(lines, "u_slice1", 0.0150))),
    ("top_map_removed", 2, "VSS.voltage.csv is missing",
     lambda root: (root / "vcache" / "ir" / "VSS.voltage.csv").unlink()),
    ("other_slice_run", 1, "not of the same slice",
     lambda root: edit_lines(root / "vcache" / "ir" / "VDD.tcl",
                             lambda lines: [line.replace(f'"u_slice1" "{SLICE_POWER_W}"', '"u_slice1" "0.0712"') for line in lines])),
]


def run(root):
    command = [sys.executable, str(SCRIPT), "--top", str(root / "vcache"), "--slice", str(root / "vcache_slice"),
               "--slice-lef", str(root / "vcache_slice.lef")]
    result = subprocess.run(command, capture_output=True, text=True)
    (root / "ir_total.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    shutil.rmtree(args.out, ignore_errors=True)

    good = args.out / "good"
    good_set(good)
    status, output = run(good)
    if status != 0:
        print(output)
        print(f"ir total cases: the good set ended with {status}, not 0")
        return 1
    print(f"good: {output.strip().splitlines()[-1]}")

    seen = 0
    missed = 0
    for name, expected_status, expected_text, change in CASES:
        root = args.out / name
        shutil.copytree(good, root)
        change(root)
        status, output = run(root)
        lines = [line for line in output.splitlines() if expected_text in line]
        if status == expected_status and lines:
            seen += 1
            print(f"{name}: exit {status}, {lines[0]}")
        else:
            missed += 1
            print(f"{name}: exit {status}, expected {expected_status} with '{expected_text}', see {root}/ir_total.log")
    print(f"ir total bad cases: {seen} seen to fail, {missed} missed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
