Top, hold from scan_en in flat timing
=====================================

The release candidate on commit f99b1ac passed both levels' sign-off, at the release bars too, but ``make check-flat-timing`` in the same ``make signoff`` run failed on hold in the func mode at the fast corner:

.. code-block:: text

   mode   corner   setup      tns     hold      tns  plane setup  plane hold  top setup  top hold
   func   fast    +2.602    0.000   -0.031   -0.101       +3.043      +0.051     +2.602    -0.031
   FAIL flat_timing: func fast did not pass

Four endpoints missed, all from the port ``scan_en`` to the scan enables (``SCE``) of aclk registers in the AXI slave: ``u_axi.growth_ratio[14]`` (-0.031 ns), ``[12]`` (-0.028 ns), ``[13]`` and ``[8]`` (-0.021 ns each).
``make hold-paths`` failed on the same paths.
The shift and bist modes and every other endpoint passed.

Cause
-----

The port budgets count from a reference register at the mean clock arrival of the level's registers (``at_mean_arrival clk``).
At the top alone the partitions are timing views, so the mean is that of the top's own registers, 1.152 ns at the fast corner.
Flat, the partitions' registers count too, and the reference became ``u_plane3/u_queue.g_entry[32].stored[36]``, whose early arrival is 0.985 ns.
``scan_en`` therefore launched 0.17 ns earlier flat than in the top's own timing and repair, while its capture at the aclk registers carries the 0.150 ns of inter-clock uncertainty between ``clk`` and ``aclk``.

.. code-block:: text

   0.985   u_plane3/u_queue.g_entry[32].stored[36]$_DFF_P_/CLK   (reference of the input delay)
   1.181 v u_axi.growth_ratio[14]$_DFFE_PP_/SCE                  data arrival
   1.162 ^ u_axi.growth_ratio[14]$_DFFE_PP_/CLK                  aclk
   1.312   inter-clock uncertainty 0.150
   1.213   library hold time -0.099
          slack -0.031

The other inputs on the same reference (samples, ``res_ready``) are captured by ``clk`` registers, whose own arrival moves with the reference's, and the AXI inputs count from an aclk register, so only ``scan_en`` into aclk registers was exposed.

Fix
---

A first attempt raised the top's hold margin from 0.05 to 0.15 ns.
In the top's own timing these paths had far more than 0.15 ns of slack, so repair did not touch them; the attempt was dropped before its flat run finished, and the margin stays at 0.05 ns.

The top's constraints now take ``scan_en``'s earliest arrival 0.2 ns ahead of the reference (``set_input_delay -min -0.2``), which covers the 0.17 ns between the two means.
The specification's budget for the port is 0.0 ns at least, which a lower minimum only tightens.
The top's repair then delays those paths in its own timing, and the top was rebuilt from synthesis on commit 296405d (the partition unchanged).

.. list-table::
   :header-rows: 1

   * - Flat, fast corner, hold (ns)
     - Commit f99b1ac
     - Commit 296405d
   * - func
     - -0.031 (TNS -0.101)
     - +0.044
   * - shift
     - +0.051
     - +0.051
   * - bist
     - +0.051
     - +0.051

Setup is unchanged in character: +0.651 ns flat at the top before and +0.819 ns after, and the partition's +0.668 ns in both.
The rebuilt top's own sign-off, its release run and the project's checks on it are in ``runs/release_1_0.rst``.
