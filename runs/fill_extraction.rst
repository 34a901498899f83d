Fill in the flow's extraction
=============================

The record Fill of both levels left open how the flow's own extraction takes the fill, and so on which side of the truth the flat margins lie.
Sign-off's extraction leaves the fill out, and the flat timing, the flat tree's limits and the port margins read the flow's extraction of the filled databases, so the question decides what those checks bound.
On silicon every fill shape is a floating conductor.
A floating conductor beside a wire raises the wire's capacitance, and a grounded conductor of the same shape raises it more, so the truth for each net lies between the layout without fill and the layout with its fill tied to ground.

The run
-------

``make fill-extraction THREADS=4`` ran on the layouts of commit 8a5034c, which release 1.2 rebuilds with the same GDS and DEF checksums, in 825 s.
It extracts each level's ``6_final.odb`` with the flow's own command and rules five times: as built; with every fill shape removed; with the Metal4 fill alone put back; with every fill shape redrawn as a wire of the ground net; and without fill and without the decap cells that the fill stage placed.
It compares named nets and all nets, runs flat timing in func mode at the slow and fast corners on the flow's parasitics from before the fill stage, as extracted, and with grounded fill, and compares every register's clock arrival between them.
Its summary is ``build/fill_extraction/summary.txt``.

How the extraction takes fill
-----------------------------

Capacitance, nominal, before each corner's scale:

.. list-table::
   :header-rows: 1

   * - Net
     - Before the fill stage
     - Fill removed
     - As extracted
     - Fill as ground
   * - ``clknet_0__00258_`` (partition)
     - 134.98 fF
     - 135.13 fF
     - 139.80 fF
     - 146.36 fF
   * - ``u_ring.u_ring_odd.b_dout_q[31]`` (partition)
     - 133.10 fF
     - 133.73 fF
     - 156.62 fF
     - 186.98 fF
   * - ``u_ring.u_ring_even.b_dout_q[24]`` (partition)
     - 121.74 fF
     - 123.57 fF
     - 159.42 fF
     - 204.22 fF
   * - ``clknet_0_clk`` (top)
     - 143.92 fF
     - 143.93 fF
     - 145.83 fF
     - 148.70 fF
   * - ``net3379`` (top)
     - 188.94 fF
     - 201.60 fF
     - 221.89 fF
     - 236.76 fF
   * - all nets, partition
     - 217.31 pF
     - 218.70 pF
     - 230.57 pF
     - 241.51 pF
   * - all nets, top
     - 377.13 pF
     - 378.11 pF
     - 388.55 pF
     - 398.88 pF

Removing the fill leaves every net's coupling capacitance as extracted (98.840 pF in the partition, 226.016 pF at the top), so the extraction adds fill as capacitance to ground alone and never as coupling between nets.
It adds 11.87 pF in the partition and 10.44 pF at the top, where the same shapes tied to ground add 22.82 and 20.77 pF, and no net lies below its value without fill or above its value with grounded fill.
Part of the rise recorded before, 1.39 pF in the partition and 0.98 pF at the top, is not fill: without fill and decap cells the extraction equals that of ``6_5_finish`` on 27,678 of 27,679 nets in the partition (the last differs by 1e-5 fF) and on all 28,014 nets at the top, so the decap cells' own Metal1 brings it.

With the Metal4 fill alone, nets fall in three groups by where their wires run:

.. list-table::
   :header-rows: 1

   * - Nets
     - Partition
     - Added as extracted
     - Added as ground
     - Top
     - Added as extracted
     - Added as ground
   * - with wires or vias on Metal4
     - 4,841
     - 1.69 pF
     - 4.77 pF
     - 6,322
     - 2.23 pF
     - 5.71 pF
   * - under or over Metal4 fill only
     - 13,362
     - 1.65 pF
     - 3.58 pF
     - 13,146
     - 1.40 pF
     - 2.95 pF
   * - neither
     - 9,476
     - 0.11 pF
     - 0.25 pF
     - 8,546
     - 0.08 pF
     - 0.14 pF

The extraction therefore counts fill on a wire's own layer and on the layers above and below it, at about 35% and 46% of what a grounded conductor of the same shape adds.
``net1224`` in the partition, which runs 77.9 um2 under or over Metal4 fill and has no Metal4 wire, gains 4.61 fF as extracted and 9.75 fF as ground.
How the extraction arrives at those fractions was not found, and no field solver is installed to give the floating value.
A fill tile is wide against the wire beside it, so its capacitance to everything else is several times its capacitance to that wire, and a floating tile in series then adds nearly what a grounded one does.
The truth is therefore most likely nearer the grounded figures than the extracted ones, and the flow's extraction most likely lies below it for every net that has fill nearby.

Setup
-----

Flat timing, func mode, slow corner, with the partition's views replaced by each set:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Flat setup
     - Flat hold, fast corner
   * - before the fill stage
     - +0.668 ns
     - +0.051 ns
   * - as extracted, with the fill (the figure that ``make check-flat`` gives)
     - +0.654 ns
     - +0.060 ns
   * - with the fill as ground
     - +0.636 ns
     - +0.064 ns

The worst setup path is the same in all three, ``u_engine.u_rotate.im_out[14]`` to ``u_engine.u_magnitude.middle[24]`` in one of the partitions.
The flat setup of +0.654 ns therefore most likely lies above the truth.
With the fill as ground, which holds more capacitance than the floating fill on every net, the path keeps +0.636 ns, against the limit of +0.60 ns.
That is a bound only if slack falls as capacitance rises, which the clock arrivals below make likely but do not prove.

Hold and the clock nets
-----------------------

The layout without fill bounds hold only if the fill leaves the clock arrivals where they were, which needs clock nets with no fill near them.
The fill stage keeps 2 um from every clock net on its own layer and puts no fill within 0.5 um of it, in plan, on the layers above and below (plan, Fill), and the filled layout keeps those spaces on every wire of every clock net: 781 in the partition and 1,031 at the top.
Vias are not guarded, so fill comes to 0.46 um of a via's landing above or below, and to 0.81 um (partition) and 0.75 um (top) on the via's own layer.

.. list-table::
   :header-rows: 1

   * - Clock net
     - Nearest fill to its wires: below, same layer, above
     - Nearest fill to its vias: below, same layer, above
     - Capacitance before and after, slow corner
   * - ``clknet_0__00258_``, partition
     - 0.50, 2.00, 0.50 um
     - 0.51, 1.96, 0.50 um
     - 151.17 and 156.57 fF
   * - ``clknet_leaf_138__00258_``, partition
     - 0.50, 2.00, 0.50 um
     - 1.96, 1.96, 0.46 um
     - 9.15 and 9.90 fF
   * - ``clk``, top
     - 0.50, 2.00, 0.50 um
     - 0.46, 1.96, 0.50 um
     - 111.97 and 115.85 fF
   * - ``clknet_0_clk``, top
     - 0.50, 2.00, 0.50 um
     - 1.96, 1.96, 1.82 um
     - 161.19 and 163.33 fF
   * - all clock nets, partition
     -
     -
     - 18.900 and 19.208 pF (19.588 pF as ground)
   * - all clock nets, top
     -
     -
     - 20.657 and 20.906 pF (21.104 pF as ground)

The fill the guard lets in still reaches the clock nets: their capacitance rises by 1.6% in the partition and 1.2% at the top as extracted, and no clock net falls.
Every one of the 22,201 register and memory clock pins moves, later by 0.48 to 20.17 ps at the slow corner (mean 15.13 ps) and by 0.15 to 8.59 ps at the fast corner, and with the fill as ground by up to 51.65 and 21.33 ps.
The smallest moves are at the JTAG registers on ``tck``, the largest in a partition's rotator.
So the layout without fill does not bound hold.
The worst hold path is ``u_engine.u_rotate.im_out[15]`` into a bank memory of one partition, whose launch and capture share the partition's clock root, both without fill (+0.051 ns) and as extracted (+0.060 ns).
With the fill as ground that path rises above +0.064 ns, and a port path, ``s_axi_araddr[8]`` into ``u_axi.read_address[8]``, becomes the worst.
Hold thus rises with the fill's capacitance here, and since the truth most likely lies nearer the grounded figures, the extracted +0.060 ns most likely lies below it.
All three figures meet the limit of +0.05 ns, and the lowest, +0.051 ns, is that of the layout without fill.

Not done
--------

- No field solver is installed, so the floating value of the fill was not computed for any net, and the sides given above rest on the bounds and on the argument about wide tiles, not on a measurement.
- How the extraction arrives at its fractions of the grounded value was not found.
- The clock arrivals were compared in func mode only.
