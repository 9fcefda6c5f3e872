#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", default="u_read_path.",
                        help="name prefix of the registers that the changed gate must feed")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # registers of the unit, by the net on their D pin
    unit_inputs = set()
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        if re.match(r"S?DF", cell) and name.startswith(args.unit):
            pins = dict(PIN.findall(match.group(3)))
            if "D" in pins:
                unit_inputs.add(pins["D"].strip())

    # first AND2 in file order that drives one of them
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        flavour = re.fullmatch(r"AND2x2_(ASAP7_75t_\w+)", cell)
        if not flavour:
            continue
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("Y", "").strip() in unit_inputs:
            break
    else:
        sys.exit(f"{args.netlist}: no AND2x2 drives a register of {args.unit}")

    swapped = f"OR2x2_{flavour.group(1)}"
    name = match.group(2).strip()
    print(f"{name}: {cell} swapped for {swapped}, output {pins['Y'].strip()}")
    with open(args.out, "w") as out:
        out.write(text[: match.start(1)] + swapped + text[match.end(1):])


if __name__ == "__main__":
    main()
