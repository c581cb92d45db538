# Layout picture of a GDS: klayout -zz -rd gds=FILE -rd png=FILE -rd width=PIXELS -r flow/lib/picture.py
# With -rd window=X0,Y0,X1,Y1 (um), the picture shows that part of the layout, cells drawn in full,
# and -rd marks=X0,Y0,X1,Y1;... outlines boxes in it.
import pya

# Cell outlines and the signal layers (GDS layer/datatype of the kit), lowest first. M8 and
# M9 carry only the power mesh, which would hide everything below.
colours = [
    ("boundary", 100, 0, 0xd8d8d8),
    ("M2", 20, 0, 0x4e79a7),
    ("M3", 30, 0, 0x59a14f),
    ("M4", 40, 0, 0xedc948),
    ("M5", 50, 0, 0xe15759),
    ("M6", 60, 0, 0xb07aa1),
    ("M7", 70, 0, 0xf28e2b),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.clear_layers()
# With -rd layers=NAME,NAME..., only those layers and the cell outlines are drawn.
try:
    layers
except NameError:
    layers = ""
shown = set(filter(None, layers.split(",")))
for name, number, datatype, colour in colours:
    if shown and name != "boundary" and name not in shown:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
try:
    window
except NameError:
    window = ""
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    box = pya.DBox(x0, y0, x1, y1)
    view.zoom_box(box)
# With -rd marks=X0,Y0,X1,Y1;... (um), each box is outlined in black.
try:
    marks
except NameError:
    marks = ""
markers = []
for mark in filter(None, marks.split(";")):
    marker = pya.Marker(view)
    marker.set(pya.DBox(*(float(value) for value in mark.split(","))))
    marker.color = 0x000000
    marker.frame_color = 0x000000
    marker.line_width = 3
    marker.dither_pattern = 1
    markers.append(marker)

pixels = int(width)
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
