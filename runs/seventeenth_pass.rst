Seventeenth pass
================

This pass makes the whole run work from a clean checkout. ``make signoff`` from a clean checkout of commit 2b32739
stopped in the closing stage of the base revision, so no sign-off of ``base`` was made, and the ``narrow`` revision
stopped where the flow refuses detailed routing. The RTL is unchanged.

Causes
------

Three things kept a clean build from following the recorded runs, and the last of them stopped it:

* Synthesis wrote another netlist on every run. Yosys's ``splitnets`` adds the wires that it splits in the order of
  their memory addresses, so the internal nets took other names and the netlist another order each time. Two
  syntheses of commit 2b32739 in two checkouts differed in 18,341 lines of the netlist, and two in one checkout
  differed from that pass on (checked on each step's RTLIL dump), with the same cell count. No clean build could
  repeat a recorded run's netlist.
* The flow's default was four threads, and every recorded base run from G19 on was made at eight.
* The closing stage stopped in ``repair_design``. It times changed nets on the global routes that the router rebuilds
  from the routed database's guides, and ``repair_design`` lays the buffer tree of a net that it repairs along that
  route. For some nets the rebuilt route does not reach every pin.

G22a
----

**G22a** is ``make VARIANT=base eco`` in a clean clone of commit 2b32739, at the flow's default of four threads, on
one synthesis of that commit. It ran beside G22 and N30, so its times are not the flow's alone. After the tree setup
stood at -0.28 ns (-3.38 ns TNS) and hold at +0.05 ns; global routing left 76 overflows; detailed routing ended with 38
markers. The closing stage then stopped::

    [WARNING EST-0026] Missing route to pin u_boxcar.history\[672\]_reg/SCD in net u_boxcar.history\[502\].
    ...
    rebuffer chains: 0 buffers taken out
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_boxcar.history\[502\]_reg/Q' and net
    'u_boxcar.history\[502\]' at grid (1213200, 1760400): found route to 1 pins, expected 2
    Error: eco.tcl, 59 RSZ-0074

The net has two loads, and the estimate from the rebuilt routes had already found no route to one of them, the scan
input of ``history[672]``. No rebuffer chain was taken out ahead of the repair, so the fault lies in the route rebuilt from the
guides, not in an edit of the stage.

Changes
-------

* Synthesis sorts the design after each ``splitnets`` (commit 43c53a0). Then syntheses by ``make`` in three
  checkouts (one of them the CI replay of commit fb7b581, with an empty home) and two more in a fourth checkout, with
  the same script and an RTLIL dump after each step, wrote the same netlist, byte for byte. It has 109,452 cells in
  the unit table, where the syntheses before had 109,519.
* The thread count is fixed at eight in ``flow/config.mk`` (commit a5393e0).
* The closing stage's ``repair_design`` builds its buffer trees on Steiner trees of the placed pins, with the
  estimates of the nets that change after it taken from the global routes again (commit fb7b581). A probe ran the
  changed stage's script on G22a's routed database up to the end of its incremental global route::

      [INFO RSZ-0034] Found 99 slew violations.
      [INFO RSZ-0036] Found 267 capacitance violations.
      [INFO RSZ-0038] Inserted 278 buffers in 320 nets.
      ...
      1133 new, resized or moved cells on 2192 nets
      worst slack max -1.36
      worst slack min 0.10

  Its detailed routes and antenna rounds were not run, and G22a is not taken further, since its netlist is one that
  the flow no longer writes.

G22 and N30
-----------

**G22** is ``make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record`` with the flow of commit fb7b581 in a clean
clone, every stage anew at eight threads. After the tree setup stood at -1.13 ns (-12.52 ns TNS) and hold at
-0.09 ns; global routing left 70 overflows and detailed routing 75 markers. On the routed database's extraction setup
read -7.29 ns (-63.33 ns TNS) and hold -0.14 ns before the closing stage. That stage took out six rebuffer chain
buffers and passed ``repair_design`` on Steiner trees, where the rebuilt routes of the kind that stopped G22a were
there too::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net26268. The following pins are not
    covered: u_engine\[0\].u_rotation.angle_iteration\[29\]_reg/D .
    ...
    [INFO RSZ-0034] Found 135 slew violations.
    [INFO RSZ-0036] Found 292 capacitance violations.
    [INFO RSZ-0038] Inserted 306 buffers in 373 nets.

Setup repair then started at -0.983 ns on the stage's own view; the path behind the -7.29 ns before the repair was
not read. The stage was still running when this record was written, so G22 has no closing-stage, final or
sign-off figures yet. Its closing stage runs the script of commit fb7b581; the comment above ``repair_design`` was
reworded after it started, with no command changed.

**N30** is ``make VARIANT=narrow route`` with the same flow and netlist. The floorplan starts at 61.4%, setup after
the tree stood at -0.82 ns (-8.74 ns TNS) and hold at +0.04 ns, and global routing left 37,290 overflows, 36,927 of
them in the south-east corner (x above 2,000 um, y below 1,000 um), so the flow refused detailed routing::

    global route left 37290 overflows, over 2000: not routed
    make: *** [Makefile:170: build/klodzko-narrow/7_route.odb] Error 1

=============================  ====================  ====================  ====================  ====================
Figure                         G21 (1757655)         G22a (2b32739)        G22 (fb7b581)         N30 (fb7b581)
=============================  ====================  ====================  ====================  ====================
Threads                        8                     4                     8                     8
After the tree, setup          -0.70 ns, -20.1 ns    -0.28 ns, -3.38 ns    -1.13 ns, -12.52 ns   -0.82 ns, -8.74 ns
After the tree, hold           ..                    +0.05 ns              -0.09 ns              +0.04 ns
Global route overflow          0                     76                    70                    37,290
Detailed route markers         4                     38                    75                    not routed
Routed, before closing stage   -0.79 ns, -34.9 ns    -0.99 ns, -24.21 ns   -7.29 ns, -63.33 ns   not routed
Closing stage                  passed                stopped, RSZ-0074     running               not run
=============================  ====================  ====================  ====================  ====================

What this leaves open:

* No whole ``make signoff`` of the current flow has ended. The sign-off figures in the README are E27s's, made by the
  flow of commits 1757655 and 5ca049d on a netlist that the flow no longer writes, so a build of the current flow
  does not repeat them.
* The setup figure after the tree moved by 0.85 ns between G22a and G22 with no change of RTL or constraints, from
  the synthesis's wire order (which also changed 67 cells of the netlist) and the thread count alone.
