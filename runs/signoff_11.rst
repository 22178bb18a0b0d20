Sign-off run signoff_11
=======================

``make signoff SIGNOFF_PART=eco2 ECO_SIGNOFF_FLAGS=--record DENSE_ECO_SIGNOFF_FLAGS=--record`` ran at commit b20d738 from 20:09 to 20:31 (22 minutes 26 seconds), on the ``build/`` that make had filled from empty in the same session on a new machine. The first ECO 2 build of both layouts (``runs/eco2_block.rst``, ``runs/eco2_dense.rst``) was already in it, so the build steps reran nothing.

The sign-off of both ECO 2 configurations, the frozen-exception checks, the own checks, scan shift and four-state simulation passed::

    SIGNOFF PASS kirkbean_scm_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kirkbean_scm_dense_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff_checks: failed steps: handoff_eco2 handoff_dense_eco2
    13 passed, 2 failed

Both hand-offs stopped at the IR map::

    FAIL handoff_ir_map: build/signoff/kirkbean_scm_eco2/report.json judged database e532c484, not this one (4a88ff16)

Cause
-----

``scripts/handoff_ir_map.py`` takes sign-off's drop per rail only from a run on the same database, and took the hash of the first input of ``report.json`` whose name ends in ``6_final.odb``. An ECO configuration's run also hashes the database that its ``[frozen]`` table starts from. For ECO 1 that is ``build/flow_back/6_final.odb``, which sorts after ``build/eco1/flow_back/6_final.odb``, so the right hash came first by chance. For ECO 2 it is ``build/eco1/flow_back/6_final.odb``, which sorts ahead of ``build/eco2/...``, so the map compared ECO 1's hash with the ECO 2 database.

Fix
---

Commit 8147aaf takes the input whose path is the database given with ``--odb``. ``make handoff ECO=eco2`` then completed on the same build, and run ``signoff_12`` repeated the ECO 2 steps of ``make signoff`` at that commit.
