#!/usr/bin/env python3
# Tabulate the cell report of a synthesis that kept the units as modules:
# cells and area of each unit, and of the whole design.

import re
import sys

path = sys.argv[1]
units = {}
total = None
current = None
with open(path) as report:
    for line in report:
        header = re.match(r"=== (.+) ===", line)
        if header:
            current = header.group(1)
            continue
        summary = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells\s*$", line)
        if summary and current:
            figures = (int(summary.group(1)), float(summary.group(2)))
            if current == "design hierarchy":
                total = figures
            else:
                units[current] = figures

if not units or total is None:
    sys.exit(f"{path}: no module table or no design total")

print(f"{'unit':24} {'cells':>8} {'area um2':>10}")
for name, (cells, area) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{name:24} {cells:8d} {area:10.1f}")
print(f"{'total':24} {total[0]:8d} {total[1]:10.1f}")
