ECO for the scan_en slew and the test-mode hold
===============================================

``signoff_1`` left two items open: ``scan_en`` reaches all 8,574 scan and clock-gate test enables as one net, 392 ns of slew at SS against 0.32 ns, and two AXI4-Lite inputs miss hold by 4.3 ps at FF in shift and capture. The ECO stage was extended to run twice, first in the functional mode with ``repair_design`` ahead of timing repair, and then, on parasitics extracted again, in shift mode for hold. That version ran once, from the routed database of ``signoff_1`` (commit 4c4aeba), and failed.

The functional pass found the net and buffered it::

    FLOW eco: func, 8575 slew and capacitance violations
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 416 buffers in 2 nets.
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    FLOW eco: 430 cells new, resized or moved, 446 nets to route again

The detailed route of those 446 nets fell from 4,127 violations after its first pass to 463 after its second, and the third stopped on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_lists.next_msg\[408\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 118 DRT-1231

A legalized buffer next to that flop most likely took the only access point of its scan input, whose wire was kept. The next attempt destroys the wires of the nets on each pin that DRT-1231 names, as for the changed nets, and runs the detailed route again. The scan enable tree would also be better built before the clock tree, in the stitch stage, where no wire stands in its way.

Earlier starts of the same version stopped on script faults, each in under two minutes: a procedure read the mode without ``::``, and ``sta::max_fanout_violation_count`` crashed the timer (signal 11 in ``sta::CheckFanouts::check``) because the SDC sets no fanout limit, so only slew and capacitance misses are counted now.

The committed flow is back to the functional ECO that produced ``signoff_1``, so ``make signoff`` rebuilds that result. Both items stay in ``signoff/pending``.
