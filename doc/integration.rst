Integration notes
=================

Waterton-BTT is delivered as the hardened top ``btt_top`` with four placed copies of the partition ``btt_plane`` inside it.
Chip integration places it around the neighbour's capture block, feeds it three clocks and its supply, and connects the sample, result, flag, AXI4-Lite, JTAG and test ports.

Requirements on the chip
------------------------

- ``aclk`` must be divided from the same source as ``clk``, with its rising edges within 100 ps of every other rising edge of ``clk`` at the block's pins. The block times every path between the two clocks as synchronous, with those 100 ps as uncertainty, and has no synchronizer between them.
- ``tck`` runs at up to 20 MHz with any phase against the other two clocks, because every crossing from it is synchronized inside.
- ``rst_n`` must be held low for at least 4 ``clk`` cycles and ``aresetn`` for at least 4 ``aclk`` cycles, with the clocks running. ``trst_n`` must be held low for at least 2 ``tck`` cycles. The resets may be applied in any order.
- The samples must arrive in the slot timing of :doc:`interface`: a turn marker with slot 0, one slot every three ``clk`` cycles, 576 cycles a turn.
- ``scan_en`` and ``test_mode`` must be held low in functional operation and in memory BIST.
- Every output must meet a repeater of the chip within 200 um, which the budgets below take as a load of 40 fF.
- The chip's TopMetal2 grid must feed all ten supply taps.

Placement
---------

The block's outline is an L around the neighbour's capture block, which fills the south-east notch of the bounding box.
The notch spans x = 1,885.44 to 3,705.12 um and y = 0 to 1,874.88 um from the block's origin at its south-west corner (1,819.68 x 1,874.88 um).
The block's abstract keeps the bounding box of 3,705.12 x 3,096.66 um as its SIZE and gives the L as two rectangles on the OVERLAP layer, with no obstruction or pin inside the notch, so the neighbour's block may use every layer there.
``make check-notch`` holds the abstract, the final DEF and the merged layout against each other and fails on any shape of the block inside the notch; shapes may touch its edges.
The block's shapes, the sample pins among them, may reach the notch's edges, so the neighbour must keep the kit's spacing rules to those edges, which a halo of 1 um on Metal1 to Metal5 and 5 um on TopMetal1 and TopMetal2 covers.
Sample pins lie on the notch's inner edges and touch them, so the neighbour's wires reach them across its halo: planes 0 and 1 on the north edge near the corner (Metal2 and Metal4), planes 2 and 3 on the west edge beside their partitions' pin corners (Metal3 and Metal5), at the positions in the pin tables below.
AXI4-Lite, JTAG, clocks, resets and test pins lie on the west edge, and results and flags on the north edge.

Pins
----

The tables below list every signal pin of the final layout by edge, with its layer and position.
They are generated from the top's final DEF by ``make pin-table`` (``scripts/pin_table.py``).
The script fails on a pin that lies on no edge of the outline, a missing PINS section or a line that it cannot read, and ``make pin-table-bad`` must fail on a DEF with such faults.
The sample pins touch the notch's edges, and the abstract leaves the notch free on every layer, so the neighbour's wires meet them from the notch.
On the north and west edges the pins were placed by the router's pin placer on two layers, so bus bits are not in order and two pins may share a position on different layers.

.. include:: generated/btt_top_pins.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional and memory BIST
     - Scan shift
     - Source
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - core clock, three times the bunch clock
   * - ``aclk``
     - 16.666 ns (60 MHz)
     - 40 ns (25 MHz), in phase with ``clk``
     - divided from the source of ``clk``
   * - ``tck``
     - 50 ns (20 MHz) or slower
     - 50 ns, the TAP is outside the chains
     - JTAG, asynchronous

Setup is timed with 250 ps of uncertainty and hold with 50 ps, and every path between ``clk`` and ``aclk`` with 350 ps and 150 ps, which include the 100 ps of alignment that the chip must keep.

The insertion delay of each clock from its pin to the block's registers, on the final layout flat, late arrivals with the 5% derate:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow corner, mean (earliest to latest)
     - Fast corner, mean (earliest to latest)
   * - ``clk``
     - 21,988 registers and 54 memory clocks, partitions included
     - 2.902 ns (2.761 to 3.001)
     - 1.262 ns (1.179 to 1.357)
   * - ``aclk``
     - 111
     - 2.898 ns (2.893 to 2.904)
     - 1.224 ns (1.218 to 1.228)
   * - ``tck``
     - 75
     - 0.645 ns (0.638 to 0.650)
     - 0.282 ns (0.276 to 0.286)

``clk`` reaches the top's own registers at a mean of 2.903 ns and the partitions' at 2.902 ns at the slow corner (1.237 and 1.270 ns at the fast corner), so the chip may take either mean as the block's.
A chip tree that aligns ``clk`` and ``aclk`` at the block's pins leaves their registers within 0.04 ns of each other inside it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
     - Inside the block
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - two-stage synchronizer, then a pipelined distribution to the partitions
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles (8 ``clk`` cycles)
     - two-stage synchronizers on ``aclk`` and on ``clk``
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles
     - asynchronous assertion, release through two-stage synchronizers on ``tck`` and on ``clk``

What each reset clears, and when the ports accept transfers again, is given in :doc:`interface` (Clocks and resets).
Each reset pin meets only its own synchronizer, within one ``clk`` period of the pin.
In test mode the synchronizers are bypassed and the reset pins act directly.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp<p>_*``
     - ``clk``
     - 3.0 ns input delay, since the neighbour abuts
   * - ``res_data``, ``res_valid``, ``flag_*``
     - ``clk``
     - 4.5 ns output delay, since the acquisition block is across the die
   * - ``res_ready``
     - ``clk``
     - 4.5 ns input delay
   * - ``s_axi_*``
     - ``aclk``
     - 7.5 ns input and output delay
   * - ``tms``, ``tdi``
     - ``tck``
     - 10.0 ns input delay
   * - ``tdo``
     - ``tck``
     - 10.0 ns output delay, launched on the falling edge of ``tck``
   * - ``scan_en``
     - ``clk``
     - 1.0 ns input delay, since the pin feeds every partition without a register
   * - ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 4.0 ns input and output delay
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - none
     - asynchronous

Budgets count from the mean clock arrival at the block's registers.
Inputs are timed as driven by a ``sg13g2_buf_4`` (``sg13g2_buf_8`` for the clocks), and outputs with a load of 40 fF.
The budgets are the same in every mode.

Supply
------

The block's supply pins are its TopMetal2 taps: five per rail, three on the north edge near 1/6, 1/2 and 5/6 of the width and two on the west edge beside ``u_plane2`` and ``u_plane3``.
The three north taps of each rail stand on the supply ring, inside the north edge, and the two west taps end the TopMetal2 straps at the west edge.
The block's static drop budget is 2% of the supply at 1.25 times full-load power, shared as 0.6% inside each partition and 1.0% in the top.
The block routes signals on Metal1 to TopMetal1 and keeps TopMetal2 for supply.

The table gives each tap's current at full load (four planes of 64 bunches), from the static drop analysis of the top's sign-off run at the power that the same run's power check measures at the typical corner.
The current of a tap is the sum of the currents in the grid's branches that leave it, and the taps of each rail must add up to the full-load power divided by the supply, or the table is not written.
It is generated by ``make tap-table`` (``scripts/tap_table.py``) from the top's final DEF and the sign-off run in ``build/signoff/btt_top``, which must have read that DEF.
``make tap-table-bad`` gives it the partition's run instead, and it must fail.
Every current scales in proportion to power, at 1.25 times full load as at the full-load figure of the project's own flat power run (the run record Power ratios and drop maps), which takes its activity from the testbench on the flat final netlist.

.. include:: generated/btt_top_taps.rst

Power
-----

The chip's TopMetal2 grid must carry into each tap at least the current below, which ``make check-em`` takes from the drop analysis of ``make ir-maps`` at 1.25 times full-load power.
Full load there is the 162.83 mW of the project's own flat power run, with every driven net's activity from the testbench on the flat final netlist at the typical corner, so each rail carries 169.6 mA in all (run records Electromigration of the supply grids and signal nets, and Power ratios and drop maps).
The west taps carry the most, up to 40.90 mA, on the layouts of commit 2a2017b (run record Fill rules across the levels).
With the typical corner's delays in the activity, glitches raised full load by about a quarter and the largest tap current to 49.36 mA (201.4 mA a rail) on the layouts of release 1.4, a figure measured once and not held to the release's checks.

.. list-table:: Tap currents at 1.25 times full load
   :header-rows: 1

   * - Tap
     - ``VDD`` (mA)
     - ``VSS`` (mA)
   * - North, x = 617.80 um
     - 30.81
     - 31.56
   * - North, x = 1853.04 um
     - 32.36
     - 32.43
   * - North, x = 3088.28 um
     - 30.93
     - 31.28
   * - West, beside ``u_plane2``
     - 38.62
     - 40.90
   * - West, beside ``u_plane3``
     - 36.91
     - 33.43

The same check holds every wire and via of the block's grid, and every signal net, to the current-density limits of the kit's process specification (section Maximum Current Densities), which hold for 11 years at 105 C.
The specification of the block gives no mission profile, and its slow timing corner is at 125 C, so the chip must judge the block's ratios against its own profile.
At 1.25 times full load the highest ratio of current to limit in the grid is 0.404, on the TopMetal2 strap that leaves the west tap beside ``u_plane2``, and 0.312 on a TopVia2 array next to it; no piece of either level's grid is above 0.5.
In the signal nets the highest ratio is 0.277, on a clock net of the top at a single Via4 cut, by a bound that takes all of a net's charge through its driver's weakest wire and via.
The memories' own grids and currents are the kit's, and figures next to their pins are estimates from their typical Liberty.

Scan test
---------

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 2p and 2p + 1 pass through partition ``u_plane<p>``: each enters by two of the partition's four chains of 1051 flops, one after the other, and then runs through 658 or 659 of the top's own flops to its ``scan_out`` pin.
Every flop of the block is in a chain except 85 flops at the top, which stay out of scan: those of the TAP, the reset synchronizers and the synchronizers between ``tck`` and ``clk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Length
     - Partition chains
     - Top flops
     - Clocks along the chain
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2760
     - ``u_plane0`` 0 and 1
     - 658
     - 2671 ``clk``, lockup latch, 89 ``aclk``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2761
     - ``u_plane0`` 2 and 3
     - 659
     - 2741 ``clk``, lockup latch, 20 ``aclk``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2761
     - ``u_plane1`` 0 and 1
     - 659
     - ``clk``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2761
     - ``u_plane1`` 2 and 3
     - 659
     - ``clk``
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 2761
     - ``u_plane2`` 0 and 1
     - 659
     - ``clk``
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 2761
     - ``u_plane2`` 2 and 3
     - 659
     - ``clk``
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 2761
     - ``u_plane3`` 0 and 1
     - 659
     - ``clk``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 2761
     - ``u_plane3`` 2 and 3
     - 659
     - ``clk``

Each chain has an even number of inverting links, so a bit leaves ``scan_out`` with the value that entered ``scan_in`` exactly the chain's length of shift cycles earlier.
Chains 0 and 1 change from ``clk`` to ``aclk`` flops once each, through the lockup latches ``scan_lockup_0_0`` and ``scan_lockup_1_0`` (``sg13g2_dllrq_1`` with the reset tied inactive).
Each latch is enabled by the ``clk`` leaf net of the last ``clk`` flop before it and is transparent while that clock is low, so the first ``aclk`` flop takes the bit half a period after it was launched.
Without the latch the hand-over would rest on the skew between the two clock trees, as the run record Top scan chains across clk and aclk describes.

A shift runs under these conditions, which are those of the shift constraints:

.. list-table::
   :header-rows: 1

   * - Signal
     - During shift
   * - ``scan_en``, ``test_mode``
     - high
   * - ``clk``, ``aclk``
     - 40 ns (25 MHz) from the tester, rising edges together within 100 ps
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - high, since in test mode they reach the registers without their synchronizers
   * - ``scan_in``, ``scan_out``, ``test_mode``
     - 4.0 ns input and output delay against ``clk``

A load therefore takes 2761 shift cycles, 110.4 us at 25 MHz.
The constraints hold no mode for a capture cycle with ``test_mode`` high and ``scan_en`` low, so capture is timed only as far as the functional mode covers it.
``make check-scan`` traces every chain on the final netlists and shifts a random stream through all of them in the simulator, with 0 mismatches in the run of release 1.0 (run record Release 1.0), as :doc:`verification` (Scan shift) describes.
Shift timing is part of flat timing (``make check-flat``), which on those layouts gave +3.916 ns of setup slack at the slow corner and +0.051 ns of hold slack at the fast corner in the shift mode.

Memory BIST over JTAG
---------------------

The memory test is started and read through the TAP, whose instruction register is 4 bits long and captures ``0001``.
The TAP follows :doc:`interface` (JTAG and memory BIST), and the test uses two of its instructions.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Use
   * - BIST_START
     - ``1000``
     - 1 bit
     - An Update-DR with a 1 in the register requests a run.
   * - BIST_STATUS
     - ``1001``
     - 22 bits, captured in Capture-DR
     - Bits 17:0 pass, one per memory, bit 18 done, 19 refused, 20 aborted, 21 busy.

A start outside a run is accepted only while every bit of PLANE_EN in CONTROL is zero, every plane has stopped (STATUS bits 7:0 zero), the tracker and result path are idle and ``rst_n`` is high.
Otherwise it is refused.
``scan_en`` and ``test_mode`` stay low, and ``clk`` runs at its functional period.
The steps below start from Run-Test/Idle, with bits shifted least significant first.

.. list-table::
   :header-rows: 1

   * - Step
     - TMS from Run-Test/Idle
     - ``tck`` cycles
   * - Load BIST_START (TDI 0, 0, 0, 1 in Shift-IR)
     - 1, 1, 0, 0, 0, 0, 0, 1, 1, 0
     - 10
   * - Shift a 1 into the data register, Update-DR
     - 1, 0, 0, 1, 1, 0
     - 6
   * - Load BIST_STATUS (TDI 1, 0, 0, 1 in Shift-IR)
     - 1, 1, 0, 0, 0, 0, 0, 1, 1, 0
     - 10
   * - Stay in Run-Test/Idle until 870 cycles have passed since the Update-DR of BIST_START
     - 0
     - 860
   * - Scan out the 22 status bits
     - 1, 0, 0, then 21 times 0 and a 1, then 1, 0
     - 27

If busy is still set, the last step is repeated.
A run that passes reads ``0x07FFFF``: all 18 pass bits and done, with refused, aborted and busy clear.
The same status is read over AXI4-Lite at BIST_RESULT.
At a ``tck`` of 20 MHz the whole sequence takes 913 ``tck`` cycles, 45.7 us.

The wait is derived from the RTL.
Every memory runs March C- in parallel, ten operations on each word, and the partitions' 512-word ring memories set the length.

.. list-table::
   :header-rows: 1

   * - Step, from the ``tck`` edge that leaves Update-DR
     - ``clk`` cycles
   * - Start request through the two-stage synchronizer, accepted
     - 3
   * - Guard before the run
     - 4
   * - Partition's input register, request and clock gate
     - 4
   * - BIST enable raised and settled
     - 2
   * - March C- over 512 words, ten operations each (the 256-word memories finish within it)
     - 5120
   * - Last read compared, BIST enable dropped, guard
     - 4
   * - Partition's status register, the top's register, end of run
     - 3
   * - Guard after the run, done set
     - 4
   * - Total
     - 5144, 42.87 us at 120 MHz

The status then reaches the TAP's copy through a handshake that takes a new copy every round trip, within 7 ``tck`` cycles (350 ns at 20 MHz).
Done is therefore readable at most 42.87 us and 7 ``tck`` cycles after the request, 43.22 us at 20 MHz, so 870 ``tck`` cycles (43.5 us) leave a small margin.
At a slower ``tck`` the wait is 42.87 us plus 7 ``tck`` cycles, rounded up to whole ``tck`` cycles.
``make bist-netlist`` runs the same sequence in the testbench on the flat final netlist, and all 18 memories pass (:doc:`verification`, Netlist simulation).
After a run the memories hold test patterns.
The clear on each plane's next enable removes them from the plane's memories, and the tracker writes each history word before it compares one.

Bring-up
--------

After reset every plane is disabled.
Software writes each plane's K0 and MASK registers, sets GROWTH_RATIO and GROWTH_LIMIT if the defaults do not suit, and then sets the plane's bit in CONTROL.
The plane clears its memories (about 4.3 us) and starts at the next turn marker.
Its records are settled 33 turns after the first turn with beam, and the flags are meaningful from then on.
The mask and first bin can only be changed with the plane disabled.
The memory test, if it is run, comes before the planes are enabled.

Fill and density
----------------

Release 1.1, the signed-off hand-off, carries no fill.
The kit's density deck finds it below the minimum on Activ and on every metal, and above no maximum, so with that release the chip's fill must reach into the outline on Activ and every metal from Metal1 to TopMetal2, to the kit's global minimums and to 25% in any 800 um window (run record Top, density without fill).

Release 1.2 fills its outline at both levels (plan, Fill) and is the one that the rest of this section describes.
Its partition is signed off with the kit's density rules, and its top meets every density rule but the windows over the notch, which stand open, so its top is not signed off (run records Fill of both levels and Release 1.2).
Inside its L outline the block holds fill on Metal1 to Metal5, TopMetal1 and TopMetal2 (datatype 22) and Activ fill (1/22), and decap cells in place of part of its filler cells.
The top's GDS carries the outline as a prBoundary shape (189/0), which the kit's density deck takes as the area of the design.
GatPoly meets its minimum without fill and is not filled.

No layer inside the outline is left to the chip, and the chip must not add fill there.
Outside the outline the chip's fill should keep at least 2 um from it, as the block's own fill does from the inside.
The notch holds the neighbour's capture block, which brings its own fill, and any part of the notch that the neighbour leaves empty is the chip's to fill.
The block draws nothing in the notch beyond the sample pins that touch its edges.
The block's fill keeps 3 um from its pins, so the chip's wires can land on them.
Metal fill lies in the block's DEF (FILLS) as well as in its GDS, and Activ fill only in the GDS.

The densities of the filled block over its outline come from the sign-off runs of commit 2a2017b, and every global minimum is met.
The kit's deck flags 8 to 13 windows of 800 um a layer at the top, all over the notch, because it counts the notch as empty.
Within the outline the lowest of them holds 28.9% (Metal2).
For every window to meet 25% on the chip, the notch's part of the worst window needs at least 24.3% of Metal2 from the neighbour's block, 20.1% to 23.5% of the other metals and 22.9% of Activ, against the 25% that the kit's rule asks of any window.
Where the notch's part of each such window holds 25% of Activ and of each of Metal1 to Metal5, every window meets its minimum.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
     - Kit's global range
   * - Activ
     - 37.75%
     - 36.84%
     - 35% to 55%
   * - GatPoly
     - 23.42%
     - 21.74%
     - at least 15%
   * - Metal1
     - 38.11%
     - 38.45%
     - 35% to 60%
   * - Metal2
     - 35.53%
     - 35.27%
     - 35% to 60%
   * - Metal3
     - 37.16%
     - 37.04%
     - 35% to 60%
   * - Metal4
     - 39.40%
     - 38.99%
     - 35% to 60%
   * - Metal5
     - 43.89%
     - 42.87%
     - 35% to 60%
   * - TopMetal1
     - 38.64%
     - 37.45%
     - 25% to 70%
   * - TopMetal2
     - 25.13%
     - 40.65%
     - 25% to 70%

Delivered views
---------------

``make handoff`` collects the delivery of each level in ``build/handoff/btt_plane`` and ``build/handoff/btt_top``: GDS, LEF, Liberty at the slow, typical and fast corners, the gate netlist, SPEF at the three corners, a self-contained SDC of each mode (``func``, ``shift``, ``bist``), the idle, partial-load and full-load power reports (the partition's per copy), the drop maps per rail with their worst figures, SDF at the slow and fast corners, and the current-density reports of the grid (each level) and the signal nets (with the top), whose top grid report gives each tap's current.
Each folder has a ``manifest.txt`` that names every file with the make target that built it, its checksum, the commit, and the sign-off run that read that exact content, and the target fails unless that run passed on the same files.
The top may also be handed off from a sign-off run that is open only on items that ``signoff/pending`` lists, and its manifest then says that it is not signed off and names those items.
``make release`` runs ``make signoff`` with the partition's release-bar run beside the top's sign-off run and the top's release-bar run after it, then a gate, then the hand-off.
The gate reads each run's ``report.json`` and passes when the partition gives SIGNOFF PASS at the release bars, the top gives SIGNOFF PASS or OPEN, the top's release-bar run fails only on listed items, both top runs read the same files, and every other step passed.
Release 1.4 is the hand-off of commit 936e6b9, with the layouts of release 1.3, SDF at the slow and fast corners added, and the power, drop and current-density reports read with every driven net's activity (run record Release 1.4).
Release 1.3 is the hand-off of commit a8c9377, with the layouts of release 1.2 and the current-density reports added, and the top open on the density windows over the notch (run record Release 1.3).
Release 1.2 is that of commit cbeb9f8, the first from the filled layouts (run record Release 1.2).
Release 1.1 is that of commit 67e3fe6, built from an empty build folder and signed off at both levels (run record Release 1.1); release 1.0 was that of commit d7f9f1c.

Every view of releases 1.2, 1.3 and 1.4 comes from the filled layouts.
The GDS holds the metal and Activ fill, the decap and filler cells and, at the top, the L outline as a prBoundary shape, and the top's LEF gives the L on the OVERLAP layer.
The gate netlists leave out the filler and decap cells, because those join only the supply nets: the partition holds 33,958 decap and 52,935 filler cells, and the top 12,675 and 26,954.
They stand in the GDS, and sign-off's LVS compared the GDS with the routed database, which holds them, so a chip-level LVS that starts from these netlists must take them as physical-only cells.
The power reports come from the same netlists and leave out the decap cells' leakage, 0.110 mW for the top with its four partitions at the typical corner (run record Power).

The SPEF files come from the flow's own extraction of the filled routed database, read once with the kit's extraction rules and scaled by 1.12 for the slow corner and 0.88 for the fast one.
That extraction counts fill on a wire's own layer and on the layers above and below it, as capacitance to ground only and at about 35 to 46% of what grounded shapes of the same size add (run record Fill in the flow's extraction).
The files therefore hold more capacitance than the layout without fill and most likely less than the floating fill of the silicon, and an extraction of the GDS at the chip should replace them.
Sign-off's extraction, from which its timing came, leaves the fill out.
Each level's hand-off also carries SDF at the slow and the fast corner, written by ``make sdf``.
The top's files (``btt_top_slow.sdf``, ``btt_top_fast.sdf``) cover the flat design, the top with its four partitions, and come from the session of flat timing (``make check-flat``), so the nets at the partitions' pins carry their real delays.
The partition's files (``btt_plane_slow.sdf``, ``btt_plane_fast.sdf``) cover it alone, from its own netlist and extraction.
The slow files (1.08 V, 125 C) come from the extraction with fill, which holds more capacitance than the layout without it, and the fast files (1.32 V, -40 C for the cells and -55 C for the memories) from the extraction without fill, on which flat hold is least (run record Fill in the flow's extraction).
Each file gives its corner's delays as minimum and maximum, without the derates of sign-off.
The timing simulation of the flat netlist runs on the top's files (run record Timing simulation of the final netlist).
The partition's views are built by ``make views-plane`` under ``build/btt_plane/views`` and the top's by ``make views-top`` under ``build/btt_top/views``, each GDS by ``make gds-plane`` and ``make gds-top`` as ``6_final.gds`` beside them.
Each timing view is written in a session with its corner alone, from the constraints without their driving cells.
The partition's LEF blocks every routing layer over the partition except TopMetal1 above its supply straps, where the level above lays its own TopMetal1 over them.
The idle, partial-load and full-load power reports and the drop maps per rail are built by ``make power-ratio ir-maps`` under ``build/power``, and the current-density reports by ``make check-em`` under ``build/em``.
The pin and tap tables above are rebuilt by ``make pin-table tap-table`` from the same layout.
