Interface and behaviour
=======================

Waterton-BTT measures the betatron tune and the amplitude growth of every filled bunch in four planes of the collider ring.
It takes one 16-bit position per bunch slot and plane, keeps a 32-turn sliding DFT of eight bins per bunch, and returns one result word per bunch and plane each turn together with a flag record that tells whether the bunch is unstable.
This page gives what is seen at the ports and registers of ``btt_top`` and of the plane partition ``btt_plane``, fully enough to verify the design from it.
The arithmetic is exact: the reference model and the RTL agree bit for bit on bin states, peak records, tune words and flags.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 120 MHz (8.333 ns). Every datapath and the partitions run on it.
   * - ``aclk``
     - AXI4-Lite clock, 60 MHz, divided from the same source as ``clk``. Its rising edges coincide with every other rising edge of ``clk`` within 100 ps at the block's pins, so paths between the two clocks are synchronous.
   * - ``tck``
     - JTAG clock, up to 20 MHz, asynchronous to both.
   * - ``rst_n``
     - Datapath reset, active low, on ``clk``.
   * - ``aresetn``
     - Configuration and AXI reset, active low, on ``aclk``.
   * - ``trst_n``
     - TAP reset, active low, asynchronous.

``rst_n`` and ``aresetn`` are synchronized into their own domain in both directions: the design sees their assertion and their release only at a clock edge, two edges after the pin changes, and every register that they reset is reset synchronously.
No register of one domain is cleared between the edges of another, so a reset of one domain alone never presents a changing value inside the setup window of the other domain's registers.
The clock gates that a reset reaches are held open while it acts.
``trst_n`` acts asynchronously on the TAP and on the ``clk`` side of its BIST status handshake, and is released through two-stage synchronizers on ``tck`` and on ``clk``.

Each reset acts alone as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the datapaths of the top and of every partition: slot trackers, delta queues, bin engines, peak searches, record FIFOs, interpolator, growth tracker, result FIFO and the event counters. Configuration is kept: the register file, the plane enables, slot masks and first bins. A plane that is enabled clears its memories after the reset and resumes at the next turn marker. A memory BIST run in progress is aborted and reported as aborted.
   * - ``aresetn``
     - 4 ``aclk`` cycles (8 ``clk`` cycles)
     - Returns the AXI slave, the register file, the event counters and the partitions' configuration (slot mask and first bin) to their defaults, and clears the BIST status. The default plane enables are zero, so every plane flushes its queue, pipeline and pending record and stops; the top discards records of a disabled plane. The datapaths are not otherwise reset. A memory BIST run in progress is stopped in every memory, and its status reads zero.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - Puts the TAP into Test-Logic-Reset with IDCODE selected. A memory BIST run in progress goes on, and its status stays readable. A start request that ``trst_n`` meets within one ``clk`` cycle of the ``tck`` edge that leaves Update-DR may be lost.

No port accepts a transfer while the logic behind it is in reset.
The AXI slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low from the fourth ``aclk`` edge after ``aresetn`` or ``rst_n`` falls, until every partition reports through ``sts_rst_done`` that its own reset has ended.
The first AXI transfer after the later of the two resets is accepted in the first ``aclk`` cycle in which the ready outputs are high, and it takes effect.
Samples are ignored while ``rst_n`` is asserted and while a plane clears.
``res_valid`` and ``flag_valid`` go low at the fourth ``clk`` edge after ``rst_n`` falls and stay low until the reset has ended.
The resets may be asserted together in any order and released in any order; each then acts as in the table.

Ports of ``btt_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``, ``aclk``, ``tck``
     - in
     - 1
     -
     - Clocks
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - in
     - 1
     -
     - Resets
   * - ``smp<p>_data``, p = 0 to 3
     - in
     - 16
     - clk
     - Bunch position of plane p, two's complement
   * - ``smp<p>_valid``
     - in
     - 1
     - clk
     - Position measured in this slot
   * - ``smp<p>_turn``
     - in
     - 1
     - clk
     - Turn marker, high in the cycle of slot 0
   * - ``res_data``
     - out
     - 32
     - clk
     - Result word
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - clk
     - Valid/ready handshake of the result stream
   * - ``flag_valid``
     - out
     - 1
     - clk
     - One flag record in this cycle
   * - ``flag_unstable``
     - out
     - 1
     - clk
     - The bunch is unstable
   * - ``flag_plane``
     - out
     - 2
     - clk
     - Plane of the record
   * - ``flag_bunch``
     - out
     - 6
     - clk
     - Bunch index of the record
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - aclk
     - AXI4-Lite byte addresses
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rready``
     - in/out
     - 1
     - aclk
     - AXI4-Lite handshakes (ready and slave valid signals are outputs)
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32
     - aclk
     - Write and read data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - Byte strobes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - aclk
     - Always OKAY (``2'b00``)
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - JTAG inputs
   * - ``tdo``
     - out
     - 1
     - tck
     - JTAG output, changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Scan chain ends. The RTL drives ``scan_out`` low, and the layout stitches each chain's last flop to it, so outside shift mode its value carries no meaning.

The AXI4-Lite slave has no ``*prot`` ports, since the block ignores protection.

Sample interface
----------------

Slots follow the 40 MHz bunch clock, so a slot lasts three ``clk`` cycles.
``smp<p>_turn`` is high for one cycle, the cycle of slot 0.
Slot s (0 to 191) is presented in the cycle 3s after that cycle, with ``smp<p>_valid`` high where a position was measured and ``smp<p>_data`` holding it.
The plane reads ``smp<p>_valid`` and ``smp<p>_data`` only in slot cycles, and ignores them in the two cycles between.
The next turn marker is due 576 cycles after the last.

A plane takes the masked slots in order.
The bunch index of a slot is the number of set mask bits in the slots before it, so the first masked slot is bunch 0.
Masked slots after the 64th set bit are ignored, and the plane raises its mask-excess flag (``sts_excess``, once a turn at the first masked slot past the 64th, in every state but Disabled once a turn marker has been seen).

Plane states
------------

A plane is in one of five states.

.. list-table::
   :header-rows: 1

   * - State
     - Samples
     - Leaves for
   * - Disabled
     - ignored, gates closed, no memory selected
     - Clearing, when enabled
   * - Clearing
     - ignored; the entries in the queue are finished and their records sent, then the ring (512 words) and both bin banks (256 words each, in parallel) are written with zeros in 512 cycles, so a clear can last about 850 cycles
     - Waiting, when the clear ends
   * - Waiting
     - ignored
     - Clean, at the next turn marker
   * - Clean
     - a masked slot with ``smp_valid`` high is processed and makes the plane live; a masked slot without it is not processed
     - Live
   * - Live
     - every masked slot is processed; a slot without ``smp_valid`` is processed as the position 0
     - Clearing, on the errors below

A clean plane that sees no valid samples selects no memory, so with no beam only the slot tracker runs.
Since the ring and the bins of a clean plane hold zeros, a slot that a clean plane does not process leaves it exactly where processing the position 0 would.

A live plane starts a clear in these cases:

- at a turn marker that ends a turn in which no masked slot had ``smp_valid`` high;
- after a turn error, at the first marker that is not early, at least 576 cycles after the previous one;
- at the first turn marker after a delta queue overflow.

A turn error is a turn marker that arrives earlier than 576 cycles after the previous one, or a missing marker at 576 cycles.
An early marker starts a new turn at once.
After a missing marker the plane processes no further slot until a marker arrives.
Markers that stay away count one turn error.
The clear after a turn error starts at the first marker that is not early, at least 576 cycles after the previous one, so the regular marker that follows an early one is a second turn error.
From a turn error or an overflow until the clear starts, the plane processes no slot.
A clean plane only counts a turn error and restarts its slot count at the marker.
Turn errors are counted only in the Clean and Live states.
A queue overflow drops the new entry; it cannot happen with legal traffic, since the queue holds 48 entries.

Enabling a plane, and ``rst_n`` while a plane is enabled, start the clear.
Disabling a plane stops sample intake at once, lets the queue and the bin pipeline drain without writing their results, discards any record still offered on ``pk_*``, and then closes the gates.
After a disable of any length, the enable starts the clear once every unit has been flushed and the drain has ended.
The top ignores ``pk_valid`` from a disabled plane, and discards a record of which it had taken only some beats.
While a plane is disabled its memories are not selected.

Every event is counted in the plane's registers: turn errors, overflows, missed samples (a masked slot without ``smp_valid`` in a live plane) and clears.

Settling
--------

Each bunch has a fill count from 0 to 33.
A clear sets every bunch's count to 0.
An update of the bunch with a measured position adds one, up to 33, and an update with a missing position sets it to 0.
A record is settled when the count after its update is 33, which is one turn after the window last held 32 measured positions of the bunch.
A missing sample therefore makes only its own bunch unsettled, for 33 turns, and the other bunches of the plane carry on.

Bin update
----------

Each update of a bunch processes bins i = 0 to BINS - 1 in order, where BINS is 8.
Bin i is the DFT bin k = (k0 + i) mod 32 of the 32-turn window, and k0 is the plane's first bin.
The bin state X_i = (re, im) is held as two 24-bit two's complement numbers with two fraction bits, in units of a quarter of a position step.

With x_new the position of this turn (0 when missing), x_old the position of the same bunch 32 turns earlier (0 after a clear), and the constants C_k, S_k, E_re,k and E_im,k of bin k from the coefficient table, one update is::

    d_re = 4*x_new - 4*x_old - rnd(E_re,k * x_old, 32)
    d_im =                   - rnd(E_im,k * x_old, 32)
    u_re = re + d_re
    u_im = im + d_im
    re'  = sat24(rnd(u_re*C_k - u_im*S_k, 14))
    im'  = sat24(rnd(u_re*S_k + u_im*C_k, 14))

where rnd(v, n) = floor((v + 2^(n-1)) / 2^n), a rounding to nearest with ties towards plus infinity, and sat24 limits to -2^23 and 2^23 - 1.
All intermediate values are exact integers.
Saturation cannot occur with 16-bit positions.

The coefficient of bin k is w_k = (C_k + j S_k) / 2^14, the nearest 16-bit value to exp(j 2 pi k / 32) whose magnitude does not exceed one (the larger part moves one step towards zero until it does).
E_k = (E_re,k + j E_im,k) / 2^34 is w_k^32 - 1, computed exactly and rounded to nearest.
Because the magnitude of w_k is below one for most k, a plain sliding DFT would let the state decay while the subtracted x_old does not, so a steady tone would fade and leave a residue after it stops.
Subtracting (1 + E_k) x_old removes the old sample with the weight that it has accumulated, and the window then telescopes to the sum of its last 32 samples.
In the model check (``make model-check``) a tone x(n) = round(20,000 cos(2 pi n / 8)), n = 1, 2, ..., at tune 0.125 (bin 4) has the magnitude 319,894 at turns 40 and 50,000 and stays between 319,887 and 319,894 in between, and 100 turns after it stops the largest bin holds 1.1 position units.
The table is generated by ``model/coefficients.py``, which writes ``rtl/common/btt_coeff_pkg.sv`` and the table in :doc:`coefficients`.

The squared magnitude of the updated bin is P_i = re'^2 + im'^2, an unsigned number of 47 bits.

Peak record
-----------

After the last bin of a bunch the peak search gives the peak index p, the smallest i whose P_i is largest.
Its neighbours are L = P_(p-1), or 0 where p = 0, and R = P_(p+1), or 0 where p = BINS - 1.
The record is 160 bits, sent to the top in five beats of 32 bits, beat j carrying bits 32j + 31 to 32j.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - bunch index
   * - 8:6
     - p, peak index within the band
   * - 13:9
     - k0 of the plane when the update ran
   * - 14
     - settled
   * - 61:15
     - P_p, squared magnitude of the peak
   * - 108:62
     - L, squared magnitude of the lower neighbour
   * - 155:109
     - R, squared magnitude of the upper neighbour
   * - 159:156
     - zero

Tune interpolation
------------------

The bins are a plain 32-turn DFT without a window, whose magnitude falls off as the Dirichlet kernel.
For such a response the offset of a tone from the peak bin is B / (A + B), where A is the linear magnitude of the peak and B that of the larger neighbour, so the top takes square roots of the squared magnitudes on the result path.
The flag path uses the squared magnitudes and has no square root.

The top computes the tune word as follows.

1. If R >= L and R > 0, the neighbour is B2 = R and the sign is +1. Otherwise, if L > 0, it is B2 = L with the sign -1. Otherwise q = 0.
2. n is the bit length of P_p (P_p > 0 here), and sh = 2 floor((n - 23) / 2). A2 and B2 are shifted right by sh bits (left by -sh bits where sh is negative), dropping the bits shifted out, so that A2 lies in [2^22, 2^24).
3. a = isqrt(A2) and b = isqrt(B2), the integer square roots rounded down, of 12 bits.
4. q = floor(2048 b / (a + b)), from 0 to 1024.
5. The tune word is (2048 ((k0 + p) mod 32) + sign q) mod 65536, the tune as a fraction of the revolution frequency in units of 2^-16.

With P_p = 0 the tune word is 2048 ((k0 + p) mod 32).
In the model check, the ideal magnitudes of a tone at 9.25 bins give the offset within 0.0005 bins over 24 amplitudes.
A real position signal also puts its mirror frequency into the bins, so a single cosine at 9.25 bins reads between 9.230 and 9.270 bins depending on its phase, and the mean over 16 phases is within 0.0002 bins of 9.25.
Near a bin centre the mirror can make the farther neighbour the larger, and the tone then reads on the other side of the centre, up to twice its offset from it, within about 0.1 bin of a centre and up to 0.25 bin near bins 0 and 16.

Growth and flags
----------------

The growth history holds one word per plane and bunch, at index 64 plane + bunch: bits 31:24 the growth count, bits 23:19 an exponent e and bits 18:0 a mantissa m, standing for the value m 2^e.
A squared magnitude P is stored as e = 0 and m = P where P < 2^19, and otherwise as e = bitlen(P) - 19 and m = P >> e.

For a settled record, with V the stored value of P_p and V_old the value in the bunch's word:

- the bunch grew when 4096 V > RATIO V_old, where RATIO is the register GROWTH_RATIO;
- the new count is the old count plus one, held at 255, if it grew, and 0 if not;
- ``flag_unstable`` is high when GROWTH_LIMIT is not zero and the new count is at least GROWTH_LIMIT.

For a record that is not settled the new count is 0 and ``flag_unstable`` is low.
In either case the word is written with the new count and V.
A bunch's first settled record always follows at least one record of the bunch since the plane's last clear, so its word has been written since that clear.

The tracker issues one flag record for every peak record it takes, with ``flag_valid`` high for one cycle, whatever ``res_ready`` does.
Flags carry no ready, because the feedback system cannot stall.
From the cycle that samples ``smp<p>_valid`` for a bunch to the cycle in which its ``flag_valid`` is high, at most 40 cycles pass when no other record meets it on the way.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - plane
   * - 29:24
     - bunch index
   * - 23
     - settled
   * - 22
     - unstable, as on the flag
   * - 21:17
     - peak bin, (k0 + p) mod 32
   * - 16
     - zero
   * - 15:0
     - tune word

The result FIFO holds 16 words.
A word that finds it full is dropped and counted in RESULT_DROPS; its flag record is issued all the same.
Every result word, dropped or not, is written into the tune history at index 64 plane + bunch.

Ordering
--------

Records of one plane leave it, and their results and flags leave the top, in the plane's bunch order.
The order between planes is free: the top takes one record a cycle from the four planes' record FIFOs in round-robin order.

Register map
------------

Byte addresses on the AXI4-Lite port, 32-bit words.
Writes honour ``s_axi_wstrb``; a write to a read-only or unmapped address is ignored; reads of unmapped addresses return zero.
Every response is OKAY.
Counters are 16 bits, hold at 65535 and are cleared by any write to their address, whatever its strobes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x42545431
     - Block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - Bits 3:0 PLANE_EN, one enable per plane
   * - 0x008
     - STATUS
     - RO
     -
     - Bits 3:0 clearing, 7:4 live, 11:8 partition reset done, 12 BIST busy
   * - 0x00C
     - GROWTH_RATIO
     - RW
     - 0x1100
     - Bits 15:0, growth threshold on squared magnitude in units of 2^-12
   * - 0x010
     - GROWTH_LIMIT
     - RW
     - 8
     - Bits 7:0, consecutive growths that flag a bunch; 0 never flags
   * - 0x014
     - RESULT_DROPS
     - RO, write clears
     - 0
     - Result words dropped at a full FIFO
   * - 0x018
     - BIST_RESULT
     - RO
     - 0
     - The BIST status, as in the TAP's BIST_STATUS register
   * - 0x100 (p + 1)
     - K0
     - WO
     - 0
     - Bits 4:0, first bin of plane p; reads return zero
   * - 0x100 (p + 1) + 4 + 4m, m = 0 to 11
     - MASK<m>
     - WO
     - 0
     - Bit j masks slot 16m + j of plane p; reads return zero
   * - 0x100 (p + 1) + 0x40
     - TURN_ERRORS
     - RO, write clears
     - 0
     - Turn errors of plane p
   * - 0x100 (p + 1) + 0x44
     - OVERFLOWS
     - RO, write clears
     - 0
     - Delta queue overflows
   * - 0x100 (p + 1) + 0x48
     - MISSED
     - RO, write clears
     - 0
     - Masked slots without a position in a live plane
   * - 0x100 (p + 1) + 0x4C
     - CLEARS
     - RO, write clears
     - 0
     - Clears started
   * - 0x100 (p + 1) + 0x50
     - FLAGS
     - RO, write 1 clears
     - 0
     - Bit 0 mask excess (more than 64 slots masked), bit 1 configuration write refused while enabled
   * - 0x800 + 4 i
     - GROWTH_HISTORY
     - RO
     -
     - Growth history word i = 64 plane + bunch
   * - 0xC00 + 4 i
     - TUNE_HISTORY
     - RO
     -
     - Last result word of i = 64 plane + bunch

K0 and MASK are written only while the plane is disabled.
A write while the plane is enabled is ignored and sets bit 1 of its FLAGS.
A write whose strobes select none of the register's bytes changes nothing and is not flagged.
A write is refused once the plane's enable has reached it, and while memory BIST holds the enable back the write is taken.
The write reaches the partition in the ``clk`` domain within 8 ``clk`` cycles of the write response, and a later enable always sees it.
Configuration is reset by ``aresetn`` only.
The history memories are not reset; a word is defined once the tracker has written it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Growth history
     - AXI read and the tracker's read and write-back
     - The tracker's read and write come first. The AXI read uses a cycle in which the tracker does not read. An AXI read whose word has a tracker write pending in that cycle waits one cycle, because the memory does not resolve a read and a write of one word in one cycle; it then returns the new word.
   * - Tune history
     - AXI read and the tracker's write
     - The write comes first; the read waits for a cycle without one and returns the word as written up to that cycle.
   * - Either history
     - AXI read during memory BIST
     - The read waits until the BIST run has ended, and then returns the memory's content, which BIST has overwritten.
   * - Plane configuration
     - K0 or MASK write while the plane is enabled
     - Ignored and flagged; the running plane is not disturbed.
   * - Plane enable
     - CONTROL written while memory BIST runs
     - The register takes the value at once, and the enable reaches the planes only after BIST has ended, so the clear that it starts runs on the functional ports and removes the test patterns.
   * - Memories
     - BIST start outside a run while a plane is enabled or the tracker is busy
     - Refused and reported as refused; no memory is touched.
   * - Memories
     - BIST start while a run is in progress
     - Ignored; the run goes on.
   * - Partition records
     - Four planes offering records in one cycle
     - Round robin, one record a cycle; order between planes is free.
   * - Result FIFO
     - Result word while the FIFO is full
     - Dropped and counted; the flag record is issued.

JTAG and memory BIST
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures ``0001``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, 0x1B770001
   * - 1000
     - BIST_START
     - 1 bit; an Update-DR with a 1 in it requests a BIST run
   * - 1001
     - BIST_STATUS
     - 22 bits, captured in Capture-DR
   * - 1111 and every other code
     - BYPASS
     - 1 bit

BIST_STATUS holds, from bit 0: bits 17:0 pass, one per memory; bit 18 done; bit 19 refused; bit 20 aborted; bit 21 busy.
Memory 4p is plane p's ring memory for even bunches, 4p + 1 its ring memory for odd bunches, 4p + 2 its even bin bank and 4p + 3 its odd bin bank; memory 16 is the tune history and 17 the growth history.

A start request crosses to ``clk`` through a two-stage synchronizer.
Outside a run it is accepted only while every bit of PLANE_EN is zero, every plane is disabled and the tracker and result path are idle; otherwise the run is refused.
An accepted run clears done, refused, aborted and pass, sets busy, and tests all 18 memories in parallel through the macros' BIST ports with March C- (write 0; up: read 0, write 1; up: read 1, write 0; down: read 0, write 1; down: read 1, write 0; read 0) over every word, with all-zero and all-one data.
The memory enables stay low in the cycle before and the cycle after each change of the macros' BIST enable.
When every memory has finished, busy falls and done rises, with a pass bit for each memory that read every value it expected.
The pass bits are set up to 8 cycles before busy falls and hold the result once done is set.
``rst_n`` during a run stops it and sets aborted.
The memories then hold test patterns, which the clear on the next enable removes.
The BIST status is reset by ``aresetn`` and read over AXI at BIST_RESULT as well.

Plane partition ``btt_plane``
-----------------------------

Every input and output of the partition is registered at its boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Datapath reset, synchronous, from the top's reset distribution
   * - ``cfg_rst_n``
     - in
     - 1
     - Configuration reset, synchronous, the ``clk`` copy of ``aresetn``
   * - ``smp_data``, ``smp_valid``, ``smp_turn``
     - in
     - 16, 1, 1
     - Samples, from the top's sample ports through one register
   * - ``cfg_enable``
     - in
     - 1
     - Plane enable level
   * - ``cfg_write``
     - in
     - 1
     - One-cycle configuration write strobe, which writes the bytes of the register that ``cfg_strobe`` selects and keeps the others. The top raises it only for a write that selects at least one of them.
   * - ``cfg_addr``
     - in
     - 4
     - 0 for K0, 1 to 12 for MASK0 to MASK11
   * - ``cfg_data``
     - in
     - 16
     - Write data
   * - ``cfg_strobe``
     - in
     - 2
     - Byte strobes of the write, bit 0 for bits 7:0 and bit 1 for bits 15:8 of ``cfg_data``
   * - ``sts_rst_done``
     - out
     - 1
     - The partition's reset has ended
   * - ``sts_clearing``, ``sts_live``
     - out
     - 1, 1
     - Plane state
   * - ``sts_turn_error``, ``sts_overflow``, ``sts_missed``, ``sts_clear``, ``sts_excess``, ``sts_refused``
     - out
     - 1 each
     - One-cycle event pulses: turn error, queue overflow, missed sample, clear started, mask excess (once a turn), configuration write refused
   * - ``pk_data``
     - out
     - 32
     - Peak record beat
   * - ``pk_valid``, ``pk_last``, ``pk_ready``
     - out, out, in
     - 1
     - Beat handshake; ``pk_last`` marks beat 4
   * - ``bist_start``
     - in
     - 1
     - One-cycle start of the plane's memory test
   * - ``bist_busy``, ``bist_done``
     - out
     - 1, 1
     - Test running; test finished since the last start
   * - ``bist_pass``
     - out
     - 4
     - Pass bit per memory, in the order of BIST_STATUS
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chain ends

A record is sent as five beats; a beat moves in each cycle in which ``pk_valid`` and ``pk_ready`` are both high.
The partition may offer the beats of one record back to back, and at most one record every six cycles while ``pk_ready`` stays high; records held during a stall follow back to back.
