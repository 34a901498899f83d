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
