25 Release 3.0
==============

Release 3.0 is the full-layer respin of release 2.1 (plan, *Release 3.0*).
``make signoff THREADS=8`` ran in a fresh clone of 0264d16 with an empty
build folder and ``--record``. It started at 11:21 and ended at 12:33 with
exit status 0 (72 minutes). An earlier start at 67308d8 was cut off in the
DRC deck when the session's machine stopped. The commits between the two
changed documents and proof harnesses only, and the layout, the flow's
reports and sign-off's figures before the DRC deck were the same.

Sign-off
--------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 748 s
   PASS  lvs          11 of 11 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 3268 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: bench_min_stream_mbps=460 synth_cells=45506 die_area_um2=3.9984e+06 core_area_um2=3.9112e+06 cell_area_um2=1.3642e+06 wire_length_um=6.1139e+06 power_mw=92.313 period_ns=8.333 setup_slack_ns=0.70182 hold_slack_ns=0.032106 timed_endpoints=74893 exceptions=12 excepted_endpoints=14414 max_delays_ns=8
   SIGNOFF PASS xhc_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed in both modes at all three corners, with the kit's DRC
deck and its extra rules (0 markers) and LVS. The goals now hold the die's
width and height exactly to release 2.1's, hold slack at 0 or more, and 0
DRC markers and router violations, beside release 2.1's power, cell area,
synthesis cells, die area and bench goals. The fault that restores the old
interrupt term (IP and IE only) was caught by the bench. The mutation draw
on the folded RTL left the survivors of release 2.1, 1, 4, 93, 103 and 110
(28 of 30 caught, 17 of 20 among the control mutants), so no new proof or
row was owed.

The project's own checks passed and refused every bad input: the floorplan
(starting utilization 52.2%), the abstract (``abstracts equal: 1207 pins
and the size``), the Liberty checks of every stage, the spare report, the
decap check, scan shift through eight chains (2,082 cycles), the four-state
reset check on the RTL and both netlists, the TRB latency (5 cycles on the
RTL and the final netlist, 15 at worst under contention), the withdrawn
macro, the view checks, the clock report and the timing comparison.

Flow against sign-off
---------------------

Every stage that times cells now reads the Liberty that sign-off reads
(plan, *Cell libraries*). ``make compare-timing`` sets the final database's
own timing, on sign-off's parasitics, beside sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - slow, setup
     - 0.7017
     - 0.7018
     - -0.1
   * - slow, hold
     - 0.1497
     - 0.1492
     - 0.6
   * - fast, setup
     - 2.8122
     - 2.8121
     - 0.1
   * - fast, hold
     - 0.0323
     - 0.0321
     - 0.2
   * - slow, output setup and hold
     - 1.6707, 0.2349
     - 1.8672, 0.4303
     - -196.5, -195.5
   * - fast, output setup and hold
     - 2.9736, 0.0728
     - 3.0080, 0.1368
     - -34.4, -64.1

At register pins the two agree within 1 ps. At the outputs the flow is
pessimistic by up to 197 ps, because the router's timer measures an output's
budget from the reference register's early clock arrival for setup and from
its late arrival for hold, the reverse of sign-off's (plan, *Cell
libraries*). The comparison allows that direction only. A copy of sign-off's
report with the setup figure moved by 10 ps was refused.

Clock trees
-----------

``make report-clocks`` reads the final DEF, the hand-off parasitics and
sign-off's Liberty at each corner. At the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers, min / mean / max (ns)
     - Skew (ns)
     - Worst setup, hold (ns)
   * - ``core_clk``
     - 2.408 / 2.537 / 2.696
     - 0.288
     - 0.846, 0.149
   * - ``link_clk``
     - 0.977 / 1.013 / 1.083
     - 0.106
     - 0.702, 0.159
   * - ``lite_clk``
     - 2.507 / 2.520 / 2.528
     - 0.022
     - 3.166, 0.318

Each SRAM clock pin is built on a branch of its own to the lead that the
plan sets for it, and the report fails a lead more than 0.10 ns from plan:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Planned lead (ns)
     - Achieved (ns)
   * - port 0 IN buffer, ``A_CLK`` (``core_clk``)
     - 0.15
     - 0.144
   * - port 0 IN buffer, ``B_CLK`` (``link_clk``)
     - 0.35
     - 0.388
   * - port 0 OUT buffer, ``A_CLK``
     - 0.20
     - 0.152
   * - port 0 OUT buffer, ``B_CLK``
     - 0.30
     - 0.251
   * - port 1 IN buffer, ``A_CLK``
     - 0.25
     - 0.270
   * - port 1 IN buffer, ``B_CLK``
     - 0.35
     - 0.366
   * - port 1 OUT buffer, ``A_CLK``
     - 0.25
     - 0.280
   * - port 1 OUT buffer, ``B_CLK``
     - 0.30
     - 0.296
   * - context store
     - 1.00
     - 1.077
   * - TRB cache bank 0 high
     - 0.45
     - 0.486
   * - TRB cache bank 0 low
     - 0.35
     - 0.345
   * - TRB cache bank 1 high
     - 0.45
     - 0.384
   * - TRB cache bank 1 low
     - 0.55
     - 0.547

The largest miss is 0.077 ns (context store). The timing ECO resized one
tree cell of ``lite_clk`` and rerouted 20 nets, which took that clock's
register skew from 0.033 to 0.019 ns on the ECO's own extraction (0.022 ns
in the report).

Hold
----

The worst hold path of the block is at the fast corner, 0.032 ns in
sign-off, in the flow and from the views (the clock report reads them). It
runs from ``g_port[0].u_in_buffer.u_reader.sram_addr[4]`` through one
``sg13g2_dlygate4sd2_1`` to ``A_ADDR[4]`` of port 0's IN buffer macro, whose
hold time is 0.322 ns. The macro's clock reaches its pin 0.056 ns after the
address register's clock, through the macro's own lead branch. At the slow corner the worst hold is 0.149 ns. The model check found
every one of the 2,394 port slacks within 0.05 ns of the block at each
corner.

Floorplan, decap and routing
----------------------------

The floorplan placed all 1,207 pins from release 2.1's abstract, and the
new abstract's pins and size equal release 2.1's pin by pin. Starting
utilization is 52.2% and placed utilization 59.6%. The route stage placed
4,548 decap cells (160.6 pF) before detailed routing:

.. list-table::
   :header-rows: 1

   * - Target
     - Targets
     - With decap
   * - clock buffer
     - 878
     - 855
   * - clock inverter
     - 3,266
     - 3,208
   * - clock gate
     - 347
     - 341
   * - SRAM strap end
     - 232
     - 144

The 88 strap ends without decap are the outer ends of the four port
buffers, beyond the core edge (``decap_strap_ends``). Global routing after
the tree ended with 51 tracks of overflow, with 109% at the tightest gcell
near the context store's north-west corner (``route_overflow``). The route
stage lets up to 100 through, and detailed routing ended with 0
violations.

Spare cells
-----------

The 48 groups hold 1,728 cells, every ``USED`` bit is 0, and every group has
an antenna diode. Every placed cell is within 389.6 um of a free cell of
each kind along a path round the macros (``sg13g2_xor2_1``, the farthest
kind; limit 510 um).

Release and hand-off
--------------------

``make release`` on the same build ran sign-off with the release bars in a
folder of its own and took 20 minutes::

   PASS  drc          3 of 3 items passed, 1140 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xhc_engine: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff`` wrote the manifest of the GDS and the views into
``build/xhc_engine/handoff/``. It names the commit (0264d16, with
``runs/signoff.csv`` as the record left it) and says that its GDS is the one
that sign-off judged. ``runs/signoff.csv`` and ``runs/layout.png`` are this
run's. CI (``.ci/run`` in a fresh clone of 704e9df with an empty HOME on 4
threads) passed in 464 s.

Two clock report bad inputs now come from one DEF rewriting script
(a4bdbbb), in place of the two that this run used. ``make report-clocks-bad``
with the new script on this run's build refused all four bad inputs, with
the same lines.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 24)
     - Release 3.0
   * - Functional mode, worst setup and hold (sign-off)
     - 0.830 ns, 0.056 ns
     - 0.702 ns, 0.032 ns
   * - Shift mode, worst setup and hold
     - 23.93 ns, 0.056 ns
     - 24.08 ns, 0.032 ns
   * - Setup, slow corner, ``core_clk``, ``link_clk``, ``lite_clk`` (clock report)
     - 0.895, 0.830, 2.470 ns
     - 0.846, 0.702, 3.166 ns
   * - Hold, fast corner, ``core_clk``, ``link_clk``, ``lite_clk`` (clock report)
     - 0.066, 0.056, 0.121 ns
     - 0.032, 0.061, 0.096 ns
   * - Flow against sign-off, register pins
     - the flow timed with another Liberty; fast ``core_clk`` hold 0.016
       against 0.029 ns (run 19)
     - within 1 ps at both corners
   * - Register skew, slow corner, ``core_clk``, ``link_clk``, ``lite_clk``
     - 0.635, 0.133, 0.030 ns
     - 0.288, 0.106, 0.022 ns
   * - SRAM leads, slow corner
     - one 0.3 ns target, 0.13 to 0.73 ns on ``core_clk``, 0.21 to 0.40 ns
       on ``link_clk``
     - planned per pin, at most 0.077 ns from plan
   * - Decap at SRAM strap ends, all decap
     - 114 of 232; 3,660 cells, 128.8 pF
     - 144 of 232; 4,548 cells, 160.6 pF
   * - Global-route overflow after the tree, bound of the route stage
     - 26 tracks, 1,000
     - 51 tracks, 100
   * - Spare reach round the macros
     - 503.2 um to group centres, 541.7 um for the free ``oai`` after the fix
     - 389.6 um to the cells themselves, every kind
   * - Power at the workload
     - 91.08 mW
     - 92.31 mW
   * - Static IR drop, VDD and VSS
     - 0.096%, 0.079%
     - 0.096%, 0.089%
   * - Cell area after routing, die
     - 1,361,740 um2, 3,998,415 um2
     - 1,364,209 um2, 3,998,415 um2
   * - Cells at synthesis (sign-off's count), placed
     - 45,567, 63,893
     - 45,506, 64,469
   * - Wire length, vias
     - 6,036,278 um, 554,792
     - 6,113,870 um, 558,701
   * - Bench, coverage, mutants
     - 460 MB/s; 98.9% lines, 98.1% branches; 28 of 30, 17 of 20
     - 460 MB/s; 98.9% lines, 98.1% branches; 28 of 30, 17 of 20
   * - Abstract (LEF)
     - 1,207 pins
     - equal pin by pin
   * - Timing views against the block
     - 2,394 port slacks within 0.05 ns
     - renewed, 2,394 port slacks within 0.05 ns at each corner
   * - DRC with the extra rules, LVS
     - 0 markers, pass
     - 0 markers, pass

The worst setup path of the block is port 0's OUT buffer read on
``link_clk``, from ``B_DOUT[18]`` of the macro into its ``dout`` register
(0.702 ns). Its slack follows that macro's ``B_CLK`` lead, 0.251 ns against
the 0.30 ns planned, where release 2.1's tree had given the link-side pins
up to 0.40 ns. The worst hold path is the SRAM address path above.

Not run
-------

Not run for this release: ATPG, capture timing at speed, dynamic IR drop
and electromigration, and the rebuilds of releases 1.0 and 1.1 from their
commits. The survivor proofs ran on the folded RTL during the release (run
11), not in this run. The flow's output figures are not held to sign-off's
within 5 ps, only to be no better.
