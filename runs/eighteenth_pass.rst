Eighteenth pass
===============

This pass tries to take G22, the whole run of the repeatable flow, through its closing stage. G23 ran that stage on
G22's routed database and was stopped, since its detailed routes could not clear 76 shorts over one SRAM. We traced
every one of them to a single clock net that crosses the macro rows, changed the routing stage's clock split so that
such a net gets a twin at the far channel's mouth, and started the whole run again from an empty build (G24). The RTL, the netlist and the
constraints are unchanged.

G23
---

**G23** is ``make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record`` in a clean clone of commit f2cad5f over
G22's build. Every stage up to detailed routing was G22's, since their inputs had not changed, and the closing stage
ran anew. It repeated G22's closing stage exactly as far as G22 had gone (six rebuffer chain buffers out, 135 slew
and 292 capacitance violations, 306 buffers in 373 nets, 58 hold buffers, one hold pad, 1,490 cells on 2,837
nets). Setup repair went from -0.983 ns to -0.610 ns on the stage's own view. The detailed route then stalled::

    [INFO DRT-0199]   Number of violations = 38.
    antenna round 1: 431 nets over the ratio
    ...
    [INFO DRT-0199]   Number of violations = 76.
    antenna round 2: 29 nets over the ratio

Each antenna round's route ran all ten iterations, about 45 minutes a round, with up to eight rounds to come, so the
run was stopped in its second round.

Cause
-----

All 76 markers are shorts on Metal4 between ``clknet_5_24_0_u_boxcar._154_`` and VDD or VSS, at x 1,330 to 1,352 um
and y 1,480 to 1,663 um, which is over ``u_sram_11``. They lie where the Metal5 straps of the macro grid meet the
SRAM's VDD!/VSS! pins, which run upright on Metal4 across the whole macro. The SRAM's obstructions cover Metal1 to
Metal3 over the whole macro, and on Metal4, where we read its view between x 530 and 546 um of the macro, pins and
obstructions leave gaps of 0.26 um between them. The same net made 38 of the 75 markers that G22's detailed routing
left (the other 37 were on Metal2 and were cleared by the closing stage).

The net is a branch of the boxcar's gated tree. Its driver stands at (1,593.1, 1,466.6) um, 0.4 um east of the
channel spans, beside the mouth of the channel under ``u_sram_11``. It drives one register in that channel, one
beside the macro block, and the far-sink buffer ``tree_sink_buffer_83`` at (1,169.3, 1,731.2) um, deep in the
channel above the SRAM. The routing stage's clock split gave loads in another channel a twin of their driver only
when the driver itself stood in a channel, so it skipped this net. Global routing then took the net straight across
the SRAM on Metal2, which has no capacity there, rather than detour along the narrow column east of the macros::

    Metal2          327410        188699           57.63%             0 /  1 / 30
    Total          2900425       1085721           37.43%             5 /  2 / 70

Thirty of G22's 70 overflows were this net's, one in each global-routing cell over the SRAM.

The path behind G22's -7.29 ns before the closing stage was read as well. It runs from
``u_config_regs.threshold_index[1]_reg`` to ``staged_word[13]_reg`` through four small gates
(sg13g2_a22oi_1, a21oi_1, nor4_1, nor2b_1) that each drive 0.10 to 0.20 pF of routed wire, with slews up to 3.9 ns.
Those are slew and capacitance misses. After the closing stage's ``repair_design`` the same endpoint was still the
worst, at -0.983 ns, when setup repair started.

Change
------

The routing stage's clock split now also takes a driver that stands in the logic region (commit 4184000). It keeps
the loads of the channel nearest to it, and the loads of every further channel move to a twin at that channel's
east mouth, as for a driver inside a channel.

T7 is the routing stage's global route with this script on G22's tree-stage database, at eight threads:

==================================  =====================  =====================
Figure                              G22 routing stage      T7
==================================  =====================  =====================
Clock pin groups moved to twins     69                     72
Global-route overflow               70 (30 on Metal2)      40 (none on Metal2)
Overflow over an SRAM               30                     none
Nets with a guide inside an SRAM    1                      none
Setup after global route            -2.19 ns               -2.05 ns
Hold after global route             -0.99 ns               -0.93 ns
==================================  =====================  =====================

The three new twins serve ``clknet_5_24_0_u_boxcar._154_``, ``clknet_5_16_0_u_boxcar._154_`` and
``clknet_4_8_0_u_line_buffer._0_``. All 40 overflows that are left lie in the south-east corner, at the
configuration registers (x above 2,400 um, y below 300 um). The guide count comes from a probe script that was not
committed; it reads the routing guides and the macro outlines and lists each net whose guide reaches more than one
global-routing cell into an SRAM. It found G22's net in G22's guides and nothing in T7's.

T7's detailed route on the same database (the flow's script, ten threads on seven cores, stopped for 43 minutes
while a CI replay ran) was still running when this record was written, so it is not yet shown that the shorts over
``u_sram_11`` are gone after detailed routing.

G24
---

**G24** is ``make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record`` in a clean clone of commit 4184000 with an
empty build, at eight threads. Synthesis, the floorplan, the power grid and scan wrote the same files as G22's, byte
for byte. Global placement did not: its log equals G22's up to the second step of the initial placement, where the
wire length differs (6,132,380,456 against 6,122,655,786 in database units), and every later figure differs with it.
Four starts of the same script on G24's own scan database, two of them pinned to eight cores and two not, in both
checkouts, all repeated G22's figure at that step, so the cause was not found. G24 is therefore another placement,
and T7 does not stand for it.

After the tree G24's setup stood at -0.61 ns (-5.98 ns TNS) and hold at -0.03 ns, better than G22's -1.13 ns and
-0.09 ns. Global routing left 945 overflows, where G22 left 70::

    Metal2          327410        190300           58.12%             0 /  4 / 272
    Metal4          791287        222859           28.16%             0 /  6 / 592
    Total          2900449       1095811           37.78%             3 / 12 / 945

All but one of them lie in the south-east corner (x 2,000 to 2,800 um, y below 200 um), at the configuration
registers and the root of the tree, and no guide reaches into an SRAM. The flow's gate passes up to 2,000, so
detailed routing started; it was still running when this record was written.

What this leaves open
---------------------

* No whole run of the current flow has reached its final database or sign-off. G24 has to pass detailed routing,
  the closing stage (about three hours in G21, longer while markers remain), the last stage and the sign-off run
  (85 minutes in E27s), which takes more than one working session.
* Global placement is not shown to repeat at a fixed thread count (G24 against G22), so a clean build can land on a
  placement that routes worse than the recorded one.
* The south-east corner, where the configuration registers stand beside the root of the tree and its delay chains,
  is where global routing overflows in every base run of this flow (G22: 43 of 70; T7: all 40; G24: 944 of 945)
  and in every ``narrow`` run. Nothing in this pass changes it.
* The guide check that found the SRAM crossing is a probe and not part of the flow, so a net that crosses an SRAM in
  a later placement would again show up only as markers after detailed routing.
