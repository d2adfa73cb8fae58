19 Hold of the hand-off views against sign-off
==============================================

The clock report of release 1.1 gave ``core_clk`` hold at the fast corner as
0.007 ns, from the hand-off SPEF, where sign-off gave 0.029 ns for the same
layout. An integrator who times the block from its views would see the lower
figure. We reran both on run 18's build (final layout, views, kit and
sign-off output copied into a build folder of our own) and found three
causes, which add up to the 22 ps.

Diagnosis
---------

Sign-off's worst ``core_clk`` hold path at the fast corner runs from
``g_port[0].u_out_buffer.u_writer.sram_data[16]`` to ``A_DIN[16]`` of that
port's OUT buffer SRAM. The clock report's worst was the context store's
``A_DIN[59]`` at 0.007 ns, with the OUT buffer's bit 16 next at 0.008 ns.
Loaded exactly as the clock report loads the design, with one corner, the
same SDC and derates, but with sign-off's SPEF and Liberty, the timer gave
0.0286 ns and the same five worst paths as sign-off. The session itself
(corners, derates, propagated clocks, SRAM slews, constraints) was therefore
not the cause. Swapping one input at a time:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Standard-cell Liberty
     - Worst ``core_clk`` hold, fast (ns)
   * - router's extraction, database vias (hand-off SPEF)
     - kit's, revision 0.1.4
     - 0.007
   * - router's extraction, kit's vias
     - kit's
     - 0.012
   * - sign-off's (OpenROAD from the DEF)
     - kit's
     - 0.016
   * - router's extraction, database vias
     - platform's, revision 0.1.3
     - 0.020
   * - router's extraction, kit's vias
     - platform's
     - 0.024
   * - sign-off's
     - platform's (as sign-off)
     - 0.029

The final database holds the via resistances that the platform's wire
settings write into it before placement, 2 ohm a cut where the kit's LEF has
20 (22 for contacts). The views extracted from that database, so their
resistance was about a fifth of sign-off's on a typical net. The router's
extraction also gave 2.5% more capacitance than OpenROAD's over all nets,
although the nets of the worst path read lower (``sram_data[16]``: 0.1256
against 0.1281 pF before scaling, the clock root ``clknet_0_core_clk``:
0.0945 against 0.0985 pF). The capacitance scale of 0.88 was the same in
both. Finally, sign-off reads the flow
platform's standard-cell Liberty (revision 0.1.3), while the kit lists the
PDK's own (0.1.4), whose tables and pin capacitances differ.

Fix
---

OpenROAD now extracts the hand-off SPEF from the final DEF with the kit's
LEFs, as sign-off does, and writes the corner copies. The kit writes timing
lists with the platform's standard cells and the kit's SRAMs, which the
timing models, the clock report and the model check read. Each corner's
model still comes from a session of its own.

Results
-------

``make views``, ``make report-clocks`` and ``make -k check-views
check-views-bad`` on run 18's layout. Worst slack of each clock's paths in
ns, clock report before and after, against sign-off:

.. list-table::
   :header-rows: 1

   * - Clock, check, corner
     - Before
     - After
     - Sign-off
   * - ``core_clk`` hold, fast
     - 0.007
     - 0.029
     - 0.029
   * - ``core_clk`` hold, slow
     - 0.154
     - 0.193
     - 0.193
   * - ``core_clk`` setup, slow
     - 0.572
     - 0.712
     - 0.712
   * - ``link_clk`` hold, fast
     - 0.095
     - 0.092
     - 0.092
   * - ``link_clk`` hold, slow
     - 0.243
     - 0.246
     - 0.246
   * - ``link_clk`` setup, slow
     - 0.616
     - 0.639
     - 0.639
   * - ``lite_clk`` hold, fast
     - 0.090
     - 0.121
     - 0.121
   * - ``lite_clk`` hold, slow
     - 0.328
     - 0.375
     - 0.375
   * - ``lite_clk`` setup, slow
     - 4.093
     - 4.077
     - 4.077

At the typical corner the report now gives hold of 0.070, 0.149 and 0.209 ns
for ``core_clk``, ``link_clk`` and ``lite_clk``, as sign-off does.

Every view check passed (the models within 0.05 ns of the block at all three
corners, 2,394 port slacks each) and every bad input of ``check-views-bad``
and ``report-clocks-bad`` was refused. Sign-off was not run again, and no
layout stage was: the layout stages still time on the kit's Liberty, and the
routing and ECO stages extract with the database's via resistances, so their
own hold figures can differ from sign-off's in the same way.
