Release 1.0
===========

A release is one run of ``make release`` from an empty build folder on the release commit: ``make signoff`` (both levels to GDS, both sign-off runs with the record renewed, and the project's own checks), then both levels' sign-off at the release bars, which compare their figures with that record, then ``make handoff``.
Release 1.0 is commit d7f9f1c.
Its run passed both sign-off runs, every one of the project's own checks, both levels' sign-off at the release bars and the hand-off.
An earlier run, on commit f99b1ac, passed every sign-off run but failed one of the project's own checks, so it released nothing; the sections after the release run record it and the fix.

Release run, commit d7f9f1c
---------------------------

The run used a fresh clone of commit d7f9f1c with a build folder that started empty, and the lock of the limits beside it, with ``make release THREADS=8``.
It took 8,373 s: ``make signoff`` 6,368 s, the release-bar runs about 900 s for the partition and 1,081 s for the top, one after the other, and the hand-off 24 s.
``make signoff`` ended with exit 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - ``signoff-plane``
     - PASS
     - ``SIGNOFF PASS btt_plane: 29 passed``, record renewed; setup +0.750 ns, hold +0.047 ns, 27.8 mW, drop 0.11%
   * - ``signoff-top``
     - PASS
     - ``SIGNOFF PASS btt_top: 30 passed``, record renewed; setup +0.877 ns, hold +0.053 ns, 146.2 mW, drop 0.81%
   * - ``check-floorplan``
     - PASS
     - every floorplan and scan target of both levels
   * - ``check-clock-tree-plane``
     - PASS
     - all three modes
   * - ``check-flat``
     - PASS
     - setup +0.668 ns (func, slow), hold +0.044 ns (func, fast), every mode and corner; clock trees of the top and flat in every mode
   * - ``hold-paths``
     - PASS
     - ten worst hold paths per mode, top and flat, fast corner
   * - ``check-scan``
     - PASS
     - 4 chains of 1051 in the partition and 8 of 2760 or 2761 at the top, 0 mismatches
   * - ``netlist-sim``
     - PASS
     - BIST 18 of 18 memories; reset check with 8 control outputs known, RTL and netlist, resets together and alone
   * - ``power-ratio``
     - PASS
     - idle 10.2% and partial load 21.4% of full load (119.37 mW of standard cells), no memory selected in idle
   * - ``ir-maps``
     - PASS
     - 1.131% (VDD) and 1.242% (VSS) at 1.25 times full load, both levels summed
   * - ``check-notch``
     - PASS
     - no shape of the block in the notch, abstract, DEF and GDS agree

The summary and the figures of the own checks are in ``runs/make_signoff.txt``.
The release-bar runs followed:

.. code-block:: text

   signoff run signoff/btt_plane.toml --out build/signoff/release/btt_plane -j 8 --release
   SIGNOFF PASS btt_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/btt_top.toml --out build/signoff/release/btt_top -j 8 --release
   SIGNOFF PASS btt_top: 31 passed; not applicable: frozen, rebuilt, faults

Both compared the lock, met the outline goals (die areas 1,658,862 and 11,473,497 um2) and matched the record of the run before them (``runs/signoff_btt_plane.txt``, ``runs/signoff_btt_top.txt``).
``make handoff`` then wrote ``build/handoff/btt_plane`` with 27 files and ``build/handoff/btt_top`` with 20, each manifest ``signed off`` against its release run with 0 inputs changed since it.

The layouts are those of the build checked step by step below: the final DEF and GDS of both levels have the same SHA-256 (top GDS ``c0e21d98103e``, top DEF ``9b1b8e2c306d``, partition GDS ``0cb33608ca37``), since the flow ran on the same inputs at the same thread count.
The results on that build therefore hold for the released GDS: the top's DRC with the deck's extra rules (PASS, run record Top, DRC with the deck's extra rules) and the stricter antenna check (PASS, run record Top antennas across the partitions' edges).

What the release run did not check, as its reports say:

- The DRC of both release-bar runs used the deck's main rules. The partition's extra rules passed in the sign-off run of ``make signoff`` (its DRC took 2,246 s), and the top's, which its configuration leaves out, passed in a run of their own on the same GDS.
- Density was not checked at either level. The block carries no metal or active fill, and a run of the kit's density deck on the same GDS finds it below the minimum on Activ and every metal and above no maximum (run record Top, density without fill), so the chip's fill must cover it.
- Inside each level, the kit's SRAMs are black boxes to DRC and LVS, and at the top the partition is a black box checked by its own run.
- The partition's RTL check rests 353 of its 13,851 compare points on 20,000 random cycles rather than a proof. Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the scan outputs out.
- Four mutants of the partition and three of the top survive, within the specification's counts (Verification, Surviving mutants).
- Power comes from activity without cell delays, so glitch power is left out.

First run, commit f99b1ac
-------------------------

The run used a fresh clone in a build folder that started empty, with 8 threads.
A start on commit 302aa83 stopped at its first sign-off run, after the partition's layout, because the sign-off command refuses ``--record`` together with ``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``); commit f99b1ac split ``make release`` into the three steps above, and the run began again from an empty folder.
``make signoff`` took 7,520 s and ended with exit 2:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - ``signoff-plane``
     - PASS
     - ``SIGNOFF PASS btt_plane: 28 passed``; setup +0.750 ns, hold +0.047 ns, 27.8 mW, drop 0.11%
   * - ``signoff-top``
     - PASS
     - ``SIGNOFF PASS btt_top: 29 passed``; setup +0.674 ns, hold +0.055 ns, 146.2 mW, drop 0.81%
   * - ``check-floorplan``
     - PASS
     - every floorplan and scan target of both levels
   * - ``check-clock-tree-plane``
     - PASS
     -
   * - ``check-flat``
     - FAIL
     - func, fast corner: hold -0.031 ns (TNS -0.101 ns) on four paths from ``scan_en``; every other mode and corner passed
   * - ``hold-paths``
     - FAIL
     - the same paths, in the flat func session
   * - ``check-scan``
     - PASS
     - 4 chains of 1051 in the partition and 8 of 2760 or 2761 at the top, 0 mismatches
   * - ``netlist-sim``
     - PASS
     - BIST 18 of 18 memories; reset check with 8 control outputs known, RTL and netlist
   * - ``power-ratio``
     - PASS
     - idle 10.2% and partial load 21.4% of full load (119.39 mW of standard cells), no memory selected in idle
   * - ``ir-maps``
     - PASS
     - 1.131% (VDD) and 1.242% (VSS) at 1.25 times full load, both levels summed
   * - ``check-notch``
     - PASS
     - no shape of the block in the notch, abstract, DEF and GDS agree

The sign-off runs in ``make signoff`` found no lock to compare, since the clone had none beside it; the release runs below had it.
While ``make signoff`` ran its own checks, both release runs were started by hand with the commands of ``make release``'s second step:

.. code-block:: text

   signoff run signoff/btt_plane.toml --out build/signoff/release/btt_plane -j 8 --release
   SIGNOFF PASS btt_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults      (1,034 s)
   signoff run signoff/btt_top.toml --out build/signoff/release/btt_top -j 8 --release
   SIGNOFF PASS btt_top: 31 passed; not applicable: frozen, rebuilt, faults               (1,537 s)

Both compared the lock, met the outline goals and matched the record; the top's DRC ran the deck's main rules, as a release run does above 10,000 cells.
``make handoff`` was not run, because a hand-off comes only from a build whose own checks pass.

The flat hold miss is traced in the run record Top, hold from scan_en in flat timing: the top alone and the flat design take the port budgets from different reference registers, 0.17 ns apart at the fast corner, and ``scan_en`` into aclk registers had no margin for it.
Commit 296405d moved ``scan_en``'s earliest arrival 0.2 ns ahead in the top's constraints.

The top on commit 296405d
-------------------------

The top was rebuilt from synthesis on commit 296405d in a second build folder, whose partition was built from the same content as in the first run (its GDS and DEF have the same checksums).
Each step was run by its own target or command, not by one ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - ``signoff run signoff/btt_top.toml --record``
     - PASS
     - ``SIGNOFF PASS btt_top: 29 passed``; setup +0.877 ns, hold +0.053 ns, 146.2 mW
   * - ``signoff run signoff/btt_top.toml --release``
     - PASS
     - ``SIGNOFF PASS btt_top: 31 passed``; lock compared, outline goal met, figures match the record (``runs/signoff_btt_top.txt``)
   * - partition at the release bars
     - PASS
     - the run of the first release above, on the same partition
   * - ``check-floorplan``, ``check-notch``, ``hold-paths``, ``check-scan``, ``netlist-sim``
     - PASS
     - as in the first run, hold paths in the run record Top and flat design, worst hold paths at the fast corner
   * - ``check-flat-timing``
     - PASS
     - setup +0.668 ns, hold +0.044 ns (func, fast), every mode and corner
   * - ``power-ratio``, ``ir-maps``
     - PASS
     - idle 10.2% and partial load 21.4% of full load (119.37 mW of standard cells); drop 1.131% (VDD) and 1.242% (VSS) at 1.25 times full load
   * - ``check-clock-tree-top``, ``check-clock-tree-flat``, ``check-clock-tree-plane``
     - PASS
     - flat, ``clk`` reaches its 22,042 sinks between 2.35 and 3.04 ns at the slow corner
   * - the top's DRC with the deck's extra rules (``signoff/btt_top_drc_extra.toml``, ``--only drc``)
     - PASS
     - 862 rules in 3,661 s; two raw markers inside the partition, which the command does not count (run record Top, DRC with the deck's extra rules)
   * - ``make handoff`` on the release runs
     - PASS
     - ``make handoff`` with ``PLANE_SIGNOFF`` and ``TOP_SIGNOFF`` set to the release runs, as ``make release`` does, on commit 5d35402: 27 files for the partition and 20 for the top, each manifest ``signed off`` with 0 inputs changed since its release run

The release run above repeated all of this from an empty build folder on commit d7f9f1c.
