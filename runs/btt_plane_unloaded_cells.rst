Plane partition, cells that drive nothing
=========================================

The partition's final netlist of releases 1.2 and 1.3 holds five inverters whose outputs drive nothing.
``make check-cell-loads`` finds them and fails:

.. code-block:: text

   btt_plane: 27441 cells with an output, 5 drive nothing
   FAIL cell_loads btt_plane: rebuffer1969 (sg13g2_inv_1) drives nothing
   FAIL cell_loads btt_plane: rebuffer3777 (sg13g2_inv_1) drives nothing
   FAIL cell_loads btt_plane: rebuffer4070 (sg13g2_inv_1) drives nothing
   FAIL cell_loads btt_plane: rebuffer4071 (sg13g2_inv_1) drives nothing
   FAIL cell_loads btt_plane: rebuffer4399 (sg13g2_inv_1) drives nothing
   btt_top: 27554 cells with an output, 0 drive nothing

The check reads each level's final netlist in the timing tool and fails on every standard cell with an output that reaches no input of a cell, memory or partition and no output port.
Cells without an output (filler, decap, antenna diodes) are left out.
Its failing case, ``make check-cell-loads-bad``, is a written netlist with an inverter, a register and a tie cell that drive nothing, and must fail on exactly those three.

Cause
-----

The scan stage swaps each register for its scan twin and ties the twin's scan input to its own output until the chains are stitched.
Global placement, which is timing driven, repairs the nets for real, and on some register outputs it splits the loads over several inverters, some of which then feed scan inputs alone.
Stitching moves every scan input onto its chain, so those inverters lose their loads.
A probe of the partition's placement stage counted the cells that drive nothing after each step:

.. list-table::
   :header-rows: 1

   * - After
     - Cells that drive nothing
   * - global placement
     - 0
   * - scan stitching
     - 17
   * - repair of slew and capacitance
     - 17
   * - every later stage
     - 5

The repairs after the tree and on the global routes gave new loads to twelve of the seventeen (``rebuffer1659`` feeds five registers in the final netlist), and five stayed unloaded.
Each of the five sits on a register output beside a sibling inverter that does drive the path, so its input pin adds load to that path.

Trials
------

Three fixes were built on the layouts of release 1.3, each with the whole flow from the changed stage at eight threads, and judged by the flow's own timing and ``make check-flat``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition after routing, setup and hold
     - Top
     - Flat design
   * - Release 1.3
     - +0.666 and +0.051 ns
     - unchanged
     - setup +0.654 ns, hold +0.060 ns, spread 0.217 ns, ``aclk`` +0.022 ns
   * - 1, the stitching drops the cells that fed scan inputs alone (17)
     - +0.691 and +0.024 ns, +0.035 ns filled
     - not judged
     - not run
   * - 2, the routed database loses the five, and their input nets are routed again
     - +0.672 and +0.028 ns
     - not judged
     - not run
   * - 3, as 2, then the partition's repair round with its hold margin of 0.1 ns
     - +0.670 and +0.124 ns, 852 cells changed
     - built again
     - setup +0.658 ns, hold +0.066 ns, spread 0.313 ns (limit 0.300)
   * - 4, as 2, then hold alone repaired to 0.06 ns
     - +0.662 and +0.083 ns, 207 cells changed
     - built again
     - setup +0.650 ns, hold +0.066 ns, spread 0.304 ns, ``aclk`` +0.056 ns (limit 0.050)

Trials 1 and 2 lose 0.02 to 0.03 ns of hold on the paths from the rotator into the bin banks, the partition's narrowest hold, because the removed loads had slowed them: after trial 2 the worst hold path runs through ``rebuffer3776``, the sibling of the removed ``rebuffer3777``.
Flat hold of +0.05 ns, which the partition's +0.060 ns met in release 1.3, would then most likely be lost.

Trials 3 and 4 repair that hold, but every change of the partition changes its timing views (10,833 lines of the slow view differ after trial 4), so the top is built again from the stage that reads them.
Its tree then missed the flat limits in both trials, on the spread of the top's own registers (2.690 to 3.003 ns in trial 3) and, in trial 4, on the alignment of ``aclk``.
The balance of the top's tree against the partitions is tuned to the partitions' present views (plan, Clocking), and a new balance lies beyond this release.

Result
------

The five inverters stay in release 1.4, and the layouts stay those of release 1.3.
``make check-cell-loads`` fails on them, and ``make signoff`` lists it as open, so the release gate names it and passes (run record Release 1.4).
The five add 27 um2 of cell area (5.44 um2 each) and the input capacitance of an ``sg13g2_inv_1`` to five register outputs of each partition copy, and no function.
Removing them needs a new balance of the top's tree, or a partition whose timing views the top does not follow so closely.
