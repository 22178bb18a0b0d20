Sign-off run signoff_12
=======================

``make signoff SIGNOFF_PART=eco2 ECO_SIGNOFF_FLAGS=--record DENSE_ECO_SIGNOFF_FLAGS=--record`` ran at commit 8147aaf from 20:34 to 21:02 (27 minutes 51 seconds, GNU time on the whole make) on 15 cores, with 8 threads for the block's sign-off and 7 for the derivative's, side by side. It repeated ``signoff_11`` (``runs/signoff_11.rst``) after the hand-off IR map was fixed.

Its ``build/`` was filled from empty in the same session on a new machine by make alone: the front, releases 1.0 and 1.1, ECO 1 on both and ECO 2 on both (``runs/eco2_block.rst``, ``runs/eco2_dense.rst``). The released and ECO 1 databases came out with the SHA-256 that ``signoff_10`` signed off (fce42cf6, 5fd206b6, e532c484, 051ed368), so ECO 1 built with the new ``flow/eco_patch.tcl`` gives the same database as with ``flow/eco1.tcl``. The ECO 2 databases are 4a88ff16 and 73773eed, as in ``signoff_11``. The build steps of this run reran nothing.

Verdicts, as printed::

    SIGNOFF PASS kirkbean_scm_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kirkbean_scm_dense_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff_checks: failed steps: none
    15 passed, 0 failed

Both configurations are new, so the record was written into ``runs/signoff.csv`` with ``--record`` rather than compared. ``lock`` passed in each (3 of 3 items), and ``frozen`` passed 7 of 7 items against the ECO 1 databases.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
     - Peak memory
   * - ``eco2_front`` (``make eco2-cones``)
     - passed, up to date
     - 1 s
     - 0.0 GB
   * - ``build_eco2``, ``build_dense_eco2``
     - passed, up to date
     - 5 s, 5 s
     - 0.0 GB
   * - ``eco2_except``, ``eco2_except_dense``
     - passed: 1,073 and 1,076 removed cells and 20 new flops listed
     - 0 s
     - 0.0 GB
   * - ``signoff_eco2``, ``signoff_dense_eco2``
     - ``SIGNOFF PASS``
     - 875 s, 1,133 s
     - 8.3 GB, 7.2 GB
   * - ``own_checks_eco2``, ``own_checks_dense_eco2``
     - passed, chains allowed to differ by 43 (the flops of ECO 1 and ECO 2)
     - 83 s, 72 s
     - 1.3 GB, 1.2 GB
   * - ``scan_shift_eco2``, ``scan_shift_dense_eco2``
     - passed
     - 106 s, 98 s
     - 0.9 GB, 0.8 GB
   * - ``four_state_eco2``, ``four_state_dense_eco2``
     - passed
     - 29 s, 28 s
     - 0.9 GB, 0.8 GB
   * - ``handoff_eco2``, ``handoff_dense_eco2``
     - passed
     - 240 s, 224 s
     - 1.8 GB, 1.7 GB

Not run
-------

The sign-off of releases 1.0 and 1.1 and of ECO 1 was not run again. Their databases equal those of ``signoff_10``, which signed them off. No single ``make signoff`` from an empty ``build/`` has covered all six configurations.

Recovery of the AXI4-Lite port after overlapping resets
-------------------------------------------------------

The interface document now gives the port's recovery after both resets have been low together as the 7th ``reg_clk`` edge after ``rst_reg_n`` rises. A probe outside the project's testbench measured it: a copy of the ECO 2 testbench with a test of its own, not committed, and with the bench master's released deadline checks switched off, since they fail on some of these cases. ``rst_reg_n`` was low for 8 cycles with ``rst_core_n`` falling in its last 1 to 8 cycles, and in the mirrored order, with 0 to 101 cycles between the releases, over 4 seeds. In the 499 cases with a read waiting when ``rst_reg_n`` rose, the read was accepted at the 4th to 7th ``reg_clk`` edge after the rise, on revision 1 and on revision 2 alike.
