Sixteenth pass
==============

This pass takes setup on with useful skew in the last stage, on G21's closing-stage database as before. The RTL, the
netlist, the placement, the tree and the routing are G21's, and the closing stage is E27's.

Cause
-----

A probe on E27's final database (slow extraction, flow constraints) grouped the 177 endpoints under zero slack by
their launching register. Apart from the ``prod_ready`` port paths, which sign-off times from another reference
register and does not count, the internal misses started at only 12 registers, and each of them had slack to spare
at its own inputs::

    START u_engine[0].u_rotation.phase_iteration[23]_reg    Dslack 6.275 Qslack -0.902
    START u_engine[0].u_rotation.phase_iteration[38]_reg    Dslack 6.272 Qslack -0.627
    START u_engine[0].u_rotation.angle_iteration[15]_reg    Dslack 5.462 Qslack -0.644
    START u_engine[0].u_rotation.angle_iteration[24]_reg    Dslack 5.583 Qslack -0.643
    START u_boxcar.sums[178]_reg                            Dslack 2.38  Qslack -0.572
    START u_line_buffer.stored_fields[106]_reg              Dslack 5.83  Qslack -0.201

The ``*_iteration`` registers are the copies of the loop's one-hot cycle index, one for each shift selection. Each
drives a fan-out tree of four buffer levels, and on the worst path its clock pin to the first gate of the shift
selection takes 1.56 ns of the 8.47 ns. Their D inputs come from the index shift and have over 5 ns to spare (2.8 ns
when the scan and reset inputs are counted too). So the paths out of them can take clock from the paths into them.

The worst path's launching clock came from ``clkbuf_leaf_136_clk_engine_regs`` at 5.06 ns, six tree levels below
``clkbuf_0_clk_engine_regs`` (4.07 ns) and eight below the engine gate's first buffer (3.61 ns), all within the
engine's gated branch.

Change
------

The last stage (``7_4_electrical``, flow/electrical.tcl) skews clocks on the closing stage's extracted wires before
its edits are estimated:

* A register whose outputs are under 0.1 ns of slack moves onto a new sg13g2_buf_8 beside it, hung on the lowest net
  of its own branch whose estimated gain (the arrival difference less 0.2 ns for the new buffer) covers the
  shortfall. The walk stops at the first cell that is not a buffer, so no register changes clock gate, and it never
  takes the register's inputs under 0.1 ns.
* A register whose inputs are under 0.1 ns, with at least 0.25 ns at its outputs, gets an sg13g2_buf_2 on its clock
  pin.
* Both repeat for up to six rounds on the updated timing. Registers on port paths keep their clocks.
* A tree buffer left without a load is removed, with each buffer above it that is left without one.

E28
---

**E28** is ``make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record THREADS=8`` with that first version of the
stage, stopped after its sign-off classes showed the faults below. Two earlier starts of the stage stopped on script
errors: ``all_fanout`` is not a command here (``get_fanout`` is), and the detailed route stopped on DRT-0222, since
eleven tree buffers had lost every load and the router refuses a net with only a driver. The third start::

    useful skew round 1: 126 clock nets advanced, 146 clock pins delayed
    worst slack max -0.48
    useful skew round 2: 33 clock nets advanced, 8 clock pins delayed
    worst slack max -0.37
    ...
    useful skew: 164 advance buffers and 176 delay buffers, 11 tree buffers left without a load removed

Hold repair then added 19 buffers (-0.252 to +0.051 ns on the stage's view), 372 cells were new or moved (at most
66.9 um) on 592 nets, and the detailed route ended with no marker, then one antenna round of 3 nets. **E28q**, sign-off's
slack, clocks, electrical, antenna and routing classes alone (``--out build/signoff/q28``) on E28's final database::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 9 pins over; worst clkbuf_0_u_engine[0].u_rotation._417_/X 17 (at
            most 8), clkbuf_2_3_0_clk_engine_regs/X 17 (at most 8)
    OPEN  slack        29 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.72413 ns (at least 0), u_boxcar.sums[178]_reg/Q to
            u_engine_dispatch.head_shift[35]_reg/D; 121 of 26417 endpoints miss, by 17.26 ns in all
            fail hold/func/fast_1p32V_m40C: -0.10977 ns (at least 0), u_engine[0].u_rotation.angle_iteration[31]_reg/Q
            to u_engine[0].u_rotation.angle_iteration[39]_reg/SCD; 11 of 25757 endpoints miss
    FAIL  routing      5 of 6 items passed
            fail opens: 50 of 146159 signal nets open: clock_delay31804 (clock_delay_buffer31805/X on Metal1 at
            2027.033 947.095 um does not reach u_engine[0].u_rotation.angle_final_x[29]_reg/CLK) ...
    PASS  clocks       16 of 16 items passed
    PASS  antenna      1 of 1 items passed

Three faults of the stage, each with its cause:

* 50 new nets (41 delay nets, 9 advance nets) had no wire. They were made before ``global_route
  -start_incremental``, so incremental global routing never saw them, and without guides the detailed router left
  them out. The 126 delay nets that did get wires were touched again after that point by legalization or hold
  repair. Global routing now starts before the skew moves.
* Tap nets took new buffers without a limit, up to 17 loads against the Liberty fanout limit of 8. A net now takes a
  new buffer only while its loads (antenna diodes not counted) and those already planned in the round stay under 8.
* Sign-off holds every scan flop in the shift mode to 1.2 ns of the mean register clock arrival, and
  ``phase_iteration[23]_reg`` stood at 1.15 ns before it (3.782 ns against 4.933 ns). No register now moves farther
  than 1.0 ns from the mean at the slow corner, either way.

The whole recorded run was stopped before it ended, so it wrote no figures, and the setup and hold figures of E28q
rest on open clock nets.

E29
---

**E29** is ``make gds views`` and ``make final`` with the three corrections (global routing started ahead of the
skew moves, the fanout rule, 1.0 ns from the mean), six rounds, on the same closing-stage database::

    mean register clock arrival 5.150 ns, skew kept between 4.150 and 6.150 ns
    useful skew round 1: 104 clock nets advanced, 146 clock pins delayed
    worst slack max -0.47
    ...
    useful skew: 123 advance buffers and 175 delay buffers, 9 tree buffers left without a load removed

Hold repair added 19 buffers (-0.246 to +0.051 ns on the stage's estimated view), 335 cells were new or moved (at
most 67.3 um) on 542 nets, the detailed route ended with no marker, and two antenna rounds (5 nets, then none)
followed. The flow's final report on the extracted wires reads -0.79 ns and -15.21 ns TNS with hold at -0.04 ns,
where the stage's estimate had read -0.46 ns. **E29q** is sign-off's slack, clocks, electrical, antenna and routing
classes alone (``--out build/signoff/q29``) on E29's final database::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  slack        31 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.72477 ns (at least 0), u_boxcar.sums[178]_reg/Q to
            u_engine_dispatch.head_shift[35]_reg/D; 85 of 26417 endpoints miss, by 12.91 ns in all
            fail hold/func/typ_1p20V_25C: -0.006561 ns (at least 0), u_engine[0].u_rotation.angle_iteration[31]_reg/Q
            to u_engine[0].u_rotation.angle_iteration[39]_reg/SCD; 1 of 25757 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.056152 ns (at least 0), the same path; 6 of 25757 endpoints miss, by
            0.1836 ns in all
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed

Every new clock net is routed (no open of 146,124 signal nets), and the shift mode's port register skew reads
0.985 ns (``angle_iteration[24]_reg`` at 3.938 ns against a mean of 4.923 ns; at most 1.2 ns).

===============================  ========================  ========================
Sign-off figure                  E27s                      E29q
===============================  ========================  ========================
Setup, slow                      -0.899 ns, 122 endpoints  -0.725 ns, 85 endpoints
Setup TNS                        -24.11 ns                 -12.91 ns
Worst setup path                 rotation phase loop       boxcar into the dispatcher's shift
Hold, fast                       +0.059 ns                 -0.056 ns, 6 endpoints
Electrical, clocks, antennas     pass                      pass
Routing                          pass                      pass
===============================  ========================  ========================

The rotation loop's cycle index paths are no longer the worst. Two things limit the rest:

* The worst path now starts at ``u_boxcar.sums[178]_reg``, whose clock was advanced, and hold repair then put two
  delay cells (``hold32100``, 0.66 ns, and the closing stage's ``hold31298``) on the net that the setup path shares
  with a short path. Advancing a register takes hold slack from its own outputs, which the move does not weigh.
* Hold repair works on estimated wires for the new clock nets and met its 0.05 ns margin there, while the extracted
  wires leave six scan paths between advanced ``angle_iteration`` registers up to 0.056 ns short at the fast corner.

So the step is off in the flow (``SKEW_ROUNDS = 0``): a final database with a hold miss is not kept in place of E27,
whose only open item is setup. The next step is to give each advance a hold budget, from the fast corner's slack on
the register's outputs, so that no move needs hold repair on a net that a setup path shares. The whole recorded
sign-off was not run on E29, so its DRC, LVS and the other classes are not known.
