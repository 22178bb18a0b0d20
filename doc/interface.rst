Interface of kirkbean_scm
=========================

kirkbean_scm takes message descriptors and 64-byte payload segments from the host queue block on its north edge and sends one flit of 512 data bits and a 64-bit header per cycle to the transport engine on its south edge. Messages of one sender and peer pair leave in sequence order, on a transport context that the block chooses. This document gives what you see at the ports and registers, fully enough to build a testbench from. The internal design is in the plan (the specification's section Architecture).

All times are in cycles of ``core_clk`` (1.25 ns) unless a register-domain cycle (``reg_clk``, 2.5 ns) is named. Cycle k is the cycle whose values are sampled at the rising edge that ends it, and a latency is the difference of two such cycle numbers. A transfer on a valid/ready port happens in every cycle in which both signals are high at the rising edge of ``clk``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_CTX``
     - 20
     - transport contexts, accepted range 16 to 48 (see the specification, section Sizes)
   * - segments
     - 128
     - staging segments of 64 bytes
   * - pairs
     - 1024
     - sender and peer pairs (10-bit pair number)
   * - owed limit
     - 32
     - accepted descriptors that may still be owed payload


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - \-
     - core clock, 800 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``desc_valid``
     - in
     - 1
     - core
     - descriptor offered
   * - ``desc_ready``
     - out
     - 1
     - core
     - descriptor accepted when high with ``desc_valid``
   * - ``desc_data``
     - in
     - 128
     - core
     - descriptor, see Descriptor format
   * - ``pld_valid``
     - in
     - 1
     - core
     - payload segment offered
   * - ``pld_ready``
     - out
     - 1
     - core
     - payload segment accepted when high with ``pld_valid``
   * - ``pld_data``
     - in
     - 512
     - core
     - one 64-byte segment, byte 0 in bits 7:0
   * - ``flit_valid``
     - out
     - 1
     - core
     - a flit is on ``flit_data`` and ``flit_hdr``
   * - ``flit_data``
     - out
     - 512
     - core
     - segment payload
   * - ``flit_hdr``
     - out
     - 64
     - core
     - flit header, see Flit header format
   * - ``credit_return``
     - in
     - ``NUM_CTX``
     - core
     - one credit returned for each bit that is high
   * - ``stall``
     - in
     - ``NUM_CTX``
     - core
     - back-pressure, one bit per context
   * - ``reg_phase``
     - out
     - 1
     - core
     - high in the core cycle that begins with a ``reg_clk`` rising edge
   * - ``axi_aw*``, ``axi_w*``
     - in
     - \-
     - reg
     - AXI4-Lite write address and data (12-bit address, 32-bit data)
   * - ``axi_b*``
     - out
     - \-
     - reg
     - AXI4-Lite write response
   * - ``axi_ar*``, ``axi_r*``
     - \-
     - \-
     - reg
     - AXI4-Lite read address and data
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - \-
     - scan chains
   * - ``scan_en``
     - in
     - 1
     - \-
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - \-
     - test clocking, 0 in functional operation


The AXI4-Lite port carries ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The protection inputs are accepted and not used.

In functional operation ``test_mode`` and ``scan_en`` are 0. Each ``scan_out`` then follows the last flop of its chain and carries no meaning (it can be unknown until that flop is written), so you must not use it outside test.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - pair
     - sender and peer pair
   * - 25:10
     - seq
     - sequence number of the message within its pair, modulo 2\ :sup:`16`
   * - 57:26
     - tag
     - message tag, repeated in every flit of the message
   * - 70:58
     - length
     - message length in bytes, 1 to 4096
   * - 94:71
     - stage_ptr
     - offset of the first segment in the sender's staging buffer, 64-byte units
   * - 127:95
     - reserved
     - ignored


A message has ``ceil(length / 64)`` segments. A length of 0 is taken as one segment, and a length above 4096 as 64 segments. Both are outside the contract, and the host queue block must not send them.

Flit header format
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - tag
     - the message's tag
   * - 55:32
     - offset
     - stage_ptr plus the index of the segment within its message, modulo 2\ :sup:`24`
   * - 61:56
     - context
     - transport context that carries the flit
   * - 62
     - last
     - the flit carries the message's last segment
   * - 63
     - spare
     - 0


A partial last segment is padded. The padding bytes are whatever the host sent in them, and the header carries no byte count.

Descriptor and payload transfer
-------------------------------

You send descriptors of each pair in sequence order, starting at seq 0 after a core reset and counting up by one per message. Payload is tied to descriptors by order: after a descriptor is accepted, the next ``ceil(length / 64)`` payload segments belong to it. ``pld_ready`` is low while no accepted descriptor is owed payload, so a payload segment is accepted at the earliest in the cycle after its descriptor.

``desc_ready`` and ``pld_ready`` are driven from registers and never depend on ``desc_valid`` or ``pld_valid`` in the same cycle. ``desc_ready`` is low while 32 accepted descriptors are owed payload, while no staging segment is free for a new message's first segment, and while the descriptor queue is full. ``pld_ready`` is low while no segment is ready to take the next payload segment. A valid signal may be raised and held without waiting for ready.

A descriptor whose seq differs from its pair's next sequence number is a protocol error. It is accepted, and its payload is still expected and accepted. It is then dropped with its payload: none of its flits leave, no credit is used, the pair's next sequence number does not change, ``DROP_COUNT`` counts it, and ``STATUS.seq_error`` and ``ERROR_PAIR`` capture the first such pair. The descriptors that follow it are handled as if it had not been sent.

Flit transfer, credits and stalls
---------------------------------

The block sends at most one flit per cycle, with ``flit_valid`` high, and there is no ready: the transport engine takes every flit. ``flit_data`` and ``flit_hdr`` keep the last flit's values while ``flit_valid`` is low, except in the first two cycles of a core reset, when a flit already on its way may still load them. The flits of one message leave in segment order. A context sends its messages whole, one after another, in the order in which their descriptors were accepted. Flits of different contexts interleave freely. All messages of one pair leave in sequence order, whole message after whole message (the last flit of seq n leaves before the first flit of seq n+1), and a pair's messages use one context until the pair is moved (see Context assignment).

Each context holds credits. At the end of a core reset every context holds ``INIT_CREDITS`` credits. Each flit on context c uses one credit of c, and each cycle in which ``credit_return[c]`` is high returns one. A flit is never sent on a context that holds no credit. A flit that leaves in cycle f can use only credits returned in cycle f-5 or earlier. The credits held after cycle t are those held before it, plus one if ``credit_return[c]`` was high in cycle t-5, less one if a flit of c leaves in cycle t, and at most 255. A return beyond 255 is lost.

From revision 1, a lost return sets ``STATUS.credit_overflow``. A return is lost in cycle t when, for any context c, ``credit_return[c]`` was high in cycle t-5, no flit of c leaves in cycle t, and c held 255 credits before cycle t. A return and a flit of one context in one cycle at 255 lose nothing. The block selects the flits of cycle t in cycle t-3, so it knows of the loss then, and the bit is set at the end of cycle t-3. The bit tells you that the transport engine returned more credits than it was given, so its credit state no longer matches the block's.

While ``stall[c]`` is high, context c is stalled. A flit of context c leaves in cycle f only if ``stall[c]`` was low in cycle f-5. Flits already on their way therefore still leave in the first 4 cycles of a stall, and none leaves from the fifth cycle until 5 cycles after the stall ends. A stall delays flits and never drops them.

Context assignment
------------------

A pair is bound to a context at its first message after a core reset, to the unstalled context with the fewest queued messages. A context's queued messages are the messages bound to it whose last flit has not left. A pair with messages still to leave keeps its context, even a stalled one. A pair is moved to another context only when all of its earlier messages have fully left and its context has been stalled without a break for more than ``STALL_THRESHOLD`` cycles. It is then bound afresh, at its next message, to the unstalled context with the fewest queued messages. The binding decision uses stall and queue figures up to 4 cycles old. A stall that rises while a pair is being bound does not move it again. The pair then waits on that context until the stall ends, or until the rules above move it. ``CONTROL.rebind_en`` at 0 keeps every pair on its first context.

Staging is shared, so a pair whose context stays stalled while you keep sending it messages can fill staging, and the block then takes nothing until that stall ends.

Latency and throughput
----------------------

With no other traffic and credits available, the first flit of a message leaves 8 cycles after its descriptor is accepted, when its first payload segment is accepted in the cycle after. The bound is 9 cycles. When the first payload segment is accepted later, the first flit leaves 6 cycles after it. Each further flit of the message can leave in the cycle after the one before.

The block sends one flit per cycle (409.6 Gb/s) while enough contexts have written segments, credits and no stall. One context alone sends one flit per cycle within a message and rests for one cycle between messages, so a single context carrying 4096-byte messages sends 64 flits in 65 cycles (403 Gb/s). The order unit starts up to one message per cycle over the four token banks, and at most one every two cycles for pairs of one bank (pair numbers equal modulo 4). Each message also needs a completion access at its pair's bank, which can be merged with the next message of the same pair. Messages of 64 bytes on pairs spread evenly over the banks therefore sustain at least one message every two cycles, and those of one bank at least one every four cycles.

The throughput workload of the testbench uses message lengths drawn evenly from 64 to 4096 bytes on 64 pairs, with the transport engine returning each credit 8 to 24 cycles after its flit.

Registers
---------

The AXI4-Lite port runs on ``reg_clk``. Every register is 32 bits wide at a word-aligned address. Bits not listed read 0 and ignore writes. ``axi_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x4B42534D
     - identification, "KBSM"
   * - 0x004
     - ``CONFIG``
     - RO
     - see text
     - 7:0 ``NUM_CTX``, 15:8 segments (128), 23:16 owed limit (32), 31:24 ``revision`` (see Revisions)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x1
     - 0 ``rebind_en``
   * - 0x00C
     - ``STALL_THRESHOLD``
     - RW
     - 0x100
     - 15:0 stall cycles after which an idle pair may move
   * - 0x010
     - ``INIT_CREDITS``
     - RW
     - 0x10
     - 7:0 credits of each context at the end of a core reset
   * - 0x020
     - ``DESC_COUNT``
     - RO
     - 0
     - descriptors accepted, modulo 2\ :sup:`32`
   * - 0x024
     - ``FLIT_COUNT``
     - RO
     - 0
     - flits sent
   * - 0x028
     - ``MSG_COUNT``
     - RO
     - 0
     - messages whose last flit was sent
   * - 0x02C
     - ``DROP_COUNT``
     - RO
     - 0
     - descriptors dropped as protocol errors
   * - 0x030
     - ``REBIND_COUNT``
     - RO
     - 0
     - pairs moved to another context
   * - 0x040
     - ``STATUS``
     - RW1C
     - 0
     - 0 ``seq_error``: a descriptor was dropped since the bit was last cleared; 1 ``credit_overflow``: a credit return was lost at the 255 ceiling since the bit was last cleared (from revision 1)
   * - 0x044
     - ``ERROR_PAIR``
     - RO
     - 0
     - 9:0 pair of the first dropped descriptor while ``seq_error`` was 0


``CONTROL``, ``STALL_THRESHOLD`` and ``INIT_CREDITS`` are in the register domain and return to their reset values on a register reset. The counters, ``STATUS`` and ``ERROR_PAIR`` are core-domain state: a core reset clears them and a register reset leaves them alone. A new ``STALL_THRESHOLD`` or ``rebind_en`` takes effect within 4 core cycles after ``axi_bvalid`` rises for the write. A new ``INIT_CREDITS`` takes effect at the next core reset. A write accepted while ``rst_core_n`` is low takes effect at the end of that reset.

Each access is answered with OKAY, and with SLVERR at an offset that the table does not list, where a read returns 0 and a write changes nothing. The block accepts a write when both ``axi_awvalid`` and ``axi_wvalid`` are high, with ``axi_awready`` and ``axi_wready`` high together, and a read when ``axi_arvalid`` is high. It holds one write response and one read response at a time, and accepts no new write or read until the response has been taken.

When a write and a read are accepted in the same ``reg_clk`` cycle, the read returns the value from before the write. A read accepted at the edge that ends cycle k returns ``FLIT_COUNT`` and ``MSG_COUNT`` with the flits of cycle k-1 and earlier, and ``DESC_COUNT`` with the descriptors of cycle k-2 and earlier. Unaligned offsets are not listed, so they answer SLVERR. A write of 1 to ``STATUS.seq_error`` in the same cycle as a new drop leaves the bit set and ``ERROR_PAIR`` holding the new pair. A write of 1 to a ``STATUS`` bit clears it at the end of the first core cycle after the ``reg_clk`` edge that accepts the write (the core cycle in which ``reg_phase`` is high). That core cycle is the one that "the same cycle" means here: a drop or lost return that sets the bit at the end of that cycle or later leaves it set, and one that set it earlier is cleared with it. A write of 1 to one bit of ``STATUS`` clears that bit alone, and needs ``axi_wstrb[0]``. From revision 1, a write of 1 to ``STATUS.credit_overflow`` in the same cycle as a new lost return leaves it set. Like ``seq_error``, ``credit_overflow`` is core-domain state.

Cases where two requests meet
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - credit return and a flit on one context, one cycle
     - both count, each in its own cycle of the credit rule above
   * - stall rises as a pair is bound to that context
     - the binding stands, and the pair waits on the stalled context (see Context assignment)
   * - a pair's completion waits at its bank when the pair's next message issues there
     - the completion is merged into the issue, so the pair's outstanding count is unchanged and the issue sees it as already decremented
   * - AXI write and read of one register, one cycle
     - the read returns the old value
   * - payload of a dropped descriptor
     - accepted as usual and discarded, with its staging segments returned
   * - drop and ``STATUS`` clear in one cycle
     - the bit stays set and ``ERROR_PAIR`` holds the new pair
   * - lost credit return and ``STATUS.credit_overflow`` clear in one cycle (from revision 1)
     - the bit stays set
   * - flits of two contexts ready in one cycle
     - round-robin, the order is free


Clocks
------

``reg_clk`` is ``clk`` divided by two, with its rising edges on rising edges of ``clk``. ``reg_phase`` is high in each core cycle that begins with a rising edge of ``reg_clk`` and lets the AXI4-Lite master align its 400 MHz clock. The AXI4-Lite port's inputs are sampled, and its outputs change, on rising edges of ``reg_clk`` only.

In ``test_mode`` the register domain runs on ``clk`` itself, and every flip-flop is in one of 8 scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifting while ``scan_en`` is high at 100 MHz.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, and each must be held low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 8 ``core_clk`` cycles
     - clears the message path: descriptors, payload, staging, contexts, credits, counters, ``STATUS``; then clears every pair's token in 256 cycles
   * - ``rst_reg_n``
     - 8 ``core_clk`` cycles
     - returns ``CONTROL``, ``STALL_THRESHOLD`` and ``INIT_CREDITS`` to their reset values
   * - both together
     - 8 ``core_clk`` cycles
     - both of the above, and holds the clock divider while both are low


``clk`` runs during every reset.

The core logic enters reset at the second rising edge of ``clk`` after ``rst_core_n`` falls. From that edge ``desc_ready``, ``pld_ready`` and ``flit_valid`` are low, and whatever was accepted before is lost. After ``rst_core_n`` rises, ``desc_ready`` stays low for at least 258 cycles (2 cycles of synchronization and 256 cycles of token clearing) and rises within 262 cycles. ``pld_ready`` then rises once a descriptor is owed payload. The first descriptor of each pair after a core reset must carry seq 0, and every context then holds ``INIT_CREDITS`` credits. A core reset is a reset of the whole message path, so the host queue block's interface state and the transport engine's credit state must be reset with ``rst_core_n`` (see the integration notes). A core reset alone leaves the register file and the AXI4-Lite port running. An AXI4-Lite access is answered during it, and counters read 0. A read of a counter, ``STATUS`` or ``ERROR_PAIR`` accepted at the first edge after the core logic enters reset still returns its value from before the reset.

The register domain enters reset at the second rising edge of ``reg_clk`` after ``rst_reg_n`` falls. From that edge the AXI4-Lite port accepts nothing (``axi_awready``, ``axi_wready`` and ``axi_arready`` low), and ``axi_bvalid`` and ``axi_rvalid`` are low, so a response not yet taken is lost. The port accepts transfers again within 4 ``reg_clk`` cycles after ``rst_reg_n`` rises. When both resets have been low together, even for one cycle, the port accepts transfers again by the 7th ``reg_clk`` edge after ``rst_reg_n`` rises. The message path runs on through a register reset, with the reset values of ``CONTROL`` and ``STALL_THRESHOLD``.

The clock divider runs through either reset alone. While both resets are low together it is held once the register domain is in reset. From the fifth cycle after the first one in which both resets are low, ``reg_clk`` stays low and ``reg_phase`` is 0. While ``reg_clk`` is stopped the register domain is in reset, so the AXI4-Lite port accepts nothing and ``axi_bvalid`` and ``axi_rvalid`` are low. The divider starts again at the first release, and ``reg_phase`` gives its phase from the first ``reg_clk`` edge on. Whenever ``reg_clk`` has been held, the register domain is in reset from the first ``reg_clk`` edge after it starts for 4 ``reg_clk`` cycles, whatever the order of the releases, so a register reset always acts. At power-up both resets must be low together for at least 8 cycles of a running ``clk``. With both low from the first rising edge of ``clk``, the AXI4-Lite port accepts nothing and ``axi_bvalid`` and ``axi_rvalid`` are low from the fourth rising edge until the register domain leaves reset, and at the end of the core reset every context holds the ``INIT_CREDITS`` reset value, whatever state the flops started in.

Revisions
---------

``CONFIG.revision`` tells software which register set and behaviour it talks to. Everything not listed here is the same in every revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - Change
   * - 0
     - 1.0 (block), 1.1 (dense derivative)
     - first release, ``CONFIG`` 31:24 reads 0; a context at 255 credits loses a return even when a flit of the return's cycle leaves, so its count falls to 254
   * - 1
     - 1.2 (ECO 1 on the block and on the dense derivative)
     - ``STATUS.credit_overflow`` (bit 1), ``CONFIG`` 31:24 reads 1, and a return at 255 that meets a flit of its cycle is kept, as the credit rule says
   * - 2
     - 1.3 (ECO 2 on the block and on the dense derivative)
     - ``CONFIG`` 31:24 reads 2. After both resets together or a power-up, every context holds ``INIT_CREDITS`` credits. In revisions 0 and 1 it could hold the ``INIT_CREDITS`` written before the reset, or any count after a power-up, depending on the phase of ``reg_clk`` when the second reset fell. The divider is held only once the register domain is in reset, so the AXI4-Lite port is closed while ``reg_clk`` is stopped, and ``reg_clk`` stays low from the fifth cycle after the first one in which both resets are low (the fourth in revisions 0 and 1). A pair also moves at ``STALL_THRESHOLD`` 0xFFFF, where revisions 0 and 1 never move one.
