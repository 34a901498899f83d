Top antennas across the partitions' edges
=========================================

The partition's abstract states no gate area behind its pins, so a net of the top that ends on a partition pin could break the antenna rule in the merged GDS while the router's own check passes.
The flow writes the gate and diffusion areas of each partition pin's cells into the abstract (``flow/plane/views.tcl``), so that the top's antenna repair sees them.

The sign-off's antenna check reads the database, and the kit's antenna deck counts a gate as protected when a diode joins its net on any metal.
To look for faults that neither sees, the merged GDS of the top (layout of commit 2b19902, partitions included) was run once through a run-time copy of the kit's antenna deck in which a diode protects a gate only where it joins below the metal being judged.
The copy was made by command under ``/tmp`` and is not part of the project.

.. code-block:: text

   Total no. of polygons in the design is 70868837
   Executing rule Ant.i

The run took 33 minutes on one core and reported no marker in any of its 31 rules.
The copy was not run on a layout known to break it, so its clean result is weaker evidence than the sign-off's checks, and the run is not repeated by ``make signoff``.
