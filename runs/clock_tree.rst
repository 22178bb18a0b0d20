Clock tree and post-tree repair
===============================

``flow/cts.tcl`` builds the tree on the stitched database in four steps. The 26 SRAM clock pins are taken off ``clk``. A root buffer at the west pin drives one wire to ``clock_centre`` in the middle of the strip, which drives two equal arms (``clock_arm_west`` and ``clock_arm_east`` at a quarter and three quarters of the width), and each arm drives two taps at one and three eighths of its half. These nets carry a non-default rule of double width and spacing on M5 and M6. Every sink of ``clk`` is moved to the tap of its quarter, and ``clock_tree_synthesis -clk_nets`` then builds the four tap nets, ``reg_clk`` and the 26 gated nets. The SRAM clock pins are hung on the ungated tree afterwards, and the functional SDC is read again with ``::clock_tree_built`` set before setup and hold repair at the slow and fast corners together. Clock wires are estimated as M5 (``set_wire_rc -clock -layer M5``).

The ``reg_clk`` gate (``u_clock_reset.u_reg_clock_gate.u_icg``) stays where placement put it, at the west end, and hangs on tap 0 like the other leaf gates. Its 68 sinks then arrive inside the core window without padding.

Runs
----

Run 1 repaired hold with a 15 ps margin and was stopped during hold repair, which had found 6,160 endpoints::

    FLOW cts: after tree, setup WNS -25.3 ps, hold WNS -163.1 ps
    [INFO RSZ-0046] Found 6160 endpoints with hold violations.

A slack count on the unrepaired tree showed few scan-path misses. The large ones were payload inputs into the gated ingest slices at the slow corner (256 endpoints near -80 ps, whose flops arrive later than the mean arrival that the port budgets count from), and core-domain data paths near -40 ps at the fast corner. The margin was lowered to 5 ps.

Run 2 finished with both corners met but stopped at ``report_clock_latency -corner``, which this OpenSTA does not accept (it takes ``-scenes``). Run 3 tried larger sink clusters (``-sink_clustering_size 30 -sink_clustering_max_diameter 60``). The mean flop arrival did not move, setup after the tree fell to -40.4 ps, and hold repair inserted 5,514 buffers and still left -8.9 ps at the fast corner, so the change was dropped. Run 4 is run 2 with the insertion measured per register, midway between early and late, as the port budgets take it.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Hold buffers
     - Setup WNS slow
     - Hold WNS slow, fast
     - Outcome
   * - 1
     - 15 ps
     - (stopped)
     - -25.3 ps (before repair)
     - -163.1 ps (before repair)
     - stopped, margin lowered
   * - 3
     - 5 ps, larger clusters
     - 5,514 (402.0 um2, 4.73%)
     - 5.2 ps
     - 0.0 ps, -8.9 ps
     - dropped
   * - 4
     - 5 ps
     - 3,823 (278.7 um2, 3.23%)
     - 7.0 ps
     - 12.1 ps, 1.5 ps
     - kept

Run 4 clock figures, from placement parasitics with clock wires as M5:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion, lowest to highest
     - Mean
     - Skew
   * - ``core_clk``, SS
     - 304.3 to 355.8 ps
     - 325.5 ps
     - 51.5 ps
   * - ``core_clk``, FF
     - 189.7 to 218.8 ps
     - 202.1 ps
     - 29.1 ps
   * - ``reg_clk``, SS
     - 295.4 to 305.5 ps
     - 296.1 ps
     - 10.1 ps
   * - ``reg_clk``, FF
     - 274.2 to 283.9 ps
     - 274.9 ps
     - 9.7 ps

The slow trunk is the largest single delay. The root output reaches ``clock_centre`` about 85 ps later in this estimate, which does not yet see the double width of the routed trunk. The leaf trees are five buffers deep below each tap. The highest ``core_clk`` insertion at SS is 5.8 ps over the 350 ps target here. The routed figures are in the routing record.

The ``reg_clk`` figure at FF is not to be trusted in this session. With both corners loaded, the generated clock takes the slow corner's latency up to its gate, so ``reg_clk`` reads about 70 ps late at FF. Hold repair then treats paths into and out of the register domain against that latency, and sign-off, which loads one corner at a time, will see other hold slacks there.

SRAM clock pins
---------------

Each SRAM clock pin joins the ungated tree net, driven within 40 um, whose driver arrives nearest to 40 ps ahead of the mean of the flops within 60 um. No net near the macros arrives that early, so the pins landed 15 to 30 ps ahead of that mean (for example ``u_order.u_bank0.u_macro/clk`` at 336.9 ps against a target of 309.7 ps). Reaching the full 40 ps needs a net higher in the tree or a dedicated branch, which was not tried.

Committed netlist
-----------------

The tree was built again on the placement of the committed RTL (20 contexts). With the SRAM clock pins hung on leaf nets, as above, the latest flops were those sharing a leaf with a macro. Each macro clock pin loads its net like a dozen flops, so those leaves arrived about 50 ps after the others (391 ps late arrival at SS for ``u_ingest.stg_wr_link[31]``, on placement parasitics). Each SRAM clock pin now gets its own ``BUFx8``, placed beside the pin outside the halo, on the ungated net that brings the pin nearest to 40 ps ahead of the mean of the flops that launch into the macro and capture from it (found by fanin and fanout, 137 to 414 flops a macro). Each pick is corrected once with the buffer and wire delay measured after the first.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` SS insertion
     - Skew SS
     - Setup WNS SS
     - Hold WNS FF
     - Hold buffers
   * - ``cts_5``, pins on leaf nets
     - 293.3 to 365.7 ps
     - 72.4 ps
     - 11.5 ps
     - 1.1 ps
     - 3,572 (3.43%)
   * - ``cts_6``, a buffer for each pin
     - 293.3 to 351.1 ps
     - 57.8 ps
     - 11.2 ps
     - 3.3 ps
     - 3,259 (3.13%)

These insertion figures are the stage's own, midway between early and late arrival with both corners loaded. The project's clock report (``scripts/check_clocks.py``) takes the late arrival at one corner a session, which reads higher. Most macro pins now land within 8 ps of their target, but five land 15 to 30 ps late (``u_order.u_bank0`` and ``u_bank1``, ``u_staging.u_data4``, ``u_data5`` read and ``u_data7``), since no ungated net within 40 um of their buffer arrives early enough.

The project's clock report on ``cts_6`` (late arrival at SS, placement parasitics) gives 378.0 ps for ``core_clk``, with 63.4 ps of skew. The ungated flops reach at most 347.8 ps. The latest are the gated flops of the east half (slices 4 to 7 of ``u_ingest``, ``u_staging`` and ``u_interleaver``, 363 to 378 ps), whose gates sit 30 to 50 ps of wire from the leaves of their subtree. Three more trees were built from the same placement and judged by that report before any repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``core_clk`` SS insertion
     - Skew SS
   * - ``cts_6`` as committed
     - 378.0 ps
     - 63.4 ps
   * - sink clusters at most 25 um across
     - 389.8 ps
     - 77.6 ps
   * - without level balancing
     - 379.4 ps
     - 64.0 ps
   * - each gate more than 10 ps off the mean fed through a buffer of its own
     - 403.1 ps
     - 83.9 ps

None was kept. The buffers for the gates landed up to 70 ps from their targets, because no ungated net within 40 um arrives at the 240 ps that the gates need.

The tree was then built from SLVT cells (every clock buffer, and the clock gates swapped from RVT), which cut the delay of each stage instead of the number of stages. The flow also frees ``scan_en`` after reading the functional SDC from then on, so that hold repair sees the flop-to-flop scan links that shift mode times.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` SS insertion
     - Skew SS
     - ``reg_clk`` SS insertion
     - Hold buffers
     - SLVT share
   * - ``cts_6``, LVT tree
     - 378.0 ps
     - 63.4 ps
     - 349.6 ps
     - 3,259 (3.13%)
     - 14.3%
   * - ``cts_7``, SLVT tree
     - 314.4 ps
     - 49.6 ps
     - 282.2 ps
     - 2,584 (2.51%)
     - 17.9%

Both rows come from the project's clock report on placement parasitics. In ``cts_7`` setup after repair is +20.2 ps at SS and hold +2.9 ps at FF, with the scan links included.

An attempt to move each clock gate up its own subtree, to pull the gated branches (85 to 98 ps from gate to flop) onto the core mean, made the latest flops later. A gate moved to a net higher up adds a long wire to that net, which slows every branch below it, so it was dropped.
