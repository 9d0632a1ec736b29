Fifteenth pass
==============

This pass mends the two misses besides setup that G21's sign-off classes left, one capacitance pin and one clock slew
pin, by a last stage on G21's closing-stage database (E27), and runs the whole recorded sign-off on the result
(E27s). The RTL, the netlist, the placement, the tree and the routing are G21's. G21s, the recorded run on G21's own
final database, ended with the session before its DRC and own checks, after every class up to LVS had run with the
figures that the fourteenth pass record gives.

Causes
------

Both misses come from what the closing stage does after its repair, and from a corner that it does not load. Its
antenna rounds reroute nets and add diodes once slew and capacitance have been repaired, and it times the slow and
fast corners only, while sign-off holds register clock pins to 150 ps at the typical corner. A probe on G21's final
database with each corner's extraction read the two nets:

* ``u_boxcar.sums[20]`` is driven by an sg13g2_sdfrbpq_1 at (938, 285) um and runs to a channel buffer at (1644, 758),
  beside which the antenna diode ``ANTENNA_98`` stands. Its wire is 0.273 pF at the typical corner and the pin reads
  0.315 pF at the slow one, against the cell's 0.300 pF. Before the closing stage its neighbours ``sums[18]`` and
  ``sums[21]`` were over the limit and this net was not, so it was lengthened in the closing stage's routes.
* ``clknet_4_14_0_u_line_buffer._991_`` is an sg13g2_buf_16 at (1874, 1030) um with eight loads and 0.326 pF of wire.
  One load, the far-sink buffer ``tree_sink_buffer_53``, stands at (2840, 882), 967 um east. The flop
  ``window_copy[23]_reg``, 148 um from the driver, sees 156.9 ps at the typical corner and 218.5 ps at the slow one.
  It was the only register clock pin over 140 ps at the typical corner. (Four SRAM clock pins read 152 to 299 ps
  there; sign-off's clock check counts the 12,210 register pins, and the SRAMs are held to their Liberty limit.)

Change
------

A stage after the closing stage, ``7_4_electrical`` (commit 5ca049d), reads the closing stage's database with the
slow, typical and fast extraction in one session:

* A tree net with a register clock pin over 140 ps at the typical corner hands every repeater load more than 600 um
  from its driver to an sg13g2_buf_8 placed beside the driver.
* A driver over its slew or capacitance limit at any corner is sized up within its family, since a new buffer would
  need more antenna rounds.
* Hold is repaired with the flow's margin of 0.05 ns, only new and resized cells move, only their nets lose their
  wires, and the detailed route and the antenna rounds follow as in the closing stage.

The final database is written from this stage. Its legalization, rerouting and antenna rounds repeat the closing
stage's script, which was left as it is so that G21's closing-stage database stays the one that the flow rebuilds.

E27
---

**E27** is ``make electrical`` and ``make final views`` on G21's closing-stage database, at commit 5ca049d::

    before the electrical check:
    tns max -27.22
    worst slack max -0.90
    worst slack min 0.02
    clock nets with register pins over 0.14 ns at the typical corner: 1
      clknet_4_14_0_u_line_buffer._991_: u_line_buffer.window_copy[23]_reg/CLK 0.1569 ns
      clknet_4_14_0_u_line_buffer._991_: 1 far repeaters moved to clock_branch31793
      u_boxcar.sums[20]_reg: sg13g2_sdfrbpq_1 sized up to sg13g2_sdfrbpq_2
      u_line_buffer.window_copy[23]_reg/CLK now 0.0671 ns at the typical corner

The later clock of the split branch took ``window_copy[20]_reg/SCD`` to -0.005 ns of hold, and hold repair added three
buffers. Five cells moved in legalization (at most 26.7 um) and 14 nets were routed again. The detailed route ended
with no marker (936, 692, 673, 8, 4, 4, 0), in 12.5 minutes beside a second start of the same stage that was stopped
before it wrote anything. The first antenna round found 3 nets and added 4 diodes, and its route (7.2 minutes) ended
with no marker; the second found none. The stage took 39 minutes.

================================  =====================  =====================
Flow figure                       G21 final database     E27 final database
================================  =====================  =====================
Setup, slow (flow view)           -0.90 ns, -27.22 ns    -0.90 ns, -27.93 ns
Hold (flow view)                  +0.02 ns               +0.04 ns
Slew and capacitance misses       one (315.1 fF)         none
Register clock pins over 140 ps   1 (156.9 ps, typical)  none (typical)
================================  =====================  =====================

The final report's fanout list holds 35 pins, each counting antenna diodes, which sign-off sets aside (its
fanout items pass).

E27s
----

**E27s** is ``make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record THREADS=8`` on E27, at commit 5ca049d::

    OPEN  slack        35 of 36 items passed, 672 s
            fail setup/func/slow_1p08V_125C: -0.8987 ns (at least 0), u_engine[0].u_rotation.phase_iteration[23]_reg/Q
            to u_engine[0].u_rotation.phase_turn[5]_reg/D; 122 of 26417 endpoints miss, by 24.11 ns in all
    PASS  electrical   19 of 19 items passed, 622 s
    PASS  clocks       16 of 16 items passed, 1070 s
    PASS  routing      6 of 6 items passed, 1292 s
    PASS  lvs          11 of 11 items passed, 2010 s
    PASS  drc          3 of 3 items passed, 5112 s
    SIGNOFF OPEN klodzko-base (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other class passed as well (lock, design, size, placement, structure, bench, antenna, grid, equivalence,
coverage, crossings, parasitics, corners, macros, gatesim, power, constrained, exceptions, sdc, rtl, mutants, IR drop,
goals). The figures that mended the two misses:

================================  ======================  ======================
Sign-off figure                   G21q                    E27s
================================  ======================  ======================
Setup (slow)                      -0.899 ns, 122, -23.55  -0.899 ns, 122, -24.11
Hold (worst of modes, corners)    +0.055 ns               +0.059 ns
Clock slew (typical)              156.94 ps, 1 pin over   117.84 ps, none over
Capacitance (slow)                315.1 fF, 1 pin over    none over
Port register skew, core_clk      pass                    0.346 ns (at most 0.5)
Clock skew figure                 1.297 ns                1.295 ns
================================  ======================  ======================

The worst capacitance pin is now an SRAM output at 47.1 fF against 64 fF, and the worst register clock pin
``u_line_buffer.write_copy[13]_reg/CLK``. Power reads 55.81 mW on the workload and static IR drop 0.058%.
The DRC deck ran 862 rules with no marker; density was not checked. The run took 85 minutes to its verdict, most of
it in DRC, and the own checks followed::

    PASS scan_shift: 8 chains, 12210 flops, every pattern at scan_out after exactly its chain's length
    PASS reset_xsim: 7 control outputs known in all 120 samples over 100 core_clk cycles after reset release
    PASS idle_power: idle 8.490 mW is 14.4% of workload 58.769 mW (standard cells, typical corner,
    6_final.odb less 147903 fill cells, 6_final.typ.spef, propagated clocks, limit 15%)
    PASS held_words
    PASS scan_enable

The floorplan check passed, and each own check failed as expected on its faulty input. ``make signoff`` ended with
status 0. Chains 0 to 6 hold 1,733 flops each and chain 7 holds 79.

Scan enable
-----------

``make scan-enable`` on E27's final database, with both corners' extraction and the trees propagated::

    setup: 12319 scan enable pins, insertion delay 1.798 to 6.127 ns, worst slack 19.636 ns
    hold: 12319 scan enable pins, insertion delay 0.478 to 1.790 ns, worst slack 0.199 ns
    PASS scan_enable

The integration note gives these figures. They are 0.36 ns shorter at the longest than on G21's placed database
(6.482 ns, estimates and ideal clocks).
