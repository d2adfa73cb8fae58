13 Clock trees and scan enable network
======================================

Sign-off checks clock skew only at the port registers, and until now no
script of ours reported the trees' insertion delay and skew or the
``scan_en`` network. ``make report-clocks`` (*Own checks*, section *Clock
trees and scan enable*) now does, at the slow, typical and fast corners.
It was run at commit d4e9206 on the final layout of run 10, the DEF that
run 10's sign-off report lists, with the flow's extracted SPEF of each
corner from the views. The three sessions took 2 minutes side by side.

Before
------

Arrivals are late arrivals in ns from the clock edge at the port, with the
SDC's 5% derate. Triples are minimum, mean and maximum. The tree cell
counts do not depend on the corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Figure
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - Insertion delay to 11,934 registers
     - 1.551 / 1.664 / 1.787
     - 0.985 / 1.047 / 1.120
     - 0.658 / 0.699 / 0.743
   * - ``core_clk``
     - Register skew
     - 0.236
     - 0.136
     - 0.085
   * - ``core_clk``
     - Path skew, setup / hold
     - 1.328 / -0.755
     - 0.914 / -0.510
     - 0.678 / -0.364
   * - ``core_clk``
     - Insertion delay to 9 SRAM clock pins
     - 1.356 / 1.444 / 1.539
     - 0.866 / 0.910 / 0.971
     - 0.588 / 0.610 / 0.646
   * - ``core_clk``
     - SRAM clock lead
     - 0.167 / 0.241 / 0.312
     - 0.101 / 0.150 / 0.191
     - 0.062 / 0.097 / 0.121
   * - ``core_clk``
     - Tree cells
     - 1,999: 1,712 buffers, 274 inverters, 13 clock gates
     - 1,999
     - 1,999
   * - ``link_clk``
     - Insertion delay to 1,350 registers
     - 1.103 / 1.115 / 1.135
     - 0.661 / 0.668 / 0.681
     - 0.409 / 0.417 / 0.430
   * - ``link_clk``
     - Register skew
     - 0.032
     - 0.020
     - 0.020
   * - ``link_clk``
     - Path skew, setup / hold
     - 0.720 / -0.530
     - 0.529 / -0.338
     - 0.426 / -0.238
   * - ``link_clk``
     - Insertion delay to 4 SRAM clock pins
     - 0.750 / 0.754 / 0.758
     - 0.456 / 0.459 / 0.463
     - 0.283 / 0.286 / 0.290
   * - ``link_clk``
     - SRAM clock lead
     - 0.355 / 0.361 / 0.367
     - 0.205 / 0.210 / 0.215
     - 0.130 / 0.134 / 0.138
   * - ``link_clk``
     - Tree cells
     - 204: 34 buffers, 170 inverters
     - 204
     - 204
   * - ``lite_clk``
     - Insertion delay to 93 registers
     - 1.860 / 1.867 / 1.878
     - 1.151 / 1.154 / 1.160
     - 0.765 / 0.767 / 0.770
   * - ``lite_clk``
     - Register skew
     - 0.018
     - 0.008
     - 0.005
   * - ``lite_clk``
     - Path skew, setup / hold
     - 0.571 / -0.469
     - 0.543 / -0.315
     - 0.529 / -0.230
   * - ``lite_clk``
     - Tree cells
     - 28 buffers
     - 28
     - 28
   * - ``scan_en``
     - Loads
     - 13,390: 13,377 scan flops, 13 clock gates
     - 13,390
     - 13,390
   * - ``scan_en``
     - Levels, at most
     - 21
     - 21
     - 21
   * - ``scan_en``
     - Buffers and inverters
     - 2,440: 1,563 buffers, 877 inverters
     - 2,440
     - 2,440
   * - ``scan_en``
     - Insertion delay from the port
     - 0.851 / 3.686 / 6.849
     - 0.515 / 2.226 / 4.119
     - 0.318 / 1.373 / 2.525
   * - ``scan_en``
     - Skew
     - 5.998
     - 3.604
     - 2.207
   * - ``scan_en``
     - Worst transition at scan flops, at clock gates
     - 1.223, 0.695
     - 0.745, 0.419
     - 0.443, 0.247

The clock trees are in order. The register skew of ``core_clk`` is 0.236 ns
at the slow corner, under half of the tree builder's 0.5 ns target, and
``lite_clk``'s registers sit 0.2 ns after ``core_clk``'s mean behind their
11 root delay buffers. Every SRAM is clocked early, but ``core_clk``'s
mean lead of 0.241 ns falls short of the plan's 0.3 ns at the slow corner,
where the flow sets it. The cache banks and the context store lead by
0.24 to 0.31 ns, and the core sides of the four packet buffers by only
0.17 to 0.23 ns. The link sides lead by 0.36 ns. Since the lead is made of
buffer delay, it shrinks with the corner, to 0.06 to 0.12 ns on
``core_clk`` at the fast corner.

The ``scan_en`` network is not. Its loads are 3 to 21 levels from the port,
and the latest is reached 6.85 ns after the port at the slow corner, on a
path of 13 levels. Two buffers that the repair put at the root, a
``sg13g2_buf_1`` and a ``sg13g2_buf_2``, drive 0.18 and 0.22 pF and take
1.9 ns between them, and inverter pairs from timing repair make up much
of the rest::

   Fanout      Cap     Slew    Delay     Time   Description
        3    0.099    0.172    0.139    0.139 ^ scan_en (in)
        1    0.180    1.134    0.950    1.089 ^ max_length22032/X (sg13g2_buf_1)
        2    0.219    0.699    0.924    2.013 ^ max_length20985/X (sg13g2_buf_2)
        2    0.017    0.067    0.397    2.410 ^ scan_enable_buffer_4_2/X (sg13g2_buf_8)
        4    0.028    0.152    0.170    2.580 v rebuffer22773/Y (sg13g2_inv_1)
   ...
        8    0.143    0.900    0.884    5.754 ^ rebuffer22862/Y (sg13g2_inv_1)
        8    0.165    1.035    1.066    6.820 ^ scan_enable_buffer_1_1530/X (sg13g2_buf_1)
                      1.036    0.029    6.849 ^ u_data_mover.g_channel[1].u_channel.last_request[3]$_DFFE_PP0P_/SCE

Not checked
-----------

The figures rest on the flow's own extraction, scaled to each corner as
sign-off scales it, and not on sign-off's parasitics. Path skew comes from
``report_clock_skew`` and is pessimistic, since it adds the uncertainty,
takes launch and capture at opposite derates and counts the SRAM and clock
gate checks. Early arrivals were not reported.
