# Stream the routed top to GDS with KLayout: klayout -zz -r stream.py -rd def_file=... -rd out=...
# -rd top=... -rd block=... -rd block_gds=... -rd tech=LYT -rd lefs="..." -rd gds="..." -rd empty=REGEX
# The DEF is read with the platform's layer map and each standard cell is filled from the kit's GDS.
# The hardened block comes from its own GDS, and its standard cells are the top's, so each is held once.

import os
import re
import sys

import pya


# KLayout ends a script with status 0 on sys.exit("message") and prints nothing, so a failure prints its
# message and exits with 1.
def fail(message):
    print(message)
    sys.exit(1)

# KLayout resolves a relative LEF path from the DEF's folder and, where the file is missing, places a
# dummy macro of no size, which turns a flipped instance about the wrong edge. So every LEF is named
# by its full path and must exist.
lef_files = [os.path.abspath(name) for name in lefs.split()]
missing = [name for name in lef_files if not os.path.isfile(name)]
if missing:
    fail(f"stream: no LEF file {' '.join(missing)}")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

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

# Block: read apart, and each of its cells that the top also has is emptied, so that reading it into the
# top adds only the block's own shapes and placements. Its vias keep their shapes under new names,
# because the DEF's generated vias may share a name with other shapes.
if layout.cell(block) is None:
    fail(f"stream: no cell {block} in the DEF")
block_layout = pya.Layout()
block_layout.read(block_gds)
if block_layout.cell(block) is None:
    fail(f"stream: no cell {block} in {block_gds}")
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


def allowed_macro(master):
    return allowed is not None and allowed.fullmatch(master) is not None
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

# Each macro and block stands where the DEF puts it: the instance's transformation in the GDS is the
# one that the DEF's place and orientation give with the LEF's size (FN mirrors about the east edge).
sizes = {}
for name in lef_files:
    macro = None
    with open(name) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
units = 1000.0
expected = []
with open(def_file) as definition:
    text = definition.read()
match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if match:
    units = float(match.group(1))
placements = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
for name, master, x, y, orientation in placements.findall(text):
    if master != block and not allowed_macro(master):
        continue
    if master not in sizes:
        fail(f"stream: error: no LEF gives the size of {master}, placed as {name}")
    width, height = sizes[master]
    x, y = int(x) / units, int(y) / units
    rotation, mirror, dx, dy = {"N": (0, False, 0, 0), "S": (180, False, width, height), "FN": (180, True, width, 0),
                                "FS": (0, True, 0, height)}.get(orientation, (None, None, None, None))
    if rotation is None:
        fail(f"stream: error: {name} has orientation {orientation}, which this check does not know")
    expected.append((master, rotation, mirror, round(x + dx, 3), round(y + dy, 3)))


def placement(instance):
    trans = instance.dcplx_trans
    return (instance.cell.name, round(trans.angle) % 360, trans.is_mirror(), round(trans.disp.x, 3), round(trans.disp.y, 3))


found = [placement(instance) for instance in streamed_top.each_inst()
         if instance.cell.name in {entry[0] for entry in expected}]
if sorted(found) != sorted(expected):
    for entry in sorted(set(expected) - set(found))[:10]:
        print(f"stream: error: the DEF places {entry[0]} at {entry[3:]} (turned {entry[1]}, mirrored {entry[2]}), which the GDS lacks")
    fail(f"stream: error: {len(set(expected) - set(found))} macro placements differ from the DEF")
print(f"stream: {len(expected)} macro and block placements agree with the DEF")

streamed.write(out)
os.remove(joined)
print(f"stream: wrote {out} with {streamed.cells()} cells")
