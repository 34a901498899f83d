Power ratios and drop maps
==========================

The idle and partial-load targets and the drop at 1.25 times full load are measured by the project's own scripts on the final layouts of both levels, with activity from the testbench run on the flat final netlist.
The figures below come from the layouts of commit 296405d (the top) and f99b1ac (the partition), run by ``make power-ratio ir-maps`` (``runs/release_1_0.rst``).
``make power-ratio`` runs the flat netlist in the simulator with the kit's cell models, in two states from a random start, as silicon powers up, and dumps three turns of the bench's ``workload``, ``idle`` and ``partial`` runs: full load from 168.0 us, after the growth trackers have settled, idle from 10.0 us and partial load from 20.0 us, each after the run's own FIGURE line.
Every dump annotates all 502,685 pins of the flat design, and each run ends with BENCH PASS.
Power is read at the typical corner with each level's typical extraction, which its typical timing-view stage writes (the partition's for each copy).

Until commit f99b1ac the activity came from Verilator with cell models derived from the Liberty, and the top's power from its slow extraction at the nominal capacitance scale; on the same layout the two simulators gave the same idle power and full and partial load within 0.1% (``runs/activity_simulator.rst``).

Ratios
------

.. list-table::
   :header-rows: 1

   * - Window
     - Design (mW)
     - SRAMs (mW)
     - Standard cells (mW)
     - Against full load
     - Limit
   * - Full load, four planes of 64 bunches
     - 159.66
     - 40.29
     - 119.37
     -
     -
   * - Idle, turn markers running
     - 12.13
     - 0.004
     - 12.13
     - 10.2%
     - 15%
   * - Partial load, one beam of 16 bunches
     - 26.31
     - 0.76
     - 25.55
     - 21.4%
     - 40%

No memory enable (``MEN``, ``BIST_EN`` and ``BIST_MEN`` of every port) of the 18 SRAMs is high at any time in the idle window.
``make power-ratio-bad`` gives the full-load dump as the idle one, and must fail on the ratio and on the memory enables.

Drop at 1.25 times full load
----------------------------

``make ir-maps`` runs the drop analysis on the partition from its TopMetal1 pins and on the top from its ten taps, with each instance's full-load power and the supply given as 1.2 V / 1.25, so that every current is 1.25 times its full-load value; a run at 40 times confirmed that the drop scales linearly.
At the top each partition draws its own full-load power, from the flat analysis, through its TopMetal1 pins.
The sum adds the worst node of each level, which is pessimistic.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - Partition (activity of ``u_plane2``, the busiest)
     - 0.88 mV (0.073%)
     - 1.70 mV (0.142%)
   * - Top
     - 12.70 mV (1.058%)
     - 13.20 mV (1.100%)
   * - Sum, limit 2%
     - 13.58 mV (1.131%)
     - 14.90 mV (1.242%)

``make ir-maps-bad`` runs at 40 times full load and must fail on both rails.
The maps of this run are ``runs/pictures/btt_top_drop_vdd.png`` and ``btt_top_drop_vss.png`` (the top's TopMetal1, partitions included) and ``btt_plane_drop_vdd.png`` and ``btt_plane_drop_vss.png`` (the partition's Metal1).
On the top's earlier grid, before the partitions' straps were continued through the top, the same scripts gave 100 mV and 93 mV at the top.

Not covered
-----------

The simulation has no delays, so glitch power is left out, as at sign-off.
SRAM power comes from the kit's typical Liberty, so the drop figures, which include it, are estimates; the ratios leave the SRAMs out.
The partition's drop uses the activity of its busiest copy only.

Release 1.1
-----------

The release run of 1.1 (commit 67e3fe6, run record Release 1.1) measured the balanced top with the same partition:

.. code-block:: text

   full design 160.851 mW, memories 40.294 mW, standard cells 120.557 mW
   idle 12.19 mW = 10.1% of full (120.56 mW), limit 15%
   partial 26.02 mW = 21.6% of full (120.56 mW), limit 40%
   VDD partition 0.88 mV + top 13.30 mV = 14.18 mV = 1.181% of 1.2 V at 1.25x full load, limit 2.0%
   VSS partition 1.70 mV + top 13.80 mV = 15.50 mV = 1.292% of 1.2 V at 1.25x full load, limit 2.0%

The four partitions draw the same power as in release 1.0 (30.27 to 30.58 mW each with their memories), and the top level with its memories 39.20 mW against 38.01 mW.
The rise is the clock power of the 143 buffers that balance the top's tree (run record Top and flat design, balance of the clk tree), and partial load, which keeps every clock running, rises with it from 21.4% to 21.6%.

Filled layout, commit 8a5034c
-----------------------------

The release run of commit 8a5034c (run record Release run of commit 8a5034c) measured the filled layouts, whose top has a tree rebuilt on the partition's filled views:

.. code-block:: text

   full design 160.436 mW, memories 40.294 mW, standard cells 120.142 mW
   idle 12.35 mW = 10.3% of full (120.14 mW), limit 15%
   partial 25.81 mW = 21.5% of full (120.14 mW), limit 40%
   VDD partition 0.89 mV + top 12.70 mV = 13.59 mV = 1.133% of 1.2 V at 1.25x full load, limit 2.0%
   VSS partition 1.73 mV + top 13.30 mV = 15.03 mV = 1.252% of 1.2 V at 1.25x full load, limit 2.0%

Idle rises from 10.1% to 10.3% and partial load falls from 21.6% to 21.5%, both within their limits; the top's rebuilt tree draws 8.53 mW of clock power at sign-off against 9.77 mW in release 1.1.
The ratios come from the final netlists, which leave out filler and decap cells, so they do not hold the decap cells' leakage.
At the typical corner that is 791 pW a ``sg13g2_decap_8`` and 396 pW a ``sg13g2_decap_4``: 25.3 uW in each partition (29,941 and 4,017 cells) and 8.8 uW at the top (9,573 and 3,102), 0.110 mW in all.
Added to idle and to full load it gives 12.46 mW of 120.25 mW, 10.4%.
The ratios and the drop read the views' extraction, which counts the fill's capacitance, while sign-off's power and drop read its own extraction, which leaves the fill out.

Every net's activity, release 1.4
---------------------------------

The current-density check of release 1.3 found that the power analysis gave no activity to the nets that memory outputs drive, though the dump holds them.
The timing tool stores every pin's figure from the dump but uses a stored figure only at the pins that its propagation reaches, and it never follows a clock-to-output arc.
A memory's ``A_DOUT`` and ``B_DOUT``, and at the top the partitions' outputs in the signal-net check, lie behind such arcs, so their pins and the cells behind them kept a density of zero: 1,326 driven nets of the flat design, 1,120 memory outputs and 206 buffer, inverter and delay nets behind them.
The old check of 95% of the pins annotated could not see it, since it counts stored pins, not the ones the analysis uses.
A second fault lay in the reading of the dump: the timing tool reads a bus value shorter than its width, such as ``b1``, as that one character on every bit, so a value of 1 set every bit of a memory's address or data input.

The scripts now read run-time copies of the memories' Liberty (typical and slow) and of the partition's slow view with the clock-to-output arcs taken out, so that those outputs start the propagation with the dump's figure.
Their output slews become zero; a combinational arc from ``MEN`` in their place, which keeps the slews, changed full load by 0.002 mW.
The dump is cut with every bus value written at its full width.
``make power-ratio`` then compares the analysis's own figure on every driven net with the dump and fails on a net whose driver is absent from the dump, whose figure comes from anything but the dump, that the analysis holds constant while the dump switches it, or that stands on the clock figure more than 1% away from the dump.
The drop analysis and the signal-net check stop on the same faults, and the signal-net check no longer takes two transitions a cycle for a net without activity.

.. list-table::
   :header-rows: 1

   * - Driver
     - Driven nets
     - From the dump
     - On the clock figure
   * - standard cell
     - 130,273
     - 130,273
     -
   * - clock tree
     - 4,148
     - 3,784
     - 364
   * - memory output
     - 1,120
     - 1,120
     -
   * - partition output
     - 212
     - 212
     -
   * - top input port
     - 156
     - 153
     - 3 (``clk``, ``aclk``, ``tck``)
   * - tie cell
     - 2,681
     - 2,681, none switching
     -

The counts are the same in the three windows.
The 367 nets on the clock figure take the constraints' two transitions a cycle, which agrees with the dump to four digits, and ``build/power/activity_LOAD.rpt`` lists each.
``make power-ratio-unannotated-bad`` gives the idle run a dump without the tune memory's ``A_DOUT`` and the ``rst_n`` port, and must fail on 32 memory-output nets and one input port, and ``make ir-maps-unannotated-bad`` runs the partition's drop with the kit's own memory Liberty and must fail on its 300 memory-output nets.

Figures at the typical corner on the layouts of release 1.3, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Every net from the dump
   * - Standard cells at full load
     - 120.14 mW
     - 120.90 mW
   * - Whole design and memories at full load
     - 160.44 and 40.29 mW
     - 161.29 and 40.39 mW
   * - Idle
     - 12.35 mW, 10.3%
     - 12.35 mW, 10.2%
   * - Partial load
     - 25.81 mW, 21.5%
     - 25.93 mW, 21.4%
   * - Drop at 1.25 times full load, VDD (partition and top)
     - 0.89 + 12.70 mV, 1.133%
     - 0.89 + 12.80 mV, 1.141%
   * - Drop at 1.25 times full load, VSS
     - 1.73 + 13.30 mV, 1.252%
     - 1.73 + 13.30 mV, 1.252%
   * - Tap currents at 1.25 times full load
     - 30.27 to 40.89 mA, 167.1 mA a rail
     - 30.44 to 41.11 mA, 168.0 mA a rail
   * - Grid current density, partition and top
     - 0.148 and 0.400
     - 0.148 and 0.402 (TopMetal2 at the west tap, 25.73 mA)
   * - Worst signal net, partition and top
     - 0.145 and 0.322
     - 0.145 and 0.322 (the same clock nets)

The two signal nets that the check had taken at two transitions a cycle now read their dump: ``net5254`` at the top falls from 0.270 to 0.030 and ``_00109_`` in the partition from 0.022 to 0.002.

Activity with delays
~~~~~~~~~~~~~~~~~~~~

The three windows were also run once on the flat netlist with the typical corner's SDF and the kit's timed cell and memory models, so that glitches count (``make power-timed-windows power-ratio-timed``).
The simulator refuses its two-state mode together with SDF, so these runs are four-state, with every register and memory output latch started at random and a generated module that fills the memory arrays at random.
Each window's run ended with BENCH PASS and the same flag counts as the run without delays.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells, no delays
     - Standard cells, typical SDF
   * - Full load
     - 120.90 mW
     - 153.08 mW (whole design 193.38 mW)
   * - Idle
     - 12.35 mW, 10.2%
     - 12.38 mW, 8.1%
   * - Partial load
     - 25.93 mW, 21.4%
     - 29.19 mW, 19.1%

Both budgets hold on both.
Glitches add 27% at full load, 22.8 mW in combinational logic and 9.3 mW of the registers' internal power, while the clock power does not change.
Run by hand on the same dumps, the drop at 1.25 times full load rises to 1.318% (VDD) and 1.427% (VSS), the top's worst grid piece to 0.483 and the partition's to 0.153, and the largest tap current to 49.36 mA (201.4 mA a rail); every figure stays within its limit.
The drop, the taps and the current-density check of the release are measured on the activity without delays.

In the four-state runs every net stays unknown until the clock tree has settled, about 1.7 ns after the start, and the kit's register model goes unknown when its data changes while its clock is unknown, so much of the random start is lost.
At the start of the full-load window 24,874 nets are unknown and 239,223 changes (0.06% of all) go to an unknown value; idle starts with 407,257 unknown nets that never change, and partial load with 211,296 and 74,671 changes.
The analysis counts each change to or from an unknown value as half a transition.
The memories' models also report 96,379 hold checks in the full-load window and 11,708 in partial load against their built-in limit of 1 ns, since this run does not carry the timing simulation's changes to the memories' delays, and these make no unknown value.
For the same reason a memory's read delay follows whichever of its two clock pins, functional or test, is reached last, and the test clock's read arc, which the SDF lacks, stays at the model's 1 ns, so some memory outputs switch earlier than the typical corner's read delay (run record Timing simulation of the final netlist).
The delays shift events across the window's ends by at most a cycle in 1,728.
