Zastrugi-XHC engine: design plan
================================

The engine is the transfer-ring and data-movement block of a two-port USB 3
Gen1 host controller with a PCIe upstream. Software rings doorbells over
AXI4-Lite. Ring walkers read TRBs through a banked cache, the data mover
copies bulk data between host memory (a 128-bit AXI4 manager) and four
packet buffers, and the event ring writer reports completions on four
interrupters. The block also carries two pipeline stages of the PCIe bridge
across the die. It is one flat level, ``xhc_engine``, built on IHP SG13G2 at
120 MHz with nine SRAM macros.

What is seen at the ports and registers is specified in the interface
specification (*Interface of the Zastrugi-XHC engine*). The handshakes between
units are in *Units of the engine*. This document covers the structure,
clocking, memories, pipelines, floorplan and the budgets behind them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic on it
   * - ``core_clk``
     - 8.333 ns
     - USB PLL (480 MHz) divided by four
     - Everything but the two below
   * - ``lite_clk``
     - 16.666 ns
     - Same PLL, divided by eight, rising with every second ``core_clk`` edge
     - AXI4-Lite front end of the register file
   * - ``link_clk``
     - 8.0 ns
     - PIPE clock of the dual-port PHY, asynchronous
     - Link ports and the link side of the packet buffers

``core_clk`` and ``lite_clk`` are timed together, with no exception between
them, so the register file passes values between them through ordinary
registers. Only ``link_clk`` is asynchronous. Its crossings are the packet
buffers' Gray-coded pointers, descriptor FIFO pointers and the IN buffers'
word counts (two-stage synchronizers), the OUT buffers' cleared flag, the reset synchronizers, and
the link reset status bit. Data
words cross inside the two-port SRAMs, and descriptors cross in flop FIFOs
whose read is qualified by a synchronized pointer. Each crossing is bounded
by ``set_max_delay`` of one link period (8.0 ns) without clock latency.
In scan test the tester drives all three clocks in phase from one 25 MHz
source, so shift mode times these paths as one clock system, for setup and
hold, with no exception. A capture pulse then launches a ``link_clk``
register into ``core_clk`` registers whose tree is 1.0 to 1.4 ns later at
the slow corner, and the hold repair, which times shift mode beside the
functional mode from the clock tree on, gives those paths their delay. In
functional mode that delay counts only against the 8.0 ns bound.

``core_rst_n``, ``link_rst_n`` and ``lite_rst_n`` assert asynchronously and
release through a two-stage ``reset_sync`` in their own domain. The packet
buffers take the AND of ``core_rst_n`` and ``link_rst_n`` through one
synchronizer in each domain, so either reset clears both pointers and
neither side leaves reset before both have. Two parts of the link domain
follow ``link_rst_n`` alone, through a synchronizer of their own, because a
core reset must not cut a link packet in the middle. The OUT buffers' link
side finishes the packet it is sending before it clears, and the OUT
buffer's core side leaves reset only once a synchronized flag shows the link
side cleared. The link port remembers an IN packet that the reset cut and
drops its remaining beats. ``bridge_rst_n`` comes from the bridge's own
register on ``core_clk`` and is a synchronous reset of the pass-through's
valid and credit bits, with no synchronizer, so the stages leave reset with
the bridge. In test mode every synchronizer is bypassed so that scan
controls the resets.

Clock gates (``clock_gate`` around ``sg13g2_slgcp_1``, test enable from
``scan_en``) stand in front of each walker, each interrupter's moderation
logic, the event ring writer and each packet buffer's core side, and in
front of every register group that shares one load enable (next section).

Clock gating
------------

The kit has no flip-flop with an enable. A register that loads under an
enable is therefore a scan flop with an ``sg13g2_a22oi_1`` and an
``sg13g2_inv_1`` that feed its own value back, and it is clocked in every
cycle whether it loads or not. In release 1.0 that was 11,700 of the 13,400
flops, and the registers and the clock trees took 90 of the 134 mW at the
workload (*Power and area by unit*, run 16). So every register group whose
bits share one load enable, and that is at least four bits wide, has its
own clock gate, and its flops have no hold multiplexer. The gate's enable is
the group's load condition. Where a group loads under several conditions
(a load and a clear, say), the enable is their OR and the data input keeps
the selection among them, so that only the hold path goes.

A gate costs 30.8 um2 and saves 16.3 um2 a bit (the AOI gate and the
inverter), so it pays for its area from two bits. Its clock pin takes
14.6 fJ a cycle with the enable low, against 21.1 fJ for the clock pin of
an idle ``sg13g2_sdfrbpq_1``, so it pays for its power from one bit. We
gate from four bits, because the enable's own logic, the gate's place in
the clock tree and its scan enable load come on top of these figures.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated groups
     - Gates
   * - ``read_staging`` x 2
     - each staged beat with its error bit (129 bits)
     - 6 each
   * - ``write_staging`` x 2
     - each lane of each staged beat (32 bits), and its strobes (4 bits)
     - 40 each
   * - ``in_engine`` x 2
     - head lookup, word stage, match context, packer, previous word, burst start, answer length
     - 7 each
   * - ``out_engine`` x 2
     - packet generator, burst sizes, current packet, slots, unpacker, output words, request, sent length
     - 12 each
   * - ``mover_channel`` x 4
     - request fields, next address, counts and lengths, catch-up steps, quiet time
     - 7 each
   * - ``small_fifo``, ``skid_buffer`` (every instance)
     - each FIFO entry of four bits or more, each slice's output and spare register
     - 44 in all
   * - ``ring_walker`` x 4
     - TRB, context word 1, dequeue pointer, fetch address, progress, decoded fields, residual, read index, completion code, endpoint
     - 10 each, below the walker's gate
   * - ``trb_cache``
     - fill beat (142 bits)
     - 1
   * - ``packet_writer`` and ``packet_reader`` of each packet buffer (x 4)
     - SRAM address and data, descriptor entries (writer, 5 gates), read pointer, address and word (reader, 3 gates)
     - 8 a buffer
   * - ``reg_file``
     - AXI4-Lite request and read data (on ``lite_clk``), doorbell, context window, interrupter registers
     - 31
   * - ``event_ring_writer``
     - segment table fetch, and for each interrupter its segment entry, lookahead, enqueue pointer and moderation counters
     - 22, below the writer's and moderation gates
   * - ``axi_manager``
     - AR and AW payloads, R data, W data and strobes
     - 4
   * - ``doorbell_arbiter``, ``context_store``
     - last grant, SRAM request registers
     - 1 each

That makes 347 gates with the 13 of release 1.0, and 44,232 cells at
synthesis against 67,064. These stay on the plain clock:

- registers loaded in every cycle, such as the TRB cache's read pipeline
  and bank select, the SRAM capture registers, the bridge stages and the
  synchronizers
- groups under four bits, and registers whose bits each load under their
  own condition (the event ring writer's ready and running flags, the
  interrupt enables)
- state machines, whose enable would be the OR of every transition
- the staging arrays' one-hot read and write selects, which take their
  reset value at every clock edge while reset is asserted and would keep
  none in simulation behind a closed gate, for a gain of a few cells
- the data mover's W port registers (four bits: the W channel's busy flag,
  the port whose beats it sends and the burst length), whose enable is high
  whenever the W channel is idle, so that a gate there would stay open most
  of the time

A gate is clocked ahead of its registers, by its own delay and the buffers
below it, so its enable has less time than a register's data (see the
budgets below). The deepest enables are the walker's fetch address (through
the AXI manager's grant), the IN engine's burst start and the staging
entries' abort term. The R data and W data gates of the AXI manager open on
``m_axi_rvalid`` and on the W handshake, so their enables start at input
ports with the AXI4 budget.

The tree builder builds a subtree below every gate and balances the
registers below the gates against the plain ones, so the gates themselves
are clocked early. In run 17 at the slow corner the gated ``core_clk``
registers arrive at a mean of 2.309 ns and all of them at 2.307 ns, and the
gates' clock pins at 0.97 to 2.11 ns (mean 1.69 ns). That lead is what the
enables lose (see the budgets below). Walker and event ring writer groups
sit behind two gates in series. The tree's spacing rule stays on the port
trees, because behind a gate the root is a short local net.
SRAM clock pins hang on branches of their own (*Floorplan*, clock trees).
An asynchronous reset clears
a gated register whatever its gate does. In shift mode ``scan_en`` opens
every gate, and in capture every gate follows its functional enable, so the
enables themselves are part of the captured logic. The gates' SCE pins are
loads of the scan enable tree beside the scan flops.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``reg_file``
     - ``lite_clk`` front end, ``core_clk`` registers
     - AXI4-Lite subordinate, control and status, doorbells, context window, interrupter registers
   * - ``doorbell_arbiter``
     - core
     - Pending and held bitmaps of 64 endpoints, round-robin assignment to free walkers
   * - ``ring_walker`` x WALKERS
     - core, gated
     - Context load, TRB prefetch, cycle bit, link TRBs, Normal TRBs, short packets, events, write-back
   * - ``trb_cache``
     - core
     - 512 TRBs in two banks of two 256x64 macros; walker reads, AXI fills
   * - ``context_store``
     - core
     - 64 endpoint contexts of four 64-bit words in one 256x64 macro
   * - ``data_mover``
     - core
     - AXI read and write engines, burst staging for each buffer, byte alignment, packets and IN requests
   * - ``axi_manager``
     - core
     - Arbitration of TRB fetches, data, segment table reads and event writes onto ``m_axi_``
   * - ``packet_buffer`` x 4
     - core and link
     - Dual-clock packet FIFO around one two-port 512x32 macro
   * - ``link_port`` x 2
     - link
     - Register slices of one port's two streams
   * - ``event_ring_writer``
     - core, gated
     - Event TRBs, segment table walk, four interrupters with moderation
   * - ``bridge_pipeline``
     - core
     - Two register stages of the PCIe bridge, exactly two cycles

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_trb_cache`` bank 0 low and high, bank 1 low and high
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - One TRB of 128 bits is one word of a bank, split over its low and high macro
   * - ``u_context_store``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 64 contexts of four words
   * - ``u_out_buffer``, ``u_in_buffer`` of each port
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Port A on ``core_clk``, port B on ``link_clk``

The new SRAM release withdrew RM_IHPSG13_1P_512x64_c2_bm_bist, on which the
TRB cache was first planned. The kit set-up lists the macros from the
installed kit and leaves that shape out, so synthesis fails on any use of
it, and ``scripts/check_withdrawn_macro`` finds no instance or view of it in
the netlist, DEF or GDS.

The macros' slow-corner Liberty (1.08 V, 125 C) sets the pipelines. Clock to
DOUT is 5.15 to 5.3 ns on the 256x64 and 6.56 to 6.72 ns on the 512x32. The
address and data hold times are 1.05 to 1.4 ns at the slow corner, rising
with clock slew, and up to 0.41 ns at the fast one. So every SRAM output is
registered at the macro's pin edge before any logic but the TRB cache's bank
select, and SRAM inputs come from registers through at most an arbitration
mux. Bit masks are tied to ones (every write is a whole word), and
``A_DLY`` and ``B_DLY`` are tied to 1. From release 4.0 the BIST inputs
carry the memory self-test (next section).

Memory self-test
----------------

Release 4.0 tests the nine macros at speed through their own BIST ports,
so that the chip can test the arrays at power-on and in production test,
where scan does not reach. Software starts the test and reads its result
through three registers (interface specification, *Memory self-test*).

Algorithm
~~~~~~~~~

Every port of every macro runs March C- twice, first with a checkerboard
and then with a solid background::

    up or down (w0); up (r0, w1); up (r1, w0);
    down (r0, w1); down (r1, w0); up or down (r0)

That is 10 operations a word for each background. A 0 of the background is
the word ``D`` and a 1 its complement. The checkerboard has
``D[i] = i[0] xor a[0]`` for bit ``i`` of word ``a``, so that neighbouring
bits and neighbouring words hold opposite values, and the solid background
has ``D = 0``. The last element reads 0 of the solid background, so every
word of every macro holds 0 after a test that ran to the end.

With both backgrounds the test finds every stuck-at, transition and
address-decoder fault, and every unlinked coupling fault (inversion,
idempotent and state) between cells of different words, whatever their
distance. Within one word the checkerboard background gives neighbouring
bits opposite values, so coupling faults between neighbouring bits are
found too. Bits of one word at an even distance hold equal values in both
backgrounds, so some coupling faults between them are not found. Nor does
the test find data retention faults (there is no pause), linked
coupling faults and neighbourhood pattern-sensitive faults in general,
read-disturb faults that need two reads in a row, faults in the bit mask
logic (the mask is all ones in the test, as in every functional write),
faults of the macro's functional input path and of its BIST multiplexer
(both sides of that multiplexer are outside the test's reach), or faults
that show only when port A and port B access one word at once.

Ports and order
~~~~~~~~~~~~~~~

A sequencer issues one operation a cycle on a 9-bit address. The core-side
unit ``u_mbist`` on ``core_clk`` drives all nine core-side ports at once
from one sequencer. Address bit 8 selects the TRB cache bank, so the low
and the high macro of one bank see a 256-word March in half of each element
and are idle in the other half. The context store takes words 0 to 255 and
is idle above, and port A of each packet buffer takes all 512 words. A
March element restricted to one macro is still a March element, so this
tests each port exactly as a test of its own would. The link-side unit
``u_mbist_link`` on ``link_clk`` then runs the same sequencer on port B of
the four packet buffers. The two sides run one after the other because port
A and port B reach the same array.

.. list-table::
   :header-rows: 1

   * - Port number
     - Port
     - Words
   * - 0, 1
     - TRB cache bank 0 low, bank 0 high
     - 256
   * - 2, 3
     - TRB cache bank 1 low, bank 1 high
     - 256
   * - 4
     - Context store
     - 256
   * - 5, 6, 7, 8
     - Port A of port 0 IN, port 0 OUT, port 1 IN, port 1 OUT buffers
     - 512
   * - 9, 10, 11, 12
     - Port B of the same four buffers
     - 512

Test time. Each side takes 2 x 10 x 512 = 10,240 operations, one a cycle,
so the core side takes 85.3 us at 120 MHz and the link side 81.9 us at 125
MHz. With the crossings between them the whole test takes about 168 us.

Read data is compared at each macro, not in the controller, so that no read
data crosses the die. The capture register that the functional path already
has at the pin edge takes the read two cycles after the operation's cycle
(the TRB cache's ``pin_q`` with its bank select, the context store's
``rdata_q``, the core-side reader of an IN buffer and the link-side reader
of an OUT buffer). Port A of an OUT buffer and port B of an IN buffer are
never read in functional use and have no capture register. There the test
reduces each group of bits (bit 0, the other even bits, the odd bits) to
its AND and its OR in two gate levels ahead of five new flops. That puts
two gates on a DOUT path whose budget is 0.35 ns plus the macro's early
clock (*Timing budgets*), and saves 27 flops a port against a full copy. A word matches when
every bit of a group equals the group's expected value, that is when the
AND is 1 for an expected 1 and the OR is 0 for an expected 0, so the
comparison needs no XOR a bit. Each site sends one mismatch bit a cycle to
its controller, which keeps a pass bit for each port and the port and word
of the first failure.

The check start flips the expected value of one group (bit 0, the other
even bits or the odd bits) of each port's word 0 at one read, in the second
or third element of the first background, where the word holds 0 or 1 of
the background. Each site reports a mismatch as soon as any group mismatches,
so a check that flipped several groups at once would hide a broken group
behind a working one. The six settings of group and read instead make each
group's AND and OR report a mismatch in a run of their own, on every port.
Every port then fails at its own word 0, and the first failure reported is
port 0, word 0. The TRB cache macros take their word 0 at addresses 0 and
256. MBIST_FAIL gives the port's own word, so the controller drops address
bit 8 for ports 0 to 4.

Units and placement
~~~~~~~~~~~~~~~~~~~

``u_mbist`` (about 100 flops) stands beside the register file in the north
east, next to the registers that it serves. ``u_mbist_link`` (about 60
flops) stands between the two link ports on the south edge. The comparison
sites belong to the units that own the capture registers, so placement puts
them in the macros' pin channels. The controllers' outputs are one 9-bit
address, a memory enable, a write enable and a 2-bit data pattern for all
ports of a side, and a 5-bit expected-value bundle for the comparison
sites, each from a register. A 64-bit ``BIST_DIN`` is the pattern's even bit
on even bits and its odd bit on odd bits, so it has two source nets.

Starting and stopping
~~~~~~~~~~~~~~~~~~~~~

``u_mbist`` takes a start only while the engine is halted with no endpoint
parked, no context command is in progress, the link domain is out of
reset, and every packet buffer's core side is out of reset and holds no
word, so that the test destroys nothing that the engine still needs. It
then asks the link side, through a ``sync_bits`` two-stage synchronizer, to
hold both ports' streams. The link side holds each stream at its next
packet boundary, so that an OUT packet still leaving the link port's
registers or an IN packet that the link has begun is finished first, and
answers once all four streams are held. ``u_mbist`` starts its own March
once the answer has crossed back through another synchronizer. It then
asks the link side to run, and takes the link side's pass bits and first
failure, held in link-side registers, once the link side's done flag has
crossed. Those registers have no reset and change only when a link-side
run starts, so they are stable while done is high and cross as a
qualified bus, even when a link reset clears done. ``u_mbist`` sets DONE
only after the answer and LINK_RESET have stayed unchanged for three more
cycles, the answer's crossing time, so a link reset that meets the
capture ends the test as aborted.

The core-side synchronizers of the answer and the done flag are not reset
by ``core_rst_n``. They keep following the link side through a core reset,
so after a short core reset they still show an answer left over from the
cut test, and a new start waits until both read 0 before it asks again.
With a reset synchronizer they would read 0 at once and take the stale
answer for a new one.

A core reset stops both sides: the request falls with the reset, and the
link side sees it fall within three of its cycles, stops, and drops its
answer. A link reset, seen through LINK_RESET or as a fall of the answer
at any time while BUSY is 1, stops ``u_mbist``'s March and ends the test
as aborted. So does a link side that does not answer within 512 cycles,
counted on the sequencer's address counter while it waits. ``lite_rst_n``
does not touch the test. ``test_mode`` changes only while the core and link
resets are held.

``BIST_EN`` and the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``BIST_EN`` selects, inside the macro, ``BIST_CLK`` in place of ``CLK`` and
the BIST inputs in place of the functional ones. Every wrapper connects
``BIST_CLK`` to the same net as ``CLK``, so that the two clock pins carry one
waveform and the clock multiplexer switches between equal signals. The two pins still reach the
multiplexer inside the macro by paths of their own, and the kit says
nothing about the multiplexer's hazards, so a select that changes while the
clock is high could give a runt pulse. ``BIST_EN`` therefore changes only
while the clock is low. Each wrapper passes the controller's flag through
a latch that is open while its own clock is low (``sg13g2_dllrq_1`` behind
the wrapper ``phase_latch``, reset tied off), placed beside the macro's pins,
so ``BIST_EN`` moves only in the low phase. The latch's clock is the
macro's clock net, and the macro is clocked ahead of the registers, so the
latch opens after the macro's clock has fallen and closes before it rises.
The Liberty has no arc on ``BIST_EN``, so this window is not timed by the
timer. The clock report measures it instead at every corner, from the
macro's falling clock edge to the arrival of ``BIST_EN`` through the open
latch and its gate, and fails a port whose ``BIST_EN`` arrives before that
edge or more than a quarter of the period after it. The early bound takes
``BIST_EN``'s early arrival against the late falling edge, and the late
bound the other way round.

A switch can still start an access, if the side that it selects has its
memory enable high at the next edge. The controller raises its flag one
cycle before its first operation and drops it two cycles after the edge of
its last, with ``BIST_MEN`` low at those edges, and the functional side is
idle because the engine is halted and the streams are held. The last
read's data is then in its capture register before the inputs switch. Each
wrapper holds two assertions, that ``BIST_EN`` changes only while its
clock is low, and that at the first edge after it changes the memory enable
of the side now selected is low. The testbench runs with them (a failed
assertion fails a run).

Because ``BIST_CLK`` is ``CLK``, it has the planned lead of its macro's clock
pin (*Floorplan*, clock trees), and the clock report lists both pins. The
core-side ports of the packet buffers are clocked by their buffer's gated
clock, so the gate's enable includes a ``u_mbist`` flag that is high from a
cycle before ``BIST_EN`` rises to a cycle after it falls.

Port A of an OUT buffer and port B of an IN buffer are read only by the
self-test, through two gate levels. Their clock leads were planned from
their write paths alone in release 3.0 and are planned again as read ports
(*Floorplan*, clock trees), and the placed design's timing is read at the
early sign-off. Should those paths not close, the fallback is a read every
other cycle on those ports with a two-cycle path, checked by an assertion,
for 512 cycles more a background.

The BIST inputs have the macros' input hold times (1.05 to 1.4 ns at the
slow corner). The address, enables and data come from few source nets, one
9-bit address for all ports of a side and two data nets for each macro,
so the hold repair puts its delay cells on those nets ahead of their fan-out,
about 15 nets a side, and not on every bit.

Test mode and scan
~~~~~~~~~~~~~~~~~~

The controllers' flops are scan flops in the chains of their clock domain.
``BIST_EN`` is the controller's flag AND NOT ``test_mode``, so in shift and
capture every macro stays on its functional inputs and clock, and the other
BIST inputs, which shift with the chains, are ignored by the macro. The
paths from the controllers into the macros' BIST pins are therefore not
observed by scan and are tested by the self-test itself.

Power and IR drop during the test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the core side the two TRB macros of one bank, the context store in half
of the test and the four A ports are accessed every cycle, and on the link
side the four B ports. The rest of the engine is halted and its gated
clocks stop, so the test draws less than the workload. The macros' Liberty
gives the BIST clock pin the same access energies as the functional one,
under conditions on ``BIST_MEN``, ``BIST_WEN`` and ``BIST_REN``, but the
timer takes the write and read enables as independent, although the
wrappers tie read to the inverse of write, and so counts about half of the
accesses. The project's power script (``make selftest-power``) therefore
takes the switching activity from a simulation of the self-test on the
final netlist, sets the BIST clock pins quiet for the timer, and adds each
access that the simulation counts, at the Liberty's energy for a read or a
write, to the macro that made it. The IR analysis takes each macro's power
with those accesses, instance by instance. The measured figures are in the
run record of release 4.0, against the block's 112 mW and its 1% share of
the IR-drop limit. The macros need no staggering unless those figures say
so.

Area
~~~~

The self-test adds about 180 flops (controllers and the 20 flops of the
unread ports) at about 60 um2 each, the comparison trees (about 600 bits
into AND and OR trees, 3,200 to 4,000 um2), 13 latches and the multiplexer
on the bank select. Release 3.0 starts at 52.18% of its core, and the 0.32
points up to the floorplan's tolerance of 52% and half a point are 12,500
um2. The estimate lies near that bound, so synthesis decides. Should it lie
above, the spare set gives up groups (435 um2 each) as long as the spare
report's reach stays within its 510 um, before the outline changes.

Synthesis with the self-test and its latches counts 2,070,054 um2 of cells
and macros, about 29,200 um2 more than release 3.0, which would start at
52.93% of release 3.0's core. Keeping to the tolerance that way would take
39 of the 48 spare groups, far more than the reach allows, so release 4.0
adds rows to the core instead (*Floorplan*, release 4.0's outline).

Pipelines and rates
-------------------

TRB read. Without contention a read takes five cycles from the walker's
request to data in the walker's input register: the request register (cycle
0), bank arbitration and SRAM address (captured at edge 1), DOUT captured
with the 2:1 bank select at the pin edge (edge 2), the gather register
beside the crossing of the cache's channels (edge 3) and the walker's input
register (edge 4). The crossing itself holds no cells, so the gather
register stands at one of its ends. A fill
writes one TRB a cycle into one bank and has priority there, while a read of
the other bank goes ahead.

Reads in flight. Host memory sits behind the PCIe upstream, where a read
takes 0.5 to 1 us, so the engine is sized for 1 us, 120 cycles from the AR
handshake to the first beat. Room freed by the link side reaches the OUT
engine's count about 4 cycles after the buffer's read pointer crosses, a new
request reaches its AR handshake 2 cycles later, and its first word is
written 4 cycles after the first beat, so room comes back to use after about
130 cycles. At one word a cycle a stream must therefore keep about 130 words
(520 bytes) reserved. A data read is issued against room in the port's OUT
buffer, counting what reads in flight have reserved, and not against its
staging. The room is counted in descriptors as well as words, because the
buffer holds at most four packets: the read that holds a packet's last byte
reserves a descriptor, and so does each IN request and zero-length packet,
which take a word and a descriptor of the same buffer. A buffer in reset has
no room. The staging then always drains, so a stalled link stops only its own
port's reads and never holds ``rready`` low. A descriptor reserved at a
packet's first read would be held through the read latency as well as the
packet's transmission, and cut the slowest stream to about 305 MB/s in a
trial (run 29). The
reads are also paced to the staging's draining, one word a cycle with at
most one line in hand. Without that, room that came back after a wait was
issued as a run of lines, whose beats then held the other port's beats on
R while their own staging drained them, and both ports settled at about
313 MB/s (run 29).

Reservations follow each port's write order. An IN request or a zero-length
packet enters the buffer only between two data packets, and reserves its
word and descriptor as it enters, so a packet whose lines are already
issued never waits for a descriptor that a later request holds. A packet
whose data read failed is ended by a last word marked drop, which takes the
packet back. That word waits for a free descriptor like any last word, but
no read of the port is issued before it, so R never waits on it.

At full rate the room is reserved as soon as it frees, so the margin is in
time, not in words. The next packet's last line is reserved when the link
starts the current packet, and it takes about 2 + 120 + 4 + 16 = 142 cycles
to reach the buffer, against the 246 cycles that the link takes to send the
current packet, which holds up to about 2 us of read latency. Flop staging for the same 1 us would need over 8,000 flops for the
two OUT streams.

Burst staging. An OUT staging now only converts the 128-bit beats into
words, and ``rready`` paces the R channel to it. The two ports' requests
alternate only while both have one, so a port's line can wait on R behind
two lines of the other port: the first passes in 4 cycles, the second only
as fast as its staging empties, 16 cycles. With 3 more cycles from the port
to the first word, an OUT staging holds 23 cycles of words, which is 6
beats. The bench's workload gives 461 MB/s with 6 beats and about 350 MB/s
with 5, so the depth has no margin to give. An IN buffer needs one burst
being packed from its words while the previous, fully staged, is written
out, and has 5 beats. The four stagings hold 22 beats, 2,816 bits.

Rates. A packet buffer passes one 32-bit word a cycle on each side, 480 MB/s
on the core side and 500 MB/s on the link side. All four streams at 400 MB/s
use 83% of each buffer's core-side cycles and 42% of each AXI data channel,
so TRB fetches, events and packet gaps must stay under 17% of a buffer's
cycles. The bench's workload measures the four rates together.

Pass-through. ``bridge_w_`` to stage 1 to stage 2 to ``bridge_e_``, two
``core_clk`` cycles, and the credits likewise the other way.

Throughput against read latency
-------------------------------

Only the OUT streams wait for the fabric's reads. ``make bench-latency``
runs the bench's workload with the memory model's read latency set from
0.25 to 2 us, then bisects to the cycle at which the slowest stream drops
below 400 MB/s. The rates below are in MB/s (run 29).

.. list-table::
   :header-rows: 1

   * - Read latency
     - Port 0 OUT
     - Port 0 IN
     - Port 1 OUT
     - Port 1 IN
     - Slowest
   * - 0.25 us (30 cycles)
     - 476
     - 458
     - 476
     - 458
     - 458
   * - 0.5 us (60 cycles)
     - 475
     - 457
     - 475
     - 457
     - 457
   * - 0.75 us (90 cycles)
     - 475
     - 456
     - 475
     - 456
     - 456
   * - 1.0 us (120 cycles)
     - 474
     - 455
     - 474
     - 455
     - 455
   * - 1.25 us (150 cycles)
     - 473
     - 461
     - 473
     - 461
     - 461
   * - 1.5 us (180 cycles)
     - 472
     - 460
     - 472
     - 459
     - 459
   * - 2.0 us (240 cycles)
     - 446
     - 446
     - 446
     - 445
     - 445

Every stream keeps 400 MB/s up to 2 us of read latency, twice the specified
1 us. The IN streams run at about 455 to 460 MB/s, a little below the OUT
streams, because each IN TRB ends with a request round trip.

The limit is the OUT buffer's depth. It holds exactly two 1024-byte packets
(512 words, 32 lines), and the burst generator reserves room as soon as it
frees, so at full rate one packet is complete and being sent while every line
of the next is reserved or written. A packet reaches the link side only once
its last word is written. The last line of the next packet can therefore be
reserved only when the packet before the current one has left, that is when
the link starts the current one, and it must be read and written before the
link finishes the current packet (256 words at 8 ns, 246 core cycles). A
read latency near that, less the engine's own few cycles of room count, AR
and unpacking, leaves the link waiting for the next packet every time, so
the OUT rates fall steeply just beyond 2 us. The pacing of the reads to the
staging costs nothing there, since it lets a line out at the rate at which
its words reach the buffer anyway.

TRB read latency under contention
---------------------------------

The cache grants one read a cycle, round-robin among the walkers whose bank
is not being filled, and a fill beat always writes its bank. A waiting read
therefore loses a cycle only to a fill beat in its bank or to a grant of
another walker, and between two runs of fill beats each other walker can
pass it once. A read that meets F fill beats in its bank, in B separate runs,
is with its walker within 5 + F + (W - 1)(B + 1) cycles. For four walkers and
no fill that is 8 cycles. Fills have priority for as long as they come, so
there is no fixed bound beyond this. Fill beats are limited only by the
fetches in flight, at most two for each walker.

``make check-trb-contention-rtl`` and ``check-trb-contention-netlist``
measure it with every walker reading. Four IN endpoints are served by the
four walkers over six rounds. Their rings hold 13, 18, 23 and 29 TRBs
(Normal TRBs of length 0 and a link TRB back to the start), and fetches are
answered 16 to 23 cycles after the AR handshake. Each read is counted from the walker's request register to its
input register, as in the uncontended figure, and each waiting cycle is
charged to a fill or to another walker's grant. The check fails on a waiting
cycle with neither, on a read above its bound, on a TRB that is not one of
the walker's own ring, on an uncontended read above 5 cycles, and when no
read waited for another walker or for a fill.

The RTL and the final netlist gave the same figures, read for read (run 12).
Of 522 reads, 171 waited. 144 of those waited for a fill in their bank and
87 for other walkers, some for both. All four walkers held a request in 11
cycles and three walkers in 42. The worst read took 15 cycles. It
met 8 fill beats (two lines written back to back into its bank) and 2 grants
to other walkers. Every uncontended read took 5 cycles.

.. list-table::
   :header-rows: 1

   * - Latency, cycles
     - Reads
   * - 5
     - 351
   * - 6
     - 40
   * - 7
     - 28
   * - 8
     - 20
   * - 9
     - 45
   * - 10
     - 18
   * - 11
     - 6
   * - 12
     - 9
   * - 13
     - 3
   * - 14
     - 1
   * - 15
     - 1

Timing budgets at the slow corner
---------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - 512x32 DOUT to capture register, ``link_clk``
     - 8.0 - 0.24 uncertainty - 6.72 x 1.05 derate - 0.35 setup = 0.35 ns, plus the macro's early clock
   * - 512x32 DOUT to capture register, ``core_clk``
     - 8.333 - 0.25 - 7.06 - 0.35 = 0.68 ns, plus the early clock
   * - 256x64 DOUT through the bank select to its capture register
     - 8.333 - 0.25 - 5.57 - 0.35 = 2.2 ns
   * - Pass-through pin to stage 1, stage 2 to pin
     - 8.333 - 0.25 - 4.2 = 3.88 ns, less clock to output and setup
   * - AXI4 pin to first register, last register to pin
     - 8.333 - 0.25 - 3.3 = 4.78 ns
   * - Other logic between registers
     - about 20 gate levels, 4.5 ns, leaving 2 ns for wires and placement
   * - Port budgets with the tree built
     - sign-off and the flow time the ports with the propagated clock, so the
       launch or capture register's latency (about 2.1 to 2.5 ns on
       ``core_clk`` at the slow corner) comes off the pin budgets above;
       the constraints set the port delays from the mean arrival of the
       port registers, so that the budget stays the interface's
   * - Register to a clock gate's enable
     - 8.333 - 0.25 - 0.6 mean gate lead - 0.3 enable setup = 7.2 ns, against 7.7 ns for a register's data; 6.4 ns at the earliest gate (lead 1.34 ns, two gates in series or a wide group)
   * - AXI4 pin to a clock gate's enable
     - 8.333 - 0.25 - 3.3 - 1.34 - 0.3 = 3.1 ns at the earliest gate

Cell libraries
--------------

Every stage that times or repairs cells reads the Liberty that sign-off
reads, corner by corner, so that the slack the flow repairs towards is the
slack that sign-off judges. For the standard cells that is the flow
platform's Liberty, revision 0.1.3, and not the kit's own, revision 0.1.4,
whose tables, pin capacitances and some arcs differ. On release 1.1's
layout and sign-off's parasitics, the worst fast ``core_clk`` hold was
0.016 ns with the kit's and 0.029 ns with the platform's (run 19). The
SRAMs take the kit's Liberty in both. The kit set-up writes these files to
the timing lists.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corners read
   * - Synthesis
     - slow
   * - Floorplan, placement and its repair, finish
     - slow
   * - Clock tree and its repair, routing and its repair, timing ECO
     - slow and fast
   * - Hand-off views
     - typical for the netlist and constraints, then each corner alone for its timing model

Each stage checks, once it has read its libraries and the design, that the
timer holds exactly the files of its corners' lists and takes every master
from its own corner's list, and stops otherwise. The lists themselves are
held to what sign-off read: after a sign-off run, ``make
liberty-against-signoff`` takes the files named in sign-off's timing
scripts for each corner and requires the content of each on the flow's list,
because the kit's newer cell Liberty has the same file names. The kit's own Liberty is
still listed (``lib_CORNER.txt``) for readers that need only cell
functions, names and areas: equivalence, the checks of the hand-off
constraints and parasitics, and the unit report.

``make compare-timing`` times the final layout as the flow does, with the
flow's Liberty and constraints and sign-off's own parasitics, one corner a
session, and sets the worst slack of each kind of check beside sign-off's.
Any pair more than 5 ps apart fails. At register and macro pins the two
timers agree to about a picosecond. At output ports they do not, because
the router's timer measures a port's budget from the early clock arrival of
the reference register for setup and from its late arrival for hold, where
sign-off's takes the late arrival for setup and the early one for hold. The
flow is therefore pessimistic at the ports by the spread of that register's
clock latency (up to 197 ps at the slow corner in run 25), and there
the check fails only a flow figure that is higher than sign-off's by more
than 5 ps.

Floorplan
---------

The outline is a rectangle of about 1.4:1, long side east-west, whose core
holds the synthesized cells and the macros at the 52% starting utilization.
The kit's flow places no tap cells, so nothing else is counted. Release 1.0
fixed its outline for the ungated netlist (1,156,908 um2 of cells). Clock
gating took 0.19 mm2 of cells out of it, so release 2.0 sizes a new outline
for the gated netlist with its spare cells (*Spare cells* below).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - synthesized cells without the spares (LEF areas)
     - 949,247 um2
   * - spare cells, 48 groups of 422.75 um2
     - 20,292 um2
   * - macros: five 1P 256x64 (784.48 x 118.78 um) and four 2P 512x32 (685.49 x 219.77 um)
     - 1,068,503 um2
   * - total at 52%
     - 3,918,830 um2 of core, 2,342.3 x 1,673.1 um at 1.4:1
   * - core, rounded down to whole sites (0.48 um) and rows (3.78 um)
     - 2,340.96 x 1,670.76 um, 3,911,186 um2, 52.11%
   * - die, with margins of 10.08 um east and west and 11.34 um north and south
     - 2,361.12 x 1,693.44 um, 3,998,415 um2

The core was set when the first spare set (17,592 um2) was sized and is
kept for the final one. The synthesized netlist then starts at 52.11%, and
the floorplan check holds the start within half a point of 52%.
The die is 8.6% smaller than release 1.1's (2,468.16 x 1,772.82 um), and its
pins keep their edges and their order along them.

::

   north   m_axi_ (west)                core_clk lite_clk   s_axil_  irq (east)
          +--------------------------------------------------------------------+
          | AXI channel registers, mover engines and staging | reg_file, events |
          | axi_manager     doorbell_arbiter     context store logic, walkers |
          |  port 0 words    gather register   [ context_store, MX, pins north ]|
   bridge | stage 1 |[ bank 0 low  R0 ]| ch |[ bank 0 high R0 ]| stage 2 | bridge
    _w_   | port 0  |   pin channel: DOUT capture, bank mux     | port 1  |  _e_
          |  words  |[ bank 1 low  MX ]| ch |[ bank 1 high MX ]|  words  |
          |  port 0 words, aligners               aligners, port 1 words    |
          |[ port 0 OUT R0 ]                                  [ port 1 OUT R0 ]|
          |  port 0 channel     link_port 0 | link_port 1      port 1 channel  |
          |[ port 0 IN  MX ]                                  [ port 1 IN  MX ]|
          +--------------------------------------------------------------------+
   south        usb0_in_ usb0_out_       link_clk       usb1_in_ usb1_out_

Macros are never rotated. R0 puts a macro's pin edge south and MX north, so
every pin edge faces a channel of logic. The two cache banks face each other
across one pin channel with like bits above one another, so the bank select
is a local 2:1 mux. Each port's IN and OUT buffers face each other across
their own channel, which holds both sides' capture registers and pointers.

The mover and its staging sit in the north next to ``m_axi_``. Each buffer's
core side is a 32-bit word stream with its descriptor and handshake, and
port 0's streams run north-south along the west side of the cache, port 1's
along the east side. The vertical channel between the cache's low and high
halves carries the TRB return, fill data and requests (about 300 nets for
four walkers), and the walkers, the mover's channels and the AXI write data
also cross it between the north and the buffers. Run 04 counted 650 nets in
all crossing it beside bank 0, at 1.2 tracks each. Metal2 and Metal4 give
3.2 usable tracks per um of channel after the routing cuts (0.7 and 0.85 of
a 0.48 um pitch), so 650 nets need 244 um, 284 um with both halos, and the
channel is 320 um wide, an eighth more for the router's detours. Release 1.0 kept it at 400 um, which the narrower core can no longer
spare. It is a routing channel under a placement blockage, crossing
included. The cache's pin channel stays 200 um.

Release 1.1 had the context store near the east edge north of the cache,
with a band of logic between the two. In the smaller core that band became
the tightest spot of the die: the east band's and the walkers' traffic
turned north round the store's west end, and global routing overflowed
there by 250 to 1,200 tracks from one netlist to the next (run 22). The
store now sits on the cache's high half, with its pins north and only the
two halos between the macros, whose facing edges carry no pins. The stack
leaves no band to funnel, and the north gains its height for the mover and
the AXI manager. The store's west end stands 126 um east of the centre
channel's east edge, where the cache's wires turn north, and a 100 um
channel without cells is left between its east end and the core's edge.
Aligned with the high half, the store's west end stood over that edge and
global routing overflowed by 275 tracks. The offset makes the store overhang
the cache's east side, whose traffic to the north (port 1's word streams
among it) then crosses the store's latitude in that channel, about 320
tracks on Metal2 and Metal4 after the cuts, or turns west through the pin
channel's crossing. With a 60 um channel it turned west and overflowed the
crossing's east end by 311 tracks, and with 100 um the overflow fell to 26
(run 22).

Soft placement blockages, 45 um deep, keep global placement out of the
channel mouths and out of both ends of the pin channel's crossing with the
centre channel, where the wires turning out of a channel would otherwise
meet a wall of cells. In the smaller core the crossing's ends took most of
the overflow until they were kept free (run 22).

Release 4.0's outline keeps release 3.0's width and adds seven rows
(26.46 um) to the core for the memory self-test, so that every north and
south pin keeps its x and only the height grows. The rows are counted from
the synthesized netlist with the 13 latches, so that the start lands between
52.0% and 52.2%.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 4.0
   * - cells and macros of the synthesized netlist (floorplan check's count)
     - about 2,040,900 um2
     - 2,070,054 um2
   * - core, in rows of 3.78 um
     - 2,340.96 x 1,670.76 um, 442 rows, 52.18%
     - 2,340.96 x 1,697.22 um, 449 rows, 52.10%
   * - die, with the same margins
     - 2,361.12 x 1,693.44 um, 3,998,415 um2
     - 2,361.12 x 1,719.90 um, 4,060,890 um2
   * - core aspect
     - 1.40:1
     - 1.38:1

Six rows would start at 52.22% and eight at 51.99%. The free height grows
by the same 26.46 um, of which the south share of 0.125 goes below the
cache. Bank 1's row is rounded down to whole rows, so the cache rows, the
bus band and the bridge stage regions rise by one row (3.78 um, bank 1 at
y 608.58 and bank 0 at 929.88 of the core), and the north keeps the rest.
The pin list is written from release 2.1's abstract with the north pins
26.46 um higher, the south pins where they were, the bridge pins 3.78 um
higher with the bus band, and the test pins (``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``) 26.46 um higher with the north end of their
edges. Every pin keeps its edge, layer, shape and order, and ``make
check-abstract`` holds the abstract to that and to the new size.

The bridge bus (168 signals) runs east-west at the cache's latitude. Over the
macros it has only Metal5, shared with the macro grid's straps, so the straps
leave a band of at least 200 free Metal5 tracks (0.42 um pitch, 84 um)
across each bank row. Stage 1 sits in a region west of the cache and stage 2
east of it, and the middle hop crosses in one cycle. The cache leaves 226 um
beside it on either side for the stage regions (120 um) and the word
streams.

Every macro has a 20 um halo. Rows narrower than a cell row beside a macro
are blocked. The pin channels keep room for about 600 hold delay cells on
SRAM inputs. Each end of an SRAM's own Metal5 straps, on the sides without
pins, has a room for one decap cell under a blockage of its own
(*Decoupling capacitance*).

Power grid. Metal1 follow-pins, Metal5 horizontal straps, TopMetal1 vertical
straps, and the block's supply pins on TopMetal1 along its straps. TopMetal2
belongs to the chip and the block draws nothing on it. Over each SRAM, Metal5
straps cross its Metal4 supply stripes (VDD! and VDDARRAY! to VDD, VSS! to
VSS). Signals use Metal1 to Metal5. The static IR drop limit of 3% of each
rail is shared with the chip's grid above TopMetal1, whose drop adds to the
block's. The block takes 1% and leaves 2% to the chip.

Clock trees. The ``core_clk`` tree is rooted at the north-centre pin and the
``link_clk`` tree at the south-centre pin. The tree builder's skew bound is
0.3 ns, which it meets on its own estimate (0.19 ns for ``core_clk``).
``lite_clk``'s registers are delayed at the root to ``core_clk``'s mean
latency. The SRAM clock pins are taken off the nets before the tree is
built, so that the builder balances the registers alone, and each pin then
gets a branch of its own. A tap buffer (``sg13g2_buf_4``) stands beside the
driver of a tree net and drives the wire to the macro, delay buffers
(``sg13g2_buf_1``) make up an early tap, and a buffer in front of the pin,
outside the halo, caps the slew at the pin, since the SRAM's hold grows with
it. The tap buffer adds one small input to the tree net and keeps the long
wire off it. The flow tries the taps whose branch, priced at its two buffers
and 0.2 ns per mm of wire, comes nearest the macro's target without passing
it, corrects the price by each try's miss, adds delay buffers, and at last
sizes the pin's buffer (``sg13g2_buf_2`` to ``sg13g2_buf_8``) for the last
few tens of ps. The target is the mean arrival of the registers at the
macro's port less its planned lead, plus 0.03 ns, because the routed tree
reaches the registers about that much later, against the branches, than the
placed estimate does. Where a clock's SRAMs all hang from its pin and still
lead by less than planned, delay cells go in front of its register tree.

SRAM clock leads. A larger lead gives the read path (clock to DOUT into the
capture registers) what it takes from the write side (registers into the
address, data and control pins), and it adds to the SRAM input hold, which
is 1.05 to 1.4 ns at the slow corner and is otherwise met with delay cells.
We plan each lead from the routed layout of release 3.0's first build
(release 2.1's RTL with release 2.0's flow, clock report at the slow corner).
The lead that balances the two setup slacks is the lead of that build plus
half of the write-side slack less the read-side slack. It is then bounded:

- It is at least 0.30 ns, for the input hold. A port that only writes has no
  read side and takes the most lead its branch can reach.
- It is at most 1.0 ns. Beyond that the branch leaves the tree near its root,
  and the clock path that the macro does not share with its registers,
  derated by 5% either way, takes back a growing share of what the lead
  gives.
- It is at most the lead that the earliest tap allowed reaches on the routed
  layout, less 0.05 ns. The packet buffers' core sides must stay behind their
  buffer's core gate and their link sides hang on the ``link_clk`` pin, so
  for them that tap is the gate's output or the pin.

A balanced lead is rounded to the nearest 0.05 ns and a reach less 0.05 ns
down to it. Where the reach is below the 0.30 ns floor, the reach wins and
the SRAM's input hold is met with delay cells. Slacks and leads below are in
ns at the slow corner. The reach was measured on a routed layout whose
packet-buffer SRAMs all hung on their earliest tap without delay buffers,
and for the four core-side pins behind a buffer's core gate again on release
3.0's integrated layout, where the gates' subtrees reached 0.12 to 0.18 ns
less (the trees behind the gates came out otherwise with the new spare groups, pins and netlist), so
those four plans follow that layout. The other macros can tap the tree far
earlier than they need.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Read setup
     - Write setup
     - Lead then
     - Balanced
     - Reach
     - Planned
   * - TRB cache bank 0 low, ``A_CLK``
     - 1.374
     - 1.388
     - 0.322
     - 0.33
     -
     - 0.35
   * - TRB cache bank 0 high, ``A_CLK``
     - 1.643
     - 2.000
     - 0.264
     - 0.44
     -
     - 0.45
   * - TRB cache bank 1 low, ``A_CLK``
     - 1.360
     - 1.854
     - 0.323
     - 0.57
     -
     - 0.55
   * - TRB cache bank 1 high, ``A_CLK``
     - 1.559
     - 1.879
     - 0.311
     - 0.47
     -
     - 0.45
   * - context store, ``A_CLK``
     - 1.790
     - 5.602
     - 0.453
     - 2.36
     -
     - 1.00
   * - port 0 IN buffer, ``A_CLK`` (reads)
     - 1.086
     - 6.616
     - 0.320
     - 3.09
     - 0.234
     - 0.15
   * - port 1 IN buffer, ``A_CLK`` (reads)
     - 1.209
     - 5.479
     - 0.428
     - 2.56
     - 0.349
     - 0.25
   * - port 0 OUT buffer, ``B_CLK`` (reads)
     - 0.687
     - 5.506
     - 0.251
     - 2.66
     - 0.376
     - 0.30
   * - port 1 OUT buffer, ``B_CLK`` (reads)
     - 0.695
     - 5.948
     - 0.275
     - 2.90
     - 0.397
     - 0.30
   * - port 0 IN buffer, ``B_CLK`` (writes)
     - none
     - 6.303
     - 0.263
     - none
     - 0.422
     - 0.35
   * - port 1 IN buffer, ``B_CLK`` (writes)
     - none
     - 6.071
     - 0.256
     - none
     - 0.436
     - 0.35
   * - port 0 OUT buffer, ``A_CLK`` (writes)
     - none
     - 5.930
     - 0.750
     - none
     - 0.272
     - 0.20
   * - port 1 OUT buffer, ``A_CLK`` (writes)
     - none
     - 6.109
     - 0.377
     - none
     - 0.339
     - 0.25

The clock report lists the planned and achieved lead of every pin and fails
at the slow corner where the two differ by more than 0.10 ns. Routing and
repair move the registers and not the macros, so a branch built on target
can still end off plan (bank 1 low of the TRB cache led by 0.670 ns against
0.55 ns in release 4.0's first build). The timing ECO therefore measures
every lead again on the routed layout, as the clock report does, and moves
one that is more than 0.05 ns off plan on its own branch. The pin buffer
takes another size and delay cells go in front of it or come out, then only
those cells are legalized and their nets routed again, and a new
extraction checks the result, for up to three rounds. At the fast
corner the leads shrink to 0.06 to 0.24 ns (0.45 ns at the context store, run 25),
since the branches hold more wire and fewer cells than the register tree,
and the SRAM inputs keep their hold with delay cells.

Clock skew. The clock report also fails at the slow corner where the
registers of ``core_clk`` spread by more than 0.40 ns, those of ``link_clk``
by more than 0.133 ns or those of ``lite_clk`` by more than 0.030 ns (release
2.1's figures for the last two). Release 2.1's ``core_clk`` registers spread
by 0.635 ns, and those of release 3.0's first build by 0.806 ns. The late
tail was one subtree, the 171 registers behind port 0's OUT buffer core gate,
which arrived 0.45 ns after the rest on the placed estimate (3.0 to 3.1 ns
against 2.4 to 2.7 ns). The old SRAM tap had hung that macro's pin buffer
directly on the gate's output, 640 um from the gate, and the gate
(``sg13g2_slgcp_1``) drove the wire with a slew of 0.56 ns. The tap buffer
beside each driver removed that tail. An ``sg13g2_buf_8`` as tap buffer, with
twice the input load of an ``sg13g2_buf_4``, held the registers behind port
0's IN buffer core gate about 20 ps later. What is left is the tree
builder's own spread between gated subtrees, 0.288 ns on the routed layout (run 25):
the earliest registers are the event ring writer's moderation logic in the
north-east corner and a staging entry of port 0's OUT engine in the east,
and the latest are walker 1's context registers north of the centre, behind
two gates in series.

``lite_clk`` has only 93 registers on sixteen leaves behind three gates. On
the placed estimate they spread by 11 ps, but on the routed wires two
leaves behind the AXI4-Lite read data gate came 47 ps after the earliest,
more than release 2.1's 30 ps, because their shared parent drives a longer
wire than the estimate gave it. The timing ECO, which times the routed
layout, therefore trims the follower clock: while its register skew stands
within 5 ps of its limit or above, it sizes up a tree cell on the way to the
latest register, or sizes down one on the way to the earliest, one step at
a time, and keeps a step only if the skew falls. The resized cells' nets are
routed again. On release 3.0 one cell was resized (33 to 19 ps on the ECO's
own extraction).

Scan enable. ``scan_en`` reaches 13,724 loads, the SCE pins of the 13,377
scan flops and the 347 clock gates, from a pin near the north-west corner. Its tree is
built by location after global placement: the loads are split along the
longer side, each cut at a whole number of groups of eight, until a group
holds at most eight. Each group gets a buffer at its centre, and so on up to
one root at the centre of the loads. That takes five levels (8 to the fifth
is 32,768) and 1,965 buffers. A trunk of two ``sg13g2_buf_16``
carries the pin's signal to the root, one at the pin and one halfway, so
that no trunk wire is longer than about 1 mm. Each load is then 7 buffers
from the pin. Buffers grow from ``sg13g2_buf_4`` at the leaves to
``sg13g2_buf_16`` at the top, since each level's wires are about three times
longer than the one below. In functional mode ``scan_en`` is constant, so
the timing repairs would size and rebuffer the tree for area alone, and
they once left loads 21 levels deep. The tree's cells and nets are therefore
kept from repair. In shift mode ``scan_en`` is timed as a tester input with
the same 10 ns budget as the other ports, so that every change reaches every
load within one shift cycle.

Spare cells
-----------

Each release built from RTL places a fresh set of spare cells, so that the
release after it can be a metal-only fix. The mix follows the fixes that a
block like this one usually needs: a gate or an inverter in a control path,
an enable term, a multiplexer, a register for a missed pipeline stage, a
buffer for a long wire and a diode for a fix wire that breaks the antenna
rule. One group holds these cells, each with a tie cell of its own.

.. list-table::
   :header-rows: 1

   * - Cells
     - For
     - Area (um2)
   * - 2 ``sg13g2_inv_2``, 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``
     - a gate or an inversion in a control path
     - 43.6
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - an enable term
     - 36.3
   * - ``sg13g2_xor2_1``
     - a compare bit
     - 14.5
   * - 2 ``sg13g2_mux2_1``
     - a select
     - 36.3
   * - 2 ``sg13g2_sdfrbp_1``
     - a missed pipeline stage, with reset and a scan input
     - 137.9
   * - ``sg13g2_buf_4``
     - a long or heavily loaded wire
     - 14.5
   * - ``sg13g2_dlygate4sd3_1``
     - the hold of a new clock connection
     - 16.3
   * - ``sg13g2_antennanp``
     - a fix wire whose antenna ratio is too high
     - 5.4
   * - 18 ``sg13g2_tielo``
     - every input of the cells above
     - 130.6

A group takes 435.45 um2, and 48 groups take 20,902 um2. The spare logic
itself (304.8 um2 a group, 14,632 um2 in all) is 1.1% of release 2.0's
routed cell area (1,361,740 um2), and the ties bring the set to 1.5%. It is
counted in the starting utilization. Release 3.0's netlist starts at 52.18%
on release 2.0's core, of which the diodes and their ties take 0.016
points. Each cell has its own tie so that a fix can take the cell and leave
the others tied, and so that no tie net drives more than five pins against
the constraints' fanout limit of 8. Every input is tied low and every output
is left open. A spare flop therefore has its clock, data, reset, scan data
and scan enable low, so it is held in reset with Q low and is off every
clock tree and off the scan chains. It is a scan flop so that a fix can
stitch it into a chain in metal and keep the block fully scanned. Note that
the ``scan_en`` tree's leaf nets already drive eight loads, the
constraints' fanout limit, so such a fix takes the group's ``buf_4`` as well
and splits the nearest leaf, and its clock likewise needs a tree net with
room, or a buffer of its own.

The kit's antenna cell (``sg13g2_antennanp``) holds two diodes, one from
VSS to its pin and one from its pin to VDD. With the pin on its own tie
low, the first has no bias and the second is reverse biased, so neither
conducts, and LVS sees the cell's two diodes on an ordinary signal net. A
fix that takes the diode moves its pin from the tie onto the long net.
Without it, the only cures for such a net in metal were a jumper to a
higher layer or a spare buffer.

The groups are instances of the ``spare_cells`` wrapper in
``xhc_engine``, named ``spare_group[N].u_spare.g_CELL.u_CELL`` and
``spare_group[N].u_spare.g_CELL.u_CELL_tie``, so that a later frozen-layout
check can name them by ``spare*``. Synthesis and every layout repair leave
them untouched.

Placement by path
~~~~~~~~~~~~~~~~~

The macros block Metal1 to Metal4, so a fix wire goes round them, and the
groups are spread by the path that such a wire takes rather than by
distance in x and y. After global placement the core is sampled on a 20 um
lattice. A lattice point inside a macro or its 20 um halo is blocked, and
the path between two points is the shortest walk of x and y steps over free
points. Every lattice point that holds a placed cell or a pin must be
served (5,395 of the 9,711 points in release 3.0). A group may stand on any
free point outside the blockages and the bridge stages' fences. The soft
blockages at the channel mouths count too, since they keep those mouths
clear for routes.

The 48 groups start on an even grid of 8 columns and 6 rows. In each of
eight rounds every served point is given to its nearest group along the
lattice, and each group moves to the point of its own area whose largest
distance in x and y to its served points is smallest. Keeping a group in
its own area keeps it on the side of a macro that its points are on. Then
the group that serves the farthest point tries a step of one, two or four
lattice points in each direction and takes the best one, as long as the
farthest path shrinks (at most 60 steps). In release 3.0 the farthest path
to a group's point is 467.9 um after the first round and 387.9 um after the
last, and nine steps bring it to 323.9 um.

Each group is then set as a block of three rows of about 38 um each, each
cell beside its tie, so that every kind of cell lies within about 20 um of
the block's centre. The block goes to the spot nearest the group's point,
within 40 um, where it clears the macros with their halos, the blockages
and the fences. A narrow strip between two halos (the 24 um between the
port buffers and the cache, for example) can therefore hold a group whose
point lies on its edge. Detailed placement legalizes the groups with the
rest, and the spare cells are then fixed.

Reach
~~~~~

A fix needs a cell of a given kind, not just a group, so the reach is
measured for each kind (each kit cell of the table) to the spare cells
themselves. For every placed cell that is not a spare, ``make
report-spares`` takes the path on the same lattice to the nearest spare of
that kind, from the cell's centre to the spare's centre. Every kind must
reach every placed cell within 510 um. The placed design of release 3.0
gives (run 25):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Reach round the macros (um)
     - Same cell, in x and y (um)
   * - ``sg13g2_xor2_1``
     - 48
     - 389.6
     - 360.8
   * - ``sg13g2_or2_1``
     - 48
     - 383.1
     - 354.3
   * - ``sg13g2_o21ai_1``
     - 48
     - 381.0
     - 347.6
   * - ``sg13g2_inv_2``
     - 96
     - 376.9
     - 338.9
   * - ``sg13g2_dlygate4sd3_1``
     - 48
     - 372.9
     - 326.8
   * - ``sg13g2_nor2_1``
     - 96
     - 368.6
     - 340.5
   * - ``sg13g2_buf_4``
     - 48
     - 367.7
     - 316.7
   * - ``sg13g2_sdfrbp_1``
     - 96
     - 367.1
     - 312.9
   * - ``sg13g2_mux2_1``
     - 96
     - 365.7
     - 325.7
   * - ``sg13g2_antennanp``
     - 48
     - 363.8
     - 313.7
   * - ``sg13g2_nand2_1``
     - 96
     - 363.5
     - 331.0
   * - ``sg13g2_and2_1``
     - 48
     - 363.4
     - 316.6
   * - ``sg13g2_a21oi_1``
     - 48
     - 357.4
     - 323.3

The farthest cell of almost every kind is a ``scan_en`` buffer at the west
edge beside port 0's word streams (28.8 um, 807.0 um), between the cache's
west end and the core edge. On the trial layout of the spare placement the
worst kind reached 347.7 um. The
k-means placement of releases 2.0 and 2.1 (in x and y over the free area,
with the reach measured to group centres) gives 496.5 to 509.3 um on
release 3.0's netlist and floorplan by the same measure. Its worst cells
are in the strip south of the cache, which its groups reach only round the
port buffers.

The report lists each group with its cells and centre, and fails on a
group of another size, a spare of another kit cell than planned for its
place, an unplaced spare, an input off its group's ties, a tie over the
fanout limit, or a kind beyond reach. The integration notes give the map.

Taking spare cells
~~~~~~~~~~~~~~~~~~

A metal-only fix takes spare cells under their spare names and changes only
wires and vias. Its RTL patch sets the taken cells' bits in the group's
``USED`` parameter, so that the RTL no longer holds those tied-off cells and
equivalence pairs the new logic with them. Its frozen-layout table keeps
the base layers, the placement, the clock tree, the pins and the outline,
since no cell may move or change, and leaves the netlist free. The spares
serve fixes of a few control bits: a fix that needs a wider register draws
on several groups. Release 2.1 was the first such fix (*Metal-only
fixes*). Release 3.0 is built from RTL, so its set is fresh and every
``USED`` bit is clear.

Decoupling capacitance
----------------------

Decap cells are placed after the antenna repair and before detailed
routing, so that the router sees their Metal1 rails (placed after routing,
they broke the Metal1 spacing rule). They go only into free sites, and no
placed cell moves for them. One is placed beside every clock buffer, clock
inverter and clock gate, within 20 um (x and y added) of its centre. One
more goes at each end of every Metal5 strap of an SRAM's own grid, just
outside the halo on the sides that carry no signal pins, so that the pin
channels keep their room for hold cells. Each target gets an
``sg13g2_decap_8``, or an ``sg13g2_decap_4`` where only that fits. A strap
end gets its cell in a room that the floorplan keeps for it (below).
``scripts/decap_capacitance.py`` measures the cells with the kit's typical
ngspice models at 1.20 V and reads their leakage from the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Cell
     - Width
     - Capacitance at 1.20 V
     - Leakage, typical
     - Leakage, slow corner
   * - ``sg13g2_decap_4``
     - 1.92 um
     - 17.9 fF
     - 0.40 nW
     - 0.10 nW
   * - ``sg13g2_decap_8``
     - 3.36 um
     - 35.5 fF
     - 0.79 nW
     - 0.20 nW

The block switches about 0.092 W / ((1.2 V)^2 x 120 MHz) = 533 pF a cycle,
and the clock takes 93 pF of that. Over some 3,600 clock drivers that is
about 26 fF a driver, so an edge draws about 31 fC near each of them. A
``sg13g2_decap_8`` gives 4.3 fC at a droop of 0.12 V (10%), a seventh of
that, and the rest comes through the rails and from the quiet cells nearby.
Supplying a whole edge locally would take about seven cells a driver
(0.33 mm2, 8% of the core). Sign-off measures static IR drop only, so no
figure asks for that much, and one cell a driver gives a local reserve for
the sharpest edges at 1.2% of the core's area.

For the SRAMs the figures show that decap cells do little. A macro averages
about 3.7 mW, 26 pC a cycle, drawn through its own straps from TopMetal1,
while the cells at the ends of a 512x32's straps hold at most 0.8 pF, 0.1 pC
at 10% droop. They serve the standard cells in the rows beside the macro.

Strap-end rooms. The decap step takes only the sites that placement, the
clock trees and their repairs left free. In release 2.0, 118 strap ends
found none: 88 beyond the core edge (below), 28 that face a channel without
cells and two in rows that placement had filled. So the floorplan keeps a
room at every strap end with rows in reach. Once the power grid is built, it reads the Metal5
straps of every SRAM's own grid and blocks, for each end on a side without
signal pins, the footprint of one ``sg13g2_decap_8`` (3.36 x 3.78 um, seven
sites of one row) in the free row nearest the strap's centre line, against
the halo's edge. The room's hard blockage carries the end's name as a
property, so placement, the clock trees and every repair leave it empty. The
decap step puts an ``sg13g2_decap_8`` into each room and then removes the
room's blockage, because the placement check refuses a cell under a hard
blockage. The room holds the one cell that the rule places at an end, and a
larger room would add nothing for the macro, whose charge comes through its
straps (above). It takes the ``sg13g2_decap_8`` rather than the
``sg13g2_decap_4``, which gives half the capacitance in 57% of the width.
Straps of one grid lie 10 um apart on the port buffers and the context store
and 4.2 to 4.8 um apart on the cache, more than a row, so every end finds
its room within 3.7 um of the end (2.8 um on average), well inside the 20 um
reach.

The 16 cache ends that face the centre channel and the 12 context store ends
that face the channel east of it get their rooms inside those channels,
20 um from the macro, and the channels' hard blockages are cut round the
rooms. A decap cell has no signal pin and draws only on Metal1, so the
channels keep every routing track. The 144 rooms take 1,829 um2, 0.05% of
the core. They hold no cell of the netlist, so the starting utilization
stays at 52.1%.

The outer ends of the four port buffers, 88 of the 232, get no room. The
buffers stand on the core's west and east edges, so the halo's edge and
every point within 20 um of it lie beyond the core, where there are no rows.
A room there needs a strip of rows between the core edge and the halo, and
the grid keeps a row only where a TopMetal1 strap of each net reaches its
rails. The nearest strap of the second net ends 59.8 um from the core edge
on the west side (VDD) and 55.0 um on the east side (VSS), so the buffers
would have to move in by 70 to 80 um on each side. That would narrow the
south between the buffers by a sixth and move their grids,
and the decap cells would stand in a strip that holds no other cell. These
ends therefore stay without decap.

In run 23, before the rooms, the route stage placed 3,660 cells (3,599
``sg13g2_decap_8`` and 61 ``sg13g2_decap_4``), 128.8 pF in 46,153 um2, with
2.9 uW of leakage at the typical corner, and 45 of the 3,591 clock targets
found no room within 20 um. With the rooms, every strap end inside the core
holds its cell (144 of 232), and the clock drivers get theirs as before (88
of 4,140 without room on the release 3.0 netlist).
The route report (``route/reports/decap.txt``) counts the targets by kind and
names every strap end without decap with its reason: beyond the core edge,
its room taken by another cell, or no room left by the floorplan. ``make
check-decap`` reads that report and fails on any such end, so it fails on
the 88 outer ends for as long as the port buffers stand on the core edges.

Metal-only fixes
----------------

A fix after the base layers have gone to the mask shop is made in metal on
the released layout, with spare cells (*Spare cells*). Release 2.1 was one:
it changed ``irq[i]`` to IE and (IP or ERR) by taking eight spare cells of
release 2.0 and rerouting 32 nets on Via1 to Metal3. Its flow (the edit by
query, the routing of the touched nets alone in a scratch copy where every
other net is held, the splice into the released DEF, the mask report and a
sign-off configuration with a ``[frozen]`` table) stands at its build commit
and is described in run 24. Release 3.0 carries the new term in the RTL, so
that flow is no longer part of ``make signoff``. A later fix on release 3.0
starts from it.

Release 3.0
-----------

Release 3.0 is a full-layer respin of release 2.1 for the chip's next
tape-out. The function is release 2.1's and the chip places the block in the
same spot, so the outline (2,361.12 x 1,693.44 um), the pins and their order
stay those of release 2.1. The floorplan placed every pin from a list
written from release 2.1's abstract (``flow/pins.txt``, by
``scripts/pins_from_lef.py``), and ``make check-abstract`` held the new
abstract's pins and size to release 2.1's. Release 4.0 moves the same pins
to its taller outline (*Floorplan*). Every mask is new, so the release
takes up what a metal-only fix could not change. The table closes the list
that release 2.1 left for this release, item by item.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 3.0 (run 25)
   * - Interrupt term
     - a patch and eight spare cells, four dead ``and2`` gates and two
       Metal4 and Metal5 stubs (run 24)
     - ``irq[i]`` is IE and (IP or ERR) in ``reg_file``, with release 2.1's
       model and bench; every ``USED`` bit is 0, so the dead gates and stubs
       are gone
   * - Liberty of the flow
     - placement and the tree's repairs read the kit's cell Liberty
       (revision 0.1.4), sign-off and the views the platform's (0.1.3);
       fast ``core_clk`` hold 0.016 ns against 0.029 ns (run 19)
     - every stage reads and checks sign-off's Liberty, and the lists are
       held to what sign-off read (*Cell libraries*); the flow's timing is
       within 5 ps of sign-off's at register pins and pessimistic at the
       outputs
   * - SRAM clock leads
     - the nearest branch to a fixed 0.3 ns lead, 0.13 to 0.73 ns achieved
       (run 23)
     - a planned lead per clock pin from its read and write paths, built on
       a branch of its own, at most 0.077 ns from plan (*Floorplan*, clock
       trees)
   * - ``core_clk`` skew among registers, slow corner
     - 0.635 ns (0.403 ns in release 1.1)
     - 0.288 ns, after the late subtree behind port 0's OUT buffer gate was
       found and the SRAM taps moved off the gates' outputs
   * - Decap at SRAM strap ends
     - 114 of 232 targets filled (run 23)
     - a room at every strap end with a row in reach, 144 of 232; the 88
       outer ends of the port buffers lie beyond the core edge
       (*Decoupling capacitance*, listed as ``decap_strap_ends``)
   * - Global-route overflow after the tree
     - 26 tracks, with up to 1,000 let through by the route stage
     - 51 tracks, the route stage stops above 100 (*Routing* below, listed
       as ``route_overflow``)
   * - Spare placement and reach
     - groups spread by straight-line k-means, reach measured to group
       centres, 541.7 um for the free ``oai`` cells after the fix
     - groups placed by the path round the macros, the reach of every kind
       measured to the cells themselves, 389.6 um at worst against 510 um,
       and an antenna diode in every group (*Spare cells*)

Routing
~~~~~~~

Global routing after the tree is to end without overflow. On the respin's
floorplan it did not: over eleven trials of this release's netlists and
placements the overflow was 7 to 65 tracks, always a few gcells over by one
or two tracks, mostly at the north-west corner of the context store and at
the ends of the pin channel's crossing with the centre channel, and 51 on
the final layout. Channel mouths of 90 um, in place of 45 um, took the
figure from 98 to 7 on one netlist, and deeper mouths at the crossing (160
um, 48), a lower placement density (13 to 45), routability-driven placement
(18) and a soft blockage over the pocket between the cache's high half and
the context store (42 and 65) did not do better. The route stage therefore
stops above 100 tracks, about twice the final figure, so that a change which
brings back overflow of hundreds of tracks stops for a look at the
congestion map, and detailed routing, which must end without a violation,
clears the spread.

Release 4.0
-----------

Release 4.0 adds the memory self-test (*Memory self-test* above) and is a
full-layer respin. The table takes the release's list item by item, with
the figures of its sign-off run (run 27).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.0 (run 27)
   * - Plan and review
     - this plan's *Memory self-test* before the RTL, then one review of it
       (design review, P1 to P13), each finding fixed in the plan and the
       specification before the RTL took it up
   * - Function
     - ``u_mbist`` and ``u_mbist_link`` run March C- with a checkerboard and
       a solid background on all 13 ports through the BIST ports; start,
       result and the stream hold cross through ``sync_bits`` and are
       listed as crossings; MBIST_CTRL, MBIST_STATUS and MBIST_FAIL at
       0x0020 to 0x0028
   * - Bench
     - the self-test, its check runs with every group and read, each reset
       in mid-test with a start or access in the first cycle after, a
       test-mode reset in mid-packet and every reset released at both
       phases of ``lite_clk``, in the same twelve runs; three planted SRAM
       faults found with the port and word that they were planted at;
       release 3.0's bench passes unchanged on the new RTL
   * - Mutants and coverage
     - 26 of 30 and 17 of 20 caught; survivors 1, 5 and 93 proved unobservable again, 91 caught by a new test, 29, 31 and 106 listed (run 11), 103 listed as before; 99.2% of lines and 98.4% of branches over the whole RTL, the self-test included, with one exclusion of the link side's first failure, which only a faulty memory reaches
   * - Outline
     - seven rows taller, 2,361.12 x 1,719.90 um, starting utilization
       52.1% (52.9% on release 3.0's outline); pins on the same edges and
       in the same order
   * - BIST clocks and hold
     - every ``BIST_CLK`` on its ``CLK`` net with that pin's lead; leads
       within 0.057 ns of plan; ``BIST_EN`` 0.28 to 1.68 ns after
       the macro's falling edge at the slow corner; BIST input hold met by
       17 delay cells on 16 source nets, worst
       0.146 ns at the fast corner
   * - Timing
     - setup and hold met at every corner in both modes (worst setup
       0.019 ns, hold 0.067 ns), with the self-test's paths timed as
       functional paths at 120 and 125 MHz and no exception on them
   * - Power and IR drop while the self-test runs
     - 84.2 mW and 0.077% (VDD), 0.074% (VSS) in the core-side phase, 60.1 mW and 0.060%, 0.056% in the link-side phase, against 112 mW and 1%, so the macros are not staggered (``make selftest-power``)
   * - Flow against sign-off
     - within 1 ps at register pins but on the worst setup path, 6.8 ps
       pessimistic there because the flow's timer gives the SRAM's DOUT a
       slower transition (listed as ``compare_timing_macro_slew``)
   * - Release 3.0's own targets
     - ``core_clk`` skew 0.368 ns, spare reach 386.6 um, fresh
       spares with every ``USED`` bit 0, the Liberty check, 59
       tracks of overflow against the bound of 100, decap at 144 of 232 strap
       ends

Sizing
------

WALKERS sets the number of endpoints that can stream at once. It is chosen
among 4, 5 and 6 at the first synthesis, whichever places nearest the
planned 32,000 cells; fewer than four cannot carry the four streams.

Four walkers already synthesize to about 67,000 cells, so WALKERS is 4 and
the planned size is corrected to about 67,000 cells at synthesis and 80,000
placed. The difference lies in the data mover (about 34,500 cells against
9,000 planned). It holds 6,085 flops, 5,722 of them loaded under an enable
(run 16), 2,816 of them the staged beats' data, and the kit has no
flip-flop with an enable, so every staged bit costs a flop, an enable
multiplexer and a share of the read multiplexer, about 22,000 cells in all.
The cell area, 1.16 mm2, is close to the planned 1.0 mm2 because most of
the extra cells are small gates, so the outline moves little. Release 1.1
gates the clocks of the enabled groups (*Clock gating*), which removes the
enable multiplexers and brings synthesis to 44,232 cells and 0.95 mm2 in the
same outline. Release 2.0 adds 1,632 spare cells (0.02 mm2) and sizes a new
outline for the whole (*Floorplan*): 45,497 cells and 0.97 mm2 at synthesis,
which is 1,632 spare cells more than release 1.1 less 367 cells that
synthesis of the unchanged units gave fewer (synthesis output moves with any
change of the RTL). Release 2.1's RTL synthesizes to 45,567 cells, with 16
spare cells and ties fewer. Release 3.0 adds a diode and its tie to each
spare group and synthesizes to 45,506 cells (1,728 of them spare cells and
ties) and 0.97 mm2.

Verification
------------

The specification, a SystemVerilog reference model (``model/``) and two
Murphi models (*Protocol models*) came before the walker and cache RTL. The
self-checking testbench ``xhc_engine_tb`` is written from the interface
specification. The project's own scripts measure the TRB read latency on the
RTL and the final netlist, the starting utilization, the withdrawn macro's
absence, scan shift through every chain, and that no control output is
unknown after reset.
