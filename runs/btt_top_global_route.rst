Top global route and congestion
===============================

The congestion check of the top is a global route with OpenROAD's ``global_route`` on the layout as DEF, with signal layers from Metal2 to TopMetal1 and the capacity adjustments of the flow: 0.65 on Metal2, 0.5 on Metal3, and 0.15 on Metal4, Metal5 and TopMetal1.
The check passes when no gcell in the channels between the partitions or in the strip beside ``u_plane3`` overflows.
The flow's own router runs the same global route in ``flow/top/groute.tcl``.
``make congestion-top`` routes the placed layout and draws the heat map in ``runs/pictures/btt_top_congestion.png``, in which the partitions and the notch read as full because the top has no tracks over them.

First floorplan
---------------

On the first placed layout OpenROAD ended with 195 overflowing tracks, 174 of them at the two ends of the strip and in the gcells of the notch and of ``u_plane3`` beside it.
The flow's router put 3,842 tracks over the adjusted capacity on 1,569 gcell edges, along the whole strip and at the north-east corner of the die, where the pin placer had put the result and flag pins and 24 nets ran up the 6 um margin east of ``u_plane0``.

A trace of the nets across the middle of the strip found 83 of them: 76 of the interface of ``u_plane3`` (32 of them ``pk_data``, 20 ``cfg_data`` and ``cfg_addr``), and its clock, resets, ``scan_en``, ``test_mode`` and scan chain.
A 7.2 um gcell of the strip holds about 20 vertical tracks after the adjustments.
The strip had rows of cells along its whole length, and the grid generator fed their rails with two TopMetal1 straps down its middle, whose via stacks to Metal1 at every rail left 4 and 5 tracks in two of the five gcells.
The strip then offered 65 tracks (20, 21, 4, 5 and 15) to 83 nets.

Fixes
-----

- The strip keeps rows only in a pocket 100 um long, 40 um south of the pin corner of ``u_plane3``, for its sample registers and repeaters. The rest of the strip has no rails, so no straps and no via stacks.
- The sample pins of plane 3 stand 70 um below that corner, beside the pocket, and those of plane 2 2 um below the band, so that they no longer meet the nets of ``u_plane3`` where they turn north.
- The result and flag pins stand at the head of the channel between ``u_plane1`` and ``u_plane0``, within 48 um of it, and the west pins at the band's west end.
- The history memories start 60 um east of the sample pins of planes 1 and 0, which leaves room at the notch's north-west corner where the four pin groups meet.
- The channel between ``u_plane2`` and ``u_plane3``, into which the pin corner of ``u_plane3`` opens, is 39.36 um wide instead of 36 um.

Clearing rows in the east end of that channel as well, in place of the wider channel, drove the repeaters into the pocket and gave 384 overflowing tracks, so it was dropped.
The wider channel put the notch's north edge on the row grid, and the first row of cells above it then held the sample pins of planes 1 and 0: the detailed route took 12 minutes and left three Metal1 spacing faults and 171 nets over the antenna ratio.
The row along the notch's edges therefore holds no cells.
The next run shorted ``flag_bunch[4]`` to a ``VDD`` via stack from the rail along the north edge, so the top row holds no cells either.
Clearing all rows in the west and north margins instead left the ``VSS`` ring unconnected, and the grid generator dropped it.

Results
-------

Placed layouts, OpenROAD's global route:

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow, total
     - Channels and strip
     - Elsewhere
   * - First floorplan
     - 195
     - 174
     - 21
   * - Strip rows cleared, pins placed
     - 339
     - 5
     - 334, at the notch's north-west corner
   * - Memories moved 60 um east
     - 84
     - 7, in the pocket
     - 77, at the edges of ``u_plane3`` and at the corner
   * - Pocket 40 um south of the corner
     - 19
     - 0
     - 19, along one column at x = 2,040 um in the band
   * - Same, with the new ``scan_en`` budget and partition views
     - 89
     - 11, in the channel at the pin corner of ``u_plane3``
     - 78
   * - Channel 39.36 um wide
     - 26
     - 0
     - 26, at the corner
   * - Rows cleared along the notch and the north edge (final)
     - 81
     - 0
     - 81, in the band

In the final layout 68 of the 81 tracks lie between x = 2,000 and 2,110 um and 13 near x = 1,790 um, on Metal3 and Metal5 along the TopMetal1 supply straps, whose via stacks cross the band at every rail beside the corner.
After the clock tree and repair, the flow's router has 1,000 tracks over the adjusted capacity on 877 gcell edges, all with free tracks, and the detailed route ends with no violation in 20 s.

Not checked
-----------

OpenROAD's route of the layout after the clock tree had not ended after 50 minutes.
It still had overflow after its 50 rounds and was taking the clock nets' wider rules off one net at a time, routing again after each (``GRT-0273``).
So the channels and the strip are judged on the placed layout, and the routed stages only by the flow's own router, which ends with no overflow and no violation.
