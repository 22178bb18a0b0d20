ECO 1 on the dense derivative
=============================

ECO 1 made on the derivative's released final database, the one of ``signoff_5`` (SHA-256 5fd206b6), with the stage scripts of commit 011a9ad and the patched netlist that the block's ECO used. Sign-off run ``signoff_7`` gave::

    SIGNOFF PASS kirkbean_scm_dense_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record was written with ``--record`` into ``runs/signoff.csv`` rather than compared.

What ran
--------

``make final ECO=eco1 VARIANT=dense`` ran on 7 threads beside the block's ECO, from 22:28 to 23:40:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - patch (``flow/eco1.tcl``)
     - 1
     - 1,458 gates and 22 flops added, 973 dead gates removed, 4,839 released cells within 1 um of a new one, 7,203 nets to route again
   * - detailed route of the patch, attempt 1
     - 23
     - stopped on DRT-1231 at ``u_interleaver.gen_flit_data[1].slice_data[46]/SI``, a neighbour's scan input
   * - detailed route of the patch, attempt 2
     - 25
     - 0 violations, with that pin's nets freed
   * - repair passes
     - 8
     - none changed the database: hold at FF +0.8 ps, setup at SS +12.5 ps
   * - fill, extraction, GDS, views, IR analysis
     - 10
     - own IR model 2.20% on VDD, 2.07% on VSS

Attempt 2 was started by hand with the pin that attempt 1 had reported, using the same command as the routing loop of ``flow/eco1.sh``, because a second make had removed the attempt's input file while it ran (the interrupted ``signoff_6``). From an empty build the loop takes the same two attempts by itself.

Before and after
----------------

Released figures are those of ``signoff_5`` (``signoff_6`` gave the same); ECO figures are those of ``signoff_7``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - ECO 1
   * - cells added
     - 0
     - 1,480
   * - cells removed
     - 0
     - 973
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 0
     - 6,915
   * - setup slack, func, SS
     - +17.8 ps
     - +12.5 ps
   * - hold slack, func, SS
     - +17.7 ps
     - +17.9 ps
   * - setup slack, func, FF
     - +375.2 ps
     - +374.8 ps
   * - hold slack, func, FF
     - +0.6 ps
     - +0.8 ps
   * - setup slack, shift, SS
     - +947.1 ps
     - +946.8 ps
   * - hold slack, shift, SS
     - +17.7 ps
     - +17.9 ps
   * - setup slack, shift, FF
     - +1053.8 ps
     - +1053.9 ps
   * - hold slack, shift, FF
     - +0.6 ps
     - +0.8 ps
   * - setup slack, capture, SS
     - +947.1 ps
     - +946.8 ps
   * - hold slack, capture, SS
     - +17.7 ps
     - +17.9 ps
   * - setup slack, capture, FF
     - +1053.8 ps
     - +1053.9 ps
   * - hold slack, capture, FF
     - +0.6 ps
     - +0.8 ps
   * - placed cells
     - 54,598
     - 55,105
   * - cell area
     - 7,409.4 um2
     - 7,456.6 um2
   * - utilization
     - 68.8%
     - 69.0%
   * - wire length
     - 349,790 um
     - 369,144 um
   * - router violations
     - 0
     - 0
   * - power
     - 126.2 mW
     - 126.3 mW
   * - IR drop, sign-off
     - 1.71%
     - 1.71%
   * - clock skew, sign-off
     - 34.7 ps
     - 34.7 ps
   * - core_clk insertion and skew at SS, own clock report
     - 263.0 ps, 36.6 ps
     - 263.0 ps, 36.6 ps
   * - widest SRAM clock pin span
     - 76.7 ps
     - 76.7 ps
   * - SLVT share
     - 17.7%
     - 17.8%
   * - hold buffers
     - 2.52%
     - 2.50%
   * - scan flops per chain
     - 1,067 to 1,068
     - 1,068 to 1,079
   * - scan shift, four-state
     - pass, pass
     - pass, pass

Noticed and left as they are
----------------------------

- ``u_counters.credit_overflow`` sits between the context assigner and the register file, and the nearest leaf that clocks its module's registers is 67.0 um away in the block (59.7 um in the derivative). The own clock report and sign-off's clock checks pass with it, and the skew figures above include it.
- The final stage's own timing report, with SS and FF loaded in one session, shows hold at FF of -22.9 ps in the block and -24.5 ps in the derivative. Sign-off, one corner a session, and the ECO passes, also one corner a session, give +2.8 ps and +0.8 ps. The released final stage reported +0.6 ps; the two-corner session gives a divided clock the slow corner's latency up to its divider, which the new core-to-register paths show.
- Nearest-chain stitching leaves the chains unbalanced (see the table), so test time follows the longest chain, 1,082 flops in the block and 1,079 in the derivative.
- The new flops are listed as frozen exceptions because sign-off counts each as a change of the clock tree, as well as the removed gates.
