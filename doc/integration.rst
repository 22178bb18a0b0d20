Integration notes
=================

These notes are for you if you place kirkbean_scm in the NIC. The dense derivative of release 1.1, ECO 1 of release 1.2 and ECO 2 of release 1.3 have sections of their own at the end. The block is a hard macro of 300.186 by 74.520 um that sits between the host queue block on its north edge and the transport engine on its south edge, with its clock, resets, AXI4-Lite port and scan on the short west edge, where the NIC's clock spine ends. The NIC carries one instance per 400G port, and the two-port product carries two. Every instance uses the same views.

Every figure below comes from the final database of run ``signoff_3`` (``make signoff`` at commit b5e5aa0, ``SIGNOFF PASS``), which is release 1.0, unless another run is named.

Views
-----

``make views`` writes the timing models and the abstract into ``build/flow_back/views/``. ``make handoff`` then collects every view from the final database into ``build/handoff/``, checks each one and completes the abstract. It runs after ``make final views final-ir`` and the sign-off run, and it takes about 5 minutes on 4 threads. ``manifest.txt`` in the same folder lists every file with its SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kirkbean_scm.gds``, ``kirkbean_scm.def``
     - layout, with fill
   * - ``kirkbean_scm.v``
     - the scan-inserted netlist that sign-off judged, with tap and filler cells
   * - ``kirkbean_scm.lef``
     - abstract with pins, obstructions on M1 to M7 and the supply stripes on M8 and M9
   * - ``kirkbean_scm_slow.lib``, ``kirkbean_scm_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``kirkbean_scm.spef``
     - extracted parasitics, for both corners
   * - ``kirkbean_scm_func.sdc``, ``kirkbean_scm_shift.sdc``, ``kirkbean_scm_capture.sdc``
     - constraints of each mode, self-contained
   * - ``scan_chains.rpt``, ``scan_chain_cells.tsv``
     - the eight scan chains, cell by cell
   * - ``reports/``
     - timing at SS and FF in every mode, clock report, pin table, model and abstract checks
   * - ``ir/``
     - static IR drop map of each rail, with the comparison to sign-off

Each timing model is written in a session with only its own corner loaded and without the port driving cells, which the top level supplies. ASAP7 has one set of extraction rules, so the one SPEF serves SS and FF.

The project's constraints take their port budgets from a procedure of the sign-off installation, which you will not have. The hand-off SDC of each mode is written by OpenROAD after the netlist, the SPEF and the constraints are read, so the procedure's results are resolved. Each port delay there refers to the clock pin of one register near the mean arrival of its clock at SS and FF together. Every SDC is read back with the netlist and the cell Liberty alone, and ``make handoff`` fails on any warning in that session except the black boxes for the kit's tap and filler cells, which have no timing model.

``write_abstract_lef`` gives the supply pins their M9 stripes only and obstructs M8 and M9 over the whole block. The hand-off abstract adds the 7 M8 stripes of each rail to its pin and drops the obstruction on M8 and M9, because those layers hold nothing but the supply stripes.

The timing models are written against ``clk`` alone, from their own constraints (``constraints/model.sdc``): ``core_clk`` with its uncertainties, the functional case analysis and the derates, without ``reg_clk`` and without port budgets. ``write_timing_model`` writes arcs only towards clocks defined on ports, and ``reg_clk`` is generated inside the block, so the AXI4-Lite ports are characterized against ``clk`` through the register clock gate. Their arcs are single-cycle arcs on ``clk``. At the top level you must give the AXI4-Lite paths a multicycle of 2, aligned by ``reg_phase`` as described under Clock, or time them from the netlist, the SPEF and ``kirkbean_scm_func.sdc``.

Placement and abutment
----------------------

The host queue block abuts the north edge and the transport engine the south edge. Data runs straight across the strip, so payload bits 64k to 64k+63 enter above staging slice k and the same flit data bits leave below it. Signal pins are 0.024 um wide and 0.084 um deep, on the die edge, and at least 0.096 um apart. Within a group the pins are not in bit order, so take each pin's position from the LEF or from ``reports/pins.tsv``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Groups, west to east (north and south) or south to north (west)
   * - north
     - M5
     - 644
     - ``pld_data`` slices 0 to 3, ``desc_*``, ``pld_valid``, ``pld_ready``, ``pld_data`` slices 4 to 7
   * - south
     - M5
     - 617
     - ``flit_data`` slices 0 to 3, ``flit_hdr``, ``stall``, ``credit_return``, ``flit_valid``, ``flit_data`` slices 4 to 7
   * - west
     - M4
     - 134
     - ``axi_*`` from y = 35.436 um to 73.740 um, with ``clk``, the resets, ``reg_phase``, ``scan_en``, ``test_mode``, ``scan_out`` and ``scan_in`` among them

.. list-table::
   :header-rows: 1

   * - Slice or group
     - Span along the north and south edges (x, um)
   * - slices 0, 1, 2, 3
     - 30.540 to 36.588, 48.780 to 54.828, 67.020 to 73.068, 85.260 to 91.308
   * - ``desc_data`` (north)
     - 145.356 to 221.292, with ``pld_valid`` at 147.468, ``pld_ready`` at 147.756, ``desc_valid`` at 152.844 and ``desc_ready`` at 154.284
   * - ``flit_hdr``, ``stall``, ``credit_return`` (south)
     - 149.004 to 158.988, with ``flit_valid`` at 156.972
   * - slices 4, 5, 6, 7
     - 221.388 to 227.436, 239.628 to 245.676, 257.868 to 263.916, 276.108 to 282.156

The obstructions cover M1 to M7 from the west edge to x = 298.026 um over the full height. The 2.16 um margin east of that holds no shape on any layer.

Clock
-----

The NIC's clock spine must end at ``clk`` on the west edge, on M4 at y = 38.220 um. Inside the block the clock runs unbranched from that pin to the middle of the strip and then along two arms east and west (the specification, section Clock tree). ``reg_clk`` is ``clk`` passed by a clock gate on every second rising edge, so it rises with every second rising edge of ``clk`` and stays high for 625 ps, with a period of 2.5 ns.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean arrival at the flops
     - Latest arrival (insertion)
     - Skew across flops
   * - ``core_clk``, SS
     - 252.3 ps
     - 283.4 ps
     - 50.9 ps
   * - ``core_clk``, FF
     - 171.0 ps
     - 191.0 ps
     - 34.5 ps
   * - ``reg_clk``, SS
     - 239.1 ps
     - 240.1 ps
     - 2.0 ps
   * - ``reg_clk``, FF
     - 162.1 ps
     - 163.2 ps
     - 2.2 ps

Arrivals are late arrivals from the ``clk`` pin with the 5% derate, from ``reports/clock_report.rpt``. The timing models give ``clk`` a clock tree latency of 170.0 to 261.7 ps at SS and 117.8 to 178.1 ps at FF. The port budgets count from the mean arrival, so the top-level tree must bring the clocks of the host queue block and the transport engine to their port registers about that much later than to the ``clk`` pin.

``reg_phase`` is a core-domain register that is high in each core cycle that begins with a rising edge of ``reg_clk``. The AXI4-Lite master samples it with ``clk`` beside the west edge, and the block leaves 625 ps of the core cycle for that wire and flop. An edge of ``clk`` that samples ``reg_phase`` high is followed, at the next rising edge of ``clk``, by a rising edge of ``reg_clk``. The master's 400 MHz clock must rise at that edge, so that it launches and samples the AXI4-Lite port on the edges of ``reg_clk``. ``reg_phase`` is 0 while the divider is held and follows the phase from the first ``reg_clk`` edge after it starts.

Timing budgets
--------------

Inputs and outputs are budgeted against the mean clock arrival at the block's registers. The neighbours must meet the rest of each cycle. In shift and capture the tester drives and strobes every port with 3 ns of the 10 ns period outside. The worst slacks of the functional mode are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Worst setup slack, SS
     - Worst hold slack, FF
   * - north inputs (``desc_*``, ``pld_*``)
     - 500 ps
     - +4.7 ps
     - +4.9 ps
   * - north outputs (``desc_ready``, ``pld_ready``)
     - 500 ps
     - +218.9 ps
     - +57.6 ps
   * - south inputs (``credit_return``, ``stall``)
     - 560 ps
     - +449.9 ps
     - +6.8 ps
   * - south outputs (``flit_*``)
     - 560 ps
     - +192.6 ps
     - +35.6 ps
   * - AXI4-Lite inputs, against ``reg_clk``
     - 1.25 ns
     - +569.4 ps
     - +20.4 ps
   * - AXI4-Lite outputs, against ``reg_clk``
     - 1.25 ns
     - +875.6 ps
     - +51.0 ps
   * - ``reg_phase``
     - 625 ps
     - +429.0 ps
     - +62.5 ps

The worst setup slack of the block is +4.7 ps in func at SS, and the worst hold slack is +0.6 ps at FF in every mode. In shift and capture at FF the AXI4-Lite inputs hold by at least 10.4 ps. ``reports/timing_summary.rpt`` has every mode and corner.

Hold inside the block was signed off with the block timed alone, with the 10 ps hold uncertainty of the constraints, and the block keeps no hold margin beyond that uncertainty. The sign-off command's closing notes (``signoff help closing``, section asap7, at 20,000 cells and more) report hold inside a block 4 to 6 ps worse when a top times it flat, with both netlists and their parasitics, than when it is timed alone. The block's +0.6 ps at FF is less than that loss. If your top times this block flat, you must check hold inside the block again there and repair at the top whatever fails. If your top times the block through its timing models, the block's own sign-off stands.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, and ``clk`` must run during every reset. A core reset is a reset of the whole message path, so you must reset the host queue block's descriptor and payload interface state and the transport engine's credit state with the same ``rst_core_n``. After a core reset the host starts every pair at sequence number 0, and the transport engine counts ``INIT_CREDITS`` credits for every context. The interface document (Interface of kirkbean_scm, section Resets) gives each reset's effect and timing in full.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the ports
   * - ``rst_core_n`` alone
     - 8 cycles of ``clk``
     - From the second ``clk`` edge after it falls, ``desc_ready``, ``pld_ready`` and ``flit_valid`` are low. After it rises, ``desc_ready`` stays low for at least 258 cycles and rises within 262. The AXI4-Lite port keeps running.
   * - ``rst_reg_n`` alone
     - 8 cycles of ``clk``
     - From the second ``reg_clk`` edge after it falls, the AXI4-Lite port accepts nothing and ``axi_bvalid`` and ``axi_rvalid`` are low. It accepts transfers again within 4 ``reg_clk`` cycles after the release. Traffic keeps running.
   * - both together
     - 8 cycles of ``clk``
     - Both of the above. The divider is held, so ``reg_clk`` stops low and ``reg_phase`` is 0. It starts at the first release, and the register domain stays in reset for 4 ``reg_clk`` cycles after that, whatever the order of the releases. The AXI4-Lite port accepts transfers again by the 7th ``reg_clk`` edge after ``rst_reg_n`` rises, even when the resets overlapped for one cycle only.

At power-up, hold both resets low together for at least 8 cycles of a running ``clk``. A register reset alone can be applied at any time.

Power
-----

Cells use M1 and M2 rails, and the block's straps run on M5, M6 and M7. Its M8 and M9 stripes are the part of the chip grid over the block. The chip grid must continue them with the same positions and widths and must feed each rail at bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - VDD centres
     - VSS centres
   * - M8
     - horizontal
     - 1.6 um
     - y = 5.56 + 10.8k um, 7 stripes from x = 3.624 to 297.960 um
     - y = 3.16 + 10.8k um, 7 stripes from x = 2.360 to 295.560 um
   * - M9
     - vertical
     - 1.6 um
     - x = 5.56 + 10.8k um, 28 stripes from y = 2.151 to 72.369 um
     - x = 3.16 + 10.8k um, 28 stripes from y = 2.151 to 72.369 um

The drop target of 3% per rail holds only if each rail's bumps stand at most 35 um apart over the block, in at least two rows across its height. The project's own analysis (``scripts/ir_floorplan.tcl``, at TT and 0.70 V) places VDD bumps at x = 8.75 + 35k um and VSS bumps at x = 26.25 + 35k um, in rows at y = 19.76 and 54.76 um, each feeding the M9 stripes under a 16 um pad. With them the block's own drop is 14.32 mV (2.05%) on VDD and 13.66 mV (1.95%) on VSS. Sign-off feeds each rail ideally over all its M9 pin shapes and measures 12.7 mV (1.81%) and 12.6 mV (1.80%), so 1.1 to 1.6 mV of the block's drop is in the M9 stripes between the bumps. The worst point of both rails is the supply pin of the staging macro ``u_staging.u_data2.u_macro``. In a hierarchy the drop limit is shared between the levels, since their drops add, so the chip's drop from its supply to the bumps over the block must stay within 0.95% (6.7 mV) on VDD and 1.05% (7.3 mV) on VSS. ``ir/ir_VDD.png`` and ``ir/ir_VSS.png`` are the maps.

Test
----

Every flop is a scan flop in one of 8 chains from ``scan_in[i]`` to ``scan_out[i]``. Shift and capture both run at 100 MHz on ``clk``, and clock gates pass the clock while ``scan_en`` is high. In the test modes the register domain runs on ``clk`` itself, through the test enable of its clock gate.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock on ``clk``
   * - shift
     - 1
     - 1
     - ``scan_clk``, 10 ns
   * - capture
     - 1
     - 0
     - ``capture_clk``, 10 ns
   * - functional
     - 0
     - 0
     - ``core_clk``, 1.25 ns

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 3, 4, 6
     - 1,068 each
     - true
   * - 5
     - 1,067, of which positions 0 to 66 are the register domain, followed by the lockup latch ``scan_lockup_5``
     - inverted
   * - 7
     - 1,067
     - inverted

The lockup latch is transparent while ``reg_clk`` is low and adds no shift cycle. Every flop output on a chain inverts, because the ASAP7 scan flop has a QN output only, so each cell holds the bit that entered ``scan_in`` or its inverse. ``scan_chain_cells.tsv`` gives the order and the polarity of every cell. In functional operation ``scan_out`` carries no meaning. ``scan_en`` reaches the 8,568 scan enables and leaf clock gate test enables through a tree of 425 buffers. At SS the last enable pin follows the port by 343.3 ps, within a shift cycle, and the worst enable slew is 130.5 ps.

Two instances
-------------

The two-port product places two instances, each between its own host queue block and transport engine, from the one LEF. Only R0 and MY keep the host queue block on the north edge and the transport engine on the south edge. MX and R180 swap the two, and a rotation does not fit the strip. R0 for both instances is the plain choice, with a spine end at each west edge.

MY moves the clock, resets, AXI4-Lite and scan pins to the east edge, so two instances can face one spine between them. It also reverses the pin order along the long edges and puts each VSS stripe on M9 to the east of its VDD stripe, so the neighbours of an MY instance must mirror their pins and the chip's M9 over it must follow the mirrored pattern. In either orientation the pins must land on the chip's M4 and M5 tracks and the M9 stripes on the chip's grid, which limits where each instance can be placed.

Each instance needs its own spine end with the insertion given under Clock, aligned with its own neighbours. The two instances share no signal, so their skew against each other matters only where they share a tester or an AXI4-Lite master. Each instance needs its own two rows of bumps at most 35 um apart per rail and the chip's M8 and M9 over it, as under Power.

Dense derivative
----------------

``kirkbean_scm_dense`` (release 1.1) is the same block in a smaller outline, for the two-port product. It has the same RTL, netlist logic, ports, modes, constraints, port budgets, pin edges and layers as the block, and the same views, which ``make handoff VARIANT=dense`` writes into ``build/dense/handoff/`` under the same file names. The cell name is ``kirkbean_scm`` in both, so a library holds either the block or the derivative. Every figure in this section comes from the derivative's final database of run ``signoff_5`` (``make signoff`` at commit ab464f7, ``SIGNOFF PASS``), unless another run is named. Everything above that this section does not change holds for the derivative too.

The derivative is a hard macro of 274.860 by 69.120 um (18,998.3 um2), against 300.186 by 74.520 um for the block. The obstructions cover M1 to M7 from the west edge to x = 272.712 um over the full height.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Groups, west to east (north and south) or south to north (west)
   * - north
     - M5
     - 644
     - ``pld_data`` slices 0 to 3, ``desc_*``, ``pld_valid``, ``pld_ready``, ``pld_data`` slices 4 to 7
   * - south
     - M5
     - 617
     - ``flit_data`` slices 0 to 3, ``credit_return``, ``stall``, ``flit_hdr``, ``flit_valid``, ``flit_data`` slices 4 to 7
   * - west
     - M4
     - 134
     - ``axi_*``, ``clk``, the resets, ``reg_phase``, ``scan_en``, ``test_mode``, ``scan_out`` and ``scan_in``, from y = 29.964 um to 68.268 um

.. list-table::
   :header-rows: 1

   * - Slice or group
     - Span along the north and south edges (x, um)
   * - slices 0, 1, 2, 3
     - 29.484 to 35.532, 46.092 to 52.140, 62.604 to 68.652, 79.212 to 85.260
   * - ``desc_data`` (north)
     - 132.684 to 203.244, with ``pld_valid`` at 134.796, ``pld_ready`` at 135.084, ``desc_valid`` at 140.172 and ``desc_ready`` at 141.612
   * - ``flit_hdr``, ``stall``, ``credit_return`` (south)
     - 132.396 to 142.380, with ``flit_valid`` at 141.132
   * - slices 4, 5, 6, 7
     - 203.340 to 209.388, 219.948 to 225.996, 236.460 to 242.508, 253.068 to 259.116

Pins keep the block's width, depth and minimum distance of 0.096 um, and each group keeps its order of edges, so a neighbour built for the block needs only new pin positions. ``clk`` is on M4 at y = 35.532 um.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean arrival at the flops
     - Latest arrival (insertion)
     - Skew across flops
   * - ``core_clk``, SS
     - 249.9 ps
     - 263.0 ps
     - 36.6 ps
   * - ``core_clk``, FF
     - 167.8 ps
     - 177.9 ps
     - 25.1 ps
   * - ``reg_clk``, SS
     - 235.9 ps
     - 237.0 ps
     - 2.9 ps
   * - ``reg_clk``, FF
     - 158.0 ps
     - 159.0 ps
     - 2.7 ps

The shorter strip brings the latest ``core_clk`` arrival 20 ps earlier than in the block at SS. The timing models give ``clk`` a clock tree latency of 183.9 to 241.7 ps at SS and 125.4 to 165.5 ps at FF, so a top-level tree balanced to the block must be balanced again for the derivative. Hold at FF is met by +0.6 ps, as in the block, so a top that times the derivative flat must check hold inside it again, as described under Timing budgets.

The derivative's own analysis, with the same bump rows and 35 um pitch, gives a worst static drop of 2.20% on VDD and 2.07% on VSS at TT, both at the east end, against 2.05% and 1.95% in the block. Sign-off, fed over every M9 pin shape, reads 1.71%. The derivative has 8 VDD and 8 VSS bump columns, one VDD column fewer than the block, and the last VSS pad lies partly off its east edge. About 0.8% of the 3% is left for the product's own grid.

In the two-port product the two instances of the derivative are placed as the block's would be (Two instances), side by side along the strip, each between its own host queue block and transport engine. Two R0 instances take 549.7 um of length against 600.4 um for two blocks, and 37,997 um2 against 44,740 um2, plus the room for each spine end.

ECO 1
-----

Release 1.2 is ECO 1 on both layouts: ``kirkbean_scm_eco1`` on the block and ``kirkbean_scm_dense_eco1`` on the derivative, made on the routed databases of releases 1.0 and 1.1. ``make handoff ECO=eco1`` (and ``VARIANT=dense ECO=eco1``) writes its views into ``build/eco1/handoff/`` and ``build/dense/eco1/handoff/`` under the same file names. Every figure in this section comes from run ``signoff_7`` (the ECO steps of ``make signoff`` at commit 011a9ad, ``SIGNOFF PASS`` for both), unless another run is named.

What changes for software is in the interface document under Registers and Revisions:

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 0 (1.0, 1.1)
     - Revision 1 (1.2)
   * - ``CONFIG`` 31:24 (``revision``)
     - reads 0
     - reads 1
   * - ``STATUS`` bit 1 (``credit_overflow``)
     - reads 0, ignores writes
     - RW1C, set by a credit return lost at the 255 ceiling
   * - credit count at 255
     - drops a return that meets a flit of its credit-rule cycle, so the count falls to 254
     - keeps it, as the credit rule says

Software tells the revisions apart by reading ``CONFIG`` and taking bits 31:24. It should read ``STATUS`` bit 1 only where the revision is 1 or more. A write of 1 to bit 1 clears it, and writes of 1 to bit 0 clear ``seq_error`` alone, as before. ``credit_overflow`` set means that the transport engine returned more credits than it was given, so you should treat it like a credit protocol error of that engine and reset the message path with ``rst_core_n``.

No port, pin, register offset, clock, reset, constraint or supply changes. Sign-off's frozen comparison of each ECO database with its release kept the ports, the pin shapes and their order on every edge, the outline and the placement of every released cell that the ECO did not remove, and found the clock tree's buffers and nets unchanged apart from the 22 new flops on existing leaves. The abstract of each ECO equals that of its release, so a floorplan built for 1.0 or 1.1 takes 1.2 unchanged.

.. list-table::
   :header-rows: 1

   * - View
     - Against 1.0 and 1.1
   * - ``kirkbean_scm.lef``
     - the same, apart from the header line that names its source
   * - ``kirkbean_scm.gds``, ``kirkbean_scm.def``, ``kirkbean_scm.v``, ``kirkbean_scm.spef``
     - new: 1,484 cells added and 972 removed in the block, 1,480 added and 973 removed in the derivative, inside the context assigner and register file, and their wires
   * - ``kirkbean_scm_slow.lib``, ``kirkbean_scm_fast.lib``
     - new, with the same pins and arcs; the delays are those of the ECO database
   * - ``kirkbean_scm_func.sdc``, ``kirkbean_scm_shift.sdc``, ``kirkbean_scm_capture.sdc``
     - new, from the same constraints on the ECO netlist
   * - ``scan_chains.rpt``, ``scan_chain_cells.tsv``
     - new: 22 more scan flops, so some chains are longer and the cells after each new flop change polarity
   * - ``reports/``, ``ir/``
     - new

Timing and clocks change little. ``clk`` keeps its pin and load, and the figures the top level needs are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.0
     - Block 1.2
     - Derivative 1.1
     - Derivative 1.2
   * - setup slack at SS, func
     - +4.7 ps
     - +5.1 ps
     - +17.8 ps
     - +12.5 ps
   * - hold slack at FF, every mode
     - +0.6 ps
     - +2.8 ps
     - +0.6 ps
     - +0.8 ps
   * - ``core_clk`` insertion at SS / FF
     - 283.4 / 191.0 ps
     - 283.9 / 191.5 ps
     - 263.0 / 177.9 ps
     - 263.0 / 178.6 ps
   * - ``core_clk`` skew at SS
     - 50.9 ps
     - 49.4 ps
     - 36.6 ps
     - 36.6 ps
   * - IR drop, sign-off
     - 1.81%
     - 1.81%
     - 1.71%
     - 1.71%
   * - power
     - 126.3 mW
     - 126.4 mW
     - 126.2 mW
     - 126.3 mW

Hold at FF is met by +2.8 ps in the block's ECO and by +0.8 ps in the derivative's. Both are less than the 4 to 6 ps that flat timing at a top can lose, so what Timing budgets says about a top that times the block flat holds for release 1.2 too.

The 22 new flops join the chains of the nearest chain flop of their own clock domain. A test program written for 1.0 or 1.1 must be regenerated from the new ``scan_chain_cells.tsv``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan flops, 1.0 and 1.1
     - Block 1.2
     - Derivative 1.2
   * - 0 to 4
     - 1,068 each
     - 1,068 each
     - 1,068 each
   * - 5, with the register segment and the lockup latch
     - 1,067
     - 1,075
     - 1,072
   * - 6
     - 1,068
     - 1,082
     - 1,079
   * - 7
     - 1,067
     - 1,067
     - 1,073

ECO 2
-----

Release 1.3 is ECO 2 on both layouts: ``kirkbean_scm_eco2`` on the block and ``kirkbean_scm_dense_eco2`` on the derivative, made on the routed databases of release 1.2. ``make handoff ECO=eco2`` (and ``VARIANT=dense ECO=eco2``) writes its views into ``build/eco2/handoff/`` and ``build/dense/eco2/handoff/`` under the same file names. Every figure in this section comes from run ``signoff_12`` (the ECO 2 steps of ``make signoff`` at commit 8147aaf, ``SIGNOFF PASS`` for both), unless another run is named.

What changes for software and for the transport engine is in the interface document under Resets and Revisions. ``CONFIG`` 31:24 reads 2. After both resets together, and after a power-up, every context holds ``INIT_CREDITS`` credits, which is what the transport engine counts (Resets above). In revisions 0 and 1 that holds after a core reset alone but not always after both resets together or a power-up. There the contexts could hold the ``INIT_CREDITS`` written before the reset, or at power-up any count, and the AXI4-Lite port could show ``axi_bvalid`` or ``axi_rvalid`` high through the reset. If you keep a 1.0, 1.1 or 1.2 block, leave ``INIT_CREDITS`` at its reset value whenever both resets may be applied together, follow every power-up by a core reset alone before traffic starts, and release the AXI4-Lite master from its own reset only after ``rst_reg_n`` has been high for 8 ``reg_clk`` cycles. At ``STALL_THRESHOLD`` 0xFFFF a pair now moves off a context stalled for more than 65,535 cycles, where earlier revisions never move it.

No port, pin, register offset, clock, constraint or supply changes. ``reg_clk`` now stops from the fifth cycle after both resets are low, one cycle later than before at most, and the AXI4-Lite port is closed while it is stopped, so a master that aligns to ``reg_phase`` sees the same recovery as before (Resets above). Sign-off's frozen comparison of each ECO 2 database with its ECO 1 database kept the ports, pins, outline, the placement of every cell that the ECO did not remove and the clock tree apart from the 20 new flops on existing leaves. The abstract of each equals that of 1.2, so a floorplan built for 1.0, 1.1 or 1.2 takes 1.3 unchanged. As for 1.2, the layout, netlist, parasitics, timing models, constraints, scan chain reports, ``reports/`` and ``ir/`` are new. Against 1.2, 1,456 cells are added and 1,073 removed in the block, and 1,453 added and 1,076 removed in the derivative, in the context assigner, the clock and reset unit and the register file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.2
     - Block 1.3
     - Derivative 1.2
     - Derivative 1.3
   * - setup slack at SS, func
     - +5.1 ps
     - +4.7 ps
     - +12.5 ps
     - +0.8 ps
   * - hold slack at FF, every mode
     - +2.8 ps
     - +2.5 ps
     - +0.8 ps
     - +1.5 ps
   * - ``core_clk`` insertion at SS / FF
     - 283.9 / 191.5 ps
     - 285.5 / 199.2 ps
     - 263.0 / 178.6 ps
     - 268.0 / 181.5 ps
   * - ``core_clk`` skew at SS
     - 49.4 ps
     - 50.8 ps
     - 36.6 ps
     - 41.0 ps
   * - IR drop, sign-off
     - 1.81%
     - 1.81%
     - 1.71%
     - 1.71%
   * - power
     - 126.4 mW
     - 126.4 mW
     - 126.3 mW
     - 126.4 mW

Hold at FF stays below the 4 to 6 ps that flat timing at a top can lose, so what Timing budgets says holds for release 1.3 too. The derivative's setup slack at SS is +0.8 ps, on the token decision path from the order unit's bank 0 (``runs/eco2_dense.rst``), inside the block.

The 20 new flops join the nearest chains of their clock domain, so a test program written for 1.2 must be regenerated from the new ``scan_chain_cells.tsv``:

.. list-table::
   :header-rows: 1

   * - Chain
     - Block 1.3
     - Derivative 1.3
   * - 0 to 3
     - 1,068 each
     - 1,068 each
   * - 4
     - 1,071
     - 1,071
   * - 5, with the register segment and the lockup latch
     - 1,086
     - 1,084
   * - 6
     - 1,088
     - 1,083
   * - 7
     - 1,067
     - 1,074

What rests on estimates
-----------------------

The SRAMs are the kit's abstract fakeram7_256x32 and fakeregfile_128x64 macros. They have no layout, so the GDS holds them as empty cells, which the chip must replace with real memories. Their Liberty has only a typical view, which the constraints derate by 10% in every mode and corner (0.90 early, 1.10 late on their cell delays). Every path that starts or ends at an SRAM pin, the SRAM clock-pin balance and so the timing models rest on that typical view and are estimates. The SRAM power in the IR analysis is the specification's figure of 3 mW for each 128x64 macro and 2 mW for each 256x32 macro, so the drop figures and maps are estimates too.
