Release 1.1
===========

Release 1.1 is commit 67e3fe6.
It differs from release 1.0 (commit d7f9f1c) in the top's flow and constraints: the tree stage and the repair round balance the top's ``clk`` tree against the partitions' registers and ``aclk`` against ``clk``, hold is repaired on the extracted layout instead of at global route, and ``scan_en`` no longer arrives 0.2 ns early (run record Top and flat design, balance of the clk tree).
The RTL, the testbench, the partition's flow and the partition's layout are those of release 1.0.
The project's own checks gained the balance and spread limits of the flat tree and the port margins, both run by ``make signoff``.

Release run, commit 67e3fe6
---------------------------

The run used a fresh clone of commit 67e3fe6 with a build folder that started empty, and the lock of the limits beside it, with ``make release THREADS=8``.
It took 8,590 s: ``make signoff`` 6,642 s, the release-bar runs 974 s for the partition and 953 s for the top, one after the other, and the hand-off 21 s.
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
     - ``SIGNOFF PASS btt_top: 30 passed``, record renewed; setup +1.033 ns, hold +0.061 ns, 147.4 mW, drop 0.85%
   * - ``check-floorplan``
     - PASS
     - every floorplan and scan target of both levels
   * - ``check-clock-tree-plane``
     - PASS
     - all three modes
   * - ``check-flat``
     - PASS
     - setup +0.668 ns (func, slow), hold +0.051 ns (fast), every mode and corner; offset +0.001 and -0.033 ns, spread 0.240 ns, ``aclk`` -0.004 and -0.039 ns
   * - ``hold-paths``
     - PASS
     - ten worst hold paths per mode, top and flat, fast corner
   * - ``port-margins``
     - PASS
     - every port alone and flat; smallest flat hold +0.063 ns (``s_axi_araddr``)
   * - ``check-scan``
     - PASS
     - 4 chains of 1051 in the partition and 8 of 2760 or 2761 at the top, 0 mismatches
   * - ``netlist-sim``
     - PASS
     - BIST 18 of 18 memories; reset check with 8 control outputs known, RTL and netlist, resets together and alone
   * - ``power-ratio``
     - PASS
     - idle 10.1% and partial load 21.6% of full load (120.56 mW of standard cells), no memory selected in idle
   * - ``ir-maps``
     - PASS
     - 1.181% (VDD) and 1.292% (VSS) at 1.25 times full load, both levels summed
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

Both compared the lock, met the outline goals (die areas 1,658,862 and 11,473,497 um2) and matched the record of the run before them (``runs/signoff.csv``, ``runs/signoff_btt_plane.txt``, ``runs/signoff_btt_top.txt``).
``make handoff`` then wrote ``build/handoff/btt_plane`` with 27 files and ``build/handoff/btt_top`` with 20, each manifest ``signed off`` against its release run.

The final layouts have the same SHA-256 as those of the build checked step by step on the same commit (top GDS ``36020b2fb0ab``, top DEF ``a974c1d9a7d4``), and the partition's GDS is release 1.0's (``0cb33608ca37``), since the flow ran on the same inputs at the same thread count.
The results on that build therefore hold for the released GDS: the top's DRC with the deck's extra rules (PASS, 862 rules, run record Top, DRC with the deck's extra rules) and the stricter antenna check (PASS, run record Top antennas across the partitions' edges).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Top setup and hold, sign-off
     - +0.877 and +0.053 ns
     - +1.033 and +0.061 ns
   * - Flat setup and hold
     - +0.668 and +0.044 ns
     - +0.668 and +0.051 ns
   * - Flat offset of the partitions' registers, slow and fast
     - +0.431 and +0.155 ns
     - +0.001 and -0.033 ns
   * - Flat spread of ``clk``, slow
     - 0.690 ns
     - 0.240 ns
   * - Hold buffers of the top
     - 1,459
     - 772
   * - Clock buffers of the top (``clk``, ``aclk``, ``tck``)
     - 991
     - 1,135
   * - Top's placed cells and cell area
     - 27,904 and 544,396 um2
     - 27,421 and 537,685 um2
   * - Top's power at sign-off, of it clock power
     - 146.21 and 8.44 mW
     - 147.36 and 9.77 mW
   * - Top level's power at full load with its memories (flat, typical)
     - 38.01 mW
     - 39.20 mW
   * - Standard cells at full load, whole block
     - 119.37 mW
     - 120.56 mW
   * - Idle and partial load against full load
     - 10.2% and 21.4%
     - 10.1% and 21.6%
   * - Drop of the top at sign-off
     - 0.81%
     - 0.85%
   * - Drop at 1.25 times full load, both levels
     - 1.131% and 1.242%
     - 1.181% and 1.292%
   * - Top's die area (outline goal at most 11,700,000 um2)
     - 11,473,497 um2
     - 11,473,497 um2

Four figures fall, all within their limits, and one cause sets them.
The 143 clock buffers that the balance adds to ``clk`` (14 stages ahead of the partitions' pins and 129 behind early leaves) switch on every edge, so the top's clock power rises by 1.33 mW, the whole block's standard-cell power at full load by 1.19 mW (1.0%), the drops by 0.04 to 0.05 points, and the partial-load ratio by 0.2 points, since partial load keeps every clock running.
On the same routed layout without the leaf buffers the spread was 0.259 ns, within its limit, and the offsets +0.027 and -0.021 ns, so on this layout the leaf buffers gained 0.019 ns of spread and 29 hold buffers for about 1 mW.
A leaf step that acts only where the spread needs it is left open.
The worst slew on the flat tree rose from 0.337 to 0.359 ns on the same pin, as the balance record explains.

What the release run did not check, as its reports say:

- The DRC of both release-bar runs used the deck's main rules. The partition's extra rules passed in the sign-off run of ``make signoff``, and the top's, which its configuration leaves out, passed in a run of their own on the same GDS.
- Density was not checked at either level, and the block still carries no fill (run record Top, density without fill).
- Inside each level, the kit's SRAMs are black boxes to DRC and LVS, and at the top the partition is a black box checked by its own run.
- Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the scan outputs out.
- Power comes from activity without cell delays, so glitch power is left out.
- The balance limits are checked in func mode, and the shift and bist modes use the same trees.
- ``aclk``'s alignment holds on this layout, but the tree stage repeated from the placed top of commit 3c9c37d missed it by 0.008 ns (run record Top and flat design, balance of the clk tree).

Rebuilding release 1.0
----------------------

Release 1.0 is rebuilt from its own commit: a fresh clone checked out at d7f9f1c, with an empty build folder, and ``make release THREADS=8`` (about 2.3 hours).
Its flow has no balance step and its checks no balance limits, so its layout is the one described in the run record Release 1.0.
