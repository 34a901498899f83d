Top clock tree, routing and GDS
===============================

The top was taken from its placed layout to GDS with ``make gds-top``, on the partition's routed views (``build/btt_plane/views``) and GDS.
The stages are the same as the partition's: port buffers and the clock tree, global route with repair and antenna repair, detailed route up to TopMetal1, one repair round on the extracted wires, and fill.
The whole run takes under three minutes with make's four threads.

Clock tree
----------

The tree builder reads the insertion delay of each partition from its timing view (1.35 to 1.5 ns at the slow corner) and balances the top's registers against it.
It reaches the four partition clock pins at about 0.72 ns and the top's registers between about 2.2 and 2.45 ns, so that the registers inside the partitions and those of the top are clocked within a few hundred picoseconds of each other.
By the timer the registers of ``clk`` lie within 494 ps of each other, derates included, and the largest slew at a register is 149 ps.

The ``aclk`` tree has 111 registers and takes about 0.44 ns, so every path between ``aclk`` and ``clk`` started about 2 ns of hold short.
On the first layout the worst hold slack before repair was -1.82 ns, on the register file's copies of the AXI registers and on scan chain hops between the two domains, and the run ended with 1,286 hold buffers.
The tree stage now puts a chain of buffers at the ``aclk`` port until the mean arrival of ``aclk`` lies within half a stage of that of ``clk`` at the slow corner.
On that first layout the chain took the worst hold slack before repair to -0.41 ns and the hold buffers to 1,096.
In the final layout it reads:

.. code-block:: text

   aclk: 15 buffers, mean arrival 2.316 ns against 2.332 ns of clk

The remaining hold paths run between registers on different gated branches and along the scan chains.
On the partition's next views, a skew bound of 150 ps in place of 300 ps took the hold buffers from 1,617 to 1,285, with setup slack to spare.

Results
-------

The figures below are those of ``make gds-top`` on the final floorplan, the partition's latest routed views and the constraints with 1.0 ns of input delay on ``scan_en``.
The tree stage gave the same result with four and six threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Worst hold (ns)
     - Notes
   * - Tree and repair, placement wires
     - +1.07
     - +0.05
     - 314 hold buffers
   * - Global route and repair
     - +0.86
     - +0.06
     - 877 gcell edges over the adjusted capacity, all with free tracks; 54 antenna faults repaired; 802 hold buffers
   * - Detailed route, extracted
     - +0.556
     - -0.060
     - 0 router violations
   * - Repair round, extracted
     - +0.556
     - +0.073
     - 216 cells changed, 8 nets routed again, 212 hold buffers
   * - Fill
     -
     -
     - ``check_drc`` 0 violations, ``check_antennas`` 0

The final layout holds 27,618 cells besides 29,936 fill cells, among them 1,321 hold buffers and 987 clock buffers.
The GDS merge takes in the partition's GDS for the four partitions and the kit's GDS for the history memories (794 cells).

Sign-off groups run on the final layout (``signoff run signoff/btt_top.toml --only``, each with its own output folder):

.. list-table::
   :header-rows: 1

   * - Groups
     - Result
   * - placement, macros, grid, routing, antenna, corners, parasitics
     - pass; cell area 538,550 um2, signal wire 2.13 m
   * - slack, electrical, clocks, sdc, constrained, exceptions
     - pass; setup +0.791 ns, hold +0.073 ns over the three modes at the slow and fast corners
   * - size, structure, crossings, equiv, rtl
     - pass; the final netlist is proved equal to the synthesized one and to the RTL with ``scan_en`` low

The top is timed by the partition's Liberty views, not flat.

Not run
-------

DRC and LVS of the merged GDS, power and IR drop, the bench on the final netlist, and the project's clock-tree slew check, which reads no partition view yet.
The west TopMetal1 ring of ``VSS`` ends 0.63 um below the die at the south-west corner, as drawn by the grid generator.
