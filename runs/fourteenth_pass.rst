Fourteenth pass
===============

This pass mends two faults of the constraints, the margin of the staging read across the register port's crossing and
the scan enable that no mode timed, and lays the base revision out once from an empty build on the result (G21), with
its whole recorded sign-off run (G21s). The RTL and the synthesized netlist are unchanged. Timing is the flow's at the
slow corner unless a line says sign-off's.

Causes
------

**The staging read.** ``config_regs`` loads its decode registers from the held address every cycle and selects the
staging word from the sample taken at the edge where the synchronized request rises. That edge comes one core period
after the synchronizer's first stage took the request, which is no later than the request's own path delay after the
``reg_clk`` edge that launched both. The address was bounded like every crossing word, to one core period less the
library setup, so the margin at that sample was the request's path delay less the skews of both trees, and could be
negative. The assertion in ``config_regs`` that compares the registered staging word with its direct selection sees
equal samples in a zero-delay simulation and could not show it.

**scan_en.** The functional constraints hold ``scan_en`` at 0, the shift constraints held it at 1, and the flow set a
false path from it, so no path from ``scan_en`` to the 12,319 scan enable pins (``SCE`` of every scan flop and clock
gate) was timed in any mode or corner. With the shift constraints of the previous pass, ``report_checks -from
[get_ports scan_en]`` finds no path.

Changes
-------

* The held address is bounded to half a core period (4.165 ns) into ``core_clk``, so its copy at the staging read's
  sample is at least 4.165 ns old less the skews of both trees. The write flag and the write data are used from
  samples one and two cycles later and keep the one-period bound. The sign-off configuration's reason for the held
  words says so (commit e4528fe).
* The shift constraints leave ``scan_en`` free and give it its 10 ns budget on both clocks, since it also enables
  chain 7 on ``reg_clk``. The flow's functional view keeps ``scan_en`` free for the shift paths' hold repair and
  drops only its setup, which the shift mode times at 40 ns (commit e4528fe).
* Two checks of the project's own, each with a faulty input (``make held-words held-words-fault scan-enable
  scan-enable-fault``, in CI and in ``make own-checks``): staging reads in a simulation of the register port and the
  configuration registers with each held word as late at the core as the constraints allow plus 2 ns for skew, and
  setup and hold paths from ``scan_en`` to every scan enable pin in the shift mode.
* The gate in front of detailed routing reads the overflow from the global route's log, because the router writes no
  congestion report file when nothing overflows, and G21's global route left none (commit 1757655).

Checks
------

``make held-words`` on the synthesized netlist reads the longest delays that the functional constraints allow (write
flag 8.131 ns, address 3.966 ns, write data 8.133 ns), adds 2 ns and runs 27 staging and identity reads, each right
after an access to another address, with every ``reg_clk`` edge 10 ps ahead of a ``core_clk`` edge::

    address: 3.966 ns allowed, simulated at 5.966 ns
    HELD WORDS PASS: 27 reads

With the address bound taken out (the constraints before this pass) the address is simulated at 10.131 ns and 24 of
the 27 reads return the previous address's word, each with the ``config_regs`` assertion failing beside it::

    FAIL: read of 0x15 returned 0x48484848, expected 0x4f4f4f4f
    HELD WORDS FAIL: 24 of 27 reads

Without the skew allowance the old bound passes the simulation, which is the fault that the constraints' reasoning
had missed. ``make scan-enable`` on G21's placed database (estimates, ideal clocks)::

    setup: 12319 scan enable pins, insertion delay 1.797 to 6.482 ns, worst slack 22.885 ns
    hold: 12319 scan enable pins, insertion delay 0.455 to 1.903 ns, worst slack 0.513 ns

and with ``scan_en`` held at 1 as before, every pin has no path::

    FAIL scan_enable: 12319 of 12319 scan enable pins have no setup path from scan_en

G21
---

**G21** is ``make route`` then ``make eco`` and ``make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record
THREADS=8`` in a working copy of commit 1757655 with an empty build, so that every stage was made anew. Synthesis
took 3 minutes, global placement 12, the tree stage 10. The first start of detailed routing stopped at its gate,
which looked for a congestion report file that the router had not written, since global routing left no overflow
(G20: 135); commit 1757655 reads the log instead.

==============================  =================  =================
Stage                           G20                G21
==============================  =================  =================
After the tree (setup, TNS)     ..                 -0.70 ns, -20.1 ns
Global route overflow           135                0
Detailed route markers          202                4 (one Metal1 spot)
Routed, before closing stage    -0.72 ns, -15.0    -0.79 ns, -34.9
Closing stage's last route      760 markers        none
Antenna rounds                  399, 30, 3, 0      408, 31, 8, 2, 1, 1, 1, 1, then none
==============================  =================  =================

Detailed routing took 54 minutes, 44,560 markers after its first iteration and 9,559 after its third, then 315, 27
and 4. The closing stage took 3 h 10 min, almost all of it in the detailed routes of its eight antenna rounds, each
of which started from the whole design. Its repair changed 1,143 cells on 2,283 nets (165 buffers for slew and
capacitance, one SRAM output buffer, 75 cells sized and 97 pin swaps for setup, 44 hold buffers and no hold pad),
and setup repair ended at -0.885 ns on its own view. The four routing markers were gone after its first route.

G21q and G21s
-------------

**G21q** is ``signoff run signoff/klodzko.toml -D variant=base --only slack,clocks,electrical,antenna,routing`` on
G21's final database, run beside the recorded run G21s so that its figures were in hand at landing::

    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.89878 ns (at least 0), u_engine[0].u_rotation.phase_iteration[23]_reg/Q
            to u_engine[0].u_rotation.phase_turn[5]_reg/D; 122 of 26417 endpoints miss, by 23.55 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 156.94 ps (at most 150), u_line_buffer.window_copy[23]_reg/CLK; 1 of 12210 pins over
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_boxcar.sums[20]_reg/Q 315.1 fF (at most 300)
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=7.7248e+06 period_ns=8.33 setup_slack_ns=-0.89878 hold_slack_ns=0.055284

So the clean run on this flow now routes without a marker or a short and meets hold (+0.055 ns) and antennas, where
G20 failed routing on 199 Metal4 shorts of boxcar clock nets. G21's tree and routes are not G20's, since the new
constraints change the timing that placement and the tree repair, so this does not show what caused G20's shorts;
G20's database no longer exists. Three misses are left:

* Setup at -0.899 ns, 122 endpoints, against E25s's -0.510 ns on G19's placement. The loop is the same, and G21's
  placement and tree reached the closing stage 0.07 ns worse and with twice the TNS.
* One capacitance miss, ``u_boxcar.sums[20]_reg/Q`` at 315.1 fF against 300 fF. Its net carries an antenna diode
  (``ANTENNA_98``) and a channel buffer. The antenna rounds come after the closing stage's electrical repair, so a net
  that they lengthen or load is not repaired again; this is the probable cause and was not checked against the net's
  wires before and after the rounds.
* Clock slew of 156.94 ps at one pin, ``u_line_buffer.window_copy[23]_reg/CLK``, at the typical corner. The flop
  hangs directly on the level-4 net ``clknet_4_14_0_u_line_buffer._991_`` (an sg13g2_buf_16 with 0.33 pF of wire on
  the flow's typical extraction), which also runs 970 um east to a far-sink buffer (``tree_sink_buffer_53``) and
  carries an antenna diode (``ANTENNA_575``) beside the flop.

**G21s**, the whole recorded run, was still running when this record was written. Every class that had ended by then
passed except electrical and clocks (FAIL, as G21q) and slack (OPEN): lock, design, size, placement, bench,
structure, grid, antenna, equivalence, coverage, mutants, rtl, parasitics, corners, crossings, macros, gatesim,
constrained, exceptions, sdc, power, IR drop, routing and LVS. Its DRC and the classes after it, and the own checks on
G21's final database, had not ended, and ``runs/signoff.csv`` still holds E25s.

Not checked: the scan-enable check on G21's final database, which gives the insertion delay that the integration note
is to carry, runs among the own checks after the recorded run and had not run; sign-off's clock skew figure on G21
(``clock_skew_ns``, G21q) is 1.297 ns, under the held-word check's 2 ns allowance, but which registers it spans, and
the skew between the request synchronizer and the decode registers in particular, was not read.
