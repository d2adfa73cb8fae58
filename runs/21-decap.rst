21 Decap before detailed routing
================================

Release 1.1 placed fillers alone, because decap cells placed after routing
had broken the Metal1 spacing rule. This run placed decap cells into free
sites after the antenna repair and before detailed routing, with the rule of
the plan's *Decoupling capacitance* section, on a copy of run 18's clock-tree
database (``make route THREADS=4`` with the earlier stages held), and then
took the result through the ECO, the final database, the GDS and sign-off's
LVS.

The cells were first measured with the kit's typical ngspice models at
1.20 V (``scripts/decap_capacitance.py``, AC current at 1 MHz)::

   sg13g2_decap_4   17.92 fF   leakage 0.396 nW (Liberty typical 0.396 nW)
   sg13g2_decap_8   35.47 fF   leakage 0.803 nW (Liberty typical 0.791 nW)

The placement took 0.2 s of the 36.6 s route stage:

.. list-table::
   :header-rows: 1

   * - Target
     - Targets
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - No room within 20 um
   * - clock buffer
     - 2,917
     - 2,841
     - 28
     - 48
   * - clock inverter
     - 719
     - 692
     - 5
     - 22
   * - clock gate
     - 347
     - 319
     - 7
     - 21
   * - SRAM strap end
     - 232
     - 104
     - 3
     - 125

Most strap ends without room lie on the outer sides of the four port
buffers, which stand on the core's edge, or under the hard blockages beside
the cache and the context store. The figures in the plan show that decap
near an SRAM serves the cells beside it rather than the macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - With decap
   * - Decap cells
     - 0
     - 3,999 (3,956 ``sg13g2_decap_8``, 43 ``sg13g2_decap_4``), 141.09 pF
   * - Leakage added
     - none
     - 3.146 uW typical, 0.784 uW slow
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Worst setup ``core_clk`` / ``link_clk`` (route stage)
     - 0.599 / 0.615 ns
     - 0.599 / 0.615 ns
   * - Instances
     - 189,583
     - 190,479

The ECO stage used to call ``remove_fillers``, which would also have taken
the decap cells out, since the kit's LEF gives them the class CORE SPACER.
It now removes only the cells of the fill list and puts them back after its
edits. The ECO of this run found nothing to repair, so that path was tried
in a separate session on the routed database (123,405 fillers removed, the
3,999 decap cells kept, fillers restored, placement check clean). Legal
placement then warns that spacer cells remain (DPL-0037), which every ECO
with a repair will print. ``finish.tcl`` reports the decap cells apart from
the fillers.

Sign-off's LVS passed with the decap cells (11 of 11 items, 190,479
instances compared, 764 s). Not run: sign-off's DRC, which the next full
sign-off covers, and whether every buffer that the flow adds outside the
tree builder (port buffer, root delay cell, SRAM clock buffers) is on a net
marked as a clock, which decides whether it is a target.
