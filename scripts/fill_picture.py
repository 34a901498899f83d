import bisect
import itertools
import os
import re
import sys
import time

import pya


def fail(message):
    print(f"FAIL fill_picture: {message}")
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


started = time.time()
gds_path = option("gds")
def_path = option("def_file")
out_path = option("out")
partition = option("partition", "btt_plane")
instance_name = option("instance", "")
edge = option("edge", "auto").lower()
length = float(option("length", "60"))
depth = float(option("depth", "40"))
along = option("along", "auto")
pixels = int(option("pixels", "900"))

for path in (gds_path, def_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
if edge not in ("auto", "north", "south", "east", "west"):
    fail(f"edge must be auto, north, south, east or west, not {edge}")

# placements from the def
design = None
units = None
placements = []
statement = ""
in_components = False
with open(def_path) as def_file:
    for line in def_file:
        if not in_components:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        statement = ""
        if match and match.group(2) == partition:
            name, _, x, y, orientation = match.groups()
            placements.append((name, int(x), int(y), orientation))

if units is None:
    fail(f"no UNITS DISTANCE MICRONS in {def_path}")
if not placements:
    fail(f"no placed instance of {partition} in {def_path}")
if instance_name:
    chosen = [placement for placement in placements if placement[0] == instance_name]
    if not chosen:
        fail(f"no instance {instance_name} of {partition} in {def_path}")
    placement = chosen[0]
else:
    placement = placements[0]

# layout, read once
layout = pya.Layout()
layout.read(gds_path)
top = layout.cell(design) if design and layout.has_cell(design) else None
if top is None:
    if len(layout.top_cells()) != 1:
        fail(f"{gds_path} has no cell {design} and more than one top cell")
    top = layout.top_cell()
if not layout.has_cell(partition):
    fail(f"{gds_path} has no cell {partition}")
partition_cell = layout.cell(partition)

# partition outline, from its boundary layer when it has one
outline = None
for datatype in (0, 4):
    boundary_layer = layout.find_layer(189, datatype)
    if boundary_layer is not None and not partition_cell.shapes(boundary_layer).is_empty():
        outline = partition_cell.bbox_per_layer(boundary_layer)
        break
if outline is None:
    outline = partition_cell.bbox()
scale = layout.dbu * units


def def_box(x, y, orientation):
    width, height = outline.width(), outline.height()
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = round(x / scale), round(y / scale)
    return pya.Box(left, bottom, left + round(width), bottom + round(height))


name, x, y, orientation = placement
instance_box = def_box(x, y, orientation)
partition_boxes = [def_box(*other[1:]) for other in placements]
matches = [instance for instance in top.each_inst()
           if instance.cell_index == partition_cell.cell_index()
           and outline.transformed(instance.cplx_trans) == instance_box]
if not matches:
    fail(f"{name} ({partition}) of the def is not placed in {gds_path} at {instance_box.to_dtype(layout.dbu)}")

# top logic around the partitions
top_boundary = layout.find_layer(189, 0)
if top_boundary is not None and not top.shapes(top_boundary).is_empty():
    top_area = pya.Region(top.shapes(top_boundary))
else:
    top_area = pya.Region(top.bbox())
for box in partition_boxes:
    top_area -= pya.Region(box)

# each edge seen from outside, turned to face north
to_north = {"north": pya.Trans.R0, "south": pya.Trans.R180, "east": pya.Trans.R90, "west": pya.Trans.R270}

# auto takes the edge with the most top-level area within reach outside it
reach = round(100.0 / layout.dbu)
if edge == "auto":
    scores = {}
    for side, rotation in to_north.items():
        turned = instance_box.transformed(pya.Trans(rotation))
        band = pya.Box(turned.left, turned.top, turned.right, turned.top + reach)
        band = band.transformed(pya.Trans(rotation).inverted())
        scores[side] = (top_area & pya.Region(band)).area()
    edge = max(scores, key=scores.get)
    if scores[edge] == 0:
        fail(f"{name} has no edge that faces top-level area")

rotation = pya.Trans(to_north[edge])
turned = instance_box.transformed(rotation)
half_length = round(length / layout.dbu / 2)
half_depth = round(depth / layout.dbu / 2)
metals = (("Metal2", 10), ("Metal3", 30))
fill_layers = [(metal, layout.find_layer(number, 22)) for metal, number in metals]
all_fill = [layer for _, layer in fill_layers]
inside_region = pya.Region(instance_box)
if turned.width() < 2 * half_length:
    fail(f"the {edge} edge of {name} is shorter than the window")


def side_fill(box, layers):
    fill = pya.Region()
    for fill_layer in layers:
        if fill_layer is not None:
            fill += pya.Region(top.begin_shapes_rec_touching(fill_layer, box)) & pya.Region(box)
    return fill.inside(inside_region), fill.outside(inside_region)


def nearest(shapes, side):
    if side == "inside":
        gaps = [(turned.top - polygon.bbox().transformed(rotation).top, polygon) for polygon in shapes.each()]
    else:
        gaps = [(polygon.bbox().transformed(rotation).bottom - turned.top, polygon) for polygon in shapes.each()]
    return min(gaps, key=lambda gap: (gap[0], abs(gap[1].bbox().transformed(rotation).center().x - centre)), default=(None, None))


# along the edge, the stretch with most fill area on its poorer side
if along == "auto":
    band = pya.Box(turned.left, turned.top - half_depth, turned.right, turned.top + half_depth)
    positions = {}
    totals = {}
    for side, shapes in zip(("inside", "outside"), side_fill(band.transformed(rotation.inverted()), all_fill)):
        pieces = sorted((polygon.bbox().transformed(rotation).center().x, polygon.area()) for polygon in shapes.each())
        positions[side] = [x for x, _ in pieces]
        totals[side] = list(itertools.accumulate((area for _, area in pieces), initial=0))
    step = max(1, half_length // 5)
    best = None
    for centre in range(turned.left + half_length, turned.right - half_length + 1, step):
        areas = []
        for side in ("inside", "outside"):
            first = bisect.bisect_left(positions[side], centre - half_length)
            last = bisect.bisect(positions[side], centre + half_length)
            areas.append(totals[side][last] - totals[side][first])
        score = (min(areas), -abs(centre - turned.center().x))
        if best is None or score > best[0]:
            best = (score, centre)
    centre = best[1]
else:
    centre = round(turned.left + float(along) * turned.width())
centre = max(turned.left + half_length, min(turned.right - half_length, centre))
window = pya.Box(centre - half_length, turned.top - half_depth, centre + half_length, turned.top + half_depth)
window = window.transformed(rotation.inverted())
window_microns = window.to_dtype(layout.dbu)
print(f"window {window_microns} across the {edge} edge of {name} ({partition}) at {orientation}")

# fill on each side of the edge
whole_edge = pya.Box(turned.left, turned.top - half_depth, turned.right, turned.top + half_depth).transformed(rotation.inverted())
closest = {}
for metal, fill_layer in fill_layers:
    if fill_layer is None:
        print(f"{metal} fill: no layer 22")
        continue
    report = []
    for side, in_window, on_edge in zip(("inside", "outside"), side_fill(window, [fill_layer]), side_fill(whole_edge, [fill_layer])):
        gap, polygon = nearest(in_window, side)
        if gap is None:
            report.append(f"{side} none")
            continue
        if side not in closest or gap < closest[side][0]:
            closest[side] = (gap, polygon)
        edge_gap = nearest(on_edge, side)[0]
        report.append(f"{side} {in_window.size()} shapes at {gap * layout.dbu:.2f} um ({edge_gap * layout.dbu:.2f} um along the whole edge)")
    print(f"{metal} fill from the edge: {', '.join(report)}")

if not closest:
    fail(f"the window {window_microns} holds no Metal2 or Metal3 fill")
for side in ("inside", "outside"):
    if side not in closest:
        fail(f"no Metal2 or Metal3 fill {side} {name} in the window {window_microns}, try another -rd along or -rd edge")

# edge marker and labels in a scratch layer
marker_number = max(info.layer for info in layout.layer_infos()) + 1
marker_layer = layout.layer(pya.LayerInfo(marker_number, 0))
marker = pya.Box(turned.left, turned.top - 1, turned.right, turned.top + 1)
top.shapes(marker_layer).insert(marker.transformed(rotation.inverted()))
inward = rotation.inverted() * pya.Vector(0, -1)
label_size = round(0.9 / layout.dbu)
label_offset = round(0.3 / layout.dbu)
edge_point = rotation.inverted() * pya.Point(centre, turned.top)
for text, direction in ((f"{name} ({partition})", inward), (top.name, -inward)):
    if direction.y != 0:
        anchor = pya.Point(window.left + label_offset, edge_point.y + direction.y * label_offset)
        label = pya.Text(text, anchor.x, anchor.y)
        label.valign = pya.VAlign.VAlignTop if direction.y < 0 else pya.VAlign.VAlignBottom
    else:
        anchor = pya.Point(edge_point.x + direction.x * label_offset, window.top - label_offset)
        label = pya.Text(text, anchor.x, anchor.y)
        label.halign = pya.HAlign.HAlignRight if direction.x < 0 else pya.HAlign.HAlignLeft
        label.valign = pya.VAlign.VAlignTop
    label.size = label_size
    top.shapes(marker_layer).insert(label)

# view
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("drop-small-cells", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("ruler-color", "#ffff00")
view.max_hier_levels = 99

kit_properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
try:
    view.load_layer_props(kit_properties)
except Exception as error:
    print(f"kit layer properties not loaded ({error}), own colours used")
    view.clear_layers()

# metal2 and metal3 only, fill hatched the opposite ways
styles = {(10, 0): 0xccccd9, (10, 22): 0xccccd9, (30, 0): 0xd80000, (30, 22): 0xd80000}
found = set()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in styles and not properties.has_children()
    if properties.visible:
        found.add(key)
    iterator.next()

for key in sorted(set(styles) - found):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{key[0]}/{key[1]}@1"
    properties.fill_color = properties.frame_color = styles[key]
    properties.dither_pattern = 2
    view.insert_layer(view.end_layers(), properties)

hatches = {10: view.add_stipple("fill falling", [0x80 >> row for row in range(8)], 8),
           30: view.add_stipple("fill rising", [0x01 << row for row in range(8)], 8)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.visible and properties.source_datatype == 22:
        properties.dither_pattern = hatches[properties.source_layer]
        properties.fill_brightness = properties.frame_brightness = -40
    iterator.next()

properties = pya.LayerPropertiesNode()
properties.source = f"{marker_number}/0@1"
properties.fill_color = properties.frame_color = 0xffff00
properties.width = 2
view.insert_layer(view.end_layers(), properties)

# gap rulers
for side, (gap, polygon) in closest.items():
    box = polygon.bbox().transformed(rotation)
    near = box.top if side == "inside" else box.bottom
    ruler = pya.Annotation()
    ruler.p1 = (rotation.inverted() * pya.Point(box.center().x, turned.top)).to_dtype(layout.dbu)
    ruler.p2 = (rotation.inverted() * pya.Point(box.center().x, near)).to_dtype(layout.dbu)
    ruler.style = pya.Annotation.StyleArrowBoth
    ruler.fmt = f"{gap * layout.dbu:.2f} um"
    view.insert_annotation(ruler)

# picture
if window.width() >= window.height():
    image_width, image_height = pixels, round(pixels * window.height() / window.width())
else:
    image_width, image_height = round(pixels * window.width() / window.height()), pixels
view.save_image_with_options(out_path, image_width, image_height, 0, 1, 0, window_microns, False)
if not os.path.isfile(out_path):
    fail(f"no picture written to {out_path}")
print(f"wrote {out_path}, {image_width} x {image_height}, {os.path.getsize(out_path)} bytes, {time.time() - started:.0f} s")
