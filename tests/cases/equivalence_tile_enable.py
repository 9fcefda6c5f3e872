#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy-of", default="u_attr.g_fifo[1].u_fifo_gate.u_icg",
                        help="clock gate whose first tile copy gets the other enable")
    parser.add_argument("--enable-of", default="u_attr.g_fifo[0].u_fifo_gate.u_icg",
                        help="clock gate whose enable net the copy takes")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gates = {}
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith("ICG"):
            gates[match.group(2).strip().lstrip("\\")] = match

    copies = sorted(name for name in gates if re.fullmatch(re.escape(args.copy_of) + r"_tile_\d+_\d+_\d+", name))
    if not copies or args.enable_of not in gates:
        sys.exit(f"{args.netlist}: no tile copy of {args.copy_of} or no clock gate {args.enable_of}")
    copy = gates[copies[0]]
    enable = dict(PIN.findall(gates[args.enable_of].group(3)))["ENA"].strip()
    pins = copy.group(3)
    old = re.search(r"\.ENA\(([^()]*)\)", pins)
    print(f"{copies[0]}: ENA moved from {old.group(1).strip()} to {enable}, the enable of {args.enable_of}")
    start = copy.start(3) + old.start(1)
    end = copy.start(3) + old.end(1)
    with open(args.out, "w") as out:
        out.write(text[:start] + enable + text[end:])


if __name__ == "__main__":
    main()
