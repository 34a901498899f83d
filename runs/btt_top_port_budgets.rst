Top, port margins alone and flat
================================

The top's port budgets count from the register nearest the mean clock arrival of the level's registers (``at_mean_arrival``).
At the top alone the partitions are timing views, so the mean of ``clk`` is that of the top's own registers.
Flat, the partitions' registers count as well.
Every port of the top was timed on the layouts of commit 296405d, the same layout as release 1.0, once at the top alone and once flat, in the func, shift and bist modes.
Setup was read at the slow corner and hold at the fast corner, and for each port, or each bus as a whole, the worst path from the input or to the output was kept.

Reference registers
-------------------

``aclk`` and ``tck`` reach registers of the top only, so both levels take the same reference register for them.
The reference of ``clk`` moves into a partition flat:

.. list-table::
   :header-rows: 1

   * - Corner
     - Level
     - Reference of ``clk`` ports
     - Mean (ns)
     - Early, late arrival (ns)
   * - slow
     - top alone
     - ``g_buffer[1].u_buffer.record_beats[1][82]``
     - 2.754
     - 2.581, 2.926
   * - slow
     - flat
     - ``u_plane2/u_queue.g_entry[32].stored[38]``
     - 2.443
     - 2.289, 2.596
   * - fast
     - top alone
     - ``g_buffer[3].u_buffer.record_top[1][25]``
     - 1.178
     - 1.096, 1.259
   * - fast
     - flat
     - ``u_plane2/u_queue.g_entry[2].stored[11]``
     - 1.066
     - 0.991, 1.141

On these layouts the flat reference of ``clk`` is 0.105 ns earlier at the fast corner (early arrival) and 0.330 ns earlier at the slow corner (late arrival).
The 0.17 ns of the run record Top, hold from scan_en in flat timing was measured on the layouts of commit f99b1ac.
The registers that capture the ``clk`` inputs and launch the ``clk`` outputs arrive at the same time in both levels, and for ``scan_in`` the partition's timing view matches its registers within 1 ps, so the whole shift of the reference passes into the port's slack.
A ``clk`` input launches earlier flat, which costs hold and gives setup, and a ``clk`` output's required time moves earlier, which costs setup and gives hold.
An output's required time counts from the reference's late arrival in setup and its early arrival in hold, so the outputs lose the 0.330 ns of the late arrival in setup at the slow corner.
Every ``clk`` port differs between the levels by 0.104 to 0.106 ns in hold and by 0.329 to 0.331 ns in setup, every AXI and JTAG port by nothing.

Results
-------

Hold is the same in the three modes within 1 ps wherever a port is timed in more than one.
Setup is lowest in func and bist, which run ``clk`` at 8.333 ns, while the tester clocks of the shift mode leave far more.
The difference between the levels is the same in every mode.
The ports with the smallest flat margins, and the ``clk`` ports with the largest losses, are these (ns):

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - Top alone
     - Flat
     - Difference
     - Flat launch, capture
     - Worst flat endpoint
   * - ``scan_en`` (func)
     - hold
     - +0.150
     - +0.044
     - -0.106
     - 0.791, 1.228
     - ``u_tracker.s1_partial[1][22]/SCE``
   * - ``s_axi_wdata``
     - hold
     - +0.057
     - +0.057
     - 0.000
     - 1.037, 1.165
     - ``u_axi.command_data[12]/D``
   * - ``s_axi_wstrb``
     - hold
     - +0.061
     - +0.061
     - 0.000
     - 1.037, 1.163
     - ``u_axi.command_strobe[1]/D``
   * - ``s_axi_araddr``
     - hold
     - +0.062
     - +0.062
     - 0.000
     - 1.037, 1.163
     - ``u_axi.read_address[6]/D``
   * - ``s_axi_awaddr``
     - hold
     - +0.065
     - +0.065
     - 0.000
     - 1.037, 1.163
     - ``u_axi.command_address[7]/D``
   * - ``s_axi_rready``
     - hold
     - +0.068
     - +0.068
     - 0.000
     - 1.037, 1.163
     - ``u_axi.s_axi_arready/D``
   * - ``res_ready``
     - hold
     - +0.233
     - +0.127
     - -0.106
     - 0.991, 1.240
     - ``u_result_fifo.res_valid/D``
   * - ``smp2_data``
     - hold
     - +0.369
     - +0.263
     - -0.106
     - 0.991, 1.255
     - ``sample[2][5]/D``
   * - ``scan_in``
     - hold
     - +0.389
     - +0.285
     - -0.104
     - 0.991, 1.098
     - ``u_plane3/bist_done/SCD``
   * - ``res_data``
     - setup
     - +1.301
     - +0.971
     - -0.330
     - 3.571, 2.596
     - ``res_data[14]`` from ``u_result_fifo.res_data[14]``
   * - ``res_valid``
     - setup
     - +1.525
     - +1.195
     - -0.330
     - 3.426, 2.596
     - ``res_valid``
   * - ``flag_bunch``
     - setup
     - +1.544
     - +1.214
     - -0.330
     - 3.310, 2.596
     - ``flag_bunch[3]``
   * - ``scan_out``
     - setup
     - +1.547
     - +1.217
     - -0.330
     - 3.268, 2.596
     - ``scan_out[1]`` from ``u_axi.growth_limit[6]`` (aclk)

Launch is the port's own arrival for an input and the launching register's clock arrival for an output.
Capture is the capturing register's clock arrival for an input and the reference's arrival for an output.
The other sample ports hold +0.269 to +0.416 flat, and ``flag_plane``, ``flag_unstable`` and ``flag_valid`` have +1.484 to +1.838 of setup.
The AXI outputs keep at least +0.203 of hold, the JTAG ports at least +0.149, and no AXI or JTAG port has less than +7.0 of setup.

``scan_en`` is the one port under 0.05 ns, and it passes:

.. code-block:: text

   0.004    0.991 ^ u_plane2/u_queue.g_entry[2].stored[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.200    0.791 v input external delay
   0.001    1.215 v u_tracker.s1_partial[1][22]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
   0.003    1.228 ^ u_tracker.s1_partial[1][22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.050    1.278   clock uncertainty
  -0.107    1.171   library hold time
            0.044   slack (MET)

Four scan enables of the growth tracker read +0.044 and +0.046 flat and +0.150 and +0.151 at the top alone, and the fifth endpoint (``u_control.ratio[5]``) reads +0.055 flat.
These are the +0.044 ns that the run record Top and flat design, worst hold paths at the fast corner lists first.
The minimum arrival of ``scan_en``, 0.2 ns ahead of the reference, lowers every path from the port by 0.2 ns.
The top's repair added delay where the aclk registers' 0.150 ns of inter-clock uncertainty left too little, and those paths now hold +0.308 at the top alone and +0.203 flat (``u_axi.growth_ratio[14]``).
The paths into ``clk`` registers kept +0.150 at the top alone, above the top's hold repair margin of 0.05 ns, so repair left them, and the 0.105 ns shift brings them to +0.044 flat.
With a minimum of 0.0 ns the same netlist would give them about +0.24 flat.

No other port is exposed as ``scan_en`` was.
``res_ready`` and the sample and scan inputs lose 0.105 ns of hold flat and keep +0.127 ns and more.
The ``clk`` outputs lose 0.330 ns of setup flat and keep +0.971 ns and more.
The AXI inputs have the smallest margins after ``scan_en`` (+0.057 ns), at the top alone as well, because their reference is the same in both levels.
Their margin is the gap between early and late arrivals over the ``aclk`` tree, as the run record Top and flat design, worst hold paths at the fast corner found on the earlier layout.
Among the paths kept, inter-clock uncertainty enters only ``scan_en`` into the aclk registers (0.150 ns of hold) and ``scan_out[1]`` from an aclk register (0.350 ns of setup), and is the same in both levels.

At the other corners the shift is 0.292 ns (slow, early arrival) and 0.118 ns (fast, late arrival).
``clk`` inputs then lose 0.292 ns of hold at the slow corner, where ``res_ready`` keeps +0.351, and ``clk`` outputs lose 0.118 ns of setup at the fast corner, where ``res_data`` keeps +2.651.

Commands
--------

A Tcl script for sta outside the repository loaded each level as ``scripts/hold_paths.tcl`` does.
The top alone read the top's netlist with ``btt_plane/views/btt_plane_{slow,fast}.lib``, and flat read both netlists with ``read_spef -path`` for each copy.
Both read the top's ``6_4_eco_routed_{slow,fast}.spef``, the kit's cell and memory Liberty of the corner, and the mode's SDC with ``clock_tree_built`` set.
The derates of ``scripts/flat_timing.tcl`` and the removal and clock-gating checks of ``scripts/hold_paths.tcl`` were set at both levels.
For each port, and for each bus as a whole, it ran ``find_timing_paths`` from the input or to the output, ``-path_delay max`` and ``min``, ``-group_path_count 3 -endpoint_path_count 1 -sort_by_slack``, and kept the three worst paths with their clocks, arrivals and required times.
It also wrote the reference register that ``at_mean_arrival`` chose for each clock with ``report_arrival`` and ``mean_clock_arrival``.
Twelve sessions (two levels, three modes, two corners) ran four at a time on one thread each:

.. code-block:: sh

   PORT_LEVEL=flat PORT_MODE=func PORT_CORNER=fast PORT_OUT=$OUT \
     sta -threads 1 -no_splash -no_init -exit port_margins.tcl

The flat sessions took 144 to 163 s and those of the top alone 29 to 37 s.
A further session of each level in func mode at the fast corner listed the five worst hold paths from ``scan_en`` to each clock and wrote the path above with ``report_checks -format full_clock_expanded``.
The worst slack of each flat session equals that in the build's own report of ``make check-flat-timing`` (for example +0.044 hold in func at the fast corner and +0.668 setup in func at the slow corner).
The only warning was that ``clk`` and ``tck`` have no common period, which comes with the ``tck`` crossings' path delays in func and bist.

Not checked
-----------

The typical corner was not timed.
The clock ports were not taken as starts of data paths.
``rst_n``, ``aresetn`` and ``trst_n`` have no hold check by their constraints, and only their path delays were read.
``test_mode`` is held constant in every mode, and ``scan_en`` in shift and bist, so neither has a timed path there.
``s_axi_bresp`` and ``s_axi_rresp`` are tied to 0 and have no timed path.
Only the worst path of each port group and path group was kept, so a bus gives its worst bit and not every bit.
The sessions read the router's extraction and the kit's Liberty, as the project's checks do, and not sign-off's extraction or the flow platform's Liberty.

Release 1.1
-----------

The script of this record is now ``scripts/port_margins.tcl``, run by ``make port-margins`` within ``make signoff``, and its summary fails on a flat hold under 0.05 ns or a negative setup at any port (``port-margins-bad`` shows it failing).
Run on the layouts above it gives the figures of this record again and fails on ``scan_en``'s +0.044 ns.
On the balanced layout of release 1.1 (commit 67e3fe6; run record Top and flat design, balance of the clk tree) the flat reference of ``clk`` lies 0.002 ns from the top's own at the slow corner (late arrival 2.902 against 2.904 ns) and 0.018 ns after it at the fast corner (early arrival 1.098 against 1.080 ns), and every ``clk`` port differs between the levels by 0.018 ns or less:

.. code-block:: text

   group          setup slow top  flat     difference  hold fast top  flat     difference
   res_data       output     +1.324          +1.321   -0.003      +0.392         +0.374   -0.018
   res_ready      input      +1.352          +1.355   +0.003      +0.176         +0.194   +0.018
   s_axi_araddr   input      +7.656          +7.656   +0.000      +0.063         +0.063   +0.000
   scan_en        input      +1.009          +1.013   +0.004      +0.254         +0.272   +0.018
   scan_in        input      +1.316          +1.316   +0.000      +0.286         +0.306   +0.020
   smp1_data      input      +3.691          +3.694   +0.003      +0.146         +0.164   +0.018
   PASS port_margins

``scan_en`` keeps +0.272 ns of flat hold with the same minimum input delay of 0.0 ns as the other test ports.
The smallest flat hold of any port is now +0.063 ns on ``s_axi_araddr``, whose reference is an ``aclk`` register at both levels.
The ports without a timed path are those listed above.
