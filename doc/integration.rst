Integration notes
=================

These notes are for the chip integrator who places ``xhc_engine`` in the
host controller. The ports and their behaviour are in the interface
specification; this page says how to connect, clock and time the block.

Clocks and resets
-----------------

``core_clk`` is the USB PLL's 480 MHz divided by four. ``lite_clk`` must come
from the same PLL, divided by eight, with its rising edge on every second
rising edge of ``core_clk``, and the two must be balanced at the block's
pins: the block times paths between them as one clock system. ``link_clk`` is
the dual-port PHY's shared PIPE clock and may have any phase.

``core_rst_n`` is also the ARESETn of the ``m_axi_`` interface. The fabric's
port must be reset whenever the engine's core is, or bursts in flight are
torn. ``lite_rst_n`` is the ARESETn of ``s_axil_``. These three may assert at
any time, without a clock, and must be held for four cycles of their clock.

``bridge_rst_n`` belongs to the PCIe bridge. It must come from the bridge's
own reset register on ``core_clk``, never from the engine's resets, because
the pass-through uses it as a synchronous reset without a synchronizer. Its
timing is that of the other pass-through inputs (4.2 ns), so the stages
inside the block leave reset at the same edge as the bridge's own.

AXI4 attributes
---------------

The block drives no ``cache``, ``prot``, ``lock``, ``qos`` or ``region``
signals. Tie them at the fabric: normal, non-secure, data access, and
non-modifiable or bufferable as the system's coherence needs. The block uses
IDs 0 to 5 (interface specification, AXI4 manager) and needs no ordering
between IDs. The engine is sized for a read latency of 1 us to the first
beat, the longest that host memory behind the PCIe upstream is expected to
take. It may hold ``rready`` low for a few cycles while a data read's
staging is full, so the fabric must not assume that R beats are always
taken.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
   * - ``m_axi_*``, ``irq``
     - ``core_clk``
     - 3.3 ns
   * - ``s_axil_*``
     - ``lite_clk``
     - 7.5 ns
   * - ``usb0_*``, ``usb1_*``
     - ``link_clk``
     - 4.0 ns
   * - ``bridge_w_*``, ``bridge_e_*``, ``bridge_rst_n``
     - ``core_clk``
     - 4.2 ns

The budgets count from the mean clock arrival at the block's port
registers. Every output comes from a register. Inputs are sized for a
``sg13g2_buf_4`` driver and outputs for a 10 fF load.

Pins and floorplan
------------------

The block is a rectangle of about 1.4:1, long side east-west. ``m_axi_``,
``s_axil_``, ``irq``, ``core_clk`` and ``lite_clk`` are on the north edge,
the link streams and ``link_clk`` on the south edge, the bridge's west side
and the test inputs on the west edge, and the bridge's east side and
``scan_out`` on the east edge. The bridge bus crosses the block from west to
east in exactly two ``core_clk`` cycles, so the chip's bridge stages on
either side must allow for them.

Power
-----

The block's VDD and VSS pins are on TopMetal1 along its vertical straps.
TopMetal2 is left to the chip, whose straps join the block's from above. The
block's static IR-drop limit is 3% of the supply measured from its TopMetal1
pins; the chip's grid above them needs its own share.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, each within
one clock domain. In shift mode ``test_mode`` and ``scan_en`` are 1 and all
three clocks run at 25 MHz. ``test_mode`` bypasses the reset synchronizers
and ``scan_en`` opens every clock gate. The SRAMs' BIST ports are tied off.

Hand-off views
--------------

``make signoff`` builds the views from the final layout, and ``make
handoff`` copies them with the GDS into ``build/xhc_engine/handoff/``. The
folder's ``manifest.txt`` is generated. It gives each file's size and
SHA-256, the commit, and the verdict and time of the last sign-off run, and
it says whether the GDS is the one that run judged (the sign-off report
keeps the checksum of every input). A folder without a sign-off report says
"not signed off".

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from the final layout by
     - Checked by
   * - Layout
     - ``xhc_engine.gds``
     - ``flow/gds.py``, the final DEF merged with the kit's cell and SRAM layouts
     - sign-off (DRC, LVS), and the checksum in the manifest
   * - Abstract
     - ``xhc_engine.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - ``check-lef``
   * - Timing models
     - ``xhc_engine_{slow,typ,fast}.lib``
     - ``write_timing_model``, one session for each corner, on that corner's parasitics
     - ``check-timing-model-{slow,typ,fast}``
   * - Netlist
     - ``xhc_engine.v``
     - ``write_verilog``, filler cells included
     - ``check-netlist-view``
   * - Parasitics
     - ``xhc_engine.spef``, ``xhc_engine_{slow,typ,fast}.spef``
     - extraction with the kit's rules, the corner copies with capacitance scaled by 1.12, 1.0 and 0.88
     - ``check-spef`` (the nominal file)
   * - Constraints
     - ``xhc_engine.sdc``
     - ``write_sdc`` of the functional mode in the typical corner's session
     - ``check-sdc``

Abstract. The pins are on Metal3 (east and west edges) and Metal4 (north and
south edges), exactly where the DEF has its ports. The supply pins VDD and
VSS are the block's TopMetal1 straps, 4 um wide at a pitch of 75.6 um. The
abstract obstructs Metal1 to Metal5 and TopMetal1 with one rectangle of the
whole block on each layer, over the pins as well, and leaves TopMetal2 free.
The chip's grid lands on the supply pins from TopMetal2 through the
obstruction, and the router reaches the signal pins from outside the block.
We checked both on a test die around the abstract. The grid generator
placed the same 1,917 TopVia2 vias with and without the TopMetal1
obstruction, and the router connected three pins on the north and west
edges without a violation.

Timing models. The models contain the block's clock trees, so the chip must
time them with propagated clocks. With ideal clocks, OpenSTA takes the
clock tree back out of the arcs. The budgets of the port timing table above
count from the clock at the block's registers, which is the insertion delay
after the clock pin. In the chip's constraints an input delay is therefore
increased by that delay and an output delay reduced by it, with the late
value for setup and the early value for hold. At the slow corner, for
example, an AXI4 input gets 3.3 + 1.658 = 4.958 ns for setup and 1.446 ns
for hold, and an AXI4 output 3.3 - 1.658 = 1.642 ns for setup and
-1.446 ns for hold.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` late, early (ns)
     - ``link_clk`` late, early (ns)
     - ``lite_clk`` late, early (ns)
   * - slow
     - 1.658, 1.446
     - 1.113, 0.954
     - 1.867, 1.658
   * - typ
     - 1.051, 0.891
     - 0.667, 0.566
     - 1.154, 1.023
   * - fast
     - 0.695, 0.595
     - 0.417, 0.348
     - 0.767, 0.678

The models' setup and hold arcs include the block's 5% on-chip variation,
but their clock-to-output arcs do not. The chip's own derating must apply
to the models' delays, as it does to any cell. Without it the outputs show
up to 0.21 ns more setup slack and 0.16 ns more hold slack than the block
has at the slow corner.

Every input's and output's setup and hold slack in a wrapper that is timed
this way agrees with the flat block within 50 ps, at each corner. The
figure is the hold uncertainty of the block's constraints, the margin that
every hold check already keeps. The largest difference we found was 44 ps,
on the link ports. ``link_clk`` loads its pin with 0.32 pF, a long wire to
the tree's root and the four SRAM clock buffers, and the model holds that
load as one capacitance on the pin.

The three asynchronous resets are the exception. In the block they are
bounded by ``set_max_delay 8.0 -ignore_clock_latency``, which a model with
the clock tree inside its recovery arcs cannot follow, and the models give
them 0.65 to 1.65 ns more slack than the flat block at the slow corner. The
chip should bound its reset paths into the block with the flat netlist and
parasitics, not with the models.
