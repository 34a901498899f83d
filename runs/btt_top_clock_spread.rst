Top and flat design, spread of the clk tree
===========================================

``make check-clock-tree-flat`` reached the 22,042 sinks of ``clk`` between 2.513 and 2.974 ns at the slow corner on the layouts of commit 3c9c37d, and between 2.349 and 3.039 ns on those of commit 296405d.
Between the two, both levels were rebuilt with the kit's via resistance (``read_rc``) and with slews repaired to 2.25 ns (``max_slew``), the top's floorplan put the sample pins on the notch, and Verification (Flat timing and clock trees, Known weaknesses) left the cause of the wider spread open.

The layouts of 3c9c37d were read from an older build folder.
Its stage stamps equal the hashes that the Makefile's ``stamp`` macro gives for the inputs of commits 2b19902 to e127b9f, which hold the same flow inputs and include 3c9c37d, and its flat reports repeat the 0.461 ns and 0.245 ns of the verification document.
The stamps of the current build match the inputs of commit 70b341e and later, which include 296405d.

.. code-block:: text

   3c9c37d, clock_tree_flat_func_slow.rpt
   sinks 22042    2.513    2.974    2.658    0.461   insertion delay and skew
         5172    2.675    2.974    2.857    0.299   registers, btt_top
         4204    2.513    2.634    2.577    0.121   registers, u_plane2
   worst slew 0.245 ns at clkbuf_leaf_13_clk/A

   296405d, clock_tree_flat_func_slow.rpt
   sinks 22042    2.349    3.039    2.595    0.690   insertion delay and skew
         5172    2.840    3.039    2.925    0.199   registers, btt_top
         4204    2.349    2.524    2.457    0.175   registers, u_plane0
   worst slew 0.337 ns at clkbuf_2_0_0__00320_/A

   top alone, clock_tree_top_func.rpt, slow corner
            4    1.008    1.027    1.015    0.018   partition clock pins   (3c9c37d)
            4    0.841    0.912    0.870    0.071   partition clock pins   (296405d)

Cause
-----

In both builds the spread runs from a register inside a partition to a register of the top.
On 3c9c37d the earliest sink is ``u_plane2/u_bist.position[1]`` on the partition's BIST gated branch (2.513 ns) and the latest is ``u_interpolator.s1_power[32]`` on the top's interpolator gated branch (2.974 ns).
On 296405d the earliest are ``u_plane0/sts_live`` and ``u_plane1/sts_live`` on the partition's free branch (2.349 ns) and the latest is ``u_history.growth_b_capture[14]`` on the top's history gated branch (3.039 ns).

The growth lies in the top's tree in front of the partitions.
It now reaches their clock pins through three buffers instead of four, at 0.844 to 0.914 ns instead of 1.008 to 1.027 ns, and the copies lie 0.070 ns apart instead of 0.019 ns.
The cell delay on that way fell from about 0.83 ns to 0.65 to 0.72 ns, while its wire delay stayed near 0.2 ns.
Behind the pins each partition needs 1.505 to 1.708 ns to its registers against 1.497 to 1.652 ns before, so its earliest register hardly moved.
The top's own registers are reached 0.07 ns later on average, with one buffer fewer on the way and 0.12 ns more wire delay.
The partitions' registers therefore lie 0.431 ns ahead of the top's on average, where they lay 0.260 ns ahead before.

The via resistance alone does little to the spread.
Each pair of layouts was extracted again in the router with the other via values, and on the same layouts the kit's vias add 0.045 ns (3c9c37d) and 0.041 ns (296405d) of spread.
They raise the resistance of the top's clock nets 4.5 times and delay the top's registers by 0.11 to 0.17 ns on average, but they delay the partitions' pins and inner wires nearly as much, so the offset between the two groups moves by 0.002 and 0.021 ns.
The other 0.18 to 0.19 ns came with the rebuilt trees.

The tree builder balances the top's registers against the insertion delay that the partition's timing view gives, 1.585 ns in the views of 3c9c37d and 1.635 ns in those of 296405d (late clock-tree path at 0.1 ns of slew, slow corner).
The tree stage was repeated from each build's placed top with either build's partition views and either via resistance, and timed on its own placement estimates with the kit's vias.
Between the top's registers and the partitions' pins these eight trees lie 1.705 to 1.926 ns apart, and changing the via resistance alone moves that figure by -0.22 to +0.13 ns, in either direction.
The two builds' own trees, whose ``clk`` trees these runs reproduced to the buffer, lie at 1.766 and 1.866 ns.
Routing widens the figure by 0.135 and 0.186 ns, to 1.901 and 2.052 ns in the routed layouts with the kit's vias, because the top's register branches gain more delay than the way to the partitions' pins.
The balance that ``flow/top/route_settings.tcl`` describes is thus left to where the builder happens to settle.
Against the views' insertion delay the tree of 296405d settled 0.05 ns further from it than that of 3c9c37d at its own stage, and 0.10 ns further once routed.

The worst slew of 0.337 ns lies on the top's tree, at the input of a buffer on the interpolator's gated branch, and the check of the top alone reports the same pin.
Its driving net (``clknet_0__00320_``) carries 0.349 pF at the slow corner in the new tree against 0.293 pF in the old.
The layouts of 3c9c37d with the kit's vias give 0.247 ns, and those of 296405d with the platform's vias 0.299 ns (at ``clkbuf_leaf_79_clk/A``), so the new tree accounts for 0.05 ns and the via resistance for 0.04 ns of the rise.

The partition's own tree was rebuilt with fewer and larger buffers, and its free branch now arrives first.
Its registers span 0.175 ns instead of 0.121 ns, but the wider end is the late one, which does not set the flat spread.

Assessment
----------

About 0.04 ns of the growth is the honest effect of the kit's via resistance.
The rest comes from how the tree builder balanced the partitions against the top's registers, which the flow does not control and which on these layouts puts the partitions' registers 0.43 ns ahead of the top's at the slow corner (0.155 ns at the fast corner).
The same offset moves the flat mean clock arrival ahead of the top's own, which the ``scan_en`` hold fix of commit 296405d covers (run record Top, hold from scan_en in flat timing).
A step after the tree that measures the offset against the views' insertion delay and delays the partitions' pins, as the tree stage already does for ``aclk``, would keep it steady between rebuilds.
Such a step was not tried, flat timing closes at both corners without it, and no flow file was changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, func mode, slow corner unless noted (ns)
     - Commit 3c9c37d
     - Commit 296405d
   * - Flat sinks of ``clk``
     - 2.513 to 2.974 (0.461)
     - 2.349 to 3.039 (0.690)
   * - Flat sinks, fast corner
     - 1.052 to 1.192 (0.140)
     - 1.030 to 1.348 (0.318)
   * - Port to the partitions' clock pins
     - 1.008 to 1.027
     - 0.844 to 0.914
   * - Buffers on that way
     - 4
     - 3
   * - Partition pin to partition registers
     - 1.497 to 1.652
     - 1.505 to 1.708
   * - Wire delay inside the partition, mean
     - 0.051
     - 0.104
   * - Top registers
     - 2.675 to 2.974
     - 2.840 to 3.039
   * - Cells from the port to a top register (buffers and clock gate), mean
     - 12.9
     - 11.7
   * - Wire and cell delay to a top register, mean
     - 0.259 and 2.598
     - 0.379 and 2.546
   * - Top registers' mean less the partitions' registers' mean
     - 0.260
     - 0.431
   * - Same, fast corner
     - 0.066
     - 0.155
   * - Levels of the top's tree as built
     - 4 to 15
     - 3 to 13
   * - Buffers of the top's ``clk`` tree (free and gated)
     - 921 (167 and 754)
     - 930 (171 and 759)
   * - Buffers that the tree builder added in the partition
     - 756
     - 709
   * - Worst slew on the flat tree
     - 0.245
     - 0.337

.. list-table::
   :header-rows: 1

   * - Flat, slow corner
     - Platform's via values (a tenth of the kit's)
     - Kit's via values
   * - Layouts of 3c9c37d, spread
     - 0.461 (build's own SPEF)
     - 0.506
   * - Layouts of 296405d, spread
     - 0.649
     - 0.690 (build's own SPEF)
   * - Layouts of 3c9c37d, worst slew
     - 0.245
     - 0.247
   * - Layouts of 296405d, worst slew
     - 0.299
     - 0.337

.. list-table::
   :header-rows: 1

   * - Tree stage from
     - Partition views
     - Vias while building
     - Buffers
     - Top registers less partition pins
   * - Placed top of 3c9c37d
     - 3c9c37d
     - platform's
     - 921
     - 1.766 (the tree of 3c9c37d)
   * - Placed top of 3c9c37d
     - 3c9c37d
     - kit's
     - 882
     - 1.796
   * - Placed top of 3c9c37d
     - 296405d
     - platform's
     - 948
     - 1.926
   * - Placed top of 3c9c37d
     - 296405d
     - kit's
     - 894
     - 1.705
   * - Placed top of 296405d
     - 3c9c37d
     - platform's
     - 928
     - 1.848
   * - Placed top of 296405d
     - 3c9c37d
     - kit's
     - 935
     - 1.736
   * - Placed top of 296405d
     - 296405d
     - platform's
     - 1005
     - 1.733
   * - Placed top of 296405d
     - 296405d
     - kit's
     - 930
     - 1.866 (the tree of 296405d)

The last column is the mean arrival of the top's ``clk`` registers less the mean arrival at the four partition pins, slow corner, on placement estimates with the kit's vias, after the tree stage's own repair.

Commands
--------

``$BUILD`` stands for the build of either commit, and every session ran on one or two threads, at most four at a time.
Each stage stamp of both builds was compared with the hash of that stage's inputs at each commit from 6bd22be to d7f9f1c, taken from ``git show`` in the way of the Makefile's ``stamp`` macro.
The flat check was run for each build and for the re-extracted parasitics, one corner a session:

.. code-block:: sh

   CHECK_LEVEL=flat CHECK_MODE=func CHECK_CLOCK=clk CHECK_CORNERS=slow \
     CHECK_SDC=constraints/btt_top/func.sdc \
     CHECK_TOP_NETLIST=$BUILD/btt_top/6_final.v CHECK_PLANE_NETLIST=$BUILD/btt_plane/6_final.v \
     CHECK_SPEF=$BUILD/btt_top/6_4_eco_routed CHECK_PLANE_SPEF=$BUILD/btt_plane/views/btt_plane \
     CHECK_REPORT=clock_tree_flat_func_slow.rpt \
     sta -threads 1 -no_splash -no_init -exit scripts/clock_tree.tcl

A Tcl script for sta outside the repository loaded the flat design as ``scripts/clock_tree.tcl`` does, walked the tree of ``clk`` in the same way and wrote every sink's arrival, the buffers on its path, and the wire and cell delay before and after the partition's first cell, at both corners.

The re-extraction ran in the router in the set-up of ``flow/top/corners.tcl`` on ``btt_top/6_4_eco.odb`` and of ``flow/plane/corners.tcl`` on ``btt_plane/6_final.odb``, with ``read_rc`` or with the platform's ``setRC.tcl`` alone, followed by ``extract_parasitics -ext_model_file $rcx_rules`` and ``write_spef``, and the capacitance unit was scaled by 1.12 for the slow corner as the flow does.
With the build's own via values it gave each build's SPEF again, net by net within 0.01% except two signal nets of the top within 0.5%.

The tree stage ran ``flow/top/cts.tcl`` in the router with ``FLOW_BUILD`` set to a separate folder holding one build's ``btt_top/5_place.def`` and either build's partition views, ``FLOW_THREADS=2``, and for the platform's vias with ``read_rc`` replaced by a plain ``source $rc_file``.
The script, corner set-up and constraints were those of commit 296405d, and the tree stage's script has not changed since 3c9c37d.
Each resulting ``6_1_cts.odb`` was then opened in the set-up of ``flow/top/corners.tcl`` and timed after ``estimate_parasitics -placement`` with ``report_arrival`` at ``u_plane*/clk`` and at every register clock pin of ``clk``.

Not checked
-----------

Only the func mode was traced. The shift and bist reports of both builds give the same figures for ``clk`` at the slow corner.
The fast corner was traced on the two builds only, without re-extraction, and the typical corner not at all.
The repeated tree stages were not routed, so their offsets are placement estimates.
The partition's tree stage was not repeated, and its change was not split between the via resistance and the new placement.
How the tree builder sets its target for the partitions' pins was not found, and a step that aligns them was not tried.
The timing effect of the offset was not analysed beyond the flat timing figures in Verification (Flat timing and clock trees).
