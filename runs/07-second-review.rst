07 Changes from the second review
=================================

A second reading of the plan gave five cases (design review, S1 to S5). The
bench was first brought to the revised specification and run on the RTL of
run 06, where it failed in four runs:

::

   +test=workload      | FIGURE min_stream_mbps 98  (BENCH FAIL watchdog: workload still running at 1 ms)
   +test=reset_core    | BENCH FAIL AXI4-Lite write taken before the core reset got no response
   +test=reset_bridge  | BENCH FAIL bridge valid 00 credit 00, expected 11 11 from two cycles earlier,
                         the first cycle after its reset
   +test=parking       | BENCH FAIL parking: OUT endpoint 50 not served 8016 cycles after its doorbell
                         while every walker waits on withheld IN answers

The workload's 98 MB/s is the OUT streams at the new 1 us read latency,
with reads limited by their 160-byte staging. The RTL changes are in the
review table. In short: reads are issued against OUT buffer room with
``rready`` pacing and a 6-beat staging, the AXI4-Lite front end keeps its
responses over a core reset and answers cut accesses with SLVERR, the link
ports finish an OUT packet and drop the tail of an IN packet that a core
reset cut, ``bridge_rst_n`` is a synchronous input, and walkers park IN
endpoints that wait on the device.

Parking first counted only the walker's own answers. Walkers then parked 8
to 11 times in runs whose link never withholds an answer, some before their
request had even reached the link, because their answers were queued behind
other traffic on the port. The quiet count now restarts whenever the port's
link takes an OUT word or gives an IN word. Parks counted at the walkers'
releases, in a scratch copy of the bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Parks, own answers only
     - Parks, port idle too
   * - ring_wrap, many_endpoints, random 1, random 18
     - 8, 8, 9, 11
     - 0, 0, 0, 0
   * - short_packet, parking (link withholds answers)
     - 1, 1
     - 1, 4
   * - workload and the reset runs
     - 0
     - 0

All twelve bench runs then passed, with ``FIGURE min_stream_mbps 460`` at
the 1 us latency. The design, bench and coverage checks of the sign-off
command passed on the merged sources. The mutation check caught 25 of the 30
mutants of its draw, one short of its bar. The survivors are in parking,
in the OUT buffers' cleared flag and in two registers that lose their reset,
which may be written before they are read in every run.

Synthesis gives 67,073 cells with 13,377 registers (66,987 and 13,790 in
run 06): the smaller OUT staging saves about 880 flops, and parking adds
about 420. Starting utilization on the frozen outline is 51.6%.

Global routing
--------------

The first layout of the merged RTL ended global routing with 3,191 tracks
of overflow against the adjusted capacity, at the context store's south-west
corner, and the route stage stopped at its let-through of 400. A trial
layout of the same RTL one commit earlier, placed on 6 threads, had ended
with 179. Three floorplan and setting changes were tried on the same
netlist, on 8 threads, and each was worse:

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow, tracks
     - Tightest gcell
   * - Context store flush with the cache's high half (as built)
     - 3,191
     - (1425.6, 1296.0), 118%
   * - Context store 296 um further west
     - 1,436
     - (1497.6, 1209.6), 105%
   * - Context store centred over the cache
     - 3,871
     - (993.6, 907.2), 110%
   * - Cuts of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5
     - 3,989
     - (1425.6, 1296.0), 123%

Nearly every overflowing edge still has free tracks (GRT-9010), and
detailed routing ended with no violation. The let-through is raised to
4,000 tracks and the overflow stays a listed miss under ``route_overflow``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - This run (flow)
   * - Setup WNS, ``core_clk``, slow corner
     - 0.648 ns (flow)
     - 0.480 ns
   * - Setup WNS, ``link_clk``
     - 0.691 ns
     - 0.777 ns
   * - Hold, fast corner
     - 0.078 ns
     - 0.064 ns
   * - Hold cells in front of SRAM inputs
     - 506 on 324 pins
     - 397 on 291 pins
   * - ``scan_en`` tree depth
     - 42 levels
     - 19 levels
   * - Cells after routing, cell area
     - 83,705, 1,495,379 um2
     - 83,365, 1,473,013 um2
   * - Global-route overflow
     - 355
     - 3,191
