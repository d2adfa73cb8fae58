24 Release 2.1
==============

Release 2.1 is the metal-only fix of the interrupt term on release 2.0
(plan, *Metal-only fix of release 2.1*). ``make signoff THREADS=8`` ran in
a fresh clone of 7e7ff77 with an empty build folder and ``--record``. It
started at 06:48 and ended at 07:53 with exit status 0 (3,904 s). An
earlier start at 9147f0c was stopped in the DRC deck when the session's
shell was restarted, and a trial at 0f1e82a showed that the own checks got
no RTL files in a fresh build (their list was read when make read the
file). Both fixes landed before this run.

Base
----

The flow rebuilt release 2.0 from its committed files at eight threads.
Its final DEF has the SHA-256 that run 23 recorded, and its GDS the same
checksum as run 23's once the stream's dates are left out::

   build/xhc_engine/final/xhc_engine.def: OK
   5770a3510abfcaa796deb8b7e36f99709bb648ecb706737a341c8f7fbf64ebfb  build/xhc_engine/final/xhc_engine.gds

The same DEF came out of run 23 (922a963), of the earlier whole run of
release 2.0 (1ab4e98), of two trial runs of this release and of this run.
The mask report found no layer that differs between run 23's GDS and a
rebuild.

The fix
-------

The edit found the four ``irq`` registers and their IP, IE and ERR sources
by name, and in each the old term, one ``sg13g2_and2_1`` on IP and IE. The
first attempt took the ``or2`` and ``and2`` of group 43 for interrupter 3,
and the router found the ``and2``'s output shut in by release 2.0's wires::

   unreachable: spare_group[43].u_spare.g_and.u_and

The second attempt took ``oai`` and ``inv_1`` of group 34 instead and routed
without a violation:

.. list-table::
   :header-rows: 1

   * - Interrupter
     - Cells taken
     - Place (um)
     - New wire (um)
   * - 0
     - ``oai``, ``inv_1`` of group 42
     - 782.2, 1,559.2 and 749.8, 1,566.8
     - 401
   * - 1
     - ``or``, ``and`` of group 42
     - 789.4, 1,559.2 and 686.6, 1,566.8
     - 607
   * - 2
     - ``oai``, ``inv_0`` of group 43
     - 1,082.6, 1,563.0 and 1,045.9, 1,563.0
     - 897
   * - 3
     - ``oai``, ``inv_1`` of group 34
     - 787.0, 1,264.4 and 748.8, 1,264.4
     - 1,878

Thirty-two nets changed: the twelve IP, IE and ERR nets kept their wires
and gained a branch, the eight nets between the new cells and to the
registers were routed new, and the eight tie nets and four old D nets were
cut back. Two old D nets (interrupters 2 and 3) run on Metal4 and Metal5,
so only their last Via1, the Metal2 above it and their last Via2 went, and
the rest stays on the old gate. The new wire is 3.78 mm with 181 vias, all on Metal2 and
Metal3. ``runs/fix-wires.png`` draws it.

Sign-off
--------

::

   PASS  frozen       7 of 7 items passed, 287 s
   PASS  rtl          6 of 6 items passed, 554 s
   PASS  drc          3 of 3 items passed, 2796 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 137 s
   SIGNOFF PASS xhc_engine_eco: 31 passed; not applicable: rebuilt, levels, record
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

The frozen check found 0 changes to ports, pins, pin order, outline,
placement, base layers and clock tree against release 2.0's DEF. ``equiv``
proved the fixed layout equal to the fixed RTL's synthesis and ``rtl`` to
the fixed RTL, and the equivalence tool proved the fixed final netlist equal
to the fixed RTL as well. The fault that puts back the old term was caught
by the core reset run (``irq[1] low after edge 272 with ERR and IE set``).
The mutation draw on the fixed RTL left the survivors of release 2.0 (1, 4,
93, 103 and 110), none in the interrupt logic, so no new test was owed.

The project's own checks passed and refused every bad input: the base
checksums, the abstract (``abstracts equal: 1207 pins and the rest``), the
interrupt term at both corners, the masks, the spares, scan shift through
eight chains, the four-state reset check, the TRB latency (5 cycles on the
fixed RTL and netlist), the view checks and the clock report. The mask
report::

   Masks that differ: Metal2 (drawing), Metal3 (drawing), Via1 (drawing), Via2 (drawing)
   Masks declared: Via1, Metal2, Via2, Metal3
   PASS

The new term at the slow corner has 5.420 ns of setup slack at worst (from
ERR of interrupter 3) and at the fast corner 0.294 ns of hold slack at worst
(from IE of interrupter 0), on the hand-off parasitics. No repair was
needed. The added branches load the source registers: IE of interrupter 2,
an ``sg13g2_sdfrbpq_1``, now drives 0.091 pF, and its clock-to-output grew
to 0.740 ns, so its path into ``s_axil_rdata[1]`` on ``lite_clk`` is the
worst of that clock at 2.470 ns (2.873 ns in release 2.0). The block's worst
setup and hold are release 2.0's.

The spare report lists the eight taken cells against the ``USED`` bits.
The free ``oai`` cells now reach every placed cell within 541.7 um round
the macros, and the other taken kinds within 501.2 to 511.3 um.

``make release`` on the same build then ran sign-off with the release bars
in a folder of its own and took 23 minutes::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xhc_engine_eco: 32 passed; not applicable: rebuilt, levels

``make handoff`` wrote the manifest of the GDS and the views into
``build/xhc_engine_eco/handoff/``. It names the commit (7e7ff77, with
``runs/signoff.csv`` as the record left it) and says that its GDS is the one
that sign-off judged. ``runs/signoff.csv`` and ``runs/layout.png`` are this
run's. CI (``.ci/run`` in a fresh clone of 7e7ff77 with an empty HOME on 4
threads, beside this run's DRC) passed in 862 s.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 23)
     - Release 2.1
   * - Cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
   * - Spare cells taken
     - none
     - 8: ``oai``, ``inv_1``, ``or``, ``and`` of group 42; ``oai``,
       ``inv_0`` of group 43; ``oai``, ``inv_1`` of group 34
   * - Nets rerouted
     - n/a
     - 32 (12 with a new branch, 8 new, 12 cut back)
   * - Masks changed
     - n/a
     - Via1, Metal2, Via2, Metal3
   * - Wire length, vias
     - 6,032,918 um, 554,665
     - 6,036,278 um, 554,792
   * - New term, worst setup (slow) and hold (fast)
     - n/a
     - 5.420 ns, 0.294 ns
   * - Setup, slow corner, ``core_clk``, ``link_clk``, ``lite_clk`` (clock report)
     - 0.895, 0.830, 2.873 ns
     - 0.895, 0.830, 2.470 ns
   * - Hold, fast corner, ``core_clk``, ``link_clk``, ``lite_clk`` (clock report)
     - 0.066, 0.056, 0.121 ns
     - 0.066, 0.056, 0.121 ns
   * - Functional mode, worst setup and hold (sign-off)
     - 0.830 ns, 0.056 ns
     - 0.830 ns, 0.056 ns
   * - Shift mode, worst setup and hold
     - 23.93 ns, 0.056 ns
     - 23.93 ns, 0.056 ns
   * - ``core_clk`` skew among registers, slow corner
     - 0.635 ns
     - 0.635 ns
   * - Power at the workload
     - 91.08 mW
     - 91.08 mW
   * - Static IR drop, VDD and VSS
     - 0.096%, 0.079%
     - 0.096%, 0.079%
   * - Cell area after routing, die
     - 1,361,740 um2, 3,998,415 um2
     - the same
   * - Cells at synthesis
     - 45,497
     - 45,567 (16 spare cells and ties fewer in the RTL)
   * - Bench, coverage, mutants
     - 460 MB/s; 98.8% lines, 97.9% branches; 28 of 30, 17 of 20
     - 460 MB/s; 98.9% lines, 98.1% branches; 28 of 30, 17 of 20
   * - Abstract (LEF)
     - 1,207 pins
     - equal pin by pin
   * - Timing views, views against the block
     - 2,394 port slacks within 0.05 ns
     - renewed, 2,394 port slacks within 0.05 ns
   * - DRC with the extra rules, LVS
     - 0 markers, pass
     - 0 markers, pass

Changes to the reference model and the testbench
-------------------------------------------------

The model and the bench were not locked for this release. Every change is in
``eco/irq_error_bench.patch``, written from the interface specification, and
no check was removed. The bench is capped at twelve runs, so the new directed
cases run inside ``test=event_ring`` and the four reset runs.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Model: each interrupter records ERR, its error count and the edge of
       its last error response; a failed segment table read goes to the
       interrupter that owns the table
     - ERR and its edge are checked against the new rule
   * - Model: a failed event write is not counted as answered; it loses the
       event, sets ERR and gives its slot back, and one event write is in
       flight at a time
     - the specification reuses the slot of a failed write for the next event
   * - Model: a one-beat write error, one-shot failed beats, and the table
       reads of each interrupter with the edge and address of the last one
     - to fail one event slot alone, two events in a row, and a restart
       against a table read in flight
   * - Model: a core reset clears the model's IE and ERR
     - the Resets table clears them, so an irq high with IE clear after a
       core reset is a failure
   * - Memory model: passes each B response's error flag to the model and
       reports every segment table R beat
     - the edges of error responses
   * - AXI4-Lite driver: records the ``core_clk`` edge of each W handshake and
       of each AR handshake, and each IMAN write's edge and data
     - the specification counts a register write from its W handshake
   * - irq monitor: a rise is allowed when ERR explains it, exactly three
       edges after the error response, or at the second edge after the W
       handshake of an IMAN write that sets IE; with ERR and IE set, irq must
       stay high until the second edge after a write that clears either
     - the new rule; before, the monitor excused IMAN writes by a window
   * - irq monitor: the floor between two moderated rises is 32 x IMOD + 1
       cycles (was 32 x (IMOD - 1)); rises caused by ERR stay out of the
       moderation figures
     - the specification now gives the interval
   * - irq monitor: interrupters with no ring running are checked too (irq
       low with IE clear, a rise needs an event or an error)
     - release 2.0's monitor skipped them, and ERR can raise irq there
   * - ``test=event_ring``: an error on each of the four interrupters (irq
       at the response's third edge, the other lines quiet, IMAN and
       STATUS.RING_ERROR read back, irq falls at the second edge after the
       clearing write); the same with IE clear (no irq, ERR reads 1, irq at
       the second edge after the write that sets IE); an event write error
       with IP set (irq held by IP after ERR is cleared, the next event takes
       the lost slot); two events in a row of which the first write fails;
       ERR during moderation with IMOD 24 (irq at once, IP unchanged, the
       next IP exactly 769 cycles after the first); an error and an ERR
       clear on the same edge, one edge before and one after; a restart
       against a failing table read in flight; IP and irq exactly at the
       fourth and fifth edges after an event write's response
     - the directed cases that the release asks for, and the rows that the
       review added
   * - Each reset run (core, link, AXI4-Lite, bridge): first sets ERR and IE
       on interrupter 1, applies that reset alone, and reads IMAN in the
       first cycle after release (core: irq low 0.5 ns after the reset
       asserts and IMAN 0; the others: irq high and IMAN 110)
     - each reset alone with ERR and IE set, and an access in the first cycle
       after each reset ends
   * - A missed edge prints ``BENCH MISS`` and the run goes on, failing at its
       end
     - so that one miss does not hide the cases after it

Not run
-------

Not run for this release: ATPG (the integration notes list what a pattern
set must now cover), capture timing at speed, dynamic IR drop and
electromigration, the survivor proofs (the survivors and their units are
those of release 2.0), and the rebuilds of releases 1.0 and 1.1 from their
commits. The bench checks the fourth edge after an event write only through
irq at the fifth, checks IP across link and AXI4-Lite resets only where
the directed cases read IMAN, and does not direct the rules that IMOD is
read at each load and that a restart leaves IP and the counter alone. The
reset runs release each reset at one phase of ``lite_clk`` only.
