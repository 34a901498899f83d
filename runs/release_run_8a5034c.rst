Release run of commit 8a5034c
=============================

Commit 8a5034c fills both levels inside their outlines and runs the kit's density rules in both sign-off configurations (run record Fill of both levels).
The top also repairs setup to 0.8 ns, since its tree is rebuilt on the partition's filled views, and the flat checks read the top's extraction of the filled layout.
The RTL, the testbench, the constraints and every target are those of release 1.1.
``make release`` ran on it to see whether it could be release 1.2, and it could not: the top's release-bar run fails on the density rules of the windows over the notch, and that commit did not yet list them as open.
Release 1.1 stays the signed-off release.

The run
-------

The run used a fresh clone of commit 8a5034c with a build folder that started empty, and the lock of the limits beside it, with ``make release THREADS=8``.
``make signoff`` built both levels, ran the partition's sign-off with the record renewed, and then, side by side, the top's record run and release-bar run, the top's extra-rule DRC, the partition's release-bar run and the project's own checks.
A first try on commit c8bc1e5 was stopped when the partition's DRC found 0.6 um strips of fill under the minimum width of rule MFil.a1, and a second on a79733c when the sign-off command refused a top run that both renews the record and applies the release bars; commit 8a5034c separates the two.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - layouts of both levels
     - built
     - a second make call on them had nothing to do; the top's GDS and DEF have the same SHA-256 as those of the build checked step by step (``6bb6af949f3a``, ``04e6a2154bbe``), the partition's GDS too (``91032e14f196``)
   * - ``signoff-plane``, record renewed
     - PASS
     - ``SIGNOFF PASS btt_plane: 29 passed``; DRC with the extra rules and density 2,041 s, LVS 709 s; setup +0.750 ns, hold +0.047 ns, 27.87 mW, drop 0.11%
   * - ``signoff-plane-release``
     - PASS
     - ``SIGNOFF PASS btt_plane: 30 passed``, the release bars with density
   * - top's record run, every check but DRC and LVS
     - PASS
     - ``SIGNOFF PARTIAL btt_top (not signed off): 28 passed``, record renewed; setup +1.132 ns, hold +0.062 ns, 146.25 mW, drop 0.81%, cell area 537,282 um2
   * - top's release-bar run
     - FAIL
     - ``SIGNOFF FAIL btt_top (not signed off): 30 passed; failed: drc``; DRC 4,153 s, failed only on AFil.g2 (12 windows) and M1Fil.h to M5Fil.h (8 to 13 windows each), all over the notch; LVS 1,081 s
   * - ``signoff-top-extra``
     - PASS
     - 862 rules of the deck's extra rules, no marker, 2,782 s
   * - ``check-floorplan``, ``check-clock-tree-plane``
     - PASS
     - every floorplan and scan target of both levels; the partition's trees in all three modes
   * - ``check-flat``
     - PASS
     - setup +0.654 ns (func, slow), hold +0.060 ns (fast), every mode and corner; offset -0.020 and -0.021 ns, spread 0.217 ns, ``aclk`` +0.022 and -0.034 ns
   * - ``hold-paths``, ``port-margins``
     - PASS
     - smallest flat hold at a port +0.063 ns (``s_axi_araddr``)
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
     - not in this commit
     - run afterwards on this run's report from the next commit: PASS, lowest within the outline 29.25% (Metal2)

The stricter antenna check (``make check-antenna``) ran on the top's GDS of the build checked step by step, which is the same file, and found no marker in 37 minutes.

The run took 7,560 s: the layouts 446 s, the partition's sign-off run 2,183 s, then the top's record run 768 s and its release-bar run 4,163 s, beside which the own checks ended after 3,159 s.
The top's density deck took 3,298 s of its DRC's 4,153 s.
Release 1.1 took 8,590 s, with the top run twice, one after the other, and without density, so the release still fits well inside a working day's session.

What the run did not check, as its reports say:

- Inside each level, the kit's SRAMs are black boxes to DRC and LVS, and at the top the partition is a black box checked by its own run.
- Sign-off's extraction leaves the fill out, so its timing, power and drop are those of the layout without fill; the project's flat checks, power ratios and drop read the flow's extraction, which counts it.
- The power ratios come from netlists without the filler and decap cells, so the decap cells' leakage (0.110 mW in all) is added by hand.
- Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the scan outputs out, and power comes from activity without cell delays.

``make signoff`` ended with exit 2 on the top's release-bar run, so ``make release`` built no hand-off.
The next commit lists the two rules in ``signoff/pending`` with reasons that start with ``tool:`` and adds ``make check-density-windows``, which ``make signoff`` runs last.
With those rows the top's verdict on the same results would be SIGNOFF OPEN, which the release bars refuse, so release 1.2 is not cut; no sign-off run was repeated with the rows in place.
