06 First whole sign-off
=======================

``make signoff THREADS=8`` at commit 990eb2c rebuilt the block from an empty
build folder: synthesis, floorplan, placement, clock trees, route, ECO,
final database, GDS and views took about eleven minutes and gave the same
layout as run 05 (hold -0.008 ns at the fast corner before the ECO, 0.078 ns
after it, 213,630 instances with fill). The floorplan check, equivalence of
the placed netlist and the withdrawn-macro check passed ahead of the
sign-off command, which then ran every check in both modes at the slow,
typical and fast corners.

Two runs of parts of the sign-off on the layouts of runs 03 and 05 had
come first and decided the last constraint changes. The crossing and
structure checks wanted the packet buffers' Gray pointers, descriptor
words and the four reset synchronizers listed, and the fixed interface bits
allowed. Shift mode missed hold on the Gray pointers into their
synchronizers (-0.81 ns, the link and core trees differ by 1.2 ns while the
tester's clocks are in phase), output hold on the link chain's end, timed
against ``core_clk`` (-0.033 ns), and then recovery from the reset ports
through the test-mode bypass (-9.5 ns against the 8 ns crossing bound).
Shift mode now holds the resets inactive by case analysis, as the tester
does while it shifts, times each chain's ports on its own clock, and keeps
no hold check on the paths between ``core_clk`` and ``link_clk``.

::

   PASS  size         2 of 2 items passed, 56 s
   PASS  bench        17 of 17 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  crossings    8 of 8 items passed, 391 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  electrical   19 of 19 items passed, 501 s
   PASS  slack        36 of 36 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 556 s
   PASS  gatesim      24 of 24 items passed, 690 s
   PASS  clocks       22 of 22 items passed, 1241 s
   PASS  power        5 of 5 items passed, 1260 s
   PASS  routing      6 of 6 items passed, 1346 s
   PASS  rtl          6 of 6 items passed, 1396 s
   PASS  ir           2 of 2 items passed, 1582 s
   PASS  lvs          11 of 11 items passed, 2142 s

The worst functional setup path at the slow corner is the two-port read
of port 0's IN buffer into its capture register, with the macro clocked
0.86 ns before the register (``u_core_gate`` and the SRAM's own tap); the
worst hold path at the fast corner is a fill beat into a cache macro
through one delay cell::

   g_port[0].u_in_buffer.g_link_writes.u_sram.u_macro/A_CLK        2.1259
   g_port[0].u_in_buffer.g_link_writes.u_sram.u_macro/A_DOUT[30]   9.0611   (6.935 clock to DOUT)
   g_port[0].u_in_buffer.u_reader.dout[30]$_DFF_P_/D               9.0623
                                                 slack (MET)       0.6626

   u_trb_cache.fill_q_data[33]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)      0.9059
   hold26731/X (sg13g2_dlygate4sd3_1)                              1.1689
   u_trb_cache.g_bank[0].u_low.u_macro/A_DIN[33]                   1.1696
   library hold time                                0.3785         1.0872
                                                 slack (MET)       0.0824

Every other check that reported passed too (lock, design, placement,
structure, grid, antenna, macros, parasitics, corners, exceptions,
constrained, sdc). The mutant draw caught 46 of 52 mutants, 2 of them
proved equivalent and 4 survivors, inside both bars. Static IR drop on VDD
was 0.07% (0.88 mV) at 138 mW, fed at every TopMetal1 pin of the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (flow)
     - Run 06
   * - Setup WNS, ``core_clk``, slow corner
     - 0.648 ns
     - 0.663 ns
   * - Hold, fast corner
     - 0.078 ns
     - 0.082 ns
   * - Shift mode
     - not timed by the flow
     - met at every corner
   * - Router violations, antennas
     - 0, 0
     - 0, 0 (routing and antenna checks)

Not finished when this record was written: the kit's DRC deck, whose
extra rules run in six parts on one core each in flat mode, and the goals,
faults and record checks that follow it. Two parts had ended, with no
error (rules LU.a after 15 minutes and LU.d after 34 minutes); the others
were still running 40 minutes in. So runs/signoff.csv, which ``--record``
writes at the end of a whole run, is not yet committed.

The own checks ran on the final netlist of this build (``make own-checks
NETLIST=build/xhc_engine/final/xhc_engine.v``, 4 threads), and each was seen
to refuse its bad input in the same run::

   SCAN PASS: 8 chains, 2148 shift cycles (build/xhc_engine/final/xhc_engine.v)
   XPROP PASS: 27 control outputs known in 384 core cycles after reset (rtl)
   XPROP PASS: 27 control outputs known in 384 core cycles after reset (netlist)
   TRB LATENCY PASS: 5 cycles at most without contention, limit 5 (rtl)
   TRB LATENCY PASS: 5 cycles at most without contention, limit 5 (build/xhc_engine/final/xhc_engine.v)

DRC of the same layout
----------------------

The kit's deck was then run alone on the GDS of this build (``signoff run
signoff/xhc_engine.toml --only drc`` with an output folder of its own, from
commit 3dcff50, whose layout files are those of this run). It ran 862
KLayout rules, the main deck in tiles and the six extra-rule parts, and
found no marker; the GDS held every shape and cell of the database. It took
6,765 s, of which the longest extra-rule part ran about 100 minutes, so a
whole sign-off of this block takes about two and a half hours. Density was
not checked, as the configuration asks for no fill::

   FAIL  drc          3 of 4 items passed, 6765 s
           fail pending/*: nothing fails under the pending row xhc_engine:drc: remove the row

The one failing item is the pending row itself, which is now removed. The
goals, faults and record checks were not part of this run, so
``runs/signoff.csv`` still waits for a whole run.
