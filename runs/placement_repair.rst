Placement after the datapath pipelining
=======================================

The RTL was pipelined unit by unit (carry-save products in calibration and coherency, split boxcar sums, a row mask
in place of the line buffer's reorder multiplexer, duplicated select and direction registers and prefix adders in the
engine), and the flow gained port buffers and timing repair at placement. All runs are at the slow corner in ``func``
with estimated wires and ideal clocks.

Runs
----

**P8, pipelined netlist, no timing repair.** The netlist of the first RTL pass (88,120 cells, synthesized with the committed
script from the working tree after commit b6e7c39, a state that was not committed as such), placed with the flow of commit 46de812 plus the
new ``scan_en`` case analysis, 8 threads::

    mode func setup_wns_ns -8.676 setup_tns_ns -3244.619 hold_wns_ns -0.473 setup_failing_endpoints 987
    routing_usage_pct 38.01 routing_overflow 0

Against P7 (-16.01 ns, -23,684 ns) the scan-enable endpoints are gone, since ``func`` now holds ``scan_en`` at 0 and
the shift mode times it, and every unit but the engine and the parameter unit is within 1.1 ns. The worst path is two
vectoring steps of the engine's angle CORDIC behind weak fan-out buffers::

    ^ u_engine[0].u_rotation.angle_cordic._915_/X (sg13g2_mux2_2)        6.183
    ^ fanout17343/X (sg13g2_buf_1)         cap 0.325 pF  slew 2.039       7.727
    ...
    ^ u_engine[0].u_rotation.angle_clockwise[6]_reg/D                     16.081   slack -8.676

**R1 and R2, timing repair on P8.** ``repair_timing -setup`` on the P8 database, 4 threads:

====  ==================================  =========  ==========  ========
Run   Moves                               WNS ns     TNS ns      Time
====  ==================================  =========  ==========  ========
R1    unbuffer, sizeup, swap              -3.647     -814.2      2 min
R2    R1, then buffer and clone as well   -1.757     -203.7      8 min
====  ==================================  =========  ==========  ========

Neither stopped with RSZ-2008 this time, so rebuffering joined the placement stage (``PLACE_REPAIR_SEQUENCE``). After
sizing the engine's path is logic and wire, not buffers: about 11.3 ns for two sign-dependent steps, of which the
direction select's net (0.39 pF across the engine) takes 0.95 ns.

**P9, port buffers.** Every switching port now gets a buffer beside its pin (``buffer_ports``, and
``insert_buffer`` for inputs under case analysis and, at the clock tree stage, the scan ports, which exist only once
the chains are stitched). With those buffers global placement diverged::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,
    and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The fenced channel region oscillated (overflow 0.56 to 0.15 and back every ten iterations). At ``-max_phi_coef`` 1.02
it diverged again and at 1.01 it converged (4 threads), with -1.976 ns after repair. The flow holds 1.01.

**P10, the committed RTL.** Commit 2bd0082's RTL (88,176 cells, the review cases settled) with the flow of commit
d5233bc, 4 threads, as CI runs it::

    mode func setup_wns_ns -2.677 setup_tns_ns -733.319 hold_wns_ns -0.480 setup_failing_endpoints 728
    routing_usage_pct 33.39 routing_overflow 378
    mode shift setup_wns_ns 23.225 setup_tns_ns 0.000 hold_wns_ns -0.480

===========================  ===========================================  ========
Unit                         Worst endpoint                               Slack ns
===========================  ===========================================  ========
``rotation_engine``          ``angle_entry[111]_reg/D``                   -2.68
``parameter_unit``           ``u_multiplier.factor_b[15]_reg/D``          -1.53
``calibration``              ``early_real[6]_reg/D``                      -0.23
``engine_dispatch``          ``start_tag[26]_reg/D``                      +0.47
``pixel_input``              ``pix_ready_reg/D``                          +0.31
every other unit                                                          above +0.47
===========================  ===========================================  ========

P10 missed the target of about -0.42 ns at placement by 2.26 ns, on the engine's two vectoring steps a cycle and the
parameter unit's multiplier input select. The global-route estimate has 378 overflows where P7 had none,
thinly spread; the routing run shows whether they matter.

**P11, the engine and parameter unit reworked.** Commit b2febf4 (95,014 cells) with the same flow, 4 threads::

    mode func setup_wns_ns -1.486 setup_tns_ns -373.441 hold_wns_ns -0.478 setup_failing_endpoints 677
    routing_usage_pct 32.66 routing_overflow 324

Only the engine fails, at ``angle_y_double[19]_reg/D``: the angle pass's x and y lanes, about 1.5 ns of which is buffer
trees after each step. The parameter unit is at +0.76 ns and calibration at +0.70 ns. This is the best placed figure,
and the third restructuring of the engine's loop that misses the target, so it stands in the pending list.

Before and after
----------------

=======================  ==============  ==============  ==============
Figure                   P7              P10             P11
=======================  ==============  ==============  ==============
Setup WNS                -16.01 ns       -2.68 ns        -1.49 ns
Setup TNS                -23,684 ns      -733 ns         -373 ns
Failing endpoints        11,958          728             677
Hold WNS (no repair)     -0.43 ns        -0.48 ns        -0.48 ns
Cells before scan        88,850          88,176          95,014
Global-route overflow    0               378             324
=======================  ==============  ==============  ==============

Not checked here: the clock tree, routing and the ``narrow`` revision (see the first full pass record).
