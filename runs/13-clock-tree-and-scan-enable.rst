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

Changes
-------

Scan enable. In functional mode ``scan_en`` is held by case analysis, so it
had no timing, and the repair at the clock tree stage resized and rebuffered
the location-built tree for area alone: the buffers of the placed tree (6
levels) were shrunk to ``sg13g2_buf_1`` and strung with inverter pairs. The
tree is now built under one root at the centre of the loads, fed from the pin
by a trunk of two ``sg13g2_buf_16``, and its cells and nets are kept from
repair. The groups are cut at whole groups of eight, and the buffers grow
from ``sg13g2_buf_4`` at the leaves to ``sg13g2_buf_16`` above. Five levels
are the fanout-8 tree's own (13,390 loads need 8 to the fifth). The other two
are the pin's buffer, which every port has, and one repeater halfway along
the 1.8 mm from the pin near the north-west corner to the centre, so that no
trunk wire is longer than about 0.9 mm. The floorplan check now counts the
levels of the placed tree against a limit of 10, and the SCE pins reached.

In shift mode ``scan_en`` is now timed as a tester input, 10 ns against
each clock, in place of case analysis. Its paths are the worst of the shift
mode's setup at every corner, with 24.9 ns to spare at the slow corner.

SRAM clocks. On the second layout with the new scan enable tree (groups of
eight) the link SRAMs were clocked 0.17 to 0.20 ns after their registers, and the two-port
read path on ``link_clk`` fell to 0.30 ns of setup slack. Each SRAM clock
pin is hung on the branch of the built tree whose estimate comes nearest the
lead, and up to four are tried. The estimate ranked four leaf nets first,
each of which reached the macro late, and the clock's root was never tried.
The root is now always among the tries, and a clock whose SRAMs all hang from
its port gets delay cells in front of its register tree while they lead by
too little. On this layout the root alone gave the link SRAMs a lead of
0.55 ns, and no delay cell was needed.

Skew bound. The tree builder's bound of 0.5 ns never bound: the register skew
was 0.236 ns in run 10, and a trial with 0.3 ns gave exactly the same tree
and routing. The bound is set to 0.3 ns, just above what the builder reaches.

Clock pin buffer. The view checks of run 14, run on this layout, found the
link ports of the slow timing model 44 to 51 ps off the flat block, past
their 50 ps tolerance. The link SRAM taps hang from the ``link_clk`` pin's
net, which makes it long (0.32 pF), and a timing model holds a pin's load
as one capacitance. A ``sg13g2_buf_16`` now stands at any clock pin whose net
carries SRAM taps, and the link ports agree within 3 ps.

After
-----

At commit 03e627f, from the same netlist, measured with ``make
report-clocks``. The clean sign-off of the final commit repeats them
(run 15).

.. list-table::
   :header-rows: 1

   * - Clock
     - Figure
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - Insertion delay to 11,934 registers
     - 1.725 / 1.894 / 2.114
     - 1.073 / 1.171 / 1.312
     - 0.701 / 0.760 / 0.856
   * - ``core_clk``
     - Register skew
     - 0.389
     - 0.239
     - 0.155
   * - ``core_clk``
     - Insertion delay to 9 SRAM clock pins
     - 1.580 / 1.653 / 1.763
     - 0.983 / 1.026 / 1.102
     - 0.647 / 0.671 / 0.725
   * - ``core_clk``
     - SRAM clock lead
     - 0.135 / 0.245 / 0.325
     - 0.077 / 0.151 / 0.203
     - 0.045 / 0.096 / 0.129
   * - ``core_clk``
     - Tree cells
     - 1,970: 1,670 buffers, 287 inverters, 13 clock gates
     - 1,970
     - 1,970
   * - ``link_clk``
     - Insertion delay to 1,350 registers
     - 0.952 / 0.975 / 0.991
     - 0.589 / 0.602 / 0.612
     - 0.387 / 0.393 / 0.401
   * - ``link_clk``
     - Register skew
     - 0.038
     - 0.023
     - 0.015
   * - ``link_clk``
     - SRAM clock lead
     - 0.510 / 0.511 / 0.513
     - 0.298 / 0.300 / 0.300
     - 0.181 / 0.183 / 0.183
   * - ``link_clk``
     - Tree cells
     - 233: 43 buffers, 190 inverters
     - 233
     - 233
   * - ``lite_clk``
     - Insertion delay to 93 registers
     - 2.036 / 2.045 / 2.062
     - 1.258 / 1.262 / 1.270
     - 0.837 / 0.839 / 0.841
   * - ``scan_en``
     - Levels, all loads
     - 7
     - 7
     - 7
   * - ``scan_en``
     - Buffers
     - 1,918, no inverters
     - 1,918
     - 1,918
   * - ``scan_en``
     - Insertion delay from the port
     - 1.618 / 1.955 / 2.763
     - 1.019 / 1.242 / 1.808
     - 0.681 / 0.837 / 1.254
   * - ``scan_en``
     - Skew
     - 1.145
     - 0.789
     - 0.573
   * - ``scan_en``
     - Worst transition at scan flops, at clock gates
     - 0.719, 0.169
     - 0.470, 0.108
     - 0.323, 0.069

The latest ``scan_en`` load is now reached in 2.76 ns at the slow corner,
against 6.85 ns, through seven buffers::

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.020    0.056    0.027    0.027 ^ scan_en (in)
        1    0.135    0.069    0.138    0.165 ^ scan_enable_trunk_buffer_0/X (sg13g2_buf_16)
        1    0.149    0.077    0.199    0.364 ^ scan_enable_trunk_buffer_1/X (sg13g2_buf_16)
        4    0.745    0.306    0.357    0.722 ^ scan_enable_root_buffer/X (sg13g2_buf_16)
        8    0.758    0.287    0.397    1.118 ^ scan_enable_buffer_4_2/X (sg13g2_buf_16)
        8    0.516    0.180    0.532    1.651 ^ scan_enable_buffer_3_24/X (sg13g2_buf_16)
        8    0.294    0.242    0.331    1.981 ^ scan_enable_buffer_2_190/X (sg13g2_buf_8)
        8    0.340    0.545    0.680    2.661 ^ scan_enable_buffer_1_1516/X (sg13g2_buf_4)
                      0.573    0.102    2.763 ^ u_context_store.rdata_q[31]$_DFF_P_/SCE

Each layout on the way was judged by ``signoff run --only slack,electrical``
and every electrical limit was met on each.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 10
     - New tree (a6b08ea)
     - Groups of eight, old taps
     - Taps try the root (335c172)
     - Pin buffer (03e627f)
   * - ``scan_en`` levels, buffers
     - 21, 2,440
     - 7, 2,343
     - 7, 1,918
     - 7, 1,918
     - 7, 1,918
   * - ``scan_en`` insertion delay, max, and skew
     - 6.849, 5.998 ns
     - 3.420, 1.554 ns
     - 3.068, 1.430 ns
     - 2.779, 1.222 ns
     - 2.763, 1.145 ns
   * - ``scan_en`` worst transition at scan flops
     - 1.223 ns
     - 1.150 ns
     - 0.984 ns
     - 0.953 ns
     - 0.719 ns
   * - Link SRAM clock lead
     - 0.355 to 0.367 ns
     - 0.160 to 0.349 ns
     - -0.198 to -0.172 ns
     - 0.545 to 0.551 ns
     - 0.510 to 0.513 ns
   * - Setup, hold (fast) at sign-off
     - 0.756, 0.056 ns
     - 0.484, 0.049 ns
     - 0.300, 0.029 ns
     - 0.909, 0.033 ns
     - 0.724, 0.039 ns
   * - Global-route overflow
     - 89 tracks
     - 151 tracks
     - 129 tracks
     - 86 tracks
     - 147 tracks

The overflow moved between 86 and 151 tracks with these changes, none of
which touches the congested gap west of the context store. As in run 09,
the last hundred tracks or so move with any change that reaches the
repairs. It stays listed under ``route_overflow`` at 147 tracks.

The ``core_clk`` register skew grew from 0.236 to 0.389 ns at the slow
corner, over the new 0.3 ns bound. The builder measures its bound on its
own estimate, without derates, and reported 0.128 ns for ``core_clk`` when
it built the tree. Our figure adds the 5% derate on about 2 ns of latency,
the repairs after the tree and the extracted wires. The four packet buffers'
core sides still lead by only 0.13 to 0.21 ns. Their clock comes from a
clock gate, and the taps are chosen below it. The link SRAMs now lead by
0.51 ns, more than the planned 0.3 ns, which costs their input setup as
much. Both stay as measured, since setup and hold are met with them.

Not checked
-----------

The figures rest on the flow's own extraction, scaled to each corner as
sign-off scales it, and not on sign-off's parasitics. Path skew comes from
``report_clock_skew`` and is pessimistic, since it adds the uncertainty,
takes launch and capture at opposite derates and counts the SRAM and clock
gate checks. Early arrivals were not reported. The clock report is not a sign-off check,
and no limit binds its figures.
