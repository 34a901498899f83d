Top, DRC with the deck's extra rules
====================================

A release run of the top leaves out the kit's extra DRC rules, since the top has over 10,000 cells.
They were run on their own with ``signoff/btt_top_drc_extra.toml``, which includes the top's configuration without its ``extra_rules = false``:

.. code-block:: text

   signoff run signoff/btt_top_drc_extra.toml --only drc -j 4 --out OUT

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Time
   * - Top of the ``make signoff`` run on commit 3c9c37d
     - PASS, 862 rules, no marker
     - 3,206 s
   * - Top of commit 296405d, the layout of ``runs/release_1_0.rst``
     - PASS, 862 rules (``ran 862 KLayout rules``, ``gds/wires`` and ``gds/cells`` clean)
     - 3,661 s

A run on the top of commit f99b1ac was stopped after 88 minutes, once commit 296405d had replaced that layout.

Markers inside the partition
----------------------------

The run on commit 296405d passed, but one of its marker files holds two markers of rule M2.d (minimum Metal2 area, 0.144 um2):

.. code-block:: text

   'M2.d'  polygon (1792.695,917.255;1792.695,917.545;1792.905,917.545;1792.905,917.255)
   'M2.d'  polygon (1811.895,917.255;1811.895,917.545;1812.105,917.545;1812.105,917.255)

Both lie inside ``u_plane3``, 3.2 to 3.5 um from its north edge, and both are the Metal2 pads of Via2 cells of the partition, one of them at the end of the partition's net ``bist_busy`` (``( 56640 3360 ) Via2_YX`` in its DEF).
The command checks the top with the partition as a black box (``black boxes, not checked inside: btt_plane``), and in the layout that it checks (``checked.gds``) both pads stand alone as shapes of ``btt_top`` without the partition's wires under them, so the rule sees each pad by itself.
It does not count markers inside the black box, which is why the run passes.
In the merged GDS each pad sits on its Metal2 wire, and the merged Metal2 polygons that hold them cover 0.313 and 1.825 um2, measured in a short KLayout session on the merged GDS.
The partition's own sign-off runs every rule, the extra ones too, on the same partition GDS, and passed.
Which of the partition's shapes the command keeps in ``checked.gds`` was not traced.

Release 1.1
-----------

The same run on the top of release 1.1 (commit 67e3fe6), whose GDS the release run rebuilt with the same SHA-256 (``36020b2fb0ab``), passed:

.. code-block:: text

   signoff run signoff/btt_top_drc_extra.toml --only drc -j 4 --out build/signoff/btt_top_drc_extra
   PASS  drc          3 of 3 items passed, 3057 s

It ran the same 862 rules with 0 violations.
Its marker files hold the same two M2.d markers inside ``u_plane3`` as above, since the partition's GDS is that of release 1.0 (``0cb33608ca37``).
