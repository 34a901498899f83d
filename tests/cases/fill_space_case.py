import pya

# arguments from klayout -rd: gds_out, space (um)
# A TopMetal2 strap of the top cell passes a row of TopMetal2 fill that lies in a placed
# block cell, as the top's straps pass a partition's rows. The kit's TM2Fil.c asks 3 um
# from TopMetal2 to TopMetal2 filler. A pin shape on the strap stands for a supply tap.

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_case")
block = layout.create_cell("fill_block")
metal, filler, pin = layout.layer(134, 0), layout.layer(134, 22), layout.layer(134, 2)

top.shapes(metal).insert(pya.DBox(0.0, 0.0, 60.0, 4.0))
top.shapes(pin).insert(pya.DBox(28.0, 0.0, 32.0, 4.0))
row_bottom = 4.0 + float(space)
for index in range(4):
    left = 2.0 + 13.0 * index
    block.shapes(filler).insert(pya.DBox(left, 0.0, left + 10.0, 10.0))
top.insert(pya.DCellInstArray(block.cell_index(), pya.DTrans(0.0, row_bottom)))
layout.write(gds_out)
