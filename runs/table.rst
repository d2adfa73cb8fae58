Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the SDC's uncertainty; hold is the worst of
the slow and fast corners. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or change
     - Stage reached
     - WNS ns
     - TNS ns
     - Worst hold ns
     - Overflow
     - DRC count
     - Cell area um2
   * - 01-first-synthesis
     - 612d949
     - synthesis
     - 0.01 (estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 1,157,254
   * - 02-trial-placement
     - 612d949
     - global placement, trial global route
     - -0.177
     - -1.53
     - -0.613 (ideal clocks)
     - 13,348
     - n/a
     - 1,157,254 (synthesis)
   * - 03-first-clock-tree-and-route
     - 612d949 with the clock tree and route stages
     - detailed route (over a global overflow)
     - 0.041
     - 0.00
     - 0.061 (fast)
     - 12,890
     - 0
     - 1,513,046
   * - 04-floorplan-for-routing
     - cache lower, channels 400 and 150 um, bridge rows, one cut of 0.3
     - clock tree, global route
     - 0.804 (tree)
     - 0.00
     - 0.100 (fast, tree)
     - 934
     - n/a
     - n/a
   * - 05-routed-layout
     - context store over the high half, whole centre channel blocked, ECO
     - final, GDS and views
     - 0.648
     - 0.00
     - 0.078 (fast)
     - 355 (let through)
     - 0
     - 1,495,379
   * - 06-first-signoff
     - 990eb2c, make signoff from an empty build
     - sign-off of the routed layout (DRC unfinished)
     - 0.663
     - 0.00
     - 0.082 (fast)
     - 355 (let through)
     - 0 (deck run alone on the same GDS)
     - 1,495,379
   * - 07-second-review
     - 8d8f6c3 to 49199e5, the second review's RTL and a scan enable tree
     - final, GDS and views
     - 0.480
     - 0.00
     - 0.064 (fast)
     - 3,191 (let through)
     - n/a
     - 1,473,013
   * - 08-second-signoff
     - cfa75d4, make signoff
     - sign-off of the routed layout, SIGNOFF PASS
     - 0.750
     - 0.00
     - 0.070 (fast)
     - 3,191 (let through)
     - 0
     - 1,473,013
   * - 09-context-store-east
     - 875627e, context store against the east edge, cuts of 0.15 on
       Metal4 and Metal5
     - final, GDS and views
     - 0.696
     - 0.00
     - 0.055 (fast)
     - 89 (let through)
     - n/a
     - 1,461,501
   * - 10-third-signoff
     - 875627e, make signoff
     - sign-off of the routed layout, SIGNOFF PASS
     - 0.756
     - 0.00
     - 0.056 (fast)
     - 89 (let through)
     - 0
     - 1,461,501
   * - 11-survivor-proofs
     - RTL of 875627e, formal proofs of mutants 1, 4 and 106, later 30
     - proofs pass, RTL unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13-clock-tree-and-scan-enable
     - 03e627f, scan enable tree under a central root and timed in shift
       mode, SRAM taps try the root, a buffer at the link clock pin, skew
       bound 0.3 ns
     - final and views; sign-off of slack and electrical limits
     - 0.724
     - 0.00
     - 0.039 (fast)
     - 147 (let through)
     - n/a
     - 1,482,514
   * - 14-handoff-views
     - checks of the hand-off views, on the views of run 10 (875627e)
     - every view check passed, every bad view refused
     - 0.756 (run 10)
     - 0.00
     - 0.056 (fast, run 10)
     - 89 (let through)
     - 0
     - 1,461,501
   * - 15-release
     - 66b30d3, make signoff in a fresh clone from an empty build, then
       make release
     - sign-off of the routed layout, SIGNOFF PASS
     - 0.724
     - 0.00
     - 0.039 (fast)
     - 147 (let through)
     - 0
     - 1,482,514
   * - 16-power-and-area-by-unit
     - cells, area, enable groups and power by unit of run 15's build
     - measurement, nothing built
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,482,514 (run 15)
   * - 17-clock-gating
     - clock gates on every enabled group of four bits or more; first
       layout, then the staging arrays in blocks (368 tracks, route
       failed), the tree's spacing rule on the port trees (273) and a
       60 um channel east of the context store (91)
     - final and views; sign-off without DRC, LVS and the function checks
     - 0.639
     - 0.00
     - 0.029 (fast)
     - 91 (let through)
     - n/a
     - 1,349,748
   * - 18-release-1-1
     - f4847f8, make signoff in a fresh clone from an empty build, then
       make release
     - sign-off of the routed layout, SIGNOFF PASS
     - 0.639
     - 0.00
     - 0.029 (fast)
     - 91 (let through)
     - 0
     - 1,349,748
   * - 19-hold-views
     - hand-off views from sign-off's cell Liberty and from parasitics extracted off the final DEF, on run 18's layout
     - views and clock report
     - 0.712 (clock report)
     - 0.00
     - 0.029 (fast, views and sign-off alike)
     - n/a
     - n/a
     - 1,349,748
   * - 20-spare-cells
     - 48 groups of spare cells, held from global placement on
     - global placement, trial global route
     - 0.080
     - 0.00
     - -0.610 (ideal clocks)
     - 131
     - n/a
     - 961,328 (synthesis)
   * - 21-decap
     - decap before detailed routing on run 18's clock-tree database
     - routing, ECO, GDS, sign-off LVS
     - 0.599
     - 0.00
     - 0.007 (fast, route stage)
     - 91 (let through)
     - 0 (router)
     - 1,349,748 (logic)
   * - 22-outline
     - outline of release 2.0: release 1.1's floorplan scaled, channel and mouth variants, the stacked context store, the final spare groups and a 100 um channel east of the store
     - detailed routing of each trial
     - 0.774 (route stage)
     - 0.00
     - 0.037 (fast, route stage)
     - 26 (trials 18 to 1,197)
     - 0 (router)
     - n/a
   * - 23-release-2-0
     - 922a963, make signoff in a fresh clone from an empty build, then
       make release
     - sign-off of the routed layout, SIGNOFF PASS
     - 0.830
     - 0.00
     - 0.056 (fast)
     - 26 (let through)
     - 0
     - 1,361,740
   * - 24-release-2-1
     - 7e7ff77 on release 2.0's rebuilt layout, make signoff in a fresh
       clone from an empty build, then make release
     - metal-only fix signed off, SIGNOFF PASS with the frozen check
     - 0.830
     - 0.00
     - 0.056 (fast)
     - 26 (release 2.0's routing)
     - 0
     - 1,361,740
   * - 25-release-3-0
     - 0264d16, make signoff in a fresh clone from an empty build, then
       make release
     - full-layer respin signed off, SIGNOFF PASS
     - 0.702
     - 0.00
     - 0.032 (fast)
     - 51 (let through up to 100)
     - 0
     - 1,364,209
   * - 26-release-4-0-outline
     - 11fc4fc, make -k ci, then the layout on to the abstract
     - ECO on the routed layout, not signed off
     - 0.054 (own extraction)
     - 0.00
     - 0.077 (fast)
     - 51 (let through up to 100)
     - 0 (router)
     - 1,375,395 (route stage)
   * - 27-release-4-0 (first run)
     - fc1cfff, make signoff from an empty build
     - SIGNOFF FAIL: structure (latches not listed) and gate simulation
       (model field unset); clock report: one SRAM lead and two BIST_EN
       windows
     - 0.056
     - 0.00
     - 0.081 (fast)
     - 48 (let through up to 100)
     - 0
     - 1,375,700
   * - 27-release-4-0
     - c01c256, make signoff in a fresh clone from an empty build, then
       make release
     - memory self-test and full-layer respin signed off, SIGNOFF PASS
     - 0.019
     - 0.00
     - 0.067 (fast)
     - 59 (let through up to 100)
     - 0
     - 1,378,120
   * - 28-shift-hold
     - f943ac3 and f8d8635 on release 4.0, make final, then sign-off's
       slack, electrical, sdc, constrained, exceptions and crossings checks
     - final layout with shift-mode hold repaired across core_clk and
       link_clk, not signed off
     - 0.024
     - 0.00
     - 0.036 (fast, both modes)
     - 58 (let through up to 100)
     - 0 (router)
     - 1,384,498
   * - 29-release-4-1
     - 90d27eb, make signoff in a fresh clone from an empty build (and
       307b8b3 before the test for mutant 91, the same layout)
     - five RTL repairs and shift-mode hold across the clocks, SIGNOFF PASS;
       the clock report fails on lite_clk's skew (listed)
     - 0.017
     - 0.00
     - 0.048 (fast, both modes)
     - 28 (let through up to 100)
     - 0
     - 1,396,832
   * - 30-parking-activity-trial
     - fda4046 and d6fce22, make gds from an empty build, then sign-off's
       equivalence and crossings checks
     - final layout with the parking mend, not signed off
     - 0.025 (ECO's extraction)
     - 0.00
     - 0.081 (fast)
     - 33 (let through up to 100)
     - 0 (router)
     - 1,403,159 (flow's summary)
   * - 31-release-4-2
     - 2d1599b, make signoff in a fresh clone from an empty build (and
       716d8f9 before the timing comparison's latch checks, the same
       layout)
     - the parking mend with port nets kept from repair and area recovery
       on global routes, SIGNOFF PASS
     - 0.085
     - 0.00
     - 0.082 (fast, both modes)
     - 32 (let through up to 100)
     - 0
     - 1,397,306
