Hold in every mode
==================

``signoff_1`` missed hold in shift and capture at FF by 4.3 ps on two endpoints, ``axi_awvalid`` to ``u_regfile.write_ready`` and ``axi_rready`` to ``u_regfile.read_valid``. In both test modes the register domain is clocked through the test enable of ``u_clock_reset.u_reg_clock_gate.u_icg`` (16.5 ps later than the reference register at FF in sign-off's report), and the input budget counts from the mean arrival of every register, so the capture flop sees the data change too early::

    0.1463 ^ u_lists.next_pair[1001]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)      reference register
    0.1729 v u_regfile.write_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)         data arrival
    0.1628 ^ u_regfile.write_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)       capture clock
   -0.0043   slack (VIOLATED)

The flow repaired hold in func only, so nothing in it ever timed these paths.

Cause of the blind spot
-----------------------

A first change (commit d3629d6) added a hold pass in shift and in capture after the tree, and a second (f685665) ran the ECO in each mode with one corner loaded. On the routed database of ``signoff_1`` the shift ECO at FF still read +0.3 ps where sign-off read -4.3 ps. The commit message of f685665 put this down to the reference register that the SDC picks, which differs with the corners loaded; the same ECO with one corner loaded read +0.3 ps as well, so that was not the cause.

The cause is the clock gate's Liberty arc. In ``asap7sc7p5t_SEQ_*`` the CLK to GCLK arc of every ICG carries ``when : "(ENA) + (!ENA * SE)"``, and OpenSTA passes no rising edge through a gate whose SE is held at 1. In shift (``test_mode`` and ``scan_en`` at 1) and capture (``test_mode`` at 1) the flow therefore timed none of the registers behind those gates, while sign-off times them. From commit 6174e9c the hold passes and the ECO read a run-time copy of the SEQ views whose CLK to GCLK arcs have no ``when`` (``timing_view`` in ``flow/settings.tcl``, written to ``build/liberty/``). With it, the shift ECO at FF on the same routed database found 25 endpoints at -6.9 ps (TNS -15.5 ps).

Fix
---

After the tree, ``flow/cts.tcl`` repairs setup and hold in func with ``scan_en`` free, and ``flow/hold.tcl`` then repairs hold in shift, in capture, and in func again, each pass in a session of its own with SS and FF loaded and a 5 ps margin. Setup repair no longer removes buffers (``-skip_buffer_removal``), in the tree stage, at global route and in the ECO, so hold buffers placed for a test mode stay. ``flow/eco.sh`` then runs ``flow/eco.tcl`` on extracted parasitics in func at SS and FF, shift and capture at FF and SS, and func at SS again, one corner a session as sign-off times them, and repairs only what is left. A pass that changed the database has it routed by ``flow/eco_route.tcl`` and extracted again for the next.

The passes after the tree, in ``signoff_3`` (commit b5e5aa0) (placement parasitics, both corners loaded, FF lines)::

    FLOW cts: 2619 hold buffers, 190.9 um2, 2.52% of 7574.3 um2 cell area
    FLOW hold: shift before, fast setup WNS 1019.8 ps TNS 0.0 ps, hold WNS -5.5 ps TNS -7.3 ps
    [INFO RSZ-0046] Found 44 endpoints with hold violations.
    FLOW hold: shift after, fast setup WNS 1019.8 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
    FLOW hold: capture before, fast setup WNS 1019.8 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    FLOW hold: func before, fast setup WNS 350.4 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
    FLOW hold: func, 2670 hold buffers, 194.6 um2, 2.57% of 7578.0 um2 cell area

The test modes took 51 hold buffers beyond the functional repair, and func needed nothing more when it was timed again. The stage hashes of the tree and the ECO now list the three mode SDCs, and the stitch stage lists ``constraints/shift.sdc``, which its tree report reads.

ECO routing
-----------

The first ECO in shift at FF with the gates timed (``eco_3``, on the ``signoff_1`` routed database) placed 27 hold buffers and freed the nets of the 518 cells within a micron of them, and its detailed route still stopped in the third pass::

    [ERROR DRT-1231] Pin u_ingest.gen_slice\[1\].slice_data\[6\]$_DFF_P_/SI does not have access point

The router computes access points only for the pins of the nets that it has to route, and its repair rips up neighbours beyond them. From commit 6ea879f each ECO pass writes its database before detailed routing and ``flow/eco.sh`` routes it in a session of its own, freeing the nets of every instance that DRT-1231 names and starting again, up to five times. A test of that path on the routed database of ``signoff_2`` (func at SS, 3 slew misses, 7 cells resized or added, 440 nets freed) routed clean in its first attempt.

Result
------

In ``signoff_3`` every ECO pass found nothing to repair on the extracted wires, so the routed database went on unchanged::

    FLOW eco: func fast, routed setup WNS 348.4 ps TNS 0.0 ps, hold WNS 0.6 ps TNS 0.0 ps
    FLOW eco: shift fast, routed setup WNS 1048.4 ps TNS 0.0 ps, hold WNS 0.6 ps TNS 0.0 ps
    FLOW eco: capture fast, routed setup WNS 1048.4 ps TNS 0.0 ps, hold WNS 0.6 ps TNS 0.0 ps
    FLOW eco: func slow, routed setup WNS 6.8 ps TNS 0.0 ps, hold WNS 20.5 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Hold slack (sign-off)
     - ``signoff_1``
     - ``signoff_3``
   * - func, FF
     - +2.1 ps
     - +0.6 ps
   * - shift, FF
     - -4.3 ps (2 endpoints)
     - +0.6 ps
   * - capture, FF
     - -4.3 ps (2 endpoints)
     - +0.6 ps
   * - every mode, SS
     - +11.8 ps or more
     - +20.5 ps
   * - hold buffers, share of cell area (own report)
     - 2.57%
     - 2.64%

The ECO's figures equal sign-off's to 0.1 ps at FF. The hold margin at FF is small (0.6 ps), and a top level that times this block flat should allow for that.
