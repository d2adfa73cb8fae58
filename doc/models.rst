Protocol models
===============

Three Murphi models check how the walkers work with the doorbell arbiter,
the context store, the TRB cache, the event ring writer and the IN buffers.
The ring protocol model follows the messages from software's TRB write to
its reading of the event. The walker pipeline model follows the TRB cache's
reads and fills cycle by cycle. The endpoint parking model follows IN
requests and their answers while walkers park and resume endpoints that wait
on the device. All three live in ``model/`` and run with ``make model``,
outside CI.

Running the models
------------------

``make model`` translates each model with rumur (Debian package ``rumur``),
compiles the verifier with ``-O2 -mcx16`` and runs it with four threads. The
results go to ``build/<top>/model``, or to ``MODEL_BUILD`` if it is set. A run
that is still going after five minutes is stopped and fails, because a model
that outgrows that limit must be cut down. A run passes when the verifier
reports no error. A cover property that is never reached also counts as an
error.

The ring protocol model runs twice from one file, with two walkers and with
one. Only the run with one walker has fewer walkers than endpoints, and only
there can a walker release its endpoint at the end of a TD because another
endpoint is waiting.

.. list-table::
   :header-rows: 1

   * - Run
     - Walkers
     - Endpoints
     - States
     - Bits a state
     - Time
   * - ``ring_protocol``
     - 2
     - 2
     - 1,968,301
     - 233
     - 98 s
   * - ``ring_protocol_one_walker``
     - 1
     - 2
     - 449,924
     - 158
     - 8 s
   * - ``walker_pipeline``
     - 2
     -
     - 1,904,522
     - 242
     - 123 s
   * - ``endpoint_parking``
     - 2
     - 3
     - 1,045
     - 89
     - under 1 s

The times were taken with four threads and include rumur's liveness pass.
The whole of ``make model`` took four and a half minutes with the
compilation.

Ring protocol
-------------

The model holds software, the doorbell arbiter with its pending and held
bits, the context store, the walkers with their own cache lines, the AXI
manager's TRB fetches and one event ring with its writer. The units talk
through message slots that hold one message each, or two for fetches:
assignment, release, context request and answer, fetch and fetch_done, and
event. Every receiver checks that its state expects the message, so an
assignment to a busy walker, a context answer nobody asked for, a
fetch_done for a line that is not being fetched or a release of an endpoint
that is not held stops the run with an error.

Software writes TRBs with the cycle bit into a ring of three Normal TRBs
followed by a Link TRB with toggle back to the first slot. Every TRB has IOC
set and ends its TD. Software reuses a slot only after it has read the event
of the TRB in it, and rings the doorbell after writing. It hands over the
Link TRB in a step of its own, once the slot after it is free (rule 6
below). A line holds two TRBs here, so the ring is two lines. A walker
fetches the line of its dequeue pointer and prefetches the next one, with at
most two fetches in flight. A fill copies its line at one moment, so a line
fetched before software wrote a slot keeps the old TRB. Walkers compare the
cycle bit with DCS, follow the Link TRB and drop their lines at a Link TRB
and at a release.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Walkers
     - 2, and 1 in the second run
   * - Endpoints
     - 2, both on one interrupter
   * - TRBs written
     - 6 on endpoint 0, twice round its ring, and 1 on endpoint 1
   * - Transfer ring
     - 3 Normal TRBs and a Link TRB with toggle, 2 TRBs a line
   * - Fetches
     - at most 2 in flight for each walker
   * - Event ring
     - 3 slots, so at most 2 events

.. list-table::
   :header-rows: 1

   * - Check
     - How it is checked
   * - Ownership
     - An endpoint is held by at most one walker, counting an assignment on
       its way, and a walker holds only an endpoint whose held bit is set
   * - A TRB is done once
     - The TRB a walker acts on must be its endpoint's next TRB in order
   * - No unwritten TRB
     - The TRB a walker acts on must have been written by software
   * - No TRB left behind
     - Whenever the engine is idle (no message on its way, every walker free,
       no pending bit), every TRB written before the last doorbell is done
   * - Event order
     - Software reads each endpoint's events in TRB order and never one twice
   * - No overwrite
     - The writer never writes a slot whose event software has not read
   * - Deadlock
     - rumur's stuck detection. Only the finished state has no successor,
       and it is given a rule that leaves it unchanged
   * - Liveness
     - From every state, the state where every TRB is done and every event
       read can still be reached

The covers show that the collisions happen: a doorbell for a held endpoint,
a doorbell while the endpoint is being released, a stale line ending a walk,
a stale copy of a handed-over Link TRB ending a walk, a walker following the
Link TRB, a full event ring with an event waiting, events of two walkers
meeting at the writer, and a release at the end of a TD for a waiting
endpoint.

The ring model leaves out the following:

- Data movement. A TRB is done when the walker acts on it, so the mover,
  packets, short packets, halts and transaction and TRB errors are not in it.
- RUN, the resets, the context window, more than one interrupter, segment
  tables, moderation and interrupts.
- The register file's delay. A doorbell reaches the arbiter at once, which
  the walkers cannot tell apart from a later arrival.
- The arbiter's round-robin order. Any pending endpoint may go to any free
  walker, which includes that order.
- TDs of more than one TRB, Link TRBs without toggle and rings of several
  segments.
- Fills beat by beat. Software writes the slots of a line in order and the
  walker stops at the first stale one, so a fill copied beat by beat gives
  the walker no case that a copy of the whole line does not.

Walker pipeline
---------------

One rule is one ``core_clk`` edge. In every cycle each walker may register a
read or ask for a fetch, and the AXI manager may or may not deliver the next
fill beat, so the model runs every input sequence. The registers are those
of the plan's section *Pipelines and rates*: the walker's request register
(cycle 0), the read arbitration with the SRAM capturing the address at edge
1, DOUT captured with the bank select at edge 2, the gather register at edge
3 and the walker's input register at edge 4. A fill beat writes one TRB into
its bank and has priority there, a read of the other bank goes ahead in the
same cycle, and fetch_done is high in the cycle after the last fill write.
Those are the only stalls, and there is no bypass.

The banks are single-port, so a bank that is read and written in one cycle
is an error. A bank's DOUT holds the read only in the cycle after the read.
The model forgets it after that, so a capture from the wrong bank or in a
later cycle reads an undefined value and fails.

The model keeps these tables: the round-robin pointer, each walker's lines
(being fetched or valid, the fill version, read since the fill), each
walker's fetches in flight in the order it asked for them, the AXI manager's
queue of fetches in issue order (every TRB fetch uses AXI ID 0), and each
walker's reads in flight with the TRB it expects back. fetch_done names no
line, so a walker takes it for its oldest fetch.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Walkers
     - 2
   * - Banks
     - 2, one TRB a word
   * - Lines
     - walker 0 has one in each bank, walker 1 has two in bank 0
   * - Fills
     - 4 beats a line, with idle cycles allowed before any beat
   * - Fetches
     - at most 2 in flight for each walker
   * - Reads
     - one request register for each walker, a new read in every cycle

The model's walkers read only a line whose fetch_done has come, and they
may register that read at the end of the fetch_done cycle. A walker refills
a line only after a read from it has been granted since its last fill, and
never while a read of it waits in the request register.

.. list-table::
   :header-rows: 1

   * - Check
     - How it is checked
   * - No stale read
     - A read returns the data of the last fill before its request
   * - Own data, in order
     - Each TRB reaching a walker's input register belongs to that walker's
       oldest read in flight, by walker, line and fill version
   * - Latency
     - A read that met no other request and no fill on its bank reaches the
       walker's input register at most five cycles after its request cycle
   * - Bounded wait
     - A read is granted at most 13 cycles after its request cycle
   * - SRAM use
     - No bank is read and written in one cycle, and DOUT is taken only in
       the cycle after its read

Only walker 0's reads are timed. Walker 1 has two lines in bank 0, so its
fills press hardest on walker 0. Without contention a read reaches the
walker's input register four cycles after its request cycle, which leaves
one of the five cycles in hand. The longest wait is 13 cycles to the grant,
so the TRB is in the walker's input register in cycle 17. The run with a
limit of 12 gives the sequence of test P6 below. The covers show a read
going ahead beside a fill on the other bank, a read waiting behind a fill on
its own bank, both walkers asking in one cycle and three reads in flight.

The pipeline model leaves out the following:

- Entries 0 to 2 of a line. Only the last entry is kept, because fetch_done
  follows its write, and the other entries take the same path.
- fill_error and fetch_error, the resets, the clock gates, the TRB contents
  and the walker's decoding.
- More than two walkers. With four walkers up to eight fetches can queue, so
  the longest wait grows beyond 13 cycles, and the model gives no figure for
  it.
- A line that a walker drops at a Link TRB or at a new assignment and fills
  again without reading it. The RTL walker does this, and the wait then
  rests on the gaps that the fabric's read latency leaves between fills.

Endpoint parking
----------------

A device may hold back the data of an IN endpoint until another endpoint
has moved, for example until it has received a command on an OUT ring. The
parking model has two walkers, two IN endpoints on one port and an OUT
endpoint whose one packet is that command. Software rings the IN endpoints
first and the OUT endpoint last. Each IN TD asks for two packets with at
most two requests outstanding. The link keeps up to four requests and the
device answers the oldest only after the command, into an IN buffer of two
packets. A walker may park at any moment at which it has a request
outstanding, another endpoint is pending and no walker is free, so the
512-cycle wait of the RTL is left free. The head answer goes to the walker
that holds its endpoint. For a parked endpoint it sets the pending bit and
waits at the head, and an answer for an endpoint that is neither held nor
parked stops the run with an error, since every answer here belongs to a
request.

The checks are ownership (an endpoint is held by at most one walker and a
parked endpoint by none), answers taken in request order and only against
an outstanding request, and, as a liveness property, that every TD
finishes. The run explores 1,045 states in well under a second.

Without the parking rule the run stops in a deadlock with both walkers on
IN endpoints and the command pending (P7). With the parking rule but with a
parked endpoint's head answer dropped instead of held, the run stops at the
dropped answer (P8).

Counterexamples and their tests
-------------------------------

Each counterexample below comes from a run with one rule taken out of a
model. With the rule in place both models pass. Each one becomes a
testbench test.

The ring tests start from endpoint 0 running on a ring of three Normal TRBs
followed by a Link TRB with toggle back to the first, DCS 1, every TRB with
IOC set, and the event ring empty. TRB n goes into slot n mod 3. Most of them
use one sequence, called the second TRB during a walk: software writes TRB 0
and rings, and after the walker's first fetch has returned, but before it
has finished TRB 0, software writes TRB 1 and rings again. The walker
finishes TRB 0, finds slot 1 stale in its line and releases the endpoint,
which is pending again. In the testbench the second write and doorbell are
swept from 0 to 64 cycles after the first doorbell. Each test then checks
that every TRB has exactly one event, that the events come in TRB order and
that the engine goes idle with every TRB done.

.. list-table::
   :header-rows: 1

   * - Test
     - Rule taken out and what failed
     - Sequence
   * - R1
     - The arbiter assigned a walker again in the cycle after assigning it,
       while walker_free was still high, and the walker met a second
       assignment while busy
     - With RUN at 0 write one TRB on each of endpoints 0 and 1 and ring
       both, then set RUN. Both endpoints must complete, each on its own
       walker, and no walker may get assign_valid in two following cycles
   * - R2
     - The walker released before its context write-back was accepted. The
       next walker's context read overtook the write and TRB 0 was done twice
     - The second TRB during a walk, with endpoint 2 rung for a long bulk TRB
       just before the second doorbell, so that endpoint 0 moves to another
       walker
   * - R3
     - The walker released with a prefetch in flight, and its fetch_done
       reached the walker after the release
     - The second TRB during a walk, with the memory model answering the
       walker's second fetch 64 cycles late
   * - R4
     - The walker released before the writer took its event. The next
       walker's event for TRB 1 was written before the event for TRB 0
     - The second TRB during a walk, with the event ring full when TRB 0
       completes. Software moves ERDP only after the second walker waits too
   * - R5
     - The walker kept its lines across a release. When the endpoint came
       back it read the same stale line, released again, and TRB 1 was left
     - The second TRB during a walk, with endpoint 0 going back to the same
       walker
   * - R6
     - A release with release_again low cleared the pending bit that the
       second doorbell had set, and TRB 1 was left
     - The second TRB during a walk, with no further doorbell
   * - R7
     - A doorbell for a held endpoint was dropped, and TRB 1 was left
     - As R6
   * - R8
     - Software handed over the Link TRB again before the slot after it was
       free. The walker's written-back dequeue pointer rested on its stale
       copy of the Link TRB, and the ring stopped there
     - Write TRBs 0 to 2 and ring. Once the walker has fetched the line and
       TRB 0's event is read, hand over the Link TRB, write TRBs 3 and 4 and
       ring, all while TRB 2 is in progress. After TRB 2's event write
       TRB 5. The failing software hands over the Link TRB for the second
       lap at once. The testbench's software does so only after TRB 3's
       event, and TRBs 3 to 5 must complete

The pipeline tests drive the TRB cache at its ports, with one TRB in each
line's entries and a new value on every fill.

.. list-table::
   :header-rows: 1

   * - Test
     - Rule taken out and what failed
     - Sequence
   * - P1
     - Walker 1 refilled its two bank-0 lines in turn without reading them.
       The fills kept bank 0 busy and walker 0's read of bank 0 was never
       granted
     - An assertion on every walker: a fetch fills a line again only after a
       read from that line was granted since its fetch_done, apart from a
       line dropped at a Link TRB or a new assignment
   * - P2
     - A fixed priority in place of the round-robin. Walker 1 read bank 0 in
       every cycle and walker 0 was never granted
     - Walker 1 requests a read in every cycle and walker 0 requests one read
       of the same bank. Walker 0 must be granted within two cycles
   * - P3
     - fetch_done one beat early. After a gap before the last beat, the
       walker read the old TRB
     - A fill with an idle cycle before its last beat, and a read of the
       line's last entry in the cycle after fetch_done. The read must return
       the new TRB
   * - P4
     - Reads granted on a bank during its fill. The bank was read and
       written in one cycle
     - A fill of bank 0 with a read of bank 0 requested in its first beat.
       The read is granted after the last beat and returns the new TRB
   * - P5
     - The capture register selected the other bank, and took a DOUT that
       was no longer valid
     - Two walkers read bank 0 and bank 1 in turn in every cycle while fills
       go to each bank in turn. Every TRB must be the right one
   * - P6
     - None. The model's longest wait
     - Walker 1 asks for fetches of its bank-0 lines A and then B. Walker 0
       reads its bank-0 line C once, so that walker 1 comes next in the
       round-robin, and requests C again in cycle 0. A's beats come in
       cycles 0 to 3 and B's first two in cycles 4 and 5. Cycle 6 is idle and
       walker 1's read of A, registered at the end of cycle 5, is granted
       there. B's last beats come in cycles 7 and 8, walker 1 fetches A again
       at the end of cycle 7, and its beats come in cycles 9 to 12. Walker
       0's read must be granted in cycle 13 and its TRB reach the walker's
       input register in cycle 17
   * - P7
     - No parking. Both walkers held IN endpoints waiting on the device, and
       the OUT endpoint with the command was never assigned
     - Bench run ``test=parking``: IN TDs on four endpoints of one port, then
       an OUT TD on a fifth. The link answers no IN request before it has
       seen the OUT packet. Every TD must complete with its data and events
   * - P8
     - A parked endpoint's head answer was dropped like one for an endpoint
       nobody holds
     - The same run, which checks every IN byte written to memory against
       the link's answers

Decisions the models forced
---------------------------

These rules belong in the interface specification and the units page. The
tests in brackets are those whose counterexamples forced a rule.

1. The arbiter never assigns a walker in the cycle after it assigned it,
   because walker_free falls one cycle late (R1).
2. A doorbell sets its endpoint's pending bit whether or not a walker holds
   the endpoint, including while the walker releases it. release_valid
   clears only the held bit, and sets the pending bit with release_again. A
   doorbell in the same cycle as a release of its endpoint must leave the
   pending bit set (R6, R7). In the same cycle as the endpoint's assignment
   either outcome is safe, and keeping the bit costs one more walk that finds
   the ring empty.
3. A walker pulses release_valid only after the context store has accepted
   its write-back, every fetch it asked for has had its fetch_done and the
   writer has taken its last event. walker_free rises no earlier. The
   context store carries out requests in the order it accepts them, across
   all requesters (R2, R3, R4).
4. A walker drops its lines at every release, so the first TRB of an
   assignment comes from a fetch asked for after it. A stale TRB in a line
   ends the walk without a new fetch, and the pending bit brings the walker
   back (R5). Dropping the lines at a Link TRB is not needed for
   correctness, and the model passes without it.
5. The writer writes an interrupter's events in the order it takes them.
6. Software hands over a Link TRB only when the slot after it is free, that
   is, once it has read the event of the TRB in that slot (R8). The sentence
   that the written-back dequeue pointer never rests on a handed-over Link
   TRB cannot hold, because the walker's copy of the Link TRB can be older
   than software's hand-over. With the rule above, a dequeue pointer resting
   on a Link TRB is safe, and the model passes with or without the walker
   following a handed-over Link TRB before a release at a TD end. If
   software cannot be held to the rule, the walker must instead follow a
   Link TRB whose cycle bit differs from DCS when the TRB it points to
   already carries the cycle state that follows the link.
7. The TRB cache grants one read a cycle over both banks, because the bank
   select feeds one capture register and one gather register. Two walkers
   reading different banks in one cycle are therefore also served one after
   the other. One round-robin pointer moves to the walker after the one
   served, and a walker whose bank is being filled is passed over in that
   cycle (P2, P4, P5).
8. A read waits for every fill already queued on its bank. Its wait is
   bounded only because a walker refills a line after a read from it has
   been granted (P1). With two walkers and two fetches each, a read is
   granted within 13 cycles and its TRB reaches the walker in cycle 17
   (P6).
9. fetch_done may be high in the cycle after the bank takes the last fill
   beat, as planned, or already in the cycle in which the bank takes it, but
   never earlier (P3).
10. Without contention a TRB reaches the walker's input register four
    cycles after the request cycle, one cycle inside the limit of five.
11. A walker parks an IN endpoint that waits on the device while another
    endpoint waits for a walker, and answers to a parked endpoint's
    requests wait at the head of their IN buffer until a walker takes the
    endpoint again (P7, P8).
