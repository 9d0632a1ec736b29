Runs
====

One row for each run that decided something, failed ones too. Timing is at the slow corner in ``func`` with estimated
wires and ideal clocks until the clock tree exists. Records: first synthesis (S1), trial placement (P1 to P7), floorplan trial (F1 to F5), and the
engine alone (its own record).

====  ==========================================  ================  =========  ==========  ========  ========  ===  ============
Run   What changed                                Stage reached     WNS ns     TNS ns      Hold ns   Overflow  DRC  Cell area
====  ==========================================  ================  =========  ==========  ========  ========  ===  ============
S1    first full synthesis, ENGINES 1 to 4        synthesis         ..         ..          ..        ..        ..   1,318,729 um2
                                                                                                                    (1 engine)
P1    timing-driven global placement              failed, RSZ-2008  ..         ..          ..        ..        ..   ..
P2    plain global placement, no repair           global placement  -138.94    -1,230,166  0.19      13,834    ..   ..
P3    plus repair_design after placement         global placement  -18.78     -23,727     -0.39     20,634    ..   1,718,779 um2
                                                                                                                    (scan, est.)
P4    plus repair_timing, sizing and buffering   failed, GRT-0028  -4.40      -4,066      -0.39     ..        ..   ..
P5    fenced channels, legalized repair           failed, DPL-0036  ..         ..          ..        ..        ..   ..
P6    P3 at 4 threads, buffers kept in the core   global placement  -14.94     -23,917     -0.44     23,654    ..   ..
P7    channels fenced to single-SRAM cells,       global placement  -16.01     -23,684     -0.43     0         ..   ..
      legalized repair (floorplan trial F5)
====  ==========================================  ================  =========  ==========  ========  ========  ===  ============

The hold figures are before any hold repair. DRC is not run before routing.
