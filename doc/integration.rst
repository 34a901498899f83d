Integration notes
=================

Waterton-BTT is delivered as the hardened top ``btt_top`` with four placed copies of the partition ``btt_plane`` inside it.
Chip integration places it around the neighbour's capture block, feeds it three clocks and its supply, and connects the sample, result, flag, AXI4-Lite, JTAG and test ports.

Requirements on the chip
------------------------

- ``aclk`` must be divided from the same source as ``clk``, with its rising edges within 100 ps of every other rising edge of ``clk`` at the block's pins. The block times every path between the two clocks as synchronous, with those 100 ps as uncertainty, and has no synchronizer between them.
- ``tck`` may have any phase; it is synchronized inside.
- ``rst_n`` must be held low for at least 4 ``clk`` cycles and ``aresetn`` for at least 4 ``aclk`` cycles, with the clocks running. ``trst_n`` must be held low for at least 2 ``tck`` cycles. The resets may be applied in any order.
- The samples must arrive in the slot timing of :doc:`interface`: a turn marker with slot 0, one slot every three ``clk`` cycles, 576 cycles a turn.
- ``scan_en`` and ``test_mode`` must be tied low in functional operation.

Placement
---------

The block's outline is an L around the neighbour's capture block, which fills the south-east notch of the bounding box.
The notch is blocked on every layer in the block's abstract, and the neighbour's block may use it freely.
Sample pins lie on the notch's inner edges, so the neighbour connects to them across the notch's edge: planes 0 and 1 on its north edge near the corner, planes 2 and 3 on its west edge.
AXI4-Lite, JTAG, clocks, resets and test pins lie on the west edge, and results and flags on the north edge.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp<p>_*``
     - ``clk``
     - 3.0 ns input delay, since the neighbour abuts
   * - ``res_data``, ``res_valid``, ``flag_*``
     - ``clk``
     - 4.5 ns output delay, since the acquisition block is across the die
   * - ``res_ready``
     - ``clk``
     - 4.5 ns input delay
   * - ``s_axi_*``
     - ``aclk``
     - 7.5 ns input and output delay
   * - ``scan_en``
     - ``clk``
     - 1.0 ns input delay, since the pin feeds every partition without a register
   * - ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 4.0 ns input and output delay

Budgets count from the mean clock arrival at the block's registers.

Supply
------

The block's supply pins are its TopMetal2 taps: five per rail, three on the north edge near 1/6, 1/2 and 5/6 of the width and two on the west edge beside ``u_plane2`` and ``u_plane3``.
The chip's TopMetal2 grid must feed every tap.
The block's static drop budget is 2% of the supply at 1.25 times full-load power, shared as 0.6% inside each partition and 1.0% in the top.
The block routes signals on Metal1 to TopMetal1 and keeps TopMetal2 for supply.
At full load (four planes of 64 bunches) the block draws about 144 mW at the typical corner, as the sign-off's workload measures it, of which 27 to 30 mW in each partition.

Bring-up
--------

After reset every plane is disabled.
Software writes each plane's K0 and MASK registers, sets GROWTH_RATIO and GROWTH_LIMIT if the defaults do not suit, and then sets the plane's bit in CONTROL.
The plane clears its memories (about 4.3 us) and starts at the next turn marker.
Its records are settled 33 turns after the first turn with beam, and the flags are meaningful from then on.
The mask and first bin can only be changed with the plane disabled.

The memory test is run over JTAG with every plane disabled: BIST_START, then BIST_STATUS until done, as :doc:`interface` describes.

Delivered views
---------------

For each level: GDS, LEF, Liberty at the slow, typical and fast corners, the gate netlist, SPEF and the SDC of each mode.
The partition's are built by ``make views-plane`` under ``build/btt_plane/views`` and the top's by ``make views-top`` under ``build/btt_top/views``, each GDS by ``make gds-plane`` and ``make gds-top`` as ``6_final.gds`` beside them.
Each timing view is written in a session with its corner alone, from the constraints without their driving cells.
The partition's LEF blocks every routing layer over the partition except TopMetal1 above its supply straps, where the level above lays its own TopMetal1 over them.
The idle, partial-load and full-load power reports and the drop maps per rail are built by ``make power-ratio ir-maps`` under ``build/power``.

