# Stream the routed top to GDS with KLayout: klayout -zz -r stream.py -rd def_file=... -rd out=...
# -rd top=... -rd block=... -rd block_gds=... -rd tech=LYT -rd lefs="..." -rd gds="..." -rd empty=REGEX
# The DEF is read with the platform's layer map and each standard cell is filled from the kit's GDS.
# The hardened block comes from its own GDS, and its standard cells are the top's, so each is held once.

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in the DEF")

# The DEF's vias stay, every other cell is taken from the GDS libraries.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in gds.split():
    layout.read(library)

# Block: read apart, and each of its cells that the top also has is emptied, so that reading it into the
# top adds only the block's own shapes and placements. Its vias keep their shapes under new names,
# because the DEF's generated vias may share a name with other shapes.
if layout.cell(block) is None:
    sys.exit(f"stream: no cell {block} in the DEF")
block_layout = pya.Layout()
block_layout.read(block_gds)
if block_layout.cell(block) is None:
    sys.exit(f"stream: no cell {block} in {block_gds}")
shared = 0
for cell in block_layout.each_cell():
    if cell.name == block or layout.cell(cell.name) is None:
        continue
    if cell.name.upper().startswith("VIA"):
        cell.name = f"{cell.name}_{block}"
    else:
        cell.clear()
        shared += 1
joined = out + ".block.gds"
block_layout.write(joined)
layout.read(joined)
print(f"stream: {block} from {block_gds}, {shared} of its cells taken from the top")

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
os.remove(joined)
print(f"stream: wrote {out} with {streamed.cells()} cells")
