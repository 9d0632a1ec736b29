Trial placement of the base revision
====================================

We placed the one-engine netlist of the first synthesis (88,850 cells before scan) on the designed floorplan with the
project flow (``make ci-flow-base``): floorplan and pins, power grid, scan replacement, global placement, scan
stitching, then a timing report at the slow corner with estimated wires and ideal clocks, and a global-route
congestion estimate. Runs P1 to P5 are at 6 threads on the working tree between commits e085fd4 and 25ee26d; P6 is the CI run at 4 threads.

Floorplan
---------

``flow/floorplan.py`` sizes the core from the scan-inserted cell area and places the 14 macros in two columns of seven
against the west, north and south edges, face to face in pairs, with four pin channels opening east.

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Scan-inserted standard-cell area           1,718,779 um2
Area left free by macros and halos         3,437,932 um2
Utilization                                49.995%
Die                                        2835.36 x 2014.74 um
Channel height                             161.95 um
``narrow`` strip for 56%                   183.84 um (not yet placed)
Scan chains                                7 x 1,474 to 1,475 (core), 79 (register port)
=========================================  ==========================

The floorplan check passes on the placed database, and fails, naming every planted fault, on the faulty copy that
``tests/faults/floorplan_fault.py`` makes.

Runs
----

**P1, timing-driven placement.** ``global_placement -timing_driven`` stopped in its virtual repair::

    [CRITICAL RSZ-2008] buffering pin u_engine\[0\].u_rotation.minus_sum.adder._130_/X: wire step options empty

An earlier two-engine trial of the same script had run through, so this is a property of the netlist and the tool, not
of the floorplan. We made timing-driven placement an option (``PLACE_TIMING_DRIVEN``, off) and went on without it.

**P2, plain placement.** With no repair after placement, WNS was -138.9 ns: synthesis removes ABC's buffers, so every
high-fanout select and enable was one unbuffered net.

**P3, plain placement and electrical repair.** ``repair_design`` after ``estimate_parasitics -placement`` inserted about
14,000 buffers. The report::

    mode func setup_wns_ns -18.777 setup_tns_ns -23727.120 hold_wns_ns -0.391 setup_failing_endpoints 12264
    mode shift setup_wns_ns 12.894 setup_tns_ns 0.000 hold_wns_ns -0.391

Worst setup slack by unit (func, slow corner):

===========================  =========================================  ========
Unit                         Worst endpoint                             Slack ns
===========================  =========================================  ========
``rotation_engine``          ``angle_re_vq[16]_reg/D``                  -18.78
``boxcar``                   ``column_sum[15]_reg/D``                   -6.61
``calibration``              ``sum_imag[34]_reg/D``                     -6.56
``coherency``                ``coh_terms[132]_reg/D``                   -6.43
``engine_dispatch``          ``ring[6][145]_reg/SCE``                   -3.32
``line_buffer``              ``lb_rows[392]_reg/SCE``                   -3.16
``config_regs``              ``coef[268]_reg/SCE``                      -2.00
===========================  =========================================  ========

The worst paths are not logic depth alone. Every one starts with a chain of sg13g2_buf_1 fan-out buffers, each
driving 0.15 to 0.27 pF at about 1 ns a stage, for example in the engine::

    ^ u_engine[0].u_rotation.token_valid[9]_reg/Q (sg13g2_sdfrbpq_1)     0.440
    ^ fanout22049/X (sg13g2_buf_1)                                       1.402
    ^ fanout22023/X (sg13g2_buf_1)                                       2.370
    ^ u_engine[0].u_rotation.angle_cordic._2948_/X (sg13g2_or4_1)       4.522
    ^ fanout19383/X (sg13g2_buf_1)                                       5.834

so the repair leaves weak buffer trees that sizing has not yet touched. The ``SCE`` endpoints are the scan enable, a
net of 10,400 pins with half the core period as its input delay. Under them lie real long paths: the engine's select
fan-out into its CORDIC passes, and single-cycle 7-row sums and multiply-accumulates in the boxcar, calibration and
coherency, which the unit-level trial timing showed already within 0.1 ns of the period before wires.

Global-route estimate: 47.4% usage and 20,634 overflow, spread thinly (at most 6 in one cell), most of it on Metal4
(8,224) and Metal5 (5,097), where only the pixel inputs and the top layers cross the macro block.

**P4, timing repair at placement.** ``repair_timing -setup`` (three passes, all moves) after ``repair_design`` took
WNS from -18.74 to -4.40 ns and TNS to -4,066 ns in about four minutes, with 947 buffers and 1,736 cells sized up, and
stopped short (RSZ-0062). One of its buffers was left outside the core, so the report's global route refused the
database::

    [ERROR GRT-0028] Found 7 pins outside die area.

**P5, legalized repair on fenced channels.** With ``detailed_placement`` after the repair, the channels fenced to the
cells of single SRAM nets, and a smaller placement step (``-max_phi_coef 1.03``, since the fenced channels diverged with
GPL-0307 at the default), the buffering moves of ``repair_timing`` stopped with RSZ-2008 again, and without them the
legalizer could not place the repair buffers::

    [ERROR DPL-0036] Detailed placement failed.

We returned the stage to the configuration of P3, which passes every check of the CI flow, and keep timing repair as
an option (``PLACE_REPAIR_TIMING``, off). The CI run of that configuration is P6, at 4 threads and commit d2e7085. There ``repair_design`` left a fan-out
buffer partly outside the core (GRT-0028 again), so the stage now moves such cells just inside before the keep-out
step. P6 passed every check of the CI flow and the early sign-off run::

    mode func setup_wns_ns -14.940 setup_tns_ns -23916.966 hold_wns_ns -0.443 setup_failing_endpoints 11215
    routing_usage_pct 48.61 routing_overflow 23654
    mode shift setup_wns_ns 16.730 setup_tns_ns 0.000 hold_wns_ns -0.443

**P7, channels fenced to single-SRAM cells.** The floorplan trial record gives why fencing the whole line buffer
overflowed (the SRAMs block both vertical signal layers, so its read-data multiplexers could not cross them) and the
replacement: only cells that touch one SRAM are fenced, repair buffers left over macros, halos or channels join the
channel group, and ``detailed_placement`` legalizes every cell. The CI run of that flow (commit 46de812, 4 threads)::

    mode func setup_wns_ns -16.011 setup_tns_ns -23684.290 hold_wns_ns -0.426 setup_failing_endpoints 11958
    routing_usage_pct 34.77 routing_overflow 0

Setup is 1 ns worse than P6 on the same logic paths, and the global-route estimate has no overflow. The layout picture
in the README is from P7.

What follows
------------

* P4 shows that sizing alone recovers most of the slack that weak buffer trees lose; a legal repair needs the
  repair buffers kept out of the macro halos and channels before legalization.
* The RTL changes that the paths ask for: a register after the engine's select decode, the boxcar's row masking and
  column sum split over two cycles, one more stage in the calibration and coherency multiply-adds, and a buffered
  scan-enable tree. None of these is made here.
* Not checked: clock tree, detailed placement, routing, the ``narrow`` revision, IR drop, power.
