Scan stitching by placement
===========================

``flow/stitch.tcl`` reads the placed database and stitches every scan flop into 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. The core flops are sorted by height and shared out into 8 bands, one a chain, and each chain runs east along the upper half of its band and back west along the lower half, so both ends sit at the west edge beside the scan pins. The 67 register-domain flops (clocked from ``u_clock_reset.u_reg_clock_gate.u_icg``) open the chain whose band holds their centroid, followed by a lockup latch (``scan_lockup_3``, DLLx1 on ``reg_clk``) and that chain's core flops. The RTL ties each ``scan_out`` low, so the input of its port buffer is moved to the last flop and the tie cell is removed. Each ``scan_in`` gets a port buffer of the same cell.

The run was made on a copy of the placed database of 22:28 (9,483 flops). The chain order is written to ``build/flow_back/chains.txt``, one line a cell: chain, position, instance, cell, output pin and whether the cell inverts. Every SDFH flop has only QN, so each flop inverts and the latch does not. A shift simulation must count the inversions between ``scan_in`` and each cell. Instance names in that file are as the database spells them, with escaped brackets.

First run
---------

The first run stitched every chain, but chain 2 ended on a synchronizer's first stage::

    FLOW stitch: chain 2, 1186 cells, last u_clock_reset.u_reg_rst_core_sync.first_stage$_DFF_P_

The script swapped a first stage at the end with the cell before it, and that cell was the first stage of the other core-domain synchronizer, which sits beside it. The fix moves the nearest flop that is not a first stage to the end of the chain, and the script now stops with an error when a chain still ends on one. Run with the move disabled, the check stopped the stage::

    Error: stitch_bad.tcl, 189 stitch: chain 2 ends on synchronizer first stage u_clock_reset.u_core_rst_sync.first_stage$_DFF_P_

Result
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Cells
     - Inverting cells
     - Last cell
   * - 0, 1, 2
     - 1,186 each
     - 1,186 each
     - a core flop
   * - 3
     - 1,186
     - 1,185 (67 register flops, latch, 1,118 core flops)
     - ``u_assigner.stall_age[455]``
   * - 4 to 7
     - 1,185 each
     - 1,185 each
     - a core flop

Legalizing the 9 new cells (8 port buffers and the latch) moved cells by 0.6 um at most. The scan wiring raised the placed wire length estimate (HPWL) from 309,613 um to 332,302 um. No shift simulation was run on these chains here.

Scan enable tree
----------------

From commit d3629d6 the stage also buffers ``scan_en`` as a tree of 425 buffers in 4 levels (one root, 8 branches, 32 segments, 384 leaves of 24 enable pins) and reports it at SS. In ``signoff_3`` the stage reported a worst enable slew of 117.2 ps and a latest arrival of 494.4 ps on placement parasitics, and the final database 130.5 ps and 343.3 ps with its SPEF. The chains were then 1,067 or 1,068 cells long, with the register segment and ``scan_lockup_5`` on chain 5. ``runs/scan_enable.rst`` has the details.
