14 Checks of the hand-off views
===============================

Until now ``make signoff`` built the abstract, timing models, netlist,
parasitics and constraints of the block, and nothing looked at them. This run
added the view checks of *Own checks*, Hand-off views, and ran them on the
views of run 10 (commit 875627e, unchanged since it signed off) with
``make -k check-views check-views-bad`` on a build folder that links to that
layout. Every check passed and every bad input was refused. No view had to
be changed.

Timing models
-------------

The first wrapper timed the model with the block's constraints as they
stand. Every interface then had about 1.3 ns less input setup slack and
1.7 ns more input hold slack than the flat block, because the port delays
count from the clock at a register deep in the tree, while the model counts
from its clock pin. With the delays moved by the reference register's
arrival, the inputs still disagreed. The clocks were ideal, and the report
showed why::

   8.0830 ^ u_model/core_clk (xhc_engine)
  -1.2125    6.8705   macro clock tree delay
  -1.8113    5.0591   library setup time

OpenSTA takes the model's own clock tree back out when the clock is ideal.
With propagated clocks the inputs came within about 50 ps, but the outputs
of every interface had 0.06 to 0.21 ns more setup slack and 0.10 to 0.16 ns
more hold slack than the block. The model's two clock-to-output arcs of
``m_axi_awvalid`` at the slow corner are 0.07 ns apart, where the block's
late and early paths are 0.34 ns apart (2.477 and 2.141 ns). The arcs are
written without the 5% derating, while the setup and hold arcs contain it.
Keeping the block's derating in the wrapper brought every output within
4 ps, apart from the link ports. The integration notes now say that the
chip must time the models with propagated clocks and its own derating.

Worst slack of each interface, block and model (ns), after these two fixes
to the wrapper:

.. list-table::
   :header-rows: 1

   * - Interface, check
     - slow
     - typ
     - fast
   * - ``m_axi`` input setup, hold
     - 0.908 / 0.908, 0.440 / 0.432
     - 2.423 / 2.424, 0.225 / 0.220
     - 3.286 / 3.286, 0.112 / 0.110
   * - ``m_axi`` output setup, hold
     - 1.920 / 1.918, 0.511 / 0.512
     - 3.141 / 3.140, 0.300 / 0.300
     - 3.820 / 3.819, 0.166 / 0.167
   * - ``s_axil`` input setup, hold
     - 6.975 / 6.975, 0.346 / 0.346
     - 7.640 / 7.640, 0.198 / 0.198
     - 7.999 / 7.999, 0.101 / 0.100
   * - ``s_axil`` output setup, hold
     - 6.486 / 6.484, 0.436 / 0.437
     - 7.321 / 7.320, 0.250 / 0.250
     - 7.814 / 7.813, 0.147 / 0.147
   * - ``usb0`` input setup, hold
     - 1.308 / 1.341, 0.325 / 0.290
     - 2.235 / 2.265, 0.178 / 0.146
     - 2.769 / 2.795, 0.094 / 0.066
   * - ``usb0`` output setup, hold
     - 2.906 / 2.868, 0.436 / 0.468
     - 3.240 / 3.206, 0.251 / 0.281
     - 3.432 / 3.403, 0.147 / 0.173
   * - ``usb1`` input setup, hold
     - 1.351 / 1.383, 0.314 / 0.279
     - 2.249 / 2.279, 0.178 / 0.145
     - 2.780 / 2.806, 0.093 / 0.065
   * - ``usb1`` output setup, hold
     - 2.968 / 2.931, 0.434 / 0.467
     - 3.285 / 3.252, 0.249 / 0.279
     - 3.464 / 3.435, 0.144 / 0.170
   * - ``bridge_w`` input setup, hold
     - 2.462 / 2.463, 0.561 / 0.559
     - 2.996 / 2.997, 0.307 / 0.306
     - 3.311 / 3.311, 0.176 / 0.175
   * - ``bridge_w`` output setup, hold
     - 3.261 / 3.258, 0.474 / 0.475
     - 3.505 / 3.502, 0.283 / 0.285
     - 3.625 / 3.623, 0.165 / 0.166
   * - ``bridge_e`` input setup, hold
     - 2.778 / 2.779, 0.413 / 0.411
     - 3.193 / 3.194, 0.219 / 0.218
     - 3.436 / 3.437, 0.120 / 0.119
   * - ``bridge_e`` output setup, hold
     - 2.567 / 2.564, 0.696 / 0.697
     - 3.121 / 3.118, 0.419 / 0.421
     - 3.384 / 3.382, 0.245 / 0.246
   * - ``irq`` output setup, hold
     - 2.601 / 2.599, 1.473 / 1.474
     - 3.507 / 3.505, 0.830 / 0.832
     - 4.010 / 4.009, 0.486 / 0.487

Port by port, the largest differences were 44 ps at the slow corner (hold
of ``usb0_in_last``), 36 ps at the typical corner (hold of
``usb1_in_data[8]``) and 30 ps at the fast corner (hold of
``usb1_in_desc[15]``), all within the 50 ps tolerance. Every link port is
shifted by about 30 ps in the same direction, as if ``link_clk`` reached the
model later than the block's registers. Its pin carries 0.32 pF, 0.26 pF of
it wire, and the wrapper's ``sg13g2_buf_4`` drives that as one capacitance
where the block has a routed net. Of the other ports only ``m_axi_rvalid``
comes close, with 41 ps less hold slack in the model than in the block at
the slow corner (26 and 17 ps at the typical and fast corners). Every other
port stays within 10 ps.

The three resets are not compared. Their ``set_max_delay -ignore_clock_latency``
bound ignores the capture clock's latency in the block, while the model's
recovery arcs have that latency inside them:

.. list-table::
   :header-rows: 1

   * - Port, setup slack (ns)
     - slow, block / model
     - typ, block / model
     - fast, block / model
   * - ``core_rst_n``
     - 3.672 / 4.326
     - 5.320 / 5.720
     - 6.260 / 6.520
   * - ``link_rst_n``
     - 5.212 / 6.228
     - 6.302 / 6.930
     - 6.912 / 7.321
   * - ``lite_rst_n``
     - 5.790 / 7.441
     - 6.639 / 7.657
     - 7.097 / 7.772

Abstract, netlist, parasitics and constraints
---------------------------------------------

::

   LEF PASS: 1207 pins as in the DEF, 2468.160 x 1772.820 um, Metal1, Metal2, Metal3, Metal4, Metal5 obstructed
   NETLIST PASS: 213746 instances and 1205 ports as in the final DEF and netlist
   SPEF PASS: every net with a driver and a load of 83570 nets has parasitics, 200 drivers without a load exempt
   SDC PASS: read against the netlist without a warning, clocks core_clk, link_clk, lite_clk

The abstract obstructs Metal1 to Metal5 and TopMetal1 with one rectangle of
the whole block each, the pins included. To see whether the TopMetal1
obstruction keeps the chip's grid off the supply pins, we placed the
abstract in a scratch die and let the grid generator connect TopMetal2
straps (5 um wide, 60 um pitch) to it. It placed 1,917 vias with the
obstruction and 1,917 with it removed. In the same die the router connected
three buffers outside the block to ``m_axi_rvalid`` and ``m_axi_awvalid``
(Metal4, north edge) and ``bridge_w_rd_valid`` (Metal3, west edge) with no
violation, although the obstructions cover those pins. So the abstract was
left as written.

The bad inputs were refused with::

   LEF MISS: pin m_axi_awvalid at {Metal4 867.260 1772.100 867.460 1772.820}, the DEF's port at {Metal4 862.460 1772.100 862.660 1772.820}
   LEF MISS: Metal2: 17728.2 um2 of the block neither obstructed nor pin, from (1000.000, 0.000)
   LEF MISS: signal pin irq[0] on TopMetal1
   m_axi_rvalid hold: block 0.5591, model none
   irq[2] setup: block 2.7646, model 2.6576, -0.1070 ns apart
   NETLIST MISS: against the final DEF: u_axi_manager.m_axi_awvalid$_DFFE_PP0P_ is sg13g2_sdfbbp_1, not sg13g2_sdfrbpq_1
   SPEF MISS: no parasitics for m_axi_rvalid, driven by m_axi_rvalid with 1 loads
   SDC MISS: Warning 366: missing_port.sdc line 3655, port 'm_axi_rvalid_missing' not found.

``make handoff`` with the sign-off report of run 10 wrote the folder, and
its manifest found the GDS to be the one that run judged.

On the next layout
------------------

The same checks on the layout of run 13 (commit 335c172) failed once. At the
slow corner five link ports of the model were 50.1 to 50.8 ps off the flat
block, just past the 50 ps tolerance, and they had been 44 ps off on run
10's views. The link SRAM taps hang from the ``link_clk`` pin's net, which
makes the net long, and the model holds a pin's load as one capacitance, so
the model's clock arrival at the link registers differs from the block's.
A buffer at that pin (commit 03e627f, run 13) leaves the pin one short load,
and the link ports then agreed within 3 ps at every corner, with every other
check passing and every bad input refused.

Not checked
-----------

The corner SPEF files are checked only through the timing models' runs,
which read them, and not for coverage on their own. The models cover the
functional mode only, not scan shift. The GDS is checked by sign-off and
by its checksum, not by a check of ours. The routing trial reached three
pins only, and neither it nor the grid trial is part of the checks.
