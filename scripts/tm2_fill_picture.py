"""A picture of the top's TopMetal2 straps over a partition's TopMetal2 fill around one point.

klayout -zz -r scripts/tm2_fill_picture.py -rd gds=GDS -rd x=X -rd y=Y -rd out=PNG [-rd size=UM]
TopMetal2 drawing (134/0) is drawn blue and TopMetal2 filler (134/22) orange, the fill of both
levels; the script prints its window and the smallest space between the two layers in it.
"""

import sys

import pya


def fail(message):
    print(f"FAIL tm2_fill_picture: {message}")
    sys.exit(1)


for name in ("gds", "x", "y", "out"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
size = float(globals().get("size", "60"))
centre_x, centre_y = float(x), float(y)
window = pya.DBox(centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
metal = layout.find_layer(134, 0)
filler = layout.find_layer(134, 22)
if metal is None or filler is None:
    fail("no TopMetal2 drawing or filler layer in the layout")

view.clear_layers()
for layer, datatype, colour in ((134, 0, 0x3060ff), (134, 22, 0xff9020)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_box(window)

# the smallest space between the two layers within the window
box = window.to_itype(layout.dbu)
metal_region = pya.Region(top.begin_shapes_rec_touching(metal, window)) & pya.Region(box)
filler_region = pya.Region(top.begin_shapes_rec_touching(filler, window)) & pya.Region(box)
pairs = metal_region.separation_check(filler_region, int(round(10.0 / layout.dbu)))
smallest = min((pair.distance() for pair in pairs.each()), default=None)
view.save_image(out, 600, 600)
space = "none within 10 um" if smallest is None else f"{smallest * layout.dbu:.3f} um"
print(f"window {window}: TopMetal2 shapes {metal_region.count()}, filler {filler_region.count()}, "
      f"smallest space {space}")
