import re
import sys

import pya

# arguments from klayout -rd
lef_paths = lef_files.split()
gds_paths = gds_files.split()
allowed_empty = re.compile(allow_empty) if allow_empty else None

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds_paths
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every cell must come with drawn layers from the kit's or a memory's GDS
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.is_proxy() and cell.is_library_cell():
        continue
    if cell.bbox().empty() and not (allowed_empty and allowed_empty.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing)[:20])}")

# Pin shapes go onto the drawn metal too, so that the wires of the level above reach them.
for layer in layout.layer_infos():
    if layer.datatype != 2:
        continue
    pins = layout.layer(layer)
    drawn = layout.layer(layer.layer, 0)
    region = pya.Region(top.shapes(pins)) - pya.Region(top.shapes(drawn))
    top.shapes(drawn).insert(region)

# Shapes that the GDS alone holds (Activ fill, the outline) join the top cell.
if globals().get("extra_gds"):
    extra = pya.Layout()
    extra.read(extra_gds)
    if extra.top_cell().name != top.name:
        sys.exit(f"{extra_gds} holds {extra.top_cell().name}, not {top.name}")
    for index, info in zip(extra.layer_indexes(), extra.layer_infos()):
        top.shapes(layout.layer(info)).insert(extra.top_cell().shapes(index))

# no time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"wrote {out_file}: {layout.cells()} cells")
