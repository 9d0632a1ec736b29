# Klodzko-PDC

Klodzko-PDC is the polarimetric H/A/alpha decomposition engine of an onboard quad-polarization SAR product processor.
It takes calibrated HH, HV, VH and VV pixels in strips 512 pixels wide, forms and boxcar-averages the 3x3 coherency
matrix of each pixel over 7x7, finds its eigen decomposition by complex Jacobi rotations, and returns entropy,
anisotropy, mean alpha, span and one of 16 H/A/alpha classes as a 64-bit product word per pixel. It is one flat block
on IHP SG13G2 at 120 MHz with 14 single-port SRAMs, in two revisions (`base`, and `narrow` with an east strip given to
the product formatter) from one netlist.

**It is not signed off.** Setup timing misses at the slow corner, and the first routed database still has router
violations; see "State" below.

![Routed base revision](runs/route_base.png)

## Targets and results

The RTL is frozen at commit b2febf4 (see "RTL freeze" below). Placement figures are from run P11 on that RTL, clock
tree figures from run C6 with the flow of commit 90d29f1, and global-route and routed figures of the frozen netlist
from run G3 with the flow of commit 1d411fb. G3a is a partial sign-off run on G3. Other sign-off figures are still those
of the first full pass, run G1, on the RTL of commit 2bd0082 with the flow of commit 611a95e, since the whole sign-off
run has not been made on G3.
The runs table and each run's record are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup | 8.33 ns at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | routed -2.30 ns WNS, 773 endpoints (G3a, sign-off); -1.45 ns after the clock tree (C6); -1.49 ns at placement (P11), -2.02 ns with the current flow (P12) (missed: rotation engine, calibration, pixel input) | G3a, C6, P11, P12 |
| Hold | 50 ps uncertainty, slow and fast | routed -0.67 ns slow, -0.39 ns fast, `func` and `shift` (missed) | G3a |
| Engine rate (locked goal) | at most 64 cycles a pixel for each engine | 63 cycles a pixel with 1 engine | bench workload |
| Pixel rate | 3.75 Mpixel/s estimated with two engines | 1.90 Mpixel/s (one engine by the cell-count rule) | bench workload, S1 |
| Cells before scan | estimate 32,000; size bar 96,000 | 95,014 | P11 synthesis |
| Starting utilization | 50% | 50.005% | P11 |
| Outline | 1.4:1 | die 2846.40 x 2022.30 um (aspect 1.408) | P11 |
| `narrow` strip | utilization 56% | 184.80 um, 55.993%; placement trials N1 and N2 did not reach a legal clock tree | P11, N1, N2 |
| Scan | eight chains, balanced within one flop | 7 x 1,689 core flops, 79 register-port flops | P11 |
| Idle power | at most 15% of the workload, standard cells | 8.2% (2.05 of 25.05 mW, synthesized netlist of 2bd0082, typical corner) | idle-power check |
| Scan shift, four-state reset | every chain shifts, no unknown control output | pass on P10's placed database and the synthesized netlist of 2bd0082 | own checks |
| Testbench | every run passes | 8 of 8 | CI function run |
| Coverage | 90% of lines and branches | pass on the frozen RTL | CI function run |
| Mutants | 85% of 30 and 70% of 20 | pass, 6 survivors listed in the bench note | CI function run |
| Global routing | no overflow, Metal1 to Metal5 | 0 overflow in one minute (G2: 20 after 35 minutes), every antenna repaired on the estimate | G3 |
| Detailed routing | no violation | 4 router markers after ten passes, all at one Metal2 spot at the south edge (G1: 546) | G3 |
| DRC | no marker | 6 markers (M4.b, M5.b, M5.e) over the macro pair of G1's crossing nets | G1 |
| Sign-off run | SIGNOFF PASS | not made whole. G3a: parasitics pass; routing (2 shorts), antenna (39 nets), slack, clocks (port skew 1.65 ns) and electrical open. G1: 12 further checks passed, LVS had 2 shorts, power and IR could not run | G3a, G1 |

## State

Closed:

* The specification notes, the bit-exact reference model, the full RTL at full size (every unit and all 14 SRAMs),
  and the top-level bench (eight runs, all passing, mutants and coverage in CI).
* The second review of the plan: the six cases are in the design review table as R12 to R17, each with its directed
  test.
* Constraints for `func` and `shift`; in shift both resets are held inactive. The flow runs from synthesis to GDS:
  floorplan and pins, power grid, scan, placement with port buffers, root gates fixed beside the clock pin and
  timing repair, clock tree with hold repair at the fast corner, global routing with antenna and hold repair, fill,
  detailed routing, the final database, extraction and views. No signal net joins two SRAM channels.
* The own checks (scan shift through every chain, four-state reset, idle power), each seen to fail on its faulty input.

Open (each in `signoff/pending` with its figure):

* Setup timing. The rotation engine runs two sign-dependent CORDIC steps a cycle inside a 14-cycle loop that the
  architecture fixes, and its worst path is -1.45 ns after the clock tree, after three restructurings. Every other
  unit meets timing at placement, and the root gates' enable paths meet it since their logic is placed beside them.
* Hold (routed -0.67 ns slow) is not repaired after the clock tree: the hold repair on global-route estimates stops
  with EST-0104 after antenna repair, and an ECO stage on the routed database is not yet in the flow. The same ECO is
  needed for the 39 antenna nets that detailed routing left, the electrical misses and the one Metal2 short spot.
* Port-register skew is 1.65 ns against 0.5 ns (G3a), from the 5 to 6 ns deep gated tree.
* The whole sign-off run, with DRC, LVS, power and IR drop and a recorded `runs/signoff.csv`, is still to be made on
  the routed database of the frozen netlist. G1's sign-off figures stand until then.
* The `narrow` revision: its global placement diverges with the base settings (N1), and stopped early it leaves a
  spot that the clock tree stage cannot legalize (N2).
* Size and rate. 95,014 cells before scan against the estimate of 32,000 and the size bar of 96,000; one engine, so the
  pixel rate is half the estimate.

Known weaknesses: six mutant survivors that the bench note explains (power-only clock-gate enables, registers whose
lost reset no port shows); the bench's runs took 44 to 52 s on loaded hosts, over the 40 s aim; the idle-power figure
rests on the synthesized netlist without wires or clock tree; the clock tree is 5 to 6 ns deep.

## RTL freeze

The RTL is frozen at commit b2febf4, the last commit that changed it, as declared on 2026-12-23. From here an RTL
change needs a reason from a report, a review or a failing test, and coverage runs in CI. The frozen figures, from
the floorplan of the frozen netlist:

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
| `flow/` | synthesis (Yosys), floorplan, pins and scan (Python on OpenDB), power grid, placement, clock tree, routing, final database and views (OpenROAD Tcl), GDS (KLayout) |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, idle power |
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
    make gds views               # through routing, the final database, GDS and Liberty views
    make signoff                 # everything from a clean checkout, the sign-off run and the own checks
    make own-checks              # scan shift, four-state reset and idle power, each with its faulty input

`make ci` runs the model tests, `signoff run signoff/klodzko.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement with its checks, and `signoff run --early` on the placed database.
