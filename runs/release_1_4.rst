Release 1.4
===========

Release 1.4 is commit 936e6b9.
Its design, constraints and layouts are those of release 1.3, and the GDS of both levels is the same file.
It adds the timing simulation of the flat final netlist with SDF at the slow and fast corners (run record Timing simulation of the final netlist), power, drop and current density read with every driven net's activity from the testbench (run record Power ratios and drop maps), SDF in both hand-offs, and ``make check-cell-loads``, which fails on the partition's five inverters that drive nothing and stands open (run record Plane partition, cells that drive nothing).
The RTL and the testbench are those of release 1.3, and the testbench is the locked one.

The partition of release 1.4 is signed off.
Its top is not: it ends SIGNOFF OPEN on the density rules of the 800 um windows over the notch, and its release-bar run fails on exactly those rules, as in releases 1.2 and 1.3.
Release 1.1 stays the last release signed off at both levels.

The run
-------

The run used a fresh clone of commit 936e6b9 with a build folder that started empty, and the lock of the limits beside it, with ``make release THREADS=8``.
``make signoff`` built both levels and then ran the partition's sign-off with the record renewed and, beside it on the cores that it leaves free, ``make timing-sim-release``: the testbench's runs but ``workload``, ``settle`` and ``errors``, the reset check with every reset together, and scan shift, each at both corners.
Side by side then came the top's sign-off run with the record renewed (6 threads), the top's release-bar run (6 threads), the top's extra-rule DRC (4 threads), the partition's release-bar run (4 threads) and, one after the other, the project's own checks.
``make check-density-windows`` and ``make check-em`` then read the sign-off runs, the gate read the reports of the three runs and the step summary, and ``make handoff`` built both levels' hand-off.
``make release`` ended with exit 0.
A first start of the same run was stopped after 30 minutes, when its subset failed: the reset check and scan shift, run side by side, both wrote their shared copy of the SDF at once, and the shift found no file. Commit 936e6b9 makes the copies first.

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
   open: step check-cell-loads failed, a listed miss
   release gate passes

The failed items are the six window rules over the notch in both top runs, which ``signoff/pending`` lists with reasons that start with ``tool:``, and ``check-cell-loads``, which the gate takes as open because the ``Makefile`` lists it (``OPEN_STEPS``); a listed step that passed, or did not run, would fail the gate.
Every other step passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - layouts of both levels
     - built
     - GDS and DEF of the same SHA-256 as release 1.3's
   * - ``signoff-plane``, record renewed
     - PASS
     - as in release 1.3
   * - ``timing-sim-release``
     - PASS
     - 16 runs of the testbench, the reset check with all resets together and scan shift, each at both corners, every SDF entry applied, no timing check violated
   * - ``signoff-plane-release``
     - PASS
     - the release bars with density
   * - ``signoff-top``, record renewed
     - PASS (make step), SIGNOFF OPEN
     - as in release 1.3
   * - ``signoff-top-bars``
     - FAIL (make step), judged by the gate
     - on the six listed rules only
   * - ``signoff-top-extra``
     - PASS
     - no marker
   * - ``check-floorplan``, ``check-clock-tree-plane``, ``check-notch``
     - PASS
     - as in release 1.3
   * - ``check-flat``
     - PASS
     - setup +0.654 ns, hold +0.060 ns; offset -0.020 and -0.021 ns, spread 0.217 ns, ``aclk`` +0.022 and -0.034 ns
   * - ``hold-paths``, ``port-margins``
     - PASS
     - smallest flat hold at a port +0.063 ns
   * - ``check-scan``, ``netlist-sim``
     - PASS
     - 0 mismatches; BIST 18 of 18; the reset check on RTL and netlist
   * - ``power-ratio``
     - PASS
     - idle 10.2% and partial load 21.4% of full load (120.90 mW of standard cells), every driven net's activity from the dump (138,590 nets)
   * - ``ir-maps``
     - PASS
     - 1.141% (VDD) and 1.252% (VSS) at 1.25 times full load, both levels summed
   * - ``check-cell-loads``
     - FAIL, listed open
     - 5 inverters of the partition drive nothing; the top has none
   * - ``check-density-windows``
     - PASS
     - as in release 1.3, lowest within the outline 29.25% (Metal2) and 35.90% (Activ)
   * - ``check-em``
     - PASS
     - grid 0.148 (partition) and 0.402 (top, TopMetal2 at the west tap beside ``u_plane2``); signal nets 0.145 and 0.322; taps at most 41.11 mA, 168.0 mA a rail
   * - hand-off
     - built
     - ``build/handoff/btt_plane``, 30 files, signed off; ``build/handoff/btt_top``, 24 files, NOT signed off, with the six rules named as open items

The whole timing simulation ran once more on the release's own build after the run, with ``make timing-sim``, and is recorded in Timing simulation of the final netlist, below.

Duration
--------

The run took 7,323 s, from 14:51:20 to 16:13:23 UTC on the same day.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - layouts of both levels
     - 235
   * - partition's sign-off run
     - 1,119
   * - timing simulation's release subset, beside it
     - 1,066
   * - top's sign-off run, beside the rest
     - 3,392
   * - top's release-bar run, beside the rest
     - 3,411
   * - partition's release-bar run, beside the rest
     - 1,960
   * - top's extra-rule DRC, beside the rest
     - 2,601
   * - own checks, one after the other, beside the rest
     - 2,989
   * - density-window check
     - 2
   * - current-density check
     - 142
   * - gate and hand-off
     - 14

The run took 2,284 s longer than that of release 1.3.
The subset of the timing simulation ran within the partition's sign-off run, but the machine also carried other simulations of the timing set during most of the run, four to eight threads beside it, so the top's runs and the own checks ran slower than in release 1.3.

GDS checksums
-------------

.. code-block:: text

   91032e14f19687c92115304c907039350b04b1b5c9d267d8bafe6939cea30378  btt_plane.gds
   6bb6af949f3a0f370c3d574c5292dae9ad812d8f37b9303fe743080db8653cea  btt_top.gds

Both are the SHA-256 of the hand-off's files, and equal those of releases 1.2 and 1.3.

Against release 1.3
-------------------

No layout changed, so every figure of release 1.3 that does not depend on activity holds: partition SIGNOFF PASS at the release bars; top SIGNOFF OPEN with only the listed window rules over the notch failing; flat setup +0.654 ns and hold +0.060 ns; the flat tree's offsets and spread and ``aclk``'s alignment; port hold +0.063 ns; the density minima, the partition's windows and the density-window check; the outline goals; BIST, scan, the reset check and the top's extra rules.
The stricter antenna check reads the same GDS as in release 1.3, where it passed, and was not run again.

The figures that read activity changed with every net's activity from the dump, all within their limits:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Standard cells at full load
     - 120.14 mW
     - 120.90 mW
   * - Idle, partial load
     - 10.3%, 21.5%
     - 10.2%, 21.4%
   * - Drop at 1.25 times full load, VDD and VSS
     - 1.133%, 1.252%
     - 1.141%, 1.252%
   * - Grid current density, top
     - 0.400
     - 0.402
   * - Largest tap current, each rail
     - 40.89 mA, 167.1 mA
     - 41.11 mA, 168.0 mA

The partition's grid (0.148) and the worst signal nets (0.145 and 0.322) did not change.
