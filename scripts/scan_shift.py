import argparse
import json
import os
import random
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--sram-models", required=True)
parser.add_argument("--clock-gate-model", required=True)
parser.add_argument("--extra-cycles", type=int, default=200)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

started = time.time()
os.makedirs(args.out, exist_ok=True)


def fail(message):
    print(message)
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def run(command, log_name):
    log = os.path.join(args.out, log_name)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {args.timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def escaped(name):
    return "\\" + name.replace("\\", "") + " "


# CHAINS
for path in (args.netlist, args.chains, args.liberty, args.clock_gate_model):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
with open(args.chains) as handle:
    chains = json.load(handle)
if sorted(chain["chain"] for chain in chains) != list(range(8)):
    fail(f"{args.chains} does not hold chains 0 to 7")
chains.sort(key=lambda chain: chain["chain"])
for chain in chains:
    if chain["length"] != len(chain["flops"]) or not chain["flops"]:
        fail(f"chain {chain['chain']} lists {len(chain['flops'])} flops for a length of {chain['length']}")

# Every chain shifts for twice the longest chain's length and a margin, so each unloads at least a whole chain.
longest = max(chain["length"] for chain in chains)
cycles = 2 * longest + args.extra_cycles
snapshots = 32
patterns = []
for chain in chains:
    generator = random.Random(1000 + chain["chain"])
    pattern = [generator.getrandbits(1) for _ in range(cycles)]
    patterns.append(pattern)

    # Each flop is dumped after each of the last edges, and a swap shows only if no two flops see the same bits.
    windows = {tuple(pattern[cycles - snapshots - position:cycles - position]) for position in range(chain["length"])}
    if len(windows) != chain["length"]:
        fail(f"the pattern of chain {chain['chain']} repeats within {snapshots} bits")

with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(8))) + "\n")

# CELL MODELS
cells = os.path.join(args.out, "cells.v")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
    "liberty.log")

# TESTBENCH
bench = os.path.join(args.out, "scan_shift_tb.sv")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] pattern [CYCLES];
  wire [7:0] scan_out;
  integer stream;
  integer flops;

  klodzko dut (
    .core_clk(clock), .reg_clk(clock), .core_rst_n(1'b1), .reg_rst_n(1'b1),
    .pix_valid(1'b0), .pix_data(128'b0), .pix_first(1'b0), .pix_last(1'b0), .pix_ready(),
    .prod_valid(), .prod_ready(1'b0), .prod_data(), .prod_first(), .prod_last(),
    .reg_req(1'b0), .reg_ack(), .reg_write(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0), .reg_rdata(),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .status_busy(), .status_error()
  );

  always #20 clock = ~clock;

  initial begin
    $readmemb("{args.out}/pattern.mem", pattern);
    stream = $fopen("{args.out}/stream.txt", "w");
    flops = $fopen("{args.out}/flops.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clock);
      #1;
      $fwrite(stream, "%b\\n", scan_out);
      if (cycle >= CYCLES - {snapshots}) dump_flops();
      @(negedge clock);
    end
    $fclose(stream);
    $fclose(flops);
    $display("shift done");
    $finish;
  end

  task automatic dump_flops();
""")
    for chain in chains:
        for name in chain["flops"]:
            handle.write(f"    $fwrite(flops, \"%b\", dut.{escaped(name)}.Q);\n")
        handle.write("    $fwrite(flops, \"\\n\");\n")
    handle.write("""  endtask

endmodule
""")

# BUILD AND RUN
build = os.path.join(args.out, "obj")
sram = args.sram_models
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
     "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--x-initial", "unique", "-O1", "-j", str(args.jobs),
     "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift_tb",
     f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{sram}/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
     f"{sram}/RM_IHPSG13_1P_512x32_c2_bm_bist.v", cells, args.clock_gate_model, args.netlist, bench], "build.log")
built = time.time()
run([os.path.join(build, "scan_shift_tb"), "+verilator+seed+7", "+verilator+rand+reset+2"], "run.log")

# RESULTS
with open(os.path.join(args.out, "stream.txt")) as handle:
    stream = [line.strip() for line in handle]
with open(os.path.join(args.out, "flops.txt")) as handle:
    states = [line.strip() for line in handle]
if len(stream) != cycles or any(len(line) != 8 for line in stream):
    fail(f"the stream holds {len(stream)} cycles of scan_out, expected {cycles}")
if len(states) != snapshots * len(chains):
    fail(f"the flop dump holds {len(states)} lines, expected {snapshots * len(chains)}")

# After n edges, scan_out shows the bit that went in at edge n - length, and the flop at position k holds the
# bit that went in at edge n - k.
failures = []
rows = []
for index, chain in enumerate(chains):
    length = chain["length"]
    pattern = patterns[index]
    observed = [int(line[7 - index]) for line in stream]

    def mismatches(delay):
        return sum(1 for edge in range(delay, cycles + 1) if observed[edge - 1] != pattern[edge - delay])

    def arrives(delay):
        return all(observed[edge - 1] == pattern[edge - delay] for edge in range(delay, cycles + 1))

    wrong_bits = mismatches(length)
    measured = length
    if wrong_bits:
        matching = [delay for delay in range(1, cycles - args.extra_cycles) if arrives(delay)]
        measured = matching[0] if matching else None
        failures.append(f"chain {index}: {wrong_bits} of {cycles - length + 1} bits at scan_out[{index}] differ "
                        f"after {length} shifts, " + (f"the pattern arrives after {measured}" if matching
                                                      else "the pattern does not arrive at any length"))

    dumps = states[index::len(chains)]
    wrong_flops = []
    if any(len(dump) != length for dump in dumps):
        failures.append(f"chain {index}: dumped {len(dumps[0])} flops, expected {length}")
    else:
        for position, name in enumerate(chain["flops"]):
            held = [int(dump[position]) for dump in dumps]
            if held != pattern[cycles - snapshots - position:cycles - position]:
                wrong_flops.append(f"{position} {name.replace(chr(92), '')}")
        if wrong_flops:
            failures.append(f"chain {index}: {len(wrong_flops)} flops hold another position's bit, first "
                            + ", ".join(wrong_flops[:4]))
    rows.append((index, chain["domain"], length, measured, wrong_bits, len(wrong_flops)))

print(f"{'chain':>5}  {'domain':8}  {'length':>6}  {'measured':>8}  {'wrong bits':>10}  {'wrong flops':>11}")
for index, domain, length, measured, wrong_bits, wrong_flops in rows:
    print(f"{index:>5}  {domain:8}  {length:>6}  {measured if measured is not None else 'none':>8}  "
          f"{wrong_bits:>10}  {wrong_flops:>11}")
for failure in failures:
    print(failure)
print(f"built in {built - started:.0f} s, {cycles} shift cycles, {time.time() - started:.0f} s in all")

flop_count = sum(chain["length"] for chain in chains)
if failures:
    print(f"FAIL scan_shift: {len(failures)} faults in {len(chains)} chains of {flop_count} flops")
    sys.exit(1)
print(f"PASS scan_shift: {len(chains)} chains, {flop_count} flops, every pattern at scan_out after exactly its "
      f"chain's length")
