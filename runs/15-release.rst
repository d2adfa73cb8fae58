15 Release 1.0
==============

This run builds and judges release 1.0. A fresh clone of commit 66b30d3,
with an empty build folder, ran ``make signoff THREADS=8``: synthesis, the
layout to GDS and views, ``signoff run signoff/xhc_engine.toml --record``,
and then the project's own checks, the view checks and the clock report
with their bad inputs. It took 85 minutes, 69 of them in the DRC deck with
its extra rules. ``make release`` then ran the sign-off command's release
bars on the same build. The commits after 66b30d3 change documents, the run
records and the proofs outside the build only.

An earlier run of the same flow at commit 2a33db4, in a clone outside the
project's parent folder, gave the same figures to the last digit. The lock
could not be compared there, so it does not stand for this one.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       22 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  power        5 of 5 items passed
   PASS  sdc          24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xhc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote the 14 main figures to ``runs/signoff.csv``.

The mutation check left survivors 1, 4 and 106, as in run 10, and caught 28
of 30 mutants in its general draw and 19 of 20 in control logic. In the dry
run at 2a33db4 its own proof of equivalence did not settle mutant 30
(``packet_issued`` of port 1's OUT engine without its reset) in time, and it
stood as a fourth survivor there. Run 11 now has a proof for it too.

Own checks
----------

::

   SCAN PASS: 8 chains, 2080 shift cycles (final/xhc_engine.v)
   XPROP PASS: 27 control outputs known in 384 core cycles after reset (rtl)
   XPROP PASS: 27 control outputs known in 384 core cycles after reset (netlist)
   XPROP PASS: 27 control outputs known in 384 core cycles after reset (netlist)
   TRB LATENCY PASS: 5 cycles at most without contention, limit 5 (rtl)
   TRB LATENCY PASS: 5 cycles at most without contention, limit 5 (final/xhc_engine.v)
   TRB CONTENTION PASS: worst 15 cycles over 522 reads of 4 walkers, 171 contended, each within 5 + F + 3(B + 1) (rtl)
   TRB CONTENTION PASS: worst 15 cycles over 522 reads of 4 walkers, 171 contended, each within 5 + F + 3(B + 1) (final/xhc_engine.v)
   LEF PASS: 1207 pins as in the DEF, 2468.160 x 1772.820 um, Metal1, Metal2, Metal3, Metal4, Metal5 obstructed (views/xhc_engine.lef)
   MODEL PASS slow: 2394 port slacks within 0.05 ns of the block (views/xhc_engine_slow.lib)
   MODEL PASS typ: 2394 port slacks within 0.05 ns of the block (views/xhc_engine_typ.lib)
   MODEL PASS fast: 2394 port slacks within 0.05 ns of the block (views/xhc_engine_fast.lib)
   NETLIST PASS: 212376 instances and 1205 ports as in the final DEF and netlist (views/xhc_engine.v)
   SPEF PASS: every net with a driver and a load of 83781 nets has parasitics, 200 drivers without a load exempt (views/xhc_engine.spef)
   SDC PASS: read against the netlist without a warning, clocks core_clk, link_clk, lite_clk (views/xhc_engine.sdc)
   CLOCK REPORT PASS: typ corner written to clocks/typ.txt
   CLOCK REPORT PASS: fast corner written to clocks/fast.txt
   CLOCK REPORT PASS: slow corner written to clocks/slow.txt

Every bad input of the own checks, the view checks and the clock report was
refused for its planted fault (18 in all).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 15
   * - Setup WNS, slow corner, ``core_clk``, ``link_clk``, ``lite_clk``
     - 0.949, 0.756 and 3.565 ns
     - 0.724, 0.954 and 3.492 ns
   * - Hold, slow and fast corners
     - 0.212 and 0.056 ns
     - 0.216 and 0.039 ns
   * - Shift mode setup and hold
     - 25.07 and 0.056 ns, ``scan_en`` held by case analysis
     - 24.74 and 0.039 ns, ``scan_en`` timed
   * - IR drop, VDD and VSS
     - 0.18% and 0.07%, every TopMetal1 pin fed
     - 0.064% and 0.060%, fed at TopMetal2 crossings every 150 um
   * - Power at the workload
     - 135 mW
     - 134 mW
   * - Global-route overflow
     - 89 tracks
     - 147 tracks
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Mutants caught, general and control
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - Line and branch coverage
     - 98.8% and 98.0%
     - 98.8% and 98.0%
   * - ``scan_en`` levels, buffers
     - 21, 2,440
     - 7, 1,918
   * - Cells after routing, cell area, utilization
     - 82,457, 1,461,501 um2, 59.1%
     - 82,668, 1,482,514 um2, 59.5%
   * - Bench ``min_stream_mbps``
     - 460
     - 460

The clock report of this run repeats the figures of run 13 for commit
03e627f exactly, since the layout is the same.

Release
-------

``make release`` ran ``signoff run signoff/xhc_engine.toml --release`` on
the same build folder, after the clone had moved to commit dbeab23, which adds
the proof of mutant 30, documents, this run's ``runs/signoff.csv`` and the
layout picture to 66b30d3. It
took 24 minutes and gave::

   SIGNOFF PASS xhc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release of over 10,000 cells the command leaves out the DRC deck's
extra rules, which run 15's own sign-off had run, and it compares the run's
figures with ``runs/signoff.csv`` (``record``, 16 of 16 items within 2%).
``make handoff`` then wrote the hand-off folder. Its manifest gives the
release verdict and finds the GDS to be the one that run judged. It names
dbeab23 as the commit, the one checked out when it ran, not 66b30d3, which
built the views.

Not run
-------

Capture timing at functional speed, ATPG, dynamic IR drop and current
density were not analyzed (integration notes). The timing models are
checked against the flat block in functional mode only.
