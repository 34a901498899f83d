Layouts of the mended RTL
=========================

The mended RTL (run record RTL defects found in verification) reached the layout by a new run of the whole flow at both levels, since the partition gained two pins and both levels' logic changed.
The first run went from synthesis to GDS at both levels in about six minutes at eight threads, and each later one from the stage that changed; each was judged by the flow's own timing and ``make check-flat``.

First run
---------

With the flow of release 1.4 unchanged, two of the flat limits were missed:

.. code-block:: text

   func   slow    +0.507    0.000   +0.216    0.000       +0.507      +0.216     +1.025    +0.234
   FAIL align fast: aclk registers 1.327 ns, clk registers 1.386 ns, offset -0.059 ns, limit 0.050 ns

The worst flat setup path runs in ``u_plane1`` from ``u_engine.u_rotate.sine_minus_cosine[1]`` to ``u_engine.u_rotate.im_low[35]``, a path of the rotation's multiplier whose logic did not change.
The partition repairs setup to 0.05 ns only, and its global route had put this layout at +0.78 ns, but the routed wires took 0.25 ns from that estimate, where the layout of release 1.4 lost 0.17 ns.
The plan keeps 0.6 ns of flat setup on the filled layout (Plan, Timing margins).

The ``aclk`` chain ahead of the ``aclk`` tree matched the ``clk`` registers at the slow corner (+0.026 ns) but left ``aclk`` 0.059 ns early at the fast corner.
Chain buffers of ``sg13g2_buf_4`` slow by about 2.2 times from the fast to the slow corner, and the ``clk`` tree, with its long wires, by about 2.1 times.
Over the 2.8 ns of the chain that left 0.085 ns between the two corners' offsets, and the trim on the routed layout, which adds or takes off whole stages of about 0.1 ns at the slow corner and 0.045 ns at the fast one, and the resizing after it brought the worse corner only to 1.19 times the limit.

Fixes
-----

- The partition's ECO stage repairs setup on the extracted wires to 0.7 ns (``routed_setup_margin`` in ``flow/plane/route_settings.tcl``), so that the routed loss no longer reaches the flat figure; it changed 893 cells and routed 125 nets again, and left setup +0.703 ns and hold +0.126 ns in the partition's own timing.
- The ``aclk`` chain uses ``sg13g2_buf_8`` (``clock_align_buffer`` in ``flow/top/route_settings.tcl``), which at the light load of a chain stage slows by about 1.85 times between the corners, so the chain's ratio comes nearer the tree's and the trim can meet both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition after routing, setup and hold
     - Flat setup and hold
     - ``aclk`` against ``clk``, slow and fast
   * - Flow of release 1.4
     - +0.525 and +0.056 ns
     - +0.507 and +0.066 ns
     - +0.026 and -0.059 ns (FAIL)
   * - ECO setup repair to 0.7 ns
     - +0.703 and +0.126 ns
     - +0.680 and +0.070 ns
     - +0.039 and -0.073 ns, by the top's own measure (not run flat)
   * - and ``sg13g2_buf_8`` in the chain
     - +0.703 and +0.126 ns
     - +0.660 and +0.067 ns
     - +0.026 and -0.019 ns
   * - and the port buffers kept
     - +0.703 and +0.126 ns
     - +0.680 and +0.070 ns
     - +0.034 and -0.014 ns

The third run passed every flat limit, ``make port-margins``, ``check-clock-tree-plane``, ``check-floorplan``, ``check-notch``, ``hold-paths``, ``check-scan``, ``netlist-sim`` and ``power-ratio``, and a build of its commit in a fresh clone gave the same GDS at both levels.
Its worst flat setup path lay in the top (``u_arbiter.out_record[39]`` to ``u_tracker.s1_mantissa[10]``, through a weak ``sg13g2_buf_1`` that the repair put on a long wire).

The top's sign-off of that commit then failed its electrical check on one port:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 353 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

Placement had put a buffer behind ``trst_n``, and the repair after the tree, which takes buffers off and rebuilds them (1,298 on this layout), took it off and left the two registers of ``u_tap_rst_sync`` on the pin, with a new buffer for the other loads.
On the layouts of release 1.4 the buffer behind the pin had stayed.
The tree stage now marks the single buffer behind each port, and the net from the pin, dont-touch as soon as the port buffers go in, and the fourth run keeps them all (electrical 28 of 28 in a run of that check alone).
Its flat figures are in the table; the tree's offsets are +0.034 and -0.019 ns and its spread 0.279 ns against the limit of 0.30 ns, and the worst flat setup path is the partition's again, at +0.680 ns, with the top's at +0.822 ns.

Not changed
-----------

``make check-cell-loads`` still fails on the partition: one inverter, ``_18653_``, drives nothing in place of the five of release 1.4.
Synthesis gave it loads on a rotation output (``u_engine.u_rotate.re_out[8]``), and global placement's repair moved them all to another driver; it was left as the earlier five were.
