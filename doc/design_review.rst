Design review
=============

The plan was reviewed by reading before design work began. The reviews
worked concrete cases through the plan and reported only faults that they
could show. Each finding below has been fixed in the plan and the
specification, and the last column names the test or run that covers it. A
second reading after the first whole sign-off gave the S cases, the review of
release 1.1's clock gating the G cases, the review of release 2.0's
outline, floorplan, spare cells and decap the F cases, the review of
release 2.1's interrupt change and its metal-only fix the M cases, and the
review of release 3.0's respin plan the N cases, the review of release
4.0's memory self-test the P cases, and the review of release 4.1's OUT
reservation the Q cases at the end. Each finding has been fixed in the plan
and the specification unless its fix column says otherwise (Q4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two IN streams share the W channel. Without write interleaving, a
       4-beat burst packed from one 32-bit buffer word a cycle holds W for
       about 16 cycles, so the pair moves about 590 MB/s, 295 MB/s each.
       Reads block the same way on R.
     - high
     - The mover stages whole bursts of 128-bit beats for each buffer. A
       write burst is issued only when fully staged and a read only when its
       staging has room. Requests alternate between buffers by burst. An
       event is written only after its data's write responses. The depth
       first followed from a 16-cycle read latency. Since S2 below, reads
       are issued against OUT buffer room at a 1 us latency and the staging
       only converts widths.
     - Bench run ``test=workload`` (``FIGURE min_stream_mbps``, goal at
       least 400) and the bench assertion that no transfer event precedes
       its data's write responses
   * - R2
     - An 80 um centre channel between the cache halves has 333 tracks on
       Metal2 and Metal4 but had to carry about 455 nets, and a fall-back
       register stage did not fit in it.
     - high
     - The mover and its staging sit in the north next to ``m_axi_``. Each
       buffer's core side is a 32-bit word stream running along the west
       (port 0) or east (port 1) side of the cache. The centre channel
       carries only the TRB return, fill data and requests (about 300 nets)
       and is at least 150 um wide. Routing showed 650 nets crossing it
       beside bank 0, so the routed floorplan widens it to 400 um and the
       pin channel to 200 um.
     - Trial placement's congestion map and picture in runs/ (runs 02 to
       05, and run 09 for the present floorplan), and the CI floorplan
       check (channel widths, keep-outs)
   * - R3
     - A link reset alone cleared only the read pointer of an OUT buffer, so
       words were sent twice and unsent words overwritten. A core reset left
       ``usbN_in_ready`` high and the AXI4-Lite port answering.
     - high
     - Each buffer is reset from both sides through one synchronizer in each
       domain, neither side leaves reset before both have, and no port
       takes a transfer while logic behind it is in reset, including the
       synchronizer's tail (a port still finishes what it started, S3). The
       specification states what each reset alone does to traffic in
       flight.
     - Bench runs ``test=reset_core``, ``test=reset_link``,
       ``test=reset_lite``, ``test=reset_bridge``, each with an access in
       the first cycle after release, and the assertion in every run that
       no port takes a transfer while logic behind it is in reset
   * - R4
     - A core reset in the middle of AXI4 bursts left the fabric with
       partial bursts that later transactions of the same ID completed.
     - high
     - ``core_rst_n`` is the ARESETn of ``m_axi_``, so the fabric's port is
       reset with the engine. IN write bursts start only when fully staged,
       so a link reset alone never leaves a burst short.
     - Bench run ``test=reset_core``, whose memory model checks that no beat
       crosses the reset, and ``test=reset_link`` with an IN packet cut in
       the middle
   * - R5
     - The bridge pass-through has no ready. Inside the engine's core reset
       it dropped beats and credits, so the bridge's two ends disagreed on
       credits for good.
     - high
     - The two stages have their own reset ``bridge_rst_n``, which clears
       only valid and credit bits. The engine's resets leave the
       pass-through running.
     - Two-cycle latency assertions in every bench run, through every reset
       run, and ``test=reset_bridge``
   * - R6
     - Picking WALKERS nearest 32,000 placed cells chose three walkers once
       port buffers, trees and hold cells were counted, leaving one of the
       four 400 MB/s streams without a walker.
     - high
     - WALKERS is chosen among 4, 5 and 6 only. If four walkers place above
       32,000 cells, WALKERS stays 4 and the planned size is corrected in
       the plan with its reason. A walker releases its endpoint at a TD
       boundary when another endpoint waits.
     - First synthesis and placement counts in runs/, and bench run
       ``test=many_endpoints``
   * - R7
     - At the clock tree's real slew, SRAM DIN hold is 1.08 to 1.11 ns and
       ADDR up to 1.16 ns at the slow corner. The early macro clock leaves
       about 0.6 ns to make up on each of about 600 inputs.
     - low
     - Hold is quoted at the real slew, the slew at SRAM clock pins is
       capped, and the pin channels keep room for about 600 delay cells.
     - Hold slack at the slow and fast corners in the first full sign-off
       run, and the delay-cell count (506 cells on 324 SRAM pins in run 05)

Second review
-------------

A second reading of the plan and the requirements, with nothing run, gave
five more cases. Each held for the design as it then stood, apart from the
part of S4 on a link reset. The table gives
the case, what was built and the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Drivers queue IN TDs on several endpoints before the OUT command that
       makes the device send their data. Four walkers took the four IN
       endpoints and waited, and the fifth endpoint with the command was
       never assigned, so the engine hung.
     - high
     - A walker parks an IN endpoint whose port's link has been idle and
       that has taken no answer for 512 cycles, while another endpoint waits
       and no walker is free. It saves its
       progress in context word 3 and releases. An answer for a parked
       endpoint waits at the head of its IN buffer and marks the endpoint
       pending, and the walker that takes it resumes the TRB.
     - Model ``endpoint_parking`` (P7, P8) and bench run ``test=parking``
       on both ports, with one park that waits for a held write response
   * - S2
     - A data read was issued only when its staging had room, so each OUT
       stream had at most 160 bytes in flight. Host memory behind the PCIe
       upstream answers in 0.5 to 1 us, at which an OUT stream falls far
       below 400 MB/s.
     - high
     - The read latency is specified as 1 us (120 cycles). Reads are issued
       against reserved room in the 2 KB OUT buffer, the staging only
       converts widths, and ``rready`` paces the R channel.
     - Bench run ``test=workload`` with the memory model at 120 cycles
   * - S3
     - Every port held valid low while any domain behind it was in reset. A
       core reset with BVALID waiting for BREADY dropped the response, and
       the AXI4-Lite manager, not reset, waited for ever.
     - high
     - Only a port's own reset withdraws its valid signals. During another
       domain's reset a port takes nothing new and finishes what it
       started. An AXI4-Lite access cut by a core reset is answered SLVERR.
       ``m_axi_`` bursts were already finished across a link reset.
     - Bench run ``test=reset_core`` (response held over the reset) and the
       valid-stability assertions on ``m_axi_``, ``s_axil_`` and
       ``usbN_out_`` in every run
   * - S4
     - A core reset cut an IN packet on ``usbN_in_``, and its tail was
       taken as a packet of its own. The same reset cut an OUT packet on
       ``usbN_out_``, whose valid fell before its last beat. A link reset in
       the middle of an OUT packet was claimed to leave the packet's tail in
       the mover, but the mover's abort already flushed it.
     - high
     - After a core reset the link port drops the rest of a cut IN packet up
       to its last beat. An OUT packet already started is finished with its
       own data, and the OUT buffer's core side leaves reset only after the
       link side has cleared.
     - Bench runs ``test=reset_core`` and ``test=reset_link`` with packets cut
       in the middle, and the framing check on every link packet
   * - S5
     - ``bridge_rst_n`` was released through a synchronizer, so a beat or
       credit in the first two cycles after release was lost and the bridge
       lost a credit for good.
     - high
     - ``bridge_rst_n`` comes synchronous to ``core_clk`` from the bridge's
       own reset register, is timed as an input and resets the stages'
       valid and credit bits without a synchronizer.
     - Bench run ``test=reset_bridge`` with a beat and a credit in the first
       cycle after release

Review of clock gating
----------------------

Release 1.1 gates every register group of four bits or more that shares one
load enable (*Clock gating* in the plan). The changed plan was read once
more against the requirements alone, and the reading worked cases through
the enable budget, the clock tree, scan, resets, the ports and the figures.
The table gives each case with what was done and the run that shows it.
Figures are from run 17.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan took each gate's clock pin as a sink of the tree. If the
       tree balanced the gate pins rather than the registers below them,
       a gated register would be clocked about 0.6 ns after a plain one
       (1.2 ns behind two gates). Shift hold from a plain flop into a gated
       one would then miss by about 0.13 ns at the fast corner, functional
       hold into the walkers' TRB register likewise, the SRAM inputs would
       lose 0.9 ns of setup, and a gated AXI payload would leave 0.6 ns
       after its plain valid.
     - high
     - The tree builder balances the registers below the gates against the
       plain ones and places the gates early. The clock report now splits
       the registers behind gates from the rest and gives the gates' own
       clock arrival. At the slow corner the 10,360 gated ``core_clk``
       registers arrive at 2.177 to 2.565 ns (mean 2.309) and all of them
       at 2.162 to 2.565 ns (mean 2.307), with the gates' clock pins at
       0.967 to 2.109 ns.
     - Clock report per corner, sign-off hold in both modes at every corner
       and its port skew check
   * - G2
     - One enable budget of 7.2 ns does not hold for every gate. The outer
       gate of two in series is clocked about 1.2 ns early, an enable that
       starts at an input pin has the port budget less the gate's lead, and
       a gate in front of more than about 100 bits drives buffers, so its
       lead is larger.
     - medium
     - The budget table gives the lead as measured, from the mean
       register arrival to the earliest gate (1.34 ns at the slow corner),
       and a row for enables from AXI4 inputs. Every gate's enable is timed
       as a clock gating check.
     - Clock report: worst enable setup slack 0.853 ns for ``core_clk``,
       1.716 ns for ``link_clk`` and 14.585 ns for ``lite_clk`` at the slow
       corner; sign-off slack
   * - G3
     - The plan kept the data mover's W port registers plain because their
       enable starts at ``m_axi_wready``, yet gated the AXI manager's W data
       on the same handshake, where the enable has less time than a
       register's data.
     - medium
     - The W data gate stays. Its enable is timed like every other gate's
       and meets setup with the slack above. The plan now gives the true
       reason for the W port registers: their enable is high whenever the
       W channel is idle, so a gate there would stay open most of the time.
     - Clock report and sign-off slack at the slow corner
   * - G4
     - In the release 1.0 outline, the gated netlist starts at 47% of the
       core, not the specified 52%.
     - medium
     - None in the layout. The outline is kept, because the release must
       not change it. The miss is listed with its figure in the pending
       list and printed by the floorplan check.
     - Floorplan check in CI (starting utilization 47.2%, listed; release
       2.0 sizes a new outline, 52.1%)
   * - G5
     - A gate pays for its power only while its group loads in few cycles.
       A narrow group that loads in most cycles costs more than its hold
       multiplexer did.
     - low
     - Not changed. The power of each unit at the workload is measured
       before and after the change.
     - Run 17: 134.0 mW before and 90.9 mW after at the workload, and the
       unit report's table by unit
   * - G6
     - Figures in the plan were stale: the scan enable loads, the gate
       counts of the packet buffers' reader and writer, and the staging
       size in the sizing section.
     - low
     - Corrected from the synthesized netlist and the layout.
     - Floorplan check (scan enable loads), synthesis report
   * - F1
     - The plan sized the centre channel from 650 nets as if they came on
       top of the 300 of the cache, and its sum was off: 650 nets at 1.2
       tracks over 3.2 tracks a um need 244 um, 284 um with the halos.
     - high
     - The 650 are all the nets that cross the channel beside bank 0, the
       cache's own 300 among them (run 04). The plan now says so and gives
       244 um of tracks and 284 um with the halos, so 320 um leaves about
       an eighth for the router's detours.
     - Global route of run 23: no overflow in the channel or its crossing
   * - F2
     - The context store reached 167 um east of the cache's high half and
       narrowed the east side to the 60 um channel at its latitude, about
       157 nets on Metal2 and Metal4, where port 1's word streams pass.
     - medium
     - The channel east of the store is 100 um (about 320 tracks), and the
       store's west end stands 126 um east of the high half's. Aligned
       with the high half, the store's west end stood over the centre
       channel's east edge and global routing overflowed by 275 tracks. On
       the final netlist the 60 um channel sent the east side's traffic
       west through the pin channel's crossing (311 tracks of overflow),
       and 100 um took that to 26.
     - Runs 22 and 23: global route overflow by area
   * - F3
     - The block took the whole 3% of static IR drop, though the chip's
       grid above TopMetal1 adds its own drop.
     - medium
     - The block's share is 1%, a goal on sign-off's IR figure in the
       project's configuration, and the chip keeps 2%.
     - Sign-off's IR check and goals (run 23)
   * - F4
     - The outline was fixed at RTL freeze and joined the locked limits,
       so a new outline would fail the lock.
     - low
     - None needed. The locked limit is a maximum die area of 4,375,700
       um2, which the smaller outline meets, and release 2.0's own goal on
       its die area stands in the project's configuration.
     - Sign-off's lock and goals (run 23)
   * - F5
     - A fix that takes a spare flop puts an unscanned flop into a
       full-scan design, and the mix had no delay cell to mend the hold of
       a new clock connection.
     - medium
     - The spare flops are scan flops (``sg13g2_sdfrbp_1``) with every pin
       tied, so a fix can stitch one into a chain in metal, and each group
       has an ``sg13g2_dlygate4sd3_1``. The plan states that the spares
       serve fixes of a few control bits.
     - Spare report, floorplan and scan checks (run 23)
   * - F6
     - After a fix, the RTL would still hold the tied-off spare cell that
       the netlist now uses, so equivalence would fail on it.
     - medium
     - ``spare_cells`` has a ``USED`` parameter with one bit a cell. The
       fix's RTL patch sets the bit, the cell leaves the RTL, and the
       netlist's cell under its spare name takes the new logic.
     - Synthesis keeps every spare with the default; equivalence (run 23)
   * - F7
     - Excepting ``spare*`` from a frozen-layout check would let a moved
       spare pass, while the fix changes the nets of ordinary cells too.
     - medium
     - The plan now says how the fix's frozen table is set: base layers,
       pins and outline kept for every cell, spares included, and the
       netlist items excepted only for the spare cells and the nets that
       the fix reconnects.
     - To be covered by the metal-only fix's own sign-off
   * - F8
     - The reach was a distance in x and y, which ignores that a wire
       cannot cross a macro north-south below Metal5.
     - low
     - The spare report measures reach as the shortest path around the
       macros on the 20 um lattice, and the limit follows from it.
     - Spare report (run 23)
   * - F9
     - The plan put the TRB gather register at the cache's centre, where a
       placement blockage keeps every cell out.
     - low
     - The plan says where it is placed, beside the crossing, and the
       latency still holds.
     - TRB latency check on the final netlist (run 23)
   * - F10
     - At 52.07% the starting utilization is above 52%, because both core
       sides were rounded down.
     - low
     - Kept. Rounding down keeps the start at or above the target and the
       floorplan check holds it within half a point.
     - Floorplan check
   * - F11
     - A ``sg13g2_decap_8`` of 3.36 um looked like seven sites of eight.
     - low
     - None needed. The width is the kit's LEF size (3.36 um), which the
       decap script reads by query.
     - Decap report
   * - F12
     - The new floorplan's spare reach and decap figures came from layouts
       before the stacked store.
     - low
     - The plan's figures are those of run 23.
     - Run 23
   * - M1
     - The plan named four masks, but a fix that cuts ties and lands Via1
       could change Metal1, the 0.3 um openings could let Via3 onto kept
       wires, and the mask report failed only below Metal1. A tie kept by an
       unchanged Metal1 segment would fight the new driver.
     - high
     - Measured: Metal1 does not change, since the Via1 pads lie inside the
       cells' Metal1 pins and the router draws no Metal1 wire (tie nets run
       on Metal2), and Via3 to Metal5 are unchanged. The report now fails on
       any mask outside the declared list (Via1, Metal2, Via2, Metal3), and
       the rebuilt base's GDS is held to release 2.0's by a checksum that
       leaves out the stream's dates.
     - Mask report and its bad cases (run 24, CI)
   * - M2
     - New routes drawn without release 2.0's metal fill could short to it.
     - high
     - The block has no metal fill (its GDS has no fill layers, and sign-off
       runs the DRC deck without the density rules). The integration notes
       say that a chip fill over the block must be drawn again on Metal2 and
       Metal3.
     - Mask report's layer list (run 24)
   * - M3
     - IP was said to be set three cycles after the write response with irq
       two cycles later, while the new rule has irq one cycle after the
       register bits, so a bench built from the text expects irq one edge
       late.
     - medium
     - The specification gives the edges from the response's handshake: IP
       at the fourth, irq at the fifth, as the RTL has them.
     - ``test=event_ring``, exact edge check
   * - M4
     - A long new branch on a source net that climbs to Metal4 could break
       the antenna rule with no diode to cure it.
     - medium
     - Checked rather than assumed: the router's antenna check in the fix's
       final session and sign-off's antenna check find no violation. The
       next full-layer release adds a diode to the spare set.
     - ``antenna`` (run 24)
   * - M5
     - A pattern set made for release 2.0 expects the old term in the
       capture of the irq registers, and the old gates' faults become
       undetectable.
     - medium
     - No ATPG was run in this project. The integration notes say that the
       patterns must be made again and which cells cannot be tested.
     - Integration notes, *Test*
   * - M6
     - "irq falls one cycle after software clears ERR" could not be checked
       at the ports, because the edge at which a register write takes
       effect was not given.
     - medium
     - The specification gives it (the first ``core_clk`` edge after the W
       handshake), and with it irq's edge after an IMAN write.
     - ``test=event_ring`` and the reset runs
   * - M7
     - One paragraph said that an error on the event ring loses the event,
       another that a failed segment table read holds the ring's events.
     - medium
     - Loss is stated for event writes only.
     - ``test=event_ring``
   * - M8
     - The link and AXI4-Lite reset rows said IP, ERR and irq are unchanged,
       while a link reset ends TRBs with events that set IP.
     - medium
     - The rows say what the reset itself does, and that events of the ended
       TRBs set IP as usual.
     - ``test=reset_link``, ``test=reset_lite``
   * - M9
     - The moderation counter's load and the interval between two IP
       settings were not exact.
     - medium
     - The specification gives the load one cycle before IP and the interval
       of at least 32 x IMOD + 1 cycles.
     - ``test=event_ring``, moderation with ERR
   * - M10
     - The first AXI4-Lite access after a core reset could fall on either
       ``lite_clk`` edge.
     - medium
     - None needed: ``lite_clk`` rises with every second ``core_clk`` edge
       and the Resets section gives the synchronizer's cycles, so the first
       accepting edge follows. The reset runs offer the access in the first
       cycle after release, at one phase of the release only.
     - Reset runs
   * - M11
     - A restart written while the ring's segment table read is in flight
       had no stated outcome when that read fails.
     - medium
     - A row under *Where requests meet*: the response is taken first, an
       error sets ERR, then the restart reads entry 0 again.
     - ``test=event_ring``
   * - M12
     - The next release built from ``rtl/`` would lose the fix.
     - medium
     - The plan's list for the next full-layer release folds the patches
       into the sources and removes the dead gates and stubs.
     - Plan, *Release 3.0*
   * - M13
     - A cut-back that left a lone via on a tie output would break the
       minimum area of Metal2.
     - low
     - A net that lost its only loads loses its whole wiring on Metal1 to
       Metal3, vias included, and a Metal3 landing stays only under a kept
       Via3. The router's rule check and sign-off's DRC judge the result.
       Keeping the old gate behind a spare ``or2`` was not taken: the fix
       builds the whole term from spare cells and leaves the old output
       open, and it would change no fewer masks.
     - Cut report, ``drc`` (run 24)
   * - M14
     - Pairs are ranked by x and y distance although the routes must go
       round the macros.
     - low
     - Listed for the next full-layer release. The chosen groups lie north
       of the cache beside the register file, where no macro stands between.
     - Plan, *Release 3.0*
   * - M15
     - The fix's own timing did not name its Liberty.
     - low
     - It reads sign-off's cell Liberty, as the views do.
     - Fix's final report (run 24)
   * - M16
     - Reach to a group centre can be 56 um short of a given cell in the
       group's row.
     - low
     - The reach of each taken kind is measured to the free cells
       themselves. The group reach and its limit stay measured to centres.
     - Spare report (run 24)
   * - M17
     - 44,232 cells and 1,632 spare cells do not make the 45,497 of release
       2.0.
     - low
     - The plan says that synthesis of the unchanged units gave 367 cells
       fewer.
     - Plan, *Sizing*
   * - N1
     - The lead rule balanced read against write setup, but four of the
       thirteen SRAM clock pins only write and have no read side, among them
       port 1's IN buffer link side, the block's worst hold path.
     - medium
     - A port that only writes takes the most lead its branch can reach,
       within the bounds, which serves its input hold.
     - Plan, *Floorplan*, clock trees; clock report (run 25)
   * - N2
     - Balancing the two setup slacks of a 256x64 macro with about 2 ns of
       read slack drives its lead towards the floor, the worst value for
       its input hold (1.05 to 1.4 ns at the slow corner).
     - medium
     - The lead is at least 0.30 ns, and the balance is taken from the
       routed layout's own read and write slack, where the cache banks came
       out at 0.33 to 0.57 ns.
     - Plan, *Floorplan*, clock trees; hold in sign-off (run 25)
   * - N3
     - The nearest-branch method of release 2.1 missed its 0.3 ns target by
       -0.17 to +0.43 ns, so the same method could not hold 0.10 ns, and
       leads set with an ideal clock ignore the registers' real latency.
     - medium
     - Each SRAM pin gets a branch of its own (tap buffer beside a tree
       net's driver, delay buffers, a sized pin buffer), built against the
       propagated arrival of the registers at the macro's port, and the
       clock report measures the lead on the hand-off parasitics.
     - ``make report-clocks`` and its bad cases (run 25)
   * - N4
     - The plan both hung the packet buffers' core-side clock pins on plain
       branches and behind their buffer's core gate, and a lead beyond what
       the gate reaches cannot be built.
     - medium
     - They hang behind the gate, and the planned lead of those pins is at
       most what the earliest tap reaches less 0.05 ns, measured on a routed
       trial.
     - Plan, *Floorplan*, clock trees, lead table
   * - N5
     - The 118 unfilled strap ends of release 2.0 lie in the centre channel,
       the channel east of the context store and beyond the core's west and
       east edges, and filling them all puts cells in routing channels for
       about 4 pF.
     - medium
     - The floorplan leaves a decap's room at every strap end with a row in
       reach, the 28 in the two channels included (decap has only Metal1
       and no signal pin); the 88 ends beyond the core edge stay without and
       are listed with the attempts.
     - ``make check-decap``; ``decap_strap_ends`` in signoff/pending
   * - N6
     - Cutting ``core_clk`` skew moves its mean, so a ``lite_clk`` root
       delay set from the old mean would leave ``lite_clk`` early against
       ``core_clk`` at the fast corner.
     - medium
     - The ``lite_clk`` root delay is set after the core tree is built and
       before repair, from its final mean, and sign-off times the paths
       between the two clocks at every corner; the clock report holds
       ``lite_clk`` skew to release 2.1's figure.
     - Sign-off ``slack`` and ``clocks``; clock report (run 25)
   * - N7
     - The stages' check compared their libraries with lists that the kit
       set-up writes, and the kit's newer cell Liberty has the same file
       names, so nothing held the lists to what sign-off reads.
     - medium
     - ``make liberty-against-signoff`` requires the content of every file
       named in sign-off's timing scripts on the flow's list for its corner,
       and refuses a list with the kit's cell Liberty.
     - ``liberty-against-signoff`` and its bad case (run 25)
   * - N8
     - "One list per corner" did not say which corners a stage loads, and a
       hold repair needs the slow and fast corners together.
     - medium
     - The plan lists the corners of each stage, and each loaded corner is
       checked against its own list.
     - Plan, *Cell libraries*
   * - N9
     - A bound taken from the measured overflow either trips on the next
       netlist or lets a real regression through.
     - medium
     - The bound is about twice the final figure (100 tracks against 49),
       above the spread of eleven trials on the floorplan (7 to 65) and far
       below release 2.0's trials, and detailed routing must still end
       without a violation. Zero was not reached (``route_overflow``).
     - Route stage (run 25)
   * - N10
     - A spare scan flop needs a ``scan_en`` load, but the enable tree's
       leaves already drive eight loads, the fanout limit.
     - medium
     - The plan says that such a fix takes the group's ``buf_4`` and splits
       the nearest leaf. The flops are not wired to the enable tree in
       advance.
     - Plan, *Spare cells*
   * - N11
     - Reach to the nearest cell of a kind does not cover a fix that takes
       several of that kind.
     - medium
     - None in the set: the reach is measured again after every fix (as
       release 2.1 did for the kinds it took), and a wider fix draws on the
       next groups, whose reach the report gives then.
     - ``make report-spares``
   * - N12
     - The 510 um limit was set from reach to group centres, while a cell of
       a group's row can lie 56 um from its centre.
     - low
     - Reach is now measured to the spare cells themselves, kind by kind,
       and groups are blocks of three rows; the worst kind reaches every
       placed cell within 389.6 um (run 25).
     - ``make report-spares`` (run 25)
   * - N13
     - The antenna diode has an input that needs a tie, and a diode far from
       the gate it protects joins the net only through the fix's own wire.
     - low
     - The diode has a tie of its own, which the spare report checks. A
       diode on a net protects its gates from the layer that joins it, so a
       fix joins it on the layer of its long wire; jumpers stay the other
       cure.
     - ``make report-spares``; sign-off ``antenna``
   * - N14
     - The port budgets subtracted no clock latency, though the ports are
       timed with the propagated tree.
     - low
     - The budget table says that the launch or capture latency comes off,
       and that the constraints set port delays from the port registers'
       mean arrival.
     - Plan, *Timing budgets*; sign-off ``slack`` (run 25)

Review of the memory self-test
------------------------------

Release 4.0's plan section on memory test and the specification's
self-test section were read, before any self-test RTL, by a reviewer given
only the requirements, the plan and the specification. The findings cover
the self-test and where it meets the functional design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - 180 scan flops at 56 to 69 um2, about 400 tree gates, the bank
       select and the ``BIST_DIN`` buffers give 16,000 to 19,000 um2, past
       the 12,500 um2 left below 52.5% starting utilization.
     - high
     - The plan's estimate is redone with scan flops and trees and left to
       synthesis; spare groups go first should it not fit, before the
       outline.
     - Floorplan check in CI; runs 26 and 27 (seven rows, 52.1%)
   * - P2
     - ``BIST_EN`` has no Liberty arc and changes in the clock's high
       phase, where a mux inside the macro whose two clock pins have paths
       of their own can give a runt pulse. Dropped one cycle after the last
       operation, it switches during the last read.
     - high
     - A low-phase latch beside each macro port drives ``BIST_EN``, so it
       moves only while the clock is low; the flag falls two cycles after
       the last operation; the clock report measures the window. Two
       wrapper assertions.
     - Wrapper assertions in every bench run; ``make report-clocks`` (run 27)
   * - P3
     - After a core reset the OUT buffer's core side is held in reset and
       looks empty while its link side still sends a packet; a start taken
       then would cut the packet or send March data. Beats in the link
       port's registers are withdrawn the same way. IN answers to requests
       from before the reset still come.
     - high
     - The start needs every buffer's core side out of reset. The link side
       holds each stream at its next packet boundary before it answers. The
       specification says that IN answers wait with ready low for the test.
     - Bench, self-test in the reset runs
   * - P4
     - A link reset before the link side's answer rises is never seen, and
       the test then runs to DONE. A stopped ``link_clk`` leaves BUSY at 1.
     - medium
     - Abort on LINK_RESET at any time while BUSY, and after 512 cycles
       without an answer.
     - ``test=reset_link``
   * - P5
     - A link reset just after the link side's done is seen clears the
       results while the core takes them, giving DONE with false failures.
     - medium
     - The link side's result registers have no reset and change only when
       a link run starts; DONE waits three cycles with the answer and
       LINK_RESET unchanged.
     - Plan, *Starting and stopping*; crossings check
   * - P6
     - With reset synchronizers, the answer reads 0 after a short core reset
       while the link side still answers the cut test, so a new start takes
       the stale answer.
     - medium
     - The core-side synchronizers of answer and done have no reset and
       follow the link side through a core reset.
     - ``test=reset_core``, start in the first cycle after
   * - P7
     - Bank 1 is idle at address 0, so a check run at address 0 leaves ports
       2 and 3 passing; MBIST_FAIL's word for bank 1 was not defined.
     - medium
     - Each port flips at its own word 0; MBIST_FAIL gives the port's own
       word.
     - Bench check runs; planted faults
   * - P8
     - A check that flips only bit 0 never makes the other groups' AND and
       OR report, so a stuck tree output passes both the check and the
       March. The trees at the unread ports are outside scan.
     - medium
     - MBIST_CTRL selects the group and the read of the check, and the six
       settings make each part report once. The unread ports' trees stay
       outside scan and are listed.
     - Bench check runs
   * - P9
     - Two gate levels on the DOUT of the unread ports leave little of a
       0.35 ns budget, and those ports' leads were planned for writes.
     - medium
     - Their leads are planned as read ports; the fallback of a two-cycle
       read is written down.
     - Sign-off ``slack``, run 27 (0.019 ns on port 0's OUT buffer)
   * - P10
     - An idle IN device keeps its endpoint parked and every start refused,
       and software cannot see why.
     - medium
     - MBIST_STATUS shows PARKED and NOT_EMPTY; the specification tells
       software to reset the link, which ends parked TRBs.
     - Bench, refused start
   * - P11
     - Bits of one word at an even distance hold equal values in both
       backgrounds, so coupling faults between them are not found.
     - low
     - The plan claims coupling faults between words and between
       neighbouring bits only.
     - Plan, *Algorithm*
   * - P12
     - BIST accesses added to a total cannot be placed on the grid for IR
       drop.
     - low
     - The Liberty does give the BIST clock pin access energies, but the
       timer counts about half of them, so the power script adds each
       access that the self-test's simulation counts to its own macro, for
       both the power and the IR analysis.
     - ``make selftest-power``, run 27
   * - P13
     - The first access after ``lite_rst_n``, the return of the streams
       after the test and ``test_mode`` during a test were not defined well
       enough to test.
     - low
     - The specification gives the first accepted access, a return within
       six ``link_clk`` cycles, and ``test_mode`` changing only under the
       core and link resets.
     - ``test=reset_core`` (AXI4-Lite reset in mid-test); bench, stream checks

Review of the OUT reservation
-----------------------------

Release 4.1 changes how the mover reserves room in the OUT buffers and ends
a packet whose data read failed. The plan's data mover sections and the
specification were read by a reviewer given only the requirements, the plan
and the specification, after the RTL change and before the layout run. Q1,
Q3 and Q5 describe behaviour that the RTL already had but the plan did not
state, and the fix is the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Port 0's link is idle and a 4 KB OUT packet has 15 of its 16 lines
       issued when an IN walker on the same port reserves its four
       requests, each a word and a descriptor. The packet's last line then
       finds no descriptor, and the buffer holds no complete packet that
       could free one.
     - high
     - Reservations follow the port's write order: a request or zero-length
       packet enters only between two data packets and reserves as it
       enters. Stated in the plan, *Reads in flight*.
     - Bench ``test=workload`` and ``test=short_packet`` (IN and OUT on one
       port, a stalled port); no case holds four requests behind a packet
       on a stalled link
   * - Q2
     - Three IN requests enter between two packets while the next packet's
       first two lines reach the staging back to back. The staging passes
       nothing for three cycles, and ``rready`` stays low for about 10
       cycles, past the eight first specified.
     - medium
     - The specification gives twelve cycles, and the bench checks that
       bound in every run.
     - Every bench run (longest seen 6 cycles, run 29)
   * - Q3
     - A data read fails while all four descriptors are in use. The word
       that takes the packet back waits for a descriptor, and a later
       packet's beats could queue behind it with ``rready`` low.
     - medium
     - No read of the port is issued until the packet is taken back, so no
       beat queues behind it and only that port waits. Stated in the plan.
     - ``test=short_packet`` (failed reads); no case with every descriptor
       in use at the failure
   * - Q4
     - Four OUT endpoints of port 0 hold all four walkers when port 0's link
       stalls. OUT walkers never park, so a doorbell for port 1 waits for
       the whole stall.
     - medium
     - None in this release: releasing an OUT endpoint on a stalled port
       would be a new function. A stall that leaves a walker free for each
       TD of the other port does not slow that port.
     - ``test=short_packet`` (one stalled endpoint); listed in the README
   * - Q5
     - After a short link reset, beats of reads issued before it still
       arrive on the port's ID and could be taken as the next read's data.
     - low
     - The staging counts the beats due and drops those due at the reset,
       also after ``link_up`` returns. Stated in the units page.
     - ``test=reset_link``
   * - Q6
     - The plan said the OUT buffer leaves twice the room needed; at full
       rate it leaves almost none.
     - low
     - The plan gives the time budget instead: 142 cycles to bring the next
       packet's last line against 246 to send the current one.
     - ``make bench-latency`` (run 29)
