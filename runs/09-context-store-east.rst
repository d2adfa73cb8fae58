09 Global-route overflow and the context store
===============================================

Run 08 signed off with 3,191 tracks of global-route overflow let through,
which detailed routing had cleared. This run looked for the cause and moved
the floorplan so that global routing ends close to clean. The netlist is
that of run 08 (67,064 cells); only the floorplan and the routing settings
changed.

Cause
-----

Rebuilt from an empty folder at efc6cd0, the layout gave the same overflow
as before, at the same place::

   Metal3          698787        268257           38.39%             6 /  0 / 1214
   Metal5          815621        286963           35.18%             6 /  0 / 1804
   Total          2723275        908825           33.37%            12 / 10 / 3191
   [INFO GRT-9011] Tightest area (1425.6, 1296.0) (1454.4, 1324.8) um: 118% ...

We binned the congestion report by 100 um (die coordinates, as the router
gives them). Of 3,575 tracks of overflow, 3,285 are horizontal, and 2,400
of those lie in one column 100 um wide at x = 1,400 to 1,500 um, from the
lower bank row (y = 700 um) up to the context store (y = 1,330 um). That column is the east edge of the centre
channel, which holds no cells. Wires from the high half's pin channel and
from the walker band above it gather there on their way west and turn north
into the channel, and the context store's west end stood on the same line,
so the walkers' traffic to the north had to pass it in the same gcells.
The routing heat map showed the east half of the core far busier than the
west, with the centre channel itself lightly used. The nets named in the
hot gcells are mostly walker registers, the context store's write data and
the context window of ``reg_file``.

Trials
------

Each trial placed and routed the same netlist from the floorplan on, on
4 threads. Placement and routing are repeatable here: the chosen layout gave
the same figures on 8 threads. Setup is the route stage's own figure before
the ECO.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow, tracks
     - Tightest gcell
     - Setup WNS ``core_clk``, ns
   * - As run 08
     - 3,191
     - (1425.6, 1296.0), 118%
     - 0.480
   * - Routability-driven global placement
     - 2,905
     - (1425.6, 1296.0), 119%
     - 0.256
   * - Placement density 0.55 in place of 0.62
     - 2,758
     - same column
     - 0.156
   * - Both of the above
     - 2,926
     - same column
     - 0.202
   * - Cuts of 0.15 on Metal4 and Metal5 (A)
     - 594
     - same column
     - 0.546
   * - A, context store against the east edge (B)
     - 103
     - (1584.0, 1324.8), 111%
     - 0.126
   * - A, context store 296 um further west
     - 111
     - (979.2, 1411.2), 111%
     - 0.667
   * - A, walker band taller (height shares 0.10, 0.60, 0.30)
     - 163
     - (1281.6, 1497.6), 108%
     - 0.764
   * - B with the taller walker band
     - 90
     - (1584.0, 1526.4), 113%, and beside the ``scan_out`` pins
     - 0.353
   * - B, soft blockage at the context store's south-west corner
     - 144
     - (1584.0, 1324.8), 112%
     - 0.670
   * - B, height shares 0.10, 0.50, 0.40 (chosen)
     - 89
     - (1584.0, 1425.6), 116%
     - 0.720
   * - The chosen layout, with the context store's port registers in a
       region under its pin edge
     - 323
     - (2433.6, 1382.4), 130%
     - 0.665
   * - The chosen layout, at most 50% cell density over 240 um west of
       the context store
     - 175
     - (1641.6, 1310.4), 115%
     - 0.350
   * - The chosen layout, no cells in a 60 um strip west of the context
       store's halo
     - 154
     - (2433.6, 1382.4), 106%
     - 0.766

Placement density and routability-driven placement do not reach the
column, because the demand there is wires passing through, not local pins.
Metal4 and Metal5 hold no cell or macro pin, so a cut of 0.3 on them
reserved tracks that the detailed router does not need. A cut of 0.15 above
Metal3 is a setting known to serve large IHP SG13G2 blocks, and it also
improved placed timing, because the placer reads the same capacities. Moving the context store east takes its
west end off the centre channel's edge. A taller walker band under it, up
to where it would shade the ``scan_out`` pins on the east edge, gives the
traffic around it more room. Fencing the store's port registers under its
pin edge moved the crowding to the east edge and was dropped. Keeping cells
out of the gap west of the store, wholly or in part, gave more overflow, not
less, so the last hundred tracks or so move about with any local change.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - This run (flow)
   * - Global-route overflow
     - 3,191 tracks
     - 89 tracks
   * - Setup WNS ``core_clk``, route stage and after the ECO
     - 0.480 ns
     - 0.720 and 0.799 ns
   * - Setup WNS ``link_clk`` and ``lite_clk``
     - 0.777 and 3.168 ns
     - 0.696 and 3.568 ns
   * - Hold, fast corner
     - 0.064 ns
     - 0.055 ns
   * - Hold cells in front of SRAM inputs
     - 397 on 291 pins
     - 315 on 230 pins
   * - ``scan_en`` tree depth
     - 19 levels
     - 21 levels
   * - Cells after routing, cell area, utilization
     - 83,365, 1,473,013 um2, 59.3%
     - 82,457, 1,461,501 um2, 59.1%
   * - Router violations
     - 0
     - 0

The overflow that is left lies in the gap west of the context store at its
own latitude, where the walkers' traffic passes it. Detailed routing again
ended with no violation. The let-through is lowered from 4,000 to 200
tracks, and the overflow stays a listed miss under ``route_overflow``.
