31 Release 4.2
==============

Release 4.2 is the layout of the parking mend (run 30): every word that the
link gives to an IN buffer now counts as its port's activity. ``make
signoff`` at eca3bc7, the first full sign-off of that RTL, failed on two
items that the pending list does not cover::

   xhc_engine:electrical:port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_rvalid
   xhc_engine:goals:cell_area_um2: 1.4032e+06 (at most 1.4e+06)

Port buffer
-----------

The repair after the clock tree had moved the enable of the AXI manager's
read data clock gate (``u_axi_manager.u_r_data_gate``) from the buffer of
``m_axi_rvalid`` onto the port's own net. The tree, route and ECO stages now
set ``dont_touch`` on every port net around their repairs (10e1234). A
trial layout of the mended RTL also showed that the ECO's SRAM lead step can
leave a hold miss behind: it moved three clock branches and took fast-corner
hold to -0.005 ns on port 0's OUT buffer (``sram_data[23]`` into DIN). When a
moved lead leaves a setup or hold miss, the ECO now repairs once more,
routes the touched nets and extracts again. That trial then ended at 0.076
ns of setup and 0.086 ns of hold, and sign-off's electrical check passed.

Cell area
---------

We rebuilt release 4.1 (90d27eb, on 4 threads) beside the mended RTL and
counted both by cell kind. At placement the two are within 240 um2
(2,375,784 against 2,375,548 um2 with macros), so the growth came after the
tree. The route stage's ``repair_design`` adds about 9,800 um2 on global
routes in both, and release 4.1's setup repair took part of it back by
removing 103 buffers, while this netlist's setup slack
was already above the route stage's margin, so its setup repair did
nothing. The flow's own count after the ECO was 1,404,393 um2.

After setup repair on global routes, the route stage now runs
``repair_timing -recover_power 100 -setup_margin 0.2``, which downsizes
cells with more than 0.2 ns of setup slack, and then repairs setup and hold
as before (716d8f9). On global routes, with the same placement:

.. list-table::
   :header-rows: 1

   * - Recovery
     - Area after hold repair (um2)
     - Setup on global routes (ns)
     - Setup after detailed routing (ns)
     - After the ECO, setup / hold (ns)
     - Cell area, final (um2)
   * - none
     - 1,403,097
     - 0.116
     - 0.085
     - 0.076 / 0.086
     - 1,404,393
   * - before setup repair, no margin
     - 1,396,152
     - 0.112
     - -0.154
     - 0.038 / 0.075
     - 1,397,527
   * - after setup repair, no margin
     - 1,393,704
     - 0.070
     - -0.213
     - 0.023 / 0.081
     - 1,395,511
   * - after setup repair, 0.1 ns
     - 1,393,568
     - 0.078
     - -0.239
     - 0.023 / 0.033
     - 1,393,835
   * - after setup repair, 0.2 ns (chosen)
     - 1,395,729
     - 0.116
     - -0.145
     - 0.045 / 0.086
     - 1,397,306

Extraction after detailed routing reads the downsized cells' long wires
slower than the global-route estimate. The worst path at -0.145 ns runs from
a ``lite_clk`` ``request_addr`` register into the self-test sequencer's
address, through an ``sg13g2_nor2b_2`` that drives 0.133 pF with a 0.9 ns
transition. The ECO repairs setup to its 0.02 ns margin and routes 494 nets
anew. A margin of 0.2 ns keeps the most setup slack of the trials and still
leaves the area 2,694 um2 under the goal.

Timing comparison
-----------------

``make signoff`` at 716d8f9 gave SIGNOFF PASS, and the comparison of the
flow's timing with sign-off's failed at the fast corner::

   TIMING MISS: fast setup, all: the flow gives 2.7558 ns, sign-off 2.6483 ns, which differ by 107.5 ps

Sign-off's worst fast setup at register pins is the self-test's enable into
the context store's ``BIST_EN`` latch (``u_mbist.u_sequencer.enable`` to
``u_context_store.u_sram.u_bist_latch.u_cell/D``), whose check is a latch
setup. The comparison took only plain setup checks, so it compared another
path. The flow times the latch at 2.6482 ns. The comparison now counts latch
checks with setup and hold, as sign-off's items do (2d1599b), and agrees
within 2.9 ps at both corners.

Sign-off runs
-------------

``make signoff THREADS=8`` ran from fresh clones with empty build folders at
716d8f9 and at 2d1599b, the release's, whose ``--record`` wrote
``runs/signoff.csv``. Both gave the same layout and SIGNOFF PASS. The
release run::

   PASS  bench        17 of 17 items passed, 109 s
   PASS  crossings    15 of 15 items passed, 162 s
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  clocks       22 of 22 items passed, 543 s
   PASS  mutants      2 of 2 items passed, 732 s
   PASS  lvs          11 of 11 items passed, 873 s
   PASS  drc          3 of 3 items passed, 2573 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: bench_min_stream_mbps=455 synth_cells=47948 die_area_um2=4.0609e+06 core_area_um2=3.9731e+06 cell_area_um2=1.3973e+06 wire_length_um=6.2871e+06 power_mw=93.947 period_ns=8.333 setup_slack_ns=0.085088 hold_slack_ns=0.082349 timed_endpoints=78422 exceptions=10 excepted_endpoints=608 max_delays_ns=8
   SIGNOFF PASS xhc_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup path is the self-test's read of port 1's OUT buffer into
its comparison (the macro's DOUT to ``u_core_compare.odd_all``, 0.085 ns).
The worst hold is ``usb0_in_desc[1]`` into port 0's link slice (0.082 ns at
the fast corner, both modes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (run 29)
     - Release 4.2 (run 31)
   * - Setup, slow (ns)
     - 0.017
     - 0.085
   * - Hold, slow / fast (ns)
     - 0.171 / 0.048
     - 0.183 / 0.082
   * - Shift setup / hold (ns)
     - 16.52 / 0.048
     - 15.09 / 0.082
   * - ``core_clk`` / ``link_clk`` / ``lite_clk`` skew, slow (ns)
     - 0.364 / 0.121 / 0.052
     - 0.377 / 0.114 / 0.019
   * - SRAM leads, most off plan (ns)
     - 0.065
     - 0.080
   * - Synthesis cells
     - 48,107
     - 47,948
   * - Starting utilization
     - 52.4%
     - 52.3%
   * - Cell area after routing (um2)
     - 1,396,832
     - 1,397,306
   * - Global route overflow after the tree (tracks)
     - 28
     - 32
   * - Power at the workload (mW)
     - 93.7
     - 93.9
   * - IR drop VDD / VSS
     - 0.080% / 0.095%
     - 0.128% / 0.110%
   * - Self-test power, core / link phase (mW)
     - 84.8 / 60.5
     - 85.1 / 61.0
   * - Slowest stream at 1 us (MB/s)
     - 455
     - 455
   * - Mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Coverage, lines / branches
     - 99.3% / 98.4%
     - 99.3% / 98.4%

The ``lite_clk`` skew is back under release 2.1's 0.030 ns, since the tree
below the register file's address gate was built anew; the row that listed
it is gone. The worst VDD drop moved to the west edge beside port 0's OUT
buffer (1.54 mV at ``u_reader.dout[0]``).

Own checks
----------

The project's own checks passed and refused every bad input: the floorplan
(starting utilization 52.3%, placed 59.8%), the abstract against release
2.1's, the Liberty checks, the spare report (every kind within 385.0 um),
the decap check (144 of 232 strap ends, listed), scan shift through eight
chains (2,132 cycles), the four-state reset check on the RTL and both
netlists, the TRB latency (5 cycles on the RTL and the final netlist, 15 at
worst under contention), release 3.0's bench on the new RTL (12 of 12
runs), the register file's hand-over (605 writes), the withdrawn macro, the
view checks, the clock report at all three corners, the self-test's power
(85.14 mW, 0.077% / 0.074% in the core phase; 61.00 mW, 0.068% / 0.041% in
the link phase) and the timing comparison.

``make prove-survivors`` passed every proof on this RTL in 7 minutes on 4
threads, the mover pair with the IN buffers' word counts as inputs, and
``make prove-survivors-bad`` refused all of its bad inputs.

The layout picture's trial route stopped on this placement with GRT-0229
(edge usage 65535 against 2,800), with the fifteen gated clocks of 129 to
145 registers routed as signals. The picture script now leaves every clock
gate's output out of that route, as it did the ungated clocks (23951d6,
after the release commit; the picture does not feed the layout).

Release and hand-off
--------------------

``make release`` on the release run's build gave ``SIGNOFF PASS`` with the
release bars (31 checks, the record 16 of 16) in 16 minutes, and its
``make handoff`` wrote the manifest of the GDS and the views. CI passed in a
fresh clone of 23951d6 with an empty HOME in 8 minutes on 4 threads, and at
716d8f9 in 9 minutes.

Not run
-------

No ATPG was run for the new netlist. ``make bench-latency`` was not run on
this RTL; its rates are release 4.1's (run 29). The area recovery's margin
was chosen from the five trials above, on one placement.
