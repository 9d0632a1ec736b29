First full pass
===============

Run G1 took the RTL of commit 2bd0082 (88,176 cells before scan) through the whole flow of commit 611a95e to a
routed database and GDS, for ``base``: placement P10, the clock tree of run C4, global routing, fill, detailed routing,
the final database, extraction and the GDS. Antenna repair and hold repair on global-route parasitics were switched
off for this run (``ROUTE_ANTENNA_REPAIR=0``, ``ROUTE_REPAIR_HOLD=0``), for the reasons below. Detailed routing ran at
14 threads, the other stages at 8. Sign-off was run in parts with ``--only`` (G1a: timing, layout and logic; G1b: power, IR drop,
DRC and LVS; G1c: equivalence and crossings again), and DRC had not finished when this record was written, so the whole run of ``signoff run signoff/klodzko.toml`` is still to be made.

Global route
------------

The first global route overflowed on Metal4 only, one net on each of 432 gcells over the macro block::

    Metal4          743517        215850           29.03%             0 /  1 / 432
    [ERROR GRT-0116] Global routing finished with congestion.

Those gcells have no vertical track at all (capacity 0), since Metal2 and Metal4 are blocked over the SRAMs. The
route stage now allows that overflow and lets detailed routing judge it. Antenna repair then inserted 385 diodes and
151 jumpers, but the reroute after the diodes had not ended after 35 minutes, and hold repair with incremental
routing made no step in 15 minutes. Both are settings now, and both were off in G1.

Detailed route
--------------

========  ==========  ========================================
Pass      Violations  Note
========  ==========  ========================================
0         36,148      10.5 minutes
1         9,625
2         8,442
3         834
5         582
7 to 10   546         no progress after pass 7
========  ==========  ========================================

A first attempt ran on to pass 16 at 540, so the stage now stops after ten passes. Of the 546 markers, 540 are on seven
nets, almost all Metal4 shorts to the SRAMs' supply pins::

    violation type: Short
        srcs: net:VSS net:net18313
        bbox = (182.7800, 372.8150) - (182.9800, 376.0450) on Layer Metal4

Each of the seven is a long-wire or fan-out buffer net of the line buffer that ``repair_design`` made to serve SRAM
pins in two channels at once, for example ``net27846``, driven in the channel at y = 325 um and loading
``A_ADDR[1]`` of ``u_sram_0`` and ``u_sram_1`` and a buffer in the next channel at y = 752 um. The only vertical way
between those channels is across a macro pair. The fix is structural: each channel needs its own copy of the address,
enable and mask registers, so that no net joins two channels, or the buffering must be kept to one channel.

Sign-off, first figures
-----------------------

The checks that ran (timing, layout without DRC and LVS, logic without ``rtl``) gave the results below. Equivalence and
crossings were run a second time (G1c) once the configuration had its scan and crossing entries. The crossing of the
register port's address, data and write words is listed as scheme ``other``: the core samples them every cycle and
uses its copies only after the synchronized request, which the tool takes on the reason and does not verify.

=============  =======  ======================================================================================
Check          Result   Figure
=============  =======  ======================================================================================
size           pass
placement      pass
macros         pass
grid           pass
structure      pass
corners        pass
sdc            pass
constrained    pass
exceptions     pass
slack          open     setup -3.59 ns (func, slow; ``u_pixel_input.slot_valid_reg`` into calibration), 751
                        endpoints; hold -0.43 ns slow, -0.36 ns fast (scan link into the dispatch); shift hold
                        -1.02 ns from ``core_rst_n``; recovery -0.21 ns
clocks         fail     port-register skew 1.24 ns at the slow corner (at most 0.5); two clock pins at 158.7 ps
                        slew (at most 150)
electrical     fail     145 slew, 179 capacitance and 59 fanout misses at the slow corner, the fanout misses
                        on clock buffers with 16 loads
antenna        fail     390 nets, for example ``cfg_wdata[5]`` at a ratio of 357 (repair was off)
parasitics     fail     32 nets without full parasitics (the seven shorted nets and their neighbours)
equiv          pass     after G1a failed it: the configuration now holds an ``[[inserted]]`` entry for the scan
                        chains (compared with ``scan_en`` and ``scan_mode`` at 0)
crossings      pass     after G1a failed it on 711 unlisted crossings: ``[[crossing]]`` entries now give the two
                        reset synchronizers, the request and done synchronizers and the held words
power, ir      error    the parasitics do not fit the layout: port buffers were named after their ports
                        (``scan_out[0]_buffer``), and the bracket in the name does not survive
lvs            fail     10 of 11 items pass; 2 shorts: VDD with VSS through ``net19831`` (one of the seven nets
                        over the macros) and ``net24843`` with a config_regs clock net (the Metal2 marker)
drc            not run  the kit's deck was still running when this record was written
=============  =======  ======================================================================================

The flow's own timing on its extraction (one corner, slow libraries) read -3.20 ns setup and -0.70 ns hold. The
calibration path that binds here was closed in RTL after this netlist (commit b2febf4, where calibration has
+0.70 ns at placement), so the routed setup figure belongs to the older RTL.

What follows
------------

* Line buffer: a copy of the SRAM address, enable and mask registers for each channel, so that no net crosses a macro
  pair; then antenna and hold repair on the routed estimate can run.
* Port buffers named without brackets, so that power and IR drop can be measured.
* A clock tree with less depth and the branch balance of run C5, then an ECO stage for hold and the electrical misses
  on the routed database.
* The whole sign-off run with ``--record`` for ``runs/signoff.csv``.
