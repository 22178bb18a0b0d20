Release 1.1
===========

Release 1.1 adds the dense derivative ``kirkbean_scm_dense`` beside the unchanged block of release 1.0. It is the derivative's final database that ``make signoff`` built from an empty ``build/`` at commit ab464f7 (run ``signoff_5``), with the same frozen RTL (170d09d), netlist and testbench as the block, in an outline of 274.860 by 69.120 um (18,998.3 um2, goal 19,000 um2). Later commits add records and documents only.

The clean run
-------------

The command, in a fresh clone of ab464f7 beside the lock, whose ``build/`` was an empty folder::

    make signoff

It built the shared netlist, the block (8 threads) and the derivative (7 threads) side by side, and ran both sign-off runs, the project's own scripts on both and the hand-off of both. Its verdict lines:

::

    SIGNOFF PASS kirkbean_scm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kirkbean_scm_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both include ``lock`` and ``record``: the clone sat beside the lock, and both sets of figures lay within 2% of ``runs/signoff.csv``, where ``signoff_4`` had recorded the derivative's. The block's figures equal those of release 1.0.

Own scripts on both
-------------------

``make signoff`` ran 13 steps and printed ``signoff_checks: failed steps: none`` and ``13 passed, 0 failed``:

.. list-table::
   :header-rows: 1

   * - Step
     - Block
     - Derivative
   * - build (placement to GDS, views, IR)
     - passed
     - passed
   * - sign-off
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed
   * - own checks (clock report, SLVT share, hold buffers, floorplan, chains, outline)
     - 238 passed, 0 failed
     - 238 passed, 0 failed
   * - scan shift through every chain
     - ``SCAN SHIFT PASS``
     - ``SCAN SHIFT PASS``
   * - four-state simulation
     - ``FOUR STATE PASS``
     - ``FOUR STATE PASS``
   * - hand-off
     - passed
     - passed

The shared step built the netlist and the Python environment. The derivative's own clock report gives ``core_clk`` 263.0 ps at SS and 177.9 ps at FF with 36.6 ps and 25.1 ps of skew, ``reg_clk`` 237.0 ps at SS, and every SRAM clock pin within the 80 ps window. Its cell report gives 17.7% SLVT cells and 2.52% hold buffers (2,618). Its IR analysis gives 2.20% on VDD and 2.07% on VSS.

The release run
---------------

``signoff run signoff/kirkbean_scm_dense.toml --release -j 7 --out build/signoff/release_dense`` ran in the same clone on the same database, beside the lock, while the other steps of ``make signoff`` went on:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kirkbean_scm_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in a flat block without an ECO configuration, and the ASAP7 kit has no antenna rules.

Hand-off
--------

``make handoff VARIANT=dense`` (inside ``make signoff``) wrote ``build/dense/handoff/`` with the same views and file names as the block's, and ``make handoff-self-test VARIANT=dense`` then saw each of its six checks fail on a bad input:

::

    handoff-self-test: 6 passed, 0 failed

Excerpts are in ``runs/handoff_dense_timing_summary.txt``, ``runs/handoff_dense_clock_report.txt``, ``runs/handoff_dense_scan_chains.txt`` and ``runs/handoff_dense_ir.txt``, with the IR maps in ``runs/ir_dense_VDD.png`` and ``runs/ir_dense_VSS.png``.

The routed layout is drawn in ``runs/final_dense.png``, to the width of the block's picture. It was drawn from the database of ``signoff_4``, which ``signoff_5`` rebuilt unchanged.

What is open
------------

- Hold at FF is met by 0.6 ps, as in the block, on a scan link from ingest's slice data into a message list flop.
- The link macro's write clock comes 67.5 ps ahead of its flops at SS, a span of 76.7 ps against the 80 ps window.
- The SRAM views are typical only and the SRAM power is an estimate, so the timing at SRAM pins and the IR drop rest on them. The GDS holds the SRAMs as empty cells.
- The derivative carries the block's cell name ``kirkbean_scm``, so a library holds either release's views, not both.
