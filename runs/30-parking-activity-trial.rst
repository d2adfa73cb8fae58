30 Parking activity, trial layout
=================================

A walker with IN requests outstanding could park while its own answer was
still arriving, because the data mover counted the link's words into an IN
buffer only once a whole packet was in. The IN buffer's core side sees a
packet through its descriptor pointer, which crosses after the last word. A
1,024-byte answer given with ``valid`` high in about 40% of ``link_clk``
cycles takes about 570 ``core_clk`` cycles, so the 512-cycle quiet count ran
out with about 220 of its 256 words in (RUN 0), or about 100 (RUN 1, every
walker busy, an endpoint pending).

Mend
----

Each IN buffer now registers a three-bit Gray count of the words its link
side writes and passes it through a two-stage synchronizer to ``core_clk``
(fda4046). The data mover counts a change of that count as its port's
activity, next to the OUT buffer's read pointer and the core side's IN words.
The link writes at most two words in one ``core_clk`` cycle, so three bits
always show a change. Sign-off's crossing check lists the new crossing with
the other Gray pointers.

The bench's twelve runs pass on the mended RTL (``signoff run --only
lock,design,bench``, 68 s, lowest stream 455 MB/s, as in run 29).
``test=parking`` now also gives one 1,024-byte answer on port 0 in about 40%
of the link's cycles, once with RUN 0 and once with every walker busy and an
OUT endpoint of port 1 pending (9d5a927). On release 4.1's RTL it misses
seven checks, the first::

   BENCH MISS slow answer with RUN 0: MBIST_STATUS.PARKED read 1 at cycle 523
   after the IN request of endpoint 8, with 198 of its answer's 256 words given

and with every walker busy PARKED read 1 at cycle 527 with 116 words given,
and the OUT endpoint was taken at cycle 538. On the mended RTL all twelve
runs pass, the answers coming from cycle 35 to 651 and from 268 to 867 after
the request.

Trial layout
------------

``make gds`` on 8 threads from an empty build folder on the mended RTL
(fda4046 with the ECO of d6fce22). The first build ended the ECO at -0.007
ns of setup::

   before: worst setup 0.001 ns, worst hold -0.021 ns, 0 limit misses
   after: worst setup -0.007 ns, worst hold 0.081 ns

The path runs from the OUT staging's ``read_select[5]`` of port 0 through a
chain of thirteen buffers that spread its fanout, then a ``sg13g2_nor2_1``
that drives 272 um of wire to ``slot_word[26]`` in 1.19 ns. The ECO repaired
hold only, since setup was met before it, and its own new cells and routes
moved that untouched path by 8 ps on the next extraction. The ECO now
repairs setup to 0.02 ns whenever the routed layout is under that
(d6fce22), and the second build ended at 0.025 ns.

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own extraction)
     - First build
     - Second build
   * - Worst setup, ``core_clk`` (ns)
     - -0.007
     - 0.025
   * - Worst setup, ``link_clk`` (ns)
     - 0.045
     - 0.045
   * - Worst hold, fast corner (ns)
     - 0.081
     - 0.081
   * - Global route overflow after the tree (tracks)
     - 33
     - 33
   * - ``lite_clk`` register skew (ns)
     - 0.044
     - 0.044
   * - Cell area in the flow's summary (um2)
     - not read
     - 1,403,159

Not run or not yet known
------------------------

The sign-off command was run on this layout for equivalence (pass) and
crossings only. ``make signoff`` was not run, so the slack, DRC, LVS,
power, IR drop, mutants on the final netlist and the own checks of this
layout are unknown, and release 4.1 (run 29) stays the signed-off layout.
The flow's summary counts 1,403,159 um2 of cells, above the 1,400,000 um2
goal. Sign-off's own figure, which run 29 gave as 1,396,832 um2, was not
taken on this layout, and whether the two count the same cells was not
checked. The ``lite_clk`` skew, 0.044 ns in the ECO's trim, is still over
its 0.030 ns limit.
