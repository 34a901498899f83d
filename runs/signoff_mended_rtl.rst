Sign-off of the mended RTL
==========================

The RTL mended for five defects (run record RTL defects found in verification) reached new layouts of both levels (run record Layouts of the mended RTL), on which every step of a release ran, by ``make release THREADS=8`` in a fresh clone with an empty build folder and the lock of the limits beside it.
No release number was given to the result.

The runs
--------

A first run, on commit 24c7f0e (00:31 to 02:16 UTC), built layouts with the same GDS as the flow's own runs and passed the partition, but the top's sign-off failed its electrical check on the port ``trst_n``, whose buffer the repair after the tree had taken off (run record Layouts of the mended RTL).
Commit f75c9a6 keeps the port buffers, and a second run on it, from 02:34:51 to 04:21:52 UTC (6,421 s), is the run of record:

.. code-block:: text

   SIGNOFF PASS btt_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS btt_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN btt_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL btt_top (not signed off): 29 passed; failed: drc, record; not applicable: frozen, rebuilt, faults

The lines are the partition's sign-off run with the record renewed, the partition at the release bars, the top's sign-off run with the record renewed, and the top at the release bars.
Two steps failed besides the listed ones, and the gate failed:

- ``signoff-top-bars`` failed its record check on four figures, besides the listed window rules:

  .. code-block:: text

     fail bench_flag_latency_cycles: 32, recorded as 33 (within 0.66)
     fail excepted_endpoints: 512, recorded as 450 (within 0.02)
     fail setup_slack_ns: 0.88576, recorded as 1.1317 (within 0.167)
     fail wire_length_um: 2.1096e+06, recorded as 2.1602e+06 (within 4.32e+04)

  The release ran the top's release-bar run beside its sign-off run, which renews the record, so the bars compared the new layout with release 1.4's record. With the layouts of releases 1.2 to 1.4 unchanged the two agreed. Commit d294025 runs the two one after the other.
- ``timing-sim-release`` failed at the slow corner in every run on one recovery check, ``u_tap_clk_rst_sync.stage[1]`` short by 21 ps, where ``trst_n`` releases both stages of the new synchronizer on ``clk`` at once. That stage's data is the reset value then, so its release can only keep it low; commit 92886a2 lists every synchronizer pin that takes data from outside its wrapper, which adds the second stages' reset pins of both TAP reset synchronizers, and zeroes their checks as it does for the first stages (36 checks on 11 pins, against 30 on 8).

The gate read the sign-off reports and the step summary and failed on both.
After the run, on the same build folder:

- ``make timing-sim-release`` ran again from a clone of commit 92886a2, from 03:54 to 04:23 UTC (1,724 s): the 16 runs of the testbench, the reset check with every reset together and scan shift pass at both corners, every SDF entry applied, no timing check violated.
- ``make signoff-top-bars`` ran again in the clone of commit f75c9a6, after the top's sign-off run had renewed its record, from 04:21 to 05:24 UTC on 10 cores: ``SIGNOFF FAIL btt_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults``, with the record check at 19 of 19 and only the six listed window rules failed, as at release 1.4.
- The gate then read the three sign-off reports and a copy of the step summary with those two steps' results in place of the first ones (``build/signoff_summary_rerun.txt``), and ``make handoff`` built both hand-offs:

  .. code-block:: text

     partition at the release bars: SIGNOFF PASS, failed: none
     top sign-off: SIGNOFF OPEN, failed: drc:rule/AFil.g2, drc:rule/M1Fil.h, drc:rule/M2Fil.h, drc:rule/M3Fil.h, drc:rule/M4Fil.h, drc:rule/M5Fil.h
     top at the release bars: SIGNOFF FAIL, failed: drc:rule/AFil.g2, drc:rule/M1Fil.h, drc:rule/M2Fil.h, drc:rule/M3Fil.h, drc:rule/M4Fil.h, drc:rule/M5Fil.h
     open: step check-cell-loads failed, a listed miss
     release gate passes
     build/handoff/btt_plane/manifest.txt: btt_plane signed off, 30 files
     build/handoff/btt_top/manifest.txt: btt_top NOT signed off: built from an open sign-off run, open items drc:rule/AFil.g2, ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - layouts of both levels
     - built
     - the same GDS as the flow's fourth run in the working build (partition ``c9e3992b…``, top ``bd5e1511…``)
   * - ``signoff-plane``, record renewed
     - PASS
     - setup +0.772 ns, hold +0.126 ns; drop 0.07%; lines 97.9%, branches 96.6%; mutants 27 of 30 and 19 of 20 by the design's own bench
   * - ``signoff-plane-release``
     - PASS
     - the release bars with density
   * - ``signoff-top``, record renewed
     - PASS (make step), SIGNOFF OPEN
     - setup +0.886 ns, hold +0.070 ns; drop 0.81%; lines 98.5%, branches 96.6%; mutants 27 of 30 and 18 of 20 by the design's own bench
   * - ``signoff-top-bars``
     - FAIL, judged by the gate
     - beside the sign-off run the six listed rules and the record; repeated after the record, the six listed rules only
   * - ``signoff-top-extra``
     - PASS
     - no marker
   * - ``check-floorplan``, ``check-clock-tree-plane``, ``check-notch``
     - PASS
     -
   * - ``check-flat``
     - PASS
     - setup +0.680 ns, hold +0.070 ns; offset +0.034 and -0.019 ns, spread 0.279 ns, ``aclk`` +0.034 and -0.014 ns
   * - ``hold-paths``, ``port-margins``
     - PASS
     - smallest flat hold at a port +0.081 ns (``s_axi_wdata``)
   * - ``check-scan``, ``netlist-sim``
     - PASS
     - 0 mismatches in 4 chains of 1052 or 1053 and 8 of 2763 to 2765; BIST 18 of 18; the reset check on RTL and netlist
   * - ``power-ratio``
     - PASS
     - idle 10.2% and partial load 21.5% of full load (122.49 mW of standard cells, 162.88 mW in all), every driven net's activity from the dump (143,178 nets)
   * - ``ir-maps``
     - PASS
     - 1.160% (VDD) and 1.203% (VSS) at 1.25 times full load, both levels summed
   * - ``check-cell-loads``
     - FAIL, listed open
     - 1 inverter of the partition drives nothing (``_18653_``); the top has none
   * - ``bench-extra``
     - PASS
     - the six runs of the case benches at that commit
   * - ``check-density-windows``
     - PASS
     - lowest within the outline 28.93% (Metal2) and 35.83% (Activ)
   * - ``check-em``
     - PASS
     - grid 0.138 (partition, Metal1) and 0.404 (top, TopMetal2 at the west tap beside ``u_plane2``); signal nets 0.144 and 0.246; taps at most 41.10 mA, 169.7 mA a rail
   * - ``timing-sim-release``
     - FAIL, then PASS after commit 92886a2
     - see above

The mutants of the top, drawn from the same RTL text, were run once more with the case bench's ``counter_clears`` run added (commit 9c1fdc1), in a run of that check alone (471 s): the mutant that makes a write to plane 0's counter clear plane 1's is caught by ``btt_top_cases_tb +test=counter_clears``, and the other four survivors remain, as Verification (Surviving mutants) lists them; by the design's own bench alone, which binds at a release, the counts stay 27 of 30 and 18 of 20.

GDS checksums
-------------

.. code-block:: text

   c9e3992b78c6554159d16589d4eff7363f10c861c31a4b78efeba60f0402e15c  btt_plane 6_final.gds
   bd5e151177faa539425ca853402783e0250227ca9d00f2e70e38d09c649ded9e  btt_top 6_final.gds

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Commit f75c9a6
   * - Partition setup and hold, sign-off
     - +0.750 and +0.047 ns
     - +0.772 and +0.126 ns
   * - Top setup and hold, sign-off
     - +1.132 and +0.062 ns
     - +0.886 and +0.070 ns
   * - Flat setup and hold
     - +0.654 and +0.060 ns
     - +0.680 and +0.070 ns
   * - Flat tree: offsets, spread, ``aclk``
     - -0.020 and -0.021 ns, 0.217 ns, +0.022 and -0.034 ns
     - +0.034 and -0.019 ns, 0.279 ns, +0.034 and -0.014 ns
   * - Smallest flat port hold
     - +0.063 ns
     - +0.081 ns
   * - Flag latency
     - 33 cycles
     - 32 cycles
   * - Idle, partial load, full load of standard cells
     - 10.2%, 21.4%, 120.90 mW
     - 10.2%, 21.5%, 122.49 mW
   * - Drop at 1.25 times full load, VDD and VSS
     - 1.141%, 1.252%
     - 1.160%, 1.203%
   * - Grid current density, partition and top; signal nets
     - 0.148, 0.402; 0.145, 0.322
     - 0.138, 0.404; 0.144, 0.246
   * - Top die area, cell area
     - 11,473,497 um2, 537,282 um2
     - 11,474,913 um2, 545,312 um2
   * - Logic cells, partition and top
     - 21,826 and 20,281
     - 21,848 and 20,293
   * - Cells that drive nothing
     - 5 (partition)
     - 1 (partition)

The rest of the timing simulation's set ran in the working build, whose layouts have the same GDS, with the synchronizer list of commit 92886a2: ``workload``, ``settle`` and ``errors`` pass at both corners (559, 339 and 353 s at the slow corner on 2 threads each), and the reset check with each of ``rst_n``, ``aresetn`` and ``trst_n`` alone passes at both corners.
Not run on these layouts: the scan capture of the timing simulation, the stricter antenna check (``make check-antenna``) and the timed power with the typical corner's SDF (``make power-ratio-timed``).
