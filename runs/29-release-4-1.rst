29 Release 4.1
==============

Release 4.1 repairs five faults of release 4.0's RTL and the shift-mode
hold exceptions, and goes through one new layout with all six. Run 28 made
the shift-mode repair on release 4.0's layout; this run is the release's.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault in release 4.0
     - Mend
     - Test that failed before and passes after
   * - An OUT packet holding data of a failed read was written to the OUT
       buffer and sent, and the TRB reported residual 0 (3000-byte TRB,
       SLVERR on bytes 1520 to 1535: three packets sent, residual 0)
     - The unpacker marks a packet failed at its first failed word, or at
       once if its transfer has failed, and ends it with a last word marked
       drop, which returns the write pointer to the packet's start and
       writes no descriptor. A packet still being read is abandoned the same
       way, and no later burst of the transfer is shown. The channel counts
       the packet as sent with no bytes (packet 0 only, residual 1976)
     - ``test=short_packet``: the case above, 2,500 bytes at offset 13
       failing in the last packet and 1,500 bytes failing in the first, with
       the model holding every sent packet to memory and the residual to the
       packets seen on the link
   * - OUT reads were reserved against the buffer's words only, while the
       writer also refused words at four packets, and IN requests reserved
       nothing. A stalled link on port 0 held ``rready`` low for 41,786
       cycles and port 1's TDs did not finish; the workload held it low up
       to 108 cycles (248 with R beats interleaved)
     - Reads reserve words and, with a packet's last line, a descriptor; IN
       requests and zero-length packets reserve both as they enter between
       packets; only a packet's last word waits for a descriptor at the
       writer; reads are paced to the staging's draining; a buffer in reset
       shows no room
     - Every run: ``rready`` low at most 12 cycles in a row.
       ``test=short_packet``: port 0 stalled with 24 OUT TDs, port 1's 16 KB
       OUT and 8 KB IN TDs within 5,355 and 2,778 cycles
   * - With RUN 0, walkers waiting on IN devices parked only if another
       endpoint was pending, so HALTED never came
     - ``others_waiting`` is high whenever RUN is 0
     - ``test=parking``: both walkers park and HALTED reads 1 within 576
       cycles of the port's last progress
   * - With RUN 0, a link reset left parked TRBs parked (PARKED 1, no event)
     - With RUN 0 the arbiter still hands out a parked endpoint that a link
       reset has lost, and no other; ``walkers_busy`` counts an assignment
       at once, so HALTED cannot read 1 beside PARKED falling
     - ``test=reset_link``: four parked TRBs end with residual 4096, PARKED
       clears within 2,000 cycles and a self-test start is taken
   * - A ``lite_rst_n`` whose clear of ``write_accept`` met the handshake
       edge could let the write toggle move while an address or data gate
       stayed shut, so the core could act on the previous access's address
       and data
     - Address, data and strobe test load at the start edge, a lite edge
       before the handshake, and a new ``access_started`` flag, cleared only
       by the core reset, keeps the gates shut at the handshake edge. The
       toggle is the only register that decides
     - ``make check-lite-handover`` (605 of 605 hand-overs moved their
       registers before, none after). ``test=reset_lite`` adds a lite reset
       at eleven moments around a write's handshake, which a two-state
       simulation passes on either RTL
   * - Shift mode's ``set_false_path -hold`` between ``core_clk`` and
       ``link_clk`` hid the capture cycle's hold misses (94 at slow, -0.784
       ns; 96 at fast, -0.342 ns, run 28)
     - Exceptions removed; the tree, route and ECO stages time shift mode
       beside the functional one and repair hold in both
     - Sign-off ``slack`` in shift mode at every corner

The interface specification was also corrected where it said what the
design does not do (the parking wait for write responses, a core reset and
``usbN_out_``, an IN packet left after a self-test) and where a reader had
to guess thirteen rules. Those changes are to documents only.

Integration
-----------

Each mend was made on its own branch, the bench's tests on another, and the
tests were seen to fail on release 4.0's RTL before the branches met. On
the first merge of the OUT engine's mends with the new bench, the core
reset run failed::

   BENCH MISS RREADY low for more than 16 cycles in a row, from cycle 44866
   longest RREADY low 2866 cycles, 0 R beats interleaved with another burst

After a core reset inside an OUT packet that the link holds, the OUT
buffer's core side stays in reset until the link has taken that packet,
long after the OUT engine is out of reset. The engine counted a buffer in
reset as 512 free words, issued the restarted stream's reads into it, and
their beats could not drain. A first mend took the room from the writer's
``wr_ready``, and every run then stalled at once: the writer is on the
buffer's gated clock, which runs only while words are written, so its
``wr_ready`` never rose. The buffer now gives the engine ``wr_open``, its
write side's reset as seen on ``core_clk`` (the synchronized cleared flag),
and all twelve runs passed (398a52c).

A review of the changed data mover sections by reading (design review, Q1
to Q6) found the plan silent on the order of reservations, the take-back of
a failed packet and the drop of beats due after a link reset, which the RTL
already had, and an eight-cycle bound on ``rready`` that IN requests
entering between packets can exceed. The specification and the bench now
take twelve. It also found that four OUT endpoints of one port can hold
every walker while that port's link stalls (Q4), which stays open.

The mutation check of the merged RTL left mutant 91 (``zero_pending`` of
channel 0) alive. The new tests had moved the arbiter's round-robin pointer,
so walker 0 no longer took a zero-length OUT TRB; every queued endpoint of
that check now ends with one. The proofs of survivors 2, 6 and 93 pass again
once their pairs drive and compare the ports that this release added (run
11).

A trial in which reads held new packets at four descriptors, with the
descriptor reserved at a packet's first read, cut the slowest stream of the
workload to about 305 MB/s, and reserving it at the last read instead still
gave 313 MB/s, because room that came back after a wait went out as a run
of lines whose beats held the other port's on R. Pacing each port's reads
to its staging's draining brought 455 MB/s.

Sign-off runs
-------------

``make signoff THREADS=8`` ran twice from fresh clones with empty build
folders: at 307b8b3, before the test for mutant 91, and at 90d27eb, the
release's, whose ``--record`` wrote ``runs/signoff.csv``. Both gave the same layout and SIGNOFF PASS. The
release run::

   PASS  bench        17 of 17 items passed, 100 s
   PASS  slack        36 of 36 items passed, 186 s
   PASS  coverage     5 of 5 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 710 s
   PASS  lvs          11 of 11 items passed, 880 s
   PASS  drc          3 of 3 items passed, 2660 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: bench_min_stream_mbps=455 synth_cells=48107 die_area_um2=4.0609e+06 core_area_um2=3.9731e+06 cell_area_um2=1.3968e+06 wire_length_um=6.3288e+06 power_mw=93.689 period_ns=8.333 setup_slack_ns=0.016764 hold_slack_ns=0.048308 timed_endpoints=78278 exceptions=10 excepted_endpoints=596 max_delays_ns=8
   SIGNOFF PASS xhc_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed in both modes at all three corners, with the kit's DRC
deck and its extra rules (0 markers) and LVS. The four planted faults were
caught and the three SRAM faults reported as in release 4.0.

Timing
------

The worst setup path is a doorbell's endpoint number from the register file
into the arbiter's pending bitmap (``u_reg_file.doorbell_endpoint[5]`` to
``u_doorbell_arbiter.pending_q[29]``, 0.017 ns), where the arbiter's
eligibility term now also takes the lost-parked mask. The self-test's read
of port 0's OUT buffer, release 4.0's worst, no longer leads. The worst hold
is the data input of port 1's OUT buffer macro (0.048 ns at the fast corner,
both modes). The shift-mode repair added 205 cells at the tree stage
(141 ``dlygate4sd3``, 32 ``dlygate4sd2``, 11 ``dlygate4sd1``, 21 buffers),
and shift mode meets hold with no exception between the clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (run 27)
     - Release 4.1 (run 29)
   * - Setup, slow (ns)
     - 0.019
     - 0.017
   * - Hold, slow / fast (ns)
     - 0.191 / 0.067
     - 0.171 / 0.048
   * - Shift setup / hold (ns)
     - 16.59 / 0.067, crossings excepted for hold
     - 16.52 / 0.048, no exception
   * - Exceptions (endpoints)
     - 12 (14,749)
     - 10 (596)
   * - ``core_clk`` / ``link_clk`` / ``lite_clk`` skew, slow (ns)
     - 0.368 / 0.101 / 0.023
     - 0.364 / 0.121 / 0.052
   * - SRAM leads, most off plan (ns)
     - 0.057
     - 0.065
   * - ``BIST_EN`` after the falling edge, slow (ns)
     - 0.28 to 1.68
     - 0.25 to 1.61
   * - Synthesis cells
     - 47,411
     - 48,107
   * - Starting utilization
     - 52.1%
     - 52.4%
   * - Cell area after routing (um2)
     - 1,378,120
     - 1,396,832
   * - Global route overflow after the tree (tracks)
     - 59
     - 28
   * - Power at the workload (mW)
     - 93.1
     - 93.7
   * - IR drop VDD / VSS
     - 0.092% / 0.103%
     - 0.080% / 0.095%
   * - Self-test power, core / link phase (mW)
     - 84.2 / 60.1
     - 84.8 / 60.5
   * - Slowest stream at 1 us (MB/s)
     - 461
     - 455
   * - Longest ``rready`` low, bench runs (cycles)
     - 2,863 (reset_core), 108 (workload)
     - 6
   * - Bench CPU (s, sign-off's measure)
     - 40 and 43
     - 27 and 41, the second beside CI
   * - Mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Coverage, lines / branches
     - 99.2% / 98.4%
     - 99.3% / 98.4%

The OUT engine's reservation, pacing and take-back cost about 8,000 um2 at
synthesis (1,001,300 to 1,009,263 um2 on the mover's branch), and the cell
area after routing is 3,168 um2 under the 1,400,000 um2 goal.

Own checks
----------

The project's own checks passed and refused every bad input but one: the
floorplan (starting utilization 52.4%, placed 59.8%), the abstract against
release 2.1's, the Liberty checks, the spare report (every kind within
406.5 um), the decap check (144 of 232 strap ends, listed), scan shift
through eight chains (2,124 cycles), the four-state reset check on the RTL
and both netlists, the TRB latency (5 cycles on the RTL and the final
netlist, 15 at worst under contention), release 3.0's bench on the new RTL
(12 of 12 runs), the register file's hand-over (605 writes, each with its
address and data already held), the withdrawn macro, the view checks, the
self-test's power (84.82 mW and 0.077% / 0.074% in the core phase, 60.45 mW
and 0.046% / 0.050% in the link phase) and the timing comparison, which now
agrees within 1.1 ps at register pins at both corners, since release 4.0's
worst path from an SRAM's DOUT no longer leads. The hand-over check has no
bad input of its own; it failed on release 4.0's RTL (605 of 605 hand-overs
moved their registers).

The clock report failed at the slow corner, so ``make signoff`` ended with
exit status 1 after the sign-off command's PASS::

   FAIL: lite_clk registers have a skew of 0.052 ns, above the limit of 0.030 ns
   CLOCK REPORT FAIL: 1 faults at the slow corner

The 14 ``request_addr`` registers behind the register file's address gate
arrive together at 2.438 to 2.440 ns, and every other ``lite_clk`` register
at 2.389 to 2.390 ns. Below its gate the address subtree has an
``inv_4``, a ``buf_4`` and ``inv_16`` leaves, where the data gate's has an
``inv_2``, a ``buf_16`` and ``inv_16`` and ``inv_8`` leaves. Release 4.0's
layout had 0.023 ns, and run 28's rebuild of it with the shift repair
passed, so the new tree below the address gate is the cause. The ECO's trim
took the skew from 0.054 to 0.047 ns on its own extraction after two cells;
a trial that let it take two sizes at a step gave the same 0.047 ns. The
miss is listed (``lite_clk_skew``). ``lite_clk`` keeps 2.402 ns of setup
and 0.294 ns of hold at the slow corner.

Rates against read latency (``make bench-latency``, on the merged RTL of
this release):

.. list-table::
   :header-rows: 1

   * - Read latency (cycles)
     - 30
     - 60
     - 90
     - 120
     - 150
     - 180
     - 240
   * - Slowest stream (MB/s)
     - 458
     - 457
     - 456
     - 455
     - 461
     - 459
     - 445

Release and hand-off
--------------------

``make release`` on the release run's build gave ``SIGNOFF PASS`` with the
release bars (31 checks, the record 16 of 16) in 20 minutes, and ``make
handoff`` wrote the manifest of the GDS and the views.

Not run
-------

No ATPG was run for the new netlist. The lite reset race of release 4.0 cannot be
shown by a two-state simulation; the hand-over check holds the structure that rules it
out, and a gate-level simulation with delays was not run.
``make prove-survivors`` ran target by target, not as one call. The
register file's hand-over check has no bad input of its own. The gray-code
decode functions now stand in three modules of the packet buffer and the
OUT engine, which the duplicates report shows; they were not merged.
