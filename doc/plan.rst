Waterton-BTT implementation plan
================================

Waterton-BTT tracks the betatron tune and the amplitude growth of every filled bunch of a collider ring in four planes (two beams, horizontal and vertical).
The ring has 192 bunch slots of 25 ns, of which up to 64 are filled.
Each plane keeps a 32-turn sliding DFT of BINS bins per bunch, finds the peak bin, and sends the peak and its two neighbours to the top, which interpolates the tune, tracks the growth of the peak against the last turn and raises an instability flag.
The design is built in IHP SG13G2 at a 120 MHz core clock as two hardened levels: the plane partition ``btt_plane``, placed four times as ``u_plane0`` to ``u_plane3``, and the top ``btt_top``.
What is seen at the ports and registers, and the exact arithmetic, are in :doc:`interface`.

Data flow
---------

A plane takes its samples in slot order from the turn marker, one slot every three core cycles.
The slot tracker selects the masked slots and numbers them as bunches.
The ring buffer reads the sample of the same bunch from 32 turns earlier and writes the new one in its place, and the pair enters the delta queue.
The bin engine takes one queue entry per bunch and updates its BINS bins, one bin per cycle, from two single-port banks of bin state.
The peak search ranks the updated bins by squared magnitude and sends one record per bunch to the top in five beats.

At the top, the record arbiter takes one record a cycle from the four planes in round-robin order.
The growth tracker compares the peak's squared magnitude with the last turn's value of the same bunch and issues the flag record.
The interpolator takes square roots of the peak and its larger neighbour, divides, and forms the tune word, which goes into the result FIFO and the tune history.
The AXI4-Lite register file, the JTAG TAP with the memory BIST controller and the reset synchronizers complete the top.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Memory
   * - ``btt_plane``
     - Slot tracker, configuration group (mask, first bin)
     -
   * - ``btt_plane``
     - Ring buffer
     - two RM_IHPSG13_2P_512x32_c2_bm_bist
   * - ``btt_plane``
     - Delta queue, 48 entries
     -
   * - ``btt_plane``
     - Bin engine
     - two RM_IHPSG13_1P_256x64_c2_bm_bist (even and odd bins)
   * - ``btt_plane``
     - Peak search, memory BIST engine
     -
   * - ``btt_top``
     - Record arbiter, interpolator, result FIFO
     -
   * - ``btt_top``
     - Growth tracker
     - RM_IHPSG13_2P_256x32_c2_bm_bist (growth history), RM_IHPSG13_1P_256x32_c2_bm_bist (tune history)
   * - ``btt_top``
     - AXI4-Lite slave and register file, JTAG TAP and BIST control, reset synchronizers
     -

Four planes of four memories and the two history memories make 18 macros.
Every read is captured by a register at the macro's pins with no logic in between, and every memory sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` high.

Throughput
----------

A turn lasts 192 slots of three cycles, 576 cycles.
A plane updates 64 bunches of BINS bins in a turn, one bin a cycle, which is 512 cycles at eight bins and leaves 64 cycles spare.
A bin bank is read only in cycles of one parity and written in the other, and the engine's read-to-write latency is odd, so the single-port banks never see a read and a write in one cycle.
At an odd BINS a bunch therefore takes BINS + 1 cycles, which at seven bins is eight cycles and still fits the turn.

The delta queue is sized for the worst legal fill pattern.
Sixty-four filled slots in a row arrive in 192 cycles, while the engine drains one bunch every eight cycles.
When the last one arrives, 24 have been drained, so 40 wait in the queue and one is in the engine.
The queue holds 48 entries, so legal traffic never overflows it, and an overflow is treated as an error.

The top takes one record a cycle, against an average of 256 records in 576 cycles.

Latency
-------

The instability flag must follow the sample by at most 40 cycles.
The path is planned as below at eight bins, from the cycle that samples ``smp<p>_valid`` at the top's port to the cycle that presents ``flag_valid``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Top sample register, partition input register, slot lookup
     - 3
   * - Ring read, capture, queue entry
     - 3
   * - Queue to engine, bank read and capture
     - 3
   * - Correction, rotation and rounding of the first bin
     - 5
   * - Remaining seven bins
     - 7
   * - Magnitude and compare of the last bin, record register
     - 3
   * - Record beats 0 and 1, top input register, arbiter
     - 4
   * - Growth history read (issued on beat 0), compare, flag registers
     - 4
   * - Bank parity wait, worst case
     - 1
   * - Total (limit 40)
     - 33

The flag needs only the bunch, the settled bit and the peak's squared magnitude, which arrive in the first two beats, and it needs no square root.
The tune follows on the result path, which has no latency limit.

Tune and growth arithmetic
--------------------------

The bins are a plain 32-turn DFT without a window, so the magnitude response is the Dirichlet kernel.
For that response, a tone at an offset d from the peak bin, towards its larger neighbour, gives linear magnitudes whose ratio makes B / (A + B) equal to d to within a few thousandths of a bin.
A parabola through the three magnitudes, linear or squared, is exact only at the bin centre and halfway between bins, and is off by up to a quarter of a bin in between, so it is not used.
The square roots run on the record after the flag has been decided, and the growth test works on squared magnitudes with a threshold on the squared ratio.

Each rotation coefficient is rounded to 16 bits with a magnitude that does not exceed one, so for most bins it is slightly below one.
A plain sliding DFT with such a coefficient lets the state decay by the coefficient's magnitude every turn, while the sample that leaves the window is subtracted at full weight.
A steady tone then fades, and after it stops a residue remains for many thousands of turns.
The bin update therefore subtracts the leaving sample multiplied by (1 + E), the 32nd power of the rounded coefficient, which the window has applied to it.
The window then telescopes exactly, and only the rounding of each update remains.

Sizing parameter
----------------

BINS sets the bins per bunch, from six to eight, and is planned at eight.
It was to be chosen after the first synthesis to bring the levels nearest the specification's estimates of 17,000 cells per partition and 13,000 at the top, without adding or removing any function.
BINS changes the number of memory words and the cycles a bunch takes, not the logic: the partition synthesizes to 21,965 logic cells at six bins and 21,893 at seven, against 21,826 at eight (run record Cells of each unit at both levels).
BINS therefore stays at eight, the value on which the 512 updates per turn and the full-load case of the power budget rest.

Sizes are counted in logic cells, which are the standard cells without buffers and tie cells, since the layout adds and removes those.
The first synthesis of the complete RTL gave 21,826 logic cells for the partition and 20,435 for the top without its partitions, well above the specification's estimates.
The planned sizes are therefore derived again here, unit by unit, from the widths, depths, entry counts and stage counts that :doc:`interface` and this plan give.
A unit's estimate is its register bits plus the logic that its functions need per bit, at the rates below for the kit's cell set, which has no full adder and whose flip-flops in use have no load enable.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells per bit
   * - Register
     - 1
   * - Hold, for a register that keeps its value unless it is loaded
     - 2
   * - Select one of N words
     - 0.75 N (1.5 for two words)
   * - Force a word to zero
     - 1
   * - Adder or subtractor
     - 4
   * - Counter, incrementer or negation
     - 3 (4 for a saturating counter with clear)
   * - Magnitude compare
     - 2
   * - Equality of two words
     - 1.5
   * - Compare with a constant, zero test
     - 0.5
   * - Multiplier
     - 4 per partial-product bit (a square has half the partial products)
   * - Shifter
     - 1.5 per output bit and level
   * - Leading-one search
     - 2 per input bit
   * - Square-root or division stage (trial subtraction and select)
     - 5.5
   * - Table of constants
     - 2 per output bit
   * - State machine
     - 3 per state
   * - Other control register
     - 3
   * - Clock gate
     - 1 per gate

The measured counts come from a synthesis of the frozen RTL (commit d74d8bb) with every module kept and built alone, so that each cell belongs to the unit whose RTL describes it (run record Cells of each unit at both levels).
Estimates are rounded to ten cells above 100.

.. list-table:: Top ``btt_top`` without its partitions
   :header-rows: 1

   * - Unit
     - Function
     - Figures
     - Registers
     - Estimate
     - Measured
   * - Record buffers, four
     - Collect a plane's five beats into a record, and hold its growth history word
     - Two entries of 188 bits (record 156, history word 32) held until loaded, 2:1 output select of 188 bits, 37-bit beat register, 17 control registers, in each buffer
     - 1,732
     - 6,130
     - 7,057
   * - Record arbiter
     - Round-robin pick of one record a cycle
     - 4:1 select of 188 bits into the output register, four-state pick
     - 193
     - 770
     - 849
   * - Peak interpolator
     - Neighbour choice, normalization, square roots, division and tune word
     - 47-bit compare, zero tests, select and leading-one search, two 24-bit shifters of five levels, 16-bit tune adder with negation, 26-stage tag pipeline, and the two units below
     - 1,503
     - 4,310
     - 4,329
   * - of which integer square roots
     - isqrt of the peak and of its neighbour
     - Two roots of 12 stages (102 trial bits and 287 registers each)
     - 574
     - 1,700
     - 1,535
   * - of which divider
     - q = floor(2048 b / (a + b))
     - First stage with a 13-bit adder and a 12-bit equality, then 10 stages of 14 bits
     - 326
     - 1,170
     - 1,293
   * - Growth tracker
     - Mantissa and exponent of the peak, RATIO times the old value, aligned compare, growth count and flag
     - 47-bit leading-one search and five-level shift to 19 bits, four 4 x 19 partial products and their 35-bit sum, aligning shifters to 54 bits of six and five levels, 54-bit compare, 8-bit count and limit compare, 49 flag and write-back bits held
     - 318
     - 3,420
     - 3,055
   * - Result FIFO
     - 16 result words, a word dropped and counted when full
     - 15 words of 32 bits held, 15:1 read select of 32 bits, output word held, 4-bit pointers and count
     - 526
     - 2,000
     - 2,096
   * - AXI4-Lite slave
     - Handshakes, top registers and read data on ``aclk``
     - 16:1 select of 16-bit counters, 7:1 select of 23 bits, 2:1 select of 32 bits, 98 bits held, 11 control registers
     - 109
     - 730
     - 729
   * - Register file, ``clk`` side
     - Event counters, configuration bus to the partitions, status copies
     - 17 saturating 16-bit counters with clear, 25 clear decodes of a 10-bit address, 20-bit configuration bus held
     - 399
     - 1,730
     - 1,656
   * - History memory access
     - Round-robin plane reads, AXI reads in free cycles, write-back, captures at the macro pins
     - 96 capture registers, 4:1 select of 7 bits, 2:1 address selects of 8 bits, 32-bit AXI read word held, 8-bit write-back address compare, 15 control registers
     - 249
     - 490
     - 485
   * - JTAG TAP
     - IEEE 1149.1 controller, IDCODE, BIST start and status
     - 16-state controller, 32-bit data shift register with capture, 4-bit instruction, 22-bit status copy held
     - 73
     - 300
     - 299
   * - BIST control
     - Start check, run sequence, status handshake to ``tck``
     - Four-state sequence, 18 pass and 22 status bits held, 20-input start check, 12 control registers
     - 84
     - 230
     - 230
   * - March engine of the history memories
     - March C- on the tune and growth history
     - 3 x 32-bit compare with the expected bit, 8-bit up and down address, five-state sequence, 20 control registers
     - 44
     - 320
     - 311
   * - Reset synchronizers
     - Two stages for each of the four resets, with the test-mode bypass
     - 8 registers, four 2:1 selects
     - 8
     - 14
     - 12
   * - Reset distribution
     - One register per top unit and per partition
     - 24 registers
     - 24
     - 24
     - 24
   * - Sample input registers
     - One register stage on each plane's samples
     - 4 x 18 bits
     - 72
     - 72
     - 72
   * - Flag delay to the result word
     - ``flag_unstable`` shifted to meet the tune of its record
     - 22 registers behind one clock gate
     - 22
     - 23
     - 23
   * - Logic between units
     - Datapath busy for the BIST start check
     - 8-input zero test
     - 0
     - 4
     - 13
   * - Top
     -
     - Sum of the units, the interpolator's parts counted once
     - 5,356
     - 20,567
     - 21,240

.. list-table:: Partition ``btt_plane``
   :header-rows: 1

   * - Unit
     - Function
     - Figures
     - Registers
     - Estimate
     - Measured
   * - Boundary, configuration and gate enables
     - Port registers, slot mask and first bin, clock-gate enables, status outputs
     - 197 configuration bits held, 13-word address decode, 25 control and status registers, 7 clock gates
     - 285
     - 790
     - 821
   * - Plane control
     - Plane states, clear sequence, BIST request
     - Five-state machine, 9-bit clear address counter, 6 control registers
     - 18
     - 83
     - 115
   * - Slot tracker
     - Slot and turn count, mask lookup, bunch rank
     - 192:1 mask select, 32 counter bits, marker selects of 22 bits, turn-length compares, 32-bit slot register held
     - 70
     - 490
     - 502
   * - Ring buffer
     - Write of x(n), read of x(n-32), choice of x_old from the captured word
     - 64 capture registers, 27 address and data bits selected and held, 46 bits held, 4:1 select of 16 bits
     - 141
     - 390
     - 370
   * - Delta queue
     - 48 entries of 39 bits, each on its own clock gate
     - 48:1 read select of 39 bits, two 6-bit pointers, 48 write decodes and clock gates
     - 1,886
     - 3,540
     - 3,585
   * - Bin engine control and bank ports
     - Bunch start, bin sequence, fill count, bank addresses and read captures
     - 128 capture registers, 2:1 selects of 39 and 48 bits, 49 bits held, 3:1 bank address selects, 22 control registers
     - 327
     - 780
     - 776
   * - x_old correction
     - Subtraction of (1 + E_k) x_old
     - Two 26 x 16 products (832 partial-product bits), coefficient tables, adders and roundings of 10 to 20 bits
     - 71
     - 3,750
     - 2,900
   * - Rotation
     - Delta added, 24 x 16 complex rotation, rounding and saturation
     - Delta adders of 128 bits, six products of 25 or 26 bits by 9-bit coefficient parts (1,368 partial-product bits), two three-term sums of 40 bits, rounding and saturation
     - 391
     - 7,620
     - 7,269
   * - Magnitude
     - Squared magnitude of 47 bits
     - Four squares and two 12 x 13 products (625 partial-product bits), sums of 134 bits
     - 124
     - 3,160
     - 2,856
   * - Peak search
     - Peak bin and its neighbours for each bunch
     - 47-bit compare, three 47-bit record fields and the previous magnitude held with their selects
     - 200
     - 880
     - 867
   * - Peak output
     - Four records held, five beats to the top
     - 4:1 and 2:1 selects of 151 bits, 5:1 beat select of 32 bits, 32-bit beat register held
     - 648
     - 1,560
     - 1,345
   * - Memory BIST engine
     - March C- on the plane's four memories
     - 192 read bits compared with the expected bit, 9-bit up and down address, seven-state sequence, 19 control registers
     - 43
     - 460
     - 423
   * - Partition
     -
     - Sum of the units
     - 4,204
     - 23,503
     - 21,829

The rates miss most on the products and on the record buffers.
The x_old correction and the magnitude come out 23% and 10% under their estimates, since the synthesis reduces products of constant and squared operands below the multiplier rate.
The record buffers come out 15% over theirs, with 625 inverters in each buffer for its 383 held bits.
Over a whole level the estimates lie within 8% of the measured counts.

The per-unit sums lie 3 cells above the flat synthesis in the partition and 959 cells (4.7%) above it at the top, where the flat synthesis merges the record buffers' output selects with the arbiter's.
The corrected planned size of each level is the sum of its estimates, rounded to the hundred.

.. list-table::
   :header-rows: 1

   * - Level
     - Specification's estimate
     - Corrected plan
     - First synthesis
     - Sign-off netlist
     - Sign-off bar, 1.5 x plan
   * - ``btt_plane``
     - 17,000
     - 23,500
     - 21,826
     - 21,826
     - 35,250
   * - ``btt_top`` without partitions
     - 13,000
     - 20,600
     - 20,435
     - 20,281
     - 30,900

The first synthesis was recorded at commit 3a96014.
The sign-off netlist is the flat synthesis that sign-off counts (``make synth-plane`` and ``make synth-top``), repeated at commit d74d8bb with the same counts.
The sign-off's size check allows 1.5 times the planned size in logic cells, and the corrected plan is the basis against which the measured count is compared.
The partition's 21,826 cells are 93% of its corrected plan and the top's 20,281 are 98% of its own.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 8.333 ns
     - core clock, three times the 40 MHz bunch clock
   * - ``aclk``
     - 16.666 ns
     - own pin, divided from the source of ``clk`` by the chip's clock controller
   * - ``tck``
     - 50 ns
     - JTAG, asynchronous

``aclk``'s rising edges coincide with every other rising edge of ``clk`` within 100 ps at the block's pins, so the two are timed together with those 100 ps added as uncertainty between them.
``tck`` crosses to ``clk`` only through two-stage synchronizers with a handshake, and each crossing has a maximum delay bound instead of a false path.
Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 250 ps of setup and 50 ps of hold uncertainty and 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Conditions
   * - ``func``
     - ``clk``, ``aclk``, ``tck``
     - ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - ``clk`` and ``aclk`` at 25 MHz from the tester, ``tck``
     - ``scan_en`` and ``test_mode`` high
   * - ``bist``
     - ``clk``, ``aclk``, ``tck``
     - memories driven through their BIST ports at the functional clock, datapaths idle

Clock gating
------------

Each datapath unit of a plane sits behind a clock gate whose enable combines the plane enable with the unit's own activity: queue not empty, pipeline busy, clear in progress.
The slot tracker runs whenever the plane is enabled, since the turn markers keep running when there is no beam.
The configuration group has its own gate, opened by a configuration write, and is reset by the configuration reset only.
The BIST engine's gate and the memories' clocks open for BIST whatever the plane enable.
The gate enables come from top registers; they are registered at the partition boundary and again beside each clock gate, so no gate enable crosses the die in one cycle.
A clean plane that sees no valid samples selects no memory, which is the idle case of the power budget.

Clocking
--------

``clk`` enters on the west edge and reaches three kinds of sink: the top's 5,172 registers, the four partitions' clock pins, and the six history memory clocks.
Behind each partition pin the partition's own tree reaches its 4,204 registers, on average 1.62 ns later at the slow corner and 0.73 ns at the fast corner, from the earliest register at 1.51 and 0.67 ns to the latest at 1.69 and 0.76 ns (partition's routed layout, clock pin slew of 0.05 ns).
The insertion delay to a partition's registers is therefore the arrival at its pin plus that mean, and the top's registers must be reached at the same mean, because both levels' port budgets count from the mean arrival of their own registers.
An offset between the two groups moves the flat mean, from which the chip sees the port budgets, by three quarters of the offset, since three quarters of the registers sit in the partitions, and every ``clk`` port gains or loses that much hold or setup flat.

The target is the same mean arrival at the partitions' registers and at the top's registers, at the slow and at the fast corner.
The tolerance is 0.05 ns, the top's hold repair margin, so that the shift of the flat reference stays within the margin that every port path already carries.
The spread of ``clk`` over all its sinks is held to 0.30 ns at the slow corner, the window that the sign-off's clock check gives the registers on port paths about their mean.
With the top's registers spread over about 0.2 ns and each partition's over 0.175 ns, this leaves little more than 0.1 ns for the partitions' offsets from one another and from the top.
``aclk``'s registers are held within the same 0.05 ns of the mean over all ``clk`` registers, so that the paths between the two clocks meet only the 100 ps of alignment that the chip keeps at the pins.

The tree builder does not reach that target by itself: it balances the top's registers against the insertion delay that the partition's timing view gives, and settled 0.26 and 0.43 ns off it on the last two layouts before release 1.1.
The tree stage therefore measures the tree it has built and puts a chain of buffers ahead of each partition's clock pin and of the ``aclk`` port until the means meet.
Routing delays the top's registers by 0.11 to 0.19 ns more than the partitions' pins at the slow corner, and by -0.03 to +0.01 ns at the fast corner, so the tree stage aims that much later at the partitions.
The repair round on the routed layout measures the extracted tree again, adds or takes off chain stages or resizes them, and puts a buffer behind any leaf of the top's tree that routing left more than 0.1 ns early.
A buffer stage is about 2.35 times slower at the slow corner than at the fast corner, while the offsets that it corrects differ between the corners by other ratios, so the two corners cannot both be brought to zero, and the chains are chosen to keep the worse of the two, and the spread, furthest inside their limits.

Resets
------

Both functional resets are synchronized in their own domain for assertion and for release, and every register that they reset is reset synchronously.
A reset of one domain therefore changes registers only at that domain's clock edges, which are timed against the other domain, so it cannot disturb the other domain's registers between edges.
The partitions receive ``rst_n`` and the ``clk`` copy of ``aresetn`` through a pipelined distribution and register both at their boundary.
The minimum lengths in :doc:`interface` cover the two synchronizer stages, the distribution pipeline and the crossing of ``aclk`` transfers into ``clk``.

Floorplan
---------

The partition is a rectangle.
The two ring memories (685.5 x 219.8 um each) stand in a row along its north edge with their pins facing south, and the two bin banks (784.5 x 118.8 um each) stand in a row along its south edge, flipped so that their pins face north.
The logic fills the band between them.
The bin row is set 70 um in from the west edge, and every partition pin lies on the south edge in that opening at the south-west corner, on Metal2 and Metal4, where 70 um of edge holds about 290 pins.
The partition's interface, samples aside, is about 88 signals, because the peak record travels in beats.
The bin row needs 1,569 um of width and the 70 um opening, so the partition is about 1,710 um wide.
At 53% starting utilization, counting cells and macros over the core, 17,000 cells and the four macros (488,000 um2) need about 860 um of height.
Recomputed from the first synthesis of the complete RTL, 381,700 um2 of cells and 487,700 um2 of memories at 53% need a core of 1,640,000 um2.
At the planned aspect this is a core of 1,805.8 x 907.2 um (3,762 sites by 240 rows) and a die of 1,813.4 x 914.8 um.
The bin row then ends 160 um short of the east edge, and the ring row is centred.

The top's bounding box is 3,705.1 x 3,096.7 um, recomputed from the partition's size.
The neighbour's capture block fills a notch of 1,819.7 x 1,874.9 um (29.7% of the box) at the south-east corner, which is blocked for placement, and for routing on every layer from one spacing of that layer inside its inner edges, so that the sample pins can touch it.
A band of top logic 270.9 um high runs the full width just above the notch; the planned 220 um would have placed the top's 21,700 cells at about 81% density, and 270.9 um gives 55%.
``u_plane1``, mirrored about the y axis, and ``u_plane0`` sit side by side above the band with a 36 um channel between them, so that their pin corners open onto the band at the channel's foot.
``u_plane2`` and ``u_plane3``, rotated 180 degrees, stand below the band in the west leg with a 39.36 um channel between them and a 36 um strip between them and the notch.
The pin corner of ``u_plane2`` opens onto the band, and that of ``u_plane3`` onto the strip, which carries its nets north to the band with repeaters only.
All four pin groups meet near the notch's north-west corner, where the arbiter, interpolator, tracker and history memories sit.
The AXI slave, TAP and reset logic sit at the band's west end beside their pins, and the result FIFO drives results and flags up the channel between ``u_plane1`` and ``u_plane0`` to pins on the north edge.
Sample pins for planes 0 and 1 lie on the notch's north edge near its corner, and those for planes 2 and 3 on its west edge beside their partitions' pin corners, each touching the notch.

The widths add up as follows: a 36 um supply ring strip on the west edge, two partitions and a channel above the band take 36 + 1,813.4 + 36 + 1,813.4 = 3,698.9 um of the 3,705.1 um width, and one partition and the strip take 1,849.4 um of the west leg.
The west leg holds two partitions and their channel in 1,868.9 um of the notch's 1,874.9 um height.

Power grid and drop
-------------------

A partition has Metal5 straps across its memories' Metal4 supply pins and TopMetal1 straps that carry its supply pins, and routes signals on Metal1 to Metal5.
The top routes signals up to TopMetal1.
Its grid is TopMetal1 straps (vertical) and TopMetal2 straps (horizontal) with a ring on the north and west edges, joined to each partition's TopMetal1 pins.
The top's TopMetal1 straps stand in line with the partitions' own, at their width and pitch, and the top lays TopMetal1 over each partition strap, which the partition's abstract leaves open.
The partitions' straps, which run their full height, then carry current from the north ring to the band and the west leg in the top's drop analysis as they do in silicon (``runs/btt_top_drop.rst``).
The chip's TopMetal2 grid feeds five taps per rail, three on the north edge near 1/6, 1/2 and 5/6 of the width and two on the west edge beside ``u_plane2`` and ``u_plane3``; these are the top's supply pins and the sources of the drop analysis.
TopMetal2 lines wider than 5 um keep 5 um to any neighbour that runs beside them for over 50 um.

Static drop is at most 2% at 1.25 times full-load power, which is 1.6% at the full-load power that sign-off simulates.
The drops of the two levels add, so the partition is given 0.6% from its TopMetal1 pins and the top 1.0% from the taps to the partition pins and its own cells.

Fill
----

Each level fills what lies inside its own outline, as a stage of its flow on the routed database, so that the chip adds nothing inside the block and sign-off judges the layout that is delivered.
The partition fills Metal1 to Metal5, TopMetal1 between its supply straps, TopMetal2 in the lanes described below, and Activ where no cell stands.
The top fills the same layers in its channels, its band of logic, around its two memories and in the supply strips along the west and north edges, but never over a partition.
Metal fill is part of the database (the DEF's fill section), so the router's rule check, the GDS comparison and the flow's extraction all see it.
The database has no Activ layer, so Activ fill is drawn into the GDS alone, in the level's top cell and away from every cell.
The top's GDS also carries its L-shaped outline as a boundary shape (prBoundary, 189/0), over which the kit's density rules measure the top; without it they would take the bounding box, notch included.
The deck's windows of 800 um are still measured over their whole area, so a window over the notch counts the neighbour's block as empty and cannot be met by the block alone; the block's aim there is the rule's minimum within the outline.

The spaces kept by the fill are these.

.. list-table::
   :header-rows: 1

   * - From
     - Space
     - Reason
   * - a wire or cell shape of the same metal
     - 0.45 um (Metal2), 0.5 um (Metal3), 0.6 um (Metal1, Metal4, Metal5), 3 um (TopMetal1, TopMetal2)
     - the smallest spaces that bring Metal2 and Metal3 to 35% in the partition's routed rows; the kit asks for 0.42 um (MFil.c) and 3 um (TM1Fil.c, TM2Fil.c)
   * - a guarded net on the same metal
     - 2 um
     - guarded nets are every clock net, the balance stages' included, and every net whose setup slack before fill is under 1 ns
   * - a guarded net on the metal above or below
     - 0.5 um beyond its outline
     - area capacitance to fill right over or under a wire is the largest part of what fill adds
   * - the level's edge and the notch
     - 2 um
     - fill of two levels then stands at least 4 um apart, and wires that reach the partitions' pins keep their room
   * - a pin
     - 3 um
     - the level above lands its wires on the pin from outside
   * - a memory, Metal1 to Metal4
     - 1 um
     - the memory's own metal; Metal5 and above are filled over it
   * - a partition, at the top, on every layer
     - 2 um
     - the partition's own fill lies inside its edge
   * - a cell, for Activ fill
     - 1.1 um
     - AFil.c (1.1 um to GatPoly and contacts) and AFil.d (1 um to NWell), which a cell's outline includes

Metal fill is laid in three passes: 3 um squares, then 1 um by 4 um strips along the layer's routing direction, then 1 um squares.
Tiles stand 0.45 um apart on Metal2 and Metal3 and 0.5 to 0.6 um on the other metals, and a tile that lands closer to another, across a sliver of blocked area, is dropped (MFil.b asks 0.42 um).
TopMetal1 takes 7 um squares 3 um apart, and TopMetal2 takes 8 um squares at the top.
Every tile is at least 1 um wide (MFil.a1) and no wider, either way, than the kit's maximum (5 um on Metal1 to Metal5, 10 um on TopMetal1 and TopMetal2).

The guard is what keeps timing.
Without it the partition's worst path in the flow's own extraction fell from +0.666 ns to +0.532 ns and its clock insertion rose by 36 ps; with it the path is at +0.653 ns and the insertion 8 ps longer.

TopMetal1 and TopMetal2
~~~~~~~~~~~~~~~~~~~~~~~

The partition's TopMetal1 straps carry its supply, the top lays its own TopMetal1 only over them, and the partition's abstract blocks TopMetal1 everywhere else.
The partition therefore fills TopMetal1 between its straps, and the top fills TopMetal1 only in its own area.

TopMetal2 belongs to the top's grid: straps 4 um wide every 30 um (VDD and VSS in turn) across the whole block, with the chip's taps on the north ring and at the west ends of the straps.
The partition must still reach 25% of TopMetal2 by itself.
It fills TopMetal2 only in lanes that its fill settings give: rows of 10 um squares from 9.5 um to 19.5 um of every 30 um from its own edge, on a 13 um pitch along the row, which is 25.1% of its area; its abstract after fill blocks TopMetal2 over those rows only.
The top's grid stage places those lanes in each partition's frame, with each placement's mirroring, and sets its straps' phase in the middle of the widest range of phases in which every strap keeps the 3 um that TM2Fil.c asks from TopMetal2 filler, since the partitions' position follows the band's height, which follows the top's cell count.
The stage fails if no phase keeps that space, or if any TopMetal2 wire of its grid, the north ring included, comes closer than 3 um to a lane.
On the current layouts (from commit bdc123c on) the phase is 18.06 um above the core's edge, in a range of 3.60 um, so each strap has 1.80 um to spare on each side, and the nearest TopMetal2 wire is the north ring, 3.12 um above the lanes' edge at the top of ``u_plane0`` and ``u_plane1`` (the grid stage's log).
``make check-fill-drc`` runs the kit's filler tables on the top's whole GDS, where the top's TopMetal2 meets the partitions' fill, since the top's sign-off DRC checks the top without the partitions' shapes (Verification, Known weaknesses; run record Fill rules across the levels).
The top fills TopMetal2 between its own straps in its own area.

Activ
~~~~~

Activ is the layer that the rows hold back, because a plain filler cell carries less Activ than a logic cell and sign-off allows no device layer over a cell.
The partition measured 34.46% of Activ before fill against the kit's 35%.
Its rows held 36,801 ``sg13g2_fill_8`` (5.33 um2 of Activ each) and 6,178 ``sg13g2_fill_4`` (2.49 um2).
A ``sg13g2_decap_8`` with a ``sg13g2_fill_1`` in the place of a ``sg13g2_fill_8`` carries 6.79 um2 (1.46 um2 more), and a ``sg13g2_decap_4`` in the place of a ``sg13g2_fill_4`` 3.54 um2 (1.05 um2 more).
Swapped everywhere, the decap cells would add 0.060 mm2, or 3.6 points, and Activ fill where no cell stands (the memories' halos and the core's margin) adds 0.008 mm2, or 0.5 points.
A decap cell placed after routing can break M1.b, so the fill stage swaps a filler cell only where the routed Metal1 keeps 0.2 um from the decap's own Metal1 (M1.b asks 0.18 um).
That held for 33,958 of 42,979 filler cells, and the partition reached 37.81%.

The top had 2.648 mm2 of Activ before fill, 23.07% of its bounding box but 32.8% of its L outline (8.062 mm2).
The four partitions add 0.056 mm2 each, the top's own decap cells (12,675 of its 18,610 filler cells of four and eight sites) 0.017 mm2, and Activ fill in the supply strips, the channels and the memories' halos 0.091 mm2, which brings the top to about 37% (36.93% measured).
Every 800 um window of the partition held more than 25% of Activ before fill.

The decap cells leak 791 pW (``sg13g2_decap_8``) and 396 pW (``sg13g2_decap_4``) each at the typical corner, 25.3 uW in each partition and 8.8 uW at the top, 0.110 mW in all.
Added to idle and full load alike, on the filled layout it moves the idle ratio from 10.3% to 10.4% of full load (run record Power ratios and drop maps, Filled layout).
GatPoly meets its minimum in the rows and gets no fill.

Timing margins
--------------

The ring memory's read takes 6.56 ns from the clock at the slow corner, 6.62 ns at a real clock slew and load, and 6.95 ns with the 5% derate.
With 0.25 ns of uncertainty and 0.31 ns of scan flip-flop setup, 0.82 ns remain for clock skew, so the capture registers hang on the macro's own clock branch and the skew between them is bounded in the partition's constraints.
The bin banks' read (5.2 ns, 5.46 ns derated) leaves about 2.3 ns.
The partition's ports are registered on both sides, so their budgets are set at about half a period each.
The top repairs setup to 0.8 ns at its tree and global-route stages, since flat timing on the filled layout reads about 0.1 ns below the top alone and must keep 0.6 ns.

Power targets
-------------

Full load is four planes of 64 bunches at eight bins.
In idle (turn markers running, no valid samples) standard-cell power must stay at most 15% of full load with no memory selected, and in partial load (planes 0 and 1 with 16 bunches each) at most 40%.
Both are reached through the clock gates and the memory enables, and are measured on the final netlist with the testbench's activity.
