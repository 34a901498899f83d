Top static drop
===============

The top's first whole sign-off found a static drop of 6.0% on VDD and 5.6% on VSS at the workload's 143.9 mW, against the top's share of 1.0% (``runs/btt_top_signoff.rst``).
Cells beside the north taps dropped nearly as much as the band, so the north taps fed little.

Cause
-----

Each partition carries its supply on full-height TopMetal1 straps, 2.2 um wide at a 50.4 um pitch for each rail, which are also its supply pins.
The top's TopMetal2 straps run east and west across them and join them at every crossing, so in silicon the partitions' straps carry current from the north ring down to the band and the west leg.
The drop analysis sees a partition as its abstract, whose pins sink current but conduct nothing, and the abstract blocked TopMetal1 over the whole partition, so the top could not lay metal there.
The north ring then reached the TopMetal2 straps only through the 10 um TopMetal1 ring on the west edge and one 5 um strap in the channel between planes 1 and 0.

Fix
---

- The partition's abstract leaves TopMetal1 open over its supply straps, with the layer's spacing to either side, and blocks the rest (``flow/plane/abstract_straps.tcl``).
- The top's TopMetal1 straps take the partitions' width, pitch and positions, found from the partitions' pins: one set in line with ``u_plane0`` and one with the west column, whose three partitions share positions. The two sets stand 4.5 um apart where both run.
- The top lays its own TopMetal1 over every partition strap, 20 um past the partition's edges, so that it joins the top's straps in line above and below.

The partitions' layout and GDS are unchanged; only their abstracts changed, and the top was rebuilt from its power grid.
The rebuilt top routed with 0 router violations, although global routing found 3,304 gcell edges over their adjusted capacity against 861 before, all with free tracks, since the band gives TopMetal1 to more straps.

Result
------

Drop on the same workload, from ``signoff run --only power,ir`` on the rebuilt top:

.. list-table::
   :header-rows: 1

   * - Rail
     - Before
     - After
   * - VDD
     - 72 mV (6.0%)
     - 9.2 mV (0.77%)
   * - VSS
     - 66.9 mV (5.6%)
     - 9.6 mV (0.80%)

The worst point is still the band's east end.
Cells in the channel beside the north centre tap already show 5.6 mV, which was not traced further.
With the partition's own 0.09% this gives about 0.9% at full load, and, scaled linearly, about 1.1% at 1.25 times full load, within the 2% of the specification.

Timing of the rebuilt top after its repair round: setup +0.686 ns and hold +0.051 ns in the flow (+0.945 and +0.070 before).
