Verification
============

The design is verified by a self-checking testbench of ``btt_top`` (``tb/btt_tb.sv``), written from :doc:`interface` and compared against the reference model (``model/btt_model_pkg.sv``).
The model holds the exact bin update, peak search, interpolation and growth test, and a model of each plane's states, clear triggers and settling.
The testbench compares every flag record and every result word per plane in bunch order, checks the bounds that the interface gives on latency and reset behaviour, and judges no output before ``rst_n`` has been low for four ``clk`` edges.
The partition ``btt_plane`` is tested where it stands, as ``dut.u_plane0`` in the same testbench.
It runs in the simulator and in Verilator (``make bench-verilator-all``, ``make bench-sim-all``), and in the sign-off command's bench check.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Four planes of 64 bunches at eight bins with tones, sustained; prints ``FIGURE results_per_turn`` and gives the activity for power
   * - ``latency``
     - One plane active; prints ``FIGURE flag_latency_cycles`` for bunches that met no other record
   * - ``idle``
     - Turn markers without valid samples: no result, no flag
   * - ``partial``
     - Planes 0 and 1 with 16 bunches each
   * - ``settle``
     - A steady tone after enable and after ``rst_n`` alone: no unstable flag while unsettled; a growing tone flags once settled
   * - ``errors``
     - A missing sample (only its bunch unsettled for 33 turns), early and missing turn markers, the queue overflow pattern, more than 64 masked slots, a turn without samples, mask excess after a disable
   * - ``resets``
     - Each reset alone in mid-traffic with an access in the first cycle after it, all resets at their minimum length together, a reset in each cycle of a configuration write
   * - ``stall``
     - Long ``res_ready`` stalls: dropped words counted, flags go on
   * - ``axi``
     - History reads aimed at write-backs, configuration writes while enabled, disable with a record offered, ``aresetn`` alone in mid-traffic
   * - ``bist``
     - BIST of all 18 memories over JTAG, IDCODE, refusal with a plane enabled, abort by ``rst_n``, an enable written during BIST
   * - ``interp``
     - Tones between bins against the model, the mean error at 9.25 bins, bunches that wait for their bank

Case benches
------------

Three benches of their own cover cases that the top-level testbench does not reach, and each must fail on the RTL with the fix of its case reverted (``make bench-extra``, ``make bench-extra-bad``, run record RTL defects found in verification).
The sign-off command runs the first two in its coverage and mutant checks, and its bench check runs only ``tb/btt_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Bench and run
     - What it covers
   * - ``tb/btt_plane_tb.sv``, ``short_disable``
     - The partition at its own ports: disables of one and two ``clk`` cycles at random points of the record traffic, with no record offered after the disable until the plane has cleared and taken a marker, 32 tries a seed
   * - ``tb/btt_plane_tb.sv``, ``overflow_once``
     - 64 contiguous slots with ``pk_ready`` low for four turns: one overflow pulse until the clear, then a full turn of records
   * - ``tb/btt_top_cases_tb.sv``, ``mask_strobes``
     - K0 and MASK writes with every kind of byte strobe, disabled and enabled: the strobed bytes only, the refusal flag, and no change or flag for a write that strobes none of the register's bytes
   * - ``tb/btt_top_cases_tb.sv``, ``bist_aresetn``
     - ``aresetn`` during a BIST run: the status reads zero over AXI and JTAG, no run reports done, and a plane enabled at once after the reset starts its clear
   * - ``tb/btt_top_cases_tb.sv``, ``counter_clears``
     - Events counted on all four planes, then a write with each kind of strobe to one counter of one plane at a time: exactly that counter clears and the other fifteen stay
   * - ``tb/btt_status_handshake_tb.sv``
     - The BIST status crossing, with the BIST control and the TAP wired as in the top, ``tck`` drifting against ``clk`` and the ``clk`` copy of ``aresetn`` at 300 phases: the word and its request change only after an acknowledge, and no capture falls within one ``tck`` period of a change of the word

Figures
-------

From the sign-off runs of both levels on commit 2a2017b (run record Fill rules across the levels), mutants counted by the design's own bench alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Results per turn, fewest of one turn
     - 256
     - at least 256
   * - Flag latency, uncontended
     - 32 cycles
     - at most 40
   * - Line coverage, top and partition
     - 98.5% and 97.9%
     - 90%
   * - Branch coverage, top and partition
     - 96.6% and 96.6%
     - 90%
   * - Mutants caught, top
     - 27 of 30, and 18 of 20 in control logic
     - 26 and 14
   * - Mutants caught, partition
     - 27 of 30, and 19 of 20 in control logic
     - 26 and 14

Netlist simulation
------------------

Two checks run in the simulator besides the sign-off command, on the flat final netlist: the top's netlist with the partition's netlist for its four instances, the kit's cell models without timing, and the kit's functional SRAM models.
Every register and memory starts unknown, and the netlist has no delays, so these runs say nothing about timing.

The reset check (``make xcheck``, ``tb/btt_reset_xcheck_tb.sv``) runs on the RTL and on the netlist.
All three clocks run, and every input is held at its idle value, which is low except for ``tms``.
Each reset is held for exactly its minimum low time, once with all three asserted together from the start and once with one after another (``trst_n``, ``aresetn``, ``rst_n``).
The control outputs ``res_valid``, ``flag_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid`` and ``tdo`` are then sampled for 1,500 ``clk`` cycles, in which each reset is applied once more alone, and an unknown or floating value fails the run with the port and the time.
The ``clk`` and ``aclk`` outputs are sampled on every falling edge of ``clk``, and ``tdo`` on every rising edge of ``tck``.
A run in which no control output is unknown before the first reset acts also fails, because it cannot have started from X.
``make xcheck-bad`` runs the RTL without the reset of ``s_axi_rvalid``, and must fail on that port.

The BIST check (``make bist-netlist``) runs the ``bist`` run of the testbench on the netlist, and reads BIST_RESULT as the testbench reads it over AXI to list the pass bit of each memory.
The testbench used to check that ``scan_out`` stays low in functional operation, as the RTL drives it.
On the stitched netlist that check failed from cycle 16 in every run, because each ``scan_out`` follows the last flop of its chain, so it was taken out and the chains are left to the scan shift check.
``make bist-netlist-bad`` sticks bit 5 of the read data at 0, first in the single-port SRAM core model and then in the two-port one.
Each case must fail in exactly the memories built on that core, and together the two cases clear each of the 18 pass bits once.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL
     - Final netlist
   * - Control outputs known after reset, resets together
     - pass
     - pass
   * - Control outputs known after reset, resets one after another
     - pass
     - pass
   * - Memory BIST, BIST_RESULT
     - 0x07FFFF, 18 of 18 pass
     - 0x07FFFF, 18 of 18 pass
   * - Stuck data bit, single-port core
     -
     - memories 2, 3, 6, 7, 10, 11, 14, 15 and 16 fail
   * - Stuck data bit, two-port core
     -
     - memories 0, 1, 4, 5, 8, 9, 12, 13 and 17 fail

The BIST result rests on the kit's functional SRAM models, so it shows the BIST logic and its connections to the macros, and not the macros' own bit cells.
The netlist BIST run covers 143 us of simulated time.

Timing simulation
~~~~~~~~~~~~~~~~~

The same flat netlist also runs with SDF of the routed layouts at the slow corner (maximum delays, extraction with fill) and the fast corner (minimum delays, extraction without fill), with the kit's timed cell and memory models and every timing check on: setup, hold, recovery, removal and pulse width, with negative limits, and a violation makes its register unknown (``make timing-sim``, run record Timing simulation of the final netlist).
The SDF comes from the flat timing session (``make sdf``), and an annotation check fails on any cell, path, net or check of the netlist that does not take its value from the file, except two kinds listed with their reasons.
The checks are off only on the synchronizers' pins that take data from outside their wrapper in another clock, which a query finds: the data pins of the nine first stages, and the reset pins of the second stages of the two TAP reset synchronizers, which release with the first stage's while their data is the reset value already.

A harness beside the locked testbench clocks the netlist so that the constraints' reference register sees the testbench's edges, makes each synchronous input unknown from its minimum to its maximum input delay, and holds each output to be stable and known inside its output window.
Every run of the testbench passes this way at both corners, with the FIGURE lines of the RTL.
The reset check runs on a new testbench that loads a random state through the chains and then applies every reset alone and all three together, and scan runs a shift through every chain at 25 MHz and a capture test of two ``clk`` pulses at 120 MHz between a random load and the unload, compared with the same sequence without delays.
``make signoff`` runs a named subset (``make timing-sim-release``) beside the partition's sign-off run, and the whole set runs with ``make timing-sim``.
``make timing-sim-bad`` must fail on a ``clk`` of 6.5 ns, an SDF without ``u_plane2``, the slow corner's port timing at the fast corner, a reset run from X, and capture unloads with a flipped bit, an unknown bit and two chains swapped.

Scan shift
----------

The chains are checked on the final netlists by ``make check-scan``.
A trace (``scripts/scan_chains.tcl``) follows each chain from its ``scan_in`` port through buffers, inverters, lockup latches and, at the top, the partitions' own chains, to its ``scan_out`` port.
It fails where a chain stops, forks or ends on another port, where its length differs from the one that the layout stage reported, where a scan flop is in no chain, or where a flop's clock cannot be traced to a port.
The testbench (``tb/scan_shift_tb.sv``) then holds ``test_mode`` and ``scan_en`` high with every reset inactive, runs the clocks at the shift constraints' period, and shifts a random stream 64 bits longer than the longest chain through all chains at once.
Each bit must appear at ``scan_out`` exactly the chain's length later, and a loaded pattern must come out again after the clocks stop for eight cycles.
The run is in four states, so an unknown bit after the first pass fails too.
The netlist runs without delays, so the check covers order and connection; the timing simulation shifts the same way with SDF at both corners, and adds a capture test.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Bits compared per chain
     - Mismatches
   * - ``btt_plane``
     - 4
     - 1051
     - 2166
     - 0
   * - ``btt_top``, flat
     - 8
     - 2760 and 2761 (two partition chains and 658 or 659 of the top's flops)
     - 5585 and 5586
     - 0

Chains 0 and 1 of the top pass from ``clk`` to ``aclk`` flops (89 and 20 of them) through one lockup latch each.
``make check-scan-bad`` swaps two scan inputs and leaves a third open in a copy of the partition's netlist, and must fail the trace and the simulation on exactly chains 0, 1 and 2.
The floorplan check's own failing case bypasses the top's lockup latches and must fail on the two clock changes.

Flat timing and clock trees
---------------------------

The sign-off command times each level on its own, the top with the partition's Liberty views.
``make check-flat`` times the design flat: the top's and the partition's final netlists, the top's parasitics and the partition's for each of its four copies, in each mode at the slow and fast corners, one session each, with the 5% derate that the sign-off uses.
It fails on negative slack, an unconstrained endpoint or a constraint that matches nothing, and compares the worst slack ending in each level with that level's recorded sign-off.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.668
     - +0.176
   * - shift, slow
     - +3.801
     - +0.177
   * - bist, slow
     - +0.668
     - +0.176
   * - func, fast
     - +2.605
     - +0.051
   * - shift, fast
     - +6.767
     - +0.051
   * - bist, fast
     - +2.605
     - +0.051

These figures come from ``make check-flat-timing`` on the layouts of release 1.1 (commit 67e3fe6).
On the filled layouts of release 1.2, with the fill in the flow's extraction, the same target gives setup +0.654 ns and hold +0.060 ns (run record Release 1.2).
The worst setup path lies in the partition, 0.082 ns below its own sign-off (+0.750 ns), because the router's extraction that flat timing reads finds about 3.6% more capacitance than sign-off's.
Before sign-off read the kit's cell Liberty and the flow the kit's via resistance, the gap was 0.129 ns (run record Plane partition, flat setup slack against sign-off).
Hold inside the partition is +0.051 ns flat against +0.047 ns at its sign-off.
``make hold-paths`` lists the ten worst hold paths of the top and of the flat design in each mode at the fast corner, with their clock arrivals and class (run record Top and flat design, worst hold paths at the fast corner).
``make check-flat-timing-bad`` times the functional mode with a 7.0 ns core clock and must fail.

The same target measures the clock trees of the top (on the partition's timing views) and flat: insertion delay and skew per group of sinks, and the slew at every pin of each tree, per mode and corner.
In func mode it also holds the flat tree to the limits of the plan (Clocking): the mean arrival of the partitions' registers within 0.05 ns of the top's registers' mean at the slow and at the fast corner, the spread of ``clk`` over all its sinks at most 0.30 ns at the slow corner, and the mean of ``aclk``'s registers within 0.05 ns of that of all ``clk`` registers at both corners.
On the layouts of release 1.1 the offset is +0.001 ns at the slow corner and -0.033 ns at the fast corner, the 22,042 sinks of ``clk`` are reached between 2.761 and 3.001 ns at the slow corner (0.240 ns apart) and between 1.179 and 1.357 ns at the fast corner, and ``aclk`` lies -0.004 and -0.039 ns from ``clk``.
On those of release 1.0 the partitions' registers lay 0.431 and 0.155 ns ahead of the top's and the spread was 0.690 ns (run record Top and flat design, balance of the clk tree).
``make check-clock-tree-bad-flat`` derates the cells inside the partitions and must fail on the offset and on the spread.
The worst slew on the tree is 0.359 ns at the slow corner, on the top's gated branch of the interpolator, where it was 0.337 ns in release 1.0.
No constraint of either level limits the slew on clock paths, so the slew check can only fail on a limit given to it, which ``make check-clock-tree-bad`` and ``check-clock-tree-bad-top`` do with 20 ps.
``make port-margins`` times every port of the top alone and flat in each mode at both corners, and fails on a flat hold under 0.05 ns or a negative setup (run record Top, port margins alone and flat).
``make hold-buffers`` classes the top's hold buffers by the worst hold path through each.

Surviving mutants
-----------------

The list is the draw of the sign-off runs of commit f75c9a6, whose RTL mends the defects of run record RTL defects found in verification.
The six survivors that the draw of release 1.4 also held were applied by hand then to a copy of the RTL and run through all eleven runs; the two new ones below were judged from the RTL alone and not applied by hand.
None of them changes a behaviour that the interface defines at the ports, so no port-level test can catch it; they are listed here and the design is not changed for them.
A third new survivor, a write to one plane's counter clearing the neighbouring plane's, is caught by the ``counter_clears`` run of the top's case bench, which the sign-off's mutant check runs; by the design's own bench alone, which binds at a release, it still survives (top 27 of 30 and 18 of 20, partition 27 of 30 and 19 of 20).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no port shows it
   * - partition
     - The ring memories' clock gate always open
     - Power only; the memories ignore clock edges while their enable is low.
   * - partition
     - Positive saturation of the rotated imaginary part removed
     - Not reachable: the largest state is 4 x 32768 x 32, below 2^23 - 1.
   * - partition
     - The tracker's turn reference set one cycle after a reset or disable ends
     - Matters only before the first marker, when the plane is still clearing or waiting.
   * - partition
     - The tracker's clock gate no longer opened by the absence of the kill
     - The first cycle of a disable opens it (``flush``) and the enable opens it otherwise, so it only closes a cycle earlier when a disable begins.
   * - top
     - The mid-record term of plane 2's ``pk_ready`` stuck at 0
     - A record starts only when the other buffer entry is free, so the term never decides ``pk_ready``.
   * - top
     - The AXI history read's issued flag resetting to 1
     - The read is repeated until acknowledged and returns the word of a few cycles later; the interface fixes no latency for it.
   * - top
     - The partition's address, data and strobe registers loaded in every cycle but a configuration write's
     - The AXI slave holds the command's address, data and strobes from before its toggle until the response, so the registers hold the same values when the write is issued; they only change between writes, when no write is issued.
   * - top
     - The history memories' BIST finishing two cycles early
     - The 256-word history test finishes long before the planes' 512-word test, and done waits for the planes.

The assertions on memory collisions in the ring buffer, the bin engine and the growth history wrapper start once their module has seen ``rst_n`` low, so a start from all ones or from a random state does not trip them before the reset has acted.

Known weaknesses
----------------

- The TAP's copy of the BIST status refreshes only on ``tck`` edges, so after an ``aresetn`` while ``tck`` was stopped, a data-register scan of BIST_STATUS started right after ``tck`` restarts returns the word from before the reset. The wait of 7 ``tck`` cycles in the integration notes (Memory BIST over JTAG) covers it.
- The busy bit that follows the partitions' BIST engines after an ``aresetn`` outlasts the top's sequence only while the AXI port is not ready, so no port test shows that part of the fix.
- Memory selects in idle are not visible at the ports, so the testbench does not check them; the power-ratio script checks every SRAM enable over the idle window on the final netlist.
- Turn errors during clearing and waiting, the clear count straight after ``rst_n`` and counter saturation at 65535 are not checked.
- The timing simulation drives each input at the testbench's own time where that lies after the input's maximum delay (``smp*`` by 1.167 ns, ``tms`` and ``tdi`` by about 14.5 ns), and shows an unknown value in between, so a new value between the maximum delay and that time is not emulated. Neither the 100 ps that the constraints allow between ``clk`` and ``aclk`` nor the derates and clock uncertainty of sign-off are in it, and its first reset cycles are shorter than the period by up to half the clock's arrival (run record Timing simulation of the final netlist).
- The SDF writer gives every register's reset arc a falling delay of zero, where the timer computes about 0.38 ns at the slow corner, so in the timing simulation a reset reaches Q at once. Only the JTAG TAP and its reset synchronizer drive their reset pins.
- The kit's memory Liberty has no read arc from the test clocks, so the timing simulation gives those paths the functional clock's read delay, an estimate. At the slow corner the memories' checks cannot be met exactly by one delayed clock, and the simulator widens their windows, which can only add violations.
- The BIST and scan-shift netlist checks and the activity runs for power run without delays, and the activity with the typical corner's delays was measured once, not in every release (run record Power ratios and drop maps).
- The scan chains are checked by shifting and by one random capture pattern (seed 1, one launch and capture pair); no test patterns are generated and no fault coverage is measured. That capture, compared with the plain run without delays, fails at both corners (913 of 22,109 bits at each on the layouts of commit 2a2017b) on memory accesses that the random load makes and operation never does: a BIST enable that changes at an accessed edge, and both ports of a two-port memory on one word at one edge. No timing check covers either, and the models settle them by picoseconds. The verdict leaves those bits out and counts them (3,518 of 22,109 on those layouts) and passes at both corners. On the release commit of release 1.4 its reference still took the two-port case as the plain run does, and the fast corner failed on 977 bits. Loading the BIST controllers idle in the pattern was not tried. No constraint mode times capture at 120 MHz with ``test_mode`` high, which only switches the static reset bypasses and opens the clock gates (run records Timing simulation of the final netlist, and Fill rules across the levels).
- Neither level's constraints limit the slew on clock paths, so the clock-tree check reports slews but fails only on a limit given to it.
- The balance of the top's tree cannot bring both corners to zero, because a buffer stage scales by about 2.35 between the corners and the offsets it corrects by other ratios. On the layouts of release 1.1 the partitions' registers end 0.033 ns late at the fast corner and ``aclk``'s 0.039 ns early, against limits of 0.05 ns. The tree stage repeated from the placed top of commit 3c9c37d landed within the offset and spread limits but missed ``aclk``'s alignment by 0.001 ns at the slow corner and 0.008 ns at the fast corner (run record Top and flat design, balance of the clk tree).
- Flat timing reads the partition's worst setup about 0.1 ns lower than its sign-off, because the router's extraction, which flat timing reads, finds about 3.6% more capacitance than sign-off's on the same rules without fill and counts the fill, which sign-off's leaves out. Which of the two is nearer silicon was not checked (run records Plane partition, flat setup slack against sign-off, and Fill of both levels).
- Port budgets count from the register at the mean clock arrival of the level's registers, and flat the mean of ``clk`` includes the partitions' registers, which the top's repair does not see. On the balanced layouts of release 1.1 the two references lie within 0.018 ns of each other, so every ``clk`` port keeps within 0.020 ns of its margin at the top alone, and the smallest flat hold of any port is +0.063 ns on ``s_axi_araddr`` (run record Top, port margins alone and flat). The margin rests on the balance, and a layout that misses the balance limit by far would shift it again.
- The activity runs for power start the design from a random state in two states, so an effect that only an unknown value would show is not seen there; the reset check covers the control outputs in four states.
- Sign-off's extraction leaves the fill out, so sign-off's timing is that of the layout without fill. Flat timing, the flat tree's limits and the port margins read the flow's extraction, which adds the fill as capacitance to ground only, at about 35 to 46% of what grounded shapes of the same size add (run record Fill in the flow's extraction). No field solver gave the floating value, and the argument that a wide floating tile adds nearly what a grounded one does puts the truth nearer the grounded figures, so the flat setup of +0.654 ns most likely lies above it; with every fill shape as a grounded conductor, which bounds the fill's capacitance from above, the same path gives +0.636 ns. The fill also moves every clock arrival, by up to 20 ps at the slow corner and 8.6 ps at the fast one, so the layout without fill does not bound hold; flat hold reads +0.051, +0.060 and +0.064 ns without fill, as extracted and with grounded fill. Neither bound is proven, since slack does not follow capacitance where the clock arrivals move too.
- Every global density minimum is met at both levels, and no window of the partition misses. At the top, in the release run of release 1.2, the kit's deck flags 61 windows of 800 um, all over the notch, which it counts as empty: 12 on Activ (rule AFil.g2) and 8, 13, 12, 8 and 8 on Metal1 to Metal5 (rules M1Fil.h to M5Fil.h). They stand in ``signoff/pending``, so the top's sign-off is SIGNOFF OPEN and not signed off. ``make check-density-windows`` holds each flagged window to its minimum within the outline by the deck's own figures, where the lowest are 29.25% on Metal2 and 35.90% on Activ, and gives what the neighbour's part of the worst window needs: at least 24.2% of Metal2, 21.1% to 23.7% of the other metals and 22.9% of Activ, against the 25% of the rule. No run of the kit's deck on a whole chip with the neighbour's block in the notch has confirmed those figures, and the check reads the deck's own report, so it can be no more right than that report (run records Fill of both levels and Release 1.2).
- The top's sign-off and release-bar runs use the deck's main rules, since the top's configuration leaves the extra rules out; they run on the same GDS in a run of their own (``make signoff-top-extra``), whose verdict the top's sign-off verdict does not include.
- The top's sign-off DRC, its extra-rule run included, checks the top without the partitions' shapes, so no rule between the top's metal and a partition's fill or wires is judged by it. ``make check-fill-drc`` (in ``make signoff``) runs the kit's filler tables on the whole GDS, and ``make kit-drc-windows`` the main deck and the extra rules on 45 windows of 100 um where the levels meet; the band of 5 um along a window's cut edges is not judged, and the extra rules have not run on the whole GDS (run record Fill rules across the levels).
- The kit's main deck on the whole top GDS finds 8,704 markers of ``metal1_pin_Offgrid``, all on Metal1 pin shapes of the kit's SRAM cells, which lie off the 5 nm grid in 14 of the kit's memory cells and in none of the design's. The sign-off command takes the memories as black boxes and does not count them; the project draws no memory and has not changed them, so they stand as a miss of the kit's memories (run record Fill rules across the levels).
- The timing simulation's copy of the SDF gives the tie cells' nets, and the buffers fed from them alone, no delay (1,040 buffers and 9,035 net arcs at the slow corner), since from the simulation's unknown start the reset pins behind 24 buffers would rise only at 6.69 ns, at the first ``clk`` edge, where their recovery checks would see a release that silicon never makes. A fault of those buffers' timing is therefore not seen in that simulation; they carry no switching signal (run record Fill rules across the levels).
- The current-density limits hold for 11 years at 105 C, above the block's use at the typical corner and below its slow timing corner at 125 C. The specification gives no mission profile, so ``make check-em`` holds currents to the limits as given, and the chip must derate them for its own temperature and lifetime (run record Electromigration of the supply grids and signal nets).
- A via's current is shared among its cuts evenly, plus a bound on the spread of the two plates' voltages over the array, read from the drop analysis's own pieces. The analysis resolves a plate only along those pieces, so a spread across a wide strap within one array is not seen. Where the analysis merged the nodes of several vias, the nearest via takes all of their current, which raises its figure and lowers its neighbours'.
- Currents next to the memories' supply pins come from the memories' typical Liberty, and the memories' own grids are black boxes to the analysis, so those figures are estimates and nothing inside a memory is checked.
- The partition's TopMetal1 straps carry no current in its own analysis, which holds its pins at the supply, and at the top each partition's current enters at its pins' centres, not along them as the cells draw it.
- Signal nets are held to a bound on the average absolute current at the driver, from sign-off's extraction without fill, against the kit's DC limits. RMS and peak current are not checked, since the kit gives no limits for them. The flow's extraction with fill raises the worst ratios from 0.145 and 0.322 to 0.150 and 0.325, and the largest rise that the record Fill in the flow's extraction measured with grounded fill (1.68 times) would bring the worst to 0.55. No net needed the check piece by piece, which is not written, so a net over its bound fails.
- Only the full-load window is checked for current density. Scan shift at 25 MHz and BIST, whose switching differs, were not analysed.
- The power analysis reads the memories' outputs from the dump only through run-time copies of the memories' Liberty without their clock-to-output arcs, so those outputs have no slew of their own. A combinational arc in their place, which keeps the slews, changed full load by 0.002 mW (run record Power ratios and drop maps).
- In the power run with the typical corner's delays, nets stay unknown until the clock tree settles and the register model then loses part of the random start, so 24,874 nets are unknown at the start of the full-load window and idle starts with 407,257 constant unknown nets. The analysis counts each change to or from an unknown value as half a transition.
- The partition keeps five inverters that drive nothing (``make check-cell-loads``, listed open), and the top's balance follows the partition's timing views so closely that each fix tried moved the flat tree over its spread or ``aclk`` limit (run record Plane partition, cells that drive nothing).
- TopMetal2 in the partition stands at 25.14% against 25%. The partition's TopMetal2 lanes leave the top's straps a range of phases 3.60 um wide; the grid stage takes the middle and fails when the range closes, which a change of the top's floorplan or strap pitch can do (plan, Fill).
