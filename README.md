# Klodzko-PDC

Klodzko-PDC is the polarimetric H/A/alpha decomposition engine of an onboard quad-polarization SAR product processor.
It takes calibrated HH, HV, VH and VV pixels in strips 512 pixels wide, forms and boxcar-averages the 3x3 coherency
matrix of each pixel over 7x7, finds its eigen decomposition by complex Jacobi rotations, and returns entropy,
anisotropy, mean alpha, span and one of 16 H/A/alpha classes as a 64-bit product word per pixel. It is one flat block
on IHP SG13G2 at 120 MHz with 14 single-port SRAMs, in two revisions (`base`, and `narrow` with an east strip given to
the product formatter) from one netlist.

**It is not signed off.** The latest sign-off run, G16s, on the RTL of commit 7e16313 with the flow of commit 3b0557b,
ended SIGNOFF FAIL on one antenna net, with setup, clocks and electrical open. Hold, routing, LVS and DRC pass, and so
do the own checks (scan shift, four-state reset, idle power at 14.0% and the floorplan check). Setup misses by 0.85 ns
at 149 endpoints; the antenna net, clock slew, port register skew and electrical misses stay open. Release 1.0 (see
below) hands over the earlier run G10, whose sign-off run G10s ended SIGNOFF OPEN. The `narrow` revision does not
route and has no final database. See "State" below.

![Routed base revision, run G16](runs/route_base.png)

## Targets and results

Sign-off figures are from the whole `signoff run` of each run, G16s recorded in `runs/signoff.csv`. G16s is
`make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record` on G13's synthesized netlist (RTL of commit 7e16313) and
G15's placement, with the clock tree and all later stages of commit 3b0557b; the run itself was made in a working
copy of commit b4dec43, which differs from 3b0557b only in records and the pending list. G15's placement comes from
a working copy of commit 1500dec holding the changes of 90b8ff4, with its settings given on the command line, and its
signatures are unchanged at 90b8ff4. G10s is the run of release 1.0 (RTL of commit 01cf227, flow of commit 6fc8fbd,
recorded at commit fec8af6). The `narrow` column gives the flow's own figures of N27, `make VARIANT=narrow` at commit
90b8ff4 on the same netlist up to global routing, at the slow corner. The runs table and each run's record are in
`runs/`.

| Target | Specification | `base`, G16s (sign-off) | `base`, G10s (release 1.0) | `narrow`, N27 (flow figures) |
| --- | --- | --- | --- | --- |
| Core clock, setup | 8.33 ns at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | -0.85 ns, 149 of 26,416 endpoints, -46.1 ns TNS; worst the `prod_ready` input into the product output, then the rotation engine's loop and the boxcar's sums into the dispatcher's shift (missed) | -3.13 ns, 429 endpoints, -352 ns TNS (missed) | -1.21 ns after the tree, -3.91 ns at global route (missed) |
| Hold | 50 ps uncertainty, slow and fast | pass (worst +0.031 ns, fast) | -0.188 ns fast at 39 endpoints (missed) | -0.01 ns after the tree |
| Recovery | as setup | pass | pass | not judged |
| Engine rate (locked goal) | at most 64 cycles a pixel for each engine | 63 | 63 | same netlist |
| Pixel rate | 3.75 Mpixel/s estimated with two engines | 1.90 Mpixel/s, one engine by the cell-count rule | same | same |
| Cells before scan | estimate 95,000 (corrected); ceiling 190,000 | 109,198 as sign-off counts them | 108,840 | same netlist as G16s |
| Outline | 1.4:1, fixed at RTL freeze | die 2846.40 x 2022.30 um, as frozen | same | 2661.60 x 2022.30 um |
| Starting utilization | 50% at RTL freeze (`narrow` 56%) | 54.84% | 54.63% | 61.4% (missed) |
| `narrow` strip | 4% of the area, east | | | 184.80 um as frozen; global route overflows (missed) |
| Scan | eight chains, balanced within one flop | 7 chains of 1,733 core flops and one of 79 register-port flops (own checks) | 7 chains of 1,721 or 1,722 and one of 79 | same netlist |
| Clock slew | 150 ps | 234 ps at 30 of 12,210 pins, typical corner (missed) | 528 ps at 67 pins (missed) | not judged |
| Port register skew | 0.5 ns | 0.611 ns, 129 of 352 `core_clk` port registers over (missed) | pass | not judged |
| Power | workload figure, typical corner | 54.96 mW (pass) | 65.33 mW (pass) | not judged |
| Static IR drop | at most 3% per rail | pass | pass | not judged |
| Idle power | at most 15% of the workload, standard cells | 14.0% (8.32 of 59.47 mW, own check; pass) | 19.3% (own check on G10; missed) | not judged |
| Scan shift | every chain shifts | pass (own check) | pass | not judged |
| Four-state reset | no unknown control output after reset | pass (own check) | pass | same netlist |
| Testbench, coverage, mutants | every run passes; 90%; 85% of 30 and 70% of 20 | pass (survivors 28, 94, 101, 106) | pass | same RTL |
| Global routing | no overflow, Metal1 to Metal5 | 175 overflows in the flow | 22 overflows in the flow | 5,529, 5,383 in the south-east corner (missed) |
| Detailed routing | no violation | none routed, none after the closing stage (pass) | 4 after the closing stage | not run |
| Antennas | no net over the ratio | 1 net, ratio 326 (missed) | 8 nets, worst 552 (missed) | not judged |
| Electrical | slew, capacitance, fanout 8 | 25 slew and 61 capacitance misses at the slow corner (missed) | 61 and 64 (missed) | not judged |
| LVS, DRC | no short, open or marker | pass | pass | not judged |
| Equivalence | final netlist against the synthesized netlist and the RTL | pass | pass | not judged |
| Sign-off run | SIGNOFF PASS | SIGNOFF FAIL (antenna; open: slack, clocks, electrical) | SIGNOFF OPEN | not run |

## State

Figures here come from the runs that the runs table names. Release 1.0 is commit fec8af6. The code of this state is
commit 3b0557b, and the sign-off figures above come from G16s, made with that code. G15s (commit 90b8ff4, the
tenth pass's record) is the run before it.

Closed:

* The specification notes, the bit-exact reference model, the full RTL at full size (every unit and all 14 SRAMs),
  and the top-level bench (four runs, all passing; mutants and coverage in CI).
* The RTL revisions after the first full pass (commit 7137ece), the staged configuration read (commit 01cf227) and
  the dispatcher's shift formed as each window arrives (commit 7e16313). Recovery passes sign-off, since every unit
  takes the core reset from its own retiming flop.
* Routing, DRC and LVS of the base revision (G15s, G16s). The channel mouths are hard blockages in `base`, global
  placement is routability-driven, and the clock tree's leaves take `sg13g2_buf_4` (commit 90b8ff4, trials T1 to T6
  in the tenth pass's record). Detailed routing ends without a marker, and so does each detailed route of the
  closing stage, which now takes under 45 minutes in place of two hours.
* Hold at every corner and in both modes (G16s). The clock tree stage takes the delay chains before the SRAM clock
  pins out again, with inverter dummy loads counted as leading nowhere (commit 3b0557b).
* Idle power (own check): 14.0% of the workload on G15 (8.36 of 59.53 mW, G13s 15.6%) and on G16 (8.32 of 59.47 mW).
* The closing stage runs on the routed database and keeps every wire that it does not change. It repairs slew and
  capacitance, setup by sizing and pin swaps on the extracted wires, and hold; it shrinks the clock tree's delay
  chains, and repairs antennas in rounds (G16: 917 changed cells on 1,725 nets, 524 hold buffers, 944 diodes).
* Equivalence of the final netlist with the RTL and with the synthesized netlist passes (G16s), as do IR drop,
  the power grid, macros, crossings, constraints, power and the netlist simulation.
* Hand-off views for the base revision: `make views` builds the GDS, the LEF abstract, both netlists, the DEF,
  Liberty and SPEF for the slow, typical and fast corners and the SDC of both modes.

Open (each in `signoff/pending`):

* Setup (G16s -0.85 ns, 149 endpoints; G15s -1.04; G13s -2.76; G10s -3.13). Four classes miss: the `prod_ready`
  input into the product output's data registers (-0.85 ns), where two hold delay cells add 1.49 ns; the rotation
  engine's phase loop (-0.79 ns), whose capturing register is clocked before the launching one, and its angle loop
  (-0.33 ns); and the boxcar's window sums into the dispatcher's queued shift (-0.45 ns). Attempts so far: the
  rotation engine's redundant arithmetic (commit 7137ece), the staged configuration read (01cf227), the
  dispatcher's shift at arrival (7e16313), setup repair in the closing stage, capture registers at the mouths (G12),
  and the placement and tree of commits 90b8ff4 and 3b0557b.
* One antenna net (G16s: `u_boxcar.sums[105]`, ratio 326), left after the closing stage's two antenna rounds; G15s
  had none.
* Clock slew (234 ps at 30 pins of the line buffer's clock), port register skew (0.611 ns against 0.5 ns, since
  G15s), and 25 slew and 61 capacitance misses (G16s).
* The `narrow` revision starts at 61.4% with this netlist and does not route. With the flow of commit 90b8ff4, N27
  left 5,529 global-route overflows (N20: 48,872), 5,383 of them in the south-east corner, where the configuration
  registers and the parameter unit stand beside the root area; taking the root area out (N28) or capping it lower
  (N29) made the whole region overflow. The flow refuses detailed routing above 2,000. It has no final database,
  views or sign-off run.
* Size and rate: one engine, so the pixel rate is half the requirements' estimate.

Known weaknesses: the CI run of commit b4b3a80 failed the mutant check's run with no mutant on, which could not be
repeated here (record of the seventh pass); mutant survivors that the bench note explains; the gated-clock checker is
bound by `tb/run.sh` and is outside sign-off's bench; the carry-save reduction modules repeat the same layer-count
functions; on the critical nets the flow's placement estimate is 30 to 50% under the extraction for one net in ten,
though within 10% on average; the closing stage's hold repair table reports no buffers while it inserts them; the
closing stage with rebuffering stopped with GRT-0183 on G13's routed database, so rebuffering is left out; two
syntheses of the same inputs wrote netlists whose internal net names differ, so stages after synthesis rerun when
synthesis does; the runs repeat exactly only at the thread counts that their records give; global placement with
its routability mode is chaotic in `narrow`, where a small change of the root area moved the overflow by an order of
magnitude (N27 to N29).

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
