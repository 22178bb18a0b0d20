First whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on the final database of commit 0dc4a1f (RTL of 170d09d, SLVT clock tree, ECO stage, 20 contexts). It rebuilt nothing, since the stages were current, ran ``signoff run signoff/kirkbean_scm.toml`` on 8 jobs in 18 minutes, and then the project's own checks. The verdict::

    SIGNOFF FAIL kirkbean_scm (not signed off): 14 passed; failed: size, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every check in the failed list failed on one item only, ``pending/*``, because its row in ``signoff/pending`` still said that it had not run (``nothing fails under the pending row ... remove the row``). Those rows are removed. What is left open are these items::

    fail hold/shift/FF: -0.004333 ns (at least 0), axi_awvalid to u_regfile.write_ready$_SDFF_PP0_/D; 2 of 18121 endpoints miss, by 0.00511 ns in all
    fail hold/capture/FF: -0.004333 ns (at least 0), axi_awvalid to u_regfile.write_ready$_SDFF_PP0_/D; 2 of 18121 endpoints miss, by 0.00511 ns in all
    fail slew/func/SS: 8574 pins over; worst u_segments.next_seg[539]$_DFFE_PP_/SE 392.5 ns (at most 0.32), ...

The slew item fails the same way in every mode and corner. ``scan_en`` drives all 8,542 scan-flop enables and the clock gates' test enables as one net from its port buffer. The flow's placement never repaired that net, and the later stages only repair timing, which the functional case analysis on ``scan_en`` hides. The two hold misses are AXI4-Lite inputs into the register domain in the test modes, where the register flops are clocked through the clock gate's test enable and the port budget counts from the core flops' mean arrival. The flow repairs hold in the functional mode only, where these paths pass with 2.1 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func
     - +10.2 ps
     - +232.0 ps
     - +352.6 ps
   * - Hold slack, func
     - +21.0 ps
     - +9.9 ps
     - +2.1 ps
   * - Setup slack, shift and capture
     - +943.6 ps
     - +1,014.3 ps
     - +1,051.5 ps
   * - Hold slack, shift and capture
     - +11.8 ps
     - +3.8 ps
     - -4.3 ps

Other figures from the same run: clock latency 231.7 ps and skew 48.9 ps (sign-off's own measure, at SS), port skew 30.1 ps, clock slew 17.4 ps, power 126.2 mW of which 99.1 mW is the SRAMs' estimate, static IR drop 1.81% (12.7 mV), 355,279 um of signal wire, 0 router violations, 0 DRC violations beyond the stock block's markers, LVS clean, 54,181 placed cells, utilization 57.9%, gate-level simulation 22 of 22 runs, equivalence and the RTL match proved.

The project's own checks
------------------------

On the same database (``scripts/own_checks.sh``, ``scripts/scan_shift.sh``, ``scripts/four_state.sh``), after two repairs to the scripts: the cell models had no SLVT clock gate, and the floorplan check's dump asked a routed wire for a method that it lacks. Both had failed in the ``make signoff`` run itself and were run again by hand.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion, latest flop or SRAM pin
     - 281.6 ps
     - 189.8 ps
     - 350 ps
   * - ``core_clk`` skew across 8,475 flops
     - 52.2 ps
     - 35.8 ps
     - 80 ps
   * - ``reg_clk`` insertion
     - 243.0 ps
     - 163.5 ps
     - 420 ps
   * - SLVT share of 54,181 standard cells
     - 17.9%
     -
     - 35%
   * - Hold buffers, 2,656 of them
     - 2.57% of cell area
     -
     - under 10%

238 items passed and none failed, including every SRAM clock pin within 80 ps of its launching and capturing flops, 8 chains of 1,067 or 1,068 cells traced from ``scan_in`` to ``scan_out``, the outline equal to the placed one, and signal wires on M1 to M7 only. The scan shift simulation pushed 1,196 bits through all 8 chains without a mismatch (68 s), and the four-state simulation saw no unknown on any control output in 600 cycles after reset (16 s). The IR map of the final database is ``runs/ir_final.png`` (2.06% on VDD, 1.96% on VSS with the bump model of the specification, against sign-off's 1.81%).

Each of these scripts was also run in its ``--self-test`` mode on the same final database, which builds a bad copy for every check and expects it to fail: ``own_checks.sh --self-test`` gave 8 passed, 0 failed (SLVT share, hold-buffer area, a late SRAM clock pin, a delay cell in a leaf clock net, a cut scan input, a missing lockup latch, a widened die, a missing database), ``scan_shift.sh --self-test`` caught a scan input moved two places up chain 2 in both the chain trace and the simulation, and ``four_state.sh --self-test`` caught ``reg_phase`` unknown after its flop lost its input.
