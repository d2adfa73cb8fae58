11 Proofs of the surviving mutants
==================================

The mutation check of run 10 left three survivors: mutants 1, 4 and 106.
We had argued from the RTL that none of them can be seen at the ports, and
the sign-off command's own proof gave up on each. This run replaces the
arguments with formal proofs that the mutated unit gives the same outputs
as the original from reset. How the proofs are built, their assumptions and
how each assumption is proved are in *Own checks*, section *Proofs of the
surviving mutants*. The RTL is that of run 10 and is not changed.

The run
-------

On 4 threads::

   make prove-survivors THREADS=4
   make prove-survivors-bad THREADS=4

Every task of every proof passed, in 18 minutes, and the bad inputs took 7
minutes more. The lines that the proofs end with::

   [walker_channel_prove] summary: successful proof by k-induction.
   [walker_channel_bmc] DONE (PASS, rc=0)
   [axi_w_data_prove] summary: successful proof by k-induction.
   [axi_w_data_bmc] DONE (PASS, rc=0)
   [walker_park_prove] summary: successful proof by k-induction.
   [walker_park_bmc] DONE (PASS, rc=0)
   [channel_ready_prove] summary: successful proof by k-induction.
   [channel_ready_bmc] DONE (PASS, rc=0)
   [mover_w_port_channels] DONE (PASS, rc=0)
   [mover_w_port_port0_in] DONE (PASS, rc=0)
   [mover_w_port_port0_out] DONE (PASS, rc=0)
   [mover_w_port_port1_in] DONE (PASS, rc=0)
   [mover_w_port_port1_out] DONE (PASS, rc=0)
   [mover_w_port_rest] DONE (PASS, rc=0)
   [mover_w_port_outputs] DONE (PASS, rc=0)
   [mover_w_port_bmc] DONE (PASS, rc=0)

The bad inputs failed with counterexamples from reset, as they should. With
``park_start``'s state term held at 0 the walker no longer parks, and the
two copies part in cycle 7, where the original raises ``parking_q`` and
``move_hold``. With the reset taken off ``w_busy`` instead of ``w_port``,
``dw_wvalid`` of the mutated copy differs in the first cycle::

   [walker_park_bmc] summary:   failed assertion walker_park.outputs_same at .../walker_park.sv:182.5-182.48 step 14
   [mover_w_port_bmc] summary:   failed assertion mover_w_port.outputs_same at .../mover_w_port.sv:207.5-207.48
   prove-survivors-bad: bad input refused

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
     - Time
   * - 1, ``park_start`` in ``ring_walker``
     - argued from the RTL
     - proved, ``walker_park`` on the assumption that ``walker_channel`` proves
     - 4 min 2 s and 3 s
   * - 4, ``w_port`` reset in ``data_mover``
     - argued from the RTL
     - proved, ``mover_w_port`` on the rule that ``axi_w_data`` proves
     - 5 min 38 s and 1 min 53 s
   * - 106, ``move_ready`` in ``mover_channel``
     - argued from the RTL
     - proved, ``channel_ready`` on the walker and its channel together
     - 6 min 20 s
   * - 30, ``packet_issued`` reset in ``out_engine``
     - equivalent by the sign-off's own proof in run 10
     - proved, ``out_packet_issued`` on the whole mover
     - 5 min 21 s

What it took
------------

The walker and channel proofs passed at the first attempt once the
invariants of ``walker_channel`` were written. The AXI manager's induction
first failed on an unreachable state of its read arbiter, whose last winner
can hold 6 or 7 on three bits and then index past its six requesters. The
range is now an invariant of that proof.

The mover was the hard case. One k-induction step over the whole miter gave
no answer after 13 minutes with Yices or 7 minutes with Z3, and a miter of
two identical copies did no better, so the size and not the mutant was the
cause. Split into
groups of registers (the four channels, each IN and OUT engine, the rest),
where each group is proved for the cycle after one in which all of them
agreed, the slowest group takes about three minutes.

Mutant 30
---------

A later sign-off run listed a fourth survivor, mutant 30, which leaves
``packet_issued`` of the port 1 OUT engine without its reset. Run 10's
mutation check had found it equivalent with its own proof, but in that
later run the proof did not settle within its time limit. The register is
an output of the OUT engine, so the engine alone shows the mutant in reset.
The mover hides it, because the channels ignore the event while ``abort``
is high, and ``abort`` stays high through reset and for two edges after
it, by which time the register has been loaded from shared state. The
proof ``out_packet_issued`` takes the mover in the same groups as
``mover_w_port`` and requires the register to agree whenever ``abort`` is
low. The patch acts on the module, so both OUT engines are mutated in the
proof. The RTL is unchanged. On 4 threads::

   make prove-out-packet-issued THREADS=4

Every task passed in 5 min 21 s (4 min 31 s in an earlier run of the same
proof)::

   [out_packet_issued_channels] DONE (PASS, rc=0)
   [out_packet_issued_port0_in] DONE (PASS, rc=0)
   [out_packet_issued_port0_out] DONE (PASS, rc=0)
   [out_packet_issued_port1_in] DONE (PASS, rc=0)
   [out_packet_issued_port1_out] DONE (PASS, rc=0)
   [out_packet_issued_rest] DONE (PASS, rc=0)
   [out_packet_issued_outputs] DONE (PASS, rc=0)
   [out_packet_issued_bmc] DONE (PASS, rc=0)
   out_packet_issued: 321 s in .../formal/out_packet_issued

Two variants were run by hand and not kept. Without the ``abort`` term in
the rule, the rest and ``bmc`` tasks fail at step 0, since the copies do
differ in reset. With the timeout cut to 20 s every task stopped with
``DONE (TIMEOUT, rc=8)``, but SymbiYosys itself never exited and had to be
killed after half an hour. ``prove.sh`` now stops a proof once every round
of its tasks could have reached the timeout, plus 5 minutes, and fails it.
The variant was run again with that limit and the target failed after
342 s::

   out_packet_issued: stopped after 340 s
   make: *** [formal/formal.mk:39: prove-out-packet-issued] Error 124

Again on the merged project
---------------------------

``make prove-survivors THREADS=4`` and ``make prove-survivors-bad
THREADS=4`` ran again on commit c67cde2, with the RTL of release 1.0, which
is the RTL of run 10, and all six proofs (mutant 30's included). Every task
of every proof passed and both bad inputs were refused, in 25 minutes in
all. The slowest proofs took 319 s (``channel_ready``), 303 s
(``mover_w_port``) and 286 s (``out_packet_issued``).

Not checked
-----------

The bounded checks reach 6 to 10 cycles from reset. No bounded run of the
pair proofs reaches a park, because the stall flag needs 512 quiet cycles,
so parking rests on the inductions alone. The proofs are of the RTL and run
outside CI. They are not a part of the sign-off command's mutation check,
which still lists the three mutants as survivors, and mutant 30 in runs
where its own proof gives up. The proof of mutant 30 covers both ports
without the reset at once, which does not strictly contain port 1 alone.
``prove-survivors`` as a whole was not run again after mutant 30 was
added, and the bad-input targets were not rerun with the new run limit.

On the clock-gated RTL
----------------------

Release 1.1 puts a clock gate on every register group of four bits or more
that shares a load enable, and gives most units a ``scan_en`` input. The
proofs then failed before they started. The miters of the AXI manager and
the mover left ``scan_en`` unconnected, the walker pair left it off the
channel, and the patch of mutant 30 found its lines 162 lines further down
and applied only with fuzz 2. Every patch in ``tests/cases/mutants/`` is now
taken from the new RTL and applies exactly, with the same mutation.

Every miter now runs in ``multiclock`` mode with the model of the gate cell.
The AXI manager and mover miters assume ``scan_en`` low, because a free
``scan_en`` opens every gate, and then the registers behind them load
whatever is at their inputs. The three walker proofs were run both ways and
pass with ``scan_en`` free, so they keep it free. The bounded depths of the
AXI manager and mover proofs are doubled, because a cycle is now two solver
steps.

The first runs showed that the walker proofs had never had a real clock.
They made ``clk`` from a register on a ``(* gclk *)`` wire, but the
SystemVerilog frontend leaves that wire undriven, so the register had an
unknown clock and the solver chose its edges. In the first failing trace
``first`` fell after step 0 while ``clk`` stayed high. The clock now comes
from a small Verilog module, ``step_clock``, on the solver's global clock.
It starts high, so every gate's latch has been open for a step before the
first rising edge. The walker pair was checked to be live with it: walker
3 raises ``move_valid`` at step 10, which is cycle 5.

Results on one or two threads per proof, with at most four threads in use:

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time
   * - ``walker_channel``
     - passed, both tasks
     - 2 s
   * - ``axi_w_data``
     - passed, both tasks (the ``bmc`` task alone took 15 min 20 s)
     - 953 s
   * - ``walker_park``
     - passed, both tasks
     - 66 s
   * - ``channel_ready``
     - passed, both tasks
     - 117 s
   * - ``mover_w_port``
     - failed, every task stopped at the 1200 s timeout
     - 1265 s
   * - ``out_packet_issued``
     - not run as a whole, see below
     -

Both bad inputs fail on the planted fault. With ``park_start``'s state term
at 0 the copies part at step 14, which is cycle 7 as before. The mover's W
busy mutant fails its bounded check at the first step::

   [walker_park_bmc] summary:   failed assertion walker_park.outputs_same at .../walker_park.sv:182.5-182.48 step 14
   [mover_w_port_bmc] summary:   failed assertion mover_w_port.outputs_same at .../mover_w_port.sv:218.5-218.48
   prove-survivors-bad: bad input refused

The mover's bad input now runs its ``bmc`` task alone (``prove.sh
--task``), since its induction tasks would reach the timeout just as the
good ones do.

The mover proofs do not close on the gated RTL. In ``mover_w_port`` the
base cases of the channel and port 0 IN groups passed in 3 min 38 s and
6 min 14 s, while their induction steps were still open when the run
reached its timeout. SymbiYosys counts the timeout from the start of the
run, so the tasks that waited for a free thread timed out without having
started. A bounded run of ``mover_w_port`` alone and one of
``out_packet_issued`` alone each took about 8 minutes to reach step 2 and
had not finished it after 15 minutes, against a depth of 12. They were
stopped there. An induction of the channel group at
depth 2 instead of 4 had not decided after 6 minutes. The AXI manager's
bounded check is near its timeout as well. So mutants 4 and 30 are not
proved on release 1.1, and ``make prove-survivors`` fails on these two
proofs. Two causes seem likely but were not tested: the clock and latch
logic that ``multiclock`` adds to every one of the mover's registers, and
the mover's memories, which that mode maps differently.

The sign-off draw of release 1.1 (run 18) leaves survivors 1, 4, 93, 103
and 110. Mutant 110 is the channel's ``busy`` stuck at 0 in ``move_ready``,
which ``channel_ready`` proves, and 1 and 4 are as before. Three proofs are
new, in the same form as the others:

- ``channel_is_in`` (mutant 93, the channel's ``is_in`` without its reset).
  Every use of ``is_in`` is qualified by ``busy``, and ``is_in`` loads on
  the edge that sets ``busy``. No assumption on the inputs is needed.
- ``reader_output_valid`` and ``round_robin_index`` prove mutants 8 and 95
  of an intermediate draw, taken while the staging arrays were still
  arrays. The first covers the IN buffers' reader only (``STOPS`` = 0).
- Mutant 103, the AXI manager's ``mover_turn`` without its reset, can be
  seen: after a core reset, with a data write and an event write waiting
  for AW in the same cycle before any write, the mutant may send the data
  write first. The specification leaves that order free, and the bench does
  not check it. It is listed in the pending list, as are the two mover
  proofs that do not close.

Each new proof has a bad input that its bounded check refuses.
``make prove-survivors THREADS=4`` on the release 1.1 RTL took 45 minutes:
``walker_channel`` 2 s, ``axi_w_data`` 129 s, ``walker_park`` 43 s,
``channel_ready`` 80 s, ``round_robin_index`` 3 s, ``reader_output_valid``
4 s and ``channel_is_in`` 5 s passed, and ``mover_w_port`` and
``out_packet_issued`` reached their limit of 1,200 s. ``make
prove-survivors-bad`` refused all five of its bad inputs.

Release 3.0
-----------

The miters of release 1.1 hold two whole data movers, and neither the
induction nor the bounded check over them settled in 20 minutes. Most of
that state sits in the four channels and the four port engines, which are
the same RTL in both copies. For mutant 4 none of them is mutated, and for
mutant 30 only the OUT engines are. We therefore cut the other units out of
both copies. A unit of the original and its partner in the mutated copy are
replaced by one set of free outputs, which both copies share and which may
change at every solver step, and every input that the two copies give the
unit is asserted to agree. Two copies of a unit that start alike at reset
and always get the same inputs stay alike. So if the cut miter holds for any
outputs of the units, the whole mover holds, by induction over the cycles.
``prove.sh --cut`` elaborates the named modules as black boxes, and
``formal/cut_units.py`` replaces them in the flattened miter. The W data
and strobes are compared only with ``dw_wvalid``, as before.

An input can be left loose, and the miter then checks it itself. Mutant 30
needs this. During reset the mutated OUT engine's ``packet_issued`` keeps
its old value, so the channels do get a different input.
``out_packet_issued_cut`` asserts that the two copies' ``packet_issued``
agree whenever ``abort`` is low. ``channel_issued_abort`` then proves, on
two original channels whose ``packet_issued`` may differ while ``abort`` is
high, that their state and outputs stay alike. This is the rule that the
argument of run 11 rested on, now proved on the channel.

.. list-table::
   :header-rows: 1

   * - Proof
     - Copies compared
     - Cut out
     - Asserted
   * - ``mover_w_port_cut`` (mutant 4)
     - ``data_mover`` (4 walkers), ``w_port`` without its reset
     - 4 channels, 2 OUT and 2 IN engines (82 inputs checked)
     - the other 22 registers of the mover's own logic, ``w_port`` while
       ``w_busy``, every output
   * - ``out_packet_issued_cut`` (mutant 30)
     - ``data_mover`` (4 walkers), both OUT engines without the reset of
       ``packet_issued``
     - 4 channels and 2 IN engines (66 inputs checked, the channels'
       ``packet_issued`` loose)
     - the other 183 registers of the mover's logic and OUT engines,
       ``packet_issued`` while ``abort`` is low, every output
   * - ``channel_issued_abort`` (mutant 30)
     - two original ``mover_channel``
     - nothing
     - all 33 registers, every output

Registers are counted by name, so a vector or a FIFO's entries count once.
Every proof assumes reset in the first step, ``scan_en`` low and both copies
alike at power-up but for the mutated register. ``channel_issued_abort``
also assumes that its two ``packet_issued`` inputs agree while ``abort`` is
low. Each is a k-induction of depth 4 (two clock cycles in ``multiclock``
mode, with the clock gate cell's model) with Yices. A cover task shows that
the cases the assertions guard are reached: in ``mover_w_port_cut`` a port 1
burst in step 4 and the two ``w_port`` apart out of reset in step 1, in
``out_packet_issued_cut`` a packet taken with the link up in step 4 and the
two ``packet_issued`` apart in step 1, and in ``channel_issued_abort`` a busy
channel given two different events in step 2.

The run
~~~~~~~

On commit 9755b03, one task at a time (``CUT_THREADS`` is 1, so at most the
two solvers of one induction run together)::

   make prove-mover-w-port-cut
   make prove-out-packet-issued-cut
   make prove-cut-bad

Both proofs closed::

   [mover_w_port_cut_prove] summary: successful proof by k-induction.
   [mover_w_port_cut_cover] DONE (PASS, rc=0)
   mover_w_port_cut: 4 s in .../formal/mover_w_port_cut
   [channel_issued_abort_prove] summary: successful proof by k-induction.
   [channel_issued_abort_cover] DONE (PASS, rc=0)
   channel_issued_abort: 3 s in .../formal/channel_issued_abort
   [out_packet_issued_cut_prove] summary: successful proof by k-induction.
   [out_packet_issued_cut_cover] DONE (PASS, rc=0)
   out_packet_issued_cut: 219 s in .../formal/out_packet_issued_cut

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.1
     - Release 3.0
   * - 4, ``w_port`` reset in ``data_mover``
     - ``mover_w_port``, every task at the 1,200 s timeout
     - ``mover_w_port_cut`` proved in 4 s
   * - 30, ``packet_issued`` reset in ``out_engine``
     - ``out_packet_issued``, bounded check at step 2 of 12 after 15 min
     - ``out_packet_issued_cut`` and ``channel_issued_abort`` proved in
       223 s

``prove-cut-bad`` refuses three bad inputs in 9 s. With the reset taken
off ``w_busy`` instead, ``dw_wvalid`` differs out of reset. With the
channels' ``packet_issued`` checked like every other unit input, the check
fails in reset, which shows that the loose input is needed and that the
unit checks act. With ``packet_issued`` free at any time, the two channels
part in step 1::

   [mover_w_port_cut_prove] summary:   failed assertion mover_w_port_cut.outputs_same at formal/survivors/mover_w_port_cut.sv:194.5-194.48
   [out_packet_issued_cut_prove] summary:   failed assertion out_packet_issued_cut.\cut_check:g_channel[3].u_channel.packet_issued at unit input g_channel[3].u_channel.packet_issued
   [channel_issued_abort_any_issued] summary:   failed assertion channel_issued_abort._witness_.check_1097 at ../../mover_channel_state.svh:103.3-103.99 step 1

A task is stopped at 420 s in ``out_packet_issued_cut`` and at 120 s in
the other two, so ``prove.sh`` stops a whole run after 19 minutes at most. A
proof that does not settle fails. With the timeout of
``out_packet_issued_cut`` cut to 20 s both of its tasks ended with
``DONE (TIMEOUT, rc=8)``, SymbiYosys hung as in run 11, and ``prove.sh``
stopped it after 340 s, so the target failed with error 124.

``prove-survivors`` now runs the two cut proofs in place of
``prove-mover-w-port`` and ``prove-out-packet-issued``, and
``prove-survivors-bad`` runs ``prove-cut-bad`` first. The old targets
remain and were not run again.

Not checked
~~~~~~~~~~~

The step from the cut miters to the whole mover is the argument above and
is not itself proved. It needs the cut units to be the same RTL with the
same parameters in both copies, which ``cut_units.py`` checks, and no
combinational loop through them. The proof of mutant 30 mutates both OUT
engines at once, as before. ``packet_issued`` drives nothing inside its own
engine, so we expect port 1 alone to behave as one half of it, but that
case was not run. ``scan_en`` is held low, and the W data rests on
``axi_w_data``. ``prove-survivors`` and ``prove-survivors-bad`` as a whole
were not run again, and the sign-off command's mutation check still lists
the survivors where its own proof gives up.

One mover pair for four miters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two whole-mover miters of release 1.1 and the two cut miters had the
same inputs, the same two copies of ``data_mover`` and the same struct of
compared outputs, about 170 lines in each file. That part is now
``formal/survivors/mover_pair.svh``. The walkers share theirs through a pair
module, but the mover's copies must stay instances ``gold`` and ``gate`` of
the miter itself, because the state checks and ``cut_units.py`` find them by
those names. The include therefore opens the module named by
``MOVER_MITER``, and each miter follows it with its own assertions,
assumptions and covers and closes the module. The four miters went from 839
lines to 165, with 180 in the include.

The W data and strobes are kept apart from the struct, as the ``mover_w_port``
miters had them. The ``out_packet_issued`` miters had them inside, so their
``outputs_same`` now names the two comparisons itself and asserts the same
as before. We checked this by elaborating each miter before and after the
change, the whole-mover ones with the defines of their bounded task, of
``rest`` and of ``outputs``. The two ``mover_w_port`` miters give the same
cells and wires. The two ``out_packet_issued`` miters differ by two ``$eq``
and two ``$logic_and`` cells, from the split comparison, and keep the same
number of checks (372 in the cut miter).

Each target was run again on its own, and the ``mover_w_busy_bad`` line of
``prove-survivors-bad`` by the same make call in a target of its own::

   [mover_w_port_cut_prove] summary: successful proof by k-induction.
   [out_packet_issued_cut_prove] summary: successful proof by k-induction.
   [mover_w_port_cut_prove] summary:   failed assertion mover_w_port_cut.outputs_same at formal/survivors/mover_w_port_cut.sv:24.5-24.48
   [mover_w_port_bmc] summary:   failed assertion mover_w_port.outputs_same at .../formal/survivors/mover_w_port.sv:48.5-48.48

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``prove-mover-w-port-cut``
     - proved, both covers reached
     - 5 s
   * - ``prove-out-packet-issued-cut``
     - both proved, every cover reached
     - 3 s and 190 s
   * - ``prove-cut-bad``
     - three bad inputs refused
     - 13 s
   * - ``mover_w_busy_bad`` of ``prove-survivors-bad``
     - refused, bounded check only
     - 21 s

The rest of ``prove-survivors-bad`` and the whole-mover proofs
``prove-mover-w-port`` and ``prove-out-packet-issued``, which reach their
timeout, were not run. The 17 lines of grouped induction, which assume the
state alike one cycle earlier, still have the same shape in
``mover_w_port.sv`` and ``out_packet_issued.sv``, with each mutant's own
condition in them. They are assumptions of those two proofs, so they stay in
their miters.

One channel pair for two miters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``channel_is_in`` and ``channel_issued_abort`` had the same inputs, the same
two ``mover_channel`` copies and the same compared outputs, about 125 lines
in each file. That part is now ``formal/survivors/channel_pair.svh``, which
opens the miter named by ``CHANNEL_MITER`` as the mover pair does. The gate
copy is an instance of ``CHANNEL_GATE``, the mutant in ``channel_is_in`` and
the original in ``channel_issued_abort``. With ``CHANNEL_OTHER_ISSUED`` the
include adds the input ``other_issued`` and gives it to the gate copy as its
``packet_issued``. The two miters went from 292 lines to 41, with 140 in the
include.

We elaborated each miter before and after the change, and
``channel_issued_abort`` also with ``ISSUED_ANY``. The flattened miters have
the same cells with the same connections (528, 535 and 532 cells). Only the
order of the blocks differs, since each miter's own assumptions and covers
now follow the copies.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``prove-channel-is-in``
     - proved, bounded check passed
     - 5 s
   * - ``prove-out-packet-issued-cut``
     - both proved, every cover reached
     - 3 s and 199 s
   * - ``prove-cut-bad``
     - three bad inputs refused
     - 14 s
   * - ``channel_port_bad`` of ``prove-survivors-bad``
     - refused, ``outputs_same`` fails at step 2
     - 3 s

The clock and the reset assumption of the first step stay in each of the
other miters. The walker miters leave ``scan_en`` free, so these ten lines
are all that every miter shares, and an include for them would also change
``mover_pair.svh`` and with it the whole-mover proofs, which reach their
timeout and so give no verdict to compare.

Release 4.0
-----------

The sign-off draw of release 4.0 caught 26 of 30 mutants over all modules
and 16 of 20 in control logic, against bars of 26 and 14, and left eight
survivors. Four are mutants of earlier draws under their own numbers. We
matched them by place and change against the patches in
``tests/cases/mutants/``, which apply to the release 4.0 RTL without fuzz.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Earlier draw
     - Outcome
   * - 1
     - ``(state_q == MOVING) & ~move_done`` stuck at 1 in ``park_start`` of
       walker 3
     - 1
     - proved, ``walker_park`` with ``walker_channel``
   * - 5
     - ``w_port`` of ``data_mover`` without its reset
     - 4
     - proved, ``mover_w_port_cut`` with ``axi_w_data``
   * - 93
     - ``is_in`` of channel 3 without its reset
     - 93
     - proved, ``channel_is_in``
   * - 103
     - ``mover_turn`` of ``axi_manager`` without its reset
     - 103
     - seen at the manager's outputs, in the pending list
   * - 91
     - ``move_length == '0`` stuck at 0 in ``zero_pending`` of channel 0
     - none
     - caught by a new bench test
   * - 29
     - clock inverted at ``GATE_N`` of port B's BIST_EN latch in port 0's
       OUT buffer
     - none
     - survivor, in the pending list
   * - 31
     - bit 3 of the lowest failing port stuck at 1 in ``fail_port`` of
       ``mbist_core``
     - none
     - survivor, in the pending list
   * - 106
     - ``!select`` stuck at 1 in ``first_operation`` of the core-side March
       sequencer
     - none
     - survivor, in the pending list

Mutant 110 of the earlier draws (``busy`` in the channel's ``move_ready``)
was not drawn this time, and mutant 106 of this draw is not the 106 of
run 10.

The proofs
~~~~~~~~~~

On the release 4.0 RTL (commit fc1cfff), one target after another with
``THREADS=4``, every proof passed::

   [channel_is_in_prove] summary: successful proof by k-induction.
   [walker_channel_prove] summary: successful proof by k-induction.
   [walker_park_prove] summary: successful proof by k-induction.
   [mover_w_port_cut_prove] summary: successful proof by k-induction.
   [axi_w_data_prove] summary: successful proof by k-induction.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``prove-channel-is-in``
     - proved, bounded check passed
     - 6 s
   * - ``prove-walker-channel``
     - proved, bounded check passed
     - 3 s
   * - ``prove-walker-park``
     - proved, bounded check passed
     - 57 s
   * - ``prove-mover-w-port-cut``
     - proved, cover reached
     - 7 s
   * - ``prove-axi-w-data``
     - proved, bounded check passed
     - 159 s
   * - ``prove-survivors-bad``
     - all eight bad inputs refused
     - 99 s

The other targets of ``prove-survivors`` (``channel_ready``,
``out_packet_issued_cut``, ``round_robin_index``, ``reader_output_valid``)
belong to mutants that this draw left caught or did not draw, and were not
run.

Mutant 91
~~~~~~~~~

An OUT TRB of length 0 sends one zero-length packet (interface
specification, *Operation*). With ``zero_pending`` never set, the channel
finds the TRB issued at once and completes it without the packet. The bench
had zero-length OUT TRBs only on endpoints 12 and 13 of ``short_packet``,
which walkers 2 and 3 serve, so channel 0 never met one. The three OUT
endpoints that hold walkers 0 to 2 busy in that run's assignment check now
end with a zero-length TRB. They go out once the held port 0 stream is
released, after the order of the queued endpoints has been checked.

On a scratch copy with the change made by hand in channel 0 alone,
``signoff run --only bench`` failed in ``short_packet`` only, with
endpoint 45 short of its second packet::

   ep45:OUT recs 2 events 2/2 packets 1.0 requests 0.0 bytes 8192

The ``short_packet`` run simulates 164 us before and after. The twelve runs
took 43.3 s of CPU before, and 45.0 s and 40.0 s in two runs after, on a
machine under varying load.

The self-test survivors
~~~~~~~~~~~~~~~~~~~~~~~

Mutants 29, 31 and 106 are in the self-test, and no bench input within the
specification shows them. Each is a row of the pending list with its
reason. Two scratch copies backed the rows. With the latch's clock inverted
in every OUT and IN buffer's port B, the wrapper assertion
``port_b_bist_enable_in_low_phase`` failed in ``reset_core``,
``reset_link`` and ``many_endpoints``, and every other run passed. With the
planted fault ``port_a_stuck_bit`` and the port search forced as in
mutant 31, ``many_endpoints`` read MBIST_FAIL ``0x80C3000D`` in place of
``0x80C30005``.

After
~~~~~

``signoff run --only lock,design,bench,coverage,mutants,faults`` on the
committed bench and pending list passed every check in 542 s. Mutant 91 is
now caught by ``short_packet``, and the other seven survivors are as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all (bar 26)
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control (bar 14)
     - 16 of 20
     - 17 of 20
   * - Bench runs, CPU time
     - 43.3 s
     - 40.0 s
   * - Lines, branches covered
     - 99.2 %, 98.4 %
     - 99.2 %, 98.4 %
   * - Planted faults caught
     - 4 of 4
     - 4 of 4

Release 4.1
-----------

Release 4.1's draw catches 26 of 30 mutants over all modules and 16 of 20
in control logic, and leaves eight survivors. Three are the proved mutants
under new numbers: 2 (``park_start`` of walker 3), 6 (``w_port``) and 93
(``is_in`` of channel 3). Mutants 29, 31 and 103 keep their numbers, and
the 106 of release 4.0 is now 107. Mutant 91 is back.

The proofs first failed to elaborate. The channel's error flag is now an
output, and the mover has new ports to the OUT buffers (descriptor room,
open flag and drop), so the implicit connections of the channel pair and
the mover pair found no signal for them. The pairs now drive the new inputs
alike in both copies and compare the new outputs, and the walker pair
compares the channel's error flag as well. The patches of ``w_port`` and
``w_busy`` applied 13 lines further down and were moved to their new
lines.

On 4 threads, one target after another, every proof passed::

   [channel_is_in_prove] summary: successful proof by k-induction.
   [walker_channel_prove] summary: successful proof by k-induction.
   [walker_park_prove] summary: successful proof by k-induction.
   [walker_park_bmc] DONE (PASS, rc=0)
   [mover_w_port_cut_prove] summary: successful proof by k-induction.
   [axi_w_data_prove] summary: successful proof by k-induction.
   [channel_ready_prove] summary: successful proof by k-induction.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``prove-channel-is-in``
     - proved, bounded check passed
     - 3 s
   * - ``prove-walker-channel``
     - proved, bounded check passed
     - 2 s
   * - ``prove-walker-park``
     - proved, bounded check passed
     - 31 s
   * - ``prove-mover-w-port-cut``
     - proved, both covers reached
     - 4 s
   * - ``prove-axi-w-data``
     - proved, bounded check passed
     - 103 s
   * - ``prove-channel-ready``
     - proved, bounded check passed
     - 65 s
   * - ``prove-survivors-bad``
     - all eight bad inputs refused
     - 61 s

The other targets of ``prove-survivors``, whose mutants this draw does not
hold, passed as well: ``round_robin_index`` in 2 s, ``reader_output_valid``
in 3 s and ``out_packet_issued_cut`` with ``channel_issued_abort`` in 171 s,
every cover reached. So every target of ``prove-survivors`` passes on the
release 4.1 RTL, each run by its own make call.

With RUN at 0 the doorbell arbiter now holds ``others_waiting`` high, so
every stalled IN TRB may park. ``walker_park`` leaves ``others_waiting``
free, so that case was already inside the proof. What hides the mutant is
the rule that ``walker_channel`` proves, that the channel raises
``move_stalled`` only while the walker is in ``MOVING`` without
``move_done`` or is parking, and the arbiter does not enter it.

Mutant 91
~~~~~~~~~

The failed-read and stalled-port checks now run ahead of the assignment
check in ``short_packet``, and they move the doorbell arbiter's pointer.
Walker 0 then took IN endpoint 40 and, once it parked, the queued OUT
endpoints 41, 44 and 39. The zero-length OUT TRBs of endpoints 45 to 47, 12
and 13 all went to channels 1 to 3, so channel 0 never met one. The OUT
engine's new reservation and take-back are not the cause: with the term
held at 0 in every channel, the old bench still failed with endpoints 45 to
47 one packet short::

   BENCH FAIL assignment order did not finish: ... ep45:OUT recs 2 events 2/2 packets 1.0 ...

The queued endpoints now end with a zero-length TRB as well. Three walkers
hold endpoints 45 to 47 and the fourth holds endpoint 40 and then the
queued ones, so every channel sends a zero-length packet whichever walker
the pointer has reached. The wait for the queued endpoints ends at their
first events, so that an unfinished TRB fails at the end of the check and
not as a missed park. On a scratch copy with the change made by hand in
channel 0 alone, ``short_packet`` failed with all three queued endpoints
one packet short, and it passed on the real RTL::

   BENCH FAIL assignment order did not finish: ... ep39:OUT recs 2 events 2/2 packets 1.0 ... ep41:OUT recs 2 events 2/2 packets 1.0 ... ep44:OUT recs 2 events 2/2 packets 1.0 ...

The twelve runs, built as sign-off builds them and run one after another on
one core each, all passed before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``short_packet``, simulated
     - 316 us
     - 315 us
   * - ``short_packet``, CPU
     - 2.00 s
     - 1.93 s
   * - Twelve runs, CPU
     - 28.2 s
     - 26.1 s

The two sets ran side by side, so the difference in CPU time is noise of
the machine's load, and the three added TRBs cost no simulated time.

``signoff run --only design,bench,mutants`` on the committed bench, held
to four cores, passed all three checks in 657 s. The draw is the same, and
mutant 91 is now caught by ``short_packet``::

   91,control,caught,test=short_packet,"rtl/mover_channel.sv:202: 'move_length == '0' stuck at 0, ..."

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all (bar 26)
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control (bar 14)
     - 16 of 20
     - 17 of 20
   * - Bench runs, CPU time (sign-off)
     - 29.9 s
     - 29.6 s

Not checked
~~~~~~~~~~~

The scratch copies of mutants 29 and 31 behind the pending list were not
repeated on release 4.1. Coverage and the planted faults were not run
again on the new bench.
