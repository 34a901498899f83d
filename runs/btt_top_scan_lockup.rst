Top scan chains across clk and aclk
===================================

The scan shift check traced the top's chains on the final netlist and found that chains 0 and 1 passed from ``clk`` flops to ``aclk`` flops with no lockup latch.
The stitching had cut the top's scan flops into slices by location and walked each slice row by row, so the AXI slave's registers, which sit in the west of the band on ``aclk``, were interleaved with ``clk`` flops.
Both clocks run at the shift period in shift mode, and the sign-off's shift hold passed on the balanced trees, but every change of clock along a chain then rests on the skew between two trees.

The stitching now groups each chain's flops by the clock port that their clock pin traces to, puts the larger group first, and joins the groups through a lockup latch (``sg13g2_dllrq_1`` with its reset tied high) whose enable is the leaf clock net of the last flop before it.
The latch is transparent while that clock is low, so the next clock's first flop takes the bit half a period after it was launched.
The floorplan check fails on a clock change along a chain without a latch between, and ``make check-floorplan-bad`` shows it failing on the placed top with its latches bypassed:

.. code-block:: text

   FAIL scan_lockup clock changes without a lockup latch: 2 {0 at u_axi.s_axi_rdata\[22\]$_DFFE_PP_ (clk to aclk)} {1 at u_axi.plane_enable\[2\]$_DFFE_PP_ (clk to aclk)}

The placement log of the rebuilt top reads:

.. code-block:: text

   scan chain 0: 658 flops, clocks clk aclk, 1 lockup latches
   scan chain 1: 659 flops, clocks clk aclk, 1 lockup latches
   scan chain 2: 659 flops, clocks clk, 0 lockup latches

The partition has one clock, so its layout came out identical, GDS included.
The top was rebuilt from placement with ``make gds-top``; its chains pass the scan shift check.

.. list-table::
   :header-rows: 1

   * - Top, after the repair round
     - Before
     - After
   * - Setup slack, flow (ns)
     - +0.556
     - +0.945
   * - Hold slack, flow (ns)
     - +0.073
     - +0.070
   * - Lockup latches
     - 0
     - 2
   * - Router violations
     - 0
     - 0

Placement, the tree and routing were all run again, so the slack figures are those of a new layout and were not traced to the latches.
