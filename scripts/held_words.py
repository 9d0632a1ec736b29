import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--skew", type=float, required=True, help="clock skew allowance added to each word's delay, ns")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.makedirs(args.out, exist_ok=True)


def fail(message):
    print(f"FAIL held_words: {message}")
    sys.exit(1)


def run(command, log_name, environment=None):
    log = os.path.join(args.out, log_name)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    env=environment)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {args.timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        print(text[-2000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return text


for path in [args.netlist, args.sdc] + args.liberty:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# DELAYS THE CONSTRAINTS ALLOW
environment = dict(os.environ, HELD_LIBS=" ".join(args.liberty), HELD_NETLIST=args.netlist, HELD_SDC=args.sdc)
report = run(["sta", "-no_splash", "-exit", os.path.join(root, "scripts", "held_words.tcl")], "sta.log", environment)
allowed = dict(re.findall(r"^allowed (write|address|data) ([0-9.]+) ns", report, re.M))
if sorted(allowed) != ["address", "data", "write"]:
    fail(f"the timing run gave no delay for {sorted({'address', 'data', 'write'} - set(allowed))}")
delays = {word: float(value) + args.skew for word, value in allowed.items()}
for word in ("write", "address", "data"):
    print(f"{word}: {float(allowed[word]):.3f} ns allowed, simulated at {delays[word]:.3f} ns")

# SIMULATION
build = os.path.join(args.out, "obj")
run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
     "--top-module", "held_words_tb", "-Mdir", build, "-o", "held_words_tb",
     os.path.join(root, "tests", "units", "crossing", "held_words_tb.sv"),
     os.path.join(root, "rtl", "sync_2ff.sv"), os.path.join(root, "rtl", "register_port.sv"),
     os.path.join(root, "rtl", "config_regs.sv")], "build.log")
text = run([os.path.join(build, "held_words_tb"), "+verilator+error+limit+1000"] + [f"+{word}_delay={delays[word]:.3f}" for word in delays],
           "run.log")
print(text.strip())
if "FAIL" in text or not re.search(r"^HELD WORDS PASS", text, re.M):
    fail("a staging read did not return its word")
print("PASS held_words")
