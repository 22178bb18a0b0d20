Sign-off run signoff_10
=======================

``make signoff`` ran once in a fresh clone of commit ddec48a, beside the lock, with ``build/`` a link to an empty folder under ``/var/cache``, from 06:45:44 to 10:46:14 (4 hours 0 minutes 29 seconds, GNU time on the whole make) on 15 cores with nothing else on them. Thread counts were those of ``signoff_5`` and ``signoff_8``: 8 for the block's layout and sign-off, 7 for the derivative's, side by side. It built releases 1.0 and 1.1 from RTL to GDS, then ECO 1 on both, ran the four sign-off configurations, the project's own scripts and ``make handoff`` on all four, and ended with every step passed and exit status 0. It is the one run from an empty ``build/`` that the specification's sign-off rule asks for, and release 1.2 is now signed off in one command.

Commit ddec48a holds both fixes that the earlier attempts needed: stages write their databases under a temporary name (743840f, ``runs/signoff_8.rst``) and ``make signoff`` builds ECO 1's shared steps once, ahead of the two ECO builds (17821cb, ``runs/signoff_9.rst``). Later commits change records and documents only.

Verdicts, as printed::

    SIGNOFF PASS kirkbean_scm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kirkbean_scm_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kirkbean_scm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kirkbean_scm_dense_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff_checks: failed steps: none
    28 passed, 0 failed

All four ran without ``--record``, so ``record`` compared their figures with the rows of ``runs/signoff.csv`` (20 of 20 items passed in each), and ``lock`` ran and passed in each (3 of 3 items). The ECO configurations' ``frozen`` check passed 7 of 7 items against the released databases that this run had built. ``signoff/pending`` held one row at ddec48a, under the project's own key ``release_1_2_one_run``, which no sign-off check reads; this run closes it, and the row is removed.

Steps
-----

Wall time and peak memory as ``scripts/signoff_checks.sh`` printed them (GNU time; the peak is the largest resident set of any one process of the step).

.. list-table::
   :header-rows: 1

   * - Step
     - Result, closing line
     - Wall time
     - Peak memory
   * - ``front`` (synthesis, scan swap, Python environment)
     - passed
     - 274 s
     - 0.5 GB
   * - ``build`` (block to GDS, views, IR) beside ``build_dense``
     - passed; the ECO stage passed the routed database on unchanged in every mode and corner
     - 4,495 s
     - 10.3 GB
   * - ``build_dense``
     - passed; one repair pass of the ECO stage changed the database (func at SS)
     - 6,084 s
     - 9.8 GB
   * - ``signoff`` / ``signoff_dense``
     - ``SIGNOFF PASS``, 29 passed each
     - 1,461 s / 1,544 s
     - 6.8 / 5.3 GB
   * - ``own_checks`` / ``own_checks_dense``
     - ``238 passed, 0 failed`` each
     - 100 s / 138 s
     - 1.3 / 1.2 GB
   * - ``scan_shift`` / ``scan_shift_dense``
     - ``SCAN SHIFT PASS`` each, every chain
     - 141 s / 134 s
     - 0.9 / 0.8 GB
   * - ``four_state`` / ``four_state_dense``
     - ``FOUR STATE PASS`` each
     - 43 s / 42 s
     - 0.9 / 0.8 GB
   * - ``handoff`` / ``handoff_dense``
     - ``handoff: complete`` each; LEF, Liberty and chains PASS, SDC of func, shift and capture PASS
     - 281 s / 272 s
     - 1.7 / 1.7 GB
   * - ``eco1_front`` (``make eco1-cones``: patched sources, ECO synthesis, changed cones)
     - passed
     - 228 s
     - 0.5 GB
   * - ``build_eco1`` (block ECO to GDS, views, IR) beside ``build_dense_eco1``
     - passed; patch route clean at its first attempt; one repair pass changed the database (func at FF)
     - 3,018 s
     - 9.8 GB
   * - ``build_dense_eco1``
     - passed; the patch route's first attempt stopped on DRT-1231 at ``u_interleaver.gen_flit_data[1].slice_data[46]$_DFF_P_/SI``, and ``flow/eco1.sh`` freed that pin's nets and routed clean at the second attempt, as in ``signoff_9``
     - 3,545 s
     - 8.9 GB
   * - ``eco1_except`` / ``eco1_except_dense`` (frozen exceptions current)
     - ``eco_except: PASS``: 972 removed cells and 22 new flops listed (derivative 973 and 22)
     - under 1 s
     - under 0.1 GB
   * - ``signoff_eco1`` / ``signoff_dense_eco1``
     - ``SIGNOFF PASS``, 30 passed each
     - 1,441 s / 1,509 s
     - 7.7 / 7.0 GB
   * - ``own_checks_eco1`` / ``own_checks_dense_eco1``
     - ``238 passed, 0 failed`` each
     - 100 s / 100 s
     - 1.3 / 1.2 GB
   * - ``scan_shift_eco1`` / ``scan_shift_dense_eco1``
     - ``SCAN SHIFT PASS`` each, every chain
     - 101 s / 98 s
     - 0.9 / 0.8 GB
   * - ``four_state_eco1`` / ``four_state_dense_eco1`` (patched four-state testbench)
     - ``FOUR STATE PASS`` each
     - 37 s / 28 s
     - 0.9 / 0.8 GB
   * - ``handoff_eco1`` / ``handoff_dense_eco1``
     - ``handoff: complete`` each; LEF, Liberty and chains PASS, SDC of func, shift and capture PASS
     - 203 s / 201 s
     - 1.7 / 1.7 GB

The released half took 2 hours 23 minutes to the last hand-off (06:45:44 to about 09:08), against 2 hours 0 minutes in ``signoff_8``, with the same databases. The difference is in the builds: the block's detailed route took 35.7 minutes here against 25.9 in ``signoff_8`` (the time between ``route_global.odb`` and ``route.odb``), on the same inputs and with the same result, so the host was slower, not the flow. The ECO half took 1 hour 38 minutes, against 1 hour 46 minutes in ``signoff_9``.

Databases
---------

SHA-256 of the final databases (first 8 hex digits):

.. list-table::
   :header-rows: 1

   * - Configuration
     - signoff_5 / signoff_7
     - signoff_10
   * - ``kirkbean_scm`` (release 1.0)
     - fce42cf6 (``signoff_5``)
     - fce42cf6
   * - ``kirkbean_scm_dense`` (release 1.1)
     - 5fd206b6 (``signoff_5``)
     - 5fd206b6
   * - ``kirkbean_scm_eco1`` (release 1.2)
     - e532c484 (``signoff_7``)
     - e532c484
   * - ``kirkbean_scm_dense_eco1`` (release 1.2)
     - 051ed368 (``signoff_7``)
     - 051ed368

All four are the same as those of ``signoff_5`` and ``signoff_7``, so release 1.2 (``runs/release_1_2.rst``, ``--release`` on the databases of ``signoff_7``) stands for the databases of this run and was not cut again.

Figures
-------

Read from each configuration's sign-off report and the own checks' logs of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block, signoff_5 / signoff_10
     - Derivative, signoff_5 / signoff_10
     - Block ECO, signoff_7 / signoff_10
     - Derivative ECO, signoff_7 / signoff_10
   * - setup at SS, func
     - +4.7 / +4.7 ps
     - +17.8 / +17.8 ps
     - +5.1 / +5.1 ps
     - +12.5 / +12.5 ps
   * - hold, every mode and corner (at FF)
     - +0.6 / +0.6 ps
     - +0.6 / +0.6 ps
     - +2.8 / +2.8 ps
     - +0.8 / +0.8 ps
   * - power
     - 126.28 / 126.28 mW
     - 126.18 / 126.18 mW
     - 126.37 / 126.37 mW
     - 126.28 / 126.28 mW
   * - IR drop, sign-off
     - 1.81 / 1.81%
     - 1.71 / 1.71%
     - 1.81 / 1.81%
     - 1.71 / 1.71%
   * - ``core_clk`` insertion / skew at SS (own report)
     - 283.4 / 50.9 ps, same
     - 263.0 / 36.6 ps, same
     - 283.9 / 49.4 ps, same
     - 263.0 / 36.6 ps, same
   * - ``reg_clk`` insertion at SS
     - 240.1 / 240.1 ps
     - 237.0 / 237.0 ps
     - 241.3 / 241.3 ps
     - 237.4 / 237.4 ps
   * - SLVT share, hold buffer area
     - 17.7%, 2.64%, same
     - 17.7%, 2.52%, same
     - 17.8%, 2.62%, same
     - 17.8%, 2.50%, same
   * - placed cells, cell area
     - 54,725, 7,423.5 um2, same
     - 54,598, 7,409.4 um2, same
     - 55,237, 7,471.4 um2, same
     - 55,105, 7,456.6 um2, same

The same reports give figures that no earlier run record holds for the ECO configurations:

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Derivative
     - Block ECO
     - Derivative ECO
   * - line / branch coverage of the RTL
     - 99.6% / 99.3%
     - 99.6% / 99.3%
     - 99.6% / 99.3%
     - 99.6% / 99.3%
   * - mutants caught, all / control
     - 100% / 95%
     - 100% / 95%
     - 100% / 95%
     - 100% / 95%
   * - logic cells
     - 44,554
     - 44,554
     - 44,693
     - 44,693

What is still open
------------------

- Hold at FF is met by +0.6 ps in releases 1.0 and 1.1 and by +0.8 ps in the derivative's ECO (+2.8 ps in the block's). The sign-off command's closing notes (ASAP7 at 20,000 cells and more) report hold inside a block 4 to 6 ps worse under flat timing at a top than alone, so a top that times this block flat may miss hold inside it.
- The chains are unbalanced after the ECO (block 1,067 to 1,082 flops, derivative 1,068 to 1,079).
- There are no spare cells, so any later functional change is again an ECO on every layer.
- The wall time of ``make signoff`` depends on the host: 4 hours 0 minutes here, against about 3 hours 46 minutes summed from ``signoff_8`` and ``signoff_9``.
