ECO 2 on the block
==================

ECO 2 (revision 2, the specification's section ECO 2) made on the block's ECO 1 final database (SHA-256 e532c484, rebuilt in this session by make with the same hash as ``signoff_7`` and ``signoff_10``). Sign-off run ``signoff_12`` (``make signoff SIGNOFF_PART=eco2`` at commit 8147aaf) gave::

    SIGNOFF PASS kirkbean_scm_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record was written with ``--record`` into ``runs/signoff.csv`` rather than compared, since the configuration is new.

Testbench before and after the mend
-----------------------------------

The ECO 2 testbench was run on the RTL of revision 1 (ECO 1) with only ``REVISION`` raised to 2, so that ``CONFIG`` matches, and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision 1
     - Mended
   * - ``reassignment``
     - ``idle pair 245 did not move off context 0 stalled past STALL_THRESHOLD 65535``
     - pass
   * - ``reset_phases`` (random start)
     - ``after INIT_CREDITS 5, rst_core_n falling 1 cycles ahead, released together context 0 sent 5 flits with every return held, expected INIT_CREDITS 16``
     - pass
   * - ``single_context``, ``owed_limit`` (random start)
     - ``AXI4-Lite port active during power-up``, cycle 6
     - pass
   * - ``registers``, ``resets`` (random start)
     - ``flit on context 0 without a credit returned by cycle 330`` and ``333``
     - pass
   * - the other six
     - pass
     - pass

Over 300 random start states of ``owed_limit`` (``+power_up`` and ``+verilator+seed`` from 1 to 300), revision 1 failed in 4 (two with the port open during the power-up, two with contexts holding more credits than ``INIT_CREDITS``) and the mended RTL in none. The seeds of the committed runs were taken from that sweep, so that each random-start run fails on revision 1. On the mended RTL the runs also passed from all ones (``+verilator+rand+reset+1``). The four-state run on the netlist synthesized from the mended RTL passed before layout.

What ran
--------

``make eco2-cones`` applied the four patches to ``build/eco2/src``, synthesized the patched RTL with the block's settings and compared its elaborated RTL with ECO 1's, where 46 register roots differ: 20 new ``stall_age_carry`` bits, the 20 ``ctx_expired`` bits, ``divider``, the three ``reg_start_count`` bits and ``axi_rdata`` bits 24 and 25. The cones hold 1,421 gates. ``make final views final-ir ECO=eco2`` then ran the stages below, from 18:49 to 19:43, beside the derivative's ECO on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - patch (``flow/eco_patch.tcl``)
     - 1
     - 1,421 gates and 20 flops added, 1,073 dead gates removed, 4,374 cells of ECO 1 within 1 um of a new one, 6,800 nets to route again; the stage's global-route report showed no negative slack into the new and changed registers
   * - detailed route of the patch
     - 16
     - 0 violations, in one attempt
   * - repair passes
     - 31
     - func at SS mended 4 slew and capacitance misses (10 buffers, 1 resize, 631 nets routed again); func at FF mended hold of -3.6 ps with 4 cells (176 nets); the other eight passes found nothing
   * - fill, extraction, GDS
     - 2
     -
   * - views, IR analysis
     - 4
     - own IR model 2.05% on VDD, 1.96% on VSS

Before and after
----------------

ECO 1 figures are those of ``signoff_7`` (the same database in ``signoff_10``). ECO 2 figures are those of ``signoff_12`` (``signoff_11`` gave the same verdicts on the same databases and stopped at the hand-off, ``runs/signoff_11.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - cells added, removed, resized, moved
     - 1,484, 972, 0, 0 (against 1.0)
     - 1,456, 1,073, 0, 0 (against ECO 1)
   * - nets routed again
     - 6,237
     - 6,980
   * - setup slack at SS, func / shift and capture
     - +5.1 / +940.8 ps
     - +4.7 / +941.3 ps
   * - hold slack at FF / SS, every mode
     - +2.8 / +20.6 ps
     - +2.5 / +20.5 ps
   * - setup slack at FF, func
     - +349.8 ps
     - +349.5 ps
   * - placed cells, cell area
     - 55,237, 7,471.4 um2
     - 55,620, 7,508.8 um2
   * - utilization
     - 58.4%
     - 58.6%
   * - wire length
     - 383,670 um
     - 404,602 um
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - power
     - 126.4 mW
     - 126.4 mW
   * - IR drop, sign-off / own model
     - 1.81% / 2.05%
     - 1.81% / 2.05%
   * - ``core_clk`` insertion and skew at SS, own clock report
     - 283.9 ps, 49.4 ps
     - 285.5 ps, 50.8 ps
   * - ``reg_clk`` insertion at SS
     - 241.3 ps
     - 243.0 ps
   * - widest SRAM clock pin span
     - 72.9 ps
     - 72.9 ps
   * - SLVT share, hold buffers
     - 17.8%, 2.62%
     - 18.0%, 2.61%
   * - scan flops per chain
     - 1,067 to 1,082
     - 1,067 to 1,088
   * - line / branch coverage, mutants all / control
     - 99.6% / 99.3%, 100% / 95%
     - 100% / 100%, 100% / 95%
   * - scan shift, four-state
     - pass, pass
     - pass, pass

Noticed and left as they are
----------------------------

- The 20 new flops went to chains 4, 5 and 6 (nearest-chain stitching), so the longest chain grew from 1,082 to 1,088 flops and test time by about 0.6% over ECO 1.
- ``stall_age_carry[19]`` is clocked from a leaf whose driver is 15.0 um away; the others are within 9 um. The clock checks pass with it.
- The final stage's own two-corner report shows hold at FF of -21.0 ps, as in ECO 1 (see ``runs/eco1_block.rst``); sign-off, one corner a session, gives +2.5 ps.
- The global-route figure of the patch stage (+174.6 ps at SS) is far above the routed +4.7 ps, because that session times the patch with estimated parasitics. It was used only to see that the new cones had room, not as a figure of the result.
- The own clock report gives ``core_clk`` insertion at FF of 199.2 ps, against 191.5 ps in ECO 1, and 285.5 ps against 283.9 ps at SS. The ECO added no clock buffer, and the latest arrival was not traced to a flop.
