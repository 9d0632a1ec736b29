First synthesis and the engine count
====================================

We synthesized the whole RTL at full size with the project flow (``make synth`` and ``make synth-sweep``: Yosys with
read_slang, hierarchy kept for the report, ABC for delay at 8 ns on the slow Liberty) at commit 74bf921,
for one to four rotation engines. Cells are counted before scan, without the tie cells and buffers that the netlist
writer adds.

=======  =======  ==============  ==========
ENGINES  Cells    Cell area um2   Flip-flops
=======  =======  ==============  ==========
1        88,850   1,318,729       10,405
2        134,668  1,850,481       12,028
3        180,315  2,382,408       13,651
4        226,113  2,913,105       15,274
=======  =======  ==============  ==========

The rule sets ``ENGINES`` to the count whose total is nearest 32,000, so it is 1. The block then takes a pixel every
63 cycles (1.9 Mpixel/s at 120 MHz), against 31.5 with the two engines planned. The locked goal on the engine rate
(64 cycles a pixel for each engine) holds, but the rate that the requirements estimate (3.75 Mpixel/s) does not. Even
one engine puts the block at 2.8 times the estimate of 32,000 cells.

Cells by unit with one engine:

=================  ===============  ======  =========  ======  ===========  =======  ======
instance           module           cells   area um2   flops   clock gates  buffers  macros
=================  ===============  ======  =========  ======  ===========  =======  ======
u_engine[0]        rotation_engine  45,637  530,057    1,622   10           0        0     
u_boxcar           boxcar           9,859   162,954    1,610   2            0        0     
u_parameter_unit   parameter_unit   8,144   136,535    1,361   21           0        0     
u_calibration      calibration      8,431   108,830    469     9            0        0     
u_engine_dispatch  engine_dispatch  3,492   100,863    1,668   9            0        0     
u_line_buffer      line_buffer      4,527   87,225     1,043   2            0        14    
u_coherency        coherency        5,197   76,107     568     5            0        0     
u_config_regs      config_regs      2,224   76,105     1,380   27           0        0     
u_pixel_input      pixel_input      999     27,630     466     5            0        0     
u_product_output   product_output   212     7,953      135     2            0        0     
u_register_port    register_port    92      4,015      79      2            0        0     
u_clock_reset      clock_reset      20      415        4       4            0        0     
(top)              klodzko          16      40         0       0            0        0     
total                               88,850  1,318,729  10,405  98           0        14    
=================  ===============  ======  =========  ======  ===========  =======  ======

Against the plan's cell table the front end, line buffer and boxcar are about 2.5 times their estimates, and the
rotation engine about 5.7 times (45,637 against 8,000). The engine record gives its cause: at the slow corner one
CORDIC step takes about 2.7 ns, so the engine runs two steps a cycle with every pass unrolled in its own hardware, and
the gain removal alone is about 38% of it. The boxcar's seven-column history (1,197 flops) and the dispatcher's
eight-entry window queue (1,616 flops) are the largest register arrays outside the engine.

What this leaves open
---------------------

* The cell count is far from the estimate. Folding the engine's passes onto shared hardware (a context uses each pass
  two cycles in fourteen), a serial boxcar history and a narrower window queue are the candidates; none was tried here.
* The synthesized netlist is within the size bar of 1.5 times the locked 64,000 cells (96,000), with 7% to spare.
