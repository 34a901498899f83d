import pya

# arguments from klayout -rd: gds_in, gds_out, lef_in, lef_out
# The notch of btt_top spans (1885.44, 0) to (3705.12, 1874.88).

# a Metal2 box and, one level down, a Metal1 box inside the notch, and a Metal3 box that only
# touches its north edge
layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
top.shapes(layout.layer(10, 0)).insert(pya.DBox(2800, 900, 2810, 901))
lower = layout.create_cell("notch_bad_cell")
lower.shapes(layout.layer(8, 0)).insert(pya.DBox(0, 0, 2, 2))
top.insert(pya.DCellInstArray(lower.cell_index(), pya.DTrans(pya.DVector(3000, 1000))))
top.shapes(layout.layer(30, 0)).insert(pya.DBox(2000, 1874.88, 2010, 1875.08))
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)

# a Metal4 obstruction inside the notch, and smp0_valid moved 1 um south into it
lines = open(lef_in).read().split("\n")
output = []
pin = None
in_obstruction = False
for line in lines:
    output.append(line)
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["OBS"]:
        pin = None
        in_obstruction = True
    elif in_obstruction and words[:2] == ["LAYER", "Metal4"]:
        output.append("     RECT 2500 500 2510 510 ;")
    elif pin == "smp0_valid" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        output[-1] = f"        RECT {x1:g} {y1 - 1:g} {x2:g} {y2 - 1:g} ;"
open(lef_out, "w").write("\n".join(output))
