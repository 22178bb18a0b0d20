Protocol models
===============

Two Murphi models check the ordering and context-migration protocol of kirkbean_scm before its RTL is written. The message model follows descriptors, payload segments, flits and completions through the block at the level of whole steps, with staging, the message lists, the tokens and the transport engine's stalls and credits. The pipeline model follows one token bank of the order unit edge by edge, with the descriptor queue, the same-row bypass, the write-back and the completion queue. Both are checked with rumur, and their sources are ``model/murphi/message.m`` and ``model/murphi/order_pipeline.m``.

The message model
-----------------

The model contains three pairs, two contexts, four staging segments and an owed limit of two descriptors. A message has one to three segments, so a message can have a middle segment, which is freed on its read while its head is kept. The host sends descriptors of any pair and length, good or out of sequence, and payload in acceptance order. The order unit issues or drops the oldest descriptor and binds the pair. The interleaver sends one segment of any eligible context, or walks the discard list. Each context holds one credit, and its stall rises, passes the threshold and drops freely.

The sizes are the smallest at which requests collide. Two owed descriptors are needed before a head allocation and a payload allocation compete for a segment, and four segments are the fewest that two owed descriptors need once the oldest streams a three-segment message (its head, a written segment and the next segment allocated, beside the other head). Three pairs on two contexts force two pairs to share a context and a third to be bound while both are in use.

It checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - ``message leaves out of sequence order`` (error)
     - the first flit of a message carries the sequence number after the last message of its pair that fully left
   * - ``flit carries another message's tag``, ``flit offset out of order`` (errors)
     - every flit comes from a segment written for its own message, in segment order
   * - ``a pair's issued messages are all on its bound context``
     - a pair moves only after all of its messages on the old context have fully left
   * - ``message holds its head segment``, ``no segment is lost``, ``no segment is held twice or leaked``
     - each segment is free or held by exactly one live message, and a message holds exactly the segments that the allocation rules give it
   * - ``outstanding count matches queued messages and completions``
     - the token's outstanding count is the pair's issued messages plus its completion not yet applied
   * - ``every state can progress``
     - deadlock freedom, see below
   * - errors on unexpected events
     - a completion for a pair with nothing outstanding, a payload for a segment that does not wait for one, an allocation of a held segment, a free of a free one, and a completion posted to a full queue

Deadlock freedom is checked as an invariant. In every reachable state either nothing is left, or, once the stalls drop and the credits return, a step is enabled that reduces a weighted count of the work left (descriptors to issue, payload owed, flits to send, completions to apply). Because that count is finite and every such step lowers it, every state can drain. This holds for any order of the interleaver's choices.

The pipeline model
------------------

The model contains one token bank with three rows, the descriptor queue, the read stage, the decision register, the completion queue, the posted completion register and ``cmpl_full``. One rule is one rising edge of ``clk``, with every combination of inputs: a descriptor of any row, good or out of sequence, the last flit of any row with a message in flight, and the context assigner's offer for a pair that may move.

The timing is that of the specification, section Order unit. A read is sampled at edge N and its data are captured then. The decision, with the same-row bypass from the decision register, is registered at N+1, and it is written back at N+2. A second read may be sampled at N+1, and no read is sampled at an edge where the bank writes. A queued completion takes priority over the head descriptor, and the two are merged when the head has the pair of the oldest completion. The interleaver posts a completion at the edge that registers the selection of a last flit, and the queue takes it at the next edge. ``cmpl_full`` is registered from the occupancy before each edge.

The sizes are four head segments (so at most four descriptors queued or messages in flight), a completion queue of three entries with ``cmpl_full`` set at one entry, and two contexts. The queue keeps room for two completions beyond the level that sets the flag, the rule that the specification uses for its queue of 8 with the flag at 5, and it is the smallest queue in which the flag is exercised without being set all the time.

It checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - ``token differs from the reference`` (error)
     - at every decision, the token after the bypass equals a reference token that is updated in decision order
   * - ``outstanding count differs from messages in flight`` (error)
     - at every decision, outstanding equals the issued messages whose last flit is not selected plus the completions not yet decided
   * - ``descriptor in sequence dropped``, ``descriptor out of sequence issued`` (errors)
     - order, as every good descriptor issues and every bad one is dropped
   * - ``outstanding count underflows``, ``decrement without a completion`` (errors)
     - no count underflow
   * - ``pair moved with messages in flight`` (error)
     - the binding changes only for a pair with no message in flight
   * - ``completion queue overflows`` (error), ``every completion is on its way``
     - no decrement is lost
   * - ``head descriptor waits too long`` (error)
     - the head descriptor waits at most 7 edges without a read
   * - ``idle bank holds the reference``, ``reference counts messages in flight``
     - the bank holds the reference whenever no operation is in flight

Covers in each model confirm that the run reaches the cases that matter: the same-row bypass, a drop through the bypass, a merged completion, a full completion queue, last flits held back, the longest wait of the head, staging full with payload owed, an idle pair on an expired context issuing again, and a completion pending while its pair issues.

What the models leave out
-------------------------

The first message model let every step interleave with issue and kept the expired figure for a few steps after its stall dropped. It did not finish in 15 minutes (over 47 million states). The committed model is cut down as follows, and each cut keeps the properties above:

- A queued descriptor issues before any other step. Issue waits on nothing but its bank, and the pipeline model bounds that wait.
- The expired figure clears when the stall drops. The new context for a pair that may move is a free choice, which covers any age of the assigner's figures. Invariant 3 (the specification, section Invariants) rests only on the outstanding count, not on the threshold.
- One out-of-sequence descriptor is in flight at a time, and each context holds one credit.
- Each pair has its own bank with room for one completion, and the round-robin arbiter is a free choice among eligible lists.

Neither model contains resets and the token-clearing walk, the register file, the four banks working together, the real header offset (the model uses the segment index), payload data, or the 5-cycle delay of stall and credit at the south edge. The pipeline model checks the binding at the selection of a last flit, not at its departure, which is 3 edges later. The new message of a moved pair is appended one edge after its decision and selected one edge later at the earliest, while its completion needs at least three edges from the selection to the decision, so the old last flit has left first.

rumur's own liveness check was tried on both models and was dropped, because it did not finish within the 5-minute limit on either (on an earlier version of the message model it was still running 7 minutes after the state search ended). The progress invariant, the completion accounting and the wait counter take its place.

How the sizes scale
-------------------

The message model's deadlock needs an owed limit of at least the segment count less one. The block has an owed limit of 32 and 128 segments, which leaves 96 beyond the heads of the owed messages, so the oldest owed message can always get its next segment once complete messages drain. The pipeline model's margin depends only on the pipeline depth between ``cmpl_full`` and the queue, which is the same in the block. The head's wait grows by about two cycles for each completion that reaches its bank first. In the model this is at most 7 edges. In the block it is bounded by the bank's messages in flight, not by a small constant.

Running the models
------------------

You need the Debian package ``rumur`` (``model/murphi/install.sh`` installs it). Run both models with::

   make model

which calls ``make -C model/murphi``. Each model is turned into C by rumur with 4 threads, compiled with ``-O2 -mcx16`` and run with a limit of 300 s. The run fails on any error, on a cover that is not reached, on a time-out and on a missing tool. Output goes to ``build/model/``, one log per model.

To see every check fail on a planted bug, run::

   make -C model/murphi mutants

This copies each model to ``build/model/mutants/``, plants one bug per copy, and passes only if every copy stops with the expected error. The committed models contain none of these bugs.

Results
-------

The figures below are from ``make -C model/murphi`` and ``make -C model/murphi mutants`` on 4 threads of a shared machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - 9,930,054
     - 47,545,132
     - 132 to 158 s
     - no error, 6 of 6 covers reached
   * - order_pipeline
     - 1,837,803
     - 31,559,391
     - 70 to 75 s
     - no error, 6 of 6 covers reached
   * - planted bugs
     - \-
     - \-
     - 3 to 5 min
     - 9 of 9 caught by the expected check

Counterexamples and testbench cases
-----------------------------------

Each counterexample that a run produced is listed with its fix and the testbench case that should repeat it, with the testbench run (the specification, section Verification) that it belongs to. The planted bugs are listed with the property that caught them.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Fix
     - Testbench case
   * - One pair held four single-segment messages in flight and had one completion still queued, so its outstanding count reached 5, more than the segments (message model).
     - The count's range was widened. Outstanding can exceed the messages in flight by the completions posted and queued, at most 128 + 8 + 2 = 138 in the block, which fits in 8 bits.
     - One pair sends 128 single-segment messages while last flits of its bank keep the completion queue busy. Every message must leave in order, and outstanding must never exceed 138. Run ``short_alternating``.
   * - With a wait bound of 6 edges, the head descriptor (out of sequence, row 0) waited 7 edges without a read, behind three completions of rows 1 and 2 and their write-backs (pipeline model).
     - The bound was set to 7, the least that passes. The head waits for its bank's queued completions as well as for a write-back.
     - A descriptor of pair A reaches the head while last flits of pairs B and C of the same bank are selected back to back. A must issue once those completions are done, with every message in order. Run ``short_alternating``.
   * - A completion queue of two entries with ``cmpl_full`` at one entry overflowed when last flits were selected on three consecutive edges (pipeline model, planted as ``queue_one_entry_short``).
     - The queue keeps room for two completions beyond the level that sets ``cmpl_full``.
     - Last flits of three pairs of one bank are selected on consecutive cycles while descriptors of that bank arrive. Every pair must later be able to move to another context, which needs its count to reach zero. Run ``reassignment``.

The planted bugs, all caught by ``make -C model/murphi mutants``:

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Caught by
     - Testbench case
   * - ``rebind_with_messages_in_flight``: a pair may move whenever its context has expired
     - ``a pair's issued messages are all on its bound context``
     - A pair's message waits on a context that stalls past ``STALL_THRESHOLD``, then the pair's next descriptor arrives. The new message must use the same context and leave after the first. Run ``reassignment``.
   * - ``owed_limit_three``: an owed limit of three with four segments
     - ``every state can progress``
     - 32 descriptors are owed payload while staging is full of complete messages on stalled contexts, and the oldest owed message is an out-of-sequence message of 64 segments. Once the stalls drop, its payload must be accepted and discarded and every other message must leave. Run ``owed_limit``.
   * - ``head_freed_at_first_read``: the head segment is freed when it is read
     - ``message holds its head segment``
     - A long message is followed by short ones on the same and other contexts, with an assertion that a list entry's head segment is never free. Run ``ordering``.
   * - ``last_flit_ignores_full_queue``: a last flit is sent while its pair's completion is not yet taken
     - ``completion posted to a full queue``
     - Two messages of one pair leave back to back while the bank's queue is nearly full, and the pair's count must return to zero. Run ``short_alternating``.
   * - ``no_same_row_bypass``: the decision ignores the decision register
     - ``token differs from the reference``
     - Two descriptors of one pair on consecutive cycles, the first good and the second out of sequence. The first must issue and the second must be dropped. Run ``ordering``.
   * - ``read_at_write_back_edge``: a read is sampled while the bank writes
     - ``token differs from the reference``
     - A descriptor of a pair, one idle cycle, then a second descriptor of the same pair. The second is judged on the first's updated token. Run ``ordering``.
   * - ``merge_drops_decrement``: a merged completion is treated as a plain issue
     - ``every completion is on its way``
     - A pair's last flit is selected as the pair's next descriptor reaches the head. The count must end at zero, so that the pair can move. Run ``reassignment``.
   * - ``last_flit_ignores_cmpl_full``: the interleaver ignores ``cmpl_full``
     - ``head descriptor waits too long``
     - Last flits of one bank at one per cycle while a descriptor of that bank waits at the head. It must issue within the stated wait. Run ``short_alternating``.
   * - ``queue_one_entry_short``: a completion queue of two entries
     - ``completion queue overflows``
     - As the third counterexample above.

Decisions taken for the models
------------------------------

These points were not fixed by the specification and were decided to write the models. All but the first concern the block, and the specification should state them.

- The tag of a message is modelled as its head segment number, which no other live message holds. A flit is correct when its segment was written for that message at the expected index.
- An out-of-sequence descriptor carries the sequence number after the expected one and does not advance the host's count.
- A merged operation with an out-of-sequence descriptor applies the decrement and drops the descriptor.
- A drop writes the unchanged token back, so a drop occupies its bank like an issue.
- The read of a single-port bank at an edge where it writes is taken to return the old contents. No design may rely on it, because no read is sampled at such an edge.
- The interleaver posts a completion at the edge that registers the selection of the last flit. If the RTL posts it one edge later, one more completion can arrive after ``cmpl_full`` is set, and the queue of 8 with the flag at 5 still holds them.
- ``desc_ready`` keeps the last free segment for payload, as the specification states. A variant of the message model without this reservation also passed, with 5,480,473 states. That variant folded credits into the stall, let an idle pair move at any issue and issued before any other step, so the reservation is not needed for progress at this size.

Findings for the specification
------------------------------

- Staging must hold at least the owed limit plus two segments. With one fewer, the oldest owed message cannot get the segment after its second one while every other owed message holds its head.
- A pair may move only when its outstanding count, which includes its completions not yet decremented, is zero. Moving on an expired context alone broke invariant 3 in a trace of six steps.
- A message's head segment must stay allocated until its last flit leaves.
- The same-row bypass from the decision register is needed, and one level is enough, because no read is sampled at a write-back edge.
- The completion queue must keep room for two completions beyond the level that sets ``cmpl_full``, as the specification states, with the completion posted at the edge that registers the selection. A queue of two entries with the flag at one overflowed.
- The head descriptor waits for its bank's queued completions as well as for write-backs, about two cycles per completion. The specification, section Order unit, gives only the write-back cases.
- The outstanding field must hold the messages in flight plus the completions posted and queued, at most 138.

The reference model
-------------------

The reference model (``model/kirkbean_ref.py``) checks the flits that left the block against their stimulus and gives the registers that software would read at the end of the run. Its configuration carries the revision of the block, 0 for the released block and 1 after ECO 1, with 0 as the default. You run its tests with::

   python3 -m pytest -q tests/test_model.py

The credit rule is the same in both revisions. The model keeps a credit ledger for every context and records each return that is lost at the ceiling of 255 credits. A return of cycle t-5 is lost when no flit of its context leaves in cycle t and the context holds 255 credits. A return and a flit of one context in one cycle lose nothing, and a flit of another context does not save the return. The report lists every loss by cycle and context in either revision.

Revision 1 adds two register fields, and the model gives both. With revision 1 the model sets ``STATUS.credit_overflow`` when the report lists a loss on any context, and the first entry gives the cycle of the loss that set it.

.. list-table::
   :header-rows: 1

   * - Field
     - Revision 0
     - From revision 1
   * - ``CONFIG`` 31:24 ``revision``
     - 0 (``CONFIG`` reads 0x00208020 with 32 contexts)
     - 1 (``CONFIG`` reads 0x01208020 with 32 contexts)
   * - ``STATUS`` 1 ``credit_overflow``, RW1C
     - always 0
     - set by a lost credit return

The model has no register writes, so clears of ``STATUS`` are left to the testbench. ``credit_overflow`` is core-domain state like ``seq_error``. A core reset clears it and a register reset leaves it, and a write of 1 in the same cycle as a new loss leaves it set. A write of 1 to one bit of ``STATUS`` clears that bit alone. Because the report gives the cycle of every loss, the testbench can tell which losses fall after its own clear.
