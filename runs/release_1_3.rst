Release 1.3
===========

Release 1.3 is commit a8c9377.
Its design, constraints, flow and layouts are those of release 1.2, and the GDS of both levels is the same file.
It adds ``make check-em``, which holds the supply grid and every signal net of both levels to the kit's current-density limits (run record Electromigration of the supply grids and signal nets), to ``make signoff`` and so to ``make release`` and its gate, and hands off the check's reports.
The RTL and the testbench are those of release 1.2, and the testbench is the locked one.

The partition of release 1.3 is signed off.
Its top is not: it ends SIGNOFF OPEN on the density rules of the 800 um windows over the notch, and its release-bar run fails on exactly those rules, as in release 1.2.
Both rules' rows in ``signoff/pending`` were tried again in this run and still fail the same 61 windows, with a density report equal to release 1.2's.
Release 1.1 stays the last release signed off at both levels.

The run
-------

The run used a fresh clone of commit a8c9377 with a build folder that started empty, and the lock of the limits beside it, with ``make release THREADS=8``.
``make signoff`` built both levels, ran the partition's sign-off with the record renewed, and then side by side the top's sign-off run with the record renewed (6 threads), the top's release-bar run (6 threads), the top's extra-rule DRC (4 threads), the partition's release-bar run (4 threads) and, one after the other, the project's own checks.
``make check-density-windows`` and ``make check-em`` then read the sign-off runs, the gate read the reports of the three runs and the step summary, and ``make handoff`` built both levels' hand-off.
``make release`` ended with exit 0.

.. code-block:: text

   SIGNOFF PASS btt_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS btt_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN btt_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL btt_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The lines are, in order, the partition's sign-off run with the record renewed, the partition at the release bars, the top's sign-off run with the record renewed, and the top at the release bars.
The gate's output:

.. code-block:: text

   partition at the release bars: SIGNOFF PASS, failed: none
   top sign-off: SIGNOFF OPEN, failed: drc:rule/AFil.g2, drc:rule/M1Fil.h, drc:rule/M2Fil.h, drc:rule/M3Fil.h, drc:rule/M4Fil.h, drc:rule/M5Fil.h
   top at the release bars: SIGNOFF FAIL, failed: drc:rule/AFil.g2, drc:rule/M1Fil.h, drc:rule/M2Fil.h, drc:rule/M3Fil.h, drc:rule/M4Fil.h, drc:rule/M5Fil.h
   release gate passes

In both top runs ``drc`` passed 3 of its 9 items and failed the six listed rules and no more: rule/AFil.g2 in 12 windows, rule/M1Fil.h in 8, rule/M2Fil.h in 13, rule/M3Fil.h in 12, rule/M4Fil.h in 8 and rule/M5Fil.h in 8, all over the notch.
Every other check of both top runs passed, and the sign-off record's figures did not change.
Excerpts of the runs, the density table, the density-window check, the current-density check and the gate are in ``runs/signoff_release_1_3.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - layouts of both levels
     - built
     - GDS and DEF of the same SHA-256 as release 1.2's
   * - ``signoff-plane``, record renewed
     - PASS
     - setup +0.750 ns, hold +0.047 ns, 27.87 mW
   * - ``signoff-plane-release``
     - PASS
     - the release bars with density; DRC 1,628 s, LVS 1,483 s
   * - ``signoff-top``, record renewed
     - PASS (make step), SIGNOFF OPEN
     - setup +1.132 ns, hold +0.062 ns, 146.25 mW, cell area 537,282 um2; DRC 3,094 s, LVS 1,312 s
   * - ``signoff-top-bars``
     - FAIL (make step), judged by the gate
     - on the six listed rules only; DRC 3,084 s, LVS 1,180 s
   * - ``signoff-top-extra``
     - PASS
     - the deck's extra rules on the top's GDS, no marker, 2,272 s
   * - ``check-floorplan``, ``check-clock-tree-plane``
     - PASS
     - every floorplan and scan target of both levels; the partition's trees in all three modes
   * - ``check-flat``
     - PASS
     - setup +0.654 ns, hold +0.060 ns; offset -0.020 and -0.021 ns, spread 0.217 ns over 22,042 sinks, ``aclk`` +0.022 and -0.034 ns
   * - ``hold-paths``, ``port-margins``
     - PASS
     - smallest flat hold at a port +0.063 ns (``s_axi_araddr``)
   * - ``check-scan``
     - PASS
     - 4 chains of 1051 in the partition and 8 of 2760 or 2761 at the top, 0 mismatches
   * - ``netlist-sim``
     - PASS
     - BIST 18 of 18 memories; the reset check on RTL and netlist
   * - ``power-ratio``
     - PASS
     - idle 10.3% and partial load 21.5% of full load (120.14 mW of standard cells), no memory selected in idle
   * - ``ir-maps``
     - PASS
     - 1.133% (VDD) and 1.252% (VSS) at 1.25 times full load, both levels summed
   * - ``check-notch``
     - PASS
     - no shape of the block in the notch
   * - ``check-density-windows``
     - PASS
     - within the outline at least 29.25% (Metal2) and 35.90% (Activ); the neighbour's part of the worst windows needs at least 24.2% of Metal2, 21.1% to 23.7% of the other metals and 22.9% of Activ
   * - ``check-em``
     - PASS
     - below
   * - hand-off
     - built
     - ``build/handoff/btt_plane``, 28 files, signed off; ``build/handoff/btt_top``, 22 files, NOT signed off, with the six rules named as open items

``make check-em`` gave the same figures as its run on the layouts of release 1.2 (run record Electromigration of the supply grids and signal nets), at 1.25 times full load for the grids:

.. list-table::
   :header-rows: 1

   * - Part
     - Partition
     - Top
   * - Grid, worst wire piece
     - 0.148 (Metal1, 0.053 mA at 0.25 um)
     - 0.400 (TopMetal2, 25.6 mA at 4 um, the west tap beside ``u_plane2``)
   * - Grid, worst via per cut
     - 0.028 (Via1, 5 cuts)
     - 0.306 (TopVia2, 2 cuts, 5.98 mA)
   * - Grid pieces above 0.5 and above 1.0
     - 0 and 0
     - 0 and 0
   * - Tap or pin currents, each rail
     - 36 TopMetal1 pins, 32.08 mA, at most 1.60 mA a pin
     - 5 taps, 167.1 mA, at most 40.89 mA (``VSS``, west tap beside ``u_plane2``)
   * - Signal nets checked
     - 27,679 of 27,748
     - 27,992 of 28,014
   * - Worst signal net
     - 0.145 (``clknet_0__00258_``, one Via4 cut)
     - 0.322 (``clknet_0__00317_``, one Via4 cut)

The stricter antenna check ran after the release run, with ``make check-antenna`` on the run's top GDS at 2 threads: PASS, 31 rules, no marker, 1,574 s.

Duration
--------

The run took 5,039 s, from 08:37:10 to 10:01:09 UTC on the same day.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - layouts of both levels
     - 297
   * - partition's sign-off run
     - 1,486
   * - top's sign-off run, beside the rest
     - 3,100
   * - top's release-bar run, beside the rest
     - 3,094
   * - partition's release-bar run, beside the rest
     - 1,668
   * - top's extra-rule DRC, beside the rest
     - 2,277
   * - own checks, one after the other, beside the rest
     - 2,651
   * - density-window check
     - 4
   * - current-density check
     - 140
   * - gate and hand-off
     - 12

The top's density deck ran twice, once in each top run, side by side (2,296 and 2,284 s), and both wrote the same report as in release 1.2.
The run took 417 s longer than that of release 1.2: 140 s for the current-density check, and the rest in steps whose inputs did not change, the most (196 s) in the partition's sign-off run, whose time has varied between release runs (2,183 s in that of commit 8a5034c). The project's CI ran on the same machine during the run's first nine minutes.

GDS checksums
-------------

.. code-block:: text

   91032e14f19687c92115304c907039350b04b1b5c9d267d8bafe6939cea30378  btt_plane.gds
   6bb6af949f3a0f370c3d574c5292dae9ad812d8f37b9303fe743080db8653cea  btt_top.gds

Both are the SHA-256 of the hand-off's files, and equal those of release 1.2.

Against release 1.2
-------------------

No layout changed, so every figure of release 1.2 holds: partition SIGNOFF PASS at the release bars; top SIGNOFF OPEN with only the listed window rules over the notch failing; flat setup +0.654 ns and hold +0.060 ns; the flat tree's offsets -0.020 and -0.021 ns and spread 0.217 ns; ``aclk`` +0.022 and -0.034 ns; port hold +0.063 ns; idle 10.3% and partial load 21.5%; drops 1.133% and 1.252% at 1.25 times full load; die areas 1,658,862 and 11,473,497 um2; the global density minima, the partition's windows and the density-window check; BIST 18 of 18, scan with no mismatch, the reset check and the top's extra rules.
Nothing fell.

What the run did not check is as in release 1.2 (run record Release 1.2), and for the current densities as the run record Electromigration of the supply grids and signal nets lists it: modes other than full load, RMS and peak current of signal nets, the memories' own grids, and the limits' temperature basis against the chip's profile.
