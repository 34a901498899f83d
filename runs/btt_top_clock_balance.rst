Top and flat design, balance of the clk tree
============================================

On the layouts of release 1.0 the tree builder left the partitions' registers 0.431 ns ahead of the top's registers at the slow corner and 0.155 ns ahead at the fast corner, and ``clk`` reached its 22,042 sinks flat over 0.690 ns (run record Top and flat design, spread of the clk tree).
The builder balances the top's registers against the insertion delay of the partition's timing view and settles wherever it happens to: eight repeated tree stages had moved that balance over 0.22 ns.
The offset also moved the flat reference of the port budgets ahead of the top's own, which left ``scan_en`` +0.044 ns of flat hold, and the hold repair padded the paths from the partitions and from ``aclk`` into the top's registers with 407 of its 1,459 buffers.

The tree stage now measures the tree it has built and evens it out, and the repair round on the routed layout measures it again.
The plan (Clocking) derives the target and its limits.
This record covers the flow's new steps, the layout of release 1.1 (commit 67e3fe6) against that of release 1.0 (commit d7f9f1c, the same layout as 296405d), and the tree stage repeated from two other starting points.

Cause and fix
-------------

The partition's view gives the tree builder only its earliest and latest register, so a new step of the top's flow times the routed partition on its own parasitics and writes the mean insertion delay behind its clock pin: 1.623 ns at the slow corner and 0.731 ns at the fast corner at 0.05 ns of pin slew (``build/btt_top/partition_insertion.tcl``).
A partition's registers are then reached at its pin's arrival plus that mean.

After the tree is built, the tree stage puts ``sg13g2_buf_2`` stages ahead of each partition's clock pin, in rounds, until the mean over the partitions' registers meets the top's registers' mean, and ``sg13g2_buf_4`` stages at the ``aclk`` port until ``aclk``'s registers meet the mean over all ``clk`` registers.
Both aim at the routed layout: routing had delayed the top's registers 0.114 to 0.188 ns more than the partitions' pins at the slow corner, and -0.034 to +0.014 ns at the fast corner, on five routed layouts, so the stage aims 0.150 ns and -0.010 ns later at the partitions.

The global-route stage no longer repairs hold.
Its estimates put the top's registers about 0.15 ns later at the fast corner than the extraction of the routed layout does, measured on the same tree: the partitions' mean gap read +0.150 ns there and -0.028 ns extracted, ``aclk``'s +0.134 and -0.028 ns.
From the same tree the stage inserted 1,014 hold buffers and the repair round 130 more, 1,377 in all with the tree stage's.
Without the stage's repair the repair round inserted 477, 710 in all, and hold ended at +0.069 ns.

The repair round on the routed layout first measures the extracted tree.
It puts a buffer behind each leaf of the top's tree whose registers routing left more than 0.10 ns ahead of the top's mean, adds or takes off partition and ``aclk`` stages where that brings the mean gap and the spread further inside their limits, resizes single stages for finer steps, and then repairs hold behind them:

.. code-block:: text

   balance: top registers at the slow corner, mean 2.889 ns, spread 0.241 ns; 129 early leaves get a buffer
   balance:   mean over the partitions, slow +0.055 ns
   balance:   mean over the partitions, fast -0.015 ns
   balance: spread 0.285 ns as routed; mean gap and spread at 1.29 of their limits, 1.06 with u_plane0 1 u_plane1 1 u_plane2 0 u_plane3 0
   balance: aclk routed, 19 buffers, slow -0.119 ns, fast -0.007 ns
   balance: aclk, -1 buffers added or taken off on the routed layout
   eco: 736 cells changed, 115 nets routed again
   setup 0.949 ns, hold 0.064 ns, 0 limit misses

A buffer stage is about 2.35 times slower at the slow corner than at the fast corner, while the offsets that it corrects differ between the corners by other ratios, so one corner keeps a residue: here the partitions end 0.033 ns late at the fast corner.

``make check-clock-tree-flat`` now holds the flat design, func mode, to the two limits of the plan and to ``aclk``'s alignment, and ``make check-clock-tree-bad-flat`` shows the first two failing on a derate of the partitions' cells (offset -0.283 ns, spread 0.795 ns).

With the flat and the top's reference registers now within 0.018 ns of each other, ``scan_en`` takes the same minimum input delay of 0.0 ns as the other test ports, and its 0.2 ns of early arrival is gone (commit c63e5c1).

Results
-------

Flat figures come from ``make check-clock-tree-flat``, ``check-flat-timing``, ``hold-paths``, ``port-margins`` and ``hold-buffers`` on each layout, func mode, and the top's from its sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Limit
   * - Top registers' mean less the partitions' registers' mean, slow
     - +0.431 ns
     - +0.001 ns
     - within 0.05 ns
   * - Same, fast
     - +0.155 ns
     - -0.033 ns
     - within 0.05 ns
   * - Spread of ``clk`` over its 22,042 sinks, slow
     - 0.690 ns (2.349 to 3.039)
     - 0.240 ns (2.761 to 3.001)
     - at most 0.30 ns
   * - Same, fast
     - 0.318 ns
     - 0.178 ns
     -
   * - ``aclk``'s mean less that of all ``clk`` registers, slow
     - +0.160 ns
     - -0.004 ns
     - within 0.05 ns
   * - Same, fast
     - +0.023 ns
     - -0.039 ns
     - within 0.05 ns
   * - Partitions' clock pins, slow (spread)
     - 0.841 to 0.912 ns (0.071)
     - 1.237 to 1.245 ns (0.008)
     -
   * - Worst slew on the flat tree, slow
     - 0.337 ns
     - 0.359 ns
     -
   * - Hold buffers of the top
     - 1,459
     - 772
     - aim 1,000
   * - Clock buffers of the top: ``clk``, ``aclk``, ``tck``
     - 930, 36, 25
     - 1,073, 37, 25
     -
   * - Clock buffers of each partition
     - 709
     - 709
     -
   * - Top's cell area (sign-off)
     - 544,396 um2
     - 537,685 um2
     -
   * - Top setup and hold alone (sign-off, all modes)
     - +0.877 and +0.053 ns
     - +1.033 and +0.061 ns
     - at least 0
   * - Top's power at sign-off, of it clock power
     - 146.21 and 8.44 mW
     - 147.36 and 9.77 mW
     -
   * - Standard cells at full load, whole block; idle and partial load against it
     - 119.37 mW; 10.2% and 21.4%
     - 120.56 mW; 10.1% and 21.6%
     - at most 15% and 40%
   * - Flat setup and hold (all modes)
     - +0.668 and +0.044 ns
     - +0.668 and +0.051 ns
     - at least +0.60 and +0.05 ns
   * - Flat hold of ``scan_en`` (func, fast)
     - +0.044 ns
     - +0.272 ns
     - at least +0.05 ns
   * - Smallest flat hold at a port
     - +0.044 ns (``scan_en``)
     - +0.063 ns (``s_axi_araddr``)
     - at least +0.05 ns
   * - ``clk`` ports, flat less alone, hold fast and setup slow
     - -0.105 and -0.330 ns
     - +0.018 and +0.004 ns
     -

The power figures come from the release runs (run records Release 1.0 and Release 1.1): the 143 new clock buffers raise the clock power by 1.33 mW, and with it full load and the partial-load ratio.
On the same routed layout without the leaf buffers the spread was 0.259 ns and the offsets +0.027 and -0.021 ns, so there the leaf buffers gained 0.019 ns of spread and 29 hold buffers for about 1 mW, which the limit did not need.
Release 1.0's figures come from its layouts as read by the same scripts, and its hold buffers were counted by ``make hold-buffers`` on them.
The earlier record Top clock tree, routing and GDS counted 1,321 on an older layout.
The 143 new clock buffers of ``clk`` are 14 stages ahead of the partitions' pins and 129 leaf buffers, and the 930 of the tree builder and the 709 in each partition are as before.
No clock buffer was taken out: the tree builder's three buffers on the way to each partition pin now drive its chain, and every other buffer drives registers or other buffers of the top's tree as built.
The worst slew on the tree rose from 0.337 to 0.359 ns at the slow corner, at the same pin, ``clkbuf_2_0_0__00320_/A`` on the interpolator's gated branch.
That pin is the far load of the tree builder's net ``clknet_0__00320_``, driven by the same ``sg13g2_buf_16`` at the same place in both layouts, which the router laid with 0.316 pF against 0.312 pF at the slow corner.
The balance does not touch the net, and no limit of either level's constraints applies to it.

Hold buffers by the worst hold path through each (``make hold-buffers``, fast corner):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
     - Why the class stays
   * - Partition boundary
     - 247
     - 41
     - paths from the partitions' outputs into top registers at the near end of their branch
   * - ``clk`` to ``aclk``
     - 160
     - 40
     - the 100 ps of alignment that the chip may leave between the clocks, which the constraints add to their hold uncertainty
   * - Scan hops
     - 527
     - 445
     - chains stitched by location pass between leaves that lie up to 0.21 ns apart, while a flop's output meets the next scan input directly
   * - Input ports
     - 160
     - 50
     - registers clocked later than the reference register at the mean, against a minimum input delay of 0
   * - Memories
     - 153
     - 111
     - the history memories' hold times on their data and BIST inputs
   * - Same clock
     - 212
     - 85
     - registers behind two different clock gates, which the tree builder balances coarsely
   * - Total
     - 1,459
     - 772
     -

Repeated trees
--------------

The stages from the partition's insertion delay to fill ran twice more with the flow of commit fb7c531 and the constraints of c63e5c1, four threads each, each in a build folder of its own, and the flat check ran on each:

- B: the placed top of commit 3c9c37d, whose build the spread record identified, with release 1.1's partition views.
- C: the placed top of release 1.0 with the partition of commit 3c9c37d (its layout and views).

.. list-table::
   :header-rows: 1

   * - Start
     - Stages ahead of the pins
     - Offset slow, fast
     - Spread, slow
     - ``aclk`` slow, fast
     - Hold buffers
   * - Release 1.1
     - 14
     - +0.001, -0.033 ns
     - 0.240 ns
     - -0.004, -0.039 ns
     - 772
   * - B
     - 7
     - -0.017, +0.029 ns
     - 0.286 ns
     - **+0.051, -0.058 ns**
     - 1,193
   * - C
     - 10
     - +0.010, -0.007 ns
     - 0.225 ns
     - +0.014, -0.002 ns
     - 743

Both land within the two limits once routed.
B misses ``aclk``'s alignment at both corners, by 0.001 and 0.008 ns: its routed ``aclk`` gap was -0.131 ns at the slow corner and +0.025 ns at the fast one, and with a stage at 0.130 and 0.055 ns no count of stages brings both within 0.05 ns.
On B the tree builder also left the top's own registers 0.32 ns apart after routing, against 0.24 ns on the release layout.
An earlier state of the flow, without the leaf buffers, left B at a spread of 0.367 ns, which is why the repair round now buffers early leaves.

Picture
-------

.. image:: pictures/btt_top_routed.png

The routed top, from ``make runs/pictures/btt_top_routed.png``, which draws it again with each layout; the picture now shows the layout of commit f75c9a6, and the one of release 1.1 (commit 67e3fe6) is in that release's tree.

Not checked
-----------

Only the func mode is held to the limits, since the shift and bist modes use the same trees and report the same figures at both corners.
The typical corner was not measured.
``aclk``'s alignment at both corners rests on the ratio of the layout's delays between the corners, and on layout B it misses.
The chains were not tried with cells of another delay ratio, such as inverter pairs.
The scan chains were not reordered by leaf, which would take hold buffers off the scan hops.
