RTL freeze and outline
======================

The RTL is frozen at commit 170d09d, the last commit that changed ``rtl/``, with ``NUM_CTX`` at 20. Later runs changed only the flow, the constraints, the testbench and the documents. After the freeze an RTL change needs a reason from a report, a review or a failing test.

The floorplan stage sizes the core from the cell area after the scan flop swap plus the macro area, at the starting utilization of 54%, with an aspect ratio of 4 and a margin of 2.16 um. Its report line for the frozen RTL (``make place``, run ``place_rtl_48586``, rebuilt byte for byte on 2026-12-25)::

    FLOW floorplan: cells 6721 um2, macros 4494 um2, core 295.87 x 70.20 um, die 300.19 x 74.52 um, utilization 54.0%

The outline read back from ``build/flow/placed.odb``:

.. list-table::
   :header-rows: 1

   * - Outline
     - Lower left
     - Upper right
     - Width by height
     - Area
   * - Die
     - (0, 0)
     - (300.186, 74.520)
     - 300.186 by 74.520 um
     - 22,369.9 um2
   * - Core
     - (2.160, 2.160)
     - (298.026, 72.360)
     - 295.866 by 70.200 um
     - 20,769.8 um2

The outline is not in the locked limits yet. ``scripts/check_floorplan.py`` holds the placed and the final database to it.
