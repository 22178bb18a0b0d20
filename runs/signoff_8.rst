Sign-off run signoff_8
======================

``make signoff`` ran once in a fresh clone of commit 743840f, beside the lock, with ``build/`` a link to an empty folder under ``/var/cache``, from 01:07:38 to 04:03 on 15 cores with nothing else on them until the block's ECO build had failed; from about 03:40 to 04:01 a CI dry run of commit 17821cb (nice 10, 4 and 3 sign-off jobs) shared the cores with the derivative's ECO route. It was to build releases 1.0 and 1.1, then ECO 1 on both, and sign off all four configurations in one command. It built and signed off both releases, then **failed** at the block's ECO build, and was stopped during the derivative's ECO route once it could no longer pass. Release 1.2 therefore has no single passing ``make signoff`` yet; ``runs/signoff_9.rst`` gives the ECO steps run again after the fix.

Commit 743840f holds the Part 1 change: every stage writes its database under a temporary name and renames it when it has finished (``write_db_complete`` in ``flow/settings.tcl``; ``final.tcl`` renames ``6_final.odb`` after the GDS, ``views.tcl`` its timing model after the session's last view, ``eco.sh`` and ``eco1.sh`` rename their copies), and ``scripts/signoff_checks.sh`` records each step's wall time and peak memory with GNU time. Thread counts were those of ``signoff_5``: 8 for the block's layout and sign-off, 7 for the derivative's, side by side.

Steps
-----

Wall time and peak memory as ``scripts/signoff_checks.sh`` printed them (GNU time; the peak is the largest resident set of any one process of the step).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
     - Peak memory
   * - ``front`` (synthesis, scan swap, Python environment)
     - passed
     - 185 s
     - 0.5 GB
   * - ``build`` (block to GDS, views, IR) beside ``build_dense``
     - passed
     - 3,396 s
     - 10.5 GB
   * - ``build_dense``
     - passed
     - 4,779 s
     - 10.1 GB
   * - ``signoff`` (block) beside ``signoff_dense``
     - passed: ``SIGNOFF PASS kirkbean_scm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 1,501 s
     - 6.9 GB
   * - ``signoff_dense``
     - passed: ``SIGNOFF PASS kirkbean_scm_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 1,514 s
     - 5.2 GB
   * - ``own_checks`` / ``own_checks_dense``
     - ``238 passed, 0 failed`` each
     - 137 s / 144 s
     - 1.3 / 1.2 GB
   * - ``scan_shift`` / ``scan_shift_dense``
     - ``SCAN SHIFT PASS`` each
     - 127 s / 122 s
     - 0.9 / 0.8 GB
   * - ``four_state`` / ``four_state_dense``
     - ``FOUR STATE PASS`` each
     - 41 s / 37 s
     - 0.9 / 0.8 GB
   * - ``handoff`` / ``handoff_dense``
     - ``handoff: complete`` each (LEF, Liberty, SDC per mode, chains: PASS)
     - 278 s / 266 s
     - 1.7 / 1.7 GB
   * - ``build_eco1`` (block ECO) beside ``build_dense_eco1``
     - **failed** in the ECO synthesis: ``mv: cannot stat '.../build/eco1/orfs/logs/asap7/kirkbean_scm/base/1_synth.tmp.log'``
     - 239 s
     - 0.5 GB
   * - ``build_dense_eco1``
     - stopped at 04:03, 56 minutes in, during the patch route's second attempt (the first stopped on DRT-1231 at ``u_interleaver.gen_flit_data[1].slice_data[46]$_DFF_P_/SI``, and ``flow/eco1.sh`` freed its nets and routed again with no hand step)
     - about 3,350 s
     - not measured (stopped)

Both sign-off runs compared their figures with ``runs/signoff.csv`` (``record``: 20 of 20 items passed each), and ``lock`` ran and passed (the clone stood beside the lock).

The cause
---------

The block's and the derivative's ECO builds ran side by side, and each make found the shared ECO steps out of date: both copied and patched ``build/eco1/src``, and both ran ORFS synthesis in the one folder ``build/eco1/orfs``. The derivative's ``clean_synth`` removed the log that the block's synthesis was about to rename, so the block's synthesis stopped, and its failure handler removed the synthesized netlist that the derivative's make had just written (the derivative had already copied it to ``build/eco1/synth.v`` and went on). The released builds never met this, because ``make signoff`` builds their shared front (``make front``) in a step of its own first; the ECO's shared steps had no such step, and ``signoff_7``, which ran them one at a time, did not meet it either.

Fix (commit 17821cb): ``scripts/signoff_checks.sh`` runs ``make eco1-cones`` (patched sources, ECO synthesis, changed cones) as a step of its own ahead of the two ECO builds. ``flow/eco1.mk`` and the README say to do the same when building both ECOs by hand.

Stopping the run
----------------

The whole process group of the run was sent SIGTERM at 04:03 after copying its step logs aside. The derivative's ECO folder then held no ``route.odb`` and no ``patch.odb``, only the stage's own intermediate files (``patch.odb.unrouted``, ``patch.odb.pins``), so nothing was left that a later make would take as finished; ``signoff_9`` reran that stage from its start.

Databases and figures
---------------------

SHA-256 of the final databases (first 8 hex digits):

.. list-table::
   :header-rows: 1

   * - Configuration
     - signoff_5 / signoff_7
     - signoff_8
   * - ``kirkbean_scm`` (release 1.0)
     - fce42cf6
     - fce42cf6
   * - ``kirkbean_scm_dense`` (release 1.1)
     - 5fd206b6
     - 5fd206b6
   * - ``kirkbean_scm_eco1``
     - e532c484 (``signoff_7``)
     - not built (failed)
   * - ``kirkbean_scm_dense_eco1``
     - 051ed368 (``signoff_7``)
     - not built (stopped)

The intermediate databases compared along the way were the same too (``placed.odb``, ``stitch.odb``, ``cts.odb``, ``route.odb`` and ``eco.odb`` of the block; ``placed.odb``, ``stitch.odb`` and ``cts.odb`` of the derivative), so writing under a temporary name changed no database. The released figures equal those of ``signoff_5``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Block, signoff_5
     - Block, signoff_8
     - Derivative, signoff_5
     - Derivative, signoff_8
   * - setup at SS, func
     - +4.7 ps
     - +4.7 ps
     - +17.8 ps
     - +17.8 ps
   * - hold, every mode and corner
     - +0.6 ps
     - +0.6 ps
     - +0.6 ps
     - +0.6 ps
   * - power
     - 126.28 mW
     - 126.28 mW
     - 126.18 mW
     - 126.18 mW
   * - IR drop, sign-off
     - 1.81%
     - 1.81%
     - 1.71%
     - 1.71%
   * - ``core_clk`` insertion / skew at SS (own report)
     - 283.4 / 50.9 ps
     - 283.4 / 50.9 ps
     - 263.0 / 36.6 ps
     - 263.0 / 36.6 ps
   * - ``reg_clk`` insertion at SS
     - 240.1 ps
     - 240.1 ps
     - 237.0 ps
     - 237.0 ps
   * - SLVT share, hold buffer area
     - 17.7%, 2.64%
     - 17.7%, 2.64%
     - 17.7%, 2.52%
     - 17.7%, 2.52%
   * - placed cells, cell area
     - 54,725, 7,423.5 um2
     - 54,725, 7,423.5 um2
     - 54,598, 7,409.4 um2
     - 54,598, 7,409.4 um2
