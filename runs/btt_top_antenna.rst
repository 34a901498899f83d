Top antennas across the partitions' edges
=========================================

The partition's abstract states no gate area behind its pins, so a net of the top that ends on a partition pin could break the antenna rule in the merged GDS while the router's own check passes.
The flow writes the gate and diffusion areas of each partition pin's cells into the abstract (``flow/plane/views.tcl``), so that the top's antenna repair sees them.

The sign-off's antenna check reads the database, and the kit's antenna deck counts a gate as protected when a diode joins its net on any metal.
To look for faults that neither sees, the merged GDS of the top (layout of commit 2b19902, partitions included) was run once through a run-time copy of the kit's antenna deck in which a diode protects a gate only where it joins below the metal being judged.
That copy was made by command under ``/tmp``; ``make check-antenna`` (``scripts/antenna_strict.py``) now writes and runs the same kind of copy.

.. code-block:: text

   Total no. of polygons in the design is 70868837
   Executing rule Ant.i

The run took 33 minutes on one core and reported no marker in any of its 31 rules.
That copy was not run on a layout known to break it.

Check on the layout of commit 296405d
-------------------------------------

``make check-antenna`` writes a run-time copy of the kit's antenna deck in which each metal's area is charged to a gate until a diffusion joins its net on that metal or below, and every net is then judged against the limit without a diode (200).
Its failing case, ``make check-antenna-bad``, draws one gate of 0.065 um2 under a Metal1 plate of 25 um2.
With the diffusion joined through Metal2 the check fails on Ant.b at Metal1 and every metal above, and with the diffusion on Metal1 it passes.
The kit's own deck, run once by hand on both drawings, passed both.

On the merged GDS of the top (layout of commit 296405d with the partition of f99b1ac, 70,891,132 polygons) the check passed:

.. code-block:: text

   Executing rule Ant.i
   rules 31, markers 0
   PASS antenna_strict btt_top

It took 34 minutes on two threads and 3.0 GB.
The check is not part of ``make signoff``, since the sign-off command checks antennas on the database; it runs on its own after ``make gds-top``.

Release 1.1
-----------

``make check-antenna`` on the merged GDS of release 1.1 (commit 67e3fe6, top GDS ``36020b2fb0ab``, the same as the release run's) passed on one thread in 30 minutes, on 70,858,982 polygons:

.. code-block:: text

   rules 31, markers 0
   PASS antenna_strict btt_top
