Sign-off run signoff_9
======================

``make signoff SIGNOFF_PART=eco`` ran once at commit 17821cb, in the clone and build of ``signoff_8`` (``runs/signoff_8.rst``), from 04:03:18 to 05:49:22 on 15 cores with nothing else on them. It is the ECO half of ``make signoff``: it started from the released databases that ``signoff_8`` had built from an empty ``build/`` and signed off, and built, signed off, checked and handed off ECO 1 on both with no hand step. The clone was moved from 743840f to 17821cb between the two runs; 17821cb changes only ``scripts/signoff_checks.sh`` (the ``eco1_front`` step), a comment in ``flow/eco1.mk`` and the README, none of them an input of a released stage, and the released stages' make reran nothing.

Release 1.2 is therefore signed off in two runs of ``make``, not in the one from an empty ``build/`` that the specification's sign-off rule asks for. That one run is the open item.

Verdicts, as printed::

    SIGNOFF PASS kirkbean_scm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kirkbean_scm_dense_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff_checks: failed steps: none
    15 passed, 0 failed

Both ran without ``--record``, so ``record`` compared their figures with the rows that ``signoff_7`` wrote into ``runs/signoff.csv``, and passed. Together with ``signoff_8``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Run, commit
   * - ``kirkbean_scm`` (1.0)
     - ``SIGNOFF PASS kirkbean_scm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - ``signoff_8``, 743840f, from an empty ``build/``
   * - ``kirkbean_scm_dense`` (1.1)
     - ``SIGNOFF PASS kirkbean_scm_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - ``signoff_8``, 743840f, from an empty ``build/``
   * - ``kirkbean_scm_eco1`` (1.2)
     - ``SIGNOFF PASS kirkbean_scm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - ``signoff_9``, 17821cb, on ``signoff_8``'s released databases
   * - ``kirkbean_scm_dense_eco1`` (1.2)
     - ``SIGNOFF PASS kirkbean_scm_dense_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - ``signoff_9``, 17821cb, on ``signoff_8``'s released databases

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result, closing line
     - Wall time
     - Peak memory
   * - ``eco1_front`` (``make eco1-cones``: patched sources, ECO synthesis, changed cones)
     - passed
     - 230 s
     - 0.5 GB
   * - ``build_eco1`` (block ECO to GDS, views, IR) beside ``build_dense_eco1``
     - passed; detailed route clean in its first attempt; one repair pass changed the database (func at FF, 4 cells)
     - 3,709 s
     - 9.3 GB
   * - ``build_dense_eco1``
     - passed; the patch route's first attempt stopped on DRT-1231 at ``u_interleaver.gen_flit_data[1].slice_data[46]$_DFF_P_/SI``, and ``flow/eco1.sh`` freed that pin's nets and routed clean at the second attempt, as ``signoff_8`` had begun to
     - 4,193 s
     - 8.6 GB
   * - ``eco1_except`` / ``eco1_except_dense`` (frozen exceptions current)
     - passed
     - under 1 s
     - under 0.1 GB
   * - ``signoff_eco1`` / ``signoff_dense_eco1``
     - ``SIGNOFF PASS``, 30 passed each
     - 1,343 s / 1,348 s
     - 7.7 / 6.9 GB
   * - ``own_checks_eco1`` / ``own_checks_dense_eco1``
     - ``238 passed, 0 failed`` each
     - 97 s / 95 s
     - 1.3 / 1.2 GB
   * - ``scan_shift_eco1`` / ``scan_shift_dense_eco1``
     - ``SCAN SHIFT PASS`` each, every chain
     - 103 s / 83 s
     - 0.9 / 0.8 GB
   * - ``four_state_eco1`` / ``four_state_dense_eco1`` (patched four-state testbench)
     - ``FOUR STATE PASS`` each
     - 29 s / 34 s
     - 0.9 / 0.8 GB
   * - ``handoff_eco1`` / ``handoff_dense_eco1``
     - ``handoff: complete`` each (LEF, Liberty, SDC per mode and chains: PASS)
     - 260 s / 256 s
     - 1.7 / 1.7 GB

Databases
---------

SHA-256 of the final databases (first 8 hex digits):

.. list-table::
   :header-rows: 1

   * - Configuration
     - signoff_5 / signoff_7
     - signoff_8 / signoff_9
   * - ``kirkbean_scm``
     - fce42cf6 (``signoff_5``)
     - fce42cf6 (``signoff_8``)
   * - ``kirkbean_scm_dense``
     - 5fd206b6 (``signoff_5``)
     - 5fd206b6 (``signoff_8``)
   * - ``kirkbean_scm_eco1``
     - e532c484 (``signoff_7``)
     - e532c484 (``signoff_9``)
   * - ``kirkbean_scm_dense_eco1``
     - 051ed368 (``signoff_7``)
     - 051ed368 (``signoff_9``)

All four are the same. The derivative's ECO in ``signoff_7`` had been routed again by hand at its second attempt with the pin that the first attempt named; the script's own retry here gave the same database, so that hand step changed nothing, and release 1.2 (``runs/release_1_2.rst``, ``--release`` on the databases of ``signoff_7``) was not cut again. The cones (``build/eco1/cones.json``) are the same as in ``signoff_7``; the patched netlist differs only in the source paths that Yosys writes into its ``src`` attributes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Block ECO, signoff_7
     - Block ECO, signoff_9
     - Derivative ECO, signoff_7
     - Derivative ECO, signoff_9
   * - setup at SS, func
     - +5.1 ps
     - +5.1 ps
     - +12.5 ps
     - +12.5 ps
   * - hold, every mode and corner (at FF)
     - +2.8 ps
     - +2.8 ps
     - +0.8 ps
     - +0.8 ps
   * - power
     - 126.37 mW
     - 126.37 mW
     - 126.28 mW
     - 126.28 mW
   * - IR drop, sign-off
     - 1.81%
     - 1.81%
     - 1.71%
     - 1.71%
   * - ``core_clk`` insertion / skew at SS (own report)
     - 283.9 / 49.4 ps
     - 283.9 / 49.4 ps
     - 263.0 / 36.6 ps
     - 263.0 / 36.6 ps
   * - ``reg_clk`` insertion at SS
     - 241.3 ps
     - 241.3 ps
     - 237.4 ps
     - 237.4 ps
   * - SLVT share, hold buffer area
     - 17.8%, 2.62%
     - 17.8%, 2.62%
     - 17.8%, 2.50%
     - 17.8%, 2.50%
   * - placed cells, cell area
     - 55,237, 7,471.4 um2
     - 55,237, 7,471.4 um2
     - 55,105, 7,456.6 um2
     - 55,105, 7,456.6 um2

Against the releases (``signoff_5``, equal in ``signoff_8``): the block ECO gains 0.4 ps of setup and 2.2 ps of hold and 47.9 um2 of cell area; the derivative's ECO loses 5.3 ps of setup, gains 0.2 ps of hold and 47.2 um2 (``runs/eco1_block.rst``, ``runs/eco1_dense.rst``).

What is still open
------------------

- One ``make signoff`` from an empty ``build/`` that passes with all four configurations. ``signoff_8`` was that run and failed at the ECO synthesis race; the fix (17821cb) is exercised here only in its ECO half. The next such run starts from a clean clone of a commit after 17821cb. The item stands in ``signoff/pending`` as ``release_1_2_one_run``, a key of the project's own. With that row in place, ``signoff run signoff/kirkbean_scm_eco1.toml -j 4`` on this run's block ECO database at commit 19e9d6d still gave ``SIGNOFF PASS kirkbean_scm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, so the row does not change a verdict.
- The wall time of a whole run from an empty ``build/`` is the sum of the two: about 2 hours 0 minutes to the released hand-offs (``signoff_8``, 01:07:38 to about 03:07) and 1 hour 46 minutes for the ECO half, about 3 hours 46 minutes on 15 cores.
