Plane partition, flat setup slack against sign-off
==================================================

In the ``make signoff`` run on commit 3c9c37d, ``make check-flat-timing`` read the worst setup slack of the partition at +0.663 ns (func, slow), 0.129 ns below the +0.792 ns of the partition's own sign-off.
The two figures end on different paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Flat
     - Sign-off
   * - ``u_engine.s2_bin[0]`` to ``u_engine.u_rotate.u_sum[24]/D`` (43 cells, the bin rotation)
     - +0.663 (all four copies)
     - +1.037
   * - ``u_ring.u_ring_even.u_macro/B_DOUT[21]`` to ``u_ring.u_ring_even.b_dout_q[21]/D`` (ring read)
     - above +0.663
     - +0.792 (its worst)

The engine path is therefore 0.374 ns worse flat than at sign-off, and it falls below the ring read, which sets the sign-off's worst slack.
Both were traced in sta and OpenROAD sessions outside the build folder, which read this build and changed one input at a time.
The sign-off's own steps (its SPEF, its layout database, the cell Liberty it reads, the mode SDC) were repeated in OpenROAD and gave +1.0372 and +0.7917 ns, exactly the sign-off's figures.

Path reports
------------

Flat and sign-off agree on the clock and the check, and differ on the data path.
The launch and capture latencies grow by about 1 ns flat, because the top's tree sits in front of the partition's pin, but CRPR over the longer common path returns all of it.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Flat
     - Partition alone, flow's inputs
     - Sign-off
   * - Launch clock at ``s2_bin[0]/CLK``
     - 2.602
     - 1.575
     - 1.607
   * - Data path
     - 7.027
     - 7.027
     - 6.657
   * - Capture clock at ``u_sum[24]/CLK``, less the period
     - 2.287
     - 1.373
     - 1.428
   * - Clock reconvergence pessimism
     - 0.252
     - 0.140
     - 0.118
   * - Setup time
     - 0.331
     - 0.330
     - 0.328
   * - Uncertainty
     - 0.250
     - 0.250
     - 0.250
   * - Slack
     - +0.663
     - +0.663
     - +1.037

Every stage of the data path sees more load flat, at about the same wire delay::

   partition alone, kit's Liberty, flow's SPEF            sign-off
   Cap     Slew    Delay                                  Cap     Slew    Delay
   0.0281  0.1298  0.4610  ^ u_engine.s2_bin[0]/Q         0.0258  0.1228  0.4497
   0.0207  0.1425  0.2291  ^ rebuffer1200/X               0.0187  0.1306  0.2160
   0.0081  0.0786  0.1080  ^ _29822_/Y (inv_1)            0.0068  0.0704  0.0984
   0.0077  0.1310  0.3537  ^ _29836_/Y (nor2b_1)          0.0068  0.1197  0.3439

The load of ``_29822_/Y`` is mostly the ``A`` pin of an ``sg13g2_xnor2_1``.
The kit's slow Liberty gives that pin ``rise_capacitance : 0.00524664`` and ``rise_capacitance_range (0.00462678, 0.00632694)``, and the timer takes the top of the range in a late analysis.

One factor at a time
--------------------

Slack in ns at the slow corner in the func mode.
"Kit" is the cell Liberty in ``$PDK_ROOT`` (revision 0.1.4), which the flow, the partition's views and the flat check read.
"Platform" is the copy of revision 0.1.3 under the OpenROAD flow's platform folder, which sign-off reads.
"Flow's" parasitics are ``build/btt_plane/views/btt_plane_slow.spef`` from the router's extraction, "sign-off's" are ``build/signoff/btt_plane/parasitics/slow_1p08V_125C.spef``.

.. list-table::
   :header-rows: 1

   * - Session
     - Cell Liberty
     - Partition parasitics
     - Engine path
     - Ring read
     - Partition worst
   * - Flat (``make check-flat-timing``)
     - kit
     - flow's
     - +0.663
     -
     - +0.663
   * - Alone, sta
     - kit
     - flow's
     - +0.663
     - +0.789
     - +0.663
   * - Alone, sta
     - kit without its capacitance ranges
     - flow's
     - +0.968
     - +0.793
     - +0.793
   * - Alone, sta
     - platform
     - flow's
     - +0.968
     - +0.793
     - +0.793
   * - Flat
     - platform
     - flow's
     -
     - +0.793
     - +0.793
   * - Alone, sta
     - platform
     - router's, kit's via resistance
     - +0.961
     - +0.792
     - +0.792
   * - Alone, sta
     - platform
     - sign-off's
     - +1.037
     - +0.792
     - +0.792
   * - Alone, OpenROAD, sign-off's steps
     - platform
     - sign-off's
     - +1.037
     - +0.792
     - +0.792
   * - Flat
     - platform
     - sign-off's
     -
     - +0.792
     - +0.792
   * - Alone, sta
     - kit
     - sign-off's
     - +0.730
     - +0.787
     - +0.730
   * - Alone, OpenROAD, sign-off's steps
     - kit
     - sign-off's
     - +0.730
     - +0.787
     - +0.730
   * - Flat
     - kit
     - sign-off's
     - +0.730
     -
     - +0.730
   * - Alone, sta
     - kit
     - router's, kit's via resistance
     - +0.653
     - +0.787
     - +0.653

On the engine path the gap of 0.374 ns splits as follows.

.. list-table::
   :header-rows: 1

   * - Factor
     - Share (ns)
   * - Pin capacitance ranges of the kit's Liberty, absent from the platform's copy
     - 0.306
   * - Router's extraction, capacitance (3.6% more in total, twice the coupling)
     - 0.076
   * - Router's extraction, via resistance of 2 ohm in place of the kit's 20 ohm
     - -0.007
   * - Context in the top (clock latency and slew at the partition's pins, CRPR, top SDC)
     - 0.000
   * - Timer (sta against OpenROAD), netlist against database, derates, uncertainty
     - 0.000

Cause
-----

Sign-off times the partition on the platform's copy of the cell Liberty, in which every rise and fall capacitance range is collapsed to one value, while the flow and the flat check read the kit's own Liberty, whose ranges reach a median 8.5% and at most 64% above the nominal pin capacitance.
On the 43 cells of the bin rotation this costs 0.31 ns of setup slack, and the rest of the gap (0.07 ns) comes from the router's extraction, which finds more capacitance than sign-off's OpenRCX run on the same rules.

The router's extraction also gives every via a tenth of the kit's resistance.
The platform's ``setRC.tcl``, which ``flow/plane/corners.tcl`` sources for the estimates, sets the cut layers with ``set_layer_rc -via`` (2 ohm for Via1 to Via4), and the database keeps it.
Net resistance in the flow's SPEF is 22% of sign-off's in total, with a median of 17% per net.
With the kit's cut resistances put back (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm) the router's resistance is within 0.5% of sign-off's, and its capacitance stays 3.6% above.
Setting ``-cc_model 12 -context_depth 5 -coupling_threshold 0.1`` on the router's extraction did not move that figure.

The partition in the top adds nothing to its own worst path, and the two timers agree to 0.1 ps on the same inputs, so the gap does not lie between the timers, as Verification (Flat timing and clock trees, Known weaknesses) supposed.

The true figure is +0.730 ns on the engine path, which is the kit's Liberty with sign-off's extraction, alone as well as in each of the four copies.
The kit's Liberty is the kit this project builds on, and a late analysis must take the top of a pin's capacitance range.
Sign-off's extraction is the reference for parasitics, and the flow's via resistance is plainly too low.

Fix
---

Three changes followed, each at its cause, and both levels were rebuilt from an empty build folder in the release run (``runs/release_1_0.rst``).

- Sign-off reads the kit's cell Liberty. Each level's configuration names the kit's file at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` under ``[[corner]]``, so sign-off and the flow read the same cells. No locked limit had to change. On the layout of this record, sign-off with the kit's Liberty gave +0.730 ns of setup and +0.051 ns of hold for the partition (``--only slack,corners``), as the sessions above did.
- The flow keeps the kit's via resistance. ``read_rc`` in ``flow/common/kit.tcl`` sources the platform's RC script and then sets every cut layer back to the technology LEF's resistance, in every stage and not only in the extraction, so the estimates that placement and repair use see the same vias.
- The first rebuild with these changes left nine reset pins of the top (``u_history.growth_b_capture[*]/RESET_B`` behind ``rebuffer203``) at 2.667 ns of slew in sign-off, over the cells' 2.507 ns, while the flow had seen them just under the limit. Sign-off's derates and its own extraction raise a long net's slew by about 6%, so the flow now repairs slew to 2.25 ns (``max_slew`` in ``flow/common/kit.tcl``).

The partition's SDC and port budgets were not changed, because its worst path does not move in context.

.. list-table::
   :header-rows: 1

   * - Partition, func, slow corner
     - Before (commit 3c9c37d)
     - Release run (commit f99b1ac)
   * - Sign-off setup slack
     - +0.792 (platform's Liberty)
     - +0.750 (kit's Liberty)
   * - Flat setup slack of the partition
     - +0.663
     - +0.668
   * - Gap
     - 0.129
     - 0.082

The remaining gap is the router's extraction, which still finds about 3.6% more capacitance than sign-off's on the same rules, so flat timing stays the more pessimistic of the two.

Not checked
-----------

Only the func mode at the slow corner was traced.
The top's flat setup (+0.686 ns against +0.945 ns at its own sign-off) rises to +0.879 ns with the platform's Liberty, and the remaining 0.066 ns was not traced.
The partition's flat hold (+0.049 ns against +0.064 ns at the fast corner) was not traced. The fast and typical Liberty files differ between kit and platform in the same way.
The router's excess capacitance was not compared against a field solver, so which extraction is closer to silicon is open. Sign-off's is taken as the reference because it judges the design.
