24 Release 2.1
==============

Release 2.1 is the metal-only fix of the interrupt term on release 2.0
(plan, *Metal-only fix of release 2.1*). ``make signoff THREADS=8`` ran in
a fresh clone of @@COMMIT@@ with an empty build folder and ``--record``.

Base
----

The flow rebuilt release 2.0 from its committed files at eight threads.
Its final DEF has the SHA-256 that run 23 recorded, and its GDS the same
checksum as run 23's once the stream's dates are left out::

   build/xhc_engine/final/xhc_engine.def: OK
   5770a3510abfcaa796deb8b7e36f99709bb648ecb706737a341c8f7fbf64ebfb  build/xhc_engine/final/xhc_engine.gds

The same DEF came out of run 23 (922a963), of the earlier whole run of
release 2.0 (1ab4e98), of two trial runs of this release and of this run.
The mask report found no layer that differs between run 23's GDS and a
rebuild.

The fix
-------

The edit found the four ``irq`` registers and their IP, IE and ERR sources
by name, and in each the old term, one ``sg13g2_and2_1`` on IP and IE. The
first attempt took the ``or2`` and ``and2`` of group 43 for interrupter 3,
and the router found the ``and2``'s output shut in by release 2.0's wires::

   unreachable: spare_group[43].u_spare.g_and.u_and

The second attempt took ``oai`` and ``inv_1`` of group 34 instead and routed
without a violation:

.. list-table::
   :header-rows: 1

   * - Interrupter
     - Cells taken
     - Place (um)
     - New wire (um)
   * - 0
     - ``oai``, ``inv_1`` of group 42
     - 782.2, 1,559.2 and 749.8, 1,566.8
     - 401
   * - 1
     - ``or``, ``and`` of group 42
     - 789.4, 1,559.2 and 686.6, 1,566.8
     - 607
   * - 2
     - ``oai``, ``inv_0`` of group 43
     - 1,082.6, 1,563.0 and 1,045.9, 1,563.0
     - 897
   * - 3
     - ``oai``, ``inv_1`` of group 34
     - 787.0, 1,264.4 and 748.8, 1,264.4
     - 1,878

Thirty-two nets changed: the twelve IP, IE and ERR nets kept their wires
and gained a branch, the eight nets between the new cells and to the
registers were routed new, and the eight tie nets and four old D nets were
cut back. Two old D nets (interrupters 2 and 3) run on Metal4 and Metal5,
so only their last Via1, Metal2 segment and Via2 went and the rest stays
on the old gate. The new wire is 3.78 mm with 181 vias, all on Metal2 and
Metal3. ``runs/fix-wires.png`` draws it.

@@RESULTS@@
