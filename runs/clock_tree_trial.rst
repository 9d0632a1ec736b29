Clock tree trial
================

The clock tree stage (``flow/cts.tcl``) puts the four root clock gates of ``clock_reset`` in a row just inside the core
above the ``core_clk`` pin, builds the tree with ``clock_tree_synthesis`` (sg13g2_buf_16 at the root, sg13g2_buf_4 to
buf_16 in the tree, leaf clusters of at most eight sinks for the kit's fanout limit), reads the constraints again for
the port budgets, and repairs setup at the slow corner and hold at both. Runs C1 to C3 used the placed netlist of P6/P7
(the one-engine netlist before pipelining) and measured the mean rising-edge latency of the registers of each unit
with propagated clocks at the slow corner. C4 and C5 are on the P10 placement.

Latency
-------

===========================  ============  ===========  ===========  =======
Unit                         C1 ns         C2 ns        C3 ns        Sinks
===========================  ============  ===========  ===========  =======
``boxcar``, ``line_buffer``  4.74          3.94         4.75         2,664
``rotation_engine``          5.21          4.45         4.27         1,622
``calibration``              5.75          4.87         3.07         469
``parameter_unit``           5.95          5.05         3.10         1,360
``config_regs``              6.18          5.27         1.82         1,380
``engine_dispatch``          6.21          5.32         2.02         1,668
``pixel_input``              6.25          5.34         2.01         466
===========================  ============  ===========  ===========  =======

* C1: buffers every 100 um, ``-balance_levels``. The tool's balancing put a chain of 35 delay buffers (about 0.1 ns
  each) ahead of the clock gates on the free branch::

      ^ clkbuf_0_core_clk/X (sg13g2_buf_16)            0.499
      ^ delaybuf_236_core_clk/X (sg13g2_buf_16)        0.624
      ...
      ^ delaybuf_270_core_clk/X (sg13g2_buf_16)        4.006
      ^ u_pixel_input._1033_/GCLK (sg13g2_slgcp_1)     5.461

  and the worst hold path (-2.26 ns at the fast corner) was a scan link between units; hold repair inserted 5,248
  buffers.
* C2: buffers every 250 um. Every latency fell by about 0.85 ns, the spread stayed 1.4 ns. Hold repair inserted
  4,629 buffers, of which about 3,300 drive scan inputs directly or through another hold buffer. Without
  ``-balance_levels`` the tree came out the same.
* C3: ``-no_insertion_delay``. No delay chains, but the branches spread from 1.0 to 5.1 ns, and hold repair
  inserted 7,719 buffers.

The cause of the depth is the cascade that gated clocks make: an H-tree over every clock gate in the block to reach the
root gates, the root gate itself (sg13g2_slgcp_1, the only gate cell with a test enable, driving 0.17 pF with a 1.06 ns
slew), a second H-tree over the unit, a fine-grained gate from synthesis and a third tree below it. We kept the tool's
balancing (C2) and took two steps against the spread.

* Scan chains now follow clock branches: ``flow/scan_stitch.py`` orders the flops by the net on their clock pin, then
  along bands, so that neighbours in a chain share a leaf gate. On the P10 placement with the C2 tree (run C4), hold
  repair inserted 2,043 buffers instead of 4,629, and post-tree setup repair by sizing reached -2.79 ns.
* Branch balance (run C5): after the tree, each root gate's branch gets a chain of sg13g2_buf_16 at the gate's output
  until its registers' mean latency is within 0.1 ns of the latest branch. The first buffers add less than 0.1 ns each,
  since they also take the wire off the weak gate output, so each round adds only what the remaining gap needs at
  0.1 ns a buffer::

      free registers: 3726, mean latency 6.179 ns
      branch u_clock_reset.u_gate_param.u_cell: 1360 registers, 9 balance buffers, mean latency 5.946 to 6.153 ns
      branch u_clock_reset.u_gate_buffer.u_cell: 2936 registers, 16 balance buffers, mean latency 4.636 to 6.117 ns
      branch u_clock_reset.u_gate_front.u_cell: 1099 registers, 8 balance buffers, mean latency 5.909 to 6.191 ns
      branch u_clock_reset.gen_engine_gate\[0\].u_gate_engine.u_cell: 2028 registers, 13 balance buffers, mean latency 5.677 to 6.116 ns

A first version that estimated the buffer delay from the first round overshot by up to 4 ns (49 buffers on the engine
branch), because the first two buffers added almost nothing.

What the tree still lacks: the latency itself (about 6 ns, most of a period) makes every clock-gate enable path tight,
since a root gate's clock pin is about 5 ns earlier than the registers that drive its enable. A shallower structure
(root gates driven straight from the pin, fewer fine-grained gates) was not tried.
