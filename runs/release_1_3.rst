Release 1.3
===========

Release 1.3 is ECO 2 (revision 2) on both layouts: ``kirkbean_scm_eco2`` on the block and ``kirkbean_scm_dense_eco2`` on the dense derivative, each made on its release 1.2 database. After both resets together or a power-up every context holds ``INIT_CREDITS`` credits, the AXI4-Lite port is closed while ``reg_clk`` is held, a pair moves at ``STALL_THRESHOLD`` 0xFFFF, and ``CONFIG`` 31:24 reads 2, as the interface document gives under Resets and Revisions. Releases 1.0 to 1.2 stay as they were: make rebuilds them unchanged, and ECO 2 starts from the ECO 1 databases.

Each database is the one that ``signoff_12`` signed off (SHA-256 4a88ff16 and 73773eed), built by make in the same session at the content of commit 70854d8 for the stage scripts and b20d738 for the configurations (``runs/eco2_block.rst``, ``runs/eco2_dense.rst``). The release runs used the configurations of commit 8147aaf and the record that ``signoff_12`` wrote, each with an output folder of its own, on the same databases:

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``signoff run signoff/kirkbean_scm_eco2.toml --release``
     - ``SIGNOFF PASS kirkbean_scm_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/kirkbean_scm_dense_eco2.toml --release``
     - ``SIGNOFF PASS kirkbean_scm_dense_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``

In both, ``record`` passed 20 of 20 items, comparing the figures with those that ``signoff_12`` recorded in ``runs/signoff.csv``, and nothing was open (``signoff/pending`` is empty).

The hand-off views of both were written by ``make handoff ECO=eco2`` and ``make handoff VARIANT=dense ECO=eco2`` in ``signoff_12`` (label ``make signoff at commit 8147aaf``) into ``build/eco2/handoff/`` and ``build/dense/eco2/handoff/``, with every check passed: abstract, timing models, the constraints of each mode read back, timing in every mode at SS and FF, the scan chains traced through the netlist (with the allowance of 43 for the flops of both ECOs) and the IR maps. The abstract that the flow writes (``views/kirkbean_scm.lef``) is the same, byte for byte, as that of releases 1.0 and 1.1 rebuilt in the same session, for each layout. Excerpts are in ``runs/handoff_eco2_*.txt`` and ``runs/handoff_dense_eco2_*.txt``, and the layout pictures in ``runs/final_eco2.png`` and ``runs/final_dense_eco2.png``. ``doc/integration.rst`` (section ECO 2) says which views differ and how a block of an earlier revision avoids the faults.

``make handoff-self-test`` gave 6 passed, 0 failed on the views of each ECO 2 database.
