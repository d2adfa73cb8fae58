10 Third whole sign-off
=======================

``make signoff THREADS=8`` ran at commit 875627e from an emptied build
folder. It rebuilt the block to GDS and hand-off views on the floorplan of
run 09, passed the floorplan check, equivalence of the placed netlist and
the withdrawn-macro check, and ran the sign-off command with every check in
both modes at the slow, typical and fast corners, the DRC deck with its
extra rules included. The bench at that commit has the stronger parking
and AXI4-Lite reset runs described below. The whole target took 65
minutes. The sign-off command gives each check's end as seconds into its
run, and the DRC deck ended last, after about an hour::

   PASS  bench        17 of 17 items passed, 53 s
   PASS  crossings    8 of 8 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 537 s
   PASS  routing      6 of 6 items passed, 785 s
   PASS  ir           2 of 2 items passed, 895 s
   PASS  lvs          11 of 11 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 3675 s
   SIGNOFF PASS xhc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote the 14 main figures to ``runs/signoff.csv``. The project's
own checks then passed on the final netlist, and each refused its bad
input::

   SCAN PASS: 8 chains, 2080 shift cycles (build/xhc_engine/final/xhc_engine.v)
   XPROP PASS: 27 control outputs known in 384 core cycles after reset (netlist)
   TRB LATENCY PASS: 5 cycles at most without contention, limit 5 (build/xhc_engine/final/xhc_engine.v)

The worst setup path at the slow corner is now a link-side read of an OUT
buffer, from the macro's clock to its capture register. The worst hold path
at the fast corner is an OUT buffer's write data into its macro::

   g_port[0].u_out_buffer.g_core_writes.u_sram.u_macro/B_DOUT[16]        7.6750
   g_port[0].u_out_buffer.u_reader.dout[16]$_DFF_P_/D                    8.4306 required
                                                      slack (MET)        0.7556

   g_port[1].u_out_buffer.u_writer.sram_data[27]$_DFFE_PP_/Q             0.8447
   g_port[1].u_out_buffer.g_core_writes.u_sram.u_macro/A_DIN[27]         1.0841
   library hold time                                     0.3467          1.0282
                                                      slack (MET)        0.0558

Bench and mutants
-----------------

The mutation check of run 08 left survivors in both draws. Each was read
against the RTL, and the bench was strengthened where a survivor changes
what the ports show:

- The parking run now parks on port 1 as well as port 0, and on port 0 one
  IN endpoint parks while the memory holds back the last write response of
  its data and then answers it with an error. The park must wait for that
  response, and the resumed TRB must end with a transaction error. This
  catches a mover channel that parks before its write responses are in.
- The AXI4-Lite reset run clears RUN while the four streams move, with
  every TRB its own TD. Each stream may complete at most two TDs after the
  write is answered (the one in progress and one whose event waits for its
  write responses), and the streams must resume when RUN is set again. This
  catches a walker that misses the end of its TD.

The interface specification now states both rules. The check caught 28 of
30 mutants in its general draw and 19 of 20 in control logic, with three
more replaced by its own proofs of equivalence. Three survivors are left,
none of which we could make visible at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run sees it
   * - 1
     - ``ring_walker`` line 338, ``(state_q == MOVING) & ~move_done`` stuck
       at 1 in ``park_start``
     - The stall flag that also enters ``park_start`` is high only while the
       walker is moving without ``move_done`` or already parking
   * - 4
     - ``data_mover`` line 405, ``w_port`` loses its reset
     - ``w_port`` is loaded whenever the W channel is idle and is read only
       while it is busy
   * - 106
     - ``mover_channel`` line 103, ``busy`` stuck at 0 in ``move_ready``
     - A channel is busy only while its walker is moving, and the walker
       asks for a move only when it is not

The sign-off command's proof gave up on each after about a minute, so they
stay survivors. Bounded and inductive proofs of the three were run once in
a scratch folder on the units concerned and passed; they are not part of
the project, so the arguments above rest on reading the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - Setup WNS, slow corner, ``core_clk``, ``link_clk``, ``lite_clk``
     - 0.750, 0.787 and 3.152 ns
     - 0.949, 0.756 and 3.565 ns
   * - Hold, slow and fast corners
     - 0.215 and 0.070 ns
     - 0.212 and 0.056 ns
   * - Shift mode, worst setup and hold
     - 24.77 and 0.070 ns
     - 25.07 and 0.056 ns
   * - Static IR drop, VDD and VSS
     - 0.09% and 0.14%
     - 0.18% (2.13 mV) and 0.07%
   * - Power, workload at the typical corner
     - 135 mW
     - 135 mW
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Mutants caught, general and control draws
     - 27 of 30 and 17 of 20
     - 28 of 30 and 19 of 20
   * - Line and branch coverage
     - 98.5% and 97.8%
     - 98.8% and 98.0%
   * - Cells after routing, cell area, utilization
     - 83,365, 1,473,013 um2, 59.3%
     - 82,457, 1,461,501 um2, 59.1%
   * - Global-route overflow
     - 3,191 tracks
     - 89 tracks
   * - Bench ``FIGURE min_stream_mbps``
     - 460
     - 460

The global-route overflow (89 tracks, let through) is the one listed miss
left, under the project's own key ``route_overflow``.
