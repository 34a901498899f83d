import re
import sys

import pya

# arguments from klayout -rd: gds_file, lef_file, def_file, map_file
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def microns(value):
    return round(float(value) * 1000)


def listed(items, kind, count=5):
    shown = ", ".join(sorted(items)[:count])
    return f"{len(items)} {kind}{'' if len(items) == 1 else 's'} in the notch: {shown}{' ...' if len(items) > count else ''}"


def dbox(box):
    return box.to_dtype(0.001)


def finish():
    print("NOTCH FAIL" if failures else "NOTCH PASS")
    sys.exit(1 if failures else 0)


# size, outline, obstructions and pins of the abstract
# Every statement inside OBS and PORT must be read, since a skipped one could hide a shape.
size = None
overlap = pya.Region()
shapes = {"obstruction": [], "pin": []}
macros = []
section = None
pin = None
layer = None
pending = ""
for number, line in enumerate(open(lef_file), 1):
    line = pending + line.split("#")[0].strip()
    pending = ""
    if re.match(r"(RECT|POLYGON)\b", line) and not line.endswith(";"):
        pending = line + " "
        continue
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        macros.append(words[1])
    elif words[0] == "SIZE":
        size = pya.Box(0, 0, microns(words[1]), microns(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
    elif words[0] in ("OBS", "PORT"):
        section = words[0]
        layer = None
    elif section and words == ["END"]:
        section = None
    elif section and words[0] == "LAYER":
        layer = words[1]
    elif section and words[0] in ("RECT", "POLYGON") and layer:
        points = [microns(value) for value in words[1:]]
        if words[0] == "RECT" and len(points) == 4:
            polygon = pya.Polygon(pya.Box(*points))
        elif words[0] == "POLYGON" and len(points) >= 6 and len(points) % 2 == 0:
            polygon = pya.Polygon([pya.Point(x, y) for x, y in zip(points[0::2], points[1::2])])
        else:
            fail(f"lef: cannot read line {number} of {lef_file}: {line}")
            continue
        if layer == "OVERLAP":
            overlap.insert(polygon)
        else:
            kind = "obstruction" if section == "OBS" else "pin"
            shapes[kind].append((layer, pin if kind == "pin" else None, polygon))
    elif section:
        fail(f"lef: cannot read line {number} of {lef_file}: {line}")

if len(macros) != 1 or size is None or overlap.is_empty():
    fail(f"lef: expected one macro with a SIZE and an OVERLAP outline in {lef_file}, found {macros}")
    finish()
notch = pya.Region(size) - overlap
if notch.count() != 1 or not notch[0].is_box():
    fail(f"lef: the notch of {macros[0]} is not one rectangle: {notch}")
    finish()
notch_box = notch.bbox()
print(f"notch {dbox(notch_box)} from the OVERLAP outline of {macros[0]}, size {dbox(size)}")

# A shape that meets the notch only along its edge or at a corner stays outside it.
for kind, entries in shapes.items():
    inside = [f"{layer}{' ' + pin if pin else ''} {dbox(polygon.bbox())}"
              for layer, pin, polygon in entries if not (pya.Region(polygon) & notch).is_empty()]
    if inside:
        fail(f"lef: {listed(inside, kind + ' shape')}")
    else:
        print(f"lef: none of {len(entries)} {kind} shapes enters the notch")

# die area and notch blockages of the final DEF
# The placement blockage is the notch. A layer's blockage may leave a band of up to 2 um,
# the widest spacing of the kit's layers, along the notch's inner edges.
band = 2000
die = None
placement = []
blocked = {}
in_blockages = False
with open(def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != 1000:
            fail(f"def: expected 1000 units a micron in {def_file}: {line.strip()}")
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(*values) if len(values) == 4 else None
        elif line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            break
        elif in_blockages and line.strip().startswith("- "):
            match = re.match(r"\s*- (LAYER (\S+)|PLACEMENT)((?: \+ (?:DESIGNRULEWIDTH \d+|SPACING \d+|SOFT|PARTIAL [\d.]+))*) RECT "
                             r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
            if not match:
                fail(f"def: cannot read blockage in {def_file}: {line.strip()}")
                continue
            box = pya.Box(*[int(value) for value in match.group(4, 5, 6, 7)])
            if match.group(2):
                blocked.setdefault(match.group(2), []).append(box)
            else:
                placement.append(box)
if die != size:
    fail(f"def: die area {die} of {def_file} differs from the abstract's size {size}")
if notch_box not in placement:
    fail(f"def: no placement blockage equals the notch {dbox(notch_box)}")
layers = []
for layer, boxes in blocked.items():
    for box in boxes:
        if not box.overlaps(notch_box):
            continue
        if not notch_box.contains(box.p1) or not notch_box.contains(box.p2):
            fail(f"def: {layer} blockage {dbox(box)} reaches out of the notch {dbox(notch_box)}")
        elif (box.left - notch_box.left > band or notch_box.top - box.top > band
              or box.right != notch_box.right or box.bottom != notch_box.bottom):
            fail(f"def: {layer} blockage {dbox(box)} leaves more than 2 um of the notch {dbox(notch_box)} open")
        else:
            layers.append(layer)
if notch_box in placement and not any(message.startswith("def:") for message in failures):
    print(f"def: die area and the placement blockage match the abstract, with layer blockages on {' '.join(layers)}")

# merged layout, every layer through all levels of hierarchy
names = {}
for line in open(map_file):
    words = line.split()
    if len(words) == 4 and words[0] != "NAME" and words[2].isdigit() and words[3].isdigit():
        names.setdefault(pya.LayerInfo(int(words[2]), int(words[3])).to_s(), words[0])
die_area_layer = next((layer for layer, name in names.items() if name == "DIEAREA"), None)
if die_area_layer is None:
    fail(f"no DIEAREA layer in {map_file}")
    finish()

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top.name != macros[0] or abs(layout.dbu - 0.001) > 1e-9:
    fail(f"gds: expected top cell {macros[0]} at 1 nm units in {gds_file}, found {top.name} at {layout.dbu} um")
    finish()


def shapes_near(index, box):
    iterator = pya.RecursiveShapeIterator(layout, top, index, box, False)
    while not iterator.at_end():
        yield iterator.shape(), iterator.trans(), layout.cell(iterator.cell_index()).name
        iterator.next()


# The clearance of the nearest shape on each layer, taken from the boxes around the shapes,
# is printed for the integration notes and judged by no limit.
reach = 5000
inside = []
ignored = 0
clearances = {}
for index in layout.layer_indexes():
    layer = layout.get_info(index).to_s()
    for shape, trans, cell in shapes_near(index, notch_box.enlarged(reach, reach)):
        # The die area's own box marks the outline and is no drawn shape.
        if layer == die_area_layer and cell == top.name and shape.is_box() and shape.box == die:
            ignored += 1
            continue
        box = shape.bbox().transformed(trans)
        gap = max(notch_box.left - box.right, box.left - notch_box.right,
                  notch_box.bottom - box.top, box.bottom - notch_box.top, 0)
        clearances[layer] = min(gap, clearances.get(layer, gap))
        if gap > 0:
            continue
        if shape.is_text():
            text = shape.text.transformed(trans)
            if notch_box.left < text.x < notch_box.right and notch_box.bottom < text.y < notch_box.top:
                inside.append(f"{layer} text {text.string} at {text.x / 1000},{text.y / 1000} in {cell}")
        elif shape.polygon is not None:
            polygon = shape.polygon.transformed(trans)
            if not (pya.Region(polygon) & notch).is_empty():
                inside.append(f"{layer} {dbox(polygon.bbox())} in {cell}")
        else:
            fail(f"gds: cannot test a shape on {layer} in {cell}: {shape}")
if inside:
    fail(f"gds: {listed(inside, 'shape')}")
else:
    print(f"gds: no shape on any of {len(layout.layer_indexes())} layers enters the notch, "
          f"{ignored} die area box ignored, shapes that only touch its edge count as outside")
for layer in sorted(clearances, key=lambda layer: [int(number) for number in layer.split("/")]):
    print(f"clearance {layer} {names.get(layer, '')} {clearances[layer] / 1000:.3f} um".replace("  ", " "))
finish()
