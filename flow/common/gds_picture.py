# klayout -zz -r gds_picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG -rd width=PIXELS [-rd layers=M2:a0a0a0,M4:c03030]
#   [-rd box=X0;Y0;X1;Y1]
# A level's GDS, the top's with the slices merged, drawn to a PNG: by default M1 in grey shows the cells and M4
# in red the east-west routing. The vertical layers, the grid's straps and mesh and the wells fill most of the
# die and would hide the rest at this scale. layers names the layers and their colours, drawn in the
# layer table's order, and box (in um) draws only that part of the die.

import sys

import pya

colours = {"M1": 0xa0a0a0, "M4": 0xc03030}
if globals().get("layers"):
    colours = {name: int(colour, 16) for name, colour in (item.split(":") for item in layers.split(","))}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    words = layer.name.split() if layer.name else []
    layer.visible = len(words) == 5 and words[3] in colours and words[4] == "drawing"
    if layer.visible:
        layer.fill_color = colours[words[3]]
        layer.frame_color = colours[words[3]]
        layer.dither_pattern = 0
        layer.transparent = False
    shown += layer.visible
    view.set_layer_properties(iterator, layer)
    iterator.next()
if shown == 0:
    print("gds_picture: no layer left to draw")
    sys.exit(1)

view.zoom_fit()
if globals().get("box"):
    x0, y0, x1, y1 = (float(value) for value in box.split(";"))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    shape = pya.DBox(x0, y0, x1, y1)
else:
    shape = view.cellview(0).layout().top_cell().dbbox()
pixels = int(width)
height = int(pixels * shape.height() / shape.width())
view.save_image(out, pixels, height)
print(f"gds_picture: wrote {out}, {pixels} x {height}, {shown} layers shown")
