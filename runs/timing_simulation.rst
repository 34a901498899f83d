Timing simulation of the final netlist
======================================

The flat final netlist, the top with its four partitions, runs in the simulator with SDF of the routed layouts of release 1.3 at the slow and the fast corner, and with the timing checks of the kit's cell and memory models on: setup, hold, recovery, removal and pulse width, with negative limits and with a violation making its register unknown.
Static timing proves the paths that the constraints describe; these runs also show a wrong exception or clock, a glitch on a gated clock, an unknown value from a reset or from an untimed path, a fault inside the memories' own checks, the JTAG crossing at an asynchronous ``tck``, and the change from shift to capture.

SDF
---

``make sdf`` writes the SDF of each corner from the flat timing session that ``make check-flat`` uses, with the top's and the partition's netlists linked flat and each partition copy's parasitics read at its own path, so the nets at the partitions' pins carry their real delays.

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Extraction
     - Delays used
   * - slow
     - 1.08 V, 125 C
     - with fill, which holds more capacitance than the layout without it
     - maximum
   * - fast
     - 1.32 V, -40 C (memories -55 C)
     - without fill, on which flat hold is least (+0.051 ns against +0.060 ns with fill, run record Fill in the flow's extraction)
     - minimum
   * - typical
     - 1.2 V, 25 C
     - with fill, the typical views' extraction
     - maximum, for the power run only

The file holds each corner's delays without the derates and the clock uncertainty of sign-off.
The session that writes it also checks the corner's flat timing, which passed at all three corners (slow +0.654 and +0.203 ns, fast +2.652 and +0.051 ns, setup and hold).

The simulator reads a run-time copy of each file.
The copy takes the conditions off the memories' timing checks, because the file puts each condition on both events of a check and the simulator then matches none of the 20,208 conditional checks, and on the mask pins it names ``A_RW_ACCESS`` where the kit's model uses ``A_W_ACCESS``.
The model's own condition still decides when a check acts.
It gives the memories' read delay from their test clocks (``A_BIST_CLK`` and ``B_BIST_CLK`` to ``DOUT``), which the Liberty and so the file lack, the value of the functional clock's arc (1,120 paths).
The model would otherwise take 1.0 ns for them, and since both clock pins of a memory lie on one net, the pin reached last decides the read delay: a first probe gave read data 4 ns early.
It zeroes the data checks of the synchronizers' first stages (below), and renames the top cell for the harness.
From commit c914f40 on, after the runs of this record, the copy also gives the tie cells' nets and the buffers fed from them alone no delay, so the reset pins tied high through buffer trees hold their value from time 0 (run record Fill rules across the levels).

What was annotated
------------------

At both corners every cell, net and check of the netlist takes its value from the file:

.. code-block:: text

   134652 cells, 523343 IOPATH, 363469 INTERCONNECT, 399228 TIMINGCHECK applied
   allowed: empty selected delay values: 22174
   allowed: negative timing checks without a solution: 18

The annotation check (``tools/``) reads the simulator's summary and fails on any cell, path, net or check that is not applied, on any message it cannot read, and on a kind of shortfall that is not listed with its reason.
The timer's own count of the netlist's arcs must equal the applied counts: 522,223 cell arcs and 1,120 test-clock paths, 363,469 net arcs (93 of them to output ports, which the simulator applies at the port's wire), and the setup, hold, recovery, removal and width arcs of every register.
Two kinds stand listed:

- Every register's reset arc has an empty rising value, since a reset only lowers Q. The SDF writer also writes its falling value as zero, where the timer computes 0.38 ns at the slow corner, so a reset reaches Q at once. Only the JTAG TAP and its reset synchronizer drive their reset pins, and every other register's is tied high.
- At the slow corner the Liberty windows of rising and falling data on each memory's address, data and mask pins do not overlap, and the models check each bus against one delayed clock, so no delay satisfies both (one per memory). The simulator then takes the negative setup limits as zero and the larger hold limit for both edges, which can only widen the window.

Synchronizer first stages
-------------------------

The first stage of a synchronizer takes asynchronous data by design, so its data checks are zeroed in the copy of the file.
The registers are found by query: the RTL is elaborated with every module kept, and the timer finds each synchronizer wrapper's first-stage register in the netlist and the pin where its data enters from outside the wrapper.
The list (``build/timing_sim/synchronizers.tsv``) is generated, and 30 checks are zeroed on these eight registers; their other checks, such as pulse width, stay on.

.. list-table::
   :header-rows: 1

   * - Register
     - Pin
     - Data from
     - Captured by
   * - ``u_rst_sync.first_stage``
     - D
     - port ``rst_n``
     - ``clk``
   * - ``u_cfg_rst_sync.first_stage``
     - D
     - port ``aresetn``
     - ``clk``
   * - ``u_axi_rst_sync.first_stage``
     - D
     - port ``aresetn``
     - ``aclk``
   * - ``u_tap_rst_sync.stage[0]``
     - RESET_B (recovery and removal)
     - port ``trst_n``
     - ``tck``
   * - ``u_bist.u_start_sync.first_stage``
     - D
     - ``tck``
     - ``clk``
   * - ``u_bist.u_status_sync.first_stage``
     - D
     - ``tck``
     - ``clk``
   * - ``u_tap.u_ack_sync.first_stage``
     - D
     - ``clk``
     - ``tck``
   * - ``u_tap.u_status_sync.first_stage``
     - D
     - ``clk``
     - ``tck``

A zero limit never fires, even on a data change at the clock's own instant, which a test of the model showed.
Without the zeroing, a first probe of the ``bist`` run gave ten setup violations on ``u_bist.u_status_sync.first_stage``, ``tck`` data captured by ``clk``.

Harness
-------

The locked testbench drives and reads every port at the falling edge of ``clk``, half a period after the rising edge.
The constraints count each port's delay from the clock's arrival at a reference register at the mean arrival of the level's registers, so the harness (``tb/timing/btt_top.sv``) drives ``clk`` and ``aclk`` into the netlist ahead of the testbench's edges by that arrival, and the reference register is clocked at the testbench's edge.
The arrivals and every port's minimum and maximum delay come from the constraints at each corner, written by the timer into ``port_timing.svh``.

.. list-table::
   :header-rows: 1

   * - Arrival at the reference register
     - Slow
     - Fast
   * - ``clk``
     - 2.963 ns
     - 1.242 ns
   * - ``aclk``
     - 2.982 ns
     - 1.242 ns
   * - ``tck``, driven as the testbench drives it
     - 0.617 ns
     - 0.260 ns

.. list-table::
   :header-rows: 1

   * - Ports
     - Constraint, minimum and maximum
     - What the netlist sees
   * - ``smp*``
     - ``clk``, 0 and 3.0 ns
     - unknown from the edge until the testbench's value at half a period, 1.167 ns after the maximum
   * - ``res_ready``
     - ``clk``, 0 and 4.5 ns
     - unknown from the edge to 4.5 ns after it
   * - ``s_axi_*`` inputs
     - ``aclk``, 0 and 7.5 ns
     - unknown from the edge to 7.5 ns after it
   * - ``tms``, ``tdi``
     - ``tck``, 0 and 10 ns
     - unknown from the edge until the testbench's value at the falling ``tck`` edge, about 14.5 ns after the maximum
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - held
     - as the testbench holds them, and any change fails
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - asynchronous
     - as the testbench drives them
   * - ``clk`` and ``aclk`` outputs, ``tdo``
     - 4.5 ns (``res_*``, ``flag_*``), 4.0 ns (``scan_out``), 7.5 ns (AXI), 10 ns (``tdo``)
     - must hold still from the edge less the maximum to the edge less the minimum, and the testbench gets the value at the edge less the maximum

The valid and ready outputs and ``tdo`` must always be known, and each data output while its valid is high; ``scan_out`` need not be known.
The harness fails on an output that moves or is unknown inside its window.
The lead of the clocks ramps in by a quarter of the arrival an edge from the testbench's first edge, since the constant nets settled up to about 5.5 ns after time 0 in these runs, so the first reset cycles are short by up to half the arrival.
Measured on the reference registers' clock pins, the harness meets each corner's arrival to within 3 ps.

Runs of the testbench
---------------------

``make timing-sim-bench`` runs every run of the testbench at both corners, four runs of two threads side by side.
A run passes only if the testbench ends with its own BENCH PASS, its FIGURE lines equal those of the same run on the RTL in the simulator, the harness finds no output unstable or unknown in its window, the annotation check passes and no timing check is violated.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow
     - Fast
   * - ``workload``
     - PASS, 511 s
     - PASS, 491 s
   * - ``latency``
     - PASS, 24 s
     - PASS, 22 s
   * - ``idle``
     - PASS, 14 s
     - PASS, 11 s
   * - ``partial``
     - PASS, 29 s
     - PASS, 26 s
   * - ``settle``
     - PASS, 304 s
     - PASS, 275 s
   * - ``errors``
     - PASS, 312 s
     - PASS, 283 s
   * - ``resets``
     - PASS, 43 s
     - PASS, 32 s
   * - ``stall``
     - PASS, 140 s
     - PASS, 132 s
   * - ``axi``
     - PASS, 62 s
     - PASS, 64 s
   * - ``bist``
     - PASS, 54 s
     - PASS, 49 s
   * - ``interp``
     - PASS, 139 s
     - PASS, 122 s

The times are wall times at two threads a run on a shared machine; the set took 15 min 10 s.
Every FIGURE line equals the RTL's (256 results a turn, a flag latency of 33 cycles, idle and partial load from 9,601 ns), and the workload run checked 268,788 output windows.

A first run without the harness failed at cycle 4 with ``res_valid`` or ``flag_valid`` high during ``rst_n``.
The testbench reads outputs 4.167 ns after the ``clk`` port's edge, the clock reaches the registers 2.86 ns after that edge, and ``flag_valid``'s reset value reached the port 1.93 ns after its register's clock, at 4.79 ns: within the 3.83 ns after the reference register that the constraints allow, and later than the testbench's read.

Failing cases
-------------

``make timing-sim-bench-bad`` runs three cases, each of which must fail with its expected reasons:

- ``clk`` at 6.5 ns in the ``latency`` run at the slow corner gives 67 violations. 60 are setup violations from 7.87 us, when the planes run, at ``u_plane0.u_engine.u_rotate.re_high[24]``, ``[25]`` and ``[30]`` (up to 95 ps short), ``u_magnitude.high[22]`` and ``u_interpolator.s2_power[14]``; unknown values then reach the results, and the testbench stops after 20 errors. Flat timing's +0.654 ns includes the 5% derate and 0.25 ns of uncertainty, which the SDF does not carry, so without them the worst path keeps about 1.24 ns at 8.333 ns and fails below about 7.09 ns. The other seven are recovery violations on ``u_history.tune_capture`` at 6.26 ns, where the tie trees of the reset pins still settle.
- The SDF with the entries of ``u_plane2`` left out fails the annotation check with 26,833 instances not annotated and 206,362 paths at their default delay.
- The slow corner's port timing used at the fast corner fails the harness: ``tck`` reaches its reference register 357 ps off, and AXI outputs move inside their windows.

Reset check
-----------

The simulator cannot start the timed netlist from a random state: its two-state mode refuses SDF and the timing checks, and with ``-initreg`` at random 22,101 of the 22,172 registers are unknown by 4.0 ns, before the first clock edge, because the kit's register model goes unknown when its clock pin leaves an unknown value while its data is still unknown.
So the reset testbench (``tb/timing/btt_reset_timing_tb.sv``) loads a random pattern through every chain in test mode, walks the TAP at random and fills every memory from a seed, and fails if any register is unknown after the load.
It then applies all three resets together, or one of ``rst_n``, ``aresetn`` and ``trst_n`` alone, at its minimum length, and each alone once more, with every check of the locked reset check: the eight control outputs known for 1,500 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Resets
     - Slow
     - Fast
   * - all together
     - PASS, 532 s
     - PASS, 641 s
   * - ``rst_n`` alone
     - PASS, 539 s
     - PASS, 685 s
   * - ``aresetn`` alone
     - PASS, 517 s
     - PASS, 568 s
   * - ``trst_n`` alone
     - PASS, 555 s
     - PASS, 545 s

Every load left 11,045 registers low, 11,127 high and none unknown (each order its own pattern, the same at both corners), and no timing check was violated.
The earliest change of a control output after a ``clk`` edge came 3.604 ns after it at the slow corner and 1.489 ns at the fast one, which shows that the delays act.
``make timing-sim-reset-bad`` runs without the load, from X, and must fail on its start state.

Scan
----

The locked shift testbench shifts a random stream through all eight chains at 25 MHz at both corners: 5,585 or 5,586 bits a chain, no mismatch and no violation (443 s slow, 507 s fast).
With the SDF as written, before the conditions came off the memories' checks, a first shift gave 43,686 hold reports on 13 memories against the models' built-in 1.0 ns.

The capture test (``tb/timing/scan_capture_tb.sv``) loads every chain at random at 25 MHz, lowers ``scan_en`` inside its input window counted from the clock's arrival at the reference register, gives two ``clk`` pulses at 8.333 ns (launch and capture, with ``aclk`` on every other edge), raises ``scan_en`` and unloads, reading ``scan_out`` where its output window opens.
Every scan input is unknown through its whole window, so the early side of the input delay acts too.
The unload is compared with the same sequence on the netlist without delays.

The random load puts memories in two states that operation never reaches, and the timed and untimed models settle them differently since no timing check covers them: a memory's BIST enable changes at an edge where the memory is accessed, or both ports of a two-port memory write and access one word at one edge.
At the fast corner, for one engine memory of ``u_plane0``, the clock pin rises at 110,549.553 ns, the model's delayed clock at 110,549.866 ns, and the BIST enable falls at 110,549.776 ns in between, so the timed model reads through the functional port where the run without delays takes the BIST port.
For a ring memory, port A writes word 0x1F5 while port B reads it, and the two delayed clocks lie 1 ps apart, so the timed run reads the new word.
The BIST controllers keep every memory enable low in the cycle before and after a BIST enable change and never write and access one word in one cycle, so neither state arises in operation.
The reference for the verdict therefore makes each such access unknown (20,332 over the run, most of them during the load), and the bits that depend on it are left out and counted.
The comparison with the plain reference stays beside it as a listed miss.

The reference of the release commit left out only the accesses at a BIST enable change; commit 918bd6b, after the release, adds the two-port accesses of one word and fills the memories before the last load edge.

.. list-table::
   :header-rows: 1

   * - Capture, compared with
     - Slow
     - Fast
   * - the reference with such accesses unknown, commit 918bd6b
     - PASS: 18,051 bits compared, 4,036 left out, no mismatch (717 s)
     - PASS: the same counts (785 s)
   * - the reference with BIST enable changes unknown, release commit 936e6b9
     - PASS: 19,651 bits compared, 2,436 left out, no mismatch (1,107 s)
     - FAIL: 19,651 compared, 977 mismatches, all on two-port collisions (1,096 s)
   * - the plain reference without delays, either commit
     - FAIL: 22,087 compared, 729 mismatches
     - FAIL: 22,087 compared, 1,623 mismatches

Every plain mismatch is a memory's read register, a delta-queue entry or a rotator stage fed from the memories, and every one lies in the left-out set.
A reference that gave every register 10 ps from clock to output matched the plain reference on all 22,087 bits, so the plain reference has no race between clock branches.
``make timing-sim-scan-bad`` flips a known bit of an unload, makes one unknown and swaps two chains, and each must fail with its expected reasons.
A first capture testbench counted the port delays from the ``clk`` port instead of the reference register and failed on eight setup checks of ``scan_en`` at the last load edge (``u_control.event_count[41]``, 282 ps before the clock against 366 ps) and 655 mismatches; that was the testbench's fault.

The whole set on the release commit
-----------------------------------

``make release`` runs the subset ``make timing-sim-release`` beside the partition's sign-off run, on the cores that run leaves free: the testbench's runs but ``workload``, ``settle`` and ``errors``, the reset check with every reset together, and scan shift, at both corners (16, 2 and 2 runs).
In the release run of release 1.4 it took 1,066 s beside the partition's 1,119 s and passed (run record Release 1.4).
The rest takes about as long again, so the whole set ran once more with ``make timing-sim`` on the release's own build after the run, from 15:52 to 16:41 UTC, four runs of two threads side by side, reusing the subset's results:

.. list-table::
   :header-rows: 1

   * - Runs
     - Slow
     - Fast
   * - every run of the testbench (11)
     - 11 PASS
     - 11 PASS
   * - reset check, together and each alone (4)
     - 4 PASS, 399 to 454 s
     - 4 PASS, 385 to 546 s
   * - scan shift
     - PASS
     - PASS
   * - capture against the verdict's reference
     - PASS
     - FAIL, 977 mismatches (two-port collisions, passes from commit 918bd6b)
   * - capture against the plain reference
     - FAIL, 729 mismatches (listed miss)
     - FAIL, 1,623 mismatches (listed miss)

``make timing-sim-bad`` passed on the same build in 93 s: every case failed with its expected reasons.
The capture test is not in the release's subset, so the release gate does not judge it.

Not checked
-----------

- Input values between an input's maximum delay and the testbench's own drive point, which the harness shows as unknown (``smp*`` by 1.167 ns, ``tms`` and ``tdi`` by about 14.5 ns).
- The 100 ps that the constraints allow between ``clk`` and ``aclk``, and the derates and clock uncertainty of sign-off.
- The first reset cycles, shortened by up to half the clock's arrival while the harness's lead ramps in.
- Reset assertion through a register's reset pin, whose delay the SDF gives as zero.
- The memories' test-clock read delays, which take the functional clock's values, and the slow corner's memory checks, which the simulator widens.
- Capture with ``test_mode`` high at 120 MHz, which no constraint mode times; one random pattern (seed 1) and one launch and capture pair; synchronizers loaded at their flushed values.
- The typical corner, which serves only the power run.
