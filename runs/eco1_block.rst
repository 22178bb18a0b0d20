ECO 1 on the block
==================

ECO 1 (revision 1, the specification's section ECO 1) made on the block's released final database, the one of ``signoff_5`` (SHA-256 fce42cf6), with the stage scripts of commit 011a9ad. Sign-off run ``signoff_7`` gave::

    SIGNOFF PASS kirkbean_scm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record was written with ``--record`` into ``runs/signoff.csv`` rather than compared.

What ran
--------

``make eco1-cones`` applied both patches to ``build/eco1/src``, synthesized the patched RTL with the block's settings (3.5 minutes) and compared the elaborated RTL of both versions, where 184 register roots differ: the 160 credit count bits, 20 new ``credit_pending`` bits, ``credit_overflow``, ``status_clear_overflow`` and ``axi_rdata`` bits 1 and 24. Gate by gate, 6,881 cones of the two netlists differ, because ABC maps the whole design. ``make final ECO=eco1`` then ran the stages below, from 22:28 to 23:22, beside the derivative's ECO on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - patch (``flow/eco1.tcl``)
     - 1
     - 1,458 gates and 22 flops added, 972 dead gates removed, 4,102 released cells within 1 um of a new one, 6,263 nets to route again; at global route the new and changed registers met setup at SS
   * - detailed route of the patch
     - 21
     - 0 violations, in one attempt
   * - repair passes
     - 29
     - one change: func at FF mended hold of -8.3 ps with 4 cells and routed 243 nets again; the other nine passes found nothing
   * - fill, extraction, GDS
     - 3
     - 
   * - views, IR analysis
     - 6
     - own IR model 2.05% on VDD, 1.95% on VSS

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
     - 1,484
   * - cells removed
     - 0
     - 972
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 0
     - 6,237
   * - setup slack, func, SS
     - +4.7 ps
     - +5.1 ps
   * - hold slack, func, SS
     - +20.5 ps
     - +20.6 ps
   * - setup slack, func, FF
     - +348.7 ps
     - +349.8 ps
   * - hold slack, func, FF
     - +0.6 ps
     - +2.8 ps
   * - setup slack, shift, SS
     - +942.8 ps
     - +940.8 ps
   * - hold slack, shift, SS
     - +20.5 ps
     - +20.6 ps
   * - setup slack, shift, FF
     - +1048.6 ps
     - +1049.2 ps
   * - hold slack, shift, FF
     - +0.6 ps
     - +2.8 ps
   * - setup slack, capture, SS
     - +942.8 ps
     - +940.8 ps
   * - hold slack, capture, SS
     - +20.5 ps
     - +20.6 ps
   * - setup slack, capture, FF
     - +1048.6 ps
     - +1049.2 ps
   * - hold slack, capture, FF
     - +0.6 ps
     - +2.8 ps
   * - placed cells
     - 54,725
     - 55,237
   * - cell area
     - 7,423.5 um2
     - 7,471.4 um2
   * - utilization
     - 58.2%
     - 58.4%
   * - wire length
     - 361,661 um
     - 383,670 um
   * - router violations
     - 0
     - 0
   * - power
     - 126.3 mW
     - 126.4 mW
   * - IR drop, sign-off
     - 1.81%
     - 1.81%
   * - clock skew, sign-off
     - 47.4 ps
     - 46.0 ps
   * - core_clk insertion and skew at SS, own clock report
     - 283.4 ps, 50.9 ps
     - 283.9 ps, 49.4 ps
   * - widest SRAM clock pin span
     - 72.9 ps
     - 72.9 ps
   * - SLVT share
     - 17.7%
     - 17.8%
   * - hold buffers
     - 2.64%
     - 2.62%
   * - scan flops per chain
     - 1,067 to 1,068
     - 1,067 to 1,082
   * - scan shift, four-state
     - pass, pass
     - pass, pass

Reruns
------

When ``eco/eco1_rtl.patch`` gained the credit count fix, make reran the source copy, the ECO synthesis and the ECO stages of both layouts, and the released stages' make ran nothing: their final databases kept SHA-256 fce42cf6 and 5fd206b6. After ``signoff_7``, with nothing changed, ``make final views final-ir ECO=eco1`` reran nothing and printed nothing in 17 seconds, and the same with ``VARIANT=dense`` in 15 seconds.

Noticed and left as they are
----------------------------

- ``u_counters.credit_overflow`` sits between the context assigner and the register file, and the nearest leaf that clocks its module's registers is 67.0 um away in the block (59.7 um in the derivative). The own clock report and sign-off's clock checks pass with it, and the skew figures above include it.
- The final stage's own timing report, with SS and FF loaded in one session, shows hold at FF of -22.9 ps in the block and -24.5 ps in the derivative. Sign-off, one corner a session, and the ECO passes, also one corner a session, give +2.8 ps and +0.8 ps. The released final stage reported +0.6 ps; the two-corner session gives a divided clock the slow corner's latency up to its divider, which the new core-to-register paths show.
- Nearest-chain stitching leaves the chains unbalanced (see the table), so test time follows the longest chain, 1,082 flops in the block and 1,079 in the derivative.
- The new flops are listed as frozen exceptions because sign-off counts each as a change of the clock tree, as well as the removed gates.
