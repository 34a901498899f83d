Design review
=============

The plan was reviewed twice against the requirements by readers who had no part in it, working concrete cases through it.
Each finding below keeps its failing case, its severity, the fix now in the plan or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument.
The state column says whether that test or run has been made and passed on the current design, and where.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - After a clear the window refills from zeros, so the peak grows by at least 6% a turn for 32 turns and every bunch is flagged; the first compare reads a history word from before the clear.
     - serious
     - Records carry a settled bit; an unsettled record stores its magnitude with a zero count and never flags.
     - ``settle``; four-state simulation with ``flag_unstable`` known whenever ``flag_valid`` is high
     - passes: ``settle`` in the four-state simulator fails on any unknown flag field while ``flag_valid`` is high, and the four-state reset check (``make xcheck``) finds no control output unknown after reset; ``settle`` and the reset check from a random start also pass on the final netlist with SDF at both corners (run record Timing simulation of the final netlist)
   * - DR-2
     - The queue and the record had no bunch field, so one missing sample shifted every later bunch onto its neighbour.
     - serious
     - Every queue entry and record carries the 6-bit bunch index.
     - every bench run compares the bunch field of every result and flag
     - passes
   * - DR-3
     - A missing valid, a wrong turn marker or a dropped entry leaves a bunch one rotation short or long for good.
     - serious
     - Slots follow the bunch clock from the marker; turn errors and overflows clear a live plane at the next marker; the queue holds 48 entries. A missing valid in a live plane is now processed as position 0 (second review, case 2).
     - ``errors``; ``idle``
     - passes, also on the final netlist with SDF at both corners (run record Timing simulation of the final netlist)
   * - DR-4
     - BIST started with planes running takes the macros mid-access; a closed plane gate blocked BIST; ``rst_n`` left the request pending.
     - serious
     - Start accepted only with every plane disabled and the tracker idle; BIST has its own gate term; memory enables low a cycle around each BIST enable edge; ``rst_n`` aborts; the next enable clears.
     - ``bist``; BIST of all 18 memories on the final netlist
     - passes on RTL and on the flat final netlist, 18 of 18 memories (``make bist-netlist``), and with SDF and the memories' timing checks at both corners (run record Timing simulation of the final netlist)
   * - DR-5
     - Disabling a plane with a record offered let the top take the stale record again and again; old entries were applied on re-enable.
     - serious
     - Disabling stops intake, drains the queue and pipeline and drops the offered record before the gates close; the top ignores a disabled plane.
     - ``axi`` (disable mid-turn, ``aresetn`` alone)
     - passes, also on the final netlist with SDF at both corners (run record Timing simulation of the final netlist)
   * - DR-6
     - The mask could be written only while its gate was closed; ``rst_n`` reset it while the enable survived; the AXI slave answered before the partitions left reset.
     - serious
     - Configuration group with its own gate and reset; the AXI slave waits for every partition's reset-done.
     - ``axi``; ``resets`` (write in the first cycle after ``rst_n``)
     - passes, also on the final netlist with SDF at both corners (run record Timing simulation of the final netlist)
   * - DR-7
     - Partition pins on the west edge sent 300 to 360 nets down a 36 um channel of about 98 usable tracks.
     - serious
     - Pins on the south edge at the south-west corner; the record goes in beats, so the interface, samples aside, is about 86 signals.
     - global route of the top with no overflow in channels and strip; floorplan check of pin edge and corner
     - passes: no overflow in the channels and the strip (``runs/btt_top_global_route.rst``)
   * - DR-8
     - The ring read leaves 0.82 ns before skew, not 1.1 ns.
     - minor
     - Capture registers on the macro's clock branch, skew bounded in the partition's constraints.
     - slow-corner slack of the ring read paths after the clock tree and at sign-off
     - passes: 0.79 ns of slack on the ring read at the partition's sign-off (``runs/btt_plane_clock_tree.rst``)
   * - DR-9
     - The latency table left out the parity wait and the record beats, and in the full workload no bunch is uncontended.
     - minor
     - Table with the parity wait and beats; latency measured in a run with one plane active.
     - ``latency`` prints the figure that the locked goal holds to 40
     - passes: 33 cycles, also on the final netlist with SDF at both corners (run record Timing simulation of the final netlist)
   * - DR-10
     - An AXI read and a write-back of one growth history word in one cycle are not resolved by the macro.
     - minor
     - The read waits one cycle.
     - ``axi``; assertion in the growth history wrapper
     - passes, also on the final netlist with SDF at both corners (run record Timing simulation of the final netlist)
   * - DR-11
     - The skew between ``clk`` and ``aclk`` was unbounded.
     - minor
     - The chip aligns them within 100 ps, stated in the integration notes and added as uncertainty between the clocks.
     - sign-off timing of both crossing directions at both corners
     - passes in the top's whole sign-off (``runs/signoff_btt_top.txt``) and flat (``make check-flat``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - SR-1
     - A parabola through the peak and its neighbours gives 9.045 bins for a tone at 9.25, and up to a quarter of a bin of error between bin centres, because the DFT has no window.
     - serious
     - Offset B / (A + B) towards the larger neighbour, with linear magnitudes from integer square roots on the result path; the flag path keeps squared magnitudes.
     - ``interp`` (cosine at 9.25 bins, mean over 16 phases within 0.0005 bins; several offsets against the model)
     - passes, also on the final netlist with SDF at both corners (run record Timing simulation of the final netlist)
   * - SR-2
     - One lost bunch made its plane clear at every turn, so no record of the other 63 bunches ever settled.
     - serious
     - A live plane processes a missing masked sample as position 0 and resets only that bunch's fill count; a turn without any valid sample clears the plane and leaves it idle.
     - ``errors`` (missing valid, then a turn without samples)
     - passes, also on the final netlist with SDF at both corners (run record Timing simulation of the final netlist)
   * - SR-3
     - ``aresetn`` cleared the register file asynchronously while ``clk`` registers read it, so a plane enable or the growth ratio could change inside their setup window.
     - serious
     - Both functional resets are synchronized for assertion and release and act synchronously, with the clock gates held open; minimum lengths are specified.
     - ``resets`` (each reset alone in mid-traffic, all at minimum length, a reset in each cycle of a transfer)
     - passes, also on the final netlist with SDF at both corners, where the reset check applies each reset alone and all three together from a random start (run record Timing simulation of the final netlist)
   * - SR-4
     - A plane enabled during BIST ran its clear while the memories listened to their BIST ports, and kept the test patterns in its bins.
     - serious
     - Plane enables and history reads are held while BIST runs and for its guard cycle.
     - ``bist`` (enable written during BIST, then compared with the model)
     - passes, also on the final netlist with SDF at both corners (run record Timing simulation of the final netlist)
   * - SR-5
     - With coefficients of magnitude below one, a steady tone at a bin centre faded to 36% in 50,000 turns and left a 64% residue after it stopped.
     - serious
     - The update subtracts (1 + E) times the leaving sample, E being the rounded coefficient's 32nd power minus one.
     - model check of a bin-centre tone over 50,000 turns; every bench run compares bin-exact results
     - passes (``make model-check``)
