#!/usr/bin/env python3
# Figures of the hand-off views for the integration notes: the pins of an
# abstract by bus and edge, the clock tree paths of the timing models, a
# check's section of a sign-off report, and whether the build's layout files
# are those that the sign-off run read. A missing view, pin, arc, section or
# input stops the script.

import argparse
import hashlib
import json
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"view summary: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def pins(args):
    text = read(args.lef)
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{args.lef} holds no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{args.lef}: {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    buses = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"USE\s+(\w+)", pin_body)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        layer = None
        rects = []
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        if not rects:
            fail(f"{args.lef}: pin {pin_name} has no shape")
        base = re.sub(r"\[\d+\]$", "", pin_name)
        kind = use.group(1) if use else "SIGNAL"
        layer_name, x0, y0, x1, y1 = rects[0]
        tolerance = 0.5
        if kind in ("POWER", "GROUND"):
            edge, along = "over", None
        elif y1 >= height - tolerance:
            edge, along = "north", (x0 + x1) / 2
        elif y0 <= tolerance:
            edge, along = "south", (x0 + x1) / 2
        elif x1 >= width - tolerance:
            edge, along = "east", (y0 + y1) / 2
        elif x0 <= tolerance:
            edge, along = "west", (y0 + y1) / 2
        else:
            edge, along = "inside", (x0 + x1) / 2
        bus = buses.setdefault((base, edge), {"direction": direction.group(1) if direction else "", "use": kind,
                                              "bits": 0, "layers": set(), "low": None, "high": None})
        bus["bits"] += 1
        bus["layers"].update(rect[0] for rect in rects)
        if along is not None:
            bus["low"] = along if bus["low"] is None else min(bus["low"], along)
            bus["high"] = along if bus["high"] is None else max(bus["high"], along)
    if not buses:
        fail(f"{args.lef}: {name} has no pins")
    print(f"# {name} {width} x {height} um, from {args.lef}")
    print("bus\tdirection\tuse\tbits\tedge\tlayers\tfrom_um\tto_um")
    for base, edge in sorted(buses):
        bus = buses[(base, edge)]
        span = ("-", "-") if bus["low"] is None else (f"{bus['low']:.3f}", f"{bus['high']:.3f}")
        print(f"{base}\t{bus['direction']}\t{bus['use']}\t{bus['bits']}\t{edge}\t"
              f"{','.join(sorted(bus['layers']))}\t{span[0]}\t{span[1]}")


def group(text, start):
    # the brace-balanced group that opens at or after start
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if not depth:
                return text[opening + 1:position]
    fail("unbalanced braces")


def clock(args):
    print("view\tpin\tarc\tedge\tslew_ps\tdelay_ps")
    for path in args.libs:
        text = read(path)
        templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)", text):
            body = group(text, match.end())
            index = re.search(r'index_1\("([^"]*)"\)', body)
            if index:
                templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
        clocks = [match for match in re.finditer(r'pin\("(\w+)"\)\s*\{', text)
                  if re.search(r"clock\s*:\s*true", group(text, match.end() - 1)[:400])]
        if len(clocks) != 1:
            fail(f"{path} has {len(clocks)} clock pins, not 1")
        pin_name = clocks[0].group(1)
        body = group(text, clocks[0].end() - 1)
        found = 0
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc = group(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for edge in ("cell_rise", "cell_fall"):
                table = re.search(edge + r'\((\w+)\)\s*\{\s*values\("([^"]*)"\)', arc)
                if not table or table.group(1) not in templates:
                    fail(f"{path}: {kind.group(1)} has no {edge} table")
                values = [float(value) for value in table.group(2).split(",")]
                slews = templates[table.group(1)]
                for slew, value in zip(slews, values):
                    if slew in args.slews:
                        print(f"{path.stem}\t{pin_name}\t{kind.group(1)}\t{edge}\t{slew:g}\t{value:.2f}")
                        found += 1
        if not found:
            fail(f"{path}: the clock pin {pin_name} has no clock tree path at the slews {args.slews}")


def section(args):
    try:
        report = json.loads(read(args.report))
    except json.JSONDecodeError as error:
        fail(f"{args.report} cannot be read: {error}")
    check = report.get("checks", {}).get(args.check)
    if not isinstance(check, dict) or "status" not in check:
        fail(f"{args.report} has no {args.check} check")
    print(f"{report.get('name', '?')} {args.check}: {check['status']} (sign-off {report.get('version', '?')}, "
          f"verdict {report.get('verdict', '?')}, from {args.report})")
    for item in check.get("items", []):
        print(f"  {item.get('status', '?')} {item.get('name', '?')}: {item.get('text', '')}")
    for note in check.get("notes", []):
        print(f"  note: {note}")
    for name, figure in sorted(check.get("figures", {}).items()):
        value = figure.get("value") if isinstance(figure, dict) else figure
        print(f"  figure {name}: {value}")


def inputs(args):
    # the layout files of the build must be those that the sign-off run read
    try:
        report = json.loads(read(args.report))
    except json.JSONDecodeError as error:
        fail(f"{args.report} cannot be read: {error}")
    recorded = report.get("inputs")
    if not isinstance(recorded, dict):
        fail(f"{args.report} lists no inputs")
    for path in args.files:
        if not path.is_file():
            fail(f"{path} is missing")
        suffix = "/".join(path.parts[-2:])
        keys = [key for key in recorded if key == suffix or key.endswith("/" + suffix)]
        if len(keys) != 1:
            fail(f"{args.report} lists {len(keys)} inputs named {suffix}, not 1")
        digest = hashlib.sha256()
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
        if digest.hexdigest() != recorded[keys[0]]:
            fail(f"{path} is not the {keys[0]} that {args.report} read")
        print(f"{path}\t{digest.hexdigest()}\tread by {args.report} as {keys[0]}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("pins")
    command.add_argument("lef", type=pathlib.Path)
    command = commands.add_parser("clock")
    command.add_argument("libs", type=pathlib.Path, nargs="+")
    command.add_argument("--slews", type=float, nargs="+", default=[0.0, 20.0, 40.0])
    command = commands.add_parser("section")
    command.add_argument("report", type=pathlib.Path)
    command.add_argument("check")
    command = commands.add_parser("inputs")
    command.add_argument("report", type=pathlib.Path)
    command.add_argument("files", type=pathlib.Path, nargs="+")
    args = parser.parse_args()
    {"pins": pins, "clock": clock, "section": section, "inputs": inputs}[args.command](args)


if __name__ == "__main__":
    main()
