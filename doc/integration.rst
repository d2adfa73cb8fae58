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
