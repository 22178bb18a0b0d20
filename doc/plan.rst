kirkbean_scm specification
==========================

kirkbean_scm is a 400 Gb/s message multiplexer between the host queue block (north) and the transport engine (south) of an HPC NIC. Many sender and peer pairs share a small pool of transport contexts. The block accepts message descriptors and 64-byte payload segments, keeps the messages of each pair in sequence order, binds each pair to a context, and sends one 576-bit flit per 1.25 ns cycle. It is one flat hardened block in ASAP7 at 800 MHz, of about 50,000 cells and 15 SRAM macros, in a 4:1 strip.

What you see at the ports and registers is in the interface document (Interface of kirkbean_scm). This document gives the design behind it: the units, their pipeline and cycle schedule, the formats that they keep, the clocks and resets, the floorplan, the clock tree and the power grid, with the main sizes and margins derived.

Invariants
----------

The design keeps three invariants, and the testbench checks each of them on every flit:

1. Messages of one pair leave in sequence order.
2. Every flit carries its message's tag.
3. A pair moves to another context only after all of its messages on the old context have fully left.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - State
     - Function
   * - ``clock_reset``
     - divider, reg_clk gate, three synchronizers
     - ``reg_clk``, reset release per domain, ``reg_phase``
   * - ``reg_file``
     - AXI4-Lite slave on ``reg_clk``
     - control, stall threshold, initial credits, counter and status reads
   * - ``event_counters``
     - five 32-bit counters, sticky error
     - core-domain counters and status
   * - ``ingest``
     - input registers, free-segment bitmap, owed-descriptor counts
     - registers descriptors and payload, allocates segments, writes staging
   * - ``desc_queue``
     - 2 x fakeregfile_128x64
     - issue half and payload half of each accepted descriptor, in order
   * - ``order_unit``
     - 4 x fakeram7_256x32 token banks, completion queue per bank
     - sequence check, binding, outstanding counts, token clearing
   * - ``context_assigner``
     - ``NUM_CTX`` records in flops
     - credits, stall age, queue length, best context for a new binding
   * - ``message_lists``
     - 128-entry message table in flops
     - issued messages of each context and of the discard list, in order
   * - ``segment_table``
     - 128 x 9 next table, written bitmap
     - next segment, last flag and next-written flag of every segment
   * - ``staging``
     - 8 x fakeregfile_128x64 (data), 1 x fakeregfile_128x64 (link)
     - 128 segments of 512 bits with their link entries, read registers
   * - ``interleaver``
     - selection pipeline, flit output register
     - round-robin over eligible contexts, header merge, registered flit


Every SRAM, clock gate and synchronizer sits behind a wrapper: ``sram_2p_128x64`` (``fakeregfile_128x64``), ``sram_1p_256x32`` (``fakeram7_256x32``), ``clock_gate`` (an ICG cell, test enable on ``scan_en``) and ``sync_2ff``. The macro inside each SRAM wrapper is the instance ``u_macro``.

Formats
-------

Token, one 32-bit word per pair in bank ``pair[1:0]`` at row ``pair[9:2]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - next_seq
     - sequence number that the pair's next message must carry
   * - 23:16
     - outstanding
     - issued messages whose last flit has not been selected
   * - 29:24
     - context
     - bound context
   * - 30
     - bound
     - the pair has a context
   * - 31
     - spare
     - 0


Link entry, one 64-bit word per segment in the link macro:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - tag
     - message tag
   * - 55:32
     - offset
     - header offset of this segment
   * - 62:56
     - next
     - next segment of the message (undefined in the last)
   * - 63
     - last
     - last segment of its message


Descriptor queue, issue half (``u_issue_ram``): pair[9:0], seq[15:0], head segment[6:0], 31 bits spare. Payload half (``u_payload_ram``): tag[31:0], stage_ptr[23:0], head segment[6:0], one bit spare. The segment count of each owed descriptor, less one (6 bits), is kept in a 32-entry flop FIFO in ingest, beside the payload half's read pointer. Both are popped when the message's last segment is accepted.

Next table entry, one per segment in flops: next[6:0], last, next_written. ``next_written`` is set when the following segment of the same message is written, so that the interleaver learns in one lookup both where a message goes on and whether it can.

Message table entry, one per message, indexed by the message's head segment: next_msg[6:0] (head segment of the next message on the same list) and pair[9:0].

Context record, one per context: list head and tail (head segments), queued message count[7:0], current segment[6:0], current-written flag, current-last flag, pair of the head message, credits[7:0] and stall age[15:0], about 60 bits.

Cycle schedule
--------------

Edges are rising edges of ``clk``. A descriptor accepted in cycle 0 (``desc_valid`` and ``desc_ready`` high before edge 1) and its first payload segment accepted in cycle 1 go through the block as below when nothing competes:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - descriptor input register loads, head segment allocated from the free candidate
   * - 2
     - token bank samples the read address (queue bypassed), payload input register loads
   * - 3
     - issue decision registered; staging data and link macros sample the write of segment 0, which is marked written and entered in the next table
   * - 4
     - message list and context record updated (the context becomes active with its first segment written)
   * - 5
     - interleaver selection registered at the control core
   * - 6
     - read address, buffered along the strip, sampled by the staging macros; the segment's free is posted
   * - 7
     - read data registered beside each macro
   * - 8
     - flit output register loads, ``flit_valid`` high in cycle 8


The first flit therefore leaves 8 cycles after its descriptor is accepted. The bound is 9, so one cycle of margin is left, which later changes may spend but not exceed.

Ingest
------

The descriptor input register loads on every accepted descriptor. At the same edge a head segment is taken from the free candidate, and the descriptor's segment count ``ceil(length/64)`` (0 taken as 1, above 64 taken as 64) is pushed into the owed FIFO. ``desc_ready`` is a register ANDed with the inverse of ``core_rst``, high when, counting this cycle's changes, fewer than 32 descriptors are owed payload and a free segment is reserved for the next head. The queue needs no room term: every issue-half entry holds a head segment, so at most 128 are queued, and the owed limit keeps the payload half at 32 or fewer. An assertion covers both. With a single segment free, ``desc_ready`` is low even when no payload is owed, because that segment is kept for payload.

Payload is written one segment per cycle. The payload input register loads on every accepted segment, with its segment number, its link entry and the number of the segment before it in the same message. The write goes to all nine staging macros at the next edge. The segment that receives a payload is always allocated already: the first one at descriptor acceptance, each later one when the segment before it is accepted. So each non-last segment takes the next segment from the free candidate at its acceptance, and ``pld_ready`` is a register output, high when an owed descriptor has a segment waiting for its payload and, for a segment that is not its message's last, a free candidate remains for the one after it.

Two free candidates are registered every cycle from the next state of the 128-bit free bitmap: the lowest free segment serves heads and the highest serves payload. When only one segment is free, payload takes it. A segment enters the bitmap when a free is posted and leaves it when allocated, and a posted free never names a segment that ingest still writes.

The owed limit of 32 keeps at least 96 segments for messages whose payload is arriving or complete. Complete messages drain whenever their contexts have credit and no stall, and a message whose payload is arriving is ahead of every younger message on its list, so the block cannot fill staging with messages that wait for each other.

Descriptor queue
----------------

Both halves are FIFOs of 128 entries with the same discipline: written at acceptance, each read by its own consumer in acceptance order, bypassed when empty. Each has a registered output stage, so the consumer sees the oldest entry in a register with no macro read in its path. The issue half feeds the order unit. The payload half feeds the payload side of ingest when a message's payload starts. A write and a read of one half never meet at one address, because a read is made only of an entry written at an earlier edge.

Order unit
----------

Descriptors issue strictly in acceptance order, from the head of the issue half. Nothing overtakes and nothing recirculates.

Each token bank is single-port. An operation reads its row at edge N, registers its decision at edge N+1, and writes the updated token back from that decision register at edge N+2. A second operation in the same bank can read at edge N+1. Its decision then takes the first operation's updated token through the same-row bypass mux when the rows match. No read is sampled at an edge where the bank writes, so a bank completes one operation every two cycles on average and the four banks together up to one per cycle. The head descriptor waits while its bank cannot read. That costs one cycle when it meets its bank writing back, and two when the bank has two operations back to back.

The decision for an issue compares the descriptor's seq with the token's next_seq, after the bypass:

- On a match the descriptor issues. next_seq and outstanding go up by one. If the pair is not bound, or it is bound with outstanding 0 and its context has been stalled for more than ``STALL_THRESHOLD`` cycles while ``rebind_en`` is set, the pair is bound to the best context that the context assigner offers, and a move of a bound pair to a different context is counted as a rebind. Otherwise it keeps its context.
- On a mismatch the descriptor is dropped: the token is unchanged, and the message goes to the discard list.

When the last flit of a message is selected, the interleaver posts a completion with the message's pair. It joins the completion queue of the pair's bank (8 entries). A pending completion takes priority over an issue in its bank and decrements outstanding by a read and a write-back like any other operation. If the head descriptor has the same pair as the oldest completion of its bank, the two are merged into one operation, which issues with outstanding unchanged and judges the binding on the decremented count. A bank's completion queue raises ``cmpl_full`` (a register) when it holds 5 entries. At most two more completions can arrive after that, so it never overflows, and the interleaver then holds back the last flits of that bank's pairs, so a count is never lost.

A drop writes the unchanged token back, so it occupies its bank like an issue. A merged operation whose descriptor is out of sequence applies the decrement and drops the descriptor. The head descriptor also waits for the queued completions of its bank, about two cycles each, so its wait is bounded by that bank's messages in flight rather than by a constant. The outstanding count can exceed the messages in flight by the completions posted and queued, at most 128 + 8 + 2 = 138, which fits in its 8 bits.

After a core reset the order unit writes zero to all 256 rows of the four banks at once, one row per cycle, and keeps ``desc_ready`` low until that ends.

With pairs spread evenly over the banks, 64-byte messages need one issue and one completion operation each, at most two bank slots of four per bank in two cycles, which sustains one message every two cycles. Pairs of one bank sustain one message every four cycles, and a pair whose completion merges into its next issue one every two.

Context assigner
----------------

Each context record counts its credits (set to ``INIT_CREDITS`` at the end of a core reset, down one per selected flit, up one per returned credit, saturating at 255), its stall age (consecutive cycles with its registered stall bit high, saturating) and its queued messages. The stall and credit inputs are registered before use. Every cycle the assigner registers the best context for a new binding: the unstalled context with the fewest queued messages, the lowest number winning a tie, or, when every context is stalled, the one with the fewest queued messages. It also registers, per context, whether its stall age is above ``STALL_THRESHOLD``. These figures are at most 4 cycles old when a decision uses them.

Message lists and segment table
-------------------------------

Each context has a list of its issued messages in issue order, and the discard list holds dropped messages, in the same table. A message is appended at the edge after its issue decision. A context is active while its list is not empty. Its record holds the current segment of its head message, whether that segment is written, and whether it is the message's last.

The next table is written at the edge at which the staging macros sample a payload write: the written segment's next and last, and ``next_written`` of the segment before it. The written bitmap is set at the same edge and cleared when the segment is freed.

Interleaver
-----------

A context is eligible when it is active, its current segment is written, it holds a credit (counting a credit returned in the cycle before), its registered stall bit is low, and, if its current segment is the last of its message, its bank's ``cmpl_full`` is low. The discard list is eligible when active and written, with no credit or stall. A round-robin arbiter over the ``NUM_CTX`` contexts and the discard list registers one selection per cycle: context, segment and last flag.

In the cycle after a selection, the next table entry of the selected segment gives the context's next segment and whether it is written, so the same context can be selected again at once within a message. After a message's last segment the context rests for one cycle while the message table gives the next message's head. A context therefore sends one flit per cycle within a message and 64 flits in 65 cycles for 4096-byte messages.

The selected segment's number drives the read address of all nine staging macros at the next edge. Its read data are registered beside each macro at the edge after that, and the flit output register, with the header merged from the link entry and the selection pipeline, loads one edge later. Discard selections read nothing and send no flit.

A segment is freed after the edge at which its read address is sampled: every segment but a message's head when it is read, and the head together with the last segment, so that the message-table entry keyed by the head lives until the message has left. A discard selection frees in the same way. Frees are posted to ingest as registered signals, at most two per cycle.

Staging
-------

The eight data macros each hold 64 payload bits of each segment, and the link macro holds the link entry. Every macro is written and read in the same cycle when traffic flows, never at one address, because a segment is read only once it is marked written and is freed only after its read. The read data registers sit beside each macro, and the read address and enable are buffered along the strip from the control core.

Clock gates
-----------

The payload input register, the read data registers and the flit output register are gated per 64-bit slice by leaf clock gates, enabled by their load conditions, with ``scan_en`` on the test enable. The control state runs on the free clock.

Unit interfaces
---------------

All signals are on ``core_clk`` and registered at their source unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Meaning
   * - ``core_rst``
     - clock_reset, all core units
     - 1
     - synchronous core reset, active high
   * - ``reg_rst``
     - clock_reset, reg_file
     - 1
     - synchronous register-domain reset, active high (``reg_clk``)
   * - ``walk_busy``
     - order_unit, ingest
     - 1
     - token clearing under way
   * - ``desc_*`` queue record
     - ingest, desc_queue
     - \-
     - push at acceptance: issue half and payload half
   * - ``head_*``
     - desc_queue, order_unit
     - \-
     - oldest issue-half record: valid, pair, seq, head segment; pop
   * - ``owed_*``
     - desc_queue, ingest
     - \-
     - oldest payload-half record: valid, tag, stage_ptr, head segment; pop
   * - ``stg_wr_valid``
     - ingest, staging and segment_table
     - 1
     - a segment is written at the next edge
   * - ``stg_wr_seg``
     - ingest, same
     - 7
     - segment written
   * - ``stg_wr_data``
     - ingest, staging
     - 512
     - payload
   * - ``stg_wr_link``
     - ingest, staging and segment_table
     - 64
     - link entry (tag, offset, next, last)
   * - ``stg_wr_prev_valid``, ``stg_wr_prev_seg``
     - ingest, segment_table
     - 1, 7
     - the segment before it in the same message, whose ``next_written`` is set
   * - ``iss_valid``
     - order_unit, message_lists, context_assigner
     - 1
     - issue decision, one cycle
   * - ``iss_drop``
     - order_unit, same
     - 1
     - the message goes to the discard list
   * - ``iss_ctx``
     - order_unit, same
     - 6
     - context
   * - ``iss_pair``
     - order_unit, same
     - 10
     - pair
   * - ``iss_head_seg``
     - order_unit, same
     - 7
     - head segment
   * - ``iss_rebind``
     - order_unit, event_counters
     - 1
     - the pair moved
   * - ``best_ctx``
     - context_assigner, order_unit
     - 6
     - best context for a new binding
   * - ``ctx_expired``
     - context_assigner, order_unit
     - NUM_CTX
     - stall age above ``STALL_THRESHOLD``
   * - ``cmpl_valid``, ``cmpl_pair``
     - interleaver, order_unit
     - 1, 10
     - last flit of a message selected, with its pair
   * - ``cmpl_full``
     - order_unit, interleaver
     - 4
     - per bank, hold back last flits
   * - ``free_valid``, ``free_seg``
     - interleaver, ingest
     - 2, 14
     - up to two segments freed
   * - ``stg_rd_valid``, ``stg_rd_seg``
     - interleaver, staging
     - 1, 7
     - read address, sampled by the macros at the next edge
   * - ``stg_rd_data``, ``stg_rd_link``
     - staging, interleaver
     - 512,64
     - read data and link entry, registered beside the macros
   * - ``cfg_*``
     - reg_file, core units
     - \-
     - ``rebind_en``, ``stall_threshold``, ``init_credits`` (``reg_clk`` registers, read on ``core_clk``, synchronous)
   * - event pulses
     - core units, event_counters
     - \-
     - descriptor accepted, flit sent, message sent, drop with pair, rebind


Sizes
-----

``NUM_CTX`` is the main area parameter. The plan put it at 32, and the block is sized to come nearest to 50,000 cells as placed, counting every placed instance but tap and filler cells. At 32 contexts placement counted 55,985 cells, and at 24 it counted 51,886, so a context costs about 512 placed cells. ``NUM_CTX`` is therefore 20, for about 49,800. Throughput does not depend on it, since one flit per cycle needs only a few contexts with written segments and credit. The run record on cell counts gives the figures and commands.

The outline follows from a starting utilization of 54%, taken from the cell area after the scan flop swap plus the 4,494 um2 of the 15 macros. The floorplan section gives the resulting die.

Clocks
------

``core_clk`` enters on ``clk`` at 1.25 ns. ``reg_clk`` is ``clk`` gated by an ICG cell (``u_clock_reset.u_reg_clock_gate.u_icg``) whose enable is a divide-by-2 toggle register, so its rising edges coincide with every second rising edge of ``clk`` and it is high for the first half of that cycle. The generated clock is defined on the ICG output, with edges 1, 2 and 5 of ``core_clk``. In ``test_mode`` the ICG's test enable passes every edge of ``clk``, so the register domain runs on the test clock and no separate clock mux is needed. Paths between ``core_clk`` and ``reg_clk`` are synchronous and timed in full, with no exception. Because the divided clock leaves through a gate like any other leaf gate, and not from a register output, its insertion delay is that of a gated branch, with no clock-to-output delay in it.

``reg_phase`` is a core-domain register that is high in each core cycle that begins with a ``reg_clk`` rising edge.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock on ``clk``
     - Purpose
   * - func
     - 0
     - 0
     - ``core_clk`` 1.25 ns, ``reg_clk``
     - functional operation
   * - shift
     - 1
     - 1
     - ``scan_clk`` 10 ns
     - scan shift
   * - capture
     - 1
     - 0
     - ``capture_clk`` 10 ns
     - scan capture


Capture is timed as its own mode because the register domain is clocked through the gate's test enable there, not through the divider, and a path that holds in func could fail hold in capture.

Resets
------

``rst_core_n`` passes through a two-flop synchronizer on ``core_clk`` and ``rst_reg_n`` through one on ``reg_clk``. The logic uses synchronous reset, because the ASAP7 scan flop has no reset pin. A third synchronizer brings ``rst_reg_n`` into the core domain, and the divider is held while it and the core synchronizer both show their resets asserted. From ECO 2 the hold also waits for the register domain's reset (section ECO 2). Each synchronizer takes one pin, with no gate ahead of its first stage. While it is held ``reg_clk`` stops, so a core-domain counter keeps the register domain in reset for its first four ``reg_clk`` cycles after the divider starts, whatever the order of the releases. The interface document gives each reset's minimum length and what each side sees.

Floorplan
---------

The die is a 4:1 strip with the host queue block on its north edge and the transport engine on its south edge. The clock, resets, AXI4-Lite and scan enter on the short west edge, where the NIC's clock spine ends. The core area is the cell area after the scan flop swap plus the macro area, divided by the starting utilization of 54%. With 20 contexts that is 6,721 um2 of cells and 4,494 um2 of macros, a core of 295.9 by 70.2 um and a die of 300.2 by 74.5 um with a 2.16 um margin. The outline is fixed at RTL freeze.

The RTL is frozen at commit 170d09d (``NUM_CTX`` = 20), which fixes the outline:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 300.186 um
     - 74.520 um
     - 22,369.9 um2
   * - Core
     - 295.866 um
     - 70.200 um
     - 20,769.8 um2

After the freeze an RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Content
   * - west end, 20 um
     - clock entry, divider and reg_clk gate, reset synchronizers, register file, scan ports
   * - staging slices 0 to 3
     - two mirrored pairs of data macros, pins facing a shared channel, payload input registers in the north band, read and flit data registers in the south band
   * - control core
     - the two descriptor queue macros, the four token banks and the link macro, with the context records, message lists and interleaver around them
   * - staging slices 4 to 7
     - as slices 0 to 3

The macros sit in one band across the middle of the strip, in R0 or MY only, on the placement grid. A fakeregfile or fakeram has all its pins on one vertical edge, so each MY macro faces the R0 macro to its east across a pin channel, which takes 65% of the free width, and R0 macros turn their backs to a narrower gap. Each macro has a 2 um halo, and soft blockages 4 um deep keep the placer out of the channel mouths, where the wires turn north and south and where the macro inputs' hold buffers go later.

The control core is central, so the issue decision and the read address travel at most half the strip (about 150 um) to reach a staging macro. Payload pins for bits 64k to 64k+63 sit above staging slice k and flit data pins for the same bits below it, so data moves straight from the north pins through a macro to the south pins. Descriptor pins sit above the control core, and header, credit and stall pins below it. Signals use M1 to M7.

Clock tree
----------

Insertion must stay at or below 350 ps for ``core_clk`` and 420 ps for ``reg_clk``, with 80 ps of skew across flops. A trunk fed from the west end of a 300 um strip would reach the east end about 120 ps after the west, so the clock runs unbranched from the west pin to the middle of the strip, and from there along two equal arms east and west on M5 and M6 at double spacing. The arms keep the default width, since the first routing trial stopped at Rect Only violations on M5 while they were wide. Leaf trees hang under the arms, with every gated net listed. Every clock buffer and clock gate is SLVT, since the same tree in LVT reaches about 380 ps at SS. The ``reg_clk`` gate sits near the root, so the register domain has the insertion of one more gated branch. Each SRAM clock pin is left out of tree synthesis and gets its own buffer afterwards. A macro clock pin loads a leaf net like a dozen flops, so the buffer hangs on the free net of the core tree that brings the pin about 40 ps before the flops that launch into the macro and capture from it. That skew meets the macros' 50 ps input hold with few buffers and gives the read paths the same extra time.

Power grid and IR drop
----------------------

Cells use M1 and M2 rails. Straps run on M5 and M6 over the logic and the macros, which bring VDD and VSS up on M4, and on M7. M8 and M9 carry the chip grid, and the block's own M8 and M9 straps meet it. The SRAMs alone give about 2 W/mm2, so each rail is fed at bumps at most 35 um apart over the block, in two rows across its height, each modelled over a 16 um pad on M9. With 3 mW for each 128x64 macro and 2 mW for each 256x32 macro, the analysis on the placed database, before the clock tree and with default switching activity, gives a worst static drop of 1.98% on VDD and 1.91% on VSS at TT, against 3%. The worst drop on VSS is at the east end, where the last VSS bump column stands 29 um from the edge. M7 is not widened under the pads, since the drop is within the limit without it. The drop of a level above adds to this, so in a hierarchy the 3% is shared between the levels.

Test
----

Every flop is a scan flop, in 8 balanced chains stitched by placement from the west end and back. The register-domain flops form one segment, joined to the core flops by a lockup latch. No chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable, and the reg_clk gate takes ``test_mode``. ``scan_en`` reaches its 8,568 pins through a buffer tree built before the clock tree, with one branch per chain region, four segments along it and a leaf buffer for every 24 pins, which keeps the worst enable slew near 130 ps at SS against the 320 ps limit. Shift is timed as its own mode at 100 MHz, and capture as another.

Routing and ECO
---------------

Signals route on M2 to M7 and clocks on M4 to M7, with M1 left to pin access and rails. Timing is repaired at SS and FF after the tree, and hold is then repaired in shift and capture and func is timed again, each mode in a session of its own. The functional passes read the SDC with ``scan_en`` freed, so that hold repair also covers the flop-to-flop scan links. The test-mode passes read the kit's sequential views without the ``when`` condition of the clock gates' CLK to GCLK arc, because OpenSTA passes no clock through a gate whose test enable is held at 1 and would leave the gated registers untimed. Slew and capacitance are repaired with a 20% margin on the global routes, together with timing. The routed database then passes through a scripted ECO in every mode at SS and FF, one corner a session as sign-off times them, on parasitics extracted in a session of their own. It repairs slew, capacitance, setup and hold where they miss, legalizes only the new and resized cells, and routes again only the nets that touch them and their neighbours, starting again with more nets freed if the router finds a pin without an access point. The ASAP7 technology LEF has no antenna rules, so the flow does not run an antenna repair, and sign-off checks antennas on the routed wires.

Builds
------

Every flow stage, the timing views, the IR analysis and the hand-off run again only when the content of one of their inputs changes, not when only a file's date changes. A stage writes its database (and the views their timing models) under a temporary name and renames it once the stage has finished. A stopped run therefore leaves nothing that a later make takes as finished, and a stage never removes the input of another. ``make signoff`` builds the block and the derivative side by side and then ECO 1 and ECO 2 on both, with each ECO's shared steps (patched sources, synthesis and cones) built once ahead of its two builds (section ECO 1, Results).

Dense derivative
----------------

``kirkbean_scm_dense`` is the same block in a smaller outline, for the two-port product, which carries two instances. It takes the frozen RTL (170d09d, ``NUM_CTX`` = 20), the block's synthesized and scan-swapped netlist, its 8 chains, modes, clocks, constraints and port budgets, its pin edges and its layers. Only the outline and what follows from it changes: floorplan, macro band and channels, pin pitch, power grid and bumps, placement density, clock tree and repairs. You build it with ``VARIANT=dense`` on any flow target. Its settings are in the derivative's own settings files, which are read after the block's, and it builds in ``build/dense/``.

Outline
~~~~~~~

The derivative's limits set its die area goal at 19,000 um2 in place of the block's 54% starting utilization, which fixes the block's outline only. That is a starting utilization of about 64% for the 6,721 um2 of cells after the scan flop swap and the 4,494 um2 of macros. The strip keeps 4:1, so the die height is about sqrt(19,000 / 4) = 68.9 um. The floorplan stage rounds the core height to whole row pairs (0.54 um) and then takes the widest core, on whole 0.054 um sites, whose die stays within the goal, with the block's 2.16 um margin:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 274.860 um
     - 69.120 um
     - 18,998.3 um2
   * - Core
     - 270.540 um
     - 64.800 um
     - 17,531.0 um2

The aspect ratio is 3.98, and the starting utilization is 64.0%. The limits name the outline as about 275.7 by 68.9 um, and this one, on the row and site grid, is 0.8 um narrower and 0.2 um taller.

Macro band and channels
~~~~~~~~~~~~~~~~~~~~~~~

The 15 macros keep their order, orientation and facing, in one band across the middle, with the 20 um west end kept for the clock entry, resets and register file. They take 125.4 um of width, which leaves 125.1 um free against 150.5 um in the block. The pin channels keep 65% of it:

.. list-table::
   :header-rows: 1

   * - Gap
     - Block
     - Derivative
   * - pin channel after each MY macro (8)
     - 12.23 um
     - 10.17 um
   * - back gap after each R0 macro (7)
     - 7.52 um
     - 6.26 um
   * - macro halo
     - 2 um
     - 1 um
   * - placeable width in a pin channel
     - 8.23 um
     - 8.17 um
   * - placeable width in a back gap
     - 3.52 um
     - 4.26 um

The halo is 1 um in the derivative. A 2 um halo around 15 macros takes 2,892 um2, a sixth of the smaller core, and 1 um takes 1,386 um2. The SRAM pins are reached on M4 from the channel, above the cell rows, so 1 um is enough for pin access. The placeable width in a pin channel then stays that of the block, where the data buses of two facing macros turn north and south and where the macros' input hold buffers go. A 128x64 macro has about 145 signal pins and 64 write mask pins, which are tied high by tie cells in the channel. Across 10.17 um a pin channel has about 280 tracks on M3, about 200 on M5 and about 140 on M7 beside its power straps, against about 290 vertical wires for two facing macros' buses. Each data macro's 80 or so inputs need about five hold buffers each, about 60 um2 a channel, which the channel mouths (65 um2) and the rest of the channel (about 210 um2) hold.

The 256x32 token banks are 42 um tall and the 128x64 macros 33.6 um. Rows left outside the halo:

.. list-table::
   :header-rows: 1

   * - Macro
     - Below the band
     - Above the band
   * - fakeram7_256x32 (4)
     - 10.38 um, 38 rows
     - 10.42 um, 38 rows
   * - fakeregfile_128x64 (11)
     - 14.70 um, 54 rows
     - 14.50 um, 53 rows

The payload input registers fill the north rows and the read data and flit registers the south rows of each slice, as in the block. The rows above and below the token banks are the narrowest. They hold the control core's context records, message lists and interleaver, which also spread into the rows around the descriptor queue and link macros.

Pins
~~~~

The pins keep their edges, slices and layers, M5 on the north and south edges and M4 on the west edge. Each slice's 64 payload pins sit above its macro and the same 64 flit data bits below it, within the slice's span from the middle of the gap to its west to the middle of the gap to its east:

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Signals
     - Span
     - Mean pitch
   * - north, M5
     - 644 (512 payload, 128 descriptor, 4 handshakes)
     - 16.6 um per inner slice for 64 payload pins, 118.0 um for the control core's 132
     - 0.26 um per inner slice, 0.89 um over the control core
   * - south, M5
     - 617 (512 flit data, 64 header, flit_valid, 20 credit returns, 20 stalls)
     - 16.6 um per inner slice, 118.0 um for the control core's 105
     - 0.26 um per inner slice, 1.12 um over the control core
   * - west, M4
     - 134 (clock, resets, AXI4-Lite, reg_phase, scan)
     - 69.1 um
     - 0.52 um

An inner slice spans from the middle of the gap to its west to the middle of the gap to its east. Slice 0 starts in the middle of the west end and spans 23.4 um, and slice 7 ends at the core's east edge and spans 19.7 um. The M5 pitch is 0.048 um, so an inner slice's 64 pins have 5.4 tracks each, and the pin placer keeps them at least two tracks (0.096 um) apart.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the block's: rails on M1 and M2, straps on M5, M6 and M7 over the cells and macros, and M8 and M9 for the chip grid, at the same widths and pitches. The bumps keep their 35 um pitch, in two rows per rail at 17.06 um and 52.06 um across the height, 8 VDD columns from x = 8.75 um and 8 VSS columns from x = 26.25 um. The block has 9 VDD columns and 8 VSS columns, so in the derivative each VDD bump carries 12.5% more current and each VSS bump as much as in the block, while the power density rises by 17.7%. The last VDD column stands 21.1 um from the east edge against 11.4 um in the block, and the last VSS pad reaches 4.4 um past the die edge, so it feeds only the straps under its western 11.6 um. The analysis on the placed derivative gives a worst static drop of 2.06% on VDD and 1.93% on VSS at TT (block 1.98% and 1.91%), which leaves about 0.9% of the 3% for the product's own grid.

Clock tree
~~~~~~~~~~

The clock tree is built by the block's script from the core's outline: the root near the west pin, the centre buffer at 135 um, arms at a quarter and three quarters and four taps at one, three, five and seven eighths. The trunk to the middle is 12.7 um shorter than in the block, so insertion at SS should come out a few ps below the block's 283 ps, with the same leaf trees. Each SRAM clock buffer stands beside its pin, 1.5 um outside the halo for an R0 macro and 0.5 um for an MY macro. The buffers aim each SRAM clock pin 40 ps ahead of the mean of the flops that launch into and capture from the macro. After the tree some pins come later than that aim, the worst by 44 ps (``u_staging.u_data2``, 4 ps behind its flops), so hold repair covers the rest, and the project's clock report judges every SRAM clock pin against its flops within the 80 ps skew window.

Utilization
~~~~~~~~~~~

In the block, the cell area grew from 6,721 um2 after the scan flop swap to 7,424 um2 at sign-off (taps, port buffers, scan enable tree, clock tree, repair and 2.64% hold buffers), or by 10.5%. The same growth gives the derivative 68% utilization of its core at sign-off. The placer counts its free area as the core less the macros, halos, taps and channel mouths, 10,888 um2 in the derivative, and its movable area as the cells with an allowance for pin density, 7,494 um2. That is 69% at placement against 60% in the block, and about 73% at sign-off, with the tree, scan enable and hold buffers added. The target density is therefore 0.69, so the placer spreads the cells evenly and leaves the same share of free sites in every region for the buffers that come later.

Results
~~~~~~~

Run ``signoff_5`` built the derivative at commit ab464f7 and signed it off. Its cells take 68.8% of the core, setup at SS is met by 17.8 ps and hold at FF by 0.6 ps, ``core_clk`` reaches 263.0 ps at SS with 36.6 ps of skew, and the own IR analysis gives 2.20% on VDD and 2.07% on VSS. The routed database needed one ECO pass, for setup (from -12.8 ps) and for the far loads of one 104-load net of the interleaver's selection, which went over the slew limit on the routed wires and were put behind a buffer of their own (run record ``dense_1``).

ECO 1
-----

ECO 1 is the first functional change after release. It adds ``STATUS.credit_overflow`` and the ``CONFIG.revision`` field (revision 1, as the interface document gives under Registers and Revisions) to release 1.0 (the block) and release 1.1 (the dense derivative). It is made on their routed databases, so both releases stay exactly as released and make still rebuilds them. The RTL and testbench changes are patches in ``eco/``, which make applies to a copy in ``build/eco1/src``. You build it with ``ECO=eco1`` on any back-end or hand-off target, and it builds in ``build/eco1/`` (block) and ``build/dense/eco1/`` (derivative).

Registers and cones
~~~~~~~~~~~~~~~~~~~

The patch adds 22 registers and changes the fan-in of 162. No port, register offset, clock or constraint changes.

The released credit count takes a return (``credit_returned``, the port registered once) one cycle ahead of the flit that the credit rule pairs it with, because ``ctx_selected`` is the selection three cycles before the flit leaves. Below 255 the order makes no difference. At 255 the released count drops the return and then takes the flit, so it falls to 254 where the rule keeps 255. The ECO's testbench found this, and the patch fixes it, because the new status bit must flag exactly the returns that the rule loses. A return that finds 255 credits waits one cycle in ``credit_pending``, where it pays for a flit selected then, and is lost otherwise. ``ctx_credit_ok`` is unchanged, since a count of 255 already allows the next flit.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Change
     - Fan-in
   * - ``u_assigner.credits`` (20 x 8 bits)
     - ``core_clk``
     - the count keeps a pending return at 255
     - the context's ``credits``, ``credit_returned``, ``ctx_selected`` and ``credit_pending``, ``cfg_init_credits``, the core reset
   * - ``u_assigner.credit_pending`` (20 bits)
     - ``core_clk``
     - new, a return held for one cycle at 255
     - the context's ``credits``, ``credit_returned``, ``ctx_selected`` and ``credit_pending``, the core reset
   * - ``u_counters.credit_overflow``
     - ``core_clk``
     - new, set when a pending return meets no flit, cleared by a core reset or its own clear
     - the 20 contexts' ``credit_pending`` and ``ctx_selected``, ``status_clear_overflow``, ``reg_phase``, the core reset
   * - ``u_regfile.status_clear_overflow``
     - ``reg_clk``
     - new, one-cycle clear for bit 1, decoded like ``status_clear`` for bit 0 (``axi_wstrb[0]`` and its data bit)
     - the write handshake, ``axi_awaddr``, ``axi_wstrb[0]``, ``axi_wdata[1]``, the register reset
   * - ``u_regfile.axi_rdata[1]``
     - ``reg_clk``
     - ``STATUS`` bit 1 joins the read multiplexer
     - ``axi_araddr``, every register's bit 1, ``credit_overflow``
   * - ``u_regfile.axi_rdata[24]``
     - ``reg_clk``
     - ``CONFIG`` bit 24 reads 1
     - ``axi_araddr``, every register's bit 24

``ctx_selected`` is the interleaver's ``sel_grant`` register, so the flag reads the same terms that make the count drop the return. The loss is known in the cycle that selects the flits of the credit rule's cycle t, which is t-3, and the interface document gives the bit's timing from there.

Synthesis maps the whole design at once, so a resynthesized netlist differs from the released one far from the change. Compared gate by gate, 6,881 register cones of the two netlists differ. The ECO stage therefore finds the changed registers in the elaborated RTL of both versions, bit by bit, where exactly these 184 differ, and takes their cones from the netlist synthesized from the patched RTL with the block's settings. The derivative was built from the block's synthesized netlist, so that one patched netlist serves both databases. Every other register keeps its released cone, which is the same function because its RTL is unchanged. Sign-off's equivalence check compares each final netlist with the patched netlist register by register.

Size and placement
~~~~~~~~~~~~~~~~~~

The 184 cones hold 1,458 gates in both databases, since both carry the same 20 contexts. Most are the 20 credit counters, about 60 gates each for the increment, decrement, ceiling and reset of 8 bits. Each counter's cone is copied whole, because the released database's counter has been buffered and resized and has no matching nets. The same holds for the two read-multiplexer cones with their address decode. The loss flag is an AND of the pending return and the inverted selection for each context, an OR tree over the contexts and the flop's set and clear. The new cones replace the gates that only the old counters and read cones used, which are removed: 972 in the block and 973 in the derivative.

The stage removes the released database's filler cells first. Each new cell starts at the mean position of the placed cells it connects to, gate by gate from the cone's edge inward, and is then legalized with every released cell locked, so the patch itself moves and resizes no released cell. If legalization fails, the stage stops. The counters land in the context assigner's area beside their flops, and ``credit_overflow`` between it and the register file at the west edge. About 4,100 released cells (4,800 in the derivative) lie within 1 um of a new cell. Their signal nets are routed again with the new ones, because a cell legalized beside a routed pin can take that pin's only access point. Their clock and scan enable nets keep their wires, so the released clock arrivals stand, and a pin that the router then finds without access has its nets freed by the routing loop.

The ECO repairs may resize and move cells as the released ECO stage does. The credit bits, returns and selections drive new counter gates in place of the old ones, so their loads change little, but the new gates come at the synthesized sizes, without the repairs that the released counters had. The block's func setup slack at SS is 4.7 ps at release, so some of them may need a larger size. The estimates, which the ECO configurations allow twice over as their own goals, cover both databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Basis
   * - cells added
     - 1,500
     - 1,458 gates and 22 flops, and some tens of buffers from the repairs
   * - cells removed
     - 975
     - the old counters' and read cones' own gates
   * - cells resized
     - 20
     - drivers on the credit loop and the new scan links
   * - cells moved
     - 20
     - resized cells that the legalizer shifts
   * - nets routed again
     - 7,500
     - the new cells' nets, the neighbours' signal nets (6,300 in the block and 7,200 in the derivative together) and some hundreds for the repairs

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

No clock buffer is added or moved. Each new flop is connected to the nearest leaf net among those that clock its RTL neighbours, which are the registers of its own module on the same clock net of the synthesized netlist. A neighbour's leaf therefore has the same gating as the new flop's RTL clock: ungated ``core_clk`` for ``credit_pending`` and ``credit_overflow``, and ``reg_clk`` for ``status_clear_overflow``. One more flop on a leaf adds about 0.6 fF to a net that drives 8 to 20 pins, so the leaf's arrival moves by well under a picosecond. The project's clock report gives the arrivals and skew of the ECO databases themselves.

Each new flop takes the scan enable of the nearest scan flop and goes into the chain of the nearest chain flop of its own clock domain, ahead of that flop, whose scan input it takes. The register-domain flop therefore joins the register segment ahead of the lockup latch, whichever way the chain runs, and the core flop a core segment. Several new flops may land on one chain, which then grows by as many cells. Because every flop output on a chain inverts, the cells after a new flop change polarity. The stage rewrites the chain list, and the hand-off rewrites ``scan_chain_cells.tsv`` from it. The ECO records give each chain's final length.

Repairs and routing
~~~~~~~~~~~~~~~~~~~

The patched database is routed globally (incrementally, with the touched nets' wires destroyed) and judged there, at SS in func, before detailed routing. It then goes through the released ECO passes (func at SS and FF, shift and capture at FF and SS, and func at SS again), each on parasitics extracted in a session of its own, and a last round of hold at FF in func, shift and capture, so that no pass that can speed a path up comes after the hold repairs. Each pass repairs slew, capacitance, setup (func) and hold where they miss, legalizes only new and resized cells, and routes again only the nets that touch them. The new scan links are short flop-to-flop paths and may need a hold buffer in shift at FF, as the released links did. Fill, extraction and the GDS follow as in the released flow.

The new counter paths are as short as the released ones, from the selection and return registers through the increment or decrement to the count, and the loss flag is an AND and an OR tree into ``credit_overflow``, both well inside a core cycle at SS. ``credit_overflow`` reaches ``axi_rdata[1]`` as ``seq_error`` does, over a core-to-register path that is timed in full. The path from ``status_clear_overflow`` to ``credit_overflow`` runs from the register domain into the core domain like that from ``status_clear`` to ``seq_error``, and is repaired for hold in every mode at FF.

Verification
~~~~~~~~~~~~

The patched testbench keeps the eleven released runs, with the expected ``CONFIG`` value and the bench's model of ``STATUS`` changed for revision 1, and adds a twelfth, ``credit_overflow``. It brings contexts to 255 credits through ``INIT_CREDITS`` and returns, and checks a loss on one and on several contexts in one cycle, a context at exactly 255 that loses nothing, a return swept across a flit of its cycle at 255, the write-one-to-clear rules for each bit and both, a loss swept over the core cycles around a clear, each reset alone in traffic and both together with a ``STATUS`` read in the first cycle that the port accepts, and the revision field. The four-state testbench reads the new ``CONFIG`` value and requires ``STATUS`` bit 1 known after reset. Mutants are drawn from the patched RTL in the ECO configurations.

Frozen comparison
~~~~~~~~~~~~~~~~~

Sign-off compares each ECO database with its released final database and keeps ports, pin shapes and order, the outline, the placement of every released cell and the clock tree. The cells that the ECO removes, resizes or moves are listed as exceptions, each with its reason. Routing, fill, parasitics and timing are not frozen: the nets routed again are counted as a figure, and timing is signed off afresh.

Results
~~~~~~~

Run ``signoff_7`` signed off both ECO databases, built at commit 011a9ad. The block's ECO added 1,484 cells, removed 972 and routed 6,237 nets again, with no released cell moved or resized, and met setup at SS by 5.1 ps and hold at FF by 2.8 ps. The derivative's added 1,480, removed 973 and routed 6,915 nets again, and met them by 12.5 ps and 0.8 ps. Every figure is within its goal, the clock insertion and skew moved by under 2 ps, and the IR drop is unchanged (``runs/eco1_block.rst``, ``runs/eco1_dense.rst``).

Run ``signoff_8``, ``make signoff`` from an empty ``build/`` at commit 743840f, rebuilt both releases with ``SIGNOFF PASS`` and their released databases, then stopped at the block's ECO build, where the two ECO builds synthesized the patched RTL side by side in one folder. ``make signoff`` now builds the ECO's shared steps (patched sources, synthesis, cones) once ahead of the two builds, and run ``signoff_9``, its ECO half at commit 17821cb on that build, gave ``SIGNOFF PASS`` for both ECOs with the same databases as ``signoff_7``. Run ``signoff_10``, one ``make signoff`` from an empty ``build/`` in a fresh clone of commit ddec48a, then built all four configurations from RTL to GDS, ECO 1 included, with ``SIGNOFF PASS`` for each, the own scripts and ``make handoff`` passing on all four, and the databases of ``signoff_5`` and ``signoff_7``: the sign-off rule's single run, in 4 hours 0 minutes on 15 cores.

ECO 2
-----

ECO 2 mends two faults of revision 1 on both layouts and sets ``CONFIG.revision`` to 2 (release 1.3). It is made on the routed databases of ECO 1, and its sources are the released RTL and testbench with the patches of ECO 1 and then its own, in ``build/eco2/src``. You build it with ``ECO=eco2`` on any back-end or hand-off target, and it builds in ``build/eco2/`` (block) and ``build/dense/eco2/`` (derivative). A make of ECO 2 brings the ECO 1 database up to date first, as ECO 1 does with the released one.

Faults and mends
~~~~~~~~~~~~~~~~

The first fault is in the clock and reset unit. The register domain's reset ``reg_rst`` is made of ``reg_clk`` flops, and the divider stopped ``reg_clk`` about two ``clk`` edges after both reset pins were low. When the second reset fell in a cycle in which only one ``reg_clk`` edge followed before the divider stopped, ``reg_rst`` was still 0 and stayed 0 through the whole reset. After the release the core left reset at the edge after the first ``reg_clk`` edge, loading every context's credits from the ``INIT_CREDITS`` written before the reset, while the register file was reset only at the second ``reg_clk`` edge. At power-up ``reg_clk`` may not tick at all before the divider stops, so ``INIT_CREDITS``, the response valids and the reset flops kept their start values, and the AXI4-Lite outputs showed them. The divider is now held only once ``reg_rst`` is high. ``reg_clk`` therefore stops with the register domain in reset in either phase and from any start state, the AXI4-Lite outputs, which ``reg_rst`` gates, are low through the hold, and the register file is reset at the first ``reg_clk`` edge after it, ahead of the core's last reset edge, as the start count already assumed. The hold begins up to one cycle later than before, and the wake-up of ``desc_ready`` and the recovery of the port after a held divider keep their figures.

The second fault is in the context assigner. The stall age is 16 bits wide and saturates at 0xFFFF, so at ``STALL_THRESHOLD`` 0xFFFF it never exceeds the threshold and no pair moves. A carry flop beside each age is set when the age would pass 0xFFFF and cleared with it, and a context counts as expired when its carry is set or its age exceeds the threshold. The age and its increment keep their released logic, so only the 20 comparisons and the new flops change.

Registers and cones
~~~~~~~~~~~~~~~~~~~

Compared with ECO 1's elaborated RTL bit by bit, the patch adds 20 registers and changes the fan-in of 26. No port, register offset, clock or constraint changes.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Change
     - Fan-in
   * - ``u_clock_reset.divider``, ``u_clock_reset.reg_start_count`` (3 bits)
     - ``core_clk``
     - the hold waits for ``reg_rst``
     - both core-domain reset synchronizers, ``reg_rst_n_sync`` and ``reg_start_hold`` (``reg_clk`` flops), the divider and the count
   * - ``u_assigner.stall_age_carry`` (20 bits)
     - ``core_clk``
     - new, the age's carry past 0xFFFF
     - the context's ``stall_age`` and registered stall bit, the core reset
   * - ``u_assigner.ctx_expired`` (20 bits)
     - ``core_clk``
     - the carry joins the comparison
     - the context's ``stall_age`` and ``stall_age_carry``, ``cfg_stall_threshold``
   * - ``u_regfile.axi_rdata[24]``, ``u_regfile.axi_rdata[25]``
     - ``reg_clk``
     - ``CONFIG`` 31:24 reads 2
     - ``axi_araddr``, every register's bit 24 or 25

The 46 cones hold 1,421 gates of the netlist synthesized from the patched RTL, most of them the 20 comparisons of a 16-bit age with the threshold, which are copied whole. The gates that only the old cones used, 1,065 in ECO 1's synthesized netlist, are removed. The new path from ``reg_rst_n_sync`` and ``reg_start_hold`` to the divider runs from ``reg_clk`` into ``core_clk`` over half a register cycle, as the start count's path already does, and is timed in full. The placement of new cells, the clock leaves and scan links of new flops, the repairs, routing and frozen comparison follow ECO 1 (sections Size and placement to Frozen comparison above), against the ECO 1 database. The estimates, which the ECO configurations allow twice over as their own goals, cover both databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Basis
   * - cells added
     - 1,500
     - 1,421 gates and 20 flops, and some tens of buffers from the repairs
   * - cells removed
     - 1,100
     - the old comparisons', divider hold's and read cones' own gates
   * - cells resized
     - 20
     - drivers of the stall ages and the new scan links
   * - cells moved
     - 20
     - resized cells that the legalizer shifts
   * - nets routed again
     - 7,500
     - the new cells' nets, their neighbours' signal nets and some hundreds for the repairs

Verification
~~~~~~~~~~~~

The patched testbench keeps ECO 1's twelve runs and their checks, with the expected ``CONFIG`` value changed for revision 2, and adds three checks. After a power-up, a run given ``+power_up=N`` varies the reset length (8 to 12 cycles) and the order and gap of the releases with N, requires the AXI4-Lite port closed from the fourth ``clk`` edge until a reset is released, and reads the register reset values and every context's credits before its test starts from a core reset. The credits are checked with every return held and one message of ``INIT_CREDITS`` + 1 segments for each of 20 new pairs, which bind to the 20 contexts in turn, so each context must send exactly ``INIT_CREDITS`` flits. The runs ``single_context``, ``owed_limit``, ``registers``, ``resets`` and ``reset_phases`` start from random flop and memory values (Verilator's ``+verilator+rand+reset+2``, with a seed each), and the bench turns the RTL's assertions on from the fourth edge, once the reset has acted. ``reset_phases`` ends with 36 joint resets with ``INIT_CREDITS`` at 5 or 40, the second reset falling 1 to 6 cycles after the first so that it meets both phases of ``reg_clk``, either reset first, released together or 3 cycles apart in either order, each followed by the credit check. ``reassignment`` ends by moving an idle pair off a context stalled for 65,545 cycles at ``STALL_THRESHOLD`` 0xFFFF. The four-state testbench reads the new ``CONFIG`` value.

Results
~~~~~~~

Run ``signoff_12``, the ECO 2 steps of ``make signoff`` at commit 8147aaf, signed off both ECO 2 databases, which make had built in the same session from an empty ``build/``. The block's ECO 2 added 1,456 cells, removed 1,073 and routed 6,980 nets again, with no cell of ECO 1 moved or resized, and met setup at SS by 4.7 ps and hold at FF by 2.5 ps. The derivative's added 1,453, removed 1,076 and routed 8,211 nets again, and met them by 0.8 ps and 1.5 ps. Every figure is within its goal (``runs/eco2_block.rst``, ``runs/eco2_dense.rst``). The released and ECO 1 databases that make built on the way equal those of ``signoff_10``.

Verification
------------

The testbench is written from the interface document, apart from the RTL. It models the host queue block, the transport engine and an AXI4-Lite master, and checks every flit's tag, offset, last flag, context and data, the order of each pair's messages, credits, stalls and moves, the registers, and each reset. Its eleven runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - sustained mixed traffic, the throughput figure and the activity for power
   * - ``latency``
     - the worst uncontended first-flit latency
   * - ``ordering``
     - random pairs with sequence errors, over 128 dropped segments, and their status; every one of the 1024 pairs at seq 0 and 1 after a core reset
   * - ``credits``
     - starved credits, random stalls, credit return meeting a flit
   * - ``reassignment``
     - a context stalled past the threshold with staging full, the moves that follow, and over 128 moves counted in ``REBIND_COUNT``
   * - ``single_context``
     - one context alone at full rate
   * - ``short_alternating``
     - 64-byte messages of two pairs in two banks at one descriptor per cycle, and bursts that fill one bank's completion queue
   * - ``owed_limit``
     - 128 descriptors ahead of their payload
   * - ``registers``
     - the register map and the AXI4-Lite rules
   * - ``resets``
     - each reset alone in mid-traffic, the first access after each, both together at the minimum length
   * - ``reset_phases``
     - each reset at every core-cycle offset of a register transfer, and after a held divider; flit outputs held while ``flit_valid`` is low

Line and branch coverage are measured on the whole RTL, with no exclusion.

One control mutant survives sign-off's draw: the enable of the descriptor register in ingest (``desc_accept`` in ``if (desc_accept)``) stuck at 1, so that ``desc_pair``, ``desc_seq``, ``desc_tag``, ``desc_stage_ptr`` and ``desc_head_seg`` load ``desc_data`` in every cycle. It changes no output, for these reasons. The register is read only by the two halves of the descriptor queue. They write it to the queue and its SRAM only with ``desc_push``, which is ``desc_accept`` one cycle late, and in that cycle both versions hold the descriptor that the accepting edge loaded. Otherwise a half passes it on as head data only while it holds no entry, so ``head_valid`` is low. The order unit acts on the head only with ``head_valid``: a bank reads for the head, pops it and stages it only when ``head_here`` is high, and with ``head_valid`` low the head's row reaches at most the address pins of a bank that does not read. Sign-off's proof did not finish within its time limit, so the mutant is counted as a survivor, within the bars (95% of the control draw caught).

The Murphi models of the ordering protocol (the model document) and the Python reference model (``model/kirkbean_ref.py``) state the same rules in executable form.
