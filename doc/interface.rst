Interface of the Zastrugi-XHC engine
====================================

The engine ``xhc_engine`` walks transfer rings in host memory and moves bulk
data between host memory and the two SuperSpeed ports of the controller.
Software describes each transfer with TRBs on a ring per endpoint and rings
a doorbell. The engine reads the TRBs, moves the data over its AXI4 manager
port and the link streams, and reports completions as event TRBs on four
event rings, each with its own interrupt line. This page gives everything
that is visible at the ports and registers, and is the reference for the
testbench.

All multi-byte values are little endian. Addresses are byte addresses.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``core_clk``
     - 120 MHz core clock. Every port except the AXI4-Lite and link ports is on it.
   * - ``lite_clk``
     - 60 MHz AXI4-Lite clock, derived from the same PLL. Its rising edge
       falls on every second rising edge of ``core_clk``.
   * - ``link_clk``
     - 125 MHz link clock of the PHY, asynchronous to both others.
   * - ``core_rst_n``
     - Core reset, active low. Also the reset (ARESETn) of the ``m_axi_`` interface.
   * - ``link_rst_n``
     - Link reset, active low.
   * - ``lite_rst_n``
     - Reset of the ``s_axil_`` interface, active low.
   * - ``bridge_rst_n``
     - Reset of the bridge pass-through, active low, synchronous to ``core_clk``.

``core_rst_n``, ``link_rst_n`` and ``lite_rst_n`` assert asynchronously and
are released through a two-stage synchronizer in their own domain. Each must
be held for at least four cycles of its clock, and logic behind it is out of
reset three cycles of its clock after the input rises.

``bridge_rst_n`` comes from the bridge's own reset register on ``core_clk``
and is timed as an input with the pass-through's budget. It is used without a
synchronizer, so the pass-through leaves reset at the same edge as the
bridge: a beat presented in the first cycle after release is taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Clock
   * - AXI4 manager
     - ``m_axi_aw{id[3:0],addr[63:0],len[7:0],size[2:0],burst[1:0],valid,ready}``,
       ``m_axi_w{data[127:0],strb[15:0],last,valid,ready}``,
       ``m_axi_b{id[3:0],resp[1:0],valid,ready}``,
       ``m_axi_ar{id[3:0],addr[63:0],len[7:0],size[2:0],burst[1:0],valid,ready}``,
       ``m_axi_r{id[3:0],data[127:0],resp[1:0],last,valid,ready}``
     - ``core_clk``
   * - AXI4-Lite subordinate
     - ``s_axil_aw{addr[15:0],valid,ready}``, ``s_axil_w{data[31:0],strb[3:0],valid,ready}``,
       ``s_axil_b{resp[1:0],valid,ready}``, ``s_axil_ar{addr[15:0],valid,ready}``,
       ``s_axil_r{data[31:0],resp[1:0],valid,ready}``
     - ``lite_clk``
   * - Interrupts
     - ``irq[3:0]``, one level output for each interrupter
     - ``core_clk``
   * - Link stream, USB IN (link to engine)
     - ``usb0_in_{valid,ready,data[31:0],last,desc[31:0]}``, and ``usb1_in_`` alike
     - ``link_clk``
   * - Link stream, USB OUT (engine to link)
     - ``usb0_out_{valid,ready,data[31:0],last,desc[31:0]}``, and ``usb1_out_`` alike
     - ``link_clk``
   * - Bridge pass-through, west side
     - inputs ``bridge_w_{wr,rd}_{data[63:0],strb[7:0],tag[7:0],valid,last,error}``,
       outputs ``bridge_w_{wr,rd}_credit``
     - ``core_clk``
   * - Bridge pass-through, east side
     - outputs ``bridge_e_{wr,rd}_{data[63:0],strb[7:0],tag[7:0],valid,last,error}``,
       inputs ``bridge_e_{wr,rd}_credit``
     - ``core_clk``
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - all

In functional use ``test_mode`` and ``scan_en`` are 0. Every port that the
engine drives is a register output, apart from ``irq`` which is also
registered.

Link streams
------------

Each stream carries packets as beats of one 32-bit word. A beat moves on a
rising edge of ``link_clk`` with ``valid`` and ``ready`` both high. The last
beat of a packet has ``last`` high. ``desc`` describes the whole packet:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - Length in bytes, 0 to 1024
   * - 11
     - Request flag (``usbN_out_`` only): the packet is an IN request, not data
   * - 17:12
     - Endpoint number, 0 to 63
   * - 31:18
     - Zero

A packet of L bytes has max(1, ceil(L/4)) beats. Byte k of the packet is in
beat k/4, bits 8(k mod 4)+7 to 8(k mod 4). Bytes beyond L in the last beat
are don't-care; a zero-length packet is one beat whose data is don't-care.

On ``usbN_out_`` the engine holds ``desc`` constant over every beat of a
packet. An OUT data packet carries data for an OUT endpoint. A packet that
would carry data of a read that the fabric answered with an error is never
sent, nor is any later packet of its TRB (see Operation). An IN request
(request flag set) is one beat that asks the link for one packet of at most
``length`` bytes from that IN endpoint. The link answers requests of one port
in the order in which they were sent, with one packet each on ``usbN_in_``.

On ``usbN_out_``, once ``valid`` is high it stays high with the same beat
until ``ready`` takes it, and only ``link_rst_n`` withdraws it. A packet that
has started on ``usbN_out_`` is always finished, up to its last beat, unless
``link_rst_n`` is asserted.

On ``usbN_in_`` the engine samples ``desc`` on the last beat only. The link
may hold ``valid`` low between beats. ``usbN_in_ready`` is low only while the
port's IN buffer is full (512 words or four packets), in a reset and during
a self-test. The buffer drains as its answers are written to memory, except
that an answer for a parked endpoint waits at its head (see Operation).

An answer shorter than its request is a short packet. An answer longer than
its request has its extra bytes dropped and counts as the requested length.
A packet for an endpoint that no walker holds and that is not parked, or
that has no request outstanding, is dropped, whatever RUN. Only an answer for
a parked endpoint waits (see Operation).

AXI4 manager
------------

Every burst is INCR with ``size`` 4 (16 bytes a beat) and lies within one
aligned 64-byte line, so ``len`` is 0 to 3. Write bursts use ``strb`` for
partial lines. The engine issues a write burst only when all its beats are
staged, and sends W beats in the order of the AW handshakes, without gaps.
Read data of different IDs may interleave. ``bready`` is always high.
``rready`` is low in a cycle only when a data read's staging has no room for
the next beat. A staging passes on one beat every four cycles whatever the
links do, apart from a few cycles in which IN requests enter the buffer
between two packets, so ``rready`` is never low for more than twelve cycles
in a row, and a TRB fetch or segment table beat waits behind data beats only
that long. Once raised, ``awvalid``, ``wvalid`` and ``arvalid``
stay high with their payload until the handshake, whatever the link and
AXI4-Lite resets do.

.. list-table::
   :header-rows: 1

   * - ID
     - Use
   * - 0
     - TRB fetch, 64-byte line (``len`` 3)
   * - 1
     - Event ring: segment table read (one beat), event TRB write (one beat)
   * - 2, 3
     - Data read for port 0, port 1 (OUT endpoints)
   * - 4, 5
     - Data write for port 0, port 1 (IN endpoints)

A response other than OKAY on a data read or write ends the transfer with a
transaction error. On a TRB fetch it is a TRB error. On an event write it
sets the interrupter's error bit (ERR) and the event is lost. On a segment
table read it sets ERR and the ring holds its events until it is restarted
(see Event rings and interrupters).

Host memory is reached through the PCIe upstream, where a read takes 0.5 to
1 us. The engine is sized for a fabric read latency of 1 us, 120 ``core_clk``
cycles from the AR handshake to the first R beat, then one beat a cycle while
``rready`` is high. A data read is issued only when the port's OUT buffer is
out of reset and has room for all its words and, for the read that holds a
packet's last byte, for one of the buffer's four descriptors. The room
counts what reads in flight, IN requests and zero-length packets have
reserved, so the data in flight for a port is bounded by the 2 KB buffer and
the seven words that its link side reads ahead (2,076 bytes), and not by the
staging, and the staging drains whatever the port's link does. A
port's data reads are issued no faster than its staging passes words on,
one word a cycle, with at most one 64-byte line in hand. The testbench memory answers reads at 120 cycles, and
writes with a B response 8 cycles after the last W beat. The parking run
holds one write response back, so that a walker reaches the parking wait
with a write of its data unanswered and parks only once it returns.

Registers
---------

The AXI4-Lite port decodes a 16-bit byte address. Accesses are 32 bits; a
write with ``strb`` other than 4'hF is ignored and answered OKAY. An access
to an address not listed reads 0 and writes are ignored, answered OKAY. Every
response is OKAY, apart from an access that a core reset cuts (see Resets),
which is answered SLVERR with read data 0. A register write takes effect at
the first rising edge of ``core_clk`` after the edge of its W handshake.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
   * - 0x0000
     - CTRL
     - [0] RUN, read/write, reset 0
   * - 0x0004
     - STATUS
     - [0] HALTED: RUN is 0 and no walker holds an endpoint. With RUN at 0 it
       reads 0 while a walker ends a parked TRB after a link reset. [1] LINK_RESET:
       ``link_rst_n`` is low, as seen on ``core_clk`` through a two-stage
       synchronizer, whether or not ``link_clk`` runs. [7:4] RING_FULL, one
       bit for each interrupter: ring i holds its number of slots less one
       events, whether or not an event waits. [11:8] RING_ERROR, a copy of
       each interrupter's IMAN.ERR. Read only
   * - 0x0008
     - CONFIG
     - [3:0] number of walkers, [7:4] interrupters (4), [15:8] endpoints (64). Read only
   * - 0x0010
     - CTX_INDEX
     - [1:0] context word, [7:2] endpoint. Read/write
   * - 0x0014
     - CTX_CMD
     - Write 1: write CTX_DATA to the context word. Write 2: read the context
       word into CTX_DATA. Reads [0] BUSY, set until the command is done
   * - 0x0018, 0x001C
     - CTX_DATA_LO, CTX_DATA_HI
     - The 64-bit context word. Read/write
   * - 0x0020
     - MBIST_CTRL
     - Write [0] START to start the memory self-test, with [1] CHECK for a
       check run, [3:2] GROUP and [4] READ selecting the check (see *Memory
       self-test*). Reads 0
   * - 0x0024
     - MBIST_STATUS
     - [0] BUSY, [1] DONE, [2] REFUSED, [3] ABORTED, [4] CHECK, [5] PARKED,
       [6] NOT_EMPTY, [28:16] PASS, bit 16 + n for port n. Read only, reset 0
   * - 0x0028
     - MBIST_FAIL
     - [3:0] port and [24:16] word of the first failure, [31] VALID. Read
       only, reset 0
   * - 0x1000 + 4 n
     - DOORBELL n, n = 0 to 63
     - Any write rings endpoint n. Reads 0
   * - 0x2000 + 0x20 i
     - IMAN i, i = 0 to 3
     - [0] IP, write 1 to clear. [1] IE, read/write. [2] ERR, set by an error
       response on the interrupter's segment table read or event write, write 1
       to clear. ``irq[i]`` is IE and (IP or ERR). All reset to 0
   * - 0x2004 + 0x20 i
     - IMOD i
     - [15:0] moderation interval in units of 32 ``core_clk`` cycles, 0 for none
   * - 0x2008 + 0x20 i
     - ERSTSZ i
     - [15:0] number of segment table entries (at least 1)
   * - 0x2010, 0x2014 + 0x20 i
     - ERSTBA i, low and high
     - Segment table base, 64-byte aligned (bits 5:0 read 0). Writing the high
       word starts the event ring
   * - 0x2018, 0x201C + 0x20 i
     - ERDP i, low and high
     - Event ring dequeue pointer, 16-byte aligned (bits 3:0 read 0). Written
       by software as it consumes events; the high word is written first

A context command started while BUSY is set is ignored, as are writes to
CTX_INDEX and CTX_DATA and CTX_CMD values other than 1 and 2. Software polls
BUSY before reading CTX_DATA. Address bits 1:0 are ignored. Bits outside a
register's listed fields read 0 and ignore writes.

A write is handed to the core at the ``lite_clk`` edge of its W handshake.
A ``lite_rst_n`` that asserts after that edge leaves the write to take
effect, without a response. One that asserts before it drops the write, and
one that meets the edge either drops it or lets it take effect whole.

Data structures in memory
-------------------------

Endpoint context (four 64-bit words for each endpoint, held in the engine and
reached only through the context window):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - 0
     - [63:4] TR dequeue pointer, [0] DCS (dequeue cycle state)
   * - 1
     - [1:0] state (0 disabled, 1 running, 2 halted, 3 error), [2] direction
       (1 IN, 0 OUT), [3] port, [5:4] interrupter
   * - 2
     - Free for software; the engine never writes it
   * - 3
     - Progress inside the current IN TRB, written by the engine only when it
       parks the endpoint: [0] valid (written as 1), [3:1] requests
       outstanding (0 to 4), [4] a short answer was taken, [5] a write
       response was not OKAY, [24:8] bytes answered and written so far,
       [48:32] bytes not yet requested. Other bits are written 0. The engine
       reads it only for an endpoint that was parked when a walker took it

TRB (16 bytes): bits 63:0 are the data buffer pointer (a link TRB's
next-segment pointer, 16-byte aligned), bits 80:64 the transfer length in
bytes, bits 127:96 the control word: [0] cycle, [1] toggle cycle (link TRB
only), [2] ISP (interrupt on short packet), [4] CH (chain), [5] IOC, [15:10]
type (1 Normal, 6 Link). Other bits are ignored.

Event TRB (written by the engine, 16 bytes): bits 63:0 the address of the TRB
that it reports, bits 87:64 the residual length in bytes, bits 95:88 the
completion code, bits 127:96 the control word: [0] cycle, [15:10] type 32
(transfer event), [21:16] endpoint. The other bits are 0.

Segment table entry (16 bytes): bits 63:6 the segment base, 64-byte aligned,
bits 79:64 the segment size in TRBs (at least 4).

Completion codes: 1 success, 4 transaction error, 5 TRB error, 13 short packet.

Operation
---------

A doorbell marks its endpoint pending. While RUN is 1, the doorbell arbiter
hands pending endpoints that no walker holds to free walkers, taking
endpoints in round-robin order from the one after the last assigned
(endpoint 0 first after a core reset). While RUN is 0 it hands out only
parked endpoints whose answers a link reset has lost, so that their TRBs end
(see Resets). A walker that takes an endpoint clears its pending bit and
reads context words 0 and 1. If the state is not running, it releases the endpoint at once and
the doorbell has no other effect.

The walker then processes TRBs from the dequeue pointer. A TRB whose cycle
bit differs from DCS ends the walk: the ring is empty. A link TRB moves the
dequeue pointer to its pointer and, if its toggle bit is set, inverts DCS; it
produces no event. A Normal TRB is moved (below) and the dequeue pointer
passes it when its data are done. An OUT TRB's data are done once its last
packet is in the port's OUT buffer. Its event can therefore come before the
link has taken the packet, packets already in the buffer are still sent
after a halt, and a link reset can lose packets of a TRB already reported.
Any other type is a TRB error.

Transfers use the direction and port of context word 1. An OUT TRB of length
L sends ceil(L/1024) data packets of 1024 bytes, the last one shorter, or
one zero-length packet when L is 0. If the fabric answers a data read of an
OUT TRB with an error, the packet whose read the failed beat answered and
every later packet of the TRB are not sent, and the TRB ends with a
transaction error. A beat that holds a packet boundary is read once for each
of the two packets. Data reads already issued for it complete and their data
are dropped. An IN TRB of length L sends IN requests
of min(1024, remaining) bytes, at most four outstanding for each walker, and
writes each answer's bytes to memory in order from the TRB's buffer pointer.
An IN TRB of length 0 completes at once. A TD is a run of Normal TRBs whose
last has CH clear. A link TRB's CH bit is ignored. Packets never span two
TRBs, so software should end every TRB but the last of a TD on a multiple of
1024 bytes.

Completion of a Normal TRB:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Event
     - What follows
   * - All bytes moved
     - Success, residual 0, if IOC is set
     - Next TRB
   * - IN answer shorter than requested
     - Short packet with the residual (length less bytes moved), if ISP or IOC is set
     - The rest of the TD is skipped: the dequeue pointer passes every TRB up to and including the first with CH clear
   * - Error response on the data, or a link reset during the TRB
     - Transaction error with the residual, always. Bytes moved include
       those of a data write whose response was not OKAY. For an OUT TRB
       whose data read failed, they are the bytes of the packets sent before
       the first packet whose read failed
     - Endpoint state becomes halted, the dequeue pointer stays on this TRB, the walker releases it

A TRB error (a TRB of another type, or an error response on its fetch) always
writes an event with code 5 and residual 0 for that TRB, sets the endpoint
state to error and releases the endpoint with the dequeue pointer on it.
A walker may fetch up to four 64-byte lines past the line that holds a
segment's last TRB, and it ignores an error response on a line that it does
not use.

An event for a TRB is written only after every write response of that TRB's
data has returned. Events of one endpoint appear in TRB order.

A walker writes context word 0 (and word 1 on a halt or error) back when it
releases its endpoint. Before it releases at the end of a TD, the walker
follows a handed-over link TRB that comes next, so the dequeue pointer
written back rests on a link TRB only when that link was not yet handed
over. It releases at an empty ring, after a halt or error, and at the end
of a TD when some endpoint is pending and no walker is free. In the last
case the endpoint is marked pending again. RUN cleared stops assignment,
apart from that of lost parked endpoints, once the CTRL write is answered. From then on no walker starts a new TD.
Each finishes the TD it is in and releases with the endpoint marked pending
again, so its ring resumes when RUN is set, without a doorbell. An event of
an earlier TD may still be written after the answer, because it waits for
its data's write responses.

An IN TRB waits on the device, which may hold its data back until another
endpoint has moved (a command on an OUT ring, for example). So a walker that
holds an IN endpoint with requests outstanding parks its endpoint when
another endpoint is pending, no walker is free, and for 512 ``core_clk``
cycles the walker has taken no answer while its port's link has taken no
word from the OUT buffer and given none to the IN buffer. A walker whose
answers only queue behind other traffic on its port therefore keeps its
endpoint. It sends no further requests, waits until the answers it has
taken are written and their write responses have returned, then writes
context word 0 (still on the current TRB) and its progress in that TRB to
word 3, and releases the endpoint, which is then parked. The answers to its
outstanding requests still come, in request order. When one reaches the head
of its port's IN buffer, the endpoint is marked pending and the answer waits there
until a walker takes the endpoint. That walker resumes the TRB from word 3
and takes the answer as if the endpoint had never been released. Word 3 is
trusted only for a parked endpoint, because context memory keeps its
contents over a core reset. While RUN is 0 such an answer waits at the head,
and the port's other IN answers wait behind it. While RUN is 0 a walker
parks after the same wait whether or not another endpoint is pending or
another walker is free, so that every walker can release and HALTED is
reached, at most 64 cycles after the wait ends.

Software hands over a TD whole: every TRB of a TD is written before the
doorbell that follows it. Software hands a link TRB over again, for the next
lap of its ring, only once the TRB after it has been consumed (its event has
been seen, or context word 0 has moved past it); otherwise a walker's
written-back dequeue pointer can rest on its stale copy of the link. A
walker that meets an empty ring while it skips the rest of a TD after a short packet releases the endpoint and does not
finish the skip later.

Event rings and interrupters
----------------------------

Each interrupter i has its own event ring, described by its segment table.
Writing ERSTBA high (re)starts the ring: the writer reads entry 0, sets the
enqueue pointer to that segment's base and its cycle state to 1. At the end
of a segment it reads the next entry; after the last entry it goes back to
entry 0 and inverts its cycle state. An event goes to the interrupter that
context word 1 names.

The ring is full when the next enqueue position equals ERDP, so a ring
holds at most its number of slots less one events. A full ring stalls its
events (and the walkers that post to them) and sets RING_FULL until software
writes ERDP. Events of other interrupters go on. The ERDP high word takes
effect when the low word is written, so the writer never compares against
half an update.

A ring that was never started, or whose segment table read failed, holds its
events until ERSTBA high is written. The writer has one event write in
flight at a time, so a failed event write loses the event and the next event
takes its slot. An event already accepted when the ring is
restarted goes to the old ring, then the restart takes place. ERSTBA and
ERSTSZ are read at each segment table read. A restart writes ERSTBA high
before ERDP, so that events stalled on a full ring go to the new ring.

After an event is written, the interrupter has an event pending. Its
moderation counter counts down by one every 32 ``core_clk`` cycles while not
zero. When an event is pending and the counter is zero, IP is set, the
pending mark is cleared and the counter is loaded with IMOD. With the
counter at zero, IP is set at the fourth rising edge of ``core_clk`` after
the edge at which the event write's response is taken (``bvalid`` and
``bready`` high), and ``irq`` rises at the fifth if IE is 1. The counter is
loaded one cycle before IP is set, and the 32-cycle count restarts at each
load, so a pending event sets IP again exactly 32 x IMOD + 1 cycles after
the last time. IMOD is read at each load, and a restart of the ring changes neither IP nor the counter.

``irq[i]`` is IE and (IP or ERR) of interrupter i, from a register, so an
error on a ring raises its interrupt even when no event can be written. ERR
is set at the second rising edge of ``core_clk`` after the error response is
taken (``bvalid`` and ``bready`` high for an event write, ``rvalid`` and
``rready`` for a segment table read), and ``irq`` rises at the third edge if
IE is 1. ERR does not wait for the moderation counter, and an error changes
neither the counter nor IP. ``irq`` follows the register bits one cycle
later. A write to IMAN takes effect at the first ``core_clk`` edge after its
W handshake (see Registers), so ``irq`` falls at the second edge after the W
handshake of a write that clears ERR (write 1) or IE, unless IP still holds
it high. With IE at 0, ERR is still set and read, and ``irq`` rises at the
second edge after the W handshake of the write that sets IE.

For example, a segment table read of interrupter 2 that returns SLVERR with
IE at 1 raises ``irq[2]`` three cycles after its R beat. The ring holds its
events, so IP stays 0, and ``irq[2]`` stays high until software writes IMAN 2
with ERR at 1 (clearing it) or IE at 0. Software that waits for interrupts
therefore reads IMAN on each interrupt, and clears ERR and restarts the ring
when ERR is set.

Memory self-test
----------------

The engine tests its nine SRAM macros with March C-, on every port, with a
checkerboard and then a solid data background. Software starts the test by
writing MBIST_CTRL with START at 1, polls MBIST_STATUS until BUSY is 0 and
DONE is 1, and reads a PASS bit for each of the thirteen ports. A port
passes when every read of the test returned the value written.

.. list-table::
   :header-rows: 1

   * - Port
     - Memory
   * - 0, 1
     - TRB cache bank 0, low and high half
   * - 2, 3
     - TRB cache bank 1, low and high half
   * - 4
     - Context store
   * - 5, 6, 7, 8
     - Core side of port 0's IN and OUT buffers, then port 1's IN and OUT buffers
   * - 9, 10, 11, 12
     - Link side of the same four buffers, in the same order

A start is taken only when all of these hold at the ``core_clk`` edge at
which the write takes effect: BUSY is 0, HALTED is 1, PARKED is 0 (no
endpoint is parked), LINK_RESET is 0, CTX_CMD's BUSY is 0, and NOT_EMPTY
is 0 (the core side of every packet buffer is out of reset, every OUT
buffer's words have all been taken by the link and no IN packet waits in an
IN buffer). PARKED and NOT_EMPTY show the present state at every read. A
taken start sets BUSY and clears DONE, REFUSED, ABORTED, PASS and
MBIST_FAIL, and sets CHECK to the written CHECK bit. A start that is not
taken sets REFUSED and changes nothing else. A write to MBIST_CTRL with
START at 0 does nothing.

An endpoint stays parked until its device answers, so an IN device that
has nothing to send keeps a start from being taken. A link reset ends every
parked TRB with a transaction error (see *Resets*), so software that needs
the test then resets the link first, with RUN at 0, and waits until PARKED
reads 0 and HALTED reads 1 before it writes START.

BUSY lasts 10,240 ``core_clk`` cycles for the core-side ports (0 to 8,
tested together), then 10,240 ``link_clk`` cycles for the link-side ports
(9 to 12), and between 8 and 40 ``core_clk`` cycles more for the crossings
between the two clocks. That is about 168 us in all. When BUSY falls, DONE
is 1 and PASS holds the result.

MBIST_FAIL holds the first failure: the port and word address of the
earliest read that returned a wrong value, and of the lowest port number
among ports that failed on the same read. The word is the port's own word
address, 0 to 255 for ports 0 to 4 and 0 to 511 for the others. The core-side ports are tested
before the link-side ports, so a core-side failure is always the one shown.
MBIST_FAIL is final once DONE is 1. While BUSY is 1 it may already show a
core-side failure.

A check run (START and CHECK at 1) runs the same test but expects one
group of bits of word 0 of every port to be inverted at one read. GROUP
selects bit 0 (0), the other even bits (1) or the odd bits (2), and READ
selects the first read of word 0 in the first background's second element
(0, which reads 0) or third element (1, which reads 1). GROUP 3 acts as
GROUP 0. Every PASS bit is then 0 on a healthy engine, and MBIST_FAIL
shows port 0, word 0, with VALID set. Software uses it to see that the
self-test can fail. The six settings of GROUP and READ together make every
part of each port's comparison report a mismatch once.

While BUSY is 1:

- A write to CTRL is ignored, so RUN stays 0 and HALTED stays 1.
- A doorbell marks its endpoint pending, as with RUN at 0, and it is served
  once RUN is set after the test.
- A context command (CTX_CMD) is ignored.
- Each link stream stops at its next packet boundary after BUSY rises, and
  a stream that is between packets within six ``link_clk`` cycles. A
  packet that has started on ``usbN_out_`` or ``usbN_in_`` is finished
  first, then ``usbN_out_valid`` and ``usbN_in_ready`` stay low until
  BUSY has fallen. They return at most six ``link_clk`` cycles after BUSY
  falls. An IN answer that the link has ready therefore waits, with ready
  low, for the length of the test. The core-side ports are tested only
  once both streams of both ports have stopped.
- Registers read as usual.

After a test that ran to its end (DONE at 1), every word of every macro is
0. Every context word of every endpoint therefore reads 0, so software writes
the contexts of its endpoints again before it sets RUN. The TRB cache holds
no TRB that a walker will use, since a walker fetches its TRBs from memory
when it is assigned an endpoint. The packet buffers hold no packet, except
an IN packet that the link finished after BUSY rose. That packet's words
were overwritten by the test. No walker holds or has parked its endpoint,
so it is dropped like any such packet once the streams return.

Resets in mid-test:

- ``core_rst_n`` stops the test. The three self-test registers read 0 after
  the reset. The link streams are released within six ``link_clk`` cycles
  of the link side seeing the request fall (at most three ``link_clk``
  cycles after the assertion). The macros' contents are undefined, so the
  contexts must be written again. The OUT buffers' core sides leave reset
  only after their link sides have cleared (see *Resets*), so NOT_EMPTY
  reads 1 for a few cycles after the core is out of reset. A start while
  NOT_EMPTY reads 1 is refused (REFUSED), and the earliest start that the
  AXI4-Lite port can take after the reset may meet either outcome. A start
  once NOT_EMPTY reads 0 is taken and runs to its end.
- ``link_rst_n`` stops the test. BUSY falls at most eight ``core_clk``
  cycles after the assertion, with ABORTED at 1, DONE at 0 and every PASS
  bit 0. MBIST_FAIL keeps a core-side failure already found. The macros'
  contents are undefined. LINK_RESET falls at the second ``core_clk``
  edge after ``link_rst_n`` rises, so a start that takes effect at the
  first or second edge after the rise is not taken (REFUSED). The packet
  buffers' core sides come out of their own reset later, so a start is
  taken, and runs to its end, once LINK_RESET and NOT_EMPTY both read 0.
- ``lite_rst_n`` does not touch the test. The first access that the
  AXI4-Lite port accepts after the reset reads the test's registers as the
  test left them.
- A link reset before the link side has answered, or while the link side's
  March runs, stops the test in the same way. If the link side does not
  answer within 512 ``core_clk`` cycles, for example because ``link_clk``
  has stopped, the test ends as if aborted. A ``link_clk`` that stops
  during the link side's March without a link reset leaves BUSY at 1 until
  a core or link reset.

In test mode (``test_mode`` at 1) the macros are on their functional inputs
and the self-test has no effect on them, so PASS and MBIST_FAIL of a test
run in test mode have no meaning. ``test_mode`` rises and falls only
while ``core_rst_n`` and ``link_rst_n`` are held, as at the start and end of
scan test, so a self-test is never in progress when it changes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two walkers read the same TRB cache bank in one cycle
     - Served one after the other in round-robin order; both get correct data
   * - A fill and a read on one bank in one cycle
     - The fill goes first; the read follows. A read to the other bank goes ahead at once
   * - A doorbell for an endpoint that a walker holds
     - The endpoint is marked pending and is assigned again after its release,
       so a TRB written before the doorbell is always seen
   * - Software writes a TRB that the TRB cache holds
     - A TRB handed to the engine (cycle bit equal to DCS) must not be changed.
       A TRB that was not yet handed over is read again from memory after the next doorbell
   * - Event ring full
     - Events stall in order, no event is lost, the other rings go on
   * - Context window write against a walker's write-back
     - Served in the order in which they reach the context store; the later
       one is kept. Software writes words 0 and 1 only while the endpoint is
       not running, or while HALTED is set and PARKED is 0
   * - An error response and a write of 1 to ERR that would set and clear ERR at the same ``core_clk`` edge
     - The error wins and ERR stays 1. The same holds for IP and a new interrupt
   * - ERSTBA high written while that interrupter's segment table read is in flight
     - The read's response is taken first, and an error on it sets ERR. Then
       the restart takes place and reads entry 0 again
   * - Two walkers post events to one interrupter in one cycle
     - Written one after the other in round-robin order; order between walkers is free
   * - OUT packets of two walkers on one port
     - Interleaved packet by packet; order between walkers is free
   * - A doorbell while RUN is 0
     - The endpoint is marked pending and is served once RUN is set

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Every core register, the walkers, the mover and the event rings restart;
       RUN is 0 and no endpoint is parked. The AXI4 interface is reset with it,
       so the fabric drops its transactions too. Context memory keeps its
       contents. The packet buffers are cleared. ``usbN_in_ready`` is low until
       the core is out of reset, and the rest of a packet that the reset cut is
       then taken and dropped up to its last beat. A packet already queued can still
       start on ``usbN_out_`` at the first three ``link_clk`` edges after the
       assertion, and a packet once started is finished with its own data. No
       packet starts later until the core is out of reset. The AXI4-Lite port takes no new access; an
       access that it had taken and that the core did not complete is answered
       SLVERR, and a response already raised stays until its handshake. IP,
       IE and ERR are cleared and ``irq`` goes low as the reset asserts.
       The pass-through goes on
   * - ``link_rst_n``
     - All four packet buffers are cleared and packets in them are lost. Every
       TRB in progress, held or parked, ends with a transaction error, and its
       endpoint is halted. This holds with RUN at 0 too: a walker takes each
       parked endpoint in turn to write its event, so PARKED falls once the
       last is taken, and HALTED reads 0 until that walker has released it.
       The events need their event rings running. With four endpoints
       parked, PARKED reads 0 within 2,000 ``core_clk`` cycles after
       ``link_rst_n`` rises. Bursts already issued on ``m_axi_`` complete: the W
       beats of a write are sent, and the R beats of a read are taken and
       dropped. Core registers keep their values, so the reset itself clears
       none of IP, IE and ERR, and ``irq`` stays as they make it. The events of
       the ended TRBs set IP as any event does. The link streams hold
       ``ready`` and ``valid`` low until both domains are out of reset
   * - ``lite_rst_n``
     - The AXI4-Lite front end drops the access in progress without a
       response; register contents are kept, and the reset itself changes
       neither IP, IE, ERR nor ``irq``
   * - ``bridge_rst_n``
     - At each ``core_clk`` edge with ``bridge_rst_n`` low the pass-through
       clears its valid and credit bits. Data bits are not reset and go on
       passing their inputs. The
       interrupters are not affected

No port accepts a transfer while logic behind it is in reset, including the
synchronizer's three cycles after release. A port still finishes what it had
started: a response on ``s_axil_``, a burst on ``m_axi_`` during a link reset
and a packet on ``usbN_out_`` during a core reset. Only a port's own reset
withdraws its valid signals, which is ``core_rst_n`` for ``m_axi_``,
``lite_rst_n`` for ``s_axil_`` and ``link_rst_n`` for the link streams.

With ``test_mode`` at 1 the reset synchronizers are bypassed: logic enters
and leaves reset with its reset input, without the synchronizer's cycles, so
a port can accept a transfer in the first cycle after its reset input
rises. ``scan_en`` at 1 opens every clock gate and shifts the scan chains.

Bridge pass-through
-------------------

Every ``bridge_w_`` input appears on the ``bridge_e_`` output of the same name
exactly two ``core_clk`` cycles later. Each ``bridge_e_*_credit`` input
appears on ``bridge_w_*_credit`` two cycles later. After ``bridge_rst_n`` the
valid and credit outputs are 0 until new values pass. A beat or credit
presented in the first cycle after ``bridge_rst_n`` rises passes like any
other, two cycles later.

Rates and latency
-----------------

A packet buffer passes one word a cycle on each side, and the mover one
128-bit beat a cycle in each direction, so both ports can carry bulk IN and
OUT at 400 MB/s each at once. The rate is claimed for bulk rings of 64 KB
TRBs, at the fabric read latency of 1 us, with the link answering each IN
request at once and never stalling. A link that stalls on one port does
not slow the other while a walker is free for each TD of the other port.
Such a TD of L bytes completes within L / 400 MB/s plus one read latency
(two for OUT) and 200 ``core_clk`` cycles. A walker that holds an OUT
endpoint of the stalled port keeps it until that link takes its data,
because only IN TRBs park.
Every IN TRB ends with a gap of about one request round trip, because its
last answer and write responses must return before the next TRB starts, so
rings of small TRBs move less. A TRB read reaches its walker at most five
``core_clk`` cycles after the walker's request, without contention.
