Fill rules across the levels
============================

The kit's rule TM2Fil.c asks 3.0 um from TopMetal2 to TopMetal2 filler.
At the top, the top's own TopMetal2 straps pass over the partitions, whose TopMetal2 fill lies in the partitions' own cells.
This record holds the runs of the kit's decks on the top's whole GDS, fill of both levels included, before and after the top's grid stage took its straps' phase from the partitions' fill lanes, and the release run of the layouts that followed.

What the top's sign-off DRC sees
--------------------------------

The top's sign-off DRC takes a placed partition as a black box whose own sign-off run passed (``note: black boxes, not checked inside: btt_plane``).
The layout that it checks (``drc/checked.gds`` of the top's extra-rule run in the release run on commit 837a80f) holds no ``btt_plane`` cell and, inside the outline of ``u_plane1``, no shape on the TopMetal2 filler layer (134/22), against 1,111 TopMetal2 drawing shapes of the top's own there.
So no rule between the top's metal and a partition's fill is judged by the sign-off command, and no result of it stands for them.
``make check-fill-drc`` and ``make kit-drc-windows`` run the kit's runner, unchanged, on the GDS as the flow writes it, and stand in for those rules (README, Sign-off).

The layouts of commit 5f5ad76
-----------------------------

The partition fills TopMetal2 only in lanes: rows of 10 um squares from 9.5 um to 19.5 um of every 30 um from its own edge, on a 13 um pitch (plan, Fill).
The top's grid then set its TopMetal2 straps, 4 um wide every 30 um, at a fixed 20 um above the core's edge.
The plan put the straps at 4.22 um modulo 30 um in the frames of ``u_plane0`` and ``u_plane1``, but the band's height follows the top's cell count, and on those layouts it placed both 0.42 um higher, so each strap's edge came 2.86 um from the rows of fill.

The kit's runner with only its filler tables (activfiller, gatpolyfiller, metalnfiller, topmetal1filler, topmetal2filler) on the top's GDS of those layouts (SHA-256 ``bd5e1511``) found 8,520 markers, all TM2Fil.c, among them the three places (48.920, 2153.430), (1244.920, 2753.430) and (2490.920, 2453.430) um.
The top's sign-off run of the same layouts had passed its DRC but for the listed density windows (run record Sign-off of the mended RTL).
A run of the kit's whole main deck on that GDS was stopped after 31 minutes, unfinished, once the new grid was built; it gave no result.

The grid stage now
------------------

The top's grid stage reads the partition's lanes from its fill settings, maps them into each partition's frame with its placement's mirroring, and sets the straps' phase in the middle of the widest range of phases at which every strap keeps the 3.0 um of TM2Fil.c from every lane.
It fails if no phase does, and after the grid is built it fails if any TopMetal2 wire of the grid, the north ring included, is closer than 3.0 um to a lane.
The make rule of the grid stage hashes the partition's fill settings, so a change of the lanes rebuilds the top from its grid.
On the current layouts (from commit bdc123c on; top GDS SHA-256 ``3ef62ff2c565``, partition GDS ``c9e3992b78c6``, unchanged), the stage's log gives:

.. code-block:: text

   TopMetal2 strap phase 18.060 um, in a range of 3.600 um; at least 1.800 um beyond the filler space to any lane
   TopMetal2 of the grid: at least 3.120 um from the partitions' fill lanes

The nearest wire is the north ring, above the lanes' edge at the top of ``u_plane0`` and ``u_plane1``.
The stage's log also holds 109 warnings that the grid inserted no via between TopMetal1 and TopMetal2 at places along the partitions' edges; the sign-off grid check of the release run below judges the grid.

Runs of the kit's decks on the current top GDS
----------------------------------------------

All on the GDS ``3ef62ff2c565``, which the release run below rebuilt bit for bit.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``make check-fill-drc`` (4 jobs)
     - the five filler tables on the whole GDS, partitions' fill included
     - PASS, 0 markers
   * - the kit's runner with the main deck, without density and extra rules, on the whole GDS, once by hand (15 threads, 3,205 s)
     - every table of the main deck
     - 8,704 markers, all of rule ``metal1_pin_Offgrid``; none of any other rule
   * - ``make kit-drc-windows`` (4 jobs, 690 s)
     - the main deck and the extra rules (``sg13g2_maximal.drc``, 272 rules, all in the report), flat and without density, on 45 windows of 100 um: 32 at the four partitions' corners and edge middles, 10 at the supply taps, and the three places above
     - PASS: 0 markers inside the windows; 36,137 within 5 um of a cut edge, listed and not judged

The 8,704 ``metal1_pin_Offgrid`` markers lie in the kit's SRAM cells: 512 reported in ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and 8,192 reported at the top within the partitions' outlines.
Of all cells in the GDS, 14 hold Metal1 pin shapes (8/2) off the 5 nm grid, and all 14 are the kit's SRAM cells (names ``RM_IHPSG13_*`` and ``RSC_IHPSG13_*``); none of the project's or the standard cells' do.
The sign-off command takes the kit's memories as black boxes and does not count them.
They stand as a listed miss of the kit's memories (Verification, Known weaknesses).

At the cut edges of the windows, shapes cut short break width, enclosure and space rules (the most: CntB.h1 4,041, Act.c 2,606, Gat.c 2,216); a window's 5 um band along each edge that cuts the layout is therefore not judged, and a fault there is found only by the whole-GDS runs, which for the extra rules have not been made.

``make check-fill-drc-bad`` and ``make kit-drc-windows-bad`` run a written case, a TopMetal2 strap of the top cell beside a row of fill in a placed cell: at 2.86 um the first finds 4 TM2Fil.c markers and the second 36 (4 in each of 9 windows), and both fail; at 3.0 um both pass.

Not run
-------

- The extra rules on the whole top GDS with the partitions' shapes: they run on one core, and the top's extra-rule run of the sign-off command takes the partitions as black boxes.
- The kit's main deck on the whole GDS runs outside ``make signoff``; only the filler tables (``check-fill-drc``) run in it.

.. figure:: pictures/btt_top_tm2_fill.png
   :width: 300

   TopMetal2 (blue) and TopMetal2 fill (orange) of both levels in the 60 um square around (48.920, 2153.430) um, the first of the three places, on the layouts of commit 2a2017b (``make runs/pictures/btt_top_tm2_fill.png``): the straps run between rows of fill of ``u_plane1``, whose outline starts at x = 36 um, and of the top, left of it; the smallest space between the two layers in the square is 3.000 um, from the top's own fill.

The release run of commit 2a2017b
---------------------------------

``make release THREADS=8`` ran in a fresh clone of commit 2a2017b with an empty build folder, from 15:05 to 17:23 UTC (8,257 s), and its gate passed.
The clone had no copy of the locked limits beside it, so each sign-off run lists the lock check as not applicable; ``signoff run ... --only lock``, run alone on the same clone once a copy was beside it, passed at both levels (3 of 3 items each).
The layouts were rebuilt with the same GDS as the working build's (top ``3ef62ff2c565``, partition ``c9e3992b78c6``).

.. code-block:: text

   SIGNOFF PASS btt_plane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS btt_plane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN btt_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF FAIL btt_top (not signed off): 29 passed; failed: drc; not applicable: lock, frozen, rebuilt, faults

The lines are the partition's sign-off run with the record renewed, the partition at the release bars, the top's sign-off run with the record renewed, and the top at the release bars.
The six density rules of the windows over the notch failed again, with the same counts (12 on Activ; 8, 13, 12, 8 and 8 on Metal1 to Metal5).

The timing simulation's subset failed first, in the release run on commit 837a80f, which built the same GDS: at the slow corner all eight of its bench runs failed on four recovery checks each, 15 to 18 ps short, at 6.98 to 7.00 ns; in the six runs whose reports were kept (the other two were run again on the mended copy) they are ``u_result_fifo.res_data[20]`` and ``u_interpolator.result_tag[22][9]``, ``[23][9]`` and ``[8][2]``.
The reset pins of those registers hang on a tie cell through 24 buffers whose delays sum to 6.45 ns at the slow corner, so from the simulation's unknown start the pins rose at 6.69 to 6.71 ns, just before the first ``clk`` edge at those registers; on silicon the pins never switch.
Commit c914f40 gives the tie cells' nets and the buffers fed from them alone no delay in the simulator's copy of the SDF (1,040 buffers and 9,035 net arcs at each corner, ending on 5,297 reset pins, 20 D pins and memory mask, BIST and data pins), every entry still applied and every timing check on; ``make timing-sim-sdf-cases`` runs a written case and one without its tie cell, which must fail.
That run's pending list also named an item that is no check (``btt_top:fill-rules-across-levels``), so its top's runs ended in SIGNOFF ERROR; commit e223a7a removed the row.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - ``signoff-plane``, record renewed; ``signoff-plane-release``
     - PASS; PASS
     - setup +0.772 ns, hold +0.126 ns, drop 0.07%, as before: the partition's layout is unchanged
   * - ``signoff-top``, record renewed
     - PASS (make step), SIGNOFF OPEN
     - setup +0.948 ns, hold +0.072 ns; drop 0.81%; lines 98.5%, branches 96.6%; mutants 27 of 30 and 18 of 20 by the design's own bench alone (28 of 30 with the case bench's ``counter_clears`` run; one mutant on a memory's BIST pin set aside by the command's rule and redrawn); cell area 542,181 um2; router violations 0
   * - ``signoff-top-bars``
     - FAIL, judged by the gate
     - the six listed rules only; record check passed
   * - ``signoff-top-extra``
     - PASS
     - no marker, the partitions as black boxes
   * - ``check-fill-drc``
     - PASS
     - 0 markers of the filler tables on the whole GDS
   * - ``check-floorplan``, ``check-clock-tree-plane``, ``check-notch``, ``hold-paths``
     - PASS
     -
   * - ``check-flat``
     - PASS
     - setup +0.680 ns, hold +0.073 ns; offset +0.018 and -0.011 ns, spread 0.275 ns, ``aclk`` +0.014 and -0.009 ns
   * - ``port-margins``
     - PASS
     - smallest flat hold at a port +0.079 ns (``s_axi_rready``)
   * - ``check-scan``, ``netlist-sim``
     - PASS
     - 0 mismatches in 4 chains of 1052 or 1053 and 8 of 2763 to 2765; BIST 18 of 18
   * - ``power-ratio``
     - PASS
     - idle 10.3% and partial load 21.6% of full load (122.44 mW of standard cells, 162.83 mW in all)
   * - ``ir-maps``
     - PASS
     - 1.160% (VDD) and 1.203% (VSS) at 1.25 times full load, both levels summed
   * - ``check-cell-loads``
     - FAIL, listed open
     - 1 inverter of the partition drives nothing (``_18653_``); the top has none
   * - ``bench-extra``
     - PASS
     -
   * - ``check-density-windows``
     - PASS
     - lowest within the outline 28.89% (Metal2) and 35.89% (Activ); the neighbour's part of the worst windows needs at least 24.3% of Metal2, 20.1% to 23.5% of the other metals and 22.9% of Activ
   * - ``check-em``
     - PASS
     - grid 0.138 (partition, Metal1) and 0.404 (top, TopMetal2 at the west tap beside ``u_plane2``), TopVia2 0.312; signal nets 0.144 and 0.277; taps at most 40.90 mA, 169.6 mA a rail
   * - ``timing-sim-release``
     - PASS
     - the 16 runs of the testbench, the reset check with every reset together and scan shift at both corners, every SDF entry applied, no timing check violated

After the release, ``make timing-sim`` ran on the same build (``TIMING_SIM_JOBS=3``, 4,169 s, partly beside the release's last steps): all 22 bench runs, the reset check with every reset together and each of ``rst_n``, ``aresetn`` and ``trst_n`` alone, scan shift and capture at both corners, every SDF entry applied and no timing check violated.
Capture passes against the verdict's reference (18,591 bits compared, 3,518 left out, 0 mismatches) and fails against the plain run without delays, 913 of 22,109 bits at each corner, on the memory accesses that the random load makes and operation never does, as Verification (Known weaknesses) lists; so ``make timing-sim`` ends with exit 2 on that listed miss.

The hand-off holds 30 files for the partition (signed off) and 24 for the top (not signed off, the six rules named as open items); both manifests give the commit as ``2a2017b-dirty``, since the top's sign-off run renews ``runs/signoff.csv`` in the clone, as in every release run.
The top's global route on these layouts ends with one gcell edge short of free tracks, and the detailed route with no violation.

GDS checksums
-------------

.. code-block:: text

   c9e3992b78c6554159d16589d4eff7363f10c861c31a4b78efeba60f0402e15c  btt_plane 6_final.gds
   3ef62ff2c56554db4a5dce56c0aecfd5029f7dda6c1a50171cf42240880e4387  btt_top 6_final.gds
