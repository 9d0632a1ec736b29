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

Placement figures are from commit b2febf4 (run P11). Routed and sign-off figures are from the first full pass, run
G1, on the RTL of commit 2bd0082 with the flow of commit 611a95e and the stage settings that its record names. The
runs table and each run's record are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup | 8.33 ns at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty; about -0.42 ns allowed at placement | -1.49 ns WNS, -373 ns TNS at placement after repair (missed); -3.59 ns routed at the slow corner on the older RTL (G1) | P11, G1 |
| Hold | 50 ps uncertainty, slow and fast | routed -0.43 ns slow, -0.36 ns fast in `func`; -1.02 ns in `shift` from `core_rst_n` (missed) | G1 |
| Engine rate (locked goal) | at most 64 cycles a pixel for each engine | 63 cycles a pixel with 1 engine | bench workload |
| Pixel rate | 3.75 Mpixel/s estimated with two engines | 1.90 Mpixel/s (one engine by the cell-count rule) | bench workload, S1 |
| Cells before scan | estimate 32,000; size bar 96,000 | 95,014 | P11 synthesis |
| Starting utilization | 50% | 50.005% | P11 |
| Outline | 1.4:1 | die 2846.40 x 2022.30 um (aspect 1.408) | P11 |
| `narrow` strip | utilization 56% | 184.80 um from the P11 cell area; not placed in this pass | P11 |
| Scan | eight chains, balanced within one flop | 7 x 1,689 core flops, 79 register-port flops | P11 |
| Idle power | at most 15% of the workload, standard cells | 8.2% (2.05 of 25.05 mW, synthesized netlist of 2bd0082, typical corner) | idle-power check |
| Scan shift, four-state reset | every chain shifts, no unknown control output | pass on P10's placed database and the synthesized netlist of 2bd0082 | own checks |
| Testbench | every run passes | 8 of 8 | CI function run |
| Coverage | 90% of lines and branches | pass (RTL of 2bd0082) | signoff coverage |
| Mutants | 85% of 30 and 70% of 20 | pass, 6 survivors listed in the bench note | CI function run |
| Routing | no violation, Metal1 to Metal5 | 546 router markers after ten passes, 534 of them Metal4 shorts on seven nets; 11 in the sign-off checker | G1 |
| Sign-off run | SIGNOFF PASS | partial runs only: 12 checks pass (equivalence and crossings on the second try), 6 fail (clocks, electrical, routing, antenna, parasitics, LVS with 2 shorts), slack open, power and IR could not run, DRC not finished | G1 |

## State

Closed:

* The specification notes, the bit-exact reference model, the full RTL at full size (every unit and all 14 SRAMs),
  and the top-level bench (eight runs, all passing, mutants in CI).
* The second review of the plan: the six cases are in the design review table as R12 to R17, each with its directed
  test. Cases 1, 2, 4 and 6 were faults and are fixed. Cases 3 and 5 were already handled, and their rules are now stated.
* Constraints for `func` and `shift`. The flow now runs from synthesis to GDS: floorplan and pins, power grid, scan,
  placement with port buffers and timing repair, clock tree with root gates beside the clock pin and hold repair at
  the fast corner, global and detailed routing, fill, the final database, extraction and views.
* The own checks (scan shift through every chain, four-state reset, idle power), each seen to fail on its faulty input.

Open (each in `signoff/pending` with its figure):

* Setup timing. The rotation engine runs two sign-dependent CORDIC steps a cycle inside a 14-cycle loop that the
  architecture fixes, and its worst path at placement is -1.49 ns after three restructurings (the pipelining pass,
  the registered shifts and Kogge-Stone vectoring adders, and a carry-select on the direction, which gave nothing and
  was withdrawn). Every other unit meets timing at placement.
* The clock tree is about 6 ns deep (three levels of gating), so root-gate enable paths and cross-branch hold are tight.
* The first routed database (run G1): seven line-buffer nets cross a macro pair between channels and short to the
  SRAMs' Metal4 supply pins, antenna repair was off, the clock tree's port-register skew is 1.24 ns, and port
  buffers named after their ports (with brackets) keep sign-off from reading the parasitics for power and IR drop. The whole sign-off run, with DRC, LVS,
  power and IR drop and a recorded `runs/signoff.csv`, is still to be made.
* Size and rate. 95,014 cells before scan against the estimate of 32,000 and the size bar of 96,000; one engine, so the
  pixel rate is half the estimate.
* RTL freeze is not declared, since the engine's timing still calls for RTL work. The `narrow` revision was not run
  in this pass.

Known weaknesses: six mutant survivors that the bench note explains (power-only clock-gate enables, registers whose
lost reset no port shows); the bench's runs took 44 s on the CI host, over the 40 s aim; the idle-power figure rests
on the synthesized netlist without wires or clock tree.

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
