Sign-off run signoff_2
======================

``make signoff SIGNOFF_FLAGS=--record`` was started in a fresh clone with an empty ``build/`` at commit 6174e9c. Once its route stage had written ``route.odb``, the checkout was moved to commit 6ea879f, whose changes touch only the ECO scripts, and ``make signoff`` was started again in the same folder. The content hashes reran the ECO stage and everything after it and nothing before. The run is therefore not a clean run in the sense of the closure criteria, and its figures are superseded by ``signoff_3``. It found the three faults that ``signoff_3`` was started to remove.

The verdict line::

    SIGNOFF FAIL kirkbean_scm (not signed off): 22 passed; failed: gatesim, size, equiv, slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What failed:

- ``gatesim``, ``size`` and ``equiv`` stopped on ``files.synth: there is no file build/flow/synth.v``. Only ``make synth`` and ``make place`` copied the synthesized netlist there, and ``make final`` does not depend on it, so an empty ``build/`` never got it. ``scripts/signoff_checks.sh`` now builds ``synth`` in its first step (commit b5e5aa0).
- ``slew/func/SS``, ``slew/shift/SS`` and ``slew/capture/SS``: 3 pins over, the loads of one INVx1 (``_66682_``) at 321.2 ps against the 320 ps limit. The scan enable tree itself passed. The route stage now repairs slew and capacitance with a 20% margin on the global routes, and the ECO counts and repairs slew and capacitance misses on the extracted wires (commit 359b46c).
- ``pending/hold/shift/FF`` and ``pending/hold/capture/FF``: nothing failed under those rows any more, so sign-off asked for their removal. ``signoff/pending`` is empty from commit ec0d7a1.

Hold passed in every mode and corner, at +0.5 ps at FF (func, shift and capture alike, ``u_interleaver.cmpl_pair[8]`` to ``u_order.gen_cmpl[2].u_cmpl_queue.rd_ptr[1]``), and setup at SS in func was +6.8 ps. The project's own checks, the scan shift simulation and the four-state simulation passed on the same database.
