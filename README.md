# Klodzko-PDC

Klodzko-PDC is the polarimetric H/A/alpha decomposition engine of an onboard quad-polarization SAR product processor.
It takes calibrated HH, HV, VH and VV pixels in strips 512 pixels wide, forms and boxcar-averages the 3x3 coherency
matrix of each pixel over 7x7, finds its eigen decomposition by complex Jacobi rotations, and returns entropy,
anisotropy, mean alpha, span and one of 16 H/A/alpha classes as a 64-bit product word per pixel. It is one flat block
on IHP SG13G2 at 120 MHz with 14 single-port SRAMs, in two revisions (`base`, and `narrow` with an east strip given to
the product formatter) from one netlist.

**It is not signed off.** The last whole sign-off run, E27s, ended SIGNOFF OPEN with setup alone open (-0.90 ns at
122 endpoints in the rotation engine's loops; best -0.457 ns, E21s). Hold, clock slew, port register skew, the
electrical limits, antennas, routing, LVS, DRC and every other check passed there, and so did the own checks. E27 was
made by the flow of commits 1757655 and 5ca049d on a netlist that synthesis no longer writes, so the flow of this
commit does not repeat it. This flow has no final database or sign-off run yet. Its whole run takes longer than a
working session, and G24, the whole run of this commit from an empty build, was in detailed routing when this
commit was made.
The `narrow` revision does not route, so `make signoff` ends with an error there. Release 1.0 (see below) hands over
the earlier run G10. See "State" below.

![Routed base revision, run E27](runs/route_base.png)

## Targets and results

Sign-off figures are from the whole `signoff run` of each run, E27s recorded in `runs/signoff.csv`. E27s is
`make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record THREADS=8` at commit 5ca049d on E27: G21's stages, each
made anew from an empty build of commit 1757655 (RTL of commit 7e16313, constraints of commit e4528fe), then the
electrical check after the closing stage of commit 5ca049d. E25s (flow of commit 366955e on G19's placement and
routing) is the recorded run before it, and E21s (flow of commit 2f2f6dc) holds the best setup figure. G10s is the
run of release 1.0 (RTL of commit 01cf227, flow of commit 6fc8fbd, recorded at commit fec8af6). The `narrow` column
gives the flow's own figures of N27, `make VARIANT=narrow` at commit 90b8ff4 on the same netlist up to global
routing, at the slow corner. The runs table and each run's record are in `runs/`.

| Target | Specification | `base`, E27s (sign-off) | `base`, E25s (sign-off) | `base`, G10s (release 1.0) | `narrow`, N27 (flow figures) |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup | 8.33 ns at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | -0.90 ns, 122 of 26,417 endpoints, -24.11 ns TNS, worst in the rotation engine's phase loop (missed after three attempts; best -0.457 ns, E21s) | -0.51 ns, 48 of 26,418 endpoints, -7.29 ns TNS; 44 in the rotation engine's phase and angle loops (-0.51 ns), four in the dispatcher's shift (-0.07 ns) (missed after three attempts; best -0.457 ns, E21s) | -3.13 ns, 429 endpoints, -352 ns TNS (missed) | -1.21 ns after the tree, -3.91 ns at global route (missed) |
| Hold | 50 ps uncertainty, slow and fast | +0.059 ns, every mode and corner (pass) | +0.028 ns, every mode and corner (pass) | -0.188 ns fast at 39 endpoints (missed) | -0.01 ns after the tree |
| Recovery | as setup | pass | pass | pass | not judged |
| Engine rate (locked goal) | at most 64 cycles a pixel for each engine | 63 | 63 | 63 | same netlist |
| Pixel rate | 3.75 Mpixel/s estimated with two engines | 1.90 Mpixel/s, one engine by the cell-count rule | 1.90 Mpixel/s, one engine by the cell-count rule | same | same |
| Cells before scan | estimate 95,000 (corrected); ceiling 190,000 | 109,198 as sign-off counts them | 109,198 as sign-off counts them | 108,840 | same netlist as G16s |
| Outline | 1.4:1, fixed at RTL freeze | die 2846.40 x 2022.30 um, as frozen | die 2846.40 x 2022.30 um, as frozen | same | 2661.60 x 2022.30 um |
| Starting utilization | 50% at RTL freeze (`narrow` 56%) | 54.84% (floorplan stage of G21) | 54.84% | 54.63% | 61.4% (missed) |
| `narrow` strip | 4% of the area, east |  |  |  | 184.80 um as frozen; global route overflows (missed) |
| Scan | eight chains, balanced within one flop | 7 chains of 1,733 core flops and one of 79 register-port flops (own checks) | 7 chains of 1,733 core flops and one of 79 register-port flops (own checks) | 7 chains of 1,721 or 1,722 and one of 79 | same netlist |
| Clock slew | 150 ps | 117.84 ps, none of 12,210 pins over, typical corner (pass) | 139 ps, none of 12,210 pins over, typical corner (pass) | 528 ps at 67 pins (missed) | not judged |
| Port register skew | 0.5 ns | 0.346 ns, none of 354 `core_clk` port registers over (pass) | 0.288 ns, none of 352 `core_clk` port registers over (pass) | pass | not judged |
| Power | workload figure, typical corner | 55.81 mW (pass) | 55.72 mW (pass) | 65.33 mW (pass) | not judged |
| Static IR drop | at most 3% per rail | 0.058% (pass) | 0.057% (pass) | pass | not judged |
| Idle power | at most 15% of the workload, standard cells | 14.4% (8.49 of 58.77 mW, own check; pass) | 14.1% (8.29 of 58.71 mW, own check; pass) | 19.3% (own check on G10; missed) | not judged |
| Scan shift | every chain shifts | pass (own check) | pass (own check) | pass | not judged |
| Four-state reset | no unknown control output after reset | pass (own check) | pass (own check) | pass | same netlist |
| Testbench, coverage, mutants | every run passes; 90%; 85% of 30 and 70% of 20 | pass (lines 99.0%, branches 96.9%; survivors 28, 94, 101, 106) | pass (survivors 28, 94, 101, 106) | pass | same RTL |
| Global routing | no overflow, Metal1 to Metal5 | no overflow in the flow (G21) | 48 overflows in the flow (G19) | 22 overflows in the flow | 5,529, 5,383 in the south-east corner (missed) |
| Detailed routing | no violation | 4 markers after detailed routing (G21), none after the closing stage and the electrical check (pass) | none after detailed routing (G19) and after the closing stage (pass) | 4 after the closing stage | not run |
| Antennas | no net over the ratio | none (pass) | none (pass) | 8 nets, worst 552 (missed) | not judged |
| Electrical | slew, capacitance, fanout 8 | none at any corner (pass) | none at any corner (pass) | 61 and 64 (missed) | not judged |
| LVS, DRC | no short, open or marker | pass (no DRC marker; density not checked) | pass | pass | not judged |
| Equivalence | final netlist against the synthesized netlist and the RTL | pass | pass | pass | not judged |
| Sign-off run | SIGNOFF PASS | SIGNOFF OPEN (open: slack) | SIGNOFF OPEN (open: slack) | SIGNOFF OPEN | not run |

## State

Figures here come from the runs that the runs table names, each with the commit of its flow. Release 1.0 is commit
fec8af6. The sign-off figures above come from E27s: G21's stages, made by the flow of commit 1757655 from an empty
build, with the last stage of commit 5ca049d on G21's closing-stage database.

The flow of this commit differs from E27's in four ways. Synthesis sorts the design after each `splitnets`, so
that every synthesis of the same inputs writes the same netlist. Every stage runs at eight threads. The closing
stage's `repair_design` lays its buffer trees on Steiner trees of the placed pins. The routing stage gives a clock
driver in the logic region a twin at the mouth of each channel that it drives beyond its nearest one, so that its
net does not have to cross the macro rows.

G24 is the whole recorded run of this flow from an empty build. It reached detailed routing with 945 global-route
overflows, all but one in the south-east corner, and was still routing when this commit was made. On G22's
tree-stage database the routing stage of this commit left 40 overflows and no net over an SRAM (T7). Each run is in
runs/seventeenth_pass.rst and runs/eighteenth_pass.rst.

Closed:

* The specification notes, the bit-exact reference model, the full RTL at full size (every unit and all 14 SRAMs),
  and the top-level bench (four runs, all passing; mutants and coverage in CI).
* Recovery passes sign-off, since every unit takes the core reset from its own retiming flop.
* Routing, DRC and LVS of the base revision (E27s). The channel mouths are hard blockages in `base`, global
  placement is routability-driven, and the clock tree's leaves take `sg13g2_buf_4`.
* Clock slew and port register skew (E27s: 117.84 ps and 0.346 ns). The tree stage gives every register or clock gate
  more than 300 um from its driving buffer a leaf buffer near it, and so does the routing stage after its channel
  split. The closing stage's skew trim gives the buffer ahead of a removed chain end that end's cell and keeps delay
  buffers that feed another channel from inside one. The last stage reads the typical corner and gives a tree
  branch more than 600 um from its driver a buffer of its own where a register clock pin is over 140 ps there.
* Hold (E27s: +0.059 ns). The closing stage reads the constraints again after its skew trim, so that the port
  budgets count from a register chosen on the trimmed tree, and an endpoint that hold repair leaves under its margin
  gets a delay cell of its own.
* Electrical limits (E27s). Every macro output whose extracted load is over three quarters of its limit gets a
  buffer after the closing stage's repair, and the last stage sizes up a driver that the antenna rounds leave over
  its limit.
* Antennas (E27s). Up to eight antenna rounds in the closing stage, and again in the last stage.
* Timing after synthesis reads the standard-cell Liberty that sign-off reads, and the flow's slack on the worst path
  equals sign-off's on the same parasitics.
* Idle power (own check): 14.4% (8.49 of 58.77 mW, E27).
* The closing stage runs on the routed database and keeps every wire that it does not change. It repairs slew and
  capacitance with margins, setup by sizing and pin swaps on the extracted wires, and hold; it shrinks the clock
  tree's delay chains, trims port register skew, buffers macro outputs and repairs antennas in rounds. Its
  `repair_design` lays buffer trees on Steiner trees of the placed pins, because the global routes that the router
  rebuilds from the routed database's guides do not reach every pin of some nets.
* Equivalence of the final netlist with the RTL and with the synthesized netlist, IR drop, the power grid, macros,
  crossings, constraints, power and the netlist simulation (E27s).
* Hand-off views for the base revision: `make views` builds the GDS, the LEF abstract, both netlists, the DEF,
  Liberty and SPEF for the slow, typical and fast corners (each corner in a session of its own) and the SDC of
  both modes.
* The held address crossing into the core is bounded to half a core period, since the staging read uses the copy
  that the core takes at the edge where the synchronized request rises. The own check `make held-words` simulates
  staging reads with each held word as late as the constraints allow plus 2 ns of skew, and fails on the
  constraints without that bound (24 of 27 reads return the previous address's word).
* `scan_en` is timed in the shift mode on both clocks, for setup and hold, to the scan enable of every scan flop and
  clock gate, and the flow repairs its hold. The own check `make scan-enable` finds those paths at all 12,319 pins,
  and none with `scan_en` held at 1.
* The notes state the accuracy that the arithmetic has (largest errors over named sets, windows dominated by one
  scatterer), the register port's latency bounds, the reset and drop rules at each edge, the timing of `STATUS`,
  the length of a slot and the sustained rate.
* Synthesis repeats. It sorts the design after each `splitnets`, so that every synthesis of the same inputs writes
  the same netlist (109,452 cells in the unit table; the same file in the seven checkouts where it was compared,
  G24's among them). The floorplan, power grid and scan stages repeat G22's files byte for byte, and the closing
  stage repeated G22's figures on G22's routed database (G23). Every stage runs at eight threads.

Open (each in `signoff/pending`):

* Setup, missed after three different attempts: E27s -0.90 ns at 122 endpoints (-24.11 ns TNS), worst from
  `phase_iteration[23]` into `phase_turn[5]` of the rotation engine's phase loop; best E21s -0.457 ns at 21
  endpoints; G10s -3.13 ns. The loop's data path is 24 cells of the arithmetic (8.05 ns at the slow corner in E22s),
  so its logic depth at 120 MHz is what limits it, and the next step is an RTL change in the loop's direction logic.
  Attempts: the rotation engine's redundant arithmetic (commit 7137ece), the staged configuration read (01cf227),
  the dispatcher's shift at arrival (7e16313), capture registers at the mouths (G12), the placement and tree of
  commits 90b8ff4 and 3b0557b, buffering and cloning in the tree stage's repair (4286028), the rebuffer chains'
  removal (9aa7d13), the sizing of placement buffers (2f2f6dc), and in the closing stage sizing on a pessimistic
  view (E23), on the true one (E25) and with a margin of 0.3 ns (E26, -0.553 ns, not kept). Sizing the launching
  registers gained 0.03 ns in a probe. Useful skew in the last stage (E29q, sign-off's timing classes only) reached
  -0.725 ns at 85 endpoints but left six scan paths up to 0.056 ns short of hold at the fast corner, so it is off
  until each advance gets a hold budget.
* The `narrow` revision starts at 61.4% with this netlist and does not route. Its best figure is N27's 5,529
  global-route overflows (flow of commit 90b8ff4), 5,383 of them in the south-east corner, where the configuration
  registers and the parameter unit stand beside the root area at 82% cell density; N30 (flow of commit fb7b581) left
  37,290, 36,927 of them in the same corner. The flow refuses detailed routing above 2,000 overflows, so `make
  signoff` ends there for `narrow` with an error, after the base revision's sign-off and own checks. It has no final
  database, views or sign-off run.
* Size and rate: one engine, so the pixel rate is half the requirements' estimate.
* A whole run of this commit's flow from a clean checkout to SIGNOFF has not ended (G24 was still running when this
  commit was made), so no sign-off figure of this flow exists yet.
* Global placement does not always repeat at a fixed thread count: G24's differed from G22's with the same inputs
  and settings, while four trial starts on the same database repeated G22's. The cause was not found, so a clean
  build may land on another placement than a recorded run.
* Global routing overflows in the south-east corner, where the configuration registers stand beside the root of the
  clock tree, in every base run of this flow (G22: 43 of 70, G24: 944 of 945) and in every `narrow` run.

Known weaknesses:

* The CI run of commit b4b3a80 failed the mutant check's run with no mutant on, which could not be repeated here
  (record of the seventh pass). Mutant survivors remain that the bench note explains.
* The gated-clock checker is bound by `tb/run.sh` and is outside sign-off's bench. The carry-save reduction modules
  repeat the same layer-count functions.
* On the critical nets the flow's placement estimate is 30 to 50% under the extraction for one net in ten, though
  within 10% on average.
* The closing stage's hold repair table reports no buffers while it inserts them. Rebuffering is left out of the
  closing stage, which stopped with GRT-0183 with it on G13's routed database. The closing stage can insert buffers
  only after its `repair_design`, since `insert_buffer` ahead of it stops in the legalizer (`pointOffMacro`).
* The closing stage's setup and hold repair still estimate changed nets on the global routes rebuilt from the
  routed database, which miss some pins (EST-0026 warnings).
* The closing stage's antenna rounds each route the whole design again. In G21 eight rounds took three hours. The
  last stage repeats the closing stage's legalization, rerouting and antenna rounds in a script of its own.
* Results depend on the thread count, which is fixed at eight. The `narrow` records' runs before N30 were made at
  four threads or fewer. Global placement with its routability mode is chaotic in `narrow`, where a small change of
  the root area moved the overflow by an order of magnitude (N27 to N29).
* The port budgets' reference register is chosen with both corners loaded in the flow and at each corner alone in
  sign-off, which left up to 0.04 ns between their hold on port paths (E24's final database).
* The held-word check adds a fixed 2 ns for the skews of both trees, against sign-off's clock skew figure of 1.30 ns
  on G21, and the skew between the request synchronizer and the decode registers was not read.
* The SRAM clock pins read up to 299 ps of slew at the typical corner, within their Liberty limit of 476 ps, and are
  not held to the registers' 150 ps.
* The placement report's trial global route can stop with GRT-0229 (an edge usage of 65535), as on the netlist of
  one synthesis in the CI replay of commit 9aa7d13; its figures then read "not measured".
* Global routing does not refuse a net that crosses an SRAM; the route stage's clock split avoids the case that G22
  met, and the guide check that found it is a probe, not part of the flow.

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
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, idle power, staging reads with late held words, `scan_en` timing; the timing probe for the run records |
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
    make gds ECO=0               # without the closing stage and its electrical check (on by default)
    make own-checks              # scan shift, four-state reset, idle power, floorplan, held words and scan enable,
                                 # each with its faulty input
    make timing-probe            # clock arrival by unit, failing paths with skew, estimate against extraction

`make ci` runs the model tests, `signoff run signoff/klodzko.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement with its checks, `signoff run --early` on the placed database, the held-word check and the
scan-enable check on the placed database, each with its faulty input.
