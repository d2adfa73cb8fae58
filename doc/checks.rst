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
and our model of ``sg13g2_slgcp_1`` in ``tests/models/``. Work files go to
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
128 bits of ``trb_q`` survive synthesis). If the request register is loaded at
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

Results
-------

Last run: ``make own-checks`` on commit e156874, with the RTL of that commit
and the netlists that ``make place`` built from it, and
``make check-trb-latency-netlist NETLIST=build/xhc_engine/synth/xhc_engine.v``.
Times are wall-clock with four simulator threads, netlist parsing included.
The whole of ``own-checks`` took 71 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
     - Time
   * - Scan shift
     - placed netlist
     - pass: 8 chains (2,056 to 2,085 registers on ``core_clk``, 1,334 on ``link_clk``, 88 on ``lite_clk``), 2,149 cycles
     - 16 s
   * - Four-state reset
     - RTL
     - fail: ``m_axi_wlast``, ``usb0_out_last``, ``usb1_out_last``
     - 1 s
   * - Four-state reset
     - synthesized netlist
     - fail: the same three
     - 1 s
   * - Four-state reset
     - placed netlist
     - fail: the same three
     - 2 s
   * - TRB read latency
     - RTL
     - pass: 24 reads of 5 cycles, 2 contended reads of 7
     - 2 s
   * - TRB read latency
     - synthesized netlist
     - pass: as the RTL
     - 5 s
   * - TRB read latency
     - placed netlist
     - pass: as the RTL
     - 5 s
   * - Bad inputs
     - all seven
     - refused
     - 42 s

The final routed netlist has not been checked yet.

Proofs of the surviving mutants
-------------------------------

The sign-off's mutation check left three mutants that no testbench run
catches (run 10). Each is now settled by a formal proof that the mutated
unit gives the same outputs as the original from reset, for every input
sequence. ``make prove-survivors`` runs the proofs with SymbiYosys (the
``smtbmc`` engine with Yices) outside CI, and fails if any task of a proof
does not pass. An induction that is not decided and a task that reaches the
20-minute timeout count as failures.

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
   * - ``walker_channel``
     - none, original RTL
     - one walker 3 with its channel
     - nothing else
   * - ``axi_w_data``
     - none, original RTL
     - ``axi_manager`` against itself
     - nothing else

How a proof is built
~~~~~~~~~~~~~~~~~~~~

``formal/prove.sh`` copies ``rtl/`` into the proof's work folder, applies
the mutant's patch from ``tests/cases/mutants/`` and renames the mutated
module with a ``_mutant`` suffix, so that both versions can be elaborated
together. The miter in ``formal/survivors/`` instantiates the original
(``gold``) and the mutated copy (``gate``), feeds both the same inputs and
asserts that their outputs are equal. Every input is free, apart from the
reset, which is asserted in the first cycle and free afterwards, and the
assumptions below. Both copies power up with the same state, except the
register whose reset the mutant removes, which starts from its own
arbitrary value in the mutated copy.

Induction needs more than equal outputs, because a register can differ
between the copies for a long time before it shows. ``formal/state_match.py``
therefore lists every register and memory word of the unit from Yosys and
writes assertions that both copies hold them equal. The lists are made at
run time, so that a register added to the RTL is covered. Where a mutant
lets a register differ, the miter leaves it out of the list and states by
hand when it must agree. Each proof has a ``prove`` task (k-induction, whose
base case is a bounded check from reset) and a ``bmc`` task that checks
further from reset.

The walkers' clock is gated (``clock_gate`` around ``sg13g2_slgcp_1``), so
the proofs that contain a walker use SymbiYosys's ``multiclock`` mode with
our model of the cell from ``tests/models/``. There the miter toggles
``core_clk`` at every step of the solver, and one cycle takes two steps.
``scan_en`` is left free, so the proofs also hold with the clock gates open.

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
once, without these assumptions.

Bad input
~~~~~~~~~

``tests/cases/mutants/walker_park_start_zero.patch`` holds the same term at
0, so a stalled IN TRB never parks, which the walker's outputs show.
``make prove-survivors-bad`` passes only if ``walker_park`` fails on it with
a counterexample of its ``bmc`` task on ``outputs_same``.

Results and limits
~~~~~~~~~~~~~~~~~~

Every proof passed on the signed-off RTL of run 10 (run 11), and both bad
inputs were refused.
Depths are in ``core_clk`` cycles from reset. Times are wall-clock on 4
threads, model building included. The whole of ``prove-survivors`` took
18 minutes and ``prove-survivors-bad`` 7 minutes.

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

The bounded checks are short. The channel's stall flag needs 512 quiet
cycles, so no bounded run of ``walker_channel`` or ``channel_ready``
reaches a park, and parking there rests on the induction alone. In
``walker_park`` the flag is an input and a park is reached within the
bounded check, which is where the bad input fails (cycle 7). The proofs use
the engine's four walkers, and walker and channel 3 as in the mutants. The
units' inputs are free apart from the assumptions above, so they cover
inputs that the neighbouring units never give, which only makes the proofs
stronger. A proof is of the RTL alone. That the netlist matches the RTL is
the equivalence check's job.
