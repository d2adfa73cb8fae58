28 Shift-mode hold between core_clk and link_clk
===============================================

The shift constraints of release 4.0 ended with ``set_false_path -hold``
from ``core_clk`` to ``link_clk`` and back, on the reason that no captured
value crosses while ``scan_en`` is high. Since ``scan_en`` is timed as a
tester input, shift mode also times the capture cycle, in which the tester
pulses all three clock pins together. A ``link_clk`` register that launches
on that pulse reaches ``core_clk`` registers that are clocked later, so the
paths have a real hold check, and no stage of the flow checked or repaired
them. We rebuilt release 4.0's layout (f8f5f0e, ``make final THREADS=6``,
which gave run 27's layout again: 1,378,120 um2, sign-off setup 0.019 ns and
hold 0.067 ns) and timed shift mode without the two exceptions, one corner a
session, on sign-off's parasitics.

Misses before the repair
------------------------

Of the 12,556 hold endpoints from ``link_clk`` to ``core_clk``, 94 missed at
the slow corner and 96 at the fast one. The 1,597 endpoints the other way
met by 1.41 ns (slow) and 0.48 ns (fast), since ``core_clk`` launches later.
On the worst path ``core_clk`` clocked its register 1.25 ns after
``link_clk`` at the slow corner and 0.48 ns after it at the fast one.

.. list-table::
   :header-rows: 1

   * - Register group (``core_clk`` side)
     - Failing, slow / fast
     - Worst slow (ns)
     - Worst fast (ns)
   * - ``g_port[*].u_out_buffer.g_core_writes.u_read_sync.stage1``
     - 26 / 26
     - -0.784
     - -0.326
   * - ``g_port[*].u_in_buffer.g_link_writes.u_desc_sync.stage1``
     - 6 / 6
     - -0.774
     - -0.342
   * - ``u_mbist.u_link_sync.stage1``
     - 2 / 2
     - -0.730
     - -0.322
   * - ``g_port[*].u_out_buffer.g_core_writes.u_cleared_sync.stage1``
     - 2 / 2
     - -0.710
     - -0.299
   * - ``u_mbist.failed``
     - 4 / 4
     - -0.628
     - -0.292
   * - ``u_data_mover.g_port[*].u_in.u_input.spare_data``
     - 22 / 22
     - -0.603
     - -0.282
   * - ``u_mbist.fail_addr``
     - 9 / 9
     - -0.491
     - -0.238
   * - ``u_data_mover.g_port[*].u_in.u_input.out_data``
     - 21 / 22
     - -0.465
     - -0.211
   * - ``u_data_mover.g_port[*].u_in.head_endpoint``
     - 1 / 1
     - -0.369
     - -0.198
   * - ``u_mbist.u_fail_addr_gate`` (clock gate enable)
     - 1 / 1
     - -0.050
     - -0.068
   * - ``g_port[*].u_in_buffer.u_reader.read_last``
     - 0 / 1
     - 0.006
     - -0.055

``u_mbist.fail_port`` met by 0.013 ns at the fast corner.

Repair
------

The tree, route and ECO stages now time shift mode beside the functional
one: the functional constraints are read as mode ``func``, shift mode is
read with ``read_sdc -mode shift`` and gets a scene at the slow and at the
fast corner, and the functional mode stays the mode of commands. Every hold
repair then meets hold in both modes and keeps setup in both. The tree stage
repairs shift mode after the functional repair and counts what it adds: on
the placed estimate it found 108 endpoints (-0.742 ns) and added 228 cells,
167 ``sg13g2_dlygate4sd3_1``, 48 ``sg13g2_buf_1``, 6
``sg13g2_dlygate4sd2_1``, 3 ``sg13g2_dlygate4sd1_1``, 3 ``sg13g2_buf_4``
and one ``sg13g2_buf_2``, in about 3 s.

The first layout with the repair met shift hold at sign-off but failed
functional setup::

   fail setup/func/slow_1p08V_125C: -0.044561 ns (at least 0), u_data_mover.g_channel[3].u_channel.is_in$_DFF_PP0_/Q to u_data_mover.g_channel[3].u_channel.u_address_gate.u_cell/GATE

The path is a ``core_clk`` path to a clock gate's enable, which the changed
layout's repairs had built anew, and the ECO had read it as -0.003 ns. The
flow's timer on sign-off's parasitics gave -0.046 ns, so the parasitics
differed, not the timers. As run 19 found for the views, the database holds
the platform's via resistances, a tenth of the kit's, and the route and ECO
stages extracted with them: the gated branch to ``is_in`` arrived 78 ps
earlier than in sign-off's extraction, and -0.036 ns was read with the
kit's values. The route and ECO stages now set the kit's via resistances for
their extraction alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Sign-off slack check, worst (ns)
     - Release 4.0 (f8f5f0e)
     - Shift repair alone (f943ac3)
     - With the kit's vias (f8d8635)
   * - Functional setup, slow
     - 0.019
     - -0.045
     - 0.024
   * - Functional hold, slow / typ / fast
     - 0.191 / 0.144 / 0.067
     - 0.192 / 0.142 / 0.068
     - 0.140 / 0.084 / 0.036
   * - Shift hold, slow / typ / fast
     - 0.191 / 0.144 / 0.067, crossings excepted
     - 0.192 / 0.142 / 0.068
     - 0.140 / 0.084 / 0.036
   * - Shift hold of the crossings, slow / fast (flow's timer, sign-off's parasitics)
     - -0.784 / -0.342 without the exceptions
     - 0.328 / 0.190
     - 0.326 / 0.185
   * - ECO's own figure, setup / hold
     - -0.010 / 0.081
     - -0.003 / 0.079
     - 0.004 / 0.040
   * - Cell area after routing (um2)
     - 1,378,120
     - 1,385,086
     - 1,384,498

The worst hold of both modes is ``g_port[1].u_out_buffer.u_writer.sram_data[14]``
into its OUT buffer macro at the fast corner, within ``core_clk``. The
kit's vias alone, on release 4.0's netlist and layout, left the ECO at
-0.022 ns and sign-off at -0.010 ns on the link-side compare of port 0's IN
buffer, so the flow's setup figure now lies 12 to 20 ps below sign-off's,
where it had been 29 ps below and 42 ps above. Some shift hold cells sit
where a ``core_clk`` path shares the register's input: the worst functional
setup of ``u_mbist.fail_addr`` went from 2.818 to 1.198 ns and that of
``u_input.out_data`` from 0.849 to 0.756 ns, both from ``core_clk``
registers. The worst ``link_clk`` to ``core_clk`` path against its 8 ns
bound went from 1.848 to 1.736 ns of slack (``head_parked``).

``signoff run --only slack,electrical`` on the last layout::

   PASS  electrical   19 of 19 items passed, 109 s
   PASS  slack        36 of 36 items passed, 110 s
   figures: period_ns=8.333 setup_slack_ns=0.024215 hold_slack_ns=0.036355

``--only sdc,constrained,exceptions`` and ``--only crossings`` passed on it
(10 exceptions covering 596 endpoints, where release 4.0 had 12 covering
14,749), as did the floorplan check, the spare report, their bad cases, the
Liberty check's bad case, equivalence of the placed netlist, the
withdrawn-macro check and the early sign-off of the placed DEF. The clock
report passed at all three corners: SRAM leads at most 0.048 ns from plan,
``BIST_EN`` 0.277 to 1.674 ns after the falling edge, register skew 0.363,
0.099 and 0.028 ns on ``core_clk``, ``link_clk`` and ``lite_clk`` at the
slow corner. There ``core_clk`` reaches its registers in 2.062 to 2.425 ns
and ``link_clk`` in 0.981 to 1.080 ns, at the fast corner in 0.861 to
1.029 ns and 0.427 to 0.509 ns. The tree, route and ECO stages took 126 s
against 79 s on 6 threads, most of it in timing two modes.

Not run: the whole sign-off (gate simulation, power, IR drop, DRC, LVS,
clocks, record), the view checks, the timing comparison, the own checks on
the final netlist and the CI's sign-off of the sources. Capture at speed is
still not timed.
