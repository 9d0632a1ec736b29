import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--cut", default="2:700", help="chain:position whose scan input is tied low")
parser.add_argument("--swap", default="5:300", help="chain:position swapped with the next flop")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()
with open(args.chains) as handle:
    chains = {chain["chain"]: [name.replace("\\", "") for name in chain["flops"]] for chain in json.load(handle)}


def statement(name):
    found = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(.*?\);", text, re.M | re.S)
    if found is None:
        sys.exit(f"no instance {name} in {args.netlist}")
    return found


def scan_input(name):
    found = re.search(r"\.SCD\(([^()]*)\)", statement(name).group(0))
    if found is None:
        sys.exit(f"{name} has no SCD connection")
    return found.group(1)


def connect(name, net):
    global text
    found = statement(name)
    changed = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net})", found.group(0))
    text = text[:found.start()] + changed + text[found.end():]


def place(value):
    chain, position = (int(part) for part in value.split(":"))
    return chains[chain], chain, position


# CUT LINK
flops, chain, position = place(args.cut)
connect(flops[position], "1'b0")
print(f"chain {chain}: scan input of position {position} ({flops[position]}) tied low")

# SWAPPED FLOPS
# a -> b -> c -> d becomes a -> c -> b -> d, which keeps the chain's length.
flops, chain, position = place(args.swap)
first, second, after = flops[position], flops[position + 1], flops[position + 2]
into_first, into_second, into_after = scan_input(first), scan_input(second), scan_input(after)
connect(second, into_first)
connect(first, into_after)
connect(after, into_second)
print(f"chain {chain}: positions {position} ({first}) and {position + 1} ({second}) swapped")

with open(args.output, "w") as handle:
    handle.write(text)
