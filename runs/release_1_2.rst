Release 1.2
===========

Release 1.2 is commit cbeb9f8, the first release from the filled layouts.
Its design, constraints and flow are those of commit 8a5034c, which filled both levels inside their outlines and runs the kit's density rules in both sign-off configurations (run record Fill of both levels).
The commits after 8a5034c list the top's density rules of the 800 um windows over the notch in ``signoff/pending``, add ``make check-density-windows`` in their place, give ``make release`` a gate that reads the runs' reports, let the top's hand-off be built from a run that is open only on listed items, and add the study of the fill in the flow's extraction (run record Fill in the flow's extraction).
The RTL and the testbench are those of release 1.1, and the testbench is the locked one.

The partition of release 1.2 is signed off.
Its top is not: it ends SIGNOFF OPEN on the window rules over the notch, which no content of the block can meet (run record Fill of both levels), and its release-bar run fails on exactly those rules.
Release 1.1 stays the last release signed off at both levels.

The run
-------

The run used a fresh clone of commit cbeb9f8 with a build folder that started empty, and the lock of the limits beside it, with ``make release THREADS=8``.
``make signoff`` built both levels, ran the partition's sign-off with the record renewed, and then side by side the top's sign-off run with the record renewed (6 threads), the top's release-bar run (6 threads), the top's extra-rule DRC (4 threads), the partition's release-bar run (4 threads) and, one after the other, the project's own checks.
``make check-density-windows`` then read the top's sign-off run, the gate read the reports of the three runs, and ``make handoff`` built both levels' hand-off.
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

In both top runs ``drc`` passed 3 of its 9 items and failed the other six, which are the listed rules and no more: rule/AFil.g2 in 12 windows, rule/M1Fil.h in 8, rule/M2Fil.h in 13, rule/M3Fil.h in 12, rule/M4Fil.h in 8 and rule/M5Fil.h in 8, all over the notch.
Every other check of both top runs passed.
Excerpts of the four runs, the extra-rule DRC, the top's density table and the gate are in ``runs/signoff_release_1_2.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - layouts of both levels
     - built
     - a second make call on them had nothing to do; the GDS and DEF have the same SHA-256 as those of commit 8a5034c's release run (top GDS ``6bb6af949f3a``, top DEF ``04e6a2154bbe``, partition GDS ``91032e14f196``)
   * - ``signoff-plane``, record renewed
     - PASS
     - ``SIGNOFF PASS btt_plane: 29 passed``; setup +0.750 ns, hold +0.047 ns, 27.87 mW, drop 0.11%; DRC with the extra rules and density
   * - ``signoff-plane-release``
     - PASS
     - ``SIGNOFF PASS btt_plane: 30 passed``, the release bars with density; DRC 1,539 s, LVS 1,156 s
   * - ``signoff-top``, record renewed
     - PASS (make step), SIGNOFF OPEN
     - ``SIGNOFF OPEN btt_top (not signed off): 29 passed; open: drc``; setup +1.132 ns, hold +0.062 ns, 146.25 mW, drop 0.81%, cell area 537,282 um2; DRC 2,999 s, LVS 1,082 s
   * - ``signoff-top-bars``
     - FAIL (make step), judged by the gate
     - ``SIGNOFF FAIL btt_top (not signed off): 30 passed; failed: drc``, on the six listed rules only; DRC 3,032 s, LVS 1,084 s; the record matched (19 of 19 figures)
   * - ``signoff-top-extra``
     - PASS
     - the deck's extra rules on the top's GDS, no marker, 2,235 s
   * - ``check-floorplan``, ``check-clock-tree-plane``
     - PASS
     - every floorplan and scan target of both levels; the partition's trees in all three modes
   * - ``check-flat``
     - PASS
     - setup +0.654 ns (func, slow), hold +0.060 ns (fast), every mode and corner; offset -0.020 and -0.021 ns, spread 0.217 ns over 22,042 sinks, ``aclk`` +0.022 and -0.034 ns
   * - ``hold-paths``, ``port-margins``
     - PASS
     - smallest flat hold at a port +0.063 ns (``s_axi_araddr[8]``)
   * - ``check-scan``
     - PASS
     - 4 chains of 1051 in the partition and 8 of 2760 or 2761 at the top, 0 mismatches
   * - ``netlist-sim``
     - PASS
     - BIST 18 of 18 memories; reset check with 8 control outputs known, RTL and netlist, resets together and alone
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
     - on the top's sign-off run; table below
   * - hand-off
     - built
     - ``build/handoff/btt_plane``, 27 files, ``btt_plane signed off``; ``build/handoff/btt_top``, 20 files, ``btt_top NOT signed off: built from an open sign-off run, open items drc:rule/AFil.g2, ... drc:rule/M5Fil.h``

``make check-density-windows`` gave, for the worst flagged window of each rule, its density within the outline by the deck's own figures, and what the neighbour's part of the window needs for the whole window to meet the rule's 25%:

.. list-table::
   :header-rows: 1

   * - Rule
     - Flagged windows
     - Lowest within the outline
     - Outline's part of that window
     - Least that the neighbour's 539,904 um2 need
   * - AFil.g2 (Activ)
     - 12
     - 35.90%
     - 420,096 um2
     - 22.9%
   * - M1Fil.h
     - 8
     - 37.80%
     - 100,096 um2
     - 22.6%
   * - M2Fil.h
     - 13
     - 29.25%
     - 100,096 um2
     - 24.2%
   * - M3Fil.h
     - 12
     - 32.06%
     - 100,096 um2
     - 23.7%
   * - M4Fil.h
     - 8
     - 37.46%
     - 292,734 um2
     - 21.6%
   * - M5Fil.h
     - 8
     - 43.43%
     - 292,734 um2
     - 21.1%

The needed figure comes from the window where the neighbour's part must bring the most, which is not always the window of the lowest figure within the outline.
These are minimums: the neighbour's block may bring more, up to the rule's maximum.

The stricter antenna check ran after the release run, with ``scripts/antenna_strict.py`` on the run's top GDS at 2 threads, beside the release run's last steps: PASS, 31 rules, no marker, 1,377 s.

Duration
--------

The run took 4,622 s, from 05:31:46 to 06:48:48 UTC on the same day.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - layouts of both levels
     - 279
   * - partition's sign-off run
     - 1,290
   * - top's sign-off run, beside the rest
     - 3,005
   * - top's release-bar run, beside the rest
     - 3,040
   * - partition's release-bar run, beside the rest
     - 1,590
   * - top's extra-rule DRC, beside the rest
     - 2,240
   * - own checks, one after the other, beside the rest
     - 2,582
   * - density-window check, gate and hand-off
     - 13

The top's density deck ran twice, once in each top run, side by side: 2,283 s in the sign-off run and 2,291 s in the release-bar run, which wrote the same report.
That is as few as the sign-off command allows for the two verdicts that the release needs: it refuses a run that both renews the record and applies the release bars, at the release bars it gives FAIL where the other run gives OPEN, and a run that leaves DRC out gives a partial verdict, so the top's sign-off verdict and its release-bar verdict each need a run of their own with DRC.
Side by side, the two decks ran at the same time, so the run's duration holds one deck's time and not two.
The partition's sign-off run was quicker than in commit 8a5034c's release run (1,290 s against 2,183 s) with the same inputs and settings; the cause was not looked into.
The run of commit 8a5034c took 7,560 s and that of release 1.1 8,590 s, so the release fits well inside a working day.

GDS checksums
-------------

.. code-block:: text

   91032e14f19687c92115304c907039350b04b1b5c9d267d8bafe6939cea30378  btt_plane.gds
   6bb6af949f3a0f370c3d574c5292dae9ad812d8f37b9303fe743080db8653cea  btt_top.gds

Both are the SHA-256 of the hand-off's files, and equal those of the layouts of commit 8a5034c.

Against the filled layout of commit 8a5034c
-------------------------------------------

Every figure of the release run of commit 8a5034c holds, since the layouts are the same files: flat setup +0.654 ns (at least +0.60 ns) and hold +0.060 ns (at least +0.05 ns), the flat tree's offsets -0.020 and -0.021 ns and spread 0.217 ns, ``aclk`` +0.022 and -0.034 ns, port hold +0.063 ns, idle 10.3% and partial load 21.5%, drops 1.133% and 1.252% at 1.25 times full load, die areas 1,658,862 and 11,473,497 um2, BIST 18 of 18, scan with no mismatch, the reset check, the stricter antenna check and the top's extra rules.
Nothing fell.

What the run did not check, as its reports say:

- The top's DRC in both top runs used the deck's main rules; its extra rules ran in a run of their own on the same GDS, which the sign-off verdicts do not include.
- Inside each level, the kit's SRAMs are black boxes to DRC and LVS, and at the top the partition is a black box checked by its own run.
- Sign-off's extraction leaves the fill out, so its timing, power and drop are those of the layout without fill; the project's flat checks, power ratios and drop read the flow's extraction, which counts the fill as capacitance to ground at less than grounded shapes would add (run record Fill in the flow's extraction).
- The power ratios come from netlists without the filler and decap cells, so the decap cells' leakage (0.110 mW in all) is left out of them.
- The density windows that straddle the notch are held to their minimums within the outline only; no run of the kit's deck on a whole chip with the neighbour's block in the notch has been made.
- Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the scan outputs out, and power comes from activity without cell delays.

Rebuilding releases 1.1 and 1.0
-------------------------------

Each release is rebuilt from its own commit, in a fresh clone checked out at that commit with an empty build folder, by ``make release THREADS=8``: 67e3fe6 for release 1.1 (about 2.4 hours) and d7f9f1c for release 1.0 (about 2.3 hours).
The make files of later commits run the release differently, so a later commit does not rebuild them.
