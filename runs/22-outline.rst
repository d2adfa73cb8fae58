22 Outline of release 2.0 and the stacked context store
=======================================================

The new outline (2,340.96 x 1,670.76 um core, 52.1% starting utilization
with the spare cells) was first tried with release 1.1's floorplan scaled to
it. Every run here went from the floorplan to detailed routing with the
route stage's overflow limit raised, which takes about two minutes on four
threads, and was judged on the global route after the clock tree. The
congestion report was binned in 100 um squares to find where the overflow
lay.

Release 1.1's floorplan in the smaller core gave 825 tracks, nearly all of
them horizontal, at both ends of the pin channel's crossing with the centre
channel. The narrower core left 166 um beside the cache where release 1.1
had 219, so mover logic filled the pin channel and its wires turned into the
cell-free crossing against a wall of cells. Soft blockages at both ends of
the crossing took that to 390, and a centre channel of 320 um (650 nets at
1.2 tracks need 240 um, plus the halos) to 239.

With the spare cells in the netlist, synthesis built the rest of the block
differently (run 20), and the same floorplan gave 1,197 tracks. The
overflow now lay west of the context store, between the cache's high half
and the store, where the band of logic between them met the traffic
turning north round the store's west end. A trial with the overflow let
through routed with no violation (setup 0.524 ns, hold 0.038 ns at the fast
corner in the route stage), so the detailed router clears it, but the figure
moved by hundreds of tracks with every small change:

.. list-table::
   :header-rows: 1

   * - Floorplan (netlist with spare cells)
     - Overflow
   * - centre channel 320 um, mouths 45 um, density 0.66
     - 1,197
   * - the same with centre channel 400 um, mouths 30 um, density 0.62
     - 676
   * - density 0.62
     - 675
   * - 80 um channel east of the store
     - 591
   * - more height between the cache and the store (shares 0.115, 0.53, 0.355)
     - 250
   * - shares 0.115, 0.57, 0.315 / 0.115, 0.51, 0.375
     - 418 / 466
   * - shares 0.115, 0.53, 0.355 with density 0.62 / with the 80 um channel
     - 375 / 457
   * - soft blockage west of the store
     - 535
   * - store stacked on the high half, pins north, 60 um off the east edge
     - 30
   * - the same, density 0.62
     - 18
   * - stacked, mouths 30 um / centre channel 400 um
     - 74 / 60
   * - stacked, soft blockage at the store's west end / north-west corner
     - 35 / 39
   * - stacked against the east edge / the same with mouths 30 um
     - 24 / 139
   * - stacked exactly over the high half (west end over the centre channel's edge)
     - 275

Stacking removes the band, so nothing funnels at the store's west end, and
the north gains about 240 um of height for the mover and the AXI manager.
The store's pins face north, and the facing edges of the store and the high
half carry no pins, so only the two halos lie between them. Aligned exactly
over the high half, the store's west end stands over the centre channel's
east edge, where the cache's wires turn north, as in run 05. Kept 60 um off
the east edge it stands 167 um further east, and that floorplan held at 18
to 74 tracks over six variants. We kept it with density 0.62 and 45 um
mouths:

.. list-table::
   :header-rows: 1

   * - Figure (route stage, slow corner unless named)
     - Release 1.1 floorplan scaled, spares
     - Stacked store
   * - Global route overflow, tracks
     - 1,197
     - 18
   * - Worst setup ``core_clk`` / ``link_clk`` / ``lite_clk``, ns
     - 0.524 / 0.665 / 2.727
     - 1.027 / 0.712 / 3.503
   * - Worst hold, slow / fast, ns
     - 0.194 / 0.038
     - 0.134 / 0.050
   * - Router violations
     - 0
     - 0

The review of this floorplan (design review F2, F5 and F6) then changed the
spare groups, and synthesis built the block differently again. On that
netlist the same floorplan gave 311 tracks, now at the east end of the pin
channel's crossing: the store overhangs the cache's east side, and with only
60 um east of it, the east side's traffic to the north turned west through
the crossing. Every variant below routed with no violation:

.. list-table::
   :header-rows: 1

   * - Stacked floorplan, netlist with the final spare groups
     - Overflow
     - Setup ``core_clk`` ns
     - Hold fast ns
   * - 60 um east of the store
     - 311
     - 1.078
     - 0.035
   * - 60 um, mouths 30 um
     - 204
     - 1.079
     - 0.020
   * - 80 um
     - 106
     - 0.960
     - 0.031
   * - 80 um, mouths 30 um / density 0.64
     - 171 / 869
     - 0.522 / 0.669
     - 0.022 / -0.024
   * - 100 um
     - 26
     - 0.774
     - 0.037
   * - 100 um, mouths 30 um / density 0.64 / density 0.60
     - 216 / 299 / 278
     - 0.769 / 0.887 / 0.753
     - 0.038 / -0.007 / 0.043

We kept 100 um east of the store, which gives the east side about 320
vertical tracks at the store's latitude. The figure still moves by a few
hundred tracks with small changes, so the route stage now lets up to 1,000
tracks through and still fails on any router violation. The hold figures
here are the route stage's own, before the ECO, which repairs what sign-off
finds.

On the earlier netlist the remaining 18 tracks lay at the store's north-west
corner. The ``route_overflow`` row stays with the figure of run 23.

Two sign-off runs on earlier commits were stopped once the next change was
due. The first (7129fc3, store not yet stacked) passed the lock, design,
size, placement, structure, grid, antenna, bench, macros, equivalence,
parasitics, electrical, corners, crossings, slack and coverage checks. The
second (af84de4, stacked store, 60 um channel, first spare set) passed every
check it reached, LVS, mutants, the RTL check, power and the timing checks
among them, and the DRC decks' front-end, well and five of the six
extra-rule parts had no marker when it was stopped. The floorplan check met
every target with the store planned in MX. Run 23 covers the final layout.
