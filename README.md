# Klodzko-PDC

Klodzko-PDC is the polarimetric H/A/alpha decomposition engine of an onboard quad-polarization SAR product processor.
It takes calibrated HH, HV, VH and VV pixels in strips 512 pixels wide, forms and boxcar-averages the 3x3 coherency
matrix of each pixel over 7x7, finds its eigen decomposition by complex Jacobi rotations, and returns entropy,
anisotropy, mean alpha, span and one of 16 H/A/alpha classes as a 64-bit product word per pixel. It is one flat block
on IHP SG13G2 at 120 MHz with 14 single-port SRAMs, in two revisions (`base`, and `narrow` with an east strip given to
the product formatter) from one netlist.

**It is not signed off.** Release 1.0 (see below) hands over the base revision as it stands. Its sign-off run, G10s,
on the routed RTL of commit 01cf227 with the closing stage, ended SIGNOFF OPEN, since every check that failed is on
the pending list: setup misses by 3.13 ns and hold by 0.19 ns, and clock slew, electrical and antenna misses remain,
and the own idle-power check misses its 15%. The `narrow` revision does not route and has no final
database. See "State" below.

![Routed base revision, run G10](runs/route_base.png)

## Targets and results

Sign-off figures are from run G10s: the whole `signoff run`, recorded in `runs/signoff.csv`, on the final database
of G10 after the closing stage. G10 was built by `make` from an empty build folder with the RTL of commit 01cf227
and the flow of commit 6fc8fbd, and recorded at commit fec8af6, whose changes since 6fc8fbd touch no stage's inputs. The
`narrow` column gives the flow's own figures of N19, `make VARIANT=narrow` at commit d4eab3d, at the slow corner. The
runs table and each run's record are in `runs/`.

| Target | Specification | `base`, G10s (sign-off) | `narrow`, N19 (flow figures) |
| --- | --- | --- | --- |
| Core clock, setup | 8.33 ns at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | -3.13 ns, 429 of 26,255 endpoints, -352 ns TNS; worst the line buffer's stored fields into the boxcar's column sums, then the engine dispatcher and the configuration read (missed) | -2.51 ns after the tree, -4.59 ns at global route (missed) |
| Hold | 50 ps uncertainty, slow and fast | -0.188 ns fast at 39 endpoints, boxcar sums into the dispatcher (missed) | 0.00 ns after the tree |
| Recovery | as setup | pass | not judged |
| Engine rate (locked goal) | at most 64 cycles a pixel for each engine | 63 | same netlist |
| Pixel rate | 3.75 Mpixel/s estimated with two engines | 1.90 Mpixel/s, one engine by the cell-count rule | same |
| Cells before scan | estimate 95,000 (corrected); ceiling 190,000 | 108,840 as sign-off counts them | same netlist |
| Outline | 1.4:1, fixed at RTL freeze | die 2846.40 x 2022.30 um, as frozen | 2661.60 x 2022.30 um |
| Starting utilization | 50% at RTL freeze (`narrow` 56%) | 54.63% | 61.2% |
| `narrow` strip | 4% of the area, east | | 184.80 um as frozen; global route overflows (missed) |
| Scan | eight chains, balanced within one flop | 7 chains of 1,721 or 1,722 core flops, 79 register-port flops | same netlist |
| Clock slew | 150 ps | 528 ps at 67 of 12,130 pins, typical corner (missed) | not judged |
| Power | workload figure, typical corner | 65.33 mW (pass) | not judged |
| Static IR drop | at most 3% per rail | pass | not judged |
| Idle power | at most 15% of the workload, standard cells | 19.3% (13.60 of 70.46 mW, own check on G10; missed) | not judged |
| Scan shift | every chain shifts | pass, 8 chains, 12,130 flops (own check on G10) | not judged |
| Four-state reset | no unknown control output after reset | pass (synthesized netlist) | same netlist |
| Testbench, coverage, mutants | every run passes; 90%; 85% of 30 and 70% of 20 | pass (survivors 28, 94, 101, 106) | same RTL |
| Global routing | no overflow, Metal1 to Metal5 | 22 overflows in the flow, pass in sign-off's routing check | 20,674 (missed) |
| Detailed routing | no violation | 2 markers, 4 after the closing stage's reroute | not run |
| Antennas | no net over the ratio | 8 nets, worst ratio 552 (missed) | not judged |
| Electrical | slew, capacitance, fanout 8 | 61 slew and 64 capacitance misses at the slow corner (missed) | not judged |
| LVS, DRC | no short, open or marker | LVS pass, DRC pass | not judged |
| Equivalence | final netlist against the synthesized netlist and the RTL | pass | not judged |
| Sign-off run | SIGNOFF PASS | SIGNOFF OPEN, not signed off (antenna, slack, clocks, electrical) | not run |

## State

Figures here come from the runs that the runs table names. Release 1.0 is commit fec8af6. The code of this state
is commit d6cebe1 (later commits change only the records); the routed and signed-off figures above are still those of G10 and G10s (the RTL of commit
01cf227, the flow of commit 6fc8fbd). The eighth pass (record in `runs/`) changed the closing stage, the
dispatcher's RTL and the floorplan's options; its runs G11, G11b and G13 have not yet reached a final database with
the changed closing stage, so none of its changes has a sign-off figure.

Closed:

* The specification notes, the bit-exact reference model, the full RTL at full size (every unit and all 14 SRAMs),
  and the top-level bench (four runs, all passing; mutants and coverage in CI).
* The RTL revision after the first full pass (commit 7137ece) and the staged configuration read (commit 01cf227).
  Recovery now passes sign-off (G10s), since every unit takes the core reset from its own retiming flop.
* The closing stage runs on the routed database and keeps every wire that it does not change (G10: 632 changed
  cells on 1,269 nets routed again, hold repaired at 50 ps with 522 buffers).
* Equivalence of the final netlist with the RTL and with the synthesized netlist passes (G10s), as do LVS, IR drop,
  the power grid, macros, crossings, constraints and the netlist simulation.
* The SRAM clock pins are clocked ahead of the registers that write them (commit 6fc8fbd), which removed the SRAM
  hold misses of P15 (-1.29 ns, 2,172 endpoints).
* Hand-off views for the base revision: `make views` builds the GDS, the LEF abstract, both netlists, the DEF,
  Liberty and SPEF for the slow, typical and fast corners and the SDC of both modes.

Changed in the eighth pass, not yet judged by sign-off:

* The closing stage repairs setup on the extracted wires, sizing, swapping pins and rebuffering, with the global
  routes as the estimate of the nets it changes. On G10's routed database one pass moved the flow's worst slack from
  -3.34 to -2.37 ns.
* The closing stage shrinks the clock tree's delay chains to `sg13g2_buf_2` and keeps each chain's arrival. On G10's
  final database, read by hand with the idle-power check's script and idle activity, idle power fell from 13.60 to
  9.89 mW (the delay buffers from 4.96 to 1.28 mW) and setup TNS from -466 to -362 ns. The check itself has not run
  on a database with the change.
* The dispatcher forms each window's normalizing shift as the window arrives (commit 7e16313). After the tree, G13
  reads -1.30 ns and -42.4 ns TNS against G10's -1.36 and -134.7; routed, before the closing stage, -2.94 ns and
  -181 ns against -3.34 and -455.
* `make timing-probe` writes the clock arrival by unit, the failing paths with their skew and wire-driven share, and
  estimated against extracted wire capacitance (the figures of the eighth pass's record).

Open (each in `signoff/pending`):

* Setup (G10s -3.13 ns). The worst paths were the line buffer's capture registers in the channels driving long
  wires to the boxcar's column adders of terms 2 and 5, the dispatcher's start normalization and the configuration
  read, with clock skew between the units' branches (232 of 562 failing endpoints would meet setup without it). The
  rotation engine's loop is the worst class after the tree in G13 (-1.30 ns). Placing the capture registers at the
  mouths (G12, setting `CAPTURE_AT_MOUTH`) met setup better after the tree but left 3,607 global-route overflows.
* Hold (G10s -0.188 ns fast at 39 endpoints). After setup repair on the global-route estimate, hold repair stops after
  one buffer (trial H1: -0.18 ns read over the extraction); repaired first, hold takes 532 buffers but setup repair
  then stops with RSZ-0074 (trial H2).
* Clock slew (528 ps at 67 pins of the line buffer's clock), 61 slew and 64 capacitance misses and 8 antenna nets
  (G10s).
* Idle power (own check on G10): 13.60 mW at idle is 19.3% of the workload, against 15%.
* The `narrow` revision starts at 61.2% with this netlist and does not route: seven runs (N13 to N19) on three
  floorplans of its south-east corner left at best 20,674 global-route overflows, and the flow refuses detailed
  routing above 2,000. It has no final database, views or sign-off run. Nothing was tried on it in the eighth pass.
* Size and rate: one engine, so the pixel rate is half the requirements' estimate.

Known weaknesses: the CI run of commit b4b3a80 failed the mutant check's run with no mutant on, which could not be
repeated here (record of the seventh pass); mutant survivors that the bench note explains; the gated-clock checker is
bound by `tb/run.sh` and is outside sign-off's bench; the carry-save reduction modules repeat the same layer-count
functions; on the critical nets the flow's placement estimate is 30 to 50% under the extraction for one net in ten,
though within 10% on average; the closing stage with the default repair sequence stopped with GRT-0183 on G13's routed
database; two syntheses of the same inputs wrote netlists whose internal net names differ, so stages after
synthesis rerun when synthesis does; the runs repeat exactly only at the thread counts that their records give.

## Release 1.0

Release 1.0 was marked on 2026-12-24 at commit fec8af6. It is not signed off. It hands over the routed base
revision G10 with its views from `make views`, and the `narrow` revision as scripts and floorplan records without a
routed database. `doc/release_1.0.rst` lists what passes and what is pending, and `signoff/pending` gives each miss
with its figure and cause. `make signoff` builds both revisions and runs the sign-off and the own checks; for
`narrow` it stops where the flow refuses detailed routing.

## RTL freeze

The RTL was frozen at commit b2febf4 on 2026-12-23. From there an RTL change needs a reason from a report, a review or
a failing test, and coverage runs in CI. Commit 7137ece changed it for the reasons that run G6w's reports give: the
setup misses of the engine loop and the start normalization, the recovery misses of the core reset tree, the root
gates' enable paths, and the two constant registers that the RTL comparison found. The outline stays as frozen. The frozen figures,
from the floorplan of the frozen netlist:

| Figure | `base` | `narrow` |
| --- | --- | --- |
| Scan-inserted cell area | 1,740,944 um2 | 1,740,944 um2 |
| Free area (core less macros and halos) | 3,481,552 um2 | 3,109,228 um2 |
| Starting utilization | 50.005% | 55.993% |
| Die width x height | 2846.40 x 2022.30 um | 2661.60 x 2022.30 um |
| Die area | 5,756,275 um2 | 5,382,554 um2 |
| Core width x height | 2838.72 x 2014.74 um | 2653.92 x 2014.74 um |
| East strip | | 184.80 um |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; top `klodzko` |
| `tb/` | top-level self-checking testbench, `tb/run.sh` |
| `model/` | bit-exact Python reference model and its tests |
| `tests/cases/` | test inputs and expected outputs written by the project, with their generator |
| `tests/engine/`, `tests/units/` | engine-alone and unit benches |
| `tests/faults/` | faulty inputs for the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis (Yosys), floorplan, pins and scan (Python on OpenDB), power grid, placement, clock tree, routing, ECO, final database and views (OpenROAD Tcl), GDS (KLayout) |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, idle power; the timing probe for the run records |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (sign-off; only SIGNOFF PASS is signed off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with numpy and pytest,
GNU make, and the ihp-sg13g2 kit under `$PDK_ROOT`.

## Commands

    make ci                      # the test command: everything CI runs
    make bench                   # top-level bench on the RTL
    make model-test              # reference model tests
    make flow VARIANT=base       # synthesis through global placement, with reports
    make views VARIANT=base      # through routing: GDS, LEF, netlists, DEF, Liberty and SPEF by corner, SDC by mode
    make signoff                 # both revisions from a clean checkout, the sign-off runs and the own checks
    make signoff SIGNOFF_VARIANTS=base    # the base revision alone
    make signoff SIGNOFF_FLAGS=--record   # the same, writing the run's figures to runs/signoff.csv
    make gds ECO=0               # without the closing stage on the routed database (on by default)
    make own-checks              # scan shift, four-state reset, idle power and floorplan, each with its faulty input
    make timing-probe            # clock arrival by unit, failing paths with skew, estimate against extraction

`make ci` runs the model tests, `signoff run signoff/klodzko.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement with its checks, and `signoff run --early` on the placed database.
