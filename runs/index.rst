Runs
====

One row for each run that decided something, failed ones too. Timing is at the slow corner in ``func`` with estimated
wires and ideal clocks until the clock tree exists. Records: first synthesis (S1), trial placement (P1 to P7), floorplan trial (F1 to F5), the engine alone (its own
record), placement after the datapath pipelining (P8 to P10, R1, R2), the clock tree trial (C1 to C5), the first
full pass (G1), the second pass (G2, C6, G3, N1, N2, the DRC of G1 and an ECO trial), the third pass (G3w, E1 to E3, C7,
C8, G4, G4w), the fourth pass (G5, G6, S2, E4 to E6, G6w), the fifth pass (G7, G8, G8a to G8c), the narrow floorplan (N3 to N12, B, C9, N13 to N16), the sixth pass (G8e, P13 to P16, G9a, G9b, G9), the seventh pass (G10a, G10, G10s; N17 to N19 in the narrow floorplan record), the eighth pass (G11 to G13, H1, H2), the ninth pass (G13s, G13c, G14; N20 to N26 in the narrow floorplan record) the tenth pass (T1 to T6, G15, G15s, G16, G16s; N27 to N29 in the narrow floorplan record) the eleventh pass (E17, G17, G17s, G17r, G18, G18q, G18s, E19, E19s) and the twelfth pass (G19, G19q, E20a, E20, E20q, E21, E21q, E21s) and the thirteenth pass (E22, E22q, E22s, E23, E23q, E23s, E24, E24q, E25, E25q, E25s, E26, E26q, G20) and the fourteenth pass (G21, G21q, G21s) and the fifteenth pass (E27, E27s) and the sixteenth pass (E28, E28q, E29, E29q) and the seventeenth pass (G22a, G22, N30) and the eighteenth pass (G23, T7, G24). G1's, G3w's, G4w's, G6w's, G8e's, G10s's, G13s's, G15s's, G16s's, G17s's, G17r's, G18s's, E19s's, G19q's, E20q's, E21q's, E21s's, E22q's, E22s's, E23q's, E23s's, E24q's, E25q's, E25s's, E26q's, G21q's, G21s's, E27s's, E28q's and E29q's setup and hold are sign-off's figures on the extracted layout (hold is the worst of both
modes and all corners). Other routed rows give the flow's own extraction at the slow corner.

====  ===========================================================================  ================  =======  ==========  =======  ========  ===  ==========================
Run   What changed                                                                 Stage reached     WNS ns   TNS ns      Hold ns  Overflow  DRC  Cell area
====  ===========================================================================  ================  =======  ==========  =======  ========  ===  ==========================
S1    first full synthesis, ENGINES 1 to 4                                         synthesis         ..       ..          ..       ..        ..   1,318,729 um2 (1 engine)
P1    timing-driven global placement                                               failed, RSZ-2008  ..       ..          ..       ..        ..   ..
P2    plain global placement, no repair                                            global placement  -138.94  -1,230,166  0.19     13,834    ..   ..
P3    plus repair_design after placement                                           global placement  -18.78   -23,727     -0.39    20,634    ..   1,718,779 um2 (scan, est.)
P4    plus repair_timing, sizing and buffering                                     failed, GRT-0028  -4.40    -4,066      -0.39    ..        ..   ..
P5    fenced channels, legalized repair                                            failed, DPL-0036  ..       ..          ..       ..        ..   ..
P6    P3 at 4 threads, buffers kept in the core                                    global placement  -14.94   -23,917     -0.44    23,654    ..   ..
P7    channels fenced to single-SRAM cells, legalized repair (floorplan trial F5)  global placement  -16.01   -23,684     -0.43    0         ..   ..
P8    pipelined RTL, scan_en held in func                                          global placement  -8.68    -3,245      -0.47    0         ..   ..
R1    P8 plus sizing repair                                                        global placement  -3.65    -814        ..       ..        ..   ..
R2    R1 plus rebuffering and cloning                                              global placement  -1.76    -204        ..       ..        ..   ..
P9    port buffers, phi 1.01 (1.03, 1.02 failed)                                   global placement  -1.98    ..          ..       ..        ..   ..
P10   commit 2bd0082 RTL, flow d5233bc                                             global placement  -2.68    -733        -0.48    378       ..   1,347,640 um2 (synthesis)
C1    tree on P7's netlist, buffers every 100 um                                   clock tree        -15.32   -7,629      0.05     ..        ..   ..
C2    buffers every 250 um                                                         clock tree        -15.29   -7,528      0.05     ..        ..   ..
C3    C2 with -no_insertion_delay                                                  clock tree        ..       ..          0.05     ..        ..   ..
C4    P10, chains by clock branch                                                  clock tree        -2.79    -743        0.05     ..        ..   ..
C5    C4 plus branch balance (not in the flow)                                     clock tree        -2.80    -659        0.05     ..        ..   ..
P11   commit b2febf4: engine, parameter unit, calibration                          global placement  -1.49    -373        -0.48    324       ..   1,433,784 um2 (synthesis)
G1    P10 and C4 routed, antenna and hold repair off                               detailed route    -3.59    -773        -1.02    432 (GR)  546  1,925,000 um2 (cells)
G2    P11 netlist, channel buffers (first form), antenna repair on                 failed, GRT-0232  -2.27    ..          -0.85    20 (GR)   ..   ..
P12   commit 90d29f1 flow, the CI run of that commit                               global placement  -2.02    -646        -0.49    0         ..   ..
C6    P11 netlist, root gates fixed at placement, channel buffers fixed            clock tree        -1.45    -307        -0.57    ..        ..   ..
G3    C6 routed, antenna repair on                                                 detailed route    -2.30    ..          -0.67    0 (GR)    4    ..
G3w   whole sign-off run on G3                                                     sign-off          -2.30    ..          -0.67    ..        ..   ..
E1    ECO stage on G3, wires of changed nets kept                                  failed, DRT-1010  -1.73    -447        -0.89    ..        ..   ..
C7    C6's placement, tree with -repair_clock_nets                                 clock tree        -1.26    -218        -0.57    ..        ..   ..
C8    C7 with unchanged cells locked in the last legalization                      clock tree        -1.26    -217        -0.57    ..        ..   ..
G4    G3's flow rebuilt by make from the power grid                                detailed route    -1.81    -462        -0.84    0 (GR)    0    4,068,731 um2 (design)
E2    ECO stage on G4, diagonal wires taken afresh                                 failed, DRT-1010  ..       ..          ..       ..        ..   ..
G4w   whole sign-off run on G4, cut off by a machine restart                       sign-off (cut)    -1.93    -440        -0.62    ..        1    ..
E3    ECO stage on G3, every wire taken afresh                                     cut off           ..       ..          ..       ..        ..   ..
G5    flop names before mapping, tree with -repair_clock_nets                      detailed route    -1.83    -380        -0.18    0 (GR)    0    ..
G6    G5 and scan output ports buffered alone                                      detailed route    -1.46    -351        -0.19    0 (GR)    0    4,056,490 um2 (design)
S2    units flattened before ABC at 6,500 ps (not in the flow)                     global placement  -3.17    -965        ..       ..        ..   1,295,503 um2 (synthesis)
E4    ECO stage on G5, fanout limit set, every wire afresh                         ECO, routed       -2.73    -834        -0.05    ..        0    ..
E5    E4's stage on G6                                                             failed, script    ..       ..          ..       ..        0    ..
E6    E5 without the design's fanout limit, stopped after repair                   ECO repair        ..       ..          ..       ..        ..   ..
G6w   whole sign-off run on G6                                                     sign-off          -1.71    -384        -0.12    ..        0    2,025,440 um2 (cells)
N1    ``narrow`` with the base settings                                            global placement  ..       ..          ..       ..        ..   ..
N2    ``narrow``, placement stopped at overflow 0.12                               failed, DPL-0036  ..       ..          ..       ..        ..   ..
G7    previous RTL, estimates scaled by corner, stopped in setup repair            clock tree (cut)  -4.58    -1,171      ..       ..        ..   ..
G8    commit 7137ece RTL, frozen outline, sized repair buffers, enable flops       clock tree        -1.09    -92         0.05     0         ..   1,586,238 um2 (synthesis)
G8a   G8 global route, ten iterations a round, not converged after 123             global route      ..       ..          ..       240 (GR)  ..   ..
G8b   clock pins moved out of other channels, channel buffers pulled back          global route      -2.09    ..          -1.08    35 (GR)   ..   ..
G8c   G8b routed; final database without the closing stage, nominal RC x 1.12      detailed route    -2.83    -240        -0.31    35 (GR)   0    4,208,253 um2 (design)
N3    ``narrow`` with the base settings, frozen netlist, this tool                 global placement  -1.59    -542        -0.45    0         ..   ..
N4    ``narrow``, one-row line-buffer and boxcar cells fenced, flops dropped       global placement  ..       ..          ..       ..        ..   ..
N5    N4 with the fenced flops restored after scan replacement                     global placement  -2.55    -796        -0.42    13,962    ..   ..
N6    a fence for each channel during global placement                             failed, DPL-0017  ..       ..          ..       ..        ..   ..
N7    cells moved back into their own row's channel after global placement         global placement  ..       ..          ..       ..        ..   ..
N8    N7 with tie cells following their load                                       global placement  -4.34    -972        -0.44    195       ..   ..
N9    gates fenced only if their logic to the next register stays in one row       global placement  -3.42    -853        -0.50    900       ..   ..
N10   N9 with the pocket beside the 512x32 macro in the fence                      global placement  -2.44    -783        -0.37    63        ..   ..
B     ``base`` on the flow and netlist of N9 to N12                                global placement  -3.80    -975        -0.40    0         ..   ..
C9    clock tree on B                                                              clock tree        -1.90    -319        -0.32    ..        ..   ..
N11   clock tree on N10                                                            clock tree        -2.13    -470        0.04     ..        ..   ..
N12   clock tree on N3                                                             failed, DPL-0036  -1.73    -562        -0.05    ..        ..   ..
G8e   closing stage on G8's routed database, then the whole sign-off run           sign-off          -1.31    -102        -0.021   ..        0    4,221,477 um2 (design)
P13   buffer trees by gain after placement, sg13g2_buf_2 smallest                  global placement  -0.74    -74         ..       ..        ..   ..
G9a   P13 on the netlist of commit 01cf227 (staged configuration read)             clock tree        -3.44    ..          ..       260       ..   1,588,099 um2 (synthesis)
G9b   buffer trees by gain before global placement                                 failed, DPL-0036  -1.46    -61         -0.39    ..        ..   2,323,241 um2 (placed)
G9    make at commit 784f35e, global route with two iterations                     detailed (cut)    -4.80    ..          -1.36    3,331     ..   1,588,099 um2 (synthesis)
P14   G9 with routability-driven global placement                                  global placement  -1.00    -86         -0.46    468       ..   ..
P15   line-buffer and boxcar logic of one row in the channels of base              closing (cut)     -3.03    -300        -1.29    657       62   ..
P16   P15 with the mouths' blockages removed after global placement                global route      -3.03    ..          -0.72    2,365     ..   ..
N13   ``narrow``, netlist of 01cf227, flow of 784f35e                              failed, DPL-0036  -2.42    -255        -0.45    8         ..   ..
N14   N13 with a 70% blockage at the clock root                                    failed, DPL-0036  ..       ..          ..       ..        ..   ..
N15   N14, blockage removed after global placement                                 failed, DPL-0036  -3.58    -365        -0.44    180       ..   ..
N16   N15 with the mouths' blockages removed too (flow of b700b78)                 global route      -11.55   ..          -1.99    132,628   ..   ..
N17   N16 with the south pins centred on ``core_clk`` at x 2127 um, root blockage  failed, DPL-0036  -0.86    -109        ..       ..        ..   ..
N18   N17 with the root blockage reaching the east edge again                      global route      -5.85    ..          -0.69    24,646    ..   ..
N19   ``make VARIANT=narrow`` at d4eab3d (N16 floorplan, SRAM clock fix)           global route      -4.59    ..          -0.85    20,674    ..   ..
G10a  ``make`` at b4b3a80 from an empty build folder, routed at ten threads        routed            ..       ..          ..       ..        13   ..
G10   G10a's placement, delay buffers before the SRAM clock pins taken out         closing stage     -3.34    -455        -0.37    22        4    4,293,374 um2 (design)
G10s  whole sign-off run on G10's final database                                   sign-off          -3.13    -352        -0.188   ..        0    2,262,320 um2 (cells)
G11   closing stage with setup repair (087af69) on G10's routed database           failed, GRT-0232  ..       ..          ..       ..        ..   ..
G11b  G11 with the delay chains (f4aca12); setup figure after setup repair         failed, DRT-0352  -2.37    -295        ..       ..        ..   ..
G13   dispatcher shift at arrival (7e16313), ``make`` from synthesis; routed       routed            -2.94    -181        -0.42    212       54   ..
G12   ``CAPTURE_AT_MOUTH``, ``make`` from synthesis at 2eec9af, after the tree     global route,     -1.13    -50.5       -0.08    3,607     ..   ..
                                                                                   refused
H1    closing-stage trial on G10's route: setup, extraction again, hold            closing (trial)   -2.70    ..          -0.18    ..        ..   ..
H2    closing-stage trial on G10's route: hold first, then setup repair            failed, RSZ-0074  ..       ..          0.05     ..        ..   ..
G13s  closing stage (fc076e2) on G13's route, then the whole sign-off run          sign-off          -2.76    -183        -0.179   212       229  2,259,390 um2 (cells)
G13c  G13s's closing database, the markers' 56 nets routed again                   stopped, 85       ..       ..          ..       ..        85   ..
G14   G13, the column adders of terms 2 and 5 padded by a site in legalization     routed            -1.27    -51.8       -0.10    244       65   ..
T1    G13's netlist (faadbc6), channel mouths hard from the floorplan on           global route      -1.23    -68.8       -0.04    27        ..   ..
T2    T1, global placement to an overflow of 0.05                                  global route      -1.33    -72.5       -0.00    82        ..   ..
T3    T1, routability-driven global placement                                      global route      -0.98    -36.3       -0.06    0         ..   ..
T4    T1's placement, sg13g2_buf_4 at the tree's leaves                            global route      -1.34    -71.2       -0.11    27        ..   ..
T5    T4, tree buffers from sg13g2_buf_4 and sg13g2_buf_8 only                     global route      -1.34    -70.6       -0.11    28        ..   ..
T6    T3's placement, sg13g2_buf_4 at the tree's leaves (commit 90b8ff4)           global route      -0.99    -39.6       -0.09    179       ..   ..
G15   T6 routed at 90b8ff4, then the closing stage; routed database before it      closing stage     -1.18    -44.4       -0.63    179       0    ..
G15s  whole sign-off run on G15's final database                                   sign-off          -1.04    -54.2       -0.150   ..        0    2,205,860 um2 (cells)
G16   G15's placement, tree and later stages of 3b0557b; before closing stage      closing stage     -1.13    -37.7       -0.33    175       0    ..
G16s  whole sign-off run on G16's final database                                   sign-off          -0.85    -46.1       0.031    ..        0    2,198,360 um2 (cells)
E17   G16's routed database, closing stage of 7f7099c (working copy of c8dfef1)      closing stage     -1.16    -83.1       -0.08    175       0    ..
G17   G15's placement, tree stage of 4286028 (buffering, cloning); before closing   closing stage     -1.08    -33.0       -0.33    46        0    ..
G17s  sign-off run on G17's final database, G16s's pending list; stopped in DRC    sign-off          -1.20    -32.1       -0.002   ..        ..   ..
G17r  whole recorded sign-off run on G17's final database (4520ae8)                sign-off          -1.20    -32.1       -0.002   ..        0    2,199,369 um2 (cells)
G18   G17's tree, far clock loads buffered before global routing (5946afc)         closing stage     -1.10    -41.4       -0.51    201       458  ..
G18q  sign-off's clocks, antenna and electrical classes alone on G18               sign-off classes  ..       ..          ..       ..        ..   ..
G18s  sign-off run on G18's final database, stopped after its slack class          sign-off          -0.90    -17.4       -0.094   ..        ..   ..
E19   G17's routed database, closing stage of 9aa7d13 (rebuffer chains, trim)      closing stage     ..       ..          ..       46        0    ..
E19s  whole recorded sign-off run on E19's final database (0a40451)                sign-off          -0.77    -8.57       -0.033   ..        0    2,199,388 um2 (cells)
G19   G17's placement, far clock sinks, repair margins, sizing (tree stage)        closing stage     -1.07    -56.4       -0.27    48        304  ..
G19q  sign-off's slack, clocks, electrical and antenna classes alone on G19        sign-off classes  -0.51    -8.40       -0.035   ..        ..   ..
E20a  G19's routed database, closing stage, hold margin 0.2 ns; stopped            stopped, hold     ..       ..          ..       ..        ..   ..
E20   G19's routed database, closing stage margins 35/40%, five antenna rounds     closing stage     -1.07    -56.4       -0.27    48        456  ..
E20q  sign-off's slack, clocks, electrical and antenna classes alone on E20        sign-off classes  -0.46    -4.96       -0.069   ..        ..   ..
E21   G19's routed database, closing stage with the trim's channel rule (2f2f6dc)  closing stage     -1.07    -56.4       -0.27    48        0    ..
E21q  sign-off's slack, clocks, electrical, antenna and routing classes on E21     sign-off classes  -0.46    -5.53       -0.120   ..        ..   ..
E21s  whole recorded sign-off run on E21's final database (2f2f6dc)                sign-off          -0.46    -5.53       -0.120   ..        0    2,232,456 um2 (cells)
E22   G19's routed database, closing stage with a hold pad (1315b71)               closing stage     -1.07    -56.4       -0.27    48        0    ..
E22q  sign-off's slack, clocks, electrical, antenna and routing classes on E22     sign-off classes  -0.50    -5.64       0.023    ..        ..   ..
E22s  whole recorded sign-off run on E22's final database (1315b71)                sign-off          -0.50    -5.64       0.023    ..        0    2,232,580 um2 (cells)
E23   E22 with SRAM outputs over 0.048 pF buffered (4df3181)                       closing stage     -1.07    -56.4       -0.27    48        0    ..
E23q  the same classes on E23                                                      sign-off classes  -0.48    -5.91       0.023    ..        ..   ..
E23s  whole recorded sign-off run on E23's final database (4df3181)                sign-off          -0.48    -5.91       0.023    ..        0    2,232,810 um2 (cells)
E24   E23 timed with the platform's standard-cell Liberty (26d007d)                closing stage     -0.88    -24.7       -0.25    48        0    ..
E24q  the same classes on E24; one antenna net, hold at scan_in[4]                 sign-off classes  -0.46    -6.31       -0.120   ..        ..   ..
E25   E24, constraints read again after the trim, eight antenna rounds (366955e)   closing stage     -0.88    -24.7       -0.25    48        0    ..
E25q  the same classes on E25                                                      sign-off classes  -0.51    -7.29       0.028    ..        ..   ..
E25s  whole recorded sign-off run on E25's final database (366955e)                sign-off          -0.51    -7.29       0.028    ..        0    2,226,150 um2 (cells)
E26   E25 with a setup margin of 0.3 ns in the closing stage; not kept             closing stage     -0.88    -24.7       -0.25    48        0    ..
E26q  the same classes on E26                                                      sign-off classes  -0.55    -7.22       0.014    ..        ..   ..
E27   G21's closing stage, electrical check after antenna rounds (5ca049d)         final database    -0.90    -27.93      0.04     ..        0    ..
E27s  whole recorded sign-off run on E27's final database (5ca049d)                sign-off          -0.90    -24.11      0.059    ..        0    2,224,250 um2 (cells)
E28   E27 with useful skew in the last stage, first version; recorded run stopped  final database    ..       ..          ..       ..        0    ..
E28q  slack, clocks, electrical, antenna and routing classes on E28                sign-off classes  -0.72    -17.26      -0.110   ..        ..   ..
E29   E28 with routing ahead of the moves, fanout and spread rules; not kept       final database    -0.79    -15.21      -0.04    ..        0    ..
E29q  slack, clocks, electrical, antenna and routing classes on E29                sign-off classes  -0.72    -12.91      -0.056   ..        ..   ..
G20   clean clone of ae69c62, every stage anew on the platform's Liberty           closing stage     -0.72    -15.0       -0.26    135       760  ..
G21   empty build of 1757655: held address bound, scan_en timed (e4528fe)          closing stage     -0.79    -34.9       -0.29    0         0    ..
G21q  slack, clocks, electrical, antenna and routing on G21's final database       sign-off classes  -0.90    -23.55      0.055    ..        ..   ..
G21s  whole recorded sign-off run on G21's final database; ended with the session  sign-off, to LVS  -0.90    -23.55      0.055    ..        ..   ..
G22a  clean clone of 2b32739 at four threads, routed; closing stage stopped        failed, RSZ-0074  -0.99    -24.2       -0.27    76        38   ..
G22   clean clone of fb7b581, every stage anew at eight threads                    detailed route    -7.29    -63.3       -0.14    70        75   ..
G23   G22's routed database, closing stage of f2cad5f; stopped in antenna round 2  failed, stopped   -7.29    -63.3       -0.14    70        76   ..
T7    routing stage of 4184000 on G22's tree-stage database                        global route      -2.05    ..          -0.93    40        ..   ..
G24   empty build of 4184000, every stage anew at eight threads; running           detailed route    -0.61    -5.98       -0.03    945       ..   ..
N20   ``narrow`` on G13's netlist, floorplan of N19 (fc076e2), after the tree      global route      -1.96    -104        -0.11    48,872    ..   ..
N21   N20, dispatcher and two-row cells in the channels with no row                failed, DPL-0017  ..       ..          ..       ..        ..   ..
N22   N21, each of those cells in its neighbours' row                              failed, DPL-0017  -10.50   -6,058      ..       ..        ..   ..
N23   N20, the whole dispatcher in the top channel, after the tree                 clock tree        -13.39   -955        -0.74    ..        ..   ..
N24   N23, the top channel and the pocket a fence of their own                     failed, GPL-0307  ..       ..          ..       ..        ..   ..
N25   N20, the top channel and the pocket open to the logic region                 failed, DPL-0017  ..       ..          ..       ..        ..   ..
N26   N25, a one-micron fence box over the top macro, after the tree               global route      -2.13    -85         -0.31    68,784    ..   ..
N27   ``narrow`` at 90b8ff4 on G13's netlist, after the tree                       global route      -1.21    -35.4       -0.01    5,529     ..   ..
N28   N27 without the root area's partial blockage, after the tree                 global route      -1.47    -63.9       -0.08    71,316    ..   ..
N29   N27 with the root area capped at 50%, after the tree                         global route      -2.32    -102        -0.14    77,899    ..   ..
N30   ``narrow`` of fb7b581 at eight threads, after the tree                       global route      -0.82    -8.74       0.04     37,290    ..   ..
====  ===========================================================================  ================  =======  ==========  =======  ========  ===  ==========================

Hold figures of the P rows are before any hold repair, those of the C rows after it (both corners). DRC is not run before routing. C1 and C2 are on the netlist before pipelining, so their setup figures are not comparable with C4. The overflow of
P14, N13 and N15 is the placement report's estimate; that of G9, P15, P16 and N16 is global route's after the tree
stage, with the setup and hold of G9, P16 and N16 at that point. P15's are from the routed database before its closing
stage, and its DRC count is the detailed router's. G10's setup and hold are from its routed database before the
closing stage, its overflow is global route's and its DRC count the closing stage's last detailed route.
The T rows give setup and hold after the tree and global route's overflow. E17's figures are the flow's on its final
database, with the constraints read before the extraction; G17's, G18's, G19's, E20's to E26's, G20's and G21's are from the routed database
before the closing stage, their DRC count the closing stage's last detailed route. E27's and E29's are the flow's final report on
their final databases, their DRC count the stage's last detailed route. G22a's and G22's are from their routed databases before the closing stage,
their DRC count detailed routing's, and N30's are after the tree, with global route's overflow. G23's are G22's routed
database's, with the DRC count of the closing stage's last detailed route. T7's setup and hold are after global route, G24's after
the tree with global route's overflow.
