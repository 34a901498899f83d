Release 1.0
===========

A release is one run of ``make release`` from an empty build folder on the release commit: ``make signoff`` (both levels to GDS, both sign-off runs with the record renewed, and the project's own checks), then both levels' sign-off at the release bars, which compare their figures with that record, then ``make handoff``.
Release 1.0 is not made yet.
The first run, on commit f99b1ac, passed every sign-off run but failed one of the project's own checks, so it released nothing.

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

The flat hold miss is traced in ``runs/btt_top_scan_en_hold.rst``: the top alone and the flat design take the port budgets from different reference registers, 0.17 ns apart at the fast corner, and ``scan_en`` into aclk registers had no margin for it.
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
     - as in the first run, hold paths in ``runs/btt_top_hold_paths.rst``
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
     - 862 rules in 3,661 s; two raw markers inside the partition, which the command does not count (``runs/btt_top_drc_extra.rst``)
   * - ``make handoff`` on the release runs
     - PASS
     - ``make handoff`` with ``PLANE_SIGNOFF`` and ``TOP_SIGNOFF`` set to the release runs, as ``make release`` does, on commit 5d35402: 27 files for the partition and 20 for the top, each manifest ``signed off`` with 0 inputs changed since its release run

Still to do for release 1.0: ``make release`` from an empty build folder on the release commit, and this record's row for it.
