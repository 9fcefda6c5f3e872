# Stream a routed DEF to GDS with KLayout: klayout -zz -r stream.py -rd def_file=...
# -rd out=... -rd top=... -rd tech=LYT -rd lefs="..." -rd gds="..." -rd empty=REGEX
# The DEF is read with the platform's layer map, each LEF cell is then filled
# from the standard-cell GDS, and the cells stay instances. Only cells whose
# names match the empty pattern (the SRAM abstracts, which have no layout)
# may stay empty.

import re
import sys

import pya


# KLayout ends a script with status 0 on sys.exit("message") and prints nothing, so a failure prints its
# message and exits with 1.
def fail(message):
    print(message)
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"stream: no cell {top} in the DEF")

# The DEF's vias stay, every other cell is taken from the GDS libraries.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in gds.split():
    layout.read(library)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top)
streamed_top.copy_tree(top_cell)

allowed = re.compile(empty) if empty else None
errors = 0
for cell in streamed.each_cell():
    if cell.cell_index() == streamed_top.cell_index() or not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        print(f"stream: {cell.name} has no layout and stays an empty cell")
    else:
        print(f"stream: error: {cell.name} has no layout in the GDS libraries")
        errors += 1
for cell in streamed.top_cells():
    if cell.cell_index() != streamed_top.cell_index():
        print(f"stream: error: {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(out)
print(f"stream: wrote {out} with {streamed.cells()} cells")
