Units of the engine
===================

This page gives the handshakes between the units of ``xhc_engine``. The
top-level file ``rtl/xhc_engine.sv`` connects them and is the reference for
names and widths; what is visible at the ports is in the interface
specification. Every unit is on ``core_clk`` unless stated. Every
valid/ready pair moves one item on a rising edge with both high; a valid,
once raised, holds its item until taken. "Pulse" means high for one cycle,
with no ready. Arrays indexed by walker are packed, ``[WALKERS-1:0][...]``.

Walkers and the doorbell arbiter
--------------------------------

``doorbell_valid``/``doorbell_endpoint`` (pulse from the register file) sets
the endpoint's pending bit. ``walker_free[w]`` is high while walker w holds
nothing and can take an assignment. The arbiter raises ``assign_valid[w]``
(pulse, one walker a cycle) with ``assign_endpoint`` for a pending endpoint
that no walker holds, in round-robin order over endpoints, while ``run`` is
high, and while ``run`` is low only for one that a link reset has lost while
parked; it clears the pending bit and marks the endpoint held. The walker
drops ``walker_free`` in the next cycle. ``release_valid[w]`` (pulse) with
``release_endpoint[w]`` and ``release_again[w]`` clears the held mark and, if
``release_again``, sets the pending bit again. ``others_waiting`` is high
while ``run`` is low, and while some pending endpoint is not held and no
walker is free. With ``release_park`` the release also marks the endpoint
parked; the 64-bit ``parked`` register goes to the mover, and an assignment
carries ``assign_parked`` and ``assign_lost`` (a link reset came while the
endpoint was parked). ``walkers_busy`` is high from the edge of an
assignment while any walker holds an endpoint.

Context store
-------------

``index`` is ``{endpoint[5:0], word[1:0]}``. A request (valid/ready) reads
or writes one 64-bit word. A read answers with ``rsp_valid`` (pulse) and the
data a fixed number of cycles later, in request order for each requester.
``walker_rsp_data`` is shared; ``walker_rsp_valid[w]`` says whose it is.
Requesters are served round-robin, the window among them.

TRB fetch, fill and read
------------------------

A cache index is ``{line[6:0], entry[1:0]}``: a line holds the four TRBs of
one 64-byte block of memory. Bank is ``line[0]``. Each walker owns its own
set of lines and chooses which of them a fetch fills.

``fetch_valid[w]``/``fetch_ready[w]`` with ``fetch_addr[w]`` (address bits
63:6) and ``fetch_line[w]`` asks the AXI manager to read that block (ID 0,
four beats). The manager writes each beat into the cache as ``fill_valid``
(always accepted) with ``fill_index``, ``fill_data``, ``fill_walker``, and
on the fourth beat ``fill_last`` and ``fill_error`` (any beat of the burst had
a response other than OKAY). After the last fill write the cache pulses
``fetch_done[w]`` (with ``fetch_error[w]``); a read that the walker requests
in any later cycle returns the filled data. A walker has at most two fetches
outstanding.

``trb_rd_valid[w]``/``trb_rd_ready[w]`` with ``trb_rd_index[w]`` reads one
TRB; ``trb_rsp_valid[w]`` (pulse) returns it on ``trb_rsp_data[w]`` at most
five cycles after the request cycle when nothing else contends, in request
order. A fill has priority over reads on its bank.

Mover channels
--------------

Walker w is mover channel w. ``move_valid``/``move_ready`` hands over one
TRB: ``move_in`` (1 for IN: link to memory), ``move_port``, ``move_endpoint``,
``move_addr`` (byte address, any alignment) and ``move_length`` (bytes, 0 to
131071). A channel has one command at a time. ``move_done`` (pulse) ends it
with ``move_done_length`` (bytes moved), ``move_done_short`` (an IN answer was
shorter than its request) and ``move_done_error`` (an error response, or
``link_up`` low during the command). For IN, ``move_done`` comes only after
every write response of the command has returned.

The mover splits OUT data into packets of at most 1024 bytes, and sends IN
requests of min(1024, remaining) bytes, at most four outstanding for each
channel. A channel counts the cycles in which it has a request open, takes
no answer and its port is idle: the port is active in the cycle after the
OUT buffer's synchronized read pointer moved, the IN buffer's synchronized
word count moved or the IN buffer's core side gave a word. After 512, with ``others_waiting`` high, the walker raises
``move_park``. The channel then sends no more requests, waits until the
answers already taken are written and their write responses are back, and
ends with ``move_done_parked`` and its ``move_done_progress``, which the
walker saves in context word 3. A command handed over with ``move_progress``
resumes from it. An IN engine holds a packet for a parked endpoint at the
head of its buffer and marks the endpoint pending. While ``link_up`` is low it completes every open command with an
error and new commands complete at once with an error. The OUT staging
counts the R beats due for its reads and drops those due at the reset as
they arrive, also after ``link_up`` returns, and the B responses still due
are counted in the same way.

AXI manager
-----------

``fetch_*`` and ``fill_*`` as above. ``erst_rd_*`` reads one 16-byte beat
(ID 1); ``erst_rsp_valid`` (pulse) returns it with ``erst_rsp_error``.
``evt_wr_*`` writes one 16-byte beat with all strobes (ID 1); ``evt_wr_done``
(pulse) returns its B response with ``evt_wr_error``. The mover's ``dr_*``
and ``dw_*`` are AXI4 channels without size and burst (always 4 and INCR);
the mover chooses IDs 2 to 5 and must accept ``dw_b*`` in every cycle. R
beats for IDs 2 and 3 are paced by ``dr_rroom_one`` and ``dr_rroom_two``,
which say whether one or two more beats fit in that port's read staging; the
manager decides ``m_axi_rready`` from them a cycle ahead. The manager arbitrates AR and AW round-robin, passes W beats in AW
order, and routes R and B by ID.

Packet buffers and link ports
-----------------------------

A packet buffer moves packets from its write side to its read side, each a
run of beats (``valid``, ``ready``, ``data``, ``last``) with a descriptor. The
write side gives ``desc`` with the last beat. The read side shows ``desc`` on
every beat of the packet, because a packet becomes visible to the reader only
once its last beat is written. ``CORE_WRITES`` is 1 for OUT buffers (core
writes, link reads) and 0 for IN buffers. The SRAM's port A is on the core
side. Both sides hold ``ready`` and ``valid`` low while their reset is low,
apart from an OUT buffer's link side, which is reset by ``link_rst_n`` alone.
A core reset reaches it as a synchronized stop request: it starts no new
packet, finishes the one it is sending and clears, and the core side stays
in reset until the synchronized ``link_cleared`` flag is seen. An OUT
buffer's write side also gives its word and descriptor counts, the
synchronized read pointers and ``wr_open`` (its write side is out of reset),
from which the OUT engine counts free words and descriptors for its reads.
An IN buffer gives ``rd_word_gray``, a three-bit Gray count of the words its
link side has written, synchronized to ``core_clk``, so that the mover sees
the link's words before a packet is whole.
There only a packet's last word waits for a free descriptor (``wr_desc_ready``),
and a last word with ``wr_drop`` takes the packet back: the write pointer
returns to the packet's start and no descriptor is written. The OUT engine
ends so a packet that holds data of a failed read, and every later packet of
its transfer, and reports it to the channel as sent with no bytes.

``link_port`` registers both streams of one port between the ports and the
buffers' link sides.

Event ring writer and register file
-----------------------------------

``event_valid[w]``/``event_ready[w]`` hands over one event: the TRB pointer,
residual, completion code, endpoint and interrupter. The writer takes it
only when it can place it, so a full ring holds ``event_ready`` low for that
interrupter's events. ``erst_start[i]`` (pulse) restarts ring i with
``erst_base`` and ``erst_size``. ``erdp[i]`` is the software dequeue pointer.
``interrupt_set[i]`` (pulse) sets IMAN.IP, ``ring_full[i]`` is a level and
``ring_error[i]`` a pulse that sets IMAN.ERR.
