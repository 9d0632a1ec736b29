import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="prod_valid", help="output whose flop loses its reset")
args = parser.parse_args()

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}

with open(args.netlist) as handle:
    text = handle.read()

# INSTANCES
instances = []
for found in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
    instances.append((found.group(1), found.group(2), pins, found))
drivers = {}
for instance in instances:
    for pin, net in instance[2].items():
        if pin in OUTPUT_PINS:
            drivers[net] = instance

# DRIVING FLOP
net = args.port
while True:
    if net not in drivers:
        sys.exit(f"nothing in {args.netlist} drives {net}")
    cell, name, pins, found = drivers[net]
    if not cell.startswith("sg13g2_buf_"):
        break
    net = pins["A"]
if "RESET_B" not in pins:
    sys.exit(f"{args.port} comes from {name} ({cell}), which has no reset pin")

changed = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", found.group(0))
with open(args.output, "w") as handle:
    handle.write(text[:found.start()] + changed + text[found.end():])
print(f"{args.port}: reset of {name.lstrip(chr(92))} ({cell}) tied off")
