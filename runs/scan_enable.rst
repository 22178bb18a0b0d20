Scan enable distribution
========================

In ``signoff_1`` the port ``scan_en`` drove every scan enable as one net: 8,542 SE pins of the SDFH flops and the SE pins of 26 leaf clock gates, with no buffer. Sign-off failed the slew limit on it in every mode and corner (392 ns at SS against 0.32 ns). The flow never repaired the net, because the functional constraints hold it at 0 and the test modes at a constant too, so only slew and capacitance apply to it.

Failed attempt
--------------

The ECO ``eco_2`` (``runs/eco_2.rst``) buffered the net on the routed database with ``repair_design``, which put 416 buffers on it. Its detailed route stopped on DRT-1231 at ``u_lists.next_msg[408]/SI``, a pin that the ECO had not touched, and the flow was returned to the functional ECO.

Fix
---

From commit d3629d6, ``flow/stitch.tcl`` builds the tree before the clock tree, where no wire stands in its way. The enable pins are split by height into 8 chain regions, as the chains are. Each region gets one branch buffer, which drives four segment buffers along the strip, and each segment drives a leaf buffer for every 24 pins in order along the strip. Every buffer is placed at the centre of what it drives, and the root sits on the west core edge beside the ``scan_en`` pin. The register clock gate is not on the tree, because its test enable is ``test_mode``. The stage reports the tree at SS on placement parasitics, with ``scan_en`` freed from its case analysis and given a zero input delay against ``scan_clk``::

    FLOW stitch: scan enable tree, 8568 sinks, 1 root, 8 branches, 32 segments, 384 leaves
    FLOW stitch: scan enable tree at SS, root      1 x BUFx16f_ASAP7_75t_L, worst output slew 19.0 ps
    FLOW stitch: scan enable tree at SS, branch    8 x BUFx12f_ASAP7_75t_L, worst output slew 68.3 ps
    FLOW stitch: scan enable tree at SS, segment  32 x BUFx8_ASAP7_75t_L, worst output slew 66.2 ps
    FLOW stitch: scan enable tree at SS, leaf    384 x BUFx4f_ASAP7_75t_L, worst output slew 113.0 ps
    FLOW stitch: scan enable tree at SS, worst sink slew 117.2 ps
    FLOW stitch: scan enable tree at SS, latest arrival 494.4 ps at u_staging.gen_read[4].slice_data[32]$_DFF_P_/SE

Legalizing the 425 buffers moved cells by 6.7 um at most. ``scripts/scan_enable_report.tcl`` reads a routed database with its SPEF and reports the same figures. On the final database of ``signoff_3`` (commit b5e5aa0) it gave::

    scan enable SS: root, 1 buffers, worst output slew 15.8 ps
    scan enable SS: branch, 8 buffers, worst output slew 67.3 ps
    scan enable SS: segment, 32 buffers, worst output slew 67.8 ps
    scan enable SS: leaf, 384 buffers, worst output slew 115.2 ps
    scan enable SS: 8568 enable pins, 0 not on a leaf, worst slew 130.5 ps, latest arrival 343.3 ps at u_lists.ctx_queued[52]$_SDFFE_PP0P_/SE

In shift and capture every SE pin is therefore reached 343.3 ps after the tester drives ``scan_en``, within the 10 ns period. The script stops with an error when a pin is off the tree or later than the period. On the ``signoff_1`` database, which has no tree, it stopped (``no scan_enable_* buffer``), and its first run on the new database stopped because it counted the register clock gate, whose SE is ``test_mode``. That gate is now left out.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_1``
     - After
   * - Drivers of the enable pins
     - the ``scan_en`` port alone
     - 425 buffers in 4 levels
   * - Worst slew at an enable pin, SS
     - 392 ns (sign-off)
     - 130.5 ps (extracted, own report)
   * - Latest enable arrival, SS
     - not timed
     - 343.3 ps
   * - Sign-off slew item
     - failed in every mode and corner
     - passed in every mode and corner (``signoff_3``)
