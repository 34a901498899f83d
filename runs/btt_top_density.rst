Top, density without fill
=========================

The sign-off runs leave density out (``note: density was not checked``), and neither level's flow draws metal or active fill, so the merged GDS of the top has no shape on a filler datatype.
To give the chip its starting point, the kit's density deck was run once by hand on the merged GDS of the top, the layout of commit 296405d, whose GDS has the same SHA-256 as that of release 1.0 (``c0e21d98103e``):

.. code-block:: sh

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
     -rd input=build/btt_top/6_final.gds -rd topcell=btt_top -rd report=top.lyrdb -rd threads=4

It took 3,416 s and reported:

.. code-block:: text

   Activ      Density % = 23.07%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.23%  [Min = 15.00%]
   Metal1     Density % = 19.24%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 10.93%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 13.77%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 10.92%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  8.41%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  7.54%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  9.96%  [Min = 25.00%,  Max = 70.00%]

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Kind
   * - AFil.g, M1.j to M5.j, TM1.c, TM2.c
     - 1 each
     - minimum global density of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2
   * - AFil.g2
     - 24
     - minimum Activ coverage in an 800 um window
   * - M1Fil.h to M5Fil.h
     - 31, 63, 58, 63, 63
     - minimum metal coverage in an 800 um window

Every marker is a minimum and no maximum is broken anywhere, so fill can only help and no shape of the block has to be taken out.
The deck judges the block as if it were a chip; its global figures apply to the chip's whole die once the block is placed, and its window figures to the windows that cover the block.
GatPoly meets its minimum without fill.

The block is delivered without fill, and the chip's fill must reach into its outline on every layer from Activ to TopMetal2 (Integration notes, Fill and density).
Fill inside the block at its own level would change its GDS, and with it the sign-off runs and the release, and was not tried.
The partition was not run on its own, since the top's GDS contains its four copies.
