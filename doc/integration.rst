Integration notes
=================

These notes are for the chip integrator who places ``xhc_engine`` in the
host controller. The ports and their behaviour are in the interface
specification; this page says how to connect, clock and time the block.

Release 4.2
-----------

Release 4.2 is a full-layer respin of release 4.1 in which every word that
the link writes into an IN buffer counts as its port's activity, so a walker
no longer parks while its answer is still arriving. Software that keeps to
the interface specification needs no change.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.2 against release 4.1
   * - Outline, pins, abstract (LEF)
     - unchanged: 2,361.12 x 1,719.90 um, the same 1,207 pins on the same
       edges, layers, shapes and order (``make check-abstract``)
   * - Behaviour
     - a walker parks an IN endpoint only after 512 ``core_clk`` cycles in
       which it took no answer and its port's link neither gave a word to
       the IN buffer nor took one from the OUT buffer, as the interface
       specification says; release 4.1 counted the link's IN words only
       once a whole packet was in
   * - Masks
     - every mask is new
   * - Timing views, netlist, SPEF, SDC
     - renewed; the SDC is unchanged
   * - Production test
     - the chains are stitched again, so scan patterns must be made again

Release 4.1
-----------

Release 4.1 is a full-layer respin of release 4.0 that repairs five faults
of its RTL and times shift mode's capture paths between ``core_clk`` and
``link_clk`` for hold. Software that keeps to the interface specification
needs no change.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.1 against release 4.0
   * - Outline, pins, abstract (LEF)
     - unchanged: 2,361.12 x 1,719.90 um, the same 1,207 pins on the same
       edges, layers, shapes and order (``make check-abstract``)
   * - Behaviour
     - an OUT packet with data of a failed read is never sent; ``rready``
       is low at most twelve cycles in a row and a stalled link on one port
       no longer stops the other's reads; with RUN at 0 walkers park and a
       link reset ends parked TRBs, so HALTED and a self-test start are
       reached; a write that meets a lite reset at its handshake takes
       effect whole or not at all
   * - Masks
     - every mask is new
   * - Timing views, netlist, SPEF, SDC
     - renewed; the shift-mode SDC has no exception between ``core_clk``
       and ``link_clk``
   * - Production test
     - the chains are stitched again, so scan patterns must be made again,
       with the three clock pins driven in phase in capture (see *Test*)

Release 4.0
-----------

Release 4.0 adds a memory self-test of the nine SRAMs, started and read over
``s_axil_`` (see *Memory test* under *Scan and test*, and the interface
specification, *Memory self-test*), and is a full-layer respin. With the
self-test idle the block behaves as release 3.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.0 against release 3.0
   * - Outline
     - seven rows taller for the self-test's cells: 2,361.12 x 1,719.90 um
       (4,060,890 um2) against 2,361.12 x 1,693.44 um; the chip must place
       the block anew
   * - Pins and abstract (LEF)
     - the same 1,207 pins on the same edges, layers and shapes, in the same
       order along each edge; north and south pins keep their x; north pins,
       and the test pins at the north end of the west and east edges, move
       up by 26.46 um with the north edge; the bridge pins move up by
       3.78 um with the cache rows (``make check-abstract`` holds all of
       this against release 2.1's abstract)
   * - Registers
     - MBIST_CTRL, MBIST_STATUS and MBIST_FAIL at 0x0020 to 0x0028, which
       read 0 in release 3.0; every other register is unchanged
   * - Masks
     - every mask is new
   * - Timing views, netlist, SPEF, SDC
     - renewed
   * - Production test
     - the chains are stitched again, so scan patterns must be made again;
       the self-test adds an at-speed test of the arrays (see *Memory test*)

Release 3.0
-----------

Release 3.0 is a full-layer respin of release 2.1 for the chip's next
tape-out, with release 2.1's function: ``irq[i]`` is IE and (IP or ERR) of
interrupter i, now an ordinary term of the register file. Interrupt software
is as for release 2.1 (interface specification, *Event rings and
interrupters*).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0 against release 2.1
   * - Outline, pins, pin order, abstract (LEF)
     - unchanged; the floorplan places every pin at release 2.1's shape and
       spot, and the LEF's pins and size equal release 2.1's (``make
       check-abstract``); only the pins' antenna figures follow the new
       wiring
   * - Masks
     - every mask is new: cells, places, clock trees, scan chains and wiring
       are rebuilt from the RTL
   * - Timing views, netlist, SPEF, SDC
     - renewed; they come from sign-off's Liberty, as the whole flow now does
   * - Clocks
     - the insertion delays and the SRAM leads change (see *Clock insertion
       delay*); ``core_clk``'s register skew is within 0.40 ns
   * - Spare cells
     - a fresh set, every cell free, placed by the path round the macros,
       with an antenna diode in every group (see *Spare cells*)
   * - Production test
     - the chains are stitched again, so scan patterns must be made again
       for the new netlist; the old ``and2`` gates and taken spares of
       release 2.1 are gone

The block still has no metal fill of its own. A chip fill over the block
is drawn for release 3.0's layout as for any new block.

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

Clock insertion delay
---------------------

The block's clock trees start at its clock pins. The table gives the late
arrival at the registers' clock pins, counted from the edge at the block's
pin, with the block's 5% derate (``make report-clocks``, run 25). Triples
are minimum, mean and maximum in ns. Release 1.1 put clock gates in front
of most register groups, and the trees grew by a gate level and its
buffers: 0.41 ns on ``core_clk`` at the slow corner against release 1.0.
Release 2.0's smaller die shortened them again, by 0.23 ns on the mean
``core_clk`` register at the slow corner. Release 3.0's ``core_clk`` tree
balances its registers within 0.288 ns and gives each SRAM a branch of its
own, and its mean register arrives 0.46 ns later than release 2.1's at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``, 11,934 registers
     - ``lite_clk``, 93 registers
     - ``link_clk``, 1,350 registers
   * - slow
     - 2.408 / 2.537 / 2.696
     - 2.507 / 2.520 / 2.528
     - 0.977 / 1.013 / 1.083
   * - typ
     - 1.548 / 1.627 / 1.764
     - 1.563 / 1.569 / 1.577
     - 0.625 / 0.654 / 0.701
   * - fast
     - 1.044 / 1.109 / 1.252
     - 1.045 / 1.053 / 1.062
     - 0.424 / 0.447 / 0.486

The ``lite_clk`` tree is delayed at its root so that its registers are
clocked with ``core_clk``'s, and the paths between the two are timed as one
clock system. The chip must therefore deliver ``core_clk`` and ``lite_clk``
to the block's pins from the same PLL edge, balanced at the pins and not at
the registers. The block's own slack on the paths between the two clocks
leaves a window. At the fast corner, where it is narrowest, the
``lite_clk`` pin may arrive up to 1.003 ns after the ``core_clk`` pin or
0.236 ns before it, and at the slow corner 1.501 ns after or 0.729 ns
before. A chip that balances its own trees to the block's registers must
add the insertion delays above to its targets for these pins.

``link_clk`` is asynchronous to both, so its insertion delay matters only
to the link port budgets (see Hand-off views). The SRAMs are clocked ahead
of their registers by 0.144 to 1.077 ns on ``core_clk`` and 0.251 to 0.388 ns
on ``link_clk`` at the slow corner. The skew among each clock's registers is
0.288 ns (``core_clk``), 0.106 ns (``link_clk``) and 0.022 ns (``lite_clk``)
at the slow corner. The 347 clock gates sit inside the trees and need
nothing from the chip, but for ``scan_en`` (see Scan and test).

AXI4 attributes
---------------

The block drives no ``cache``, ``prot``, ``lock``, ``qos`` or ``region``
signals. Tie them at the fabric: normal, non-secure, data access, and
non-modifiable or bufferable as the system's coherence needs. The block uses
IDs 0 to 5 (interface specification, AXI4 manager) and needs no ordering
between IDs. The engine is sized for a read latency of 1 us to the first
beat, the longest that host memory behind the PCIe upstream is expected to
take. It holds ``rready`` low only while a data read's staging is full,
at most twelve cycles in a row whatever the links do, so the fabric must not
assume that R beats are always taken.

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

The block is a rectangle of 2,361.12 x 1,719.90 um (4,060,890 um2), long
side east-west, from release 4.0 on (2,361.12 x 1,693.44 um in releases 2.0
to 3.0). ``m_axi_``, ``s_axil_``, ``irq``,
``core_clk`` and ``lite_clk`` are on the north edge, the link streams and
``link_clk`` on the south edge, the bridge's west side and the test inputs on
the west edge, and the bridge's east side and ``scan_out`` on the east edge.
The bridge bus crosses the block from west to east in exactly two
``core_clk`` cycles, so the chip's bridge stages on either side must allow
for them. Signal pins are on Metal3 on the east and west edges and on Metal4
on the north and south edges. The spans below are measured from the die's
south-west corner in the final DEF of run 27. North and south pins stand
where they stood in run 25, the bridge pins 3.78 um and the test pins
26.46 um higher.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - From (um)
     - To (um)
   * - ``m_axi_*``
     - 458
     - north
     - 50.40
     - 1,510.56
   * - ``core_rst_n``
     - 1
     - north
     - 1,004.64
     - 1,004.64
   * - ``core_clk``
     - 1
     - north
     - 1,214.88
     - 1,214.88
   * - ``lite_clk``
     - 1
     - north
     - 1,251.36
     - 1,251.36
   * - ``lite_rst_n``
     - 1
     - north
     - 1,355.04
     - 1,355.04
   * - ``s_axil_*``
     - 114
     - north
     - 1,605.60
     - 2,172.00
   * - ``irq[3:0]``
     - 4
     - north
     - 2,220.00
     - 2,222.88
   * - ``bridge_e_*``
     - 168
     - east
     - 619.92
     - 1,059.24
   * - ``scan_out[7:0]``
     - 8
     - east
     - 1,485.96
     - 1,495.20
   * - ``usb0_*``
     - 134
     - south
     - 715.68
     - 1,109.28
   * - ``link_rst_n``
     - 1
     - south
     - 1,002.72
     - 1,002.72
   * - ``link_clk``
     - 1
     - south
     - 1,227.36
     - 1,227.36
   * - ``usb1_*``
     - 134
     - south
     - 1,252.32
     - 1,644.96
   * - ``bridge_w_*``
     - 168
     - west
     - 620.76
     - 1,059.24
   * - ``bridge_rst_n``
     - 1
     - west
     - 945.84
     - 945.84
   * - ``test_mode``
     - 1
     - west
     - 1,483.44
     - 1,483.44
   * - ``scan_en``
     - 1
     - west
     - 1,484.28
     - 1,484.28
   * - ``scan_in[7:0]``
     - 8
     - west
     - 1,485.12
     - 1,684.20

Release 2.0 changes the abstract for the chip. The die is 107.04 um
narrower and 79.38 um lower than release 1.1's (2,468.16 x 1,772.82 um), and
every pin group keeps its edge and its order along it but moves with the
edge's new length. The bridge pins stand at the cache's latitude as before,
now 616 to 1,055 um from the south edge. The VDD and VSS straps on
TopMetal1 keep their width, pitch and offset from the west edge, and there
are now 31 of each. The abstract obstructs every layer up to TopMetal1 over
the whole block, as before, so the chip routes nothing across it. Inside,
the context store now sits on the TRB cache's east half, and 48 groups of
spare cells and 3,660 decap cells are placed (see Spare cells and
Power). The ports, their timing budgets and the behaviour are those of
release 1.1.

Power
-----

The block has one supply domain. Its VDD and VSS pins are the block's
TopMetal1 straps, 4 um wide and running north-south over the whole core.
Each net has a strap every 75.6 um, and the VDD and VSS straps alternate
37.8 um apart. The SRAMs' array supply (``VDDARRAY!``) is joined to VDD
inside the block. TopMetal2 is left to the chip.

The static IR-drop figure assumes that the chip's TopMetal2 straps cross
every TopMetal1 strap at least every 150 um for each net, with a via stack
at each crossing. Sign-off feeds the grid at exactly those crossings (372
points on VDD and 341 on VSS on release 4.0's taller die,
``signoff/xhc_engine.sources.toml``, written by ``make supply-sources``
from the final DEF), and the block's own drop is then 0.128% on VDD and
0.110% on VSS at the workload (run 31). The drops of the block and of the
chip's grid above TopMetal1 add, so the specification's 3% is shared out:
the block takes 1%, a goal of its sign-off, and leaves 2% to the chip.

Power at the bench's workload, all four streams at 400 MB/s or more with
``core_clk`` at 120 MHz, is 93.9 mW at the typical corner (run 31), against
93.7 mW in release 4.1 (run 29), 93.1 mW in release 4.0 (run 27), 92.3 mW in release 3.0 (run 25), 91.1 mW in release 2.0 (run 23), 92.1 mW in release 1.1 (run 18) and 134.0 mW in release 1.0, before the
clock gates (run 15).

While the self-test runs, the rest of the engine is halted. In the core-side phase (85.4 us) the
block draws 85.1 mW at the typical corner, with a static drop of 0.077% on
VDD and 0.074% on VSS, and in the link-side phase (81.9 us) 61.0 mW, 0.068%
and 0.041% (``make selftest-power``, run 31). Both lie below the workload's
93.9 mW, so the self-test needs no supply budget of its own, and the macros
are not staggered.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Registers (sequential)
     - 35.2
   * - SRAM macros
     - 34.0
   * - Clock trees
     - 16.3
   * - Other logic (combinational)
     - 8.4
   * - Leakage, included above
     - 0.02

Only static drop was computed. Dynamic drop and current density
(electromigration) were not analyzed.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, each within
one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers each
   * - 0 to 4
     - ``core_clk``
     - 2,023
   * - 5
     - ``core_clk``
     - 2,068
   * - 6
     - ``link_clk``
     - 1,449
   * - 7
     - ``lite_clk``
     - 95

A full load therefore takes 2,068 shift cycles, 82.7 us at 25 MHz (run 31).
The self-test's 206 flops are in the chains of their own clocks. The
tester holds ``test_mode`` at 1 for the whole test, which takes every
register's reset straight from its pin past the synchronizers, and holds the
four resets inactive while it shifts. It sets ``scan_en`` to 1 to shift,
which also opens every clock gate, and to 0 for each capture cycle. All
three clock pins get the same 25 MHz clock, driven in phase from one tester
clock in shift and in capture. Shift mode times the paths between
``core_clk`` and ``link_clk`` for setup and hold as one clock system, with
no exception, so a capture pulse may clock both domains at once. The layout
delays the ``link_clk`` to ``core_clk`` paths for the later ``core_clk``
tree, which reaches its registers about 1.1 to 1.6 ns after ``link_clk``
reaches its own at the slow corner and 0.45 to 0.65 ns after at the fast
corner. No flop needs masking in capture, and ``link_clk`` needs no capture
pulse of its own. The hold margin of these paths at the fast corner bounds
the skew that the chip's test clock may have between the two pins. It is
at least 0.082 ns, the worst hold of shift mode in release 4.2 (run 31).
Every scan flop and clock gate sees a change of ``scan_en`` 1.63 to 3.55 ns
after the pin at the slow corner, through seven levels of buffers (14,084
loads, the scan flops and
the clock gates, whose test enable is ``scan_en``), and shift mode times ``scan_en`` with the
same 10 ns budget as the other pins. In functional use ``test_mode`` and
``scan_en`` must be 0. The 96 spare flops are scan flops too, but they stay
off the chains with every pin tied low until a fix takes one (see Spare
cells).

The scan shift is simulated through all eight chains on the final netlist
(own checks). Capture is timed only at the shift clock of 25 MHz, with the
functional paths of shift mode. No ATPG was run, so there is no fault
coverage figure. Release 4.2's chains are stitched anew, so a pattern set
must be made for its netlist; none carries over from release 4.1.

Memory test. From release 4.0 the block tests its nine SRAM macros itself,
through the macros' BIST ports, at speed on ``core_clk`` and ``link_clk``
(interface specification, *Memory self-test*). It has no test pins of its
own: the test is started and read over ``s_axil_``, so the chip reaches it
from software and from its test access in the same way, with whatever
master the chip puts on the register bus in production test (a JTAG or
tester-driven AXI4-Lite master, for example). A start needs the engine
idle, so the sequence after power-up or after scan test is:

1. Release ``core_rst_n``, ``link_rst_n`` and ``lite_rst_n`` with all three
   clocks running and ``test_mode`` at 0, and leave RUN at 0.
2. Read MBIST_STATUS until NOT_EMPTY and PARKED are 0, STATUS.LINK_RESET
   is 0 and STATUS.HALTED is 1 (a few cycles after the resets).
3. Write MBIST_CTRL with 1 (START). A check run writes 0x3 with GROUP and
   READ as wanted.
4. Wait about 170 us (the test takes 20,095 ``core_clk`` cycles with
   ``link_clk`` at 125 MHz) and read MBIST_STATUS until BUSY is 0. DONE is
   then 1, and PASS (bits 28:16) is 0x1FFF on a healthy block. Otherwise
   MBIST_FAIL gives the first failing port and its word.
5. Write the endpoint contexts, which the test has left at 0, then set RUN.

REFUSED set with BUSY at 0 after step 3 means that a start condition did
not hold; ABORTED means a link reset cut the test. The test destroys every
context and buffer word, so software runs it only before it sets up the
endpoints, or after a link reset that ended every transfer. The test finds
stuck-at, transition and address-decoder faults and coupling faults between
words and between neighbouring bits, on every port of every macro. It does
not find retention faults, coupling faults between bits of one word at an
even distance, faults that need two reads in a row, faults of the bit mask,
of the macro's functional input path or of its BIST multiplexer, or faults
of simultaneous access from both ports (the plan, *Memory self-test*). Scan
still covers the registers around the macros. The comparison trees on the
two ports that only the test reads (port A of the OUT buffers and port B of
the IN buffers) are outside scan, and the check runs are what shows that
they can fail.

With ``test_mode`` at 1 every ``BIST_EN`` is held low, so scan shift and
capture see the macros on their functional inputs as in release 3.0. The
tester changes ``test_mode`` only while ``core_rst_n`` and ``link_rst_n``
are held, and releases them after scan test before it starts the
self-test.

Spare cells
-----------

The block carries 48 groups of spare kit cells so that a later release can
fix logic by changing metal alone. Each group is one instance of
``spare_cells`` inside the ``spare_group`` loop of ``xhc_engine``, and each
of its cells has a tie cell of its own beside it. A cell is named
``spare_group[N].u_spare.g_CELL.u_CELL`` and its tie
``spare_group[N].u_spare.g_CELL.u_CELL_tie``.

.. list-table::
   :header-rows: 1

   * - Cell (``CELL``)
     - Kit cell
     - ``USED`` bit
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_2``
     - 0, 1
   * - ``nand_0``, ``nand_1``
     - ``sg13g2_nand2_1``
     - 2, 3
   * - ``nor_0``, ``nor_1``
     - ``sg13g2_nor2_1``
     - 4, 5
   * - ``and``, ``or``, ``xor``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``
     - 6, 7, 8
   * - ``aoi``, ``oai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 9, 10
   * - ``mux_0``, ``mux_1``
     - ``sg13g2_mux2_1``
     - 11, 12
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_sdfrbp_1`` (scan flop with reset)
     - 13, 14
   * - ``buf``
     - ``sg13g2_buf_4``
     - 15
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 16
   * - ``antenna``
     - ``sg13g2_antennanp`` (antenna diode)
     - 17

Every input is on the cell's own ``sg13g2_tielo`` and every output is open,
so a spare flop is held in reset, off every clock tree and off the scan
chains, and the diode's pin sits at VSS. The 48 groups hold 1,728 cells and
20,902 um2, and synthesis and the layout's repairs neither merge, size nor
remove any of them. Release 3.0 is built from RTL, so every cell of the set
is free and every ``USED`` bit is clear. A fix that takes a cell cuts its
inputs from the tie and connects them in metal, and its RTL patch sets the
cell's bit in that group's ``USED`` parameter. A fix that takes a spare flop
should stitch it into a ``core_clk`` chain, whose scan enable and scan data
it then needs, to keep the block fully scanned.

Each group is a block of three rows, about 38 um wide. The groups are
spread by the path that a fix wire takes round the macros and their halos,
and every placed cell has a spare of each kind within 390 um along such a
path (the plan, *Spare cells*). No group stands in the soft blockages at
the channel mouths. The groups' centres, measured from the die's
south-west corner in the placed DEF of release 3.0 (``make
report-spares``, run 25), in um:

.. list-table::
   :header-rows: 1

   * - Group
     - x, y
     - Group
     - x, y
     - Group
     - x, y
     - Group
     - x, y
   * - 0
     - 174.2, 265.6
     - 12
     - 1,295.3, 381.7
     - 24
     - 150.7, 1,023.1
     - 36
     - 1,315.4, 1,303.5
   * - 1
     - 514.6, 264.9
     - 13
     - 1,611.7, 542.7
     - 25
     - 455.1, 883.0
     - 37
     - 1,613.8, 1,341.4
   * - 2
     - 815.0, 141.5
     - 14
     - 1,834.5, 298.3
     - 26
     - 900.2, 882.6
     - 38
     - 1,915.0, 1,340.7
   * - 3
     - 1,015.6, 161.6
     - 15
     - 2,175.0, 299.5
     - 27
     - 988.2, 1,083.6
     - 39
     - 2,195.3, 1,322.3
   * - 4
     - 1,295.2, 142.3
     - 16
     - 174.2, 603.4
     - 28
     - 1,359.7, 1,102.4
     - 40
     - 155.0, 1,540.8
   * - 5
     - 1,535.5, 143.5
     - 17
     - 495.0, 780.4
     - 29
     - 1,451.0, 861.1
     - 41
     - 434.6, 1,542.2
   * - 6
     - 1,834.6, 264.5
     - 18
     - 875.1, 782.2
     - 30
     - 1,875.3, 883.6
     - 42
     - 734.6, 1,541.9
   * - 7
     - 2,194.1, 266.5
     - 19
     - 987.9, 582.8
     - 31
     - 2,275.5, 901.6
     - 43
     - 1,035.8, 1,540.6
   * - 8
     - 154.7, 299.7
     - 20
     - 1,358.5, 582.2
     - 32
     - 174.8, 1,260.9
     - 44
     - 1,314.9, 1,541.3
   * - 9
     - 495.0, 298.4
     - 21
     - 1,554.8, 781.5
     - 33
     - 454.6, 1,241.9
     - 45
     - 1,614.5, 1,564.5
   * - 10
     - 737.6, 542.2
     - 22
     - 1,914.9, 799.9
     - 34
     - 674.8, 1,261.4
     - 46
     - 1,915.3, 1,562.6
   * - 11
     - 1,055.1, 380.7
     - 23
     - 2,162.3, 622.2
     - 35
     - 1,034.2, 1,321.3
     - 47
     - 2,195.2, 1,541.8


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
     - ``write_timing_model``, one session for each corner, on that corner's parasitics and sign-off's standard-cell Liberty
     - ``check-timing-model-{slow,typ,fast}``
   * - Netlist
     - ``xhc_engine.v``
     - ``write_verilog``, filler cells included
     - ``check-netlist-view``
   * - Parasitics
     - ``xhc_engine.spef``, ``xhc_engine_{slow,typ,fast}.spef``
     - OpenROAD's extraction from the final DEF with the kit's LEFs and rules, as sign-off extracts, the corner copies with capacitance scaled by 1.12, 1.0 and 0.88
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
A trial on a test die around the abstract, which is not kept in the
project, showed both. The grid generator placed the same 1,917 TopVia2 vias
with and without the TopMetal1 obstruction, and the router connected three
pins on the north and west edges without a violation.

Agreement with sign-off. From release 2.0 on, the views are made from the
same inputs as sign-off's timing: the standard-cell Liberty of the flow's
platform, with the kit's SRAM views, and parasitics extracted from the final
DEF with the kit's via resistances. From release 3.0 on, every stage of the
flow that times or repairs cells reads the same Liberty, and the flow's
worst setup and hold agree with sign-off's within 1 ps at register pins
(run 25). Release 1.1's views were extracted from
the layout database, whose vias carried 2 ohm a cut against the kit's 20,
by the router's own extractor, and timed with the kit's newer cell Liberty.
Together that read ``core_clk`` hold at the fast corner 22 ps lower than
sign-off (0.007 against 0.029 ns). The clock report, which reads the views,
now gives every clock's worst setup and hold at each corner as sign-off does
(run 19, and run 25 for this release). An integrator who times the block
with the kit's newer Liberty or with parasitics of another extractor will
see hold figures that differ by some tens of ps.

Timing models. The models contain the block's clock trees, so the chip must
time them with propagated clocks. With ideal clocks, OpenSTA takes the
clock tree back out of the arcs. The budgets of the port timing table above
count from the clock at the block's registers, which is the insertion delay
after the clock pin. In the chip's constraints an input delay is therefore
increased by that delay and an output delay reduced by it, with the late
value for setup and the early value for hold. At the slow corner, for
example, an AXI4 input gets 3.3 + 2.537 = 5.837 ns for setup and 2.295 ns
for hold, and an AXI4 output 3.3 - 2.537 = 0.763 ns for setup and
-2.295 ns for hold. The values are the mean register's late and early
arrival, from the view checks of run 25.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` late, early (ns)
     - ``link_clk`` late, early (ns)
     - ``lite_clk`` late, early (ns)
   * - slow
     - 2.537, 2.295
     - 1.012, 0.916
     - 2.520, 2.280
   * - typ
     - 1.626, 1.471
     - 0.653, 0.591
     - 1.569, 1.419
   * - fast
     - 1.109, 1.004
     - 0.446, 0.404
     - 1.052, 0.952

The models' setup and hold arcs include the block's 5% on-chip variation,
but their clock-to-output arcs do not. The chip's own derating must apply
to the models' delays, as it does to any cell. Without it the outputs show
up to 0.21 ns more setup slack and 0.16 ns more hold slack than the block
has at the slow corner.

Every input's and output's setup and hold slack in a wrapper that is timed
this way agrees with the flat block within 50 ps, at each corner. The
figure is the hold uncertainty of the block's constraints, the margin that
every hold check already keeps. The link ports had been 44 to 51 ps apart
at the slow corner, because the ``link_clk`` pin's net carried long wires to
the SRAM clock buffers and a model holds a pin's load as one capacitance. A
buffer now stands at that pin, and the largest difference is a few ps.

The three asynchronous resets are the exception. In the block they are
bounded by ``set_max_delay 8.0 -ignore_clock_latency``, which a model with
the clock tree inside its recovery arcs cannot follow, and the model gives
the worst of them 0.82 ns more slack than the flat block at the slow corner
(4.893 against 4.078 ns, ``core_rst_n``, run 25). The
chip should bound its reset paths into the block with the flat netlist and
parasitics, not with the models.

Not analyzed
------------

The block was not analyzed for the following, and the chip's own analysis
must cover them where it needs them:

- timing of capture at functional speed (capture is timed at 25 MHz only)
- ATPG and fault coverage
- dynamic IR drop, and current density against electromigration limits
- crosstalk and noise
- the scan shift mode's timing models (the models cover functional mode
  only)
