# Klodzko-PDC

Klodzko-PDC is the polarimetric H/A/alpha decomposition engine of an onboard quad-polarization SAR product processor.
It takes calibrated HH, HV, VH and VV pixels in strips 512 pixels wide, forms and boxcar-averages the 3x3 coherency
matrix of each pixel over 7x7, finds its eigen decomposition by complex Jacobi rotations, and returns entropy,
anisotropy, mean alpha, span and one of 16 H/A/alpha classes as a 64-bit product word per pixel. It is one flat block
on IHP SG13G2 at 120 MHz with 14 single-port SRAMs, in two revisions (`base`, and `narrow` with an east strip given to
the product formatter) from one netlist.

**It is not signed off.** The design has been taken through global placement only; see "State" below.

![Global placement of the base revision](runs/place_base.png)

## Targets and results

Figures from commit 46de812 (runs named in the last column; runs/index.rst has the table of runs).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 8.33 ns at slow 1.08 V 125 C, 5% OCV, 250 ps setup uncertainty | setup WNS -16.01 ns, TNS -23,684 ns at global placement, before timing repair (missed) | P7 |
| Hold | 50 ps uncertainty, slow and fast | -0.43 ns at placement, before hold repair, slow corner only | P7 |
| Engine rate (locked goal) | at most 64 cycles a pixel for each engine | 63 cycles a pixel with 1 engine | bench workload |
| Pixel rate | 3.75 Mpixel/s estimated with two engines | 1.90 Mpixel/s (one engine by the cell-count rule) | bench workload, S1 |
| Cells before scan | estimate 32,000; size bar 96,000 | 88,850 | S1 |
| Starting utilization | 50% | 49.995% | P7 |
| Outline | 1.4:1 | die 2835.36 x 2014.74 um | P7 |
| `narrow` strip | utilization 56% | 183.84 um; placed once in the floorplan trial (F5), 642 overflow there | P7, F5 |
| Scan | eight chains, balanced within one flop | 7 x 1,474 to 1,475 core flops, 79 register-port flops | P7 |
| Routing at placement | no overflow | 0 overflow in the global-route estimate (34.8% usage) | P7 |
| Testbench | every run passes | 8 of 8 | CI function run |
| Mutants | 26 of 30 and 14 of 20 | passed, 6 survivors listed | CI function run |
| Constraints (early check) | lock, sdc, constrained, exceptions | pass on the placed database | CI early run |
| IR drop 3% per rail, idle power 15%, DRC, LVS, routed timing | | not run | |

## State

Closed: the specification notes, the bit-exact reference model, the full RTL at full size (every unit and all 14
SRAMs), the top-level bench (eight runs, all passing, with mutants in CI), constraints for `func` and `shift`, and the
flow through global placement with its floorplan and scan check.

Open (each in `signoff/pending` with its figure):

* Timing. Placed setup WNS is -16.01 ns against a target of about -0.42 ns. The paths are weak repair buffer trees in
  front of the rotation engine's CORDIC passes, and single-cycle sums in the boxcar, calibration and coherency
  (runs/placement_trial.rst). Sizing at placement reached -4.40 ns (P4) but left an illegal buffer.
* Size and rate. The block is 88,850 cells before scan against the estimate of 32,000, the rotation engine alone
  45,637, so the cell-count rule sets one engine and the pixel rate is half the estimate (runs/first_synthesis.rst).
* Everything after global placement: clock tree, routing, GDS, the `narrow` revision, the whole sign-off run, IR drop,
  idle power, coverage, gate-level simulation, the scan shift and four-state reset simulations.

Known weaknesses: six mutant survivors (clock-gate enables that only save power, two registers whose lost reset no
run shows, the boxcar's line-border condition) have no better test yet; the bench's scenes are at most seven lines, so
one line of windows is clear of every edge; only the default engine count is simulated.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; top `klodzko` |
| `tb/` | top-level self-checking testbench, `tb/run.sh` |
| `model/` | bit-exact Python reference model and its tests |
| `tests/cases/` | test inputs and expected outputs written by the project, with their generators |
| `tests/engine/`, `tests/units/` | engine-alone and unit benches |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis (Yosys), floorplan, pins, scan (Python on OpenDB), power grid and placement (OpenROAD Tcl) |
| `scripts/` | the floorplan and scan target check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (sign-off; only SIGNOFF PASS is signed off), Yosys with
read_slang, OpenROAD, Verilator 5, KLayout, Python 3 with numpy and pytest, GNU make, and the ihp-sg13g2 kit under
`$PDK_ROOT`.

## Commands

    make ci                      # the test command: everything CI runs
    make bench                   # top-level bench on the RTL
    make model-test              # reference model tests
    make flow VARIANT=base       # synthesis through global placement, with reports
    make synth-sweep             # cell counts at ENGINES = 1 to 4

`make ci` runs the model tests, `signoff run signoff/klodzko.toml --only lock,design,bench,mutants`, the flow through
global placement with its checks, and `signoff run --early` on the placed database.
