Own checks
==========

Sign-off covers the testbench, equivalence, timing and the layout, but three
targets of the engine are left to us: that every scan chain shifts, that no
control output is unknown once the resets have acted, and that a TRB read
reaches its walker within five ``core_clk`` cycles. Each has a short
simulation in the simulator, a make target in ``tests/checks.mk`` and a bad
input in ``tests/cases/`` that it must refuse. The netlist checks take the
netlist as ``NETLIST=...`` (the placed netlist by default, and the final one
once it exists), and ``make own-checks`` runs every check and every bad input.
The formal proofs that settle the mutation check's survivors are described
at the end of this page.

Netlists run in four states from unknown with the kit's cell and SRAM models
(``FUNCTIONAL``) and without specify blocks. The RTL runs with the SRAM models
and our model of ``sg13g2_slgcp_1`` in ``tests/models/``, and takes the kit's
cell models as a library for the spare cells that it places. Work files go to
``build/xhc_engine/checks/`` unless ``CHECKS_DIR`` says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Bad input
   * - ``check-scan``
     - scan shift through the chains of ``NETLIST``, in the order of ``chains.txt`` beside it (``CHAINS=``)
     - ``check-scan-bad``: a cut link, two swapped neighbours, no ``chains.txt``
   * - ``check-xprop-rtl``, ``check-xprop-synth``, ``check-xprop-netlist``
     - four-state reset check on the RTL, the synthesized netlist and ``NETLIST``
     - ``check-xprop-rtl-bad``, ``check-xprop-netlist-bad``: ``s_axil_bvalid`` without its reset
   * - ``check-trb-latency-rtl``, ``check-trb-latency-netlist``
     - TRB read latency of walker 0 on the RTL and ``NETLIST``
     - ``check-trb-latency-rtl-bad``: an extra read stage; ``check-trb-latency-netlist-bad``: a limit of four
   * - ``check-trb-contention-rtl``, ``check-trb-contention-netlist``
     - TRB read latency of every walker at once, with fills, on the RTL and ``NETLIST``
     - ``check-trb-contention-rtl-bad``: a fill that holds back reads of both banks

A bad-input target passes only if its check fails and the failure names the
planted fault, so that an unrelated failure of the same check cannot stand in
for it.

Scan shift
----------

``scripts/check_scan.sh`` reads ``chains.txt`` (``chain N CLOCK LENGTH``, then
the registers from ``scan_in`` to ``scan_out``) and refuses a list that does
not hold exactly eight chains, or that leaves out or repeats a scan register of
the netlist. ``tests/scan/chain_probes.py`` then writes a probe of every listed
register's output, and ``tests/scan/scan_shift_tb.sv`` shifts with
``test_mode`` and ``scan_en`` at 1, the resets released and all three clocks
at 40 ns in phase.

Each chain gets its own stream of the longest chain's length plus 64 bits: a
fixed 32-bit pattern (``0011 0101 ...``), then bits of a hash of chain, cycle
and seed (``SEED=``). A bit that enters at edge t must show on ``scan_out``
after edge t + LENGTH - 1, for every bit that reaches the end. That finds a
broken chain and a wrong length. For the last 16 cycles every register must
also hold the bit that its place in the list gives, which finds a misordered
chain of the right length.

``tests/cases/scan_chain/break_chain.py`` writes the bad netlists from the
real one. With the link into register 1000 of chain 3 tied low, chain 3 got 54
of 94 bits right at ``scan_out``. With registers 1000 and 1001 swapped, the
length is kept and ``scan_out`` was right, but 14 of 32,896 register samples
of chain 3 were wrong. Without ``chains.txt`` the check stops at once.

The placed netlist has no clock tree yet. To see that zero-delay clock buffers
do not make the simulator lose bits, we shifted a copy in which two thirds of
the ``core_clk`` registers sit behind one or two added buffers. It passed,
as did the latency check on that copy.

Four-state reset
----------------

``tests/xprop/xprop_tb.sv`` runs the clocks at their functional periods
(``lite_clk`` rising with every second ``core_clk`` edge) and holds every input
at a known idle value. Ready inputs stay low, so that a valid which only a
handshake clears keeps whatever reset left in it. All four resets are asserted
together and released between clock edges, and then each reset is pulsed
alone for 16 cycles. From eight cycles after the first release to the end,
the outputs below are sampled in the middle of every cycle of their clock, and
the check fails on any sample that is X or Z.

.. list-table::
   :header-rows: 1

   * - Clock
     - Outputs
   * - ``core_clk``, ``lite_clk``
     - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_wlast``, ``m_axi_bready``, ``m_axi_arvalid``,
       ``m_axi_rready``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``, ``irq[3:0]``, ``bridge_e_{wr,rd}_{valid,last}``,
       ``bridge_w_{wr,rd}_credit``
   * - ``link_clk``
     - ``usb0_in_ready``, ``usb0_out_valid``, ``usb0_out_last`` and the same of ``usb1``

The bad RTL comes from ``tests/cases/xprop_reset/bvalid_reset.patch``, applied to
a copy of ``rtl/``, and the bad netlist from ``drop_reset.py`` there, which
ties the reset pin of the ``s_axil_bvalid`` register high. Both were refused
with ``unknown: s_axil_bvalid at 200.0 ns, after all resets``.

The check fails today on the RTL and on both netlists, for three outputs:

.. code-block:: text

   unknown: m_axi_wlast at 200.0 ns, after all resets
   unknown: usb0_out_last at 201.3 ns, after all resets
   unknown: usb1_out_last at 201.3 ns, after all resets

``m_axi_wlast`` is loaded with ``event_beat | dw_wlast`` in every cycle in
which W may load, and ``dw_wlast`` comes from staging registers without
reset. The ``usbN_out_last`` bits are part of the payload register of the
link port's skid buffer, which has no reset and loads only with a beat. A
scratch copy of the RTL that loads ``m_axi_wlast`` with
``event_beat | (mover_beat & dw_wlast)`` and masks the two link bits passed,
so no other output is affected.

TRB read latency
----------------

``tests/trb_latency/trb_latency_tb.sv`` drives the engine through its ports
alone. It writes context words 1 and 0 of endpoint 1 through the context
window (running, IN, port 0, ring at 0x10000 with DCS 1), sets RUN and rings
the doorbell. The ring holds eleven Normal TRBs of length 0, which complete at
once, and a link TRB back to the start that toggles the cycle state, so
walker 0 reads 13 TRBs and releases the endpoint. A second round rewrites the
ring with the other cycle bit and rings again. The host memory answers
16 cycles after the AR handshake, one beat a cycle. The fabric's latency
does not enter the figure, which counts from a walker's request to the TRB
cache to its input register.

The bench watches walker 0's request register (``read_valid_q``) and input
register (``have_trb_q``, ``trb_q``). ``tests/trb_latency/trb_probes.py``
gives their hierarchical names in the RTL, and in a netlist the output nets of
the registers whose names begin with ``g_walker[0].u_ring_walker.`` (92 of the
128 bits of ``trb_q`` survive synthesis). It gives the same registers of the
other walkers, the bank bit of each request (``read_index_q[2]``) and the
cache's fill register (``fill_q_valid``, ``fill_q_index[2]``) for the
contended run below. If the request register is loaded at
edge r and the input register at edge l, the latency is l - r + 1 cycles,
which counts the request cycle as cycle 0 as the plan does. The planned
pipeline gives 5. A request held for more than one cycle waited for its bank
(a fill has priority there), and is reported as contended and left out of the
maximum. Every loaded TRB must match a TRB of the ring in the probed bits,
every request must be answered within 64 cycles, and at least 26 reads with 4
free of contention must be seen.

``tests/cases/trb_latency/extra_stage.patch`` adds a register after the
gather register of the cache. That copy measured 6 cycles on all 26 reads and
was refused. On the placed netlist, a limit of four was refused at the
measured 5.

TRB read latency under contention
---------------------------------

With ``+contention`` the same bench gives each walker an endpoint of its
own, with rings of 13, 18, 23 and 29 TRBs, and runs six rounds. The
doorbells go out in a new order each round, and fetches are answered after
16 cycles plus 0 to 7 from a fixed pseudo-random sequence, so that the
walkers drift against each other and against the fills. The bench first
reads the walker count from CONFIG and fails if it differs from the probed
one.

Sampled in the middle of each cycle, a request register that stays loaded
marks a waiting cycle. It is charged to the fill if the fill register wrote
the request's bank in that cycle, and otherwise to the walker whose request
register cleared, which is the one granted. Each read is then held to the
arbitration's bound, 5 + F + (W - 1)(B + 1) cycles for F fill cycles in B
runs (derived in the plan, *Zastrugi-XHC engine: design plan*, TRB read
latency under contention). The run fails on a waiting cycle with neither
cause, on two grants in one cycle, on a walker passed more than W - 1 times
between fills, on a read above its bound or an uncontended read above the
limit, on a TRB that is not one of the rings or not of the ring that the
walker holds in that round, on a read never answered, and when any walker
made fewer than 12 reads or no read waited for a fill or for another walker.
It prints each walker's reads and worst case, a histogram of latencies and
how often two, three and four walkers requested at once.

``tests/cases/trb_latency/fill_blocks_both_banks.patch`` makes a fill hold
back reads of both banks. That copy was refused with 1,319 errors, the
first ``walker 2 waited in cycle 429 with its bank free and no grant``.
Note that the walkers' reads are at least 7 cycles apart, longer than the
W - 1 = 3 cycles of a full round, so a fixed-priority arbiter would meet the
same bound here. A scratch copy with one passed the check.

Clock trees and scan enable
---------------------------

Sign-off checks clock skew only at the port registers, so the figures of
the trees themselves come from ``scripts/report_clock_tree.tcl``. ``make
report-clocks`` runs it on the final layout at the slow, typical and fast
corners, in three sessions side by side with one thread each, and
``BUILD=`` points it at another build folder. Each session reads the final
DEF with the kit's LEFs, that corner's Liberty (SRAMs included), the
corner's extracted SPEF from the views and the functional SDC with the tree
marked as built, so every clock is propagated as in the flow's own views.
It writes ``clocks/CORNER.txt`` in the build folder and prints one line per
clock and one for ``scan_en``, for example::

   slow link_clk: registers 1.103/1.115/1.135 ns, skew 0.032 ns (paths: setup 0.720, hold -0.530), SRAMs 0.750/0.754/0.758 ns, lead 0.355/0.361/0.367 ns, tree 204 cells

Triples are minimum, mean and maximum. The figures are defined as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - Insertion delay
     - Late arrival of the rising edge at a clock pin, from the clock edge at
       the port, with the SDC's 5% derate and the port's input driver.
       Registers are the edge-triggered cells other than SRAMs, so clock
       gates are not among them.
   * - Register skew
     - Latest register arrival of the clock less its earliest
   * - Path skew
     - The worst setup and hold skew that ``report_clock_skew`` finds over
       connected pairs
   * - SRAM clock pins
     - ``A_CLK`` of every macro and ``B_CLK`` of the two-port ones. The kit's
       single-port macros name their clock ``A_CLK`` too.
   * - SRAM clock lead
     - For each SRAM clock pin, the mean arrival of the registers on its
       clock that drive the port's inputs (``A_*`` or ``B_*``) or capture its
       outputs, through any logic, less the pin's own arrival. It is
       positive when the SRAM is clocked early, and the plan aims at about
       0.3 ns.
   * - Tree cells
     - Buffers, inverters, clock gates and any other cells that pass the
       clock on from its port to the registers and SRAMs
   * - Scan enable levels
     - Buffers and inverters between ``scan_en`` and each ``SCE`` pin of a
       scan flop or clock gate
   * - Scan enable insertion delay
     - Later of the rising and falling late arrivals at an ``SCE`` pin,
       timed from a virtual clock with zero input delay at ``scan_en``
       and without the functional case analysis on it. The skew is the
       latest less the earliest.

Path skew reads high. It adds the clock uncertainty, takes the launch
clock late and the capture clock early, and counts the SRAM and clock gate
checks. At the slow corner ``core_clk``'s setup figure of 1.328 ns is a walker
register (1.787 ns) launching into the event ring writer's clock gate
(0.600 ns), and its hold figure of -0.755 ns is the context store's early
clock (1.220 ns, early) against a read data register (1.768 ns, late),
which is the planned lead widened by the derates. The register skew is the figure to compare between layouts.

It also gives the worst setup and hold slack of the paths from
``core_clk`` to ``lite_clk`` and back. A ``lite_clk`` pin that arrives later
than the ``core_clk`` pin takes that time from the hold slack of the first
and the setup slack of the second, so the smaller of those two is how late
it may be, and likewise how early. The integration notes take the window
from the fast corner, where it is narrowest.

The report fails, with a ``FAIL:`` line for each fault, when an input file
is missing, a clock reaches no register, a register clock pin has no clock
or no arrival, an SRAM clock pin is not reached by its clock or has no
registers of that clock at its pins, no path runs between ``core_clk`` and
``lite_clk`` in either direction, or a scan enable pin of a scan flop or
clock gate is not reached from ``scan_en`` or is reached inverted.

``tests/cases/clock_tree/rewire_pin.py`` writes a copy of the final DEF
with one pin taken off its net, or moved onto another net, and ``DEF=`` in the environment points a
session at it. ``make report-clocks-bad`` takes the context store's
``A_CLK`` off its net and then cuts the input of the scan enable buffer
``scan_enable_buffer_1_191``. At the typical corner the first copy was
refused with ``FAIL: SRAM clock pin u_context_store.u_sram.u_macro/A_CLK is
not reached by its clock``, and the second with one ``not reached from
scan_en`` line for each of the buffer's eight scan flops.

Each session takes about 1.5 minutes and 1 GB, most of it in reading the
SPEF and the SDC's first timing update. The figures of the last layout are
in the run record *13 Clock trees and scan enable network*.

Hand-off views
--------------

The views that chip integration receives (*Integration notes*, Hand-off
views) are checked against the final layout that sign-off judged. Each
check reads the views of ``BUILD`` (``build/xhc_engine`` by default), so it
can run on any build folder, and ``make check-views`` runs them all.
``make signoff`` runs ``check-views`` and ``check-views-bad`` after the
other own checks, and either failure fails the target. Work files go to
``build/xhc_engine/checks/views/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Holds
     - Bad input (``tests/cases/views/bad_views.py``)
   * - ``check-lef``
     - the abstract against the final DEF
     - ``check-lef-bad``: ``m_axi_awvalid`` moved 4.8 um east, a 10 um gap in the Metal2 obstruction,
       ``irq[0]`` on TopMetal1
   * - ``check-timing-model-{slow,typ,fast}``
     - every port's setup and hold slack of the model against the flat block
     - ``check-timing-model-bad``: the hold arc of ``m_axi_rvalid`` removed, 0.1 ns added to the late
       clock-to-output arc of ``irq[2]`` (slow corner)
   * - ``check-netlist-view``
     - the netlist's instances, masters and ports against the final DEF and netlist
     - ``check-netlist-view-bad``: the ``m_axi_awvalid`` register given another master
   * - ``check-spef``
     - parasitics for every net with a driver and a load
     - ``check-spef-bad``: the ``*D_NET`` of ``m_axi_rvalid`` dropped
   * - ``check-sdc``
     - the constraints read against the netlist without a warning
     - ``check-sdc-bad``: an input delay on a port that does not exist

Abstract. ``scripts/check_lef.tcl`` reads the kit's technology LEF and then
the abstract, so a layer name that the kit lacks stops it. The macro's size
must equal the DEF's die area. Every port of the DEF must have a pin of the
same name, use and direction with the same rectangles on the same layers,
counted from the die's corner, and the abstract may have no other pin.
Signal pins may lie on Metal1 to Metal5 only, and VDD and VSS on TopMetal1
only. An obstruction is allowed on Metal1 to Metal5, and on TopMetal1 within
the block, and on no other layer. For coverage the check grows every pin by
1 um and adds it to the obstructions of its layer. On each of Metal1 to
Metal5 the union of these rectangles must cover the die. The union is
measured column by column between the rectangles' x edges, and any area
left open is reported with its first corner. The abstract's bloated
obstructions cover the whole die, so the pins are in fact covered as well.

Timing models. ``scripts/interface_timing.tcl`` runs twice at each corner,
in OpenSTA. With ``VIEW=block`` it times the final netlist with that corner's
SPEF, the kit's corner libraries and the block's functional constraints, and
it writes every port's worst setup and hold slack and the clock arrival at
each clock's reference register. With ``VIEW=model`` it reads the corner's
model, wraps it in a netlist with the block's ports, and reads a copy of the
same constraints in which each port delay is moved by the reference
register's arrival (late for max delays, early for min delays). The clocks
are propagated, and the derating is kept (see *Integration notes*, Hand-off
views, for why both matter). Every port's slack must agree with the block's
within ``MODEL_TOLERANCE``, 50 ps, and an input that drives nothing in the
block must be unconstrained in the model too. The clock ports are not
compared, the test inputs are constant, and the three asynchronous resets
are reported but not compared because of their exception. The check prints
the worst slack of each interface from both views. The flat run takes about
a minute a corner, the model's a second.

Netlist, parasitics and constraints. ``scripts/check_netlist_view.py``
compares instance names and masters of the hand-off netlist with the
final DEF's components and the final netlist, and its ports with the DEF's
signal pins. ``scripts/check_spef.tcl`` reads the netlist and the nominal
SPEF in OpenSTA, fails on any warning of ``read_spef`` (a net that the
netlist lacks), and takes the unannotated drivers of
``report_parasitic_annotation``. A driver is exempt only if its net has no
load. Today these are 200 unused SRAM data outputs: the 32 ``B_DOUT`` bits
of each IN buffer and ``A_DOUT`` bits of each OUT buffer, and 36 ``A_DOUT``
bits of each TRB cache bank's high macro. ``scripts/check_sdc.tcl`` reads the
netlist with the typical corner's libraries, reads the SDC and fails on any
warning or error it prints, and on a clock set other than the block's
three.

Results
-------

Last run: ``make signoff`` in run 15 (commit 66b30d3), on the final netlist
and views of that run, with four simulator threads. The own checks took
about one minute, the view checks about five and the clock report about
three.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - Scan shift
     - final netlist
     - pass: 8 chains (1,983 to 2,016 registers on ``core_clk``, 1,350 on
       ``link_clk``, 93 on ``lite_clk``), 2,080 shift cycles
   * - Four-state reset
     - RTL, synthesized and final netlists
     - pass: 27 control outputs known in 384 core cycles after reset
   * - TRB read latency
     - RTL and final netlist
     - pass: 5 cycles at most without contention
   * - TRB read latency under contention
     - RTL and final netlist
     - pass: worst 15 cycles over 522 reads, 171 contended, each within its
       bound
   * - Hand-off views
     - views of the final layout
     - pass: abstract, three timing models (2,394 port slacks each within
       50 ps), netlist, parasitics, constraints
   * - Clock report
     - final layout, three corners
     - pass, figures in run 15
   * - Bad inputs
     - every one above
     - refused, each for its planted fault


Spare cells
-----------

``make report-spares`` reads the placed DEF and lists every spare group
(``spare_group[N]``) with its cells by kit cell and its centre, then the
reach of each kind of spare cell (each kit cell of ``spare_masters`` in
``flow/settings.tcl``): the longest path from a placed cell that is not a
spare to the nearest spare of that kind, on a 20 um lattice over the core
on which the macros and their halos are blocked, with the distance in x and
y beside it. It fails when a group holds another number of cells than the
planned 36, when a spare is not the kit cell planned for its place, when a
spare cell is unplaced, when a spare cell's input is on a net other than
one of its group's ties, when a tie net drives more pins than
``spare_tie_fanout`` (8), or when a kind's reach exceeds ``spare_reach``
(510 um). A spare of the wrong kit cell does not count for its kind. The
report goes to ``build/xhc_engine/place/reports/spares.txt``, and CI runs
it. The floorplan check and the clock report count the spare flops apart
and fail if one is on a chain, on the scan enable tree or on a clock.

``make report-spares-bad`` runs it on ``tests/cases/spares_bad``, a DEF
written by ``make_def.py`` there with one fault of each kind, and passes
only if every fault is named. One of its cells stands beside the group
that lacks a buffer, and it must be named beyond the reach of the buffers
and of no other kind.

For a metal-only fix, ``USED_RTL`` names the fixed RTL, and the report
reads the ``USED`` bits from it (``spare_used`` in ``xhc_engine``, bit N
being the Nth cell of ``spare_masters``). A cell whose bit is set must be
off its tie and drive a load, and it is listed with its inputs and loads.
Every other cell must still be on its tie, and the reach of each kind then
counts the free cells alone.

Release 3.0 kept the abstract of release 2.1, because the chip placed the
block in the same spot. Release 4.0 adds rows to the outline and keeps
release 2.1's pins on their edges and in their order. ``make check-abstract``
compares the new LEF with release 2.1's (``tests/cases/abstract/release_2_1.lef``,
its abstract without the obstructions) with ``scripts/compare_lef.py --pins``.
Every signal pin must be on the same edge and layer, with the same shape and
in the same place in the order along its edge, and the north and south pins
at the same x. The supply pins keep their layers and their straps' x, and
the macro's size must be the outline's of ``flow/settings.tcl``. ``make
check-abstract-bad`` writes three copies, one with ``m_axi_awvalid`` moved
4.8 um along the north edge, one with its west neighbours ``test_mode`` and
``scan_en`` swapped and one with ``scan_out[0]`` on the west edge, and passes
only if the comparison refuses each on its fault. Both run in ``make
signoff``.

Decap capacitance
-----------------

``scripts/decap_capacitance.py`` writes an ngspice deck for each decap cell
of the kit at run time, from the cell's subcircuit in the kit's SPICE netlist
and the kit's typical MOS models, biases VDD at 1.20 V and reads the
capacitance from the AC current at 1 MHz. It also prints each cell's leakage
from the kit's Liberty. Its figures (17.92 fF for ``sg13g2_decap_4`` and
35.47 fF for ``sg13g2_decap_8``) are held in ``flow/settings.tcl``, from
which the route stage's decap report counts the capacitance placed.

``make check-decap`` reads that report (``route/reports/decap.txt``) and
fails when an SRAM strap end is left without decap, when the report has no
strap ends or no row for a kind of target, or when a row's cells and misses
do not add up to its targets. It names every unfilled end with the reason
that the report gives. The clock drivers' counts are printed and not judged.
``make check-decap-bad`` runs it on ``tests/cases/decap/room_taken.txt``, a
report in which a cell took the room of one cache strap end, and passes only
if the check fails on that end.

Proofs of the surviving mutants
-------------------------------

The sign-off's mutation check left three mutants that no testbench run
catches (run 10). A later sign-off run left a fourth, mutant 30, which the
sign-off command's own equivalence proof settles in some runs and not in
others. Each of the four is now settled by a formal proof that the mutated
unit gives the same outputs as the original from reset, for every input
sequence. ``make prove-survivors`` runs the proofs with SymbiYosys (the
``smtbmc`` engine with Yices) outside CI, and fails if any task of a proof
does not pass. An induction that is not decided and a task that reaches the
20-minute timeout count as failures. SymbiYosys 0.68 can hang after its
tasks time out, so ``prove.sh`` also stops a whole proof once every round
of its tasks could have used the timeout, plus 5 minutes, and fails it.

.. list-table::
   :header-rows: 1

   * - Proof
     - Mutant
     - Copies compared
     - Rests on
   * - ``walker_park``
     - 1, ``(state_q == MOVING) & ~move_done`` stuck at 1 in ``park_start``
     - ``ring_walker`` (walker 3 of 4)
     - ``walker_channel``
   * - ``mover_w_port``
     - 4, ``w_port`` of ``data_mover`` without its reset
     - ``data_mover`` (4 walkers)
     - ``axi_w_data``
   * - ``channel_ready``
     - 106, ``busy`` stuck at 0 in ``move_ready`` of channel 3
     - walker 3 with its ``mover_channel``
     - nothing else
   * - ``out_packet_issued``
     - 30, ``packet_issued`` of the port 1 ``out_engine`` without its reset
     - ``data_mover`` (4 walkers), both OUT engines mutated
     - nothing else
   * - ``channel_is_in``
     - 93 of release 1.1, ``is_in`` of ``mover_channel`` without its reset
     - ``mover_channel``
     - nothing else
   * - ``reader_output_valid``
     - 8 of an intermediate release 1.1 draw, ``output_valid`` of
       ``packet_reader`` set where it held
     - ``packet_reader`` of an IN buffer
     - nothing else
   * - ``round_robin_index``
     - 95 of the same draw, bit 0 of an idle ``grant_index`` inverted
     - ``round_robin`` with 4 and 6 requesters
     - nothing else
   * - ``mover_w_port_cut``
     - 4, as ``mover_w_port``
     - ``data_mover`` (4 walkers) with its channels and port engines cut out
     - ``axi_w_data``
   * - ``out_packet_issued_cut``
     - 30, as ``out_packet_issued``
     - ``data_mover`` (4 walkers) with its channels and IN engines cut out,
       both OUT engines mutated
     - ``channel_issued_abort``
   * - ``channel_issued_abort``
     - none, original RTL
     - two ``mover_channel`` whose ``packet_issued`` may differ while
       ``abort`` is high
     - nothing else
   * - ``walker_channel``
     - none, original RTL
     - one walker 3 with its channel
     - nothing else
   * - ``axi_w_data``
     - none, original RTL
     - ``axi_manager`` against itself
     - nothing else

On the clock-gated RTL the whole-mover proofs ``mover_w_port`` and
``out_packet_issued`` do not settle in their time limit. Their cut versions
replace the units that are the same RTL in both copies (the channels and the
port engines that the mutant leaves alone) by one set of free outputs that
both copies share, and assert that both copies give each cut unit the same
inputs, so that the whole mover follows by induction over the cycles
(``prove.sh --cut``, ``formal/cut_units.py``; run 11, *Release 3.0*).
``make prove-survivors`` runs the cut proofs in place of the two whole-mover
ones, and ``make prove-cut-bad`` must refuse three bad inputs. That step from
the cut miters to the whole mover is argued, not proved by the tool.

How a proof is built
~~~~~~~~~~~~~~~~~~~~

``formal/prove.sh`` copies ``rtl/`` into the proof's work folder, applies
the mutant's patch from ``tests/cases/mutants/`` and renames the mutated
module with a ``_mutant`` suffix, so that both versions can be elaborated
together. When the mutated module sits below the unit that hides the mutant,
the unit is copied and renamed as well, and the copy instantiates the
mutated module in place of the original. The miter in ``formal/survivors/``
instantiates the original (``gold``) and the mutated copy (``gate``), feeds
both the same inputs and asserts that their outputs are equal. Every input
is free, apart from the reset, which is asserted in the first cycle and free
afterwards, and the assumptions below. Both copies power up with the same
state, except the register whose reset the mutant removes, which starts from
its own arbitrary value in the mutated copy.

Induction needs more than equal outputs, because a register can differ
between the copies for a long time before it shows. ``formal/state_match.py``
therefore lists every register and memory word of the unit from Yosys and
writes assertions that both copies hold them equal. The lists are made at
run time, so that a register added to the RTL is covered. Where a mutant
lets a register differ, the miter leaves it out of the list and states by
hand when it must agree. Each proof has a ``prove`` task (k-induction, whose
base case is a bounded check from reset) and a ``bmc`` task that checks
further from reset.

Every unit in the proofs holds clock gates (``clock_gate`` around
``sg13g2_slgcp_1``), so every proof uses SymbiYosys's ``multiclock`` mode
with our model of the cell from ``tests/models/``. The latch in the model is
state like any register, and ``state_match.py`` pairs it between the copies.
The miter takes its clock from ``formal/survivors/step_clock.v``, which
toggles ``clk`` at every step of the solver, so one cycle takes two steps
and the depths in the ``.sby`` files count half cycles. That module is
Verilog because the SystemVerilog frontend has no global clock. Without it
the clock of the miter's own registers is left undriven, and the solver may
stop the clock or let it run out of step. ``clk`` starts high, so every
latch has been open for a step before the first rising edge, and reset is
asserted in the first step.

The walker proofs leave ``scan_en`` free, so they also hold with the clock
gates open. The AXI manager and mover proofs assume it 0 and cover the
functional mode only. A free ``scan_en`` opens every clock gate, and the
registers behind a gate would then load in every cycle, whatever their
enable says. That happens only in scan shift, where the scan chains decide
what the registers load.

Assumptions and how they are proved
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``walker_park`` assumes that the channel raises ``move_stalled`` only while
the walker is in ``MOVING`` without ``move_done``, or while ``parking_q`` is
set. With that, the mutated ``park_start`` equals the original. The stall
flag is registered from the channel's quiet count, so it can still be high
in the cycle of ``move_done`` of a parked command, which is why
``parking_q`` is part of the rule. ``walker_channel`` proves the rule
(``stall_while_moving``) on walker 3 and its channel, wired to each other
as in the engine, with every other input free, the port engines' events
included. It also proves that the walker offers a command only to an idle
channel (``move_while_idle``), which is the argument of mutant 106. The
induction needs four invariants there: the channel is busy only while the
walker is in ``MOVING`` without ``move_done``, ``move_done`` comes only in
``MOVING`` with the channel idle, and ``park_seen`` and ``park_settled`` are
set only while the channel is busy and the walker is parking. The state
``MOVING`` cannot be named through a hierarchical reference, so the miters
use its value (5) and check it against the walker's own decode
(``read_ahead``).

``mover_w_port`` compares ``dw_wdata`` and ``dw_wstrb`` only while
``dw_wvalid`` is high. Before the first edge after reset the select still
holds its power-up value, so the unused data differ, and nothing else does.
``w_port`` is left out of the state list and must agree with the original
whenever ``w_busy`` is set. ``axi_w_data`` proves that the AXI manager does
not depend on these two inputs while ``dw_wvalid`` is low: two copies, one
of which sees other data and strobes in every such cycle, have the same
outputs. That induction needs the read arbiter's last winner to stay below
six, because a value past its six requesters would index beyond the request
vector and give the two copies different unknowns.

``out_packet_issued`` needs the whole mover, because ``packet_issued`` is an
output of the OUT engine and differs there from the start of reset until
the first clock edge after it. The channels count it only at an edge where
they neither accept a command nor see ``abort``. ``abort`` is the inverse of
the link status from a two-stage synchronizer that resets to 0, so it is
high through reset and at the first two edges after it. From the first
edge on, the engine loads ``packet_issued`` from state that both copies
share. The register is left out of the state list and must agree with the
original whenever ``abort`` is low (``issued_while_link_up``). The same
holds after a later reset, where the mutated register keeps its last value
while the original clears. Without the ``abort`` term the rule fails at
the first step, as it should, since the two copies do differ in reset.

``channel_ready`` takes the walker and the channel together, because the
mutated ``move_ready`` differs at the channel's own output in every cycle in
which the channel is busy. Only the walker, which takes a command on
``move_valid & move_ready``, hides it. The pair's outputs are its two units'
outputs that leave the pair, and the invariants are those of
``walker_channel``.

The mover in groups
~~~~~~~~~~~~~~~~~~~

The induction step of the whole ``data_mover`` miter gave no answer in
13 minutes. The two copies hold about 3,400 register bits and 3,424 memory
bits each, and the solver has to show that each copy's next state is the
same function of equal states. The proof is therefore split into tasks by
unit: the four channels, the IN and OUT engines of each port, the rest of
the mover with ``w_port``, and the outputs. Every task assumes that all
registers agreed one cycle earlier (the register ``same_state_before``) and
proves its own group in the cycle after. The outputs task also assumes that
the state agrees in the same cycle, which the other tasks prove. By
induction over the cycles the tasks together prove every group in every
cycle, and ``prove.sh`` stops if a group written by ``state_match.py`` has
no task of its own. The ``bmc`` task asserts every group and the outputs at
once, without these assumptions. ``out_packet_issued`` is split the same
way, with ``issued_while_link_up`` in the rest of the mover, and compares
``dw_wdata`` and ``dw_wstrb`` in every cycle.

On the clock-gated RTL of release 1.1 the mover's tasks reach the timeout
in ``multiclock`` mode, so mutants 4 and 30 are not proved there (run 11).
The other seven proofs pass. Mutant 106 of release 1.0 is mutant 110 of
release 1.1's draw. Mutant 103 of that draw (``mover_turn`` of the AXI
manager without its reset) is not proved, because it can be seen at the
manager's outputs (run 11, and the pending list).
Release 4.0's draw has the mutants of ``walker_park``, ``mover_w_port``
and ``channel_is_in`` as its 1, 5 and 93, and those proofs pass on its RTL
(run 11). Release 4.1's draw has them as its 2, 6 and 93. The channel,
walker and mover pairs also drive and compare the ports that release 4.1
added (the channel's ``error_seen``, and the OUT buffer's descriptor room,
open flag and drop), and every proof and bad input passes on its RTL (run
11). Release 4.2's draw numbers them the same. The mover pair takes the IN
buffers' word counts that release 4.2 added, and every proof and bad input
passes on its RTL too (run 31).

Bad input
~~~~~~~~~

``tests/cases/mutants/walker_park_start_zero.patch`` holds the same term at
0, so a stalled IN TRB never parks, which the walker's outputs show.
``make prove-survivors-bad`` passes only if ``walker_park`` fails on it with
a counterexample of its ``bmc`` task on ``outputs_same``.

Results and limits
~~~~~~~~~~~~~~~~~~

Every proof passed on the signed-off RTL of run 10 (run 11), and both bad
inputs were refused. ``out_packet_issued`` was added later and passed on
the same RTL.
Depths are in ``core_clk`` cycles from reset. Times are wall-clock on 4
threads, model building included. The whole of ``prove-survivors`` took
18 minutes before ``out_packet_issued`` was added, and
``prove-survivors-bad`` 7 minutes.

.. list-table::
   :header-rows: 1

   * - Proof
     - Induction depth
     - Bounded check
     - Time
   * - ``walker_channel``
     - 3
     - 10 cycles
     - 3 s
   * - ``axi_w_data``
     - 3
     - 10 cycles
     - 1 min 53 s
   * - ``walker_park``
     - 2
     - 8 cycles
     - 4 min 2 s
   * - ``channel_ready``
     - 3
     - 8 cycles
     - 6 min 20 s
   * - ``mover_w_port``
     - 2, in seven tasks
     - 6 cycles
     - 5 min 38 s
   * - ``out_packet_issued``
     - 2, in seven tasks
     - 6 cycles
     - 5 min 21 s

The bounded checks are short. The channel's stall flag needs 512 quiet
cycles, so no bounded run of ``walker_channel`` or ``channel_ready`` reaches
a park, and parking there rests on the induction alone. In ``walker_park``
the flag is an input and a park is reached within the bounded check, which
is where the bad input fails (cycle 7). The proofs use the engine's four
walkers, and walker and channel 3 as in the mutants. The units' inputs are
free apart from the assumptions above, so they cover inputs that the
neighbouring units never give, which only makes the proofs stronger. The
patch of mutant 30 acts on the module, so both OUT engines of
``out_packet_issued`` lose the reset, while the sign-off's mutant takes it
off port 1 only. The argument is the same for each port, but a proof of both
ports at once does not strictly contain the case of port 1 alone, because
there the port 0 register still clears in reset. A proof is of the RTL
alone. That the netlist matches the RTL is the equivalence check's job.
