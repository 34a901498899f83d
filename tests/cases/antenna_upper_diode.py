import pya

# arguments from klayout -rd: gds_out, diode_metal (1 or 2)
# One gate of 0.065 um2 carries a Metal1 plate of 25 um2, a ratio of 385. A diffusion
# joins the net on Metal1 (protected from the start) or only through Metal2, where the
# Metal1 plate has already been etched without protection.

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(left, bottom, right, top_edge))


activ, gatpoly, cont, metal1, via1, metal2 = 1, 5, 6, 8, 19, 10

# gate and its poly contact
box(activ, 0.0, 0.0, 1.0, 0.5)
box(gatpoly, 0.435, -0.2, 0.565, 0.7)
box(gatpoly, 0.25, 0.7, 0.75, 1.2)
box(cont, 0.42, 0.87, 0.58, 1.03)
box(metal1, 0.3, 0.8, 0.7, 1.1)

# Metal1 plate on the gate
box(metal1, 0.5, 1.0, 5.5, 6.0)

# diffusion and its contact
box(activ, 10.0, 0.0, 11.0, 1.0)
box(cont, 10.42, 0.42, 10.58, 0.58)
box(metal1, 10.3, 0.3, 10.7, 0.7)

if int(diode_metal) == 1:
    box(metal1, 5.4, 0.3, 10.7, 1.2)
else:
    box(via1, 5.0, 1.5, 5.19, 1.69)
    box(via1, 10.41, 0.41, 10.6, 0.6)
    box(metal2, 4.9, 0.3, 10.7, 1.8)

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
