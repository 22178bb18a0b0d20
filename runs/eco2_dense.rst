ECO 2 on the dense derivative
=============================

ECO 2 made on the derivative's ECO 1 final database (SHA-256 051ed368, rebuilt in this session by make with the same hash as ``signoff_7`` and ``signoff_10``), with the patched netlist that the block's ECO 2 used. Sign-off run ``signoff_12`` gave::

    SIGNOFF PASS kirkbean_scm_dense_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record was written with ``--record`` into ``runs/signoff.csv``. The testbench results before and after the mend are those of ``runs/eco2_block.rst``, since both layouts take the same netlist.

What ran
--------

``make final views final-ir VARIANT=dense ECO=eco2`` ran on 8 threads beside the block's ECO, from 18:49 to 19:55:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - patch (``flow/eco_patch.tcl``)
     - 1
     - 1,421 gates and 20 flops added, 1,076 dead gates removed, 5,658 cells of ECO 1 within 1 um of a new one, 8,245 nets to route again
   * - detailed route of the patch
     - 19
     - 0 violations, in one attempt
   * - repair passes
     - 41
     - func at SS mended 3 slew and capacitance misses (631 nets); its routing stopped once on DRT-1231 at ``u_lists.next_pair[1105]/SE`` and passed with that pin's nets freed; func at FF mended hold of -4.3 ps with 8 cells (429 nets); the other eight passes found nothing
   * - fill, extraction, GDS
     - 2
     -
   * - views, IR analysis
     - 4
     - own IR model 2.21% on VDD, 2.07% on VSS

Before and after
----------------

ECO 1 figures are those of ``signoff_7``. ECO 2 figures are those of ``signoff_12``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - cells added, removed, resized, moved
     - 1,480, 973, 0, 0 (against 1.1)
     - 1,453, 1,076, 0, 0 (against ECO 1)
   * - nets routed again
     - 6,915
     - 8,211
   * - setup slack at SS, func / shift and capture
     - +12.5 / +946.8 ps
     - +0.8 / +945.2 ps
   * - hold slack at FF / SS, every mode
     - +0.8 / +17.9 ps
     - +1.5 / +18.5 ps
   * - setup slack at FF, func
     - +374.8 ps
     - +374.6 ps
   * - placed cells
     - 55,105
     - 55,482
   * - utilization
     - 69.0%
     - 69.3%
   * - wire length
     - 369,144 um
     - 396,558 um
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - power
     - 126.3 mW
     - 126.4 mW
   * - IR drop, sign-off / own model
     - 1.71% / 2.20%
     - 1.71% / 2.21%
   * - ``core_clk`` insertion and skew at SS, own clock report
     - 263.0 ps, 36.6 ps
     - 268.0 ps, 41.0 ps
   * - ``reg_clk`` insertion at SS
     - 237.4 ps
     - 239.8 ps
   * - widest SRAM clock pin span
     - 76.7 ps
     - 76.7 ps
   * - SLVT share, hold buffers
     - 17.8%, 2.50%
     - 18.0%, 2.49%
   * - scan flops per chain
     - 1,068 to 1,079
     - 1,068 to 1,084
   * - scan shift, four-state
     - pass, pass
     - pass, pass

Noticed and left as they are
----------------------------

- Setup at SS in func fell from +12.5 ps to +0.8 ps. The worst paths run from token bank 0's read data (``u_order.u_bank0.u_macro/rd_out[25]``) through the token decision to ``u_order.dec_token[122]`` and its neighbours, released logic with no ECO 2 cell on it, and the SRAM's delay on them comes from its typical-only view. The ECO routed 8,211 nets again, more than in the block, but which rerouted or repaired net took the 11.7 ps was not found. The path meets timing, and a later change near the order unit may need repair there.
- ``core_clk`` insertion rose by 5.0 ps and skew by 4.4 ps at SS, both well inside their limits. The ECO did not add or move a clock buffer, and the cause was not looked into.
- The 20 new flops went to chains 4, 5, 6 and 7, so the longest chain grew from 1,079 to 1,084 flops.
