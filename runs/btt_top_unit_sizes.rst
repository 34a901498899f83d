Cells of each unit at both levels
=================================

The plan derives the planned size of each level unit by unit, and the flat synthesis counts only whole levels.
Both levels were therefore synthesized once more with every module kept, from commit d74d8bb with ``rtl/`` unchanged.
The runs use the project's own synthesis with the kit views (slow corner), barred cells, register policy, design rules, constraints and settings of ``make synth-plane`` and ``make synth-top``, and its report of cells by module gives the split, so no open tool was needed for it.
The synthesis script is ``tools/unit_sizes.tcl``, and ``scripts/unit_sizes.py`` adds the report up by module, in logic cells (standard cells without buffers and ties) as the plan counts them.
Every run used four threads and wrote to ``/var/cache/waterton-scratch/sizing``, outside the checkout.

The modules were kept in two ways.
With ``UNIT_BORDERS=kept`` each module is built alone, so every cell belongs to the unit whose RTL describes it, and the plan's measured column is this split.
With ``UNIT_BORDERS=across`` the logic is optimized over the module borders as in the flat synthesis and only then grouped into the modules, so the sums equal the flat count, but logic that serves two units lands in one of them or in the top.
The flat synthesis was repeated in the same folder with ``tools/synth.tcl`` and gave the counts of the build folder's reports.
Every run kept the same registers as the flat synthesis, 4,204 in the partition and 5,356 at the top.

Commands
--------

From the checkout, in bash:

.. code-block:: bash

   export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow LC_ALL=C
   synthesis=$(sed -n 's/^SYNTHESIS := //p' tools/tools.mk)
   sizing=/var/cache/waterton-scratch/sizing
   plane_rtl=$(ls rtl/common/*.sv rtl/plane/*.sv)
   top_rtl="$plane_rtl $(ls rtl/top/*.sv)"

   SYNTH_TOP=btt_plane SYNTH_BUILD=$sizing/flat_plane SYNTH_RTL="$plane_rtl" SYNTH_SDC=constraints/btt_plane/func.sdc \
     SYNTH_SETTINGS=flow/plane/settings.tcl SYNTH_BLACKBOX= SYNTH_THREADS=4 \
     $synthesis tools/synth.tcl > $sizing/flat_plane.log 2>&1
   SYNTH_TOP=btt_top SYNTH_BUILD=$sizing/flat_top SYNTH_RTL="$top_rtl" SYNTH_SDC=constraints/btt_top/func.sdc \
     SYNTH_SETTINGS=flow/top/settings.tcl SYNTH_BLACKBOX=btt_plane SYNTH_THREADS=4 \
     $synthesis tools/synth.tcl > $sizing/flat_top.log 2>&1

   for borders in kept across; do
     UNIT_BORDERS=$borders SYNTH_TOP=btt_plane SYNTH_BUILD=$sizing/plane_$borders SYNTH_RTL="$plane_rtl" \
       SYNTH_SDC=constraints/btt_plane/func.sdc SYNTH_SETTINGS=flow/plane/settings.tcl SYNTH_BLACKBOX= SYNTH_THREADS=4 \
       $synthesis tools/unit_sizes.tcl > $sizing/plane_$borders.log 2>&1
     UNIT_BORDERS=$borders SYNTH_TOP=btt_top SYNTH_BUILD=$sizing/top_$borders SYNTH_RTL="$top_rtl" \
       SYNTH_SDC=constraints/btt_top/func.sdc SYNTH_SETTINGS=flow/top/settings.tcl SYNTH_BLACKBOX=btt_plane SYNTH_THREADS=4 \
       $synthesis tools/unit_sizes.tcl > $sizing/top_$borders.log 2>&1
   done

   for borders in kept across; do
     python3 scripts/unit_sizes.py $sizing/plane_$borders/cells_by_module.rpt $sizing/flat_plane/synth/cells.rpt
     python3 scripts/unit_sizes.py $sizing/top_$borders/cells_by_module.rpt $sizing/flat_top/synth/cells.rpt
   done

   for bins in 6 7; do
     UNIT_BORDERS=across SYNTH_PARAMETERS=BINS=$bins SYNTH_TOP=btt_plane SYNTH_BUILD=$sizing/plane_bins$bins \
       SYNTH_RTL="$plane_rtl" SYNTH_SDC=constraints/btt_plane/func.sdc SYNTH_SETTINGS=flow/plane/settings.tcl \
       SYNTH_BLACKBOX= SYNTH_THREADS=4 $synthesis tools/unit_sizes.tcl > $sizing/plane_bins$bins.log 2>&1
     python3 scripts/unit_sizes.py $sizing/plane_bins$bins/cells_by_module.rpt | tail -1
   done

The last lines of the script's output for each run:

.. code-block:: text

   btt_plane, all modules                           1   21829      4204  17625     1125
   logic cells 21829 by module, 21826 flat, difference +3 (+0.01%)
   btt_top, all modules                             1   21240      5356  15884     1376
   logic cells 21240 by module, 20281 flat, difference +959 (+4.73%)
   btt_plane, all modules                           1   21826      4204  17622     1154
   logic cells 21826 by module, 21826 flat, difference +0 (+0.00%)
   btt_top, all modules                             1   20281      5356  14925     1366
   logic cells 20281 by module, 20281 flat, difference +0 (+0.00%)
   btt_plane, all modules                           1   21965      4204  17761     1124
   btt_plane, all modules                           1   21893      4204  17689     1162

Results
-------

.. list-table:: Top ``btt_top`` without its partitions, logic cells
   :header-rows: 1

   * - Unit
     - Modules
     - Kept
     - Across
   * - Record buffers, four
     - ``btt_record_buffer``
     - 7,057
     - 5,449
   * - Record arbiter
     - ``btt_record_arbiter``
     - 849
     - 1,323
   * - Peak interpolator
     - ``btt_interpolator`` with the two below
     - 4,329
     - 4,252
   * - of which square roots
     - two ``btt_isqrt``
     - 1,535
     - 1,488
   * - of which divider
     - ``btt_divider``
     - 1,293
     - 1,314
   * - Growth tracker
     - ``btt_growth_tracker``
     - 3,055
     - 3,036
   * - Result FIFO
     - ``btt_result_fifo``
     - 2,096
     - 2,066
   * - AXI4-Lite slave
     - ``btt_axi_slave``
     - 729
     - 742
   * - Register file, ``clk`` side
     - ``btt_control``
     - 1,656
     - 1,702
   * - History memory access
     - ``btt_history`` with its memory wrappers, without ``btt_march``
     - 485
     - 442
   * - March engine of the history memories
     - ``btt_march``
     - 311
     - 316
   * - BIST control
     - ``btt_bist_control``
     - 230
     - 254
   * - JTAG TAP
     - ``btt_jtag_tap``
     - 299
     - 302
   * - Reset synchronizers
     - three ``btt_reset_sync``, ``btt_tap_reset_sync``
     - 12
     - 8
   * - Sample registers (72), reset distribution (24), flag delay (22 and its clock gate), logic between units
     - ``btt_top`` itself
     - 132
     - 389
   * - Sum
     -
     - 21,240
     - 20,281
   * - Flat synthesis
     -
     - 20,281
     - 20,281

.. list-table:: Partition ``btt_plane``, logic cells
   :header-rows: 1

   * - Unit
     - Modules
     - Kept
     - Across
   * - Boundary, configuration and gate enables
     - ``btt_plane`` itself with its seven clock gates
     - 821
     - 995
   * - Plane control
     - ``btt_plane_control``
     - 115
     - 86
   * - Slot tracker
     - ``btt_slot_tracker``
     - 502
     - 484
   * - Ring buffer
     - ``btt_ring_buffer`` with its memory wrappers
     - 370
     - 318
   * - Delta queue
     - ``btt_delta_queue``
     - 3,585
     - 2,069
   * - Bin engine control and bank ports
     - ``btt_bin_engine`` with its memory wrappers, without the three below
     - 776
     - 2,134
   * - x_old correction
     - ``btt_bin_delta``
     - 2,900
     - 2,911
   * - Rotation
     - ``btt_bin_rotate``
     - 7,269
     - 7,390
   * - Magnitude
     - ``btt_bin_magnitude``
     - 2,856
     - 2,784
   * - Peak search
     - ``btt_peak_search``
     - 867
     - 880
   * - Peak output
     - ``btt_peak_output``
     - 1,345
     - 1,351
   * - Memory BIST engine
     - ``btt_plane_bist``
     - 423
     - 424
   * - Sum
     -
     - 21,829
     - 21,826
   * - Flat synthesis
     -
     - 21,826
     - 21,826

.. list-table:: Flat synthesis, repeated
   :header-rows: 1

   * - Level
     - Standard cells
     - Logic cells
     - Registers
   * - ``btt_plane``
     - 22,552 (22,556 with the four memories)
     - 21,826
     - 4,204
   * - ``btt_top``
     - 21,591 (21,597 with the two memories and four partitions)
     - 20,281
     - 5,356

.. list-table:: Partition at each BINS, logic cells, split across the borders
   :header-rows: 1

   * - BINS
     - Logic cells
   * - 6
     - 21,965
   * - 7
     - 21,893
   * - 8
     - 21,826

With every module built alone the partition's units add up to 3 cells more than the flat synthesis, and the top's to 959 more (4.7%).
At the top most of the difference lies in the record path: the buffers' 2:1 output selects and the arbiter's 4:1 select are built apart, 7,906 cells together, and become one select in the flat synthesis, 6,772 cells in the split across the borders.
That split also leaves 270 gates that serve several units in ``btt_top`` itself.
In the partition it moves the delta queue's read select into the bin engine, which is why the queue falls from 3,585 to 2,069 cells and the engine's own logic grows from 776 to 2,134.

Not measured
------------

- The split is of the synthesized netlists, which the sign-off's size check counts. The final netlists, with scan flip-flops, repair buffers and hold cells, were not split by unit.
- Buffers and ties per unit are in the script's output but were not used, and neither was the area per unit.
- BINS of six and seven were synthesized only with the split across the borders, whose sum equals the flat count at eight bins. The flat script takes no parameter, so no flat synthesis was run at those values.
- No make target runs these syntheses. They were run once by hand with the commands above, and the figures are those of that run.
