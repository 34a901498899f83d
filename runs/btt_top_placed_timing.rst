Top placed timing
=================

The top was placed with ``make place-top`` and timed at the slow corner with ideal clocks, scan flops, clock gates, 5% on-chip variation and 0.25 ns of setup uncertainty.
The partitions enter as their placed abstract and slow timing view.

Failing paths before
--------------------

The placed run on the first top RTL ended at a worst slack of -0.62 ns and a total of -2.69 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``scan_en`` to ``u_plane0/scan_en`` (planes 1 to 3 from -0.48 to -0.56)
     - -0.62
   * - ``core_rst_n`` to ``u_result_fifo.res_data[23]/D``
     - -0.33
   * - ``u_axi.read_address[9]`` to ``u_history.axi_issued/D``
     - -0.07
   * - ``scan_en`` to ``u_result_fifo.store[12][29]/SCE``
     - -0.01

``core_rst_n`` was a single register that cleared every datapath unit of the top, so the placer put it in the middle of its loads and strung buffers along the band::

   0.33    0.33 v core_rst_n$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
   0.47    4.19 ^ rebuffer5932/X (sg13g2_buf_2)
   0.58    4.77 v _23729_/Y (sg13g2_nand2b_1)
   ...
   0.20    8.02 v u_result_fifo.res_data[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)

The read address of the history memories came from the AXI slave at the band's west end and crossed about 1.8 mm to the tracker before its compare with the write-back address, through four long-wire buffers of about 1 ns each.
``tdo`` met its budget by 14 ns but had no buffer at its port, like 13 other outputs.

Fixes
-----

- Every unit of the top (record buffers, arbiter, tracker, interpolator, result FIFO, history, register file and BIST control) takes its reset from a copy of its own, loaded in the same cycle as the old ``core_rst_n``, so the reset timing at every register and at the ports is unchanged (``rtl/top/btt_top.sv``).
- The history keeps a ``clk`` copy of the AXI read address, taken every cycle. The slave sets the address an ``aclk`` cycle before it toggles the request and holds it until the acknowledge, so the copy has settled whenever a read is pending (``rtl/top/btt_history.sv``).
- Placement sizes the repeaters of the long nets for timing with ``repair_timing -setup`` after the electrical repair.
- Every switching port gets a buffer at the tree stage (``buffer_ports``).

All eleven bench runs passed in Verilator and in the simulator on the changed RTL, and the latency run still reports ``FIGURE flag_latency_cycles 33``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - First RTL, first floorplan
     - -0.62
     - -2.69
     - ``scan_en`` to ``u_plane0/scan_en``
   * - Reset copies and address register, first floorplan
     - -1.46
     - -3.38
     - ``scan_en`` to ``u_plane3/scan_en``, no other end below 0
   * - Same RTL, pins placed, strip cleared, placement repair
     - -0.52
     - -1.26
     - ``scan_en`` to ``u_plane3/scan_en``, no other end below +0.40
   * - Final floorplan, 1.0 ns of input delay on ``scan_en``
     - +0.98
     - 0
     - ``u_tracker.s3_grew``

With the first ``scan_en`` budget only the four partitions' ``scan_en`` pins failed (-0.15 to -0.52 ns), and the worst register data input had +0.40 ns.
The port had 4.0 ns of input delay, and the partition's view asks for ``scan_en`` 3.07 ns before the clock at its pin, because the partition's own budget also keeps 4.0 ns outside it.
With 0.25 ns of uncertainty this left the top 1.0 ns for up to 2.8 mm from the west edge to the pin corners, which repeaters at the slow corner do not reach.

Scan enable budget
------------------

The constraints now give the top's ``scan_en`` pin 1.0 ns outside, since it feeds every partition without a register and each partition keeps 4.0 ns outside its own pin.
``make place-top`` on commit 347ae01, from an empty build folder, then ended with no failing endpoint at the slow corner::

   wns max 0.00
   tns max 0.00

The partition placed in the same run with a worst slack of +0.04 ns.

On the final floorplan, described in the record of the top's global route, the placed layout meets with +0.98 ns at ``u_tracker.s3_grew``, and its worst hold slack with ideal clocks, before any hold repair, is -0.54 ns.
