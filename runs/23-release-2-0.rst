23 Release 2.0
==============

``make signoff THREADS=8`` ran twice in fresh clones with empty build
folders. At 1ab4e98 sign-off gave ``SIGNOFF PASS`` (29 checks passed;
frozen, rebuilt, levels, faults and record not applicable), the own checks
and the view checks passed and refused every bad input, but the clock report
failed at every corner::

   FAIL: register clock pin spare_group[0].u_spare.g_flop_0.u_flop_0/CLK has no clock
   ...
   CLOCK REPORT FAIL: 96 faults at the slow corner

The report took every register without a clock as a fault, and the 96 spare
flops keep their clocks on their own ties. It now counts them apart and
fails if a clock reaches one ("spare flops: 96, clock on their ties, on no
tree"), and the rerun of the report on that build passed. The second run, at
922a963 with ``--record``, is the release. It started from an empty build
folder in a fresh clone at 02:57 and ended at 03:57 with exit status 0::

   PASS  drc          3 of 3 items passed, 2980 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS xhc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN PASS: 8 chains, 2082 shift cycles (build/xhc_engine/final/xhc_engine.v)
   TRB LATENCY PASS: 5 cycles at most without contention, limit 5 (build/xhc_engine/final/xhc_engine.v)
   MODEL PASS fast: 2394 port slacks within 0.05 ns of the block (build/xhc_engine/views/xhc_engine_fast.lib)
   CLOCK REPORT PASS: fast corner written to build/xhc_engine/clocks/fast.txt

Every bad input of the own checks, the view checks and the clock report was
refused. Its final DEF is the same file as the first run's, byte for byte,
and so are sign-off's figures. ``runs/signoff.csv`` and ``runs/layout.png``
are this run's.

``make release`` on the same build then ran sign-off with the release bars
in a folder of its own and took 15 minutes::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xhc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` wrote the manifest of the GDS and the views, which names
the commit (922a963, with ``runs/signoff.csv`` as the record left it) and
says that its GDS is the one that sign-off judged.

Synthesis and the layout to GDS took under two minutes on 8 threads, the
views one more, sign-off 50 minutes (the DRC deck with its extra rules most
of it), and the own checks, view checks and clock report seven.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 18)
     - Release 2.0
   * - Die
     - 2,468.16 x 1,772.82 um, 4,375,603 um2
     - 2,361.12 x 1,693.44 um, 3,998,415 um2
   * - Core
     - 2,448.00 x 1,750.14 um
     - 2,340.96 x 1,670.76 um
   * - Starting utilization (floorplan check)
     - 47.2%
     - 52.1%
   * - Cache halves at x (core), banks at y (core)
     - 239.52 and 1,424.16 (centre channel 400 um); 604.80 and 926.10
     - 225.60 and 1,330.08 (centre channel 320 um); 604.80 and 926.10
   * - Context store (die)
     - (1,613.28, 1,379.70), R0, pins south, 60 um off the east edge
     - (1,466.40, 1,099.98), MX, pins north, on the cache's high half, 100 um off the east edge
   * - Port buffers (die)
     - south corners, east ones at x 1,772.16
     - south corners, east ones at x 1,665.12
   * - Pins
     - the spans of release 1.1's edges
     - the same edges and order, spans in the integration notes
   * - Global route overflow after the tree
     - 91 tracks (let through)
     - 26 tracks (let through)
   * - Router violations, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Cells at synthesis (spares)
     - 44,232
     - 45,497 (1,632)
   * - Cells after routing, cell area
     - 63,066, 1,349,748 um2
     - 63,893, 1,361,740 um2
   * - Spare cells
     - none
     - 48 groups of 34 cells, 20,292 um2, reach 503.2 um round the macros
   * - Decap
     - none
     - 3,660 cells, 128.8 pF, 46,153 um2, 2.9 uW of leakage (typical)
   * - Power at the workload (typical corner)
     - 92.1 mW
     - 91.1 mW
   * - Registers, SRAMs, clock trees, other logic
     - 34.1, 33.4, 16.1, 8.4 mW
     - 34.1, 33.4, 15.1, 8.4 mW
   * - Setup, slow corner: ``core_clk``, ``link_clk``, ``lite_clk``
     - 0.712, 0.639, 4.077 ns
     - 0.895, 0.830, 2.873 ns
   * - Hold, slow corner
     - 0.193, 0.246, 0.375 ns
     - 0.238, 0.186, 0.357 ns
   * - Hold, fast corner
     - 0.029, 0.092, 0.121 ns
     - 0.066, 0.056, 0.121 ns
   * - Shift mode, worst setup and hold
     - 23.66 ns, 0.029 ns
     - 23.93 ns, 0.056 ns
   * - ``core_clk`` registers, slow corner (min, mean, max), skew
     - 2.162, 2.307, 2.565 ns; 0.403 ns
     - 1.926, 2.076, 2.561 ns; 0.635 ns
   * - ``link_clk`` and ``lite_clk`` registers, slow corner
     - 1.132 to 1.256 ns; 2.491 to 2.538 ns
     - 1.068 to 1.201 ns; 2.110 to 2.140 ns
   * - SRAM lead, slow corner, ``core_clk`` and ``link_clk``
     - 0.135 to 0.408 ns; 0.213 to 0.371 ns
     - 0.128 to 0.726 ns; 0.207 to 0.397 ns
   * - Clock tree cells (``core_clk``, ``link_clk``, ``lite_clk``)
     - 3,622, 311, 50
     - 3,226, 319, 46
   * - Clock gate enables, worst setup at the slow corner (``core_clk``)
     - 0.853 ns
     - 0.895 ns
   * - ``scan_en``, slow corner
     - 7 levels, 1.669 to 3.191 ns
     - 7 levels, 1.783 to 3.365 ns
   * - Static IR drop, VDD and VSS
     - 0.087%, 0.066%
     - 0.096%, 0.079% (block's share 1%)
   * - Bench, coverage, mutants
     - 460 MB/s; 98.8% lines, 97.9% branches; 28 of 30, 17 of 20
     - the same

Release 1.1's per-clock figures are those of its clock report after the fix
of run 19, which agree with its sign-off. Release 2.0's come from the clock
report on the hand-off views, and the worst of each (setup 0.830 ns at the
slow corner, hold 0.056 ns at the fast corner, both on ``link_clk``) equal
sign-off's.

Hold at the fast corner is positive read both ways, 0.056 ns in sign-off
and from the views. The worst hold paths are still SRAM inputs: port 1's IN
buffer on its link side (0.056 ns), the context store (0.066 ns, the worst
on ``core_clk``) and the OUT buffers' core sides (0.084 and 0.085 ns, where
port 0's had the worst hold of release 1.1 at 0.029 ns). The packet buffers'
core-side SRAMs, clocked behind their buffers' gates, lead their registers
by 0.25 and 0.39 ns on the IN buffers and 0.73 and 0.29 ns on the OUT
buffers at the slow corner. The lead is not set by hand: the flow hangs each
SRAM clock on the branch nearest the planned 0.3 ns, and in the smaller tree
the nearest branches gave these leads, with the delay cells of hold repair
making up the rest. Port 0's OUT buffer leads by 0.73 ns, more than planned,
which costs its write side setup that it has (5.79 ns of input setup slack
at the slow corner). The ``core_clk`` skew among registers grew to 0.635 ns
at the slow corner, with every setup and hold met.

Not run: ATPG, capture at speed, dynamic IR drop and electromigration, and
the proofs of the survivors, whose units the release does not change (the
survivors and their verdicts are those of release 1.1, run 11).
