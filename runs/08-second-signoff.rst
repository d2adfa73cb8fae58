08 Second whole sign-off
========================

``make signoff THREADS=8`` ran at commit cfa75d4 on the layout of run 07.
The build folder had been emptied at commit 8d8f6c3 and every stage since
rebuilt from the committed files; the stages are stamped by the content of
their inputs, so the folder then held exactly what a clean build of cfa75d4
gives. The floorplan check, equivalence of the placed netlist and the
withdrawn-macro check passed ahead of the sign-off command, which then ran
every check in both modes at the slow, typical and fast corners, the DRC
deck with its extra rules included.

Three earlier starts of this run were stopped, each at a failure, and each
cause was fixed before the next start:

- The parasitics check found 1,388 nets of the new scan enable tree
  without parasitics. Each net had the name of the buffer that drives it,
  so in the SPEF a node of the net read as a pin of the buffer. The nets
  are now named apart from their buffers (49199e5).
- The early sign-off of a CI run in a fresh clone wanted a port budget for
  ``bridge_rst_n``, now a synchronous input with a 4.2 ns input delay, and
  the sdc check of the whole run would have failed the same way (7ad53c0).
- The structure check found the AXI4-Lite response bits listed as allowed
  constant outputs, which they no longer are (cfa75d4).

The whole run took 2 hours 4 minutes, of which the DRC deck took 7,194 s::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    3 of 3 items passed, 67 s
   PASS  bench        17 of 17 items passed, 96 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  crossings    8 of 8 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 332 s
   PASS  macros       11 of 11 items passed, 342 s
   PASS  parasitics   3 of 3 items passed, 378 s
   PASS  electrical   19 of 19 items passed, 379 s
   PASS  slack        36 of 36 items passed, 391 s
   PASS  corners      12 of 12 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  exceptions   3 of 3 items passed, 1055 s
   PASS  clocks       22 of 22 items passed, 1145 s
   PASS  constrained  19 of 19 items passed, 1211 s
   PASS  power        5 of 5 items passed, 1239 s
   PASS  sdc          24 of 24 items passed, 1244 s
   PASS  routing      6 of 6 items passed, 1333 s
   PASS  rtl          6 of 6 items passed, 1370 s
   PASS  ir           2 of 2 items passed, 1576 s
   PASS  lvs          11 of 11 items passed, 2256 s
   PASS  drc          3 of 3 items passed, 7194 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The verdict was ``SIGNOFF PASS xhc_engine: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, and ``--record`` wrote the 14 main
figures to ``runs/signoff.csv``. The DRC deck ran its 862 rules, the main
deck in tiles and the six extra-rule parts, and found no marker. The mutation
check caught 27 of 30 mutants in its general draw and 17 of 20 in control
logic; line coverage was 98.5% and branch coverage 97.8%.

The worst functional setup path at the slow corner now runs from an IN
stream's write staging to the AXI4 manager's W register; the worst hold
path at the fast corner is an OUT buffer's write address into its macro::

   u_data_mover.g_port[1].u_in.u_staging.words[3][9]$_DFFE_PP_/CLK         2.0704
   u_axi_manager.m_axi_wdata[34]$_DFFE_PP_/D                               8.9464
   data required time                                                      9.6965
                                                      slack (MET)          0.7501

   g_port[1].u_out_buffer.u_writer.sram_addr[2]$_DFFE_PP_/Q                1.0133
   g_port[1].u_out_buffer.g_core_writes.u_sram.u_macro/A_ADDR[2]           1.1520
   library hold time                                     0.2956            1.0817
                                                      slack (MET)          0.0703

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
   * - Setup WNS, ``core_clk``, slow corner
     - 0.663 ns
     - 0.750 ns
   * - Setup WNS, ``link_clk`` and ``lite_clk``, slow corner
     - 0.691 ns and 2.802 ns (flow)
     - 0.787 ns and 3.152 ns
   * - Hold, fast corner
     - 0.082 ns
     - 0.070 ns
   * - Shift mode, worst setup and hold
     - met at every corner
     - 24.77 ns and 0.070 ns
   * - Static IR drop, VDD and VSS
     - 0.07% on VDD
     - 0.09% and 0.14% (1.64 mV)
   * - Power, workload at the typical corner
     - 138 mW
     - 135 mW
   * - DRC markers
     - not finished (0 when run alone)
     - 0
   * - Mutants caught, general and control draws
     - 46 of 52 over both
     - 27 of 30 and 17 of 20
   * - Cells at synthesis, after routing
     - 66,987 and 83,705
     - 67,064 and 83,365
   * - Bench ``FIGURE min_stream_mbps``
     - 459 (16-cycle reads)
     - 460 (1 us reads)

The own checks ran on the final netlist at the end of the same target::

   SCAN PASS: 8 chains, 2080 shift cycles (build/xhc_engine/final/xhc_engine.v)
   XPROP PASS: 27 control outputs known in 384 core cycles after reset (rtl)
   XPROP PASS: 27 control outputs known in 384 core cycles after reset (netlist)
   TRB LATENCY PASS: 5 cycles at most without contention, limit 5 (rtl)
   TRB LATENCY PASS: 5 cycles at most without contention, limit 5 (build/xhc_engine/final/xhc_engine.v)

Each own check refused its bad input in the same run. The global-route
overflow of run 07 (3,191 tracks, let through) is the one listed miss left,
under the project's own key ``route_overflow``; the sign-off's routing check
passed on the routed layout.
