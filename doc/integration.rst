Integration notes
=================

These notes are for you if you place kirkbean_scm in the NIC. The NIC carries one instance per 400G port, and the two-port product carries two. Each instance is a hard block with its own views (GDS, LEF, Liberty, netlist, SPEF and SDC) from ``make views``.

Views
-----

``make views`` writes them into ``build/flow_back/views/``: the GDS, an abstract LEF, the netlist, the extracted SPEF, the SDC and a timing model for each of the slow and fast corners. Each timing model is written in a session with only its own corner loaded and without the port driving cells, which the top level supplies. The clock reaches the block's registers about 282 ps after ``clk`` at SS and 190 ps at FF (run ``signoff_1``), so a top-level tree must allow for that insertion.

Neighbours and edges
--------------------

The block is a strip four times longer than it is tall. It abuts the host queue block on its north edge and the transport engine on its south edge, and its short west edge meets the end of the NIC's clock spine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``desc_*``, ``pld_*``; payload bits 64k to 64k+63 above staging slice k
   * - south
     - ``flit_*``, ``credit_return``, ``stall``; flit data bits 64k to 64k+63 below staging slice k
   * - west
     - ``clk``, ``rst_core_n``, ``rst_reg_n``, ``reg_phase``, ``axi_*``, ``scan_*``, ``test_mode``


Pins are on M4 (north and south) and M5 (west). Signals use M1 to M7 inside the block. M8 and M9 are left to the chip grid, apart from the block's own M8 and M9 straps that meet it.

Timing budgets
--------------

Inputs and outputs are budgeted against the mean clock arrival at the block's registers: north 500 ps, south 560 ps, AXI4-Lite 1.25 ns against ``reg_clk``. The host queue block and the transport engine must meet the rest of each 1.25 ns cycle. ``reg_phase`` lets the AXI4-Lite master align its 400 MHz clock with ``reg_clk``, whose rising edges fall on every second rising edge of ``clk``.

Resets
------

A core reset is a reset of the whole message path. You must reset the host queue block's descriptor and payload interface state and the transport engine's credit state with the same ``rst_core_n``. After the block's core reset, the host starts every pair at sequence number 0, and the transport engine counts ``INIT_CREDITS`` credits for every context. A register reset alone can be applied at any time and leaves traffic running. At power-up, hold both resets low together for at least 8 cycles of a running clock. The interface document (Interface of kirkbean_scm, section Resets) gives each reset's effect and timing.

Power
-----

The SRAMs alone dissipate about 2 W/mm2 over the block. The drop target of 3% per rail holds only if each rail's bumps stand at most 35 um apart over the block, in at least two rows across its height. The block's own drop is analysed with feeds on M9 under those bumps. In a hierarchy the drop limit is shared between the levels, since their drops add, so leave the block's share out of the chip's budget.

Test
----

Full scan in 8 chains from ``scan_in[i]`` to ``scan_out[i]``, shifting at 100 MHz with ``test_mode`` and ``scan_en`` high. Capture runs with ``test_mode`` high and ``scan_en`` low, also at 100 MHz. Clock gates pass the clock while ``scan_en`` is high.
