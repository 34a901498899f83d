Top first whole sign-off
========================

The top's first whole run (``make signoff-top`` with the record renewed) was made on the layout with lockup latches in its scan chains, after the partition's run had passed.
Every check of function, logic, timing, placement, routing and LVS passed.
Setup slack was +1.194 ns and hold slack +0.073 ns over the three modes at the slow and fast corners, with each partition timed by its Liberty view, and the workload gave 143.9 mW (each partition at the 27.4 mW of its own run).
A second run after the DRC fix below passed 28 checks with only the drop open, and a third after the drop fix passed every check but the drop's stale pending row. The top's SIGNOFF PASS came in the ``make signoff`` run from an empty build folder (``runs/signoff_btt_top.txt``, ``runs/make_signoff.txt``).

Two checks failed on the design:

.. code-block:: text

   fail drop/VDD: 6.0028 % (at most 1), 72 mV at u_interpolator.u_divider.g_stage[3].g_carry.divisor_q[3]$_DFF_P_ (3621.17, 1999.13)
   fail drop/VSS: 5.5732 % (at most 1), 66.9 mV at clkbuf_leaf_187__00320_ (3698.1, 2109.55)
   fail rule/topmetal2_pin_Offgrid: 16 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (607.64, 3061.66) in btt_top ...

Five more (gatesim, power, lvs, levels and record) failed only because their rows in ``signoff/pending`` still stood while every item under them passed.

DRC
---

The three north taps of each rail were centred at a sixth, a half and five sixths of the die width, which put two of them 4 nm and 1 nm off the 5 nm grid.
The power grid script now snaps each tap's centre to 10 nm, so that its edges stay on the grid.
Only the pins moved, and the netlist and both parasitics files of the rebuilt top were identical to those of this run.

Static drop
-----------

The worst drop on VDD, binned in 250 um squares from the sign-off's voltage file (mV, cells and partition pins only):

.. list-table::
   :header-rows: 1

   * - Region
     - Drop (mV)
   * - West leg, planes 2 and 3, near the west taps
     - 7 to 14
   * - Pins of planes 1 and 0
     - 45 to 49
   * - Channel between planes 1 and 0, up to the north ring
     - 46 to 47
   * - Band, from the west end to the east end
     - 42 to 72

The drop next to the north taps is nearly that of the band, so the north taps feed little.
The top's TopMetal2 straps run east and west, as the partitions' TopMetal1 straps run north and south, and the partitions block TopMetal1 at the top.
The north ring therefore reaches the straps only through the 10 um TopMetal1 ring on the west edge, about 2 ohms from the north edge to the band, and one 5 um strap in the channel, which stops short of the VDD ring.
Most of the north taps' current thus flows west along the ring and down the west edge, and the band's east end is fed along 3.6 mm of 4 um straps.

In silicon the partitions' own TopMetal1 straps, which are their supply pins and run the full height of each partition, join the top's TopMetal2 straps at every crossing and carry current north to south.
The drop analysis sees a partition as its abstract, whose pins sink current and conduct nothing, so that path is missing from the figures above.
The planned fix keeps the plan's grid: the partition's abstract leaves TopMetal1 open over its supply straps, and the top lays its own TopMetal1 over them, continued through the north margin to the ring and down through the band and the west leg, so that the same metal is modelled at the top.
That changes the top's floorplan inputs and needs its whole run again, so the miss is open in ``signoff/pending`` with the figures above.
