Eighth pass
===========

This pass reads why G10 misses setup and idle power, changes the closing stage for both, and tries a floorplan change
(G12) and an RTL change (G13) for the two largest classes of setup misses. Timing is the flow's own at the slow corner
in ``func`` unless a line says otherwise. The tables come from ``make timing-probe`` (``scripts/timing_probe.tcl`` and
``scripts/timing_probe.py``) on G10's final database with the flow's extraction, and with ``PROBE_STAGE=6_cts`` on
its tree-stage database with placement estimates.

Where G10's setup misses come from
----------------------------------

On G10's final database the flow counts 562 failing setup endpoints (sign-off: 429). For the worst path to each, the
probe gives the tool's clock skew and the share of the data delay spent in stages that drive more than 80 fF::

    Failing setup endpoints: 562
    endpoints that would meet setup with no clock skew: 232
    endpoint unit         ends   worst   skew   data  >80fF
    u_engine_dispatch      210   -2.57   1.06   8.18    44%
    u_engine[0]            188   -1.20   0.37   7.90     3%
    u_boxcar                56   -3.41   0.83   7.91    30%
    u_config_regs           47   -2.58   0.88   8.26    71%
    u_product_output        37   -0.77  -4.45  12.72     3%
    u_pixel_input           22   -1.63  -4.48  13.10    23%
    u_clock_reset            2   -0.35  -4.44  12.62     0%

Three causes stand out.

* Long wires driven by small cells, in the dispatcher (the start normalization: ``entry_head`` into a 215 fF and a
  237 fF net from ``nor2_2`` and ``nor3_2``, 2.1 ns in one stage), in the configuration read (``nand3b_1``, ``inv_1``
  and ``nor2_1`` each driving 120 to 142 fF) and from the line buffer's capture registers in the channels into the
  boxcar's column adders of terms 2 and 5, which stand at the mouths: ``stored_fields[496]`` sits at (959, 832) um
  and its adder at x 1,593 to 1,840 um, y 1,255 to 1,504 um. The closing stage repaired slew, capacitance and hold but
  not setup.
* Clock skew. The units' branches differ: the boxcar's registers are clocked at 4.83 ns on average, the
  dispatcher's at 5.47 ns and the line buffer's at 5.34 ns (up to 5.97). 232 of the 562 endpoints would meet setup
  with no skew at all. The skew lies inside units as much as between them (the boxcar's registers alone span 4.43 to
  5.37 ns), so delaying whole gated branches would not remove it; it was not tried in layout.
* Logic depth in the rotation engine: 26 stages on average, 3% of the delay in heavy stages.

The tree stage saw less of the first cause. On G10's tree-stage database with placement estimates the dispatcher's
failing paths spend 14% of their delay in heavy stages, against 44% once routed, and the worst path into the boxcar
reads -1.51 ns there against -3.41 ns routed (its capture register's output net 0.307 pF estimated, 0.431 pF
extracted; the adder's last net 0.045 and 0.083 pF). Over every 20th signal net the estimate is close on average::

    estimate fF   nets sum ratio  median   90th
    0-5           4641      0.98    0.94   1.34
    5-10           911      1.04    1.04   1.28
    10-20          608      1.07    1.08   1.29
    20-40          443      1.07    1.06   1.30
    40-80          213      1.05    1.06   1.27
    80-160          75      1.09    1.02   1.50
    160-inf         63      1.05    1.03   1.41

so the misses come from the tail: one net in ten is 30 to 50% over its estimate, and the long nets through the
channel mouths are among them. Scaling the estimate would not move those nets alone, so setup is now repaired on the
extracted wires in the closing stage.

Where G10's idle power goes
---------------------------

The idle-power check measured 13.60 mW in the idle window against 70.46 mW in the workload. The check's power script
now also splits each window by kind of cell; run by hand with the check's idle activity on G10's final database
(typical corner, the flow's typical extraction)::

    kind other               129759 cells    0.0781 mW
    kind registers            12130 cells    2.7049 mW
    kind clock_gates            108 cells    0.1093 mW
    kind srams                   14 cells    0.0053 mW
    kind clock_buffers         3266 cells    5.5671 mW
    kind clock_dummy_loads     1185 cells    0.1874 mW
    kind delay_buffers          343 cells    4.9570 mW

The tree builder balances the early branches against the deep gated ones with chains of its largest buffer,
``sg13g2_buf_16``: 343 delay buffers, 139 of them in four chains of 31 to 37 at the root levels (``core_clk`` to the
ungated registers, and below ``clkbuf_0``, ``clkbuf_1_0_0`` and ``clkbuf_2_1_0``). Those stand above the root gates and
toggle at idle.

Changes to the closing stage
----------------------------

* Setup repair on the extracted wires (commit 087af69): sizing, pin swaps and rebuffering, after slew and capacitance
  repair and before hold repair. The global routes are the estimate of the nets that repair changes; without that
  source it timed them with no wire (EST-0027) and could not buffer (RSZ-0075). On G10's routed database one pass took
  under three minutes: 438 buffers, 245 cells sized up, worst slack -3.34 to -2.42 ns with changed nets on estimates,
  and -2.74 ns with the old extraction read back over every net that kept its name.
* The incremental global route allows overflow (commit 3b6a7a7). The first closing run with setup repair (G11) stopped
  in hold repair with GRT-0232 once the global routes were the estimate. A second start of G11 failed when its script
  was changed on disk while it ran (the tool reads the script as it goes); it was stopped, and G11b replaces it.
* Delay chains (commit d8bde60, ``flow/clock_chains.tcl``): every buffer of a chain that drives only the next one
  becomes ``sg13g2_buf_2`` (``CHAIN_BUFFER``), the last keeps its size, and each chain then loses as many buffers from
  its end as its added delay makes whole stages. On G10's final database with its extraction: 39 chains, 273 buffers
  resized, 56 taken out, the arrival at each chain's last buffer within -0.074 to +0.259 ns of before; register clock
  arrivals moved by a median of -0.12 ns (1st to 99th percentile -0.51 to +0.05 ns), since the chains' drivers carry
  less load. Setup TNS went from -466 to -362 ns, worst setup -3.41 to -3.37 ns and hold -0.27 to -0.17 ns. Idle power
  on that database with the check's idle activity fell from 13.60 to 9.89 mW (delay buffers 4.96 to 1.28 mW).

Hold repair after setup repair
------------------------------

With the global routes as the estimate, hold repair behaves differently. In G10's closing stage, which timed changed
nets with no wire, it found 1,287 endpoints and inserted 522 buffers. After setup repair on the global-route estimate
it finds about 1,025 and stops after 13 resized cells and one buffer, and on its own view hold TNS goes from -39 to
-0.51 ns (G11's first try and G11b alike). Two trials of the closing stage's script on G10's routed database, variants
of the script run by hand with the stage's settings, read it further:

=====  ==========================================================  =================================================
Trial  Order                                                       Result
=====  ==========================================================  =================================================
H1     setup repair, extraction read again, hold repair            1 hold buffer; with the extraction read over it
                                                                   again: hold -0.18 ns, TNS -3.03 ns; setup -2.70 ns
H2     hold repair with no estimate (as G10), a new incremental    532 hold buffers, hold +0.05 ns on the
       route, the estimate, setup repair                           extraction; setup repair then stopped with
                                                                   RSZ-0074 (a net whose global route reaches one of
                                                                   its two pins)
=====  ==========================================================  =================================================

The closing stage keeps setup before hold, as committed. Sign-off's hold figures below judge it.

Runs
----

G11 and G11b ran the closing stage on G10's routed database, so that only the closing stage changed. Neither reached
a final database:

* G11 (commit 087af69) stopped in hold repair with GRT-0232 once the global routes were the estimate; commit 3b6a7a7
  lets the incremental route allow overflow. Its second start failed when its script was changed on disk while it ran
  (the tool reads the script as it goes), and it was not started again.
* G11b (commit d8bde60, with the delay chains) stopped with EST-0104 after the chains' netlist edits; commit f4aca12
  shrinks the chains before the incremental route. Its next start passed setup repair (390 buffers, 209 cells sized
  up, -3.34 to -2.37 ns on the flow's view), hold repair (one buffer, as above) and the first detailed route (1,352
  changed cells on 2,547 nets), then stopped with DRT-0352 (route guides congested) in the first antenna round.
  Commit 6922759 set the router's overflow flag before antenna repair; G11b stopped the same way again, and commit
  a54681d gives antenna repair its own ``-allow_congestion`` instead. G11b was then left, so that G13 had the cores.

G12 (``CAPTURE_AT_MOUTH``, ``make`` from synthesis at commit 2eec9af): the 224 capture registers that feed the
column adders of terms 2 and 5 stood at the mouths, beside their adders, in placement. After the tree the flow read
-1.13 ns and -50.5 ns TNS (G10: -1.36 and -134.7) with 907 hold buffers, but global routing left 3,607 overflows
(G10: 22), 2,620 of the entries on gcells with no capacity, in the channels of the two middle macro rows between x
800 and 1,550 um, where the mouths now carry the SRAM outputs to the registers. The flow refused detailed routing.
The floorplan keeps the code as the setting ``CAPTURE_AT_MOUTH``, off; off, it writes the same floorplan database as
before (every instance's group, location and status, and every channel row list, compared on one netlist).

G13 (the dispatcher's RTL change, commit 7e16313; ``make`` from synthesis): the normalizing shift of each window is
formed from its sums as it arrives and queued with it, so the cycle after the head loads only shifts. The bench,
the model tests and the function checks (lock, design, bench, mutants, coverage) pass on it; the mutant survivors
are the four that the bench note already lists. The stages up to detailed routing ran at earlier commits whose trees
differ from 7e16313 only in the closing stage's script.

=========================  ==================  ==================  ==================
Figure (flow, slow)        G10                 G12                 G13
=========================  ==================  ==================  ==================
After the tree             -1.36 / -134.7 ns   -1.13 / -50.5 ns    -1.30 / -42.4 ns
Hold buffers in the tree   640                 907                 96
stage
Global-route overflow      22                  3,607 (refused)     212
Detailed route             2 markers           ..                  54 markers, 43 min
Routed, before closing     -3.34 / -455 ns     ..                  -2.94 / -181 ns
=========================  ==================  ==================  ==================

On the tree-stage databases with placement estimates, the probe counts 199 failing endpoints in G13 against 365 in
G10; the dispatcher's fall from 185 to 54, and its worst path is now the new one from the boxcar's sums into the
queued shift (-1.45 ns on the probe's estimate, 8.6 ns of data delay from the boxcar's register across to the
dispatcher). The rotation engine's loop (109 endpoints, -1.30 ns) is the worst class after the tree.

G13's closing stage first ran with the default repair sequence and stopped with GRT-0183 (heap underflow in the
global router's maze routing, net ``u_boxcar.sums[149]``) at the end of the incremental route; it was started again
with ``ECO_SETUP_SEQUENCE=sizeup,swap`` on the command line, which changes fewer nets. That run repaired setup to
-1.16 ns and -201 ns TNS on the flow's view (256 cells sized up, 295 pin swaps), hold from -0.485 to +0.044 ns with
three resized cells, and its first detailed route ended at 81 markers after ten iterations; it then stopped with
DRT-0352 in the first antenna round (444 nets over the ratio), before commit a54681d. It was started again at commit
a54681d with the same sequence. With antenna repair's own ``-allow_congestion`` it got past the point where G11b and
the previous start had stopped: the first antenna round found 444 nets over the ratio, inserted 868 diodes, and its
detailed route was running (2,687 violations after its second iteration) when this record was written. G13 has no
final database, sign-off run or own checks yet.

Noticed and left
----------------

* ``flow/clock_chains.tcl`` takes a buffer out of a chain with the same six lines as the clock tree stage's removal
  of the delay buffers before the SRAM clock pins. Sharing them would change the tree stage's script, and with it
  every stage after it, for no change in the result.
* Two syntheses of the same inputs wrote netlists whose internal net names differ (``u_boxcar._71_`` against
  ``u_boxcar._36_``), so a rerun of synthesis reruns every later stage.
* The delay chains are only the larger part of the idle clock power: the tree's other buffers draw 5.57 mW in G10's
  idle window, most of them above the root gates.
