Sign-off run signoff_3
======================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit b5e5aa0 with an empty ``build/``, from synthesis to GDS, the hand-off views, the sign-off run and the project's own scripts, from 08:53 to about 10:30 on 8 threads. Its verdict line::

    SIGNOFF PASS kirkbean_scm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone because the locked limits are compared only beside the project's own checkout, where ``signoff lock`` gives ``LOCK PASS``. The ASAP7 kit has no antenna rules. The figures went to ``runs/signoff.csv``. The project's own scripts ran in the same ``make signoff`` and passed::

    signoff_checks: signoff passed
    signoff_checks: own_checks passed            238 passed, 0 failed
    signoff_checks: scan_shift passed            SCAN SHIFT PASS
    signoff_checks: four_state passed            FOUR STATE PASS

Worst paths
-----------

From sign-off's reports (``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Start
     - End
     - Path
   * - setup, func, SS
     - +4.7 ps
     - ``desc_data[58]``
     - ``u_ingest.pld_ready_reg``
     - north-edge input, 500 ps budget, into the payload ready logic
   * - setup, func, SS
     - +28.2 ps
     - ``u_interleaver.sel_seg[0]``
     - ``u_lists.next_pair[949]``
     - segment select to the message list's next-pair table
   * - setup, func, SS
     - +29.1 ps
     - ``u_interleaver.sel_seg[0]``
     - ``u_lists.next_msg[658]``
     - segment select to the next-message table
   * - hold, func, shift and capture, FF
     - +0.6 ps
     - ``u_interleaver.cmpl_pair[8]``
     - ``u_order.gen_cmpl[2].u_cmpl_queue.rd_ptr[1]``
     - completion pair into the bank 2 completion queue pointer
   * - hold, func, shift and capture, FF
     - +0.9 ps
     - ``u_interleaver.cmpl_pair[9]``
     - ``u_order.gen_cmpl[2].u_cmpl_queue.rows[30]``
     - completion pair into a bank 2 completion queue row
   * - hold, func, shift and capture, FF
     - +2.8 ps
     - ``u_segments.next_seg[679]``
     - ``u_staging.gen_read[7].slice_data[53]``
     - segment table to the read staging slice 7

The three worst hold paths are the same in every mode, since they are core-domain paths that both test modes clock from ``clk`` as func does. The AXI4-Lite inputs that missed in ``signoff_1`` now hold by more.

Scan enable tree
----------------

425 buffers in 4 levels, 1 root (BUFx16f), 8 branches (BUFx12f, one a chain region), 32 segments (BUFx8) and 384 leaves (BUFx4f, 24 enable pins each). On the final database at SS with its SPEF, the worst slew at an enable pin is 130.5 ps against the 320 ps limit and the latest pin is reached 343.3 ps after the port (``runs/scan_enable.rst``). Sign-off's slew items pass in every mode and corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_1``
     - ``signoff_3``
   * - Setup, func, SS
     - +10.2 ps
     - +4.7 ps
   * - Hold, func, FF
     - +2.1 ps
     - +0.6 ps
   * - Hold, shift and capture, FF
     - -4.3 ps (2 endpoints)
     - +0.6 ps
   * - Slew
     - ``scan_en`` 392 ns
     - every pin within its limit
   * - Clock latency and skew (sign-off)
     - 231.7 ps, 48.9 ps
     - 234.7 ps, 47.4 ps
   * - Port skew
     - 30.1 ps
     - 28.8 ps
   * - ``core_clk`` insertion SS and FF, skew SS (own report)
     - 281.6 and 189.8 ps, 52.2 ps
     - 283.4 and 191.0 ps, 50.9 ps
   * - ``reg_clk`` insertion SS (own report)
     - 243.0 ps
     - 240.1 ps
   * - SLVT share, hold buffer area (own report)
     - 17.9%, 2.57%
     - 17.7%, 2.64% (2,747 buffers)
   * - Power, IR drop
     - 126.2 mW, 1.81%
     - 126.3 mW, 1.81%
   * - Placed cells, cell area
     - 54,181, 7,360.3 um2
     - 54,725, 7,423.5 um2
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Setup at SS lost 5.5 ps, from the test-mode hold buffers (51 more after the tree) and the slew repair at global route (25 buffers, 3 resized cells), and still passes. Hold at FF is met by 0.6 ps. The flow's own figures on the same database (+5.0 ps setup at SS, +0.6 ps hold at FF, both corners loaded) were within 0.3 ps of sign-off's.

Not checked here: sign-off reads the SRAMs' typical-only timing views with a 10% derate, and their power is an estimate (99.1 mW of 126.3 mW).
