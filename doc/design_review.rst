Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show. A second review of the plan added three cases (S1 to S3), and the project's own runs found P1 to P3. The section on the dense derivative had its own review (D1 to D7), and so did the plan and RTL patch of ECO 1 (E1 to E12). The ECO's testbench then found a fault of the released credit count (E13), and the fix had a review of its own (E14). The table keeps each finding, the fix, and the test or run that covers it. Where a run is named, its result is in the run records (runs/) and the README's table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two pairs in banks 0 and 1 send 64-byte messages at one descriptor per cycle. Issue takes every bank slot, completions never run, and the outstanding count grows until a pair moves with messages in flight.
     - serious
     - Completions wait in an 8-entry queue per bank and take priority over issue there, merged into an issue of the same pair. A full queue holds back last flits. The message rate for 64-byte messages is stated in the interface document.
     - pipeline model; bench run ``test=short_alternating``
   * - R2
     - Random pairs at one descriptor per cycle. A quarter meet their bank writing back, are queued, and are never retried. Staging and the queue fill.
     - serious
     - The descriptor queue is a FIFO with a bypass when empty. Descriptors issue strictly in acceptance order, and a bank conflict holds the head one or two cycles.
     - bench run ``test=workload`` (throughput figure)
   * - R3
     - One context streams 4096-byte messages. The next segment comes only from the link macro, so the context is chosen every second cycle (204.8 Gb/s).
     - serious
     - A 128 x 9 flop next table, with a next-written flag, is read in the selection loop. One context sends 64 flits in 65 cycles.
     - bench run ``test=single_context``
   * - R4
     - A short message issues before its head segment exists, or its head is freed and reused while its list entry is live.
     - serious
     - The head segment is allocated at acceptance and freed with the message's last segment.
     - bench runs ``test=ordering`` and ``test=workload``; list assertions
   * - R5
     - Complete messages wait behind a younger message whose payload comes later, with staging full.
     - serious
     - Descriptors of a pair must arrive in sequence order. A mismatch is dropped and counted, and the pair captured. A pair is rebound only at issue with no outstanding messages, so every list is in payload order.
     - message model; bench runs ``test=ordering`` and ``test=reassignment``
   * - R6
     - Retries of held descriptors take every bank slot, so the completion that would release them never runs.
     - serious
     - No recirculation (R2), and completions take priority (R1).
     - pipeline model
   * - R7
     - A core reset alone in mid-traffic leaves the host's remaining payload, old sequence numbers and the transport engine's credits out of step.
     - serious
     - A core reset resets the whole message path. The integration notes require the host queue block and the transport engine to reset with ``rst_core_n``.
     - bench run ``test=resets``
   * - R8
     - The clock divider has no reset, so ``reg_clk`` is unknown in four-state simulation and its phase random at power-up.
     - serious
     - The divider is held while both resets are low, its phase is given on ``reg_phase``, and the register domain is kept in reset for four cycles after the divider starts.
     - bench runs ``test=resets`` and ``test=reset_phases``; four-state simulation after reset
   * - R9
     - A trunk fed from the west end of a 284 um strip arrives 120 ps later at the east end than at the west, against 80 ps of skew.
     - serious
     - The clock runs unbranched to the middle of the strip and along two equal arms east and west.
     - clock report of the first routed run
   * - R10
     - Point feeds on a 50 um bump grid give 4.6% static drop against 3%.
     - serious
     - Bumps of each rail at most 35 um apart in at least two rows, modelled over the pad area, with M7 widened under the pads.
     - IR analysis at floorplan; sign-off ir
   * - R11
     - A segment freed at selection is written again at the edge at which its read is sampled.
     - minor
     - A segment is freed only after the edge at which its read address is sampled.
     - segment-table assertion
   * - R12
     - Utilization taken before the scan flop swap grows to about 56%.
     - minor
     - The outline is derived after the swap.
     - floorplan check script
   * - R13
     - A divider clocked at the flops' arrival adds its clock-to-output delay, so ``reg_clk`` insertion reaches 460 ps.
     - minor
     - The divided clock leaves through an ICG cell enabled by the divider, like any other gated branch, so no register output lies in the clock path.
     - clock report
   * - S1
     - 128 descriptors of 128 bytes are accepted before any payload. Each takes a head segment, no segment is left free, and payload can never be written.
     - serious
     - At most 32 accepted descriptors may be owed payload, so at least 96 segments remain for messages whose payload is arriving.
     - message model; bench run ``test=owed_limit``
   * - S2
     - Segments of dropped messages are never read, so never freed. Two dropped 4096-byte messages lose all 128 segments.
     - serious
     - Dropped messages go to a discard list that the interleaver walks like a context, freeing each segment once written, with no flit or credit.
     - message model; bench run ``test=ordering`` (over 128 dropped segments)
   * - S3
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) is not timed, although its register clock path differs from the functional one.
     - serious
     - A capture mode is constrained and signed off. The register domain is clocked through the same ICG in both modes, which narrows the difference to its test enable. The flow repairs hold in capture and shift after the clock tree and in the ECO, timing the gated registers through a clock gate view without the ``when`` condition that hides them in OpenSTA.
     - sign-off timing in mode ``capture``; closed in run ``signoff_3`` (capture hold +0.6 ps at FF, ``runs/hold_modes.rst``)
   * - P1
     - After both resets are low together the divider is held and ``reg_clk`` stops, so the register-domain synchronizer never sees the reset when both are released together, and the register file keeps its power-up state.
     - serious
     - A core-domain start count keeps the register domain in reset for its first ``reg_clk`` cycles after the divider starts, and the core reset is held until the register domain has reset once.
     - bench run ``test=reset_phases``
   * - P2
     - The start count of P1 gated the AXI4-Lite ready and valid outputs directly from a ``core_clk`` register, which left no time against the 1.25 ns output budget (-279 ps at placement) and let those outputs change between ``reg_clk`` edges.
     - serious
     - The start count reaches ``reg_rst`` through a ``reg_clk`` register.
     - placement run ``place_reg_reset_fixed``; bench run ``test=reset_phases``
   * - P3
     - A flit already selected when a core reset begins loads the flit output register in the first two cycles of the reset, while ``flit_valid`` is low.
     - minor
     - None in the RTL, since ``flit_valid`` is low and the data carry no meaning then. The interface document states the exception.
     - bench run ``test=reset_phases``
   * - D1
     - The derivative's placement density of 0.68 is below what its cells need. The placer counts 7,494 um2 of cells and pin allowance in 10,888 um2 of free area (69%) and raises the target to 0.69 (GPL-0302), and the plan's 60% was the block's figure.
     - serious
     - The derivative's density is set to 0.69, and the specification derives it as the placer counts it (69% at placement, about 73% at sign-off).
     - placement run ``dense_1`` (0 global route overflow); ``signoff_5``
   * - D2
     - The plan gave 72% of the free rows at sign-off and 60% after placement, which implies 20% growth after placement, against 6.8% in the block.
     - minor
     - The utilization figures use the placer's definition throughout.
     - ``dense_1``; ``signoff_5``
   * - D3
     - The IR estimate scaled the block's sign-off drop by 15%, while the power density rises 17.7%, VDD loses a bump column (12.5% more current a bump) and VSS keeps its 8. The last VSS pad reaches past the die edge, and no share of the 3% was left for the product's grid.
     - minor
     - The derivative's drop comes from the analysis on its own placed database, 2.06% on VDD and 1.93% on VSS at TT, and the specification states the 0.9% left for the product's grid and the clipped pad.
     - ``dense_1`` (IR at placement); ``signoff_5`` (IR at sign-off)
   * - D4
     - The pin channel tracks were given as over 150 on each layer, but M7 has about 140 beside its straps, and the 64 tied write mask pins of each 128x64 macro were left out.
     - minor
     - Figures corrected. About 280, 200 and 140 tracks on M3, M5 and M7 carry about 290 vertical wires.
     - ``dense_1`` (0 overflow); ``signoff_5`` (0 routing violations)
   * - D5
     - After the tree 11 of the 26 SRAM clock pins arrive 15 ps or more after their 40 ps lead, the worst 4 ps after its flops (``u_staging.u_data2``), and the plan did not say what covers it.
     - minor
     - Hold repair covers the missing lead, and the project's clock report judges every SRAM clock pin against its flops within the 80 ps window. The specification states the measured leads.
     - ``signoff_5``, own clock report
   * - D6
     - The plan placed clock taps at each eighth, the SRAM clock buffers 1.5 um outside every halo, the west pins over 64.8 um, and every slice from gap middle to gap middle, unlike the scripts.
     - minor
     - Wording matched to the scripts (taps at odd eighths, 1.5 um or 0.5 um by orientation, 69.1 um, end slices of 23.4 and 19.7 um).
     - none needed
   * - D7
     - The plan did not trace the 19,000 um2 goal to its source, nor say why the 54% starting utilization does not apply, and the limits name about 275.7 by 68.9 um.
     - minor
     - The specification cites the derivative's limits, which replace the starting utilization for the derivative only, and compares the outline with theirs.
     - ``signoff_5`` (die area goal)
   * - E1
     - The interface said that a ``STATUS`` clear in the same cycle as a new loss leaves the bit set, without saying which core cycle of the two-cycle ``reg_clk`` write that is. A loss in the core cycle before the clear acts is erased, one in it is kept.
     - moderate
     - The interface document states that a clear acts at the end of the first core cycle after the accepting ``reg_clk`` edge (``reg_phase`` high), and that a drop or loss in that cycle or later leaves the bit set. This also holds for ``seq_error`` as released.
     - bench run ``test=credit_overflow`` (loss swept over the cycles around the clear)
   * - E2
     - Routing the nets of every cell within 1 um of a new cell again also routed those cells' clock leaf and scan enable nets, so the released clock arrivals need not stand.
     - moderate
     - The neighbours' clock and scan enable nets keep their wires. Only the two leaf nets that gain a flop and the scan enable nets that gain a pin are routed again. The clock report is run on the ECO databases.
     - ``eco1_block``, ``eco1_dense`` (own clock report)
   * - E3
     - The released ECO passes end on setup at SS, so a resize in that pass could take hold at FF with no pass left to repair it.
     - moderate
     - The ECO adds a last round of hold at FF in func, shift and capture.
     - ``eco1_block``, ``eco1_dense`` (hold at FF in every mode)
   * - E4
     - The plan said that no released cell moves, and its estimate table counted moved, resized and removed cells.
     - moderate
     - The plan says that the patch itself moves no released cell, that the repairs may, and lists what the frozen comparison keeps and what it counts.
     - sign-off ``frozen`` check with its exceptions
   * - E5
     - The figures were given once for two databases, and the derivative's cones were said to come from the block's synthesis settings.
     - moderate
     - The derivative is built from the block's synthesized netlist, so one patched netlist serves both. Figures that differ (removed cells, neighbours) are given for each.
     - ``eco1_block``, ``eco1_dense``
   * - E6
     - The nearest leaf of a new flop's clock could be a gated leaf, which would clock it only now and then.
     - moderate
     - Neighbours are the registers of the module on the same clock net of the synthesized netlist, so their leaves have the new flop's gating. The plan says so.
     - bench and gate-level runs of sign-off on the ECO netlists
   * - E7
     - The resize estimate, the path depth (five gates), the wire length and the sum of nets routed again were not supported.
     - moderate
     - Estimates reworked: about 200 nets gain a load on a loop with 4.7 ps of setup slack, about seven gate levels, about 90 um, and the nets counted from their parts.
     - sign-off goals on the ECO figures
   * - E8
     - The revisions table listed a per-bit clear of ``STATUS`` as new in revision 1, but revision 0 already cleared ``seq_error`` only on data bit 0.
     - minor
     - Table corrected. The bench writes 0x1, 0x2 and 0x3 and a write with ``axi_wstrb[0]`` low.
     - bench run ``test=credit_overflow``
   * - E9
     - The rule said that the context holds 255 credits, which read as after the cycle would flag a return at 254.
     - minor
     - Worded as 255 credits held before the cycle.
     - bench run ``test=credit_overflow`` (context at exactly 255)
   * - E10
     - Both new flops could land on one chain, and the plan stated two chains of 1,069.
     - minor
     - The plan gives the rule and the records give each chain's length.
     - ``eco1_block``, ``eco1_dense`` (scan shift)
   * - E11
     - The plan did not say whether the starting database holds fill, which leaves no free sites if every released cell is locked.
     - minor
     - The stage removes the fillers first, and fill is placed again at the end.
     - ``eco1_block``, ``eco1_dense``
   * - E12
     - The plan named ``sel_grant`` and the patch ``ctx_selected``. If they differed, a return at 255 could be misjudged.
     - minor
     - ``ctx_selected`` is ``sel_grant``, and the flag reads the count's own update terms. The plan says so.
     - bench run ``test=credit_overflow`` (return and flit at 255)
   * - E13
     - A context at 255 credits gets a return in cycle t-5 and sends a flit in cycle t. The rule keeps 255 and loses nothing, but the released count takes the return one cycle ahead of the flit, drops it at 255, and falls to 254. The new bit was set.
     - serious
     - The patch holds such a return for one cycle in ``credit_pending``, where it pays for the flit, and flags the loss only when no flit is selected. Releases 1.0 and 1.1 keep the fault, which needs a return beyond what the transport engine was given, and the interface document's revisions table says so.
     - bench run ``test=credit_overflow`` (a return swept across a flit at 255; it fails on the first patch)
   * - E14
     - The interface said that ``credit_overflow`` is set at the end of the loss's cycle t, but the block knows of the loss when it selects the flits of cycle t, in cycle t-3. A clear in cycle t-2 would then clear a loss that the text said it leaves set.
     - serious
     - The interface document gives the loss's cycle t and sets the bit at the end of cycle t-3, and the rule for a clear in the same cycle counts from the cycle that sets the bit.
     - bench run ``test=credit_overflow`` (loss swept over the core cycles around a clear)

The reviewers also checked these and found them sound: field widths (token 31 of 32 bits, link entry and header 64 of 64), the uncontended 9-cycle schedule, the token decision at the slow corner (about 715 of 1,250 ps), the read-address fan-out (about 880 ps of slack), port paths, pin counts per edge, and shift at 100 MHz.

For ECO 1 the reviewer also traced these and found them sound: a loss on one or several contexts, a return and a flit at 255, a clear acting exactly once, writes of 0x1, 0x2 and 0x3, each reset alone and both together, the revision field in both revisions, the four changed registers and the 257-gate count of the first patch, and the 0.6 fF load of an added clock pin. The review of the counter fix modelled the patched count against the credit rule over every 8-cycle sequence from 252 to 255 and from 0 and 1, and over 3,000 random runs of 400 cycles, and found the count right in every case.
