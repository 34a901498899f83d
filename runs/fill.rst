Fill of both levels
===================

Release 1.1 carried no fill, and the kit's density deck found it below every minimum (run record Top, density without fill).
Each level now fills its own outline in a stage of its flow on the routed database (plan, Fill), and both sign-off configurations run the kit's density rules (``density = true``).
Metal fill goes into the database, so that the GDS comparison, the router's rule check and the flow's extraction see it; Activ fill and the top's L outline (prBoundary, 189/0) go into the GDS alone, since the database has no layer for them.
The spaces, tiles and the TopMetal2 lanes are given with their reasons in the plan's Fill section.

Density before and after
------------------------

Figures are the global densities from the density deck's log in each sign-off run (``drc/density.log``).
Before is release 1.1 (commit 67e3fe6, its build) with ``density = true`` added to a scratch copy of the configuration.
After is the layout of commit 8a5034c, in sign-off runs of DRC and LVS on the build checked step by step, whose GDS has the same SHA-256 as that of the release run on the same commit (run record Release run of commit 8a5034c).
The top before fill was measured over its bounding box, since release 1.1 drew no boundary shape; over its L outline the same Activ would be 32.8%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition before
     - Partition after
     - Top before (box)
     - Top after (outline)
     - Kit's global range
   * - Activ
     - 34.46%
     - 37.81%
     - 23.07%
     - 36.93%
     - 35% to 55%
   * - GatPoly
     - 23.30%
     - 23.54%
     - 15.24%
     - 21.91%
     - at least 15%
   * - Metal1
     - 28.14%
     - 38.24%
     - 19.22%
     - 38.54%
     - 35% to 60%
   * - Metal2
     - 16.68%
     - 35.82%
     - 10.92%
     - 35.51%
     - 35% to 60%
   * - Metal3
     - 20.18%
     - 37.25%
     - 13.75%
     - 37.07%
     - 35% to 60%
   * - Metal4
     - 16.85%
     - 40.61%
     - 10.93%
     - 40.02%
     - 35% to 60%
   * - Metal5
     - 11.87%
     - 45.17%
     - 8.40%
     - 43.78%
     - 35% to 60%
   * - TopMetal1
     - 8.67%
     - 40.10%
     - 7.51%
     - 38.59%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25.14%
     - 9.96%
     - 40.41%
     - 25% to 70%

Every global minimum is met at both levels.
The top's run reads ``Using prBoundary (189/0) for chip area: 8061815.26 um^2``, so it measured the L outline and not the bounding box.

The deck reports a window of 800 um only where it misses a limit.
Before fill, the partition's worst windows were 14.98% (Metal2), 18.20% (Metal3), 14.85% (Metal4) and 10.92% (Metal5) against the minimum of 25%, with Activ and Metal1 above it in every window.
The top had 24 Activ windows and 31 to 63 windows a metal under 25%.
After fill no window of the partition misses, so the command gives no worst-window figure for it.

The top still has windows under 25%, every one of them over the notch, which holds the neighbour's capture block.
The deck computes a window's density over the whole 800 um square, so the part of a window that lies in the notch counts as empty, and a window with less than a quarter of its area inside the outline cannot reach 25% whatever the block holds.
For each flagged window the deck's report also gives the density within the outline, and there every one meets its minimum:

.. list-table::
   :header-rows: 1

   * - Rule
     - Windows flagged
     - Lowest over the whole window
     - Lowest within the outline
     - Least the notch's part needs
   * - AFil.g2 (Activ)
     - 12
     - 5.7%
     - 35.9%
     - 22.9%
   * - M1Fil.h
     - 8
     - 5.9%
     - 37.8%
     - 22.6%
   * - M2Fil.h
     - 13
     - 4.6%
     - 29.2%
     - 24.2%
   * - M3Fil.h
     - 12
     - 5.0%
     - 32.1%
     - 23.7%
   * - M4Fil.h
     - 8
     - 6.8%
     - 37.5%
     - 21.6%
   * - M5Fil.h
     - 8
     - 7.2%
     - 43.4%
     - 21.1%

The last column is the density that the neighbour's block needs in the notch's part of the worst window for that window to meet 25%, with the block as it is, against the 25% that the rule asks of any window of its own (``make check-density-windows`` prints it for each rule).
Three ways were tried: no boundary shape, where the deck measures the bounding box and every global minimum fails with the notch counted; the L outline as the boundary, where the global figures pass and only these windows fail; and the arithmetic bound, by which the window from (2000, 1200) to (2800, 2000) um, with 100,096 um2 inside the outline, reaches at most 15.6% even if the outline were covered whole.
The two rules stand in ``signoff/pending`` with reasons that start with ``tool:``, and ``make check-density-windows`` stands in for them: it reads the deck's report in the top's sign-off run and fails unless every flagged window meets its minimum within the outline (``check-density-windows-bad`` is its failing case).

Timing with the fill
--------------------

Sign-off's extraction leaves the fill out.
Sign-off was run once more on each level's routed layout just before the fill stage (``6_5_finish.def`` in place of ``6_final.def`` in a scratch copy of the configuration), and its parasitics there equal those of the filled layout in the release run on every net: 27,679 nets in the partition and 27,992 at the top (``parasitics/slow_1p08V_125C.spef``).

.. list-table::
   :header-rows: 1

   * - Net, sign-off's slow extraction
     - Before fill
     - After fill
   * - ``clknet_0_clk``, the top's clock root net
     - 139.675 fF
     - 139.675 fF
   * - ``clknet_0__00258_``, the root of the partition engine's gated clock
     - 133.746 fF
     - 133.746 fF
   * - ``u_ring.u_ring_odd.b_dout_q[31]``, a ring memory's read data across the partition
     - 132.056 fF
     - 132.056 fF
   * - all nets, partition and top
     - 209.992 and 366.849 pF
     - 209.992 and 366.849 pF

Sign-off's setup and hold slack did not move either: +0.750 and +0.047 ns in the partition, +1.132 and +0.062 ns at the top, before and after.
The flow's own extraction counts part of the fill, and the flat timing, the flat clock-tree check and the port margins read that extraction on both levels (the partition's views and the top's ``6_final_routed`` files), so the project's own checks see that part: fill on a wire's own layer, taken as ground, and none above or below it (run record Fill in the flow's extraction).

Capacitance of named nets in the flow's extraction, before the fill stage (``6_5_finish_routed``) and after it (``6_final_routed``), as extracted, before each corner's scale:

.. list-table::
   :header-rows: 1

   * - Net
     - Level
     - Before
     - After
     - Change
   * - ``clknet_0_clk``, the top's clock root net
     - top
     - 143.92 fF
     - 145.83 fF
     - +1.3%
   * - ``clknet_0__00258_``, the root of the engine's gated clock
     - partition
     - 134.98 fF
     - 139.80 fF
     - +3.6%
   * - ``u_ring.u_ring_odd.b_dout_q[31]``, a ring memory's read data across the partition
     - partition
     - 133.10 fF
     - 156.62 fF
     - +17.7%
   * - ``net3379``, ``res_data[0]`` on its way up the channel to the north edge
     - top
     - 188.94 fF
     - 221.89 fF
     - +17.4%
   * - all nets
     - partition
     - 217.31 pF
     - 230.57 pF
     - +6.1%
   * - all nets
     - top
     - 377.13 pF
     - 388.55 pF
     - +3.0%

Of the rise over all nets, 1.39 pF in the partition and 0.98 pF at the top come from the decap cells' own Metal1, not from the fill (run record Fill in the flow's extraction).

Clock nets and nets under 1 ns of setup slack are guarded (plan, Fill), and the guard is what holds the margins.
The first fill, with 0.6 um to every wire and no guard, took the partition's worst path in the flow's extraction from +0.666 ns to +0.532 ns and its clock insertion up by 36 ps.
With the guard the path is at +0.653 ns and the insertion 8 ps longer.
The worst path is the same in both, ``u_engine.u_rotate.im_out[14]`` to ``u_engine.u_magnitude.middle[24]``.

The partition's filled views changed the top's tree.
The tree stage reads the partition's timing views and its insertion delay, and on the first filled partition it built a tree with 1,024 clock nets in place of 1,152.
The top's worst path, ``u_arbiter.out_record[40]`` to ``u_tracker.s1_mantissa[4]``, then fell from +0.95 ns to +0.57 ns in the flow: its launch sits 0.29 ns behind its capture on the two gated branches, and four of its cells drive long wires at 0.6 to 1.0 ns each.
The top now repairs setup to 0.8 ns at the tree and global-route stages (plan, Timing margins).
Each later change of the partition's fill rebuilt the top's tree again; on the layout of commit 8a5034c the top's worst setup in the flow is +0.959 ns with the fill in.

Flat timing on the filled layout, func mode (``make check-flat-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Filled
     - Limit
   * - flat setup, slow corner
     - +0.668 ns
     - +0.654 ns
     - at least +0.60 ns
   * - flat hold, fast corner
     - +0.051 ns
     - +0.060 ns
     - at least +0.05 ns
   * - partitions' registers against the top's, slow and fast
     - +0.001, -0.033 ns
     - -0.020, -0.021 ns
     - within 0.05 ns
   * - spread of ``clk``, slow corner
     - 0.240 ns
     - 0.217 ns
     - at most 0.30 ns
   * - ``aclk`` against ``clk``, slow and fast
     - -0.004, -0.039 ns
     - +0.022, -0.034 ns
     - within 0.05 ns
   * - smallest flat hold at a port
     - +0.063 ns
     - +0.063 ns (``s_axi_araddr``)
     - at least +0.05 ns

Rules found on the way
----------------------

The partition's DRC, which runs the extra rules, found three kinds of marker that the fill stage then avoided.
Rows of 24 um by 10 um on TopMetal2 broke TM2Fil.a1 (2,040 markers): the deck measures a filler's bounding box, so no tile may exceed 10 um either way.
Tiles of one pass from two pieces of room that only a sliver of blocked area parted stood closer than 0.42 um and broke MFil.b (90 markers on Metal2 to Metal5); the stage now drops such tiles.
Strips 0.6 um wide on Metal2 and Metal3 broke MFil.a1, a minimum width of 1 um (29,059 markers); every tile is now at least 1 um wide.

Run times
---------

The fill stage's geometry took 119 s for the partition and 128 s for the top, and applying it to the database well under a minute at each level.
The density deck ran inside the sign-off runs' DRC, beside the kit's other decks.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Top
   * - density deck, before fill (release 1.1)
     - 633 s
     - 3,499 s
   * - density deck, after fill
     - 620 s
     - 3,723 s
   * - whole DRC with density, after fill
     - 2,333 s, with the extra rules, at 4 threads
     - 4,295 s, main rules, at 4 threads

At the top the density deck takes most of the DRC's time, so a release now renews the top's record in a run without DRC and LVS and runs the top's DRC once, in its release-bar run, beside the partition's release-bar run and the project's own checks (run record Release run of commit 8a5034c).
Since the top's sign-off verdict must now come from a run with DRC, where the window rules stand open, release 1.2 runs the top's sign-off run and its release-bar run side by side, each with the density deck (run record Release 1.2).

Not checked
-----------

The fill is checked by the kit's decks and by LVS, which joins each fill shape that touches a wire to that wire and found no short.
The flow's extraction adds the fill as capacitance to ground only, at about 35 to 46% of what grounded shapes of the same size add, and no field solver gave the floating value (run record Fill in the flow's extraction).
