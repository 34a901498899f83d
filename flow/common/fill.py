import json
import sys
import time
from pathlib import Path

import pya

start = time.time()
settings = json.loads(Path(settings).read_text())
out = Path(out_dir)
out.mkdir(parents=True, exist_ok=True)

# the routed layout, read as the GDS merge reads it
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds_files.split()
lefdef.macro_resolution_mode = 2
lefdef.produce_net_names = True
lefdef.net_property_name = "net"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def on_grid(value):
    grid = um(settings["grid"])
    return round(value / dbu / grid) * grid


# the database and the DEF escape net names differently
def plain(name):
    return name.replace("\\", "")


# facts of the database: outline, blockages, macros, clock nets, obstructions
facts = {"DIE": [], "BLOCKAGE": [], "MACRO": [], "CLOCKNET": set(), "SUPPLYNET": set(), "OBSTRUCTION": [], "SLACK": {}}
for line in Path(facts_file).read_text().splitlines():
    kind, *words = line.split()
    if kind in ("CLOCKNET", "SUPPLYNET"):
        facts[kind].add(words[0])
    elif kind == "SLACK":
        facts[kind][plain(words[0])] = float(words[1])
    elif kind == "MACRO":
        facts[kind].append((words[0], words[1], pya.Box(*map(int, words[2:6]))))
    elif kind == "OBSTRUCTION":
        facts[kind].append((words[0], pya.Box(*map(int, words[1:5]))))
    elif kind in facts:
        facts[kind].append(pya.Box(*map(int, words[:4])))
    else:
        sys.exit(f"fill: unknown line in {facts_file}: {line}")
if len(facts["DIE"]) != 1 or not facts["CLOCKNET"]:
    sys.exit(f"fill: {facts_file} needs one DIE and at least one CLOCKNET")
die = facts["DIE"][0]

# The outline: the die less a notch, which is a hard placement blockage at the die's edge that
# routing obstructions also cover on every layer that has one (a supply strip has none).
obstructed = {}
for layer_name, box in facts["OBSTRUCTION"]:
    obstructed.setdefault(layer_name, pya.Region()).insert(box)


def is_notch(box):
    at_edge = box.left == die.left or box.right == die.right or box.bottom == die.bottom or box.top == die.top
    covered = [(pya.Region(box) & region).area() > 0.9 * box.area() for region in obstructed.values()]
    return at_edge and covered and all(covered)


notches = [box for box in facts["BLOCKAGE"] if is_notch(box)]
outline = pya.Region(die) - pya.Region(notches)
inner = outline.sized(-um(settings["edge_space"]))

macro_cells = {layout.cell(master).cell_index() for _, master, _ in facts["MACRO"] if layout.has_cell(master)}


def kind_of(master):
    return "partition" if master in settings.get("partitions", []) else "memory"


def layer_index(pair):
    return layout.layer(pair[0], pair[1])


def drawn(number, with_macros=False):
    """Drawing and pin shapes of one layer, flat, with or without the inside of the macros."""
    region = pya.Region()
    for purpose in (0, 2):
        shapes = top.begin_shapes_rec(layer_index((number, purpose)))
        if not with_macros:
            shapes.unselect_cells(list(macro_cells))
        region.insert(shapes)
    return region.merged()


def of_nets(number, names):
    """Wires of the named nets on one layer, in the top cell."""
    region = pya.Region()
    shapes = top.shapes(layer_index((number, 0)))
    for shape in shapes.each():
        net = shape.property("net")
        if net is not None and plain(net) in names:
            region.insert(shape.polygon)
    return region.merged()


report = []


def area(region):
    return region.merged().area() * dbu * dbu

# decap cells in the rows
decaps = []
swap = settings.get("decap", {})
if swap:
    library = pya.Layout()
    library.read(settings["cell_gds"].replace("$PDK_ROOT", __import__("os").environ["PDK_ROOT"]))
    metal1 = layer_index((8, 0))
    spacing = um(settings["decap_metal1_space"])
    rail = um(settings["rail_half_width"])
    row_height = um(settings["row_height"])
    # routed Metal1 of the signal nets in the top cell: wires, vias and pin stubs
    routed = pya.Region()
    for shape in top.shapes(metal1).each():
        if shape.property("net") not in facts["SUPPLYNET"]:
            routed.insert(shape.polygon)
    guard = layout.create_cell("fill_guard")
    guard.shapes(metal1).insert(routed.merged())
    shapes_of = {}
    for fill_master, (decap_master, *rest) in swap.items():
        cell = library.cell(decap_master)
        # the decap's own Metal1, less its rails, which lie on the row's rails
        body = pya.Region(cell.begin_shapes_rec(library.layer(8, 0)))
        body -= pya.Region(pya.Box(cell.bbox().left, -rail, cell.bbox().right, rail))
        body -= pya.Region(pya.Box(cell.bbox().left, row_height - rail, cell.bbox().right, row_height + rail))
        shapes_of[fill_master] = body.sized(spacing)
    # the library's cells, in this layout
    cells = {}
    for fill_master, masters in swap.items():
        for master in masters:
            if not layout.has_cell(master):
                layout.create_cell(master).copy_tree(library.cell(master))
            cells[master] = layout.cell(master).cell_index()
    kept = {fill_master: 0 for fill_master in swap}
    chosen = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in swap:
            continue
        body = shapes_of[name].transformed(instance.cplx_trans)
        near = pya.Region(guard.begin_shapes_rec_overlapping(metal1, body.bbox()))
        if (body & near).is_empty():
            chosen.append(instance)
        else:
            kept[name] += 1
    guard.delete()
    # Each chosen fill cell gives way to the decap cell, and to a narrower fill cell where the
    # decap is narrower, in the fill cell's own frame. The database takes the same places.
    for instance in chosen:
        name, trans = instance.cell.name, instance.trans
        footprint = pya.Box(0, 0, um(settings["cell_width"][name]), row_height).transformed(trans)
        decaps.append((name, footprint.left, footprint.bottom, swap[name]))
        decap_master, *rest = swap[name]
        instance.cell_index = cells[decap_master]
        offset = um(settings["cell_width"][decap_master])
        for master in rest:
            top.insert(pya.CellInstArray(cells[master], trans * pya.Trans(offset, 0)))
            offset += um(settings["cell_width"][master])
    report.append(f"decap: {len(decaps)} fill cells become decap cells; kept for routed Metal1 nearby: "
                  + ", ".join(f"{name} {count}" for name, count in kept.items()))

# metal fill
fill_lines = []
# Guarded nets keep a wider space to fill on their own layer and get no fill right over or
# under them on the layers next to theirs: the clock nets, whose delay the tree was balanced
# with, and the nets whose setup slack before fill is under the settings' limit.
guarded = {plain(name) for name in facts["CLOCKNET"]}
guarded |= {name for name, slack in facts["SLACK"].items() if slack < settings["guard_slack"]}
order = list(settings["metal"])
guarded_shapes = {name: of_nets(rule["layer"], guarded) for name, rule in settings["metal"].items()}
report.append(f"guarded nets: {len(facts['CLOCKNET'])} clock nets and "
              f"{sum(slack < settings['guard_slack'] for slack in facts['SLACK'].values())} nets under "
              f"{settings['guard_slack']} ns of setup slack")
macros_by_kind = {}
for _, master, box in facts["MACRO"]:
    macros_by_kind.setdefault(kind_of(master), []).append(box)
obstructions = {}
for layer_name, box in facts["OBSTRUCTION"]:
    obstructions.setdefault(layer_name, []).append(box)


def tiles(region, tile):
    """Tiles of tile["w"] by tile["h"] um, tile["gap"] apart, wholly inside region. With
    tile["py"] and tile["oy"] the rows lie on a fixed pitch from the die's edge (lanes);
    otherwise each piece of the region gets the grid that fits it best."""
    width, height = on_grid(tile["w"]), on_grid(tile["h"])
    step_x = on_grid(tile.get("px", tile["w"] + tile["gap"]))
    step_y = on_grid(tile.get("py", tile["h"] + tile["gap"]))
    if region.is_empty():
        return pya.Region()
    origin = None
    if "oy" in tile:
        origin = pya.Point(die.left + on_grid(settings["edge_space"]), die.bottom + on_grid(tile["oy"]))
    cell = layout.create_cell("fill_tile")
    tile_layer = layout.layer(255, 0)
    cell.shapes(tile_layer).insert(pya.Box(0, 0, width, height))
    holder = layout.create_cell("fill_holder")
    holder.fill_region(region, cell.cell_index(), pya.Box(0, 0, width, height), pya.Vector(step_x, 0),
                       pya.Vector(0, step_y), origin, None, pya.Vector(), None, pya.Box())
    result = pya.Region()
    for instance in holder.each_inst():
        for place in instance.cell_inst.each_cplx_trans():
            result.insert(pya.Box(0, 0, width, height).transformed(place))
    holder.delete()
    cell.delete()
    return result


for name, rule in settings["metal"].items():
    number = rule["layer"]
    shapes = drawn(number)
    space = um(rule["space"])
    blocked = shapes.sized(space)
    blocked += guarded_shapes[name].sized(um(settings["guard_space"]))
    at = order.index(name)
    for neighbour in order[max(0, at - 1):at] + order[at + 1:at + 2]:
        blocked += guarded_shapes[neighbour].sized(um(settings["guard_overlap"]))
    for kind, boxes in macros_by_kind.items():
        if name in settings["macro_layers"][kind]:
            blocked += pya.Region(boxes).sized(um(settings["macro_space"][kind]))
    blocked += pya.Region(obstructions.get(name, [])).sized(um(settings["obstruction_space"]))
    # the level's pins, with room for the wires of the level above
    pins = pya.Region(top.shapes(layer_index((number, 2))))
    blocked += pins.sized(um(settings["pin_space"]))
    room = inner - blocked
    # lanes that the level above keeps for itself (its supply straps across a partition)
    for lane in settings.get("lanes", {}).get(name, []):
        pitch, low, high = (um(value) for value in lane["free"])
        free = pya.Region()
        y = (die.bottom // pitch) * pitch
        while y < die.top:
            free.insert(pya.Box(die.left, y + low, die.right, y + high))
            y += pitch
        room &= free
    filled = pya.Region()
    for tile in rule["tiles"]:
        placed = tiles(room, tile)
        filled += placed
        room -= placed.sized(on_grid(tile["gap"]))
    # Pieces of room that only a sliver parts can put tiles of one pass closer than their gap.
    closest = on_grid(min(tile["gap"] for tile in rule["tiles"]))
    filled.merged_semantics = False
    crowded = filled.space_check(closest, False, pya.Region.Euclidian).polygons(1)
    if not crowded.is_empty():
        filled = filled.not_interacting(crowded)
        filled.merged_semantics = False
    before = area(shapes)
    added = sum(box.area() for box in filled.each()) * dbu * dbu
    report.append(f"{name}: {filled.count()} fill shapes, {added / 1e6:.4f} mm2 added to "
                  f"{before / 1e6:.4f} mm2 of the level's own shapes (memories and partitions not counted)")
    for polygon in filled.each():
        box = polygon.bbox()
        fill_lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")

# Activ fill where no cell stands
front = pya.Layout()
front.dbu = dbu
front_top = front.create_cell(top.name)
activ = settings.get("activ")
if activ:
    cells = pya.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    room = inner - cells.sized(um(activ["cell_space"]))
    room -= pya.Region(notches).sized(um(activ["cell_space"]))
    for kind, boxes in macros_by_kind.items():
        room -= pya.Region(boxes).sized(um(activ["cell_space"]))
    placed = tiles(room, activ["tile"])
    placed.merged_semantics = False
    front_top.shapes(front.layer(1, 22)).insert(placed)
    report.append(f"Activ: {placed.count()} fill shapes, "
                  f"{sum(box.area() for box in placed.each()) * dbu * dbu / 1e6:.4f} mm2 where no cell stands")

# The outline as the boundary that the density rules measure the level over, where the
# settings ask for it (a level whose outline is not its bounding box).
if settings.get("boundary"):
    front_top.shapes(front.layer(189, 0)).insert(outline)
    report.append(f"boundary: {outline.area() * dbu * dbu / 1e6:.4f} mm2 of outline, "
                  f"{die.area() * dbu * dbu / 1e6:.4f} mm2 of bounding box")

# outputs
(out / "decaps.txt").write_text("".join(f"{master} {x} {y} {' '.join(cells)}\n" for master, x, y, cells in decaps))
(out / "metal.txt").write_text("\n".join(fill_lines) + "\n")
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
front.write(str(out / "front.gds"), save)
report.append(f"time: {time.time() - start:.0f} s")
(out / "fill.rpt").write_text("\n".join(report) + "\n")
print("\n".join(report))
