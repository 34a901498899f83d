Electromigration of the supply grids and signal nets
====================================================

Until release 1.2 the power integrity of the block rested on static drop alone, and no run had held a current to an electromigration limit.
``make check-em`` now holds the supply grid of each level and every signal net of each level to the kit's current-density limits.
Both parts pass at both levels on the layouts of release 1.2, with the highest ratio of current to limit at 0.400 (the top's TopMetal2 at a west tap), so no layout was changed.

The run
-------

``make check-em`` ran on commit 34a99b6 in a build folder that held the layouts, activity dumps and sign-off runs of the release run of release 1.2, whose GDS and DEF it read unchanged.
The grid part reads the drop analysis of ``make ir-maps``, which took about four minutes for both levels at three threads, and its own check took 25 s a level.
The signal part wrote each level's net table in 40 to 50 s and checked both in 9 s.
``make check-em-bad`` multiplies every current by eight and must fail at both levels in both parts; it did, with Metal1 of the partition and six layers of the top over the limit, and 1 net of the partition and 76 of the top over their bound.
``make check-em-cases`` runs written cases of both parts that need no layout, one that must pass and one that must fail with the listed messages, and CI runs it.
The release run of release 1.3 ran ``make check-em`` again from an empty build folder, in 140 s after the sign-off runs, and gave the same reports (run record Release 1.3).

Limits
------

The limits are those of the kit's process specification, section Maximum Current Densities, for a lifetime of 11 years at 105 C.
They are DC limits, and the kit gives no RMS or peak limit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 0.36 mA up to 0.36 um wide, 1 mA/um above
   * - Metal2 to Metal5
     - 0.6 mA up to 0.3 um wide, 2 mA/um above
   * - TopMetal1, TopMetal2
     - 15 and 16 mA/um
   * - Via1 to Via4, TopVia1, TopVia2
     - 0.4, 1.4 and 10 mA a cut

The technology LEF gives the same densities but not the fixed limits of narrow wires, so the check takes them from ``scripts/em_limits.py``.
The specification of the block gives no mission profile, and its slow timing corner is at 125 C, above the 105 C of the limits.
The ratios below are therefore given for the chip to judge against its own profile; a ratio of 1.0 is the kit's limit at 105 C.

Supply grids
------------

The analysis is the drop analysis of ``make ir-maps`` (``scripts/ir_maps.tcl``) at 1.25 times full-load power, which now also writes every resistor of its network with its current, and the drawn supply shapes and vias of the level (``scripts/em_geometry.tcl``).
The partition is analysed with the activity of its busiest copy, ``u_plane2``, and fed from its TopMetal1 pins.
The top is fed from its ten TopMetal2 taps, and each partition's full-load power is put on its instance and drawn through its TopMetal1 pins.

``scripts/em_grid.py`` holds each wire piece to its layer's limit at its drawn width.
The drawn width is the narrowest cross-section of the net's metal on that layer along the piece, with straps, rails, via enclosures and cell and memory pins merged.
Below Metal5 a piece's ratio cannot exceed its current over the fixed limit of a narrow wire, so the exact width is computed for every piece that this bound could put above 0.5 or above the layer's worst, and for every piece of TopMetal1 and TopMetal2.
A piece that lies on no drawn shape of its layer fails the check.

Each via piece of the analysis is given to the nearest drawn via between the same layers within 20 um, and one that has none fails.
Where the analysis merged the nodes of several vias into one, the nearest via takes the whole current, which can only raise the worst ratio.
A cut carries the voltage between its two plates at its place over its resistance, so no cut of an array exceeds the array's mean share by more than the two plates' voltage spread over the array, divided by one cut's resistance.
A plate's spread is bounded by the drops along the analysis's pieces on that plate within the cut field, each at its narrowest drawn width.
The check holds the mean share plus that bound to the cut's limit.
The bound adds at most 0.001 mA to any cut of the partition, and 0.375 mA at the top, to the TopVia2 array under the west tap beside ``u_plane2``, whose ten cuts carry 19.46 mA (1.95 mA a cut on average).

The taps' currents are the sums over the resistors that leave them, and each rail's sum must equal the analysed power over the supply within 1%, since the analysis prints its power to three digits (1.60e-01 W at the top, for 166.67 mA against the taps' 167.12 mA).

.. list-table:: Partition, 1.25 times the full load of ``u_plane2`` (32.08 mA a rail)
   :header-rows: 1

   * - Layer
     - Pieces
     - Worst ratio
     - Current (mA)
     - Limit (mA)
     - Place (um), net
     - Above 0.5
   * - Metal1
     - 631,629
     - 0.148
     - 0.053
     - 0.36 (0.25 um)
     - (24.81, 11.13), ``VSS``
     - 0
   * - Metal4
     - 4,384
     - 0.009
     - 0.052
     - 5.62
     - (449.44, 59.98), ``VDD``, memory pin
     - 0
   * - Metal5
     - 7,698
     - 0.010
     - 0.041
     - 4.00
     - (874.50, 63.78), ``VSS``, memory pin
     - 0
   * - TopMetal1
     - 7,896
     - 0.000
     - 0
     - 33.0
     - pins held at the supply
     - 0
   * - Via1 to Via4
     - 5,848 to 10,640
     - 0.028
     - 0.011 a cut
     - 0.4
     - (16.44, 11.34), ``VSS``, 5 cuts
     - 0
   * - TopVia1
     - 7,228
     - 0.019
     - 0.027 a cut
     - 1.4
     - (16.44, 11.34), ``VSS``, 2 cuts
     - 0

.. list-table:: Top, 1.25 times the full load of 160.44 mW (167.1 mA a rail)
   :header-rows: 1

   * - Layer
     - Pieces
     - Worst ratio
     - Current (mA)
     - Limit (mA)
     - Place (um), net
     - Above 0.5
   * - Metal1
     - 429,527
     - 0.258
     - 0.114
     - 0.44 (0.44 um)
     - (1861.27, 3076.92), ``VSS``, rail under the north ring
     - 0
   * - Metal2, Metal3
     - 2,373 and 3,174
     - 0.013
     - 0.008
     - 0.6
     - (5.00, 937.44), ``VSS``
     - 0
   * - Metal4
     - 3,669
     - 0.010
     - 0.092
     - 8.84
     - (2055.76, 1955.76), ``VSS``, memory pin
     - 0
   * - Metal5
     - 5,718
     - 0.008
     - 0.034
     - 4.00
     - (2079.56, 2007.52), ``VDD``, memory pin
     - 0
   * - TopMetal1
     - 15,960
     - 0.208
     - 6.87
     - 33.0 (2.2 um)
     - (43.80, 1423.75), ``VDD``, strap at the west tap beside ``u_plane2``
     - 0
   * - TopMetal2
     - 27,375
     - 0.400
     - 25.6
     - 64.0 (4 um)
     - (20.00, 1430.00), ``VDD``, strap leaving the west tap beside ``u_plane2``
     - 0
   * - Via1
     - 10,450
     - 0.129
     - 0.052 a cut
     - 0.4
     - (1871.06, 3076.92), ``VSS``, 4 cuts
     - 0
   * - Via2 to Via4
     - 10,450 to 11,822
     - 0.124
     - 0.050 a cut
     - 0.4
     - same stack
     - 0
   * - TopVia1
     - 11,262
     - 0.141
     - 0.198
     - 1.4
     - same stack, 1 cut
     - 0
   * - TopVia2
     - 6,371
     - 0.306
     - 3.06 a cut
     - 10.0
     - (43.80, 1430.00), ``VDD``, 2 cuts carrying 5.98 mA
     - 0

No piece or via of either level is above 1.0, and none above 0.5.
The highest ratios lie where the west taps feed the top: each of the four west taps ends a TopMetal2 strap 4 um wide, which carries up to 25.6 mA away from it, against 10 um on the north ring.
A profile that needs more margin there would take a wider end on those straps or a third west tap a rail, and the TopMetal2 density of the partition, which fits only the present strap phases, would have to be kept (plan, Fill).
The rail under the north ring (Metal1, 0.258) and its via stack carry the current of the top's own cells next to the ring.

The partition's TopMetal1 straps are its pins, which its own analysis holds at the supply, so they carry no current there.
They are judged at the top, where the pins are part of the grid.
There the partition's current enters at the centre of each pin, not along it as the cells draw it, which overstates the current in the straps and spreads it differently among the TopVia2 arrays over the partition.

Pieces next to a memory pin carry currents from the memories' typical Liberty, so those figures are estimates; the worst of them is 0.018 at both levels (TopVia1).
The memories' own grids are black boxes to the analysis, and no current inside a memory is checked.

Tap currents at 1.25 times full load:

.. list-table::
   :header-rows: 1

   * - Tap
     - ``VDD`` (mA)
     - ``VSS`` (mA)
   * - North, x = 617.64 um
     - 30.48
     - 31.66
   * - North, x = 1852.56 um
     - 31.38
     - 30.27
   * - North, x = 3087.48 um
     - 30.61
     - 31.41
   * - West, beside ``u_plane2`` (y = 1430 and 1400 um)
     - 38.29
     - 40.89
   * - West, beside ``u_plane3`` (y = 470 and 440 um)
     - 36.37
     - 32.87
   * - Sum
     - 167.12
     - 167.10

Signal nets
-----------

``scripts/em_signal.tcl`` writes a table of every driven signal net of a level: its driver, its capacitance from the sign-off run's extraction at the slow corner (wire and pins, with that corner's 1.12 scale), and its transition density in the full-load window.
The partition takes the activity of ``u_plane2``.
``scripts/em_signal.py`` takes the average of the absolute current at the driver as capacitance times 1.2 V times the transition density, with every clock net at two edges a cycle of its clock.
It holds that current to the limit of the net's narrowest routed wire piece and of its via with the fewest cuts, from the routed DEF and the technology LEF.
A net above 1.0 fails and would need a check piece by piece with the current in each piece; no net needed one, so that check is not written.

The bound is conservative for four reasons.
All of a net's charge is taken through the driver's first wire and its weakest via, though it divides towards the loads.
The average of the absolute current, both edges counted, is held to a limit for current in one direction, while a signal net's average signed current is near zero.
The capacitance is that of the corner with the most, coupling counted as capacitance to ground.
Every clock net is taken at two edges a cycle, also behind a clock gate that is mostly closed.

The timing tool gives no activity from the dump to the nets that memory outputs drive, nor at the top to the partitions' outputs (300 nets in the partition and 591 at the top, though the dump holds them).
The check takes those nets at two transitions a cycle of ``clk``, far above what the dump shows (the top's worst of them, ``net5254``, switches at 2.7e7 a second in the dump against the 2.4e8 taken).

.. list-table::
   :header-rows: 1

   * - Net
     - Level
     - Capacitance (fF)
     - Current (mA)
     - Limited by
     - Ratio
   * - ``clknet_0__00317_``, the worst net
     - top
     - 447.5
     - 0.129
     - Via4, 1 cut
     - 0.322
   * - ``clknet_4_0__f_clk``
     - top
     - 410.6
     - 0.118
     - Via4, 1 cut
     - 0.296
   * - ``net5254``, behind a memory output, at the bound
     - top
     - 337.7
     - 0.097
     - Metal1, 0.16 um
     - 0.270
   * - ``clknet_0_clk``, below the root buffer ``clkbuf_0_clk``
     - top
     - 165.1
     - 0.048
     - Via4, 1 cut
     - 0.119
   * - ``clknet_leaf_37__00311_``, largest fanout (8)
     - top
     - 100.3
     - 0.029
     - Via4, 1 cut
     - 0.072
   * - ``_00311_``, output of the clock gate ``u_tracker.u_gate``
     - top
     - 24.4
     - 0.007
     - Metal1, 0.16 um
     - 0.020
   * - ``_00277_``, the worst net at a memory pin, at the bound
     - top
     - 44.4
     - 0.013
     - Via2, 1 cut
     - 0.032
   * - ``clknet_0__00258_``, the partition's worst net
     - partition
     - 201.7
     - 0.058
     - Via4, 1 cut
     - 0.145
   * - ``clock_trunk5536``, below the root buffer ``clock_port5539``
     - partition
     - 77.5
     - 0.022
     - Via4, 1 cut
     - 0.056
   * - ``clknet_leaf_73__00258_``, largest fanout (8)
     - partition
     - 68.4
     - 0.020
     - Via4, 1 cut
     - 0.049
   * - ``u_ring_gate_clock5543``, output of the clock gate ``u_ring_gate``
     - partition
     - 17.7
     - 0.005
     - Metal1, 0.16 um
     - 0.014
   * - ``_00109_``, the worst net at a memory pin, at the bound
     - partition
     - 30.2
     - 0.009
     - Via2, 1 cut
     - 0.022

The ``scan_en`` trees (806 nets in the partition, 952 at the top, buffers and inverter pairs) do not switch in the full-load window, so their ratios are 0.
Their largest net, ``net6508`` at the top (293.8 fF), would reach 0.21 even at two transitions a cycle of ``clk``.
Of the 27,748 nets of the partition 27,679 are checked, and the other 69 have neither loads nor wires (64 unused memory outputs and 5 inverters that drive nothing); at the top 27,992 of 28,014 are checked, and the other 22 are unused inputs of the AXI port.

Sign-off's extraction leaves the fill out.
The flow's extraction, which adds it as capacitance to ground, raises the worst nets to 0.150 and 0.325.
With every fill shape grounded, the nets named in the record Fill in the flow's extraction gained at most 1.68 times their capacitance without fill, and the worst net at that factor would reach 0.55.

What was not checked
--------------------

- Any mode but full load: scan shift at 25 MHz and BIST were not analysed, at either level, in either part.
- RMS and peak current in signal nets, for which the kit gives no limits, and so Joule heating.
- The wiring inside standard cells and memories, and the memories' own grids.
- The even sharing of a via's current among its cuts beyond what the bound above covers: the analysis resolves the plates only along its own pieces, so a spread across a wide strap within one array is not seen.
- The partition's TopMetal1 straps with the current drawn along them, since the top's analysis puts each partition's current at its pins' centres.
- The lifetime at the block's own temperature: the limits hold for 105 C, and the chip must derate them for its profile.

Every net's activity, release 1.4
---------------------------------

From release 1.4 the drop analysis and the signal-net check read the dump's activity on the nets that memory outputs and, at the top, the partitions' outputs drive, and a driven net without activity from the dump fails the check instead of taking two transitions a cycle (run record Power ratios and drop maps).
In the release run of release 1.4 the top's worst grid piece rose from 0.400 to 0.402 (25.73 mA on the TopMetal2 strap at the west tap beside ``u_plane2``), its worst TopVia2 array from 0.306 to 0.308, and the largest tap current from 40.89 to 41.11 mA, 168.0 mA a rail.
The partition's grid (0.148) and the worst signal nets (0.145 and 0.322) did not change, and the two nets that had taken the bound fell to 0.030 (``net5254``) and 0.002 (``_00109_``).
``make check-em-bad`` at eight times the current now fails one net of the partition and nine of the top, where the bound had failed 76 at the top.
