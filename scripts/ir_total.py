#!/usr/bin/env python3
# Static IR drop of both levels added by rail: the top's drop at each slice's
# supply terminal, read from the top's voltage maps, plus the slice's own
# worst drop from its sign-off report. The sum is held to the specification's
# 2.4% at peak load, which is 3% at 1.25 times peak. Exit 0 when every total
# is within the limit, 1 when one is not, and 2 when an input, a section or a
# figure is missing or cannot be read.

import argparse
import csv
import json
import pathlib
import re
import sys

LIMIT_AT_PEAK_PCT = 2.4
PEAK_SCALE = 1.25
LIMIT_SCALED_PCT = 3.0
SLICE_MASTER = "vcache_slice"
GROUND_NETS = ("VSS",)


class Missing(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def slice_abstract(lef):
    # outline and supply pins of the slice
    text = read_text(lef)
    block = re.search(r"^MACRO\s+" + SLICE_MASTER + r"\b(.*?)^END\s+" + SLICE_MASTER, text, re.S | re.M)
    if not block:
        raise Missing(f"{lef} has no MACRO {SLICE_MASTER}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        raise Missing(f"{lef} gives no SIZE for {SLICE_MASTER}")
    supplies = re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:(?!\s*END\b).*\n)*?\s*USE\s+(?:POWER|GROUND)\s*;", block.group(1), re.M)
    if not supplies:
        raise Missing(f"{lef} gives {SLICE_MASTER} no supply pin")
    return (float(size.group(1)), float(size.group(2))), supplies


def read_def(path, supply_pins):
    # slice placements from COMPONENTS, and the slice terminals that each
    # special net connects, by name or by the wildcard
    if not path.is_file():
        raise Missing(f"{path} is missing")
    dbu = None
    section = None
    statement = []
    slices = {}
    ties = {}
    net = None
    in_connections = False
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and "MICRONS" in words:
                    dbu = float(words[words.index("MICRONS") + 1])
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if len(statement) > 2 and statement[2] == SLICE_MASTER:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(statement))
                    if not match:
                        raise Missing(f"{path}: {statement[1]} is not placed")
                    slices[statement[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
                statement = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    ties.setdefault(net, [])
                    in_connections = True
                    words = words[2:]
                if in_connections:
                    text = " ".join(words)
                    cut = re.search(r"(^|\s)[+;]", text)
                    if cut:
                        text = text[:cut.start()]
                        in_connections = False
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if inst in slices:
                            ties[net].append((inst, pin))
                        elif inst == "*" and pin in supply_pins:
                            ties[net].extend((name, pin) for name in slices)
    if dbu is None:
        raise Missing(f"{path} has no UNITS DISTANCE MICRONS")
    if not slices:
        raise Missing(f"{path} places no {SLICE_MASTER}")
    if not ties:
        raise Missing(f"{path} has no SPECIALNETS")
    return dbu, slices, ties


def outline(place, size, dbu):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def supply_volts(log):
    match = re.search(r"^Supply voltage\s*:\s*([-\d.e+]+)\s*V", read_text(log), re.M)
    if not match:
        raise Missing(f"{log} has no supply voltage line")
    return float(match.group(1))


def voltage_map(path, slices):
    # the slice terminals, and the worst node of everything else
    if not path.is_file():
        raise Missing(f"{path} is missing")
    terminals = {}
    rows = 0
    lowest = highest = None
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            raise Missing(f"{path}: header {header} is not {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise Missing(f"{path}:{number}: cannot read {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Missing(f"{path}:{number}: cannot read {row}")
            rows += 1
            if row[0] in slices:
                terminals.setdefault((row[0], row[1]), []).append((x, y, volts))
                continue
            node = (volts, row[0], x, y)
            if lowest is None or node < lowest:
                lowest = node
            if highest is None or node > highest:
                highest = node
    if not rows:
        raise Missing(f"{path} has no rows")
    return terminals, lowest, highest


def slice_power_in_script(path, name):
    match = re.search(r'"' + re.escape(name) + r'" "([-\d.e+]+)"', read_text(path))
    if not match:
        raise Missing(f"{path} gives no power for {name}")
    return float(match.group(1)) * 1000.0


def slice_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} cannot be read: {error}")
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError):
        raise Missing(f"{path} has no ir check with items")
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item.get("text", ""))
        if not match:
            raise Missing(f"{path}: ir item {name} cannot be read: {item.get('text')!r}")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), match.group(3))
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Missing(f"{path} has no power_mw figure")
    return drops, float(power)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=pathlib.Path, required=True, help="sign-off folder of vcache")
    parser.add_argument("--slice", type=pathlib.Path, required=True, help="sign-off folder of vcache_slice")
    parser.add_argument("--slice-lef", type=pathlib.Path, required=True)
    args = parser.parse_args()

    results = []

    def verdict(ok, name, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    setup_faults = []

    def setup(message):
        setup_faults.append(message)
        print(f"FAIL setup: {message}")

    report_path = args.slice / "report.json"
    def_path = args.top / "layout" / "final.def"
    try:
        size, supply_pins = slice_abstract(args.slice_lef)
        dbu, slices, ties = read_def(def_path, supply_pins)
        drops, slice_power = slice_report(report_path)
    except Missing as fault:
        setup(str(fault))
        print(f"0 passed, {len(setup_faults)} failed")
        return 2

    outlines = {name: outline(place, size, dbu) for name, place in slices.items()}
    print(f"read {args.slice_lef}: {SLICE_MASTER} is {size[0]:.3f} x {size[1]:.3f} um, supply pins {', '.join(supply_pins)}")
    for name in sorted(slices):
        x0, y0, x1, y1 = outlines[name]
        print(f"read {def_path}: {name} {slices[name][2]} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
    print(f"read {report_path}: power {slice_power:.3f} mW, "
          + ", ".join(f"drop/{net} {pct:.5f}% ({mv:.2f} mV at {where})" for net, (pct, mv, where) in sorted(drops.items())))

    # the rail of each slice terminal, as the top's special nets tie them
    rails = {}
    for net, members in sorted(ties.items()):
        for inst, pin in members:
            rails.setdefault(net, []).append((inst, pin))
    for net in sorted(rails):
        print(f"read {def_path}: {net} ties " + ", ".join(f"{inst}/{pin}" for inst, pin in sorted(rails[net])))
    for name in sorted(slices):
        for supply in supply_pins:
            nets = [net for net, members in rails.items() if (name, supply) in members]
            if len(nets) != 1:
                setup(f"{def_path}: {name}/{supply} is tied to {len(nets)} special nets ({', '.join(nets) or 'none'}), not 1")

    nominal = None
    for net in sorted(rails):
        if net in GROUND_NETS:
            continue
        log = args.top / "ir" / f"{net}.log"
        try:
            volts = supply_volts(log)
        except Missing as fault:
            setup(str(fault))
            continue
        print(f"read {log}: supply {volts:.3f} V")
        if nominal is None:
            nominal = volts
        elif abs(volts - nominal) > 1e-6:
            setup(f"{log}: supply {volts} V differs from {nominal} V")
    if nominal is None:
        setup("no supply voltage read for any power rail")
        print(f"0 passed, {len(setup_faults)} failed")
        return 2

    for net, (pct, mv, where) in sorted(drops.items()):
        volts = mv / pct * 100.0 / 1000.0
        if abs(volts - nominal) > 0.01 * nominal:
            setup(f"{report_path}: drop/{net} gives {mv} mV for {pct}%, a supply of {volts:.3f} V, not {nominal:.3f} V")

    for net in sorted(rails):
        ground = net in GROUND_NETS
        voltage_path = args.top / "ir" / f"{net}.voltage.csv"
        script_path = args.top / "ir" / f"{net}.tcl"
        try:
            terminals, lowest, highest = voltage_map(voltage_path, slices)
        except Missing as fault:
            setup(str(fault))
            continue

        # the slice power that the top's run charged, which must be the slice run's own
        for inst, pin in sorted(rails[net]):
            try:
                charged = slice_power_in_script(script_path, inst)
            except Missing as fault:
                setup(str(fault))
                continue
            same = abs(charged - slice_power) <= 1e-6 * slice_power
            verdict(same, f"{net} {inst} power",
                    f"{charged:.3f} mW in {script_path}, {slice_power:.3f} mW in {report_path}"
                    + ("" if same else ": the two runs are not of the same slice"))

        for inst, pin in sorted(rails[net]):
            rows = terminals.get((inst, pin), [])
            if len(rows) != 1:
                setup(f"{voltage_path} has {len(rows)} rows for {inst}/{pin}, not 1")
                continue
            if pin not in drops:
                setup(f"{report_path} has no ir item drop/{pin}")
                continue
            x, y, volts = rows[0]
            x0, y0, x1, y1 = outlines[inst]
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                setup(f"{voltage_path}: {inst}/{pin} lies at ({x}, {y}), outside {inst}")
                continue
            top_mv = (volts if ground else nominal - volts) * 1000.0
            top_pct = top_mv / (nominal * 1000.0) * 100.0
            slice_pct, slice_mv, _ = drops[pin]
            total = top_pct + slice_pct
            ok = total <= LIMIT_AT_PEAK_PCT
            verdict(ok, f"{net} {inst}",
                    f"top {top_mv:.3f} mV ({top_pct:.3f}%) at {inst}/{pin} ({x:.3f}, {y:.3f}) in {voltage_path}"
                    f" + slice {slice_pct:.3f}% ({slice_mv:.2f} mV, drop/{pin} in {report_path})"
                    f" = {total:.3f}% at peak, {total * PEAK_SCALE:.3f}% at {PEAK_SCALE} times peak"
                    f" (at most {LIMIT_AT_PEAK_PCT}% and {LIMIT_SCALED_PCT}%)")

        # the top's own cells on the rail, whose drop has no slice part
        worst = highest if ground else lowest
        if worst is None:
            print(f"NOTE {net} top cells: {voltage_path} holds slice terminals alone")
            continue
        volts, inst, x, y = worst
        top_mv = (volts if ground else nominal - volts) * 1000.0
        total = top_mv / (nominal * 1000.0) * 100.0
        verdict(total <= LIMIT_AT_PEAK_PCT, f"{net} top cells",
                f"worst {top_mv:.3f} mV at {inst} ({x:.3f}, {y:.3f}) in {voltage_path}"
                f" = {total:.3f}% at peak, {total * PEAK_SCALE:.3f}% at {PEAK_SCALE} times peak"
                f" (at most {LIMIT_AT_PEAK_PCT}% and {LIMIT_SCALED_PCT}%)")

    passed = results.count(True)
    failed = results.count(False) + len(setup_faults)
    print(f"{passed} passed, {failed} failed")
    if setup_faults:
        return 2
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
