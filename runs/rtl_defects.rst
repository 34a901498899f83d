RTL defects found in verification
=================================

Six defects were found after the layouts of release 1.4 by cases run against the RTL and the build: five in the RTL and one in the ``Makefile``.
Each case below failed on the RTL of commit 13f13b8 and passes on the mended RTL.
Each has a bench run of its own, and ``make bench-extra-bad`` runs it again on a copy of the RTL in which a patch from ``tests/cases/`` reverts that one mend, where it must fail.
The ``Makefile`` case was run by hand on a kept build folder, before and after the mend.

The benches are ``tb/btt_plane_tb.sv`` (the partition at its own ports), ``tb/btt_top_cases_tb.sv`` (the top at its ports) and ``tb/btt_status_handshake_tb.sv`` (the BIST control and the TAP wired as in the top).
``make bench-extra`` runs all six runs, in 1.3 s of simulation after about 30 s of building.

.. list-table::
   :header-rows: 1

   * - Defect
     - Run
     - Reverted mend (``make bench-extra-bad``)
     - Mended RTL
   * - MASK write with one byte strobe dropped
     - ``btt_top_cases_tb +test=mask_strobes``
     - ``turn 5 gave 1 result words of bunches 0, expected bunches 0 to 3 in order``; FLAGS reads 00000000 after a MASK0 write with WSTRB 0x1 while enabled
     - pass
   * - Short disable replays stale records
     - ``btt_plane_tb +test=short_disable``, seeds 1 and 2
     - 15 of 32 tries fail, such as ``disable of 1 cycles 6 cycles after a record began: pk_valid high in 185 cycles``
     - pass, 64 tries
   * - One overflow counted twice
     - ``btt_plane_tb +test=overflow_once``
     - ``sts_overflow pulsed 2 times before the clear, expected once``
     - pass, one pulse
   * - ``aresetn`` during BIST leaves the partitions testing
     - ``btt_top_cases_tb +test=bist_aresetn``
     - ``plane 0 did not start its clear within 200 cycles of its enable``; the clear starts 4,168 cycles after the write response
     - pass, clear 4 cycles after it
   * - ``aresetn`` changes the BIST status word under the TAP
     - ``btt_status_handshake_tb``
     - 291 changes of the word or its request without an acknowledge, 257 captures within one ``tck`` period of a change of the word (the closest 0.232 ns after it)
     - pass, 10,574 captures, the closest 101 ns after a change

On the RTL of commit 13f13b8 itself, with the two new ports left unconnected in a copy of the benches, all six runs fail.

MASK byte strobes
-----------------

Plane 2 disabled, MASK0 written 0x0001 with WSTRB 0xF, then 0x0100 with WSTRB 0x2, MASK1 0x0003 with WSTRB 0x1, K0 0 and CONTROL 0x4: the plane tracked one bunch, slot 0, where slots 0, 8, 16 and 17 were masked.
A MASK write with WSTRB 0x1 or 0x2 changed nothing, and while the plane was enabled it did not set FLAGS bit 1.
``btt_control`` issued the configuration write only with both low strobes on a MASK address, and the partition's port carried no strobe, so it could only write a whole word.

The partition gains ``cfg_strobe[1:0]``, registered at its boundary like the other ``cfg_*`` inputs, and writes each strobed byte of K0 or MASK and keeps the other.
The top forwards the write strobes and issues the write when it strobes at least one byte of its register, so a partial write while the plane is enabled is refused and flagged, and a write that strobes none of the register's bytes changes nothing and is not flagged.
The bench gives every slot a tone in a bin of its own, so that each result word names its slot, and checks 41 turns of bunches 0 to 3 at their slots' bins, the refusal flag, and writes with WSTRB 0x4, 0x8, 0x0 and 0xC that must change nothing.

Short disables
--------------

With 48 masked slots and records flowing, ``cfg_enable`` low for one or two cycles a few cycles after a record let the partition offer up to 81 stale records through its clear, in about half of the tries.
The kill lasted only as long as the disable, since the plane left Disabled at once, and the units that it must flush run on gated clocks whose enables are registered activity terms.
The delta queue's write pointer, on ``queue_clk``, missed the kill while its read pointer, on ``engine_clk``, took it, so the queue showed old entries that the engine then processed.

The first cycle of Disabled now opens the clocks of the tracker, ring buffer, queue, engine and record output (``flush``), so that every unit takes the kill in the second cycle, and a disabled plane starts its clear only after that second cycle and once it has drained.
The bench runs 32 tries a seed at random points of the traffic, with disables of one and two cycles, and forbids ``pk_valid`` from three cycles after the disable until the plane has cleared and taken a marker; it then asks for one clear and a full turn of records in order.

Overflow counted twice
----------------------

With 64 contiguous masked slots and ``pk_ready`` low for four turns, ``sts_overflow`` pulsed twice, three cycles apart.
The overflow is seen at the push, three cycles after its slot was taken, and ``error_pending`` blocked slots only from the next cycle, so the slot taken in the overflow's cycle went in, found the queue still full and was counted again.
An overflow now also blocks the slot of its own cycle, as a turn error does, and the bench asks for one pulse until the clear and a full turn of records once ``pk_ready`` is high again.

``aresetn`` during memory BIST
------------------------------

A BIST run started over JTAG, ``aresetn`` low for 4 ``aclk`` cycles 1,000 ``clk`` cycles later, and CONTROL 0x1 in the first cycle in which the ready outputs were high: BIST_RESULT and STATUS bit 12 read zero, but plane 0 started clearing 4,106 cycles after its enable, when the partitions' March C- ended.
The top's sequence and the history memories' March stopped on the ``clk`` copy of ``aresetn``, while the partitions' BIST engines took ``rst_n`` alone and a plane stays disabled while its engine runs.
The partitions' BIST engine, its request and its status now reset on either reset, and its gated clock opens for both, and the busy bit of the status word also follows the partitions' busy, which outlasts the top's sequence by the two or three cycles of the reset's distribution.
The bench checks the status over AXI and JTAG through the rest of the old run's length and the clear's start; the busy bit's extra cycles fall while the AXI port is not ready, so no port test shows them, and the reverting patch takes back both parts.

BIST status crossing
--------------------

The status handshake's ``clk`` side (``status_request`` and ``status_snapshot`` in ``btt_bist_control``) was reset by the ``clk`` copy of ``aresetn`` at any edge, so a capture that the TAP already had pending could take a word that changed just before its ``tck`` edge, and after the release the ``clk`` side could toggle again while the TAP still took the withdrawn request's word.
With ``clk`` at 120 MHz, ``tck`` at 20 MHz drifting against it and the reset at 400 phases, 7 captures fell within 2 ns of a change of the word, the closest 35 ps after it.

The ``clk`` side of the handshake is now reset only by ``trst_n``, through a synchronizer of its own on ``clk`` (``u_tap_clk_rst_sync``), while the TAP is also held in reset; every other change of the word or its request follows an acknowledge.
The zeros that ``aresetn`` gives the status reach the TAP at the next round trip.
The bench runs 300 rounds of a passing run and a reset at a random phase, with a ``trst_n`` pulse every 50th round, and checks at the units' ports that the word and request change only after an acknowledge, that no capture falls within one ``tck`` period of a change of the word, and that a JTAG read after each reset returns zero and after each run 0x07FFFF.
A JTAG read-back alone passes on the old RTL too, since a capture in RTL simulation takes the whole word at once, so only the timing checks show the race.

Stage stamps of the partition
-----------------------------

Appending ``set_input_delay -max 3.5 [get_ports smp_*]`` to ``constraints/btt_plane/common.sdc`` in a kept build folder left ``make -q`` at 0 for 1_synth, 2_floorplan, 3_pdn, 4_scan, 5_place, the abstract and the timing model, while 6_1_cts became out of date.
The ``Makefile`` hashed the partition's mode file alone for those stages, which sources ``common.sdc``.
Every partition stage and the top's partition insertion now hash both files, and with the mend the same edit changes the stamps of all 17 partition stages and makes each out of date.

.. code-block:: text

   before                              after
   build/btt_plane/1_synth.v 0         build/btt_plane/1_synth.v 1
   build/btt_plane/5_place.odb 0       build/btt_plane/5_place.odb 1
   build/btt_plane/btt_plane.lef 0     build/btt_plane/btt_plane.lef 1
   build/btt_plane/6_1_cts.odb 1       build/btt_plane/6_1_cts.odb 1

No committed test covers it, since tests of the build scripts are out of the project's scope.

Left as found
-------------

- The TAP's copy of the status refreshes only on ``tck`` edges. With ``tck`` stopped through an ``aresetn``, a data-register scan with BIST_STATUS already selected, right after ``tck`` restarts, returns the word from before the reset; one with the instruction loaded first gives the handshake enough edges and reads zero. This was so before the mend as well, and the integration notes' wait of 7 ``tck`` cycles covers it.
- The sign-off command's bench check runs only the design's own bench; the three new benches run in ``make bench-extra``, in CI, in ``make signoff``, and in the sign-off's coverage and mutant checks (``[[extra_bench]]``), which count them.
