Sign-off run signoff_7
======================

The ECO steps of ``make signoff`` (``scripts/signoff_checks.sh`` with ``PART=eco``, run step by step with the same commands) at commit 011a9ad, in the working build after ``signoff_6``, from 23:22 to 00:30 on 15 cores. The released databases and their sign-off came from ``signoff_6`` unchanged. The ECO databases were rebuilt with the port-buffer fix of 011a9ad (``runs/eco1_block.rst``, ``runs/eco1_dense.rst``). Verdicts::

    SIGNOFF PASS kirkbean_scm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kirkbean_scm_dense_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs used ``--record``, so their figures went into ``runs/signoff.csv`` and were not compared (``record`` N/A).

.. list-table::
   :header-rows: 1

   * - Step
     - Block ECO
     - Derivative ECO
   * - frozen exceptions current (``scripts/eco_except.py --check``)
     - pass
     - pass
   * - sign-off
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed
   * - own checks
     - 238 passed, 0 failed (after the floorplan check's fix, e76d1db)
     - 238 passed, 0 failed
   * - scan shift, every chain
     - pass
     - pass
   * - four-state simulation, patched four-state testbench
     - pass
     - pass
   * - hand-off
     - rerun after the chain report's fix (below)
     - rerun after the chain report's fix (below)

The first own-check run on the block's ECO stopped with a NameError in the floorplan check's new chain allowance and was run again after the fix. The first hand-off of each ECO failed on the chain report, which still held the chains to one cell of each other; ``scripts/handoff_chains.py`` now takes the same allowance as the other chain checks (one plus the flops the ECO added), and both hand-offs were run again.
