Top and flat design, worst hold paths at the fast corner
========================================================

In the ``make signoff`` run on commit 3c9c37d, the top's sign-off and ``make check-flat-timing`` both read a worst hold slack of +0.049 ns at the fast corner.
``make hold-paths`` lists the ten worst hold paths of each level and mode at that corner with ``scripts/hold_paths.tcl``.
The top is timed on its netlist with the partition's fast timing view and the top's routed parasitics (``6_4_eco_routed_fast.spef``).
The flat design is timed on both netlists, with the partition's parasitics read once under each copy, as the flat timing check reads them.
Both levels read the kit's cell Liberty and the mode's SDC, and removal and clock-gating checks count as hold checks.
The commands of ``make hold-paths`` were run outside the build folder on copies of that sign-off's files, whose checksums match the sign-off record.

Each path is given one or more classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Path
   * - scan chain
     - ends on a scan flop's ``SCD``, a lockup latch, a partition's ``scan_in`` or a ``scan_out`` port
   * - gated branches
     - launch and capture clocks pass through different clock gates, or only one of them through a gate
   * - clk to aclk, aclk to clk
     - launch and capture clocks differ
   * - partition boundary
     - runs through pins of more than one part (the top or a partition copy)
   * - input port, output port
     - starts or ends at a port of the top
   * - same branch
     - none of the above

Launch is the early clock arrival at the launching register's clock pin, or the port's own arrival for a path from a port (the arrival at the port delay's reference register plus the 0 ns minimum delay).
Capture is the late clock arrival at the capturing clock pin, before uncertainty and clock reconvergence pessimism.
At the top, a partition's clock pin stands for its registers.
All times are in ns.

Top on the partition's timing view
----------------------------------

The three modes give the same ten paths with the same figures:

=====================================  ===========================================  ======  =======  ======  ==============
start                                  end                                          launch  capture  slack   class
=====================================  ===========================================  ======  =======  ======  ==============
``s_axi_wdata[2]``                     ``u_axi.command_data[2]$_DFFE_PP_/D``        1.015   1.137    +0.052  input port
``s_axi_rready``                       ``u_axi.s_axi_arready$_DFF_P_/D``            1.015   1.137    +0.055  input port
``s_axi_awaddr[10]``                   ``u_axi.command_address[10]$_DFFE_PP_/D``    1.015   1.137    +0.058  input port
``u_history.tune_word[31]$_DFF_P_/Q``  ``u_history.u_tune_sram.u_macro/A_DIN[31]``  1.028   1.137    +0.059  gated branches
``s_axi_araddr[9]``                    ``u_axi.read_address[9]$_DFFE_PP_/D``        1.015   1.137    +0.059  input port
``s_axi_awaddr[11]``                   ``u_axi.command_address[11]$_DFFE_PP_/D``    1.015   1.137    +0.061  input port
``u_history.tune_word[27]$_DFF_P_/Q``  ``u_history.u_tune_sram.u_macro/A_DIN[27]``  1.028   1.137    +0.061  gated branches
``s_axi_wdata[5]``                     ``u_axi.command_data[5]$_DFFE_PP_/D``        1.015   1.137    +0.062  input port
``s_axi_awaddr[9]``                    ``u_axi.command_address[9]$_DFFE_PP_/D``     1.015   1.137    +0.062  input port
``s_axi_wstrb[0]``                     ``u_axi.command_strobe[0]$_DFFE_PP_/D``      1.015   1.136    +0.062  input port
=====================================  ===========================================  ======  =======  ======  ==============

Flat design
-----------

The functional and BIST modes give these ten paths.
In shift mode the four rotation paths read +0.050 and the rest is the same.

==================================================  ========================================================  ======  =======  ======  ===========
start                                               end                                                       launch  capture  slack   class
==================================================  ========================================================  ======  =======  ======  ===========
``u_plane0/u_engine.u_rotate.im_out[2]$_DFF_P_/Q``  ``u_plane0/u_engine.g_bank[0].u_sram.u_macro/A_DIN[26]``  0.950   1.063    +0.049  same branch
``u_plane1/u_engine.u_rotate.im_out[2]$_DFF_P_/Q``  ``u_plane1/u_engine.g_bank[0].u_sram.u_macro/A_DIN[26]``  0.949   1.063    +0.049  same branch
``u_plane3/u_engine.u_rotate.im_out[2]$_DFF_P_/Q``  ``u_plane3/u_engine.g_bank[0].u_sram.u_macro/A_DIN[26]``  0.970   1.084    +0.049  same branch
``u_plane2/u_engine.u_rotate.im_out[2]$_DFF_P_/Q``  ``u_plane2/u_engine.g_bank[0].u_sram.u_macro/A_DIN[26]``  0.942   1.052    +0.049  same branch
``s_axi_wdata[2]``                                  ``u_axi.command_data[2]$_DFFE_PP_/D``                     1.015   1.137    +0.052  input port
``u_plane2/u_ring.write_address[5]$_DFFE_PP_/Q``    ``u_plane2/u_ring.u_ring_odd.u_macro/A_ADDR[5]``          0.944   1.086    +0.054  same branch
``u_plane0/u_ring.write_address[5]$_DFFE_PP_/Q``    ``u_plane0/u_ring.u_ring_odd.u_macro/A_ADDR[5]``          0.951   1.097    +0.054  same branch
``u_plane1/u_ring.write_address[5]$_DFFE_PP_/Q``    ``u_plane1/u_ring.u_ring_odd.u_macro/A_ADDR[5]``          0.951   1.097    +0.054  same branch
``u_plane3/u_ring.write_address[5]$_DFFE_PP_/Q``    ``u_plane3/u_ring.u_ring_odd.u_macro/A_ADDR[5]``          0.972   1.118    +0.054  same branch
``s_axi_rready``                                    ``u_axi.s_axi_arready$_DFF_P_/D``                         1.015   1.137    +0.055  input port
==================================================  ========================================================  ======  =======  ======  ===========

Worst path of each class
------------------------

Classes were counted over the worst 500 endpoints of each path group.
Where the modes differ, the lowest slack is given.

==================  ======  ======  ================================================================================
class               top     flat    worst path
==================  ======  ======  ================================================================================
same branch         +0.072  +0.049  ``u_rst_sync.first_stage`` to ``second_stage`` (top), ``im_out[2]`` to bank 0 (flat)
input port          +0.052  +0.052  ``s_axi_wdata[2]`` to ``u_axi.command_data[2]``
gated branches      +0.059  +0.059  ``u_history.tune_word[31]`` to the tune memory's ``A_DIN[31]``
scan chain          +0.085  +0.085  ``u_interpolator.valid_pipe[5]`` to ``u_control.event_count[104]/SCD``
clk to aclk         +0.148  +0.148  ``u_history.axi_data[31]`` to ``u_axi.s_axi_rdata[31]``
output port         +0.200  +0.200  ``u_axi.s_axi_awready`` to its port
==================  ======  ======  ================================================================================

No path across a partition boundary and no path from ``aclk`` to ``clk`` is among them.
The flat timing check reads the worst hold path across a boundary at +0.267 (``plane_cfg_rst_n[2]`` to ``u_plane2/cfg_rst_n_q``).

Where the paths lie
-------------------

At the top the list is the AXI inputs and the tune history write.
An AXI input launches at the early clock arrival of the register that its port delay refers to (``u_axi.s_axi_awready``, 1.015) and is captured at the late arrival at the AXI registers (1.137).
Clock reconvergence pessimism returns nothing on a path from a port, so the gap between early and late arrivals over the whole ``aclk`` tree, which the 5% derates make about 0.1, comes off its hold margin, rather than a difference between branches.
The tune word registers sit behind the history unit's gate (``u_history.u_gate``), while the tune memory is clocked from the main tree without a gate.
The memory's clock arrives 0.109 after the registers', of which clock reconvergence pessimism returns 0.085, so 0.024 is the history gate's branch against the memory's own.
Its library hold time at ``A_DIN`` is 0.341.

Flat, the partitions' write paths into their memories come first, in all four copies within 1 ps of each other.
The launch and capture registers of each hang on one unit gate (``u_engine_gate`` and ``u_ring_gate``), so the top's part of the tree cancels, although the copies' clock arrivals differ by up to 30 ps.
Their slack is set by the memories' hold times in the fast view (0.395 at the bin bank's ``A_DIN``, 0.299 at the ring's ``A_ADDR``) and the partition's hold buffers.
These are also the partition's own worst hold paths at its sign-off, where ``write_address[5]`` reads +0.064 and ``im_out[2]`` +0.075.
The partition's timing view leaves them out, so only the flat run sees them beside the top's paths.

No scan chain path is within 0.03 of the worst in either level, in shift mode too.

Against the top's sign-off
--------------------------

The top's sign-off reads the tune history write first, at +0.049, where this run reads the AXI input first, at +0.052.
Sign-off extracts its own parasitics and reads the cell Liberty of the OpenROAD flow's platform files (revision 0.1.3), while the project reads the router's extraction and the kit's Liberty (revision 0.1.4).
With ``CHECK_SPEF`` on sign-off's extraction and ``CHECK_CELL_LIB`` on its Liberty, the script gives sign-off's list to the picosecond (``tune_word[31]`` +0.049, ``[27]`` +0.052, ``[30]`` +0.055, ``[29]`` +0.061, ``[11]`` +0.065, ``s_axi_wdata[2]`` +0.067, ``s_axi_rready`` +0.072, ``s_axi_awaddr[10]`` +0.074).
Each input alone moves the two leading paths as follows (func mode):

.. list-table::
   :header-rows: 1

   * - Parasitics, cell Liberty
     - ``tune_word[31]`` launch, capture, slack
     - ``s_axi_wdata[2]`` launch, capture, slack
   * - router, kit (``make hold-paths``)
     - 1.028, 1.137, +0.059
     - 1.015, 1.137, +0.052
   * - router, flow platform
     - 1.046, 1.128, +0.074
     - 1.023, 1.131, +0.070
   * - sign-off, kit
     - 1.160, 1.306, +0.032
     - 1.030, 1.157, +0.046
   * - sign-off, flow platform (the top's sign-off)
     - 1.180, 1.295, +0.049
     - 1.039, 1.149, +0.067

Sign-off's extraction makes the ``clk`` paths to the history unit 0.13 to 0.17 longer and widens the gap between the tune registers and the memory from 0.109 to 0.146.
The kit's Liberty is the stricter of the two for hold on these paths, by 15 to 21 ps.

Fix
---

No hold path fails in any mode or combination of inputs, so nothing was changed.
The tune history write is the one path whose margin rests on a difference between clock branches, and the extraction moves it most, from +0.059 to +0.032 with the kit's Liberty.
The top's hold repair works to a margin of 0.05 (``flow/top/route_settings.tcl``) on the router's extraction, where the partition's was raised to 0.1 (record Plane partition, hold margin into the memories).
Raising the top's to 0.1 would cover the difference between the two extractions.
A separate sta session on the same inputs counted 89 hold endpoints of the top under 0.1 in func mode with the router's wires (108 with sign-off's), which gives the order of the buffers it would add.
The AXI inputs lose the derates of the whole ``aclk`` tree rather than a difference between branches, and the partitions' write paths depend on one unit's branch only, so neither calls for a change.

The check
---------

A session fails on a negative worst slack, on fewer paths than asked, on a warning while the SDC is read or on a path without its clock arrivals.
The summary fails on a missing session report and on a report without its ten paths, its classes, its result or its pass line.
``make hold-paths-bad`` adds ``tests/cases/hold_uncertainty_high.sdc`` (0.3 ns hold uncertainty on every clock) to the top's func mode and expects both to fail.
Its commands, run on the same files, gave:

.. code-block:: text

   path    1  -0.198   1.015   1.137 hold     input-port                               s_axi_wdata[2] u_axi.command_data[2]$_DFFE_PP_/D
   RESULT top func fast -0.198 10
   FAIL hold_paths top func fast: worst slack -0.198 ns
   FAIL hold_paths: top func fast did not pass
   FAIL hold_paths: no report .../bad_missing.rpt

The top's three sessions took 39 s side by side and the flat ones 126 s.

Not checked
-----------

The slow corner was not listed.
Its worst hold slack is +0.130 at the top's sign-off and +0.150 flat.
Why the partition's write paths read 10 to 26 ps lower flat than at the partition's own sign-off was not traced, though its Liberty and extraction differ in the same way as the top's.
Paths beyond the worst 500 endpoints of each path group were not classified.

On the rebuilt top
------------------

The release candidate of commit f99b1ac failed flat hold on ``scan_en`` into aclk registers (run record Top, hold from scan_en in flat timing), and the top was rebuilt on commit 296405d with an earlier minimum arrival on that port.
``make hold-paths`` on that layout passed every level and mode; the func mode at the fast corner is below, first the top on the partition's view and then flat.
The other modes give the same classes and figures within 1 ps, except that no ``scan_en`` path is timed in shift and bist.

top, func, fast

========================================  ==============================================  ======  =======  ======  ==============
start                                     end                                             launch  capture  slack   class
========================================  ==============================================  ======  =======  ======  ==============
``u_history.u_march.op_write$_DFF_P_/Q``  ``u_history.u_growth_sram.u_macro/A_BIST_WEN``  1.140   1.222    +0.055  gated branches
``u_history.u_march.op_write$_DFF_P_/Q``  ``u_history.u_growth_sram.u_macro/B_BIST_WEN``  1.140   1.222    +0.055  gated branches
``s_axi_wdata[12]``                       ``u_axi.command_data[12]$_DFFE_PP_/D``          1.037   1.165    +0.057  input port
``s_axi_wdata[5]``                        ``u_axi.command_data[5]$_DFFE_PP_/D``           1.037   1.164    +0.057  input port
``s_axi_wdata[3]``                        ``u_axi.command_data[3]$_DFFE_PP_/D``           1.037   1.165    +0.058  input port
``s_axi_wstrb[1]``                        ``u_axi.command_strobe[1]$_DFFE_PP_/D``         1.037   1.163    +0.061  input port
``s_axi_wstrb[0]``                        ``u_axi.command_strobe[0]$_DFFE_PP_/D``         1.037   1.163    +0.061  input port
``s_axi_wdata[14]``                       ``u_axi.command_data[14]$_DFFE_PP_/D``          1.037   1.164    +0.061  input port
``s_axi_araddr[6]``                       ``u_axi.read_address[6]$_DFFE_PP_/D``           1.037   1.163    +0.062  input port
``s_axi_wdata[15]``                       ``u_axi.command_data[15]$_DFFE_PP_/D``          1.037   1.165    +0.062  input port
========================================  ==============================================  ======  =======  ======  ==============

==============  =========  ======  ==============================================  ==============================================
class           endpoints  slack   start                                           end
==============  =========  ======  ==============================================  ==============================================
gated branches  320        +0.055  ``u_history.u_march.op_write$_DFF_P_/Q``        ``u_history.u_growth_sram.u_macro/A_BIST_WEN``
input port      164        +0.057  ``s_axi_wdata[12]``                             ``u_axi.command_data[12]$_DFFE_PP_/D``
same branch     265        +0.072  ``u_bist.u_status_sync.first_stage$_DFF_P_/Q``  ``u_bist.u_status_sync.q$_DFF_P_/D``
scan chain      503        +0.080  ``u_result_fifo.store[1][24]$_DFFE_PP_/Q``      ``u_history.growth_a_capture[31]$_DFF_P_/SCD``
output port     38         +0.203  ``u_axi.s_axi_bvalid$_DFF_P_/Q``                ``s_axi_bvalid``
clk to aclk     114        +0.288  ``u_bist.pass[16]$_DFFE_PP_/Q``                 ``u_axi.s_axi_rdata[16]$_DFFE_PP_/D``
==============  =========  ======  ==============================================  ==============================================

flat, func, fast

===================================================  ========================================================  ======  =======  ======  ===========
start                                                end                                                       launch  capture  slack   class
===================================================  ========================================================  ======  =======  ======  ===========
``scan_en``                                          ``u_tracker.s1_partial[1][22]$_DFF_P_/SCE``               0.791   1.228    +0.044  input port
``scan_en``                                          ``u_tracker.s1_partial[1][21]$_DFF_P_/SCE``               0.791   1.228    +0.044  input port
``scan_en``                                          ``u_tracker.s1_partial[1][20]$_DFF_P_/SCE``               0.791   1.228    +0.046  input port
``scan_en``                                          ``u_tracker.s1_partial[3][11]$_DFF_P_/SCE``               0.791   1.228    +0.046  input port
``u_plane0/u_engine.u_rotate.im_out[15]$_DFF_P_/Q``  ``u_plane0/u_engine.g_bank[0].u_sram.u_macro/A_DIN[39]``  0.934   1.066    +0.051  same branch
``u_plane1/u_engine.u_rotate.im_out[15]$_DFF_P_/Q``  ``u_plane1/u_engine.g_bank[0].u_sram.u_macro/A_DIN[39]``  0.934   1.066    +0.051  same branch
``u_plane2/u_engine.u_rotate.im_out[15]$_DFF_P_/Q``  ``u_plane2/u_engine.g_bank[0].u_sram.u_macro/A_DIN[39]``  0.962   1.097    +0.051  same branch
``u_plane3/u_engine.u_rotate.im_out[15]$_DFF_P_/Q``  ``u_plane3/u_engine.g_bank[0].u_sram.u_macro/A_DIN[39]``  0.966   1.101    +0.051  same branch
``u_plane1/u_engine.bank_men[0]$_DFF_P_/Q``          ``u_plane1/u_engine.g_bank[0].u_sram.u_macro/A_MEN``      0.948   1.066    +0.053  same branch
``u_plane0/u_engine.bank_men[0]$_DFF_P_/Q``          ``u_plane0/u_engine.g_bank[0].u_sram.u_macro/A_MEN``      0.948   1.066    +0.053  same branch
===================================================  ========================================================  ======  =======  ======  ===========

==============  =========  ======  ===================================================  ========================================================
class           endpoints  slack   start                                                end
==============  =========  ======  ===================================================  ========================================================
input port      177        +0.044  ``scan_en``                                          ``u_tracker.s1_partial[1][22]$_DFF_P_/SCE``
same branch     465        +0.051  ``u_plane0/u_engine.u_rotate.im_out[15]$_DFF_P_/Q``  ``u_plane0/u_engine.g_bank[0].u_sram.u_macro/A_DIN[39]``
gated branches  218        +0.055  ``u_history.u_march.op_write$_DFF_P_/Q``             ``u_history.u_growth_sram.u_macro/A_BIST_WEN``
scan chain      277        +0.080  ``u_result_fifo.store[1][24]$_DFFE_PP_/Q``           ``u_history.growth_a_capture[31]$_DFF_P_/SCD``
clk to aclk     114        +0.203  ``scan_en``                                          ``u_axi.growth_ratio[14]$_DFFE_PP_/SCE``
output port     38         +0.203  ``u_axi.s_axi_bvalid$_DFF_P_/Q``                     ``s_axi_bvalid``
==============  =========  ======  ===================================================  ========================================================

At the top the worst paths are the history march engine's write enable into the growth memory, behind gated branches, and AXI write data from the ports; flat, the worst is ``scan_en`` into the scan enables of the growth tracker (+0.044 ns), and ``scan_en`` into the aclk registers now holds +0.203 ns.
The worst scan-chain path holds +0.080 ns, and the paths between ``clk`` and ``aclk`` at least +0.203 ns.
