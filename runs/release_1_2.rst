Release 1.2
===========

Release 1.2 is ECO 1 (revision 1) on both released layouts: ``kirkbean_scm_eco1`` on the block of release 1.0 and ``kirkbean_scm_dense_eco1`` on the dense derivative of release 1.1. It adds ``STATUS.credit_overflow`` and ``CONFIG.revision``, and keeps a credit return that meets a flit of its cycle at 255 credits, as the interface document gives under Registers and Revisions. Releases 1.0 and 1.1 stay as they were: ``make`` rebuilds them unchanged (``signoff_6``) and the ECO starts from their final databases.

Each database is the one that ``signoff_7`` signed off, built at commit 011a9ad (``runs/eco1_block.rst``, ``runs/eco1_dense.rst``). Run ``signoff_9`` (``runs/signoff_9.rst``), the ECO half of ``make signoff`` at commit 17821cb on the released databases that ``signoff_8`` rebuilt from an empty ``build/``, built both again with no hand step and gave the same databases (SHA-256 e532c484 and 051ed368) and ``SIGNOFF PASS`` for both, so the release was not cut again. Run ``signoff_10`` (``runs/signoff_10.rst``), one ``make signoff`` from an empty ``build/`` in a fresh clone of commit ddec48a, then built all four configurations from RTL, ECO 1 included, with ``SIGNOFF PASS`` for each and the own scripts and ``make handoff`` passing on all four; its ECO databases are again e532c484 and 051ed368, so the release stands for that run's databases too and was not cut again. The release runs used the committed configurations at commit ba30aec, each with an output folder of its own, on the same databases:

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``signoff run signoff/kirkbean_scm_eco1.toml --release``
     - ``SIGNOFF PASS kirkbean_scm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/kirkbean_scm_dense_eco1.toml --release``
     - ``SIGNOFF PASS kirkbean_scm_dense_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``

In both, the record check compared the figures with those that ``signoff_7`` recorded in ``runs/signoff.csv``, and nothing was open (``signoff/pending`` is empty).

The hand-off views of both were written by ``make handoff ECO=eco1`` and ``make handoff VARIANT=dense ECO=eco1`` (label ``signoff_7``) into ``build/eco1/handoff/`` and ``build/dense/eco1/handoff/``, with every check passed: abstract, timing models, the constraints of each mode read back, timing in every mode at SS and FF, the scan chains traced through the netlist (with the ECO's chain allowance of 23) and the IR maps. The abstract equals that of its release apart from the header line that names its source. Excerpts are in ``runs/handoff_eco1_*.txt`` and ``runs/handoff_dense_eco1_*.txt``, and the layout pictures in ``runs/final_eco1.png`` and ``runs/final_dense_eco1.png``. ``doc/integration.rst`` (section ECO 1) says which views differ and how software tells revision 0 from revision 1.

``make handoff-self-test`` gave 6 passed, 0 failed on each ECO's views. The hand-off views that ``signoff_10`` wrote for both ECOs passed the same checks (LEF, Liberty, the SDC of each mode and the chains).
