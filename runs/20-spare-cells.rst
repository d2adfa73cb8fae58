20 Spare cells for metal-only fixes
===================================

Release 2.0 adds 48 groups of spare cells (*Spare cells* in the integration
notes), so that the next release can be a metal-only fix. This run took the
RTL with the spares through synthesis and placement with ``THREADS=4`` and
compared it with the same stages at the commit before them, built in a
separate folder.

The first placement kept only 752 of the 816 spare cells. Timing-driven
global placement runs its own repair, which removed 64 spare cells (group 0
lost its ``sg13g2_buf_4``) and sized group 0's second inverter down to
``sg13g2_inv_1`` before the spare script held them. The spare cells and their
tie nets are now held before global placement, and the second placement kept
all 816 with their kit cells::

   spare cells: 6750 free lattice points at 20.0 um
   spare cells: round 8, largest move 20.0 um
   spare cells: 816 cells in 48 groups
   [WARNING RSZ-9918] 48 constant output(s), such as spare_group\[0\].u_spare.u_tie/L_LO, hold too many pins ...

The warning is expected. Each tie drives the 35 inputs of its group, which is
beyond the constraints' maximum fanout of 8, and the held nets are left
unbuffered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before spares
     - With spares
   * - Synthesized cells (spares)
     - 44,232
     - 44,598 (816)
   * - Synthesized cell area um2 (spares)
     - 954,144
     - 961,328 (12,367)
   * - Placed cell area um2
     - 1,245,689
     - 1,253,090
   * - Worst setup slack core_clk, placed, ns
     - 0.715
     - 0.080
   * - Worst hold slack, placed, ideal clocks, ns
     - -0.628
     - -0.610
   * - Trial global route overflow
     - 28
     - 131
   * - Reach of the farthest placed cell, um
     - n/a
     - 313.7

Synthesis built the rest of the design differently once the spare module was
added, with 43,782 cells where it had 44,232. The placed setup slack of
``core_clk`` fell to 0.080 ns. Its worst path is a logic path of 13 gates in
data mover channel 3 (``bursts[1]`` to ``zero_pending``) and passes no spare
cell. The trial route's overflow rose from 28 to 131. Neither was followed
beyond placement.

``make check-floorplan`` met all targets and counted 96 spare flops off the
chains. ``make report-spares`` passed, and ``make report-spares-bad`` refused
its case with all five faults named. Equivalence of the placed netlist with
the RTL passed. Sign-off's lock, design, bench and coverage checks passed
(SIGNOFF PARTIAL), as did the early run on the placed DEF and the size and
structure checks on it, with no new allowance.

Not run: the clock tree, routing, the full sign-off and mutants. Whether
sign-off's fanout check counts the spare ties is therefore not known.

Tie cells
---------

The next step gave each spare cell a tie of its own (16 ties a group), so
that no tie net drives more than three pins and a fix that takes one cell
leaves the others tied. The group then holds 32 cells and 366.5 um2, and the
48 groups 1,536 cells and 17,592 um2. The spare report now checks every
input against its group's ties and each tie against the fanout limit, and its
bad case, written by ``tests/cases/spares_bad/make_def.py``, adds a tie with
nine loads. Synthesis of the whole block moved again with that change
(45,445 cells with the spares, 43,909 without), and the placed setup slack of
``core_clk`` on release 1.1's floorplan scaled to the new outline read
-1.330 ns before the tree (run 22). The RTL runs of the reset and TRB latency
checks first failed, with no model for the spare cells, and now take the
kit's cells as a library.
