Release 1.0
===========

Release 1.0 is the final database that ``make signoff`` built from an empty ``build/`` at commit b5e5aa0 (run ``signoff_3``). Later commits add records and documents only, and ``make signoff`` at any of them rebuilds the same database, since no stage input differs.

The clean run
-------------

The command, in a fresh clone of b5e5aa0 whose ``build/`` was an empty folder::

    make signoff SIGNOFF_FLAGS=--record

Its own verdict lines::

    SIGNOFF PASS kirkbean_scm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff_checks: failed steps: none
    6 passed, 0 failed

The six steps were the build (synthesis to GDS, views and IR), the sign-off run, the project's own checks (238 passed, 0 failed), the scan shift simulation through every chain (``SCAN SHIFT PASS``), the four-state simulation (``FOUR STATE PASS``) and ``make handoff``. ``lock`` was not applicable in the clone, since the locked limits are compared only beside the project's checkout.

The release run
---------------

``signoff run signoff/kirkbean_scm.toml --release -j 8`` then ran in the project's checkout at commit 3c547b8, on the same build folder, so that the lock was compared as well::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kirkbean_scm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in a flat block without an ECO configuration, and the ASAP7 kit has no antenna rules.

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` from the final database, with ``manifest.txt`` listing every file and its SHA-256. Its checks passed:

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Result
   * - abstract (LEF)
     - outline 300.186 x 74.520 um, 1,395 signal pins on their edges, obstructions on M1 to M7, 7 M8 and 28 M9 supply stripes per rail as pins
     - pass
   * - timing models (SS, FF)
     - arcs against ``clk`` on every data port, the AXI4-Lite ports and ``reg_phase`` included
     - pass
   * - SDC of func, shift and capture
     - read back with the netlist and Liberty alone, no warning or error beyond the kit's tap and filler black boxes
     - pass
   * - scan chains
     - 8 chains traced from ``scan_out`` to ``scan_in`` in the netlist, equal to the stitch order
     - pass
   * - timing, every mode at SS and FF
     - no failing endpoint, port budgets met at every edge
     - pass
   * - IR maps
     - VDD 14.32 mV (2.05%), VSS 13.66 mV (1.95%) with bump feeds, against sign-off's 1.81% and 1.80%
     - pass

The excerpts are in ``runs/``: ``handoff_clock_report.txt``, ``handoff_timing_summary.txt``, ``handoff_scan_chains.txt``, ``handoff_ir.txt``, ``ir_VDD.png`` and ``ir_VSS.png``. The routed layout is drawn in ``runs/final.png``. ``make handoff-self-test`` gives each hand-off check a bad copy of its input. On this database all six self-tests saw their check fail (a moved pin and a missing obstruction in the abstract, a removed ``reg_phase`` arc, a constraint on a missing pin, swapped cells and a cut scan link, a truncated timing log and one with a tool error, a truncated IR file and a sign-off report of another database)::

    handoff-self-test: 6 passed, 0 failed

Left as they are
----------------

Hold at FF is met by 0.6 ps in every mode. The SRAM views are typical only (10% derate) and the SRAM power is an estimate, so the paths at the SRAMs, the IR drop and the power rest on them. The GDS holds the SRAMs as empty cells.
