import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_common as common  # noqa: E402

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["GPL_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
scan_cells = set(common.scan_map(env["SCAN_FLOP_MAP"]).values())
core_chains = int(env["CORE_CHAINS"])
band = float(env["CHAIN_BAND"]) * dbu

flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_cells]
domains = {}
for inst in flops:
    domains.setdefault(common.clock_source(inst), []).append(inst)
unknown = sorted(set(domains) - {"core_clk", "reg_clk"})
if unknown:
    sys.exit(f"scan: flops clocked from {unknown}, which no chain serves")

# SYNCHRONIZER FIRST STAGES
# A chain that ends on a synchronizer's first stage hands scan_out a path from another domain or a raw reset.
# Stitching keeps every first stage away from the end of its chain.
first_stages = set()
for inst in flops:
    if common.is_first_stage(inst, common.clock_source(inst)):
        first_stages.add(inst.getName())
sync_paths = common.synchronizer_paths(env["SYNTH_STAT"], env["SYNC_MODULE"])
for inst in flops:
    plain = inst.getName().replace("\\", "")
    for path in sync_paths:
        if plain.startswith(path + ".") and not common.fed_by_same_instance(inst, path):
            first_stages.add(inst.getName())


# Cells in the channels between SRAM rows are taken one channel at a time, after the branch's other cells, since a
# link between two channels has to leave through the logic region and takes a buffer at the channel's mouth.
spans = common.channel_spans(block, int(float(env["MACRO_HALO"]) * dbu))


def band_key(x, y):
    row = int(y // band)
    return (common.channel_of(spans, x, y), row, x if row % 2 == 0 else -x)


def serpentine(insts):
    """Orders cells along horizontal bands, alternating direction, so that each link is short."""
    return sorted(insts, key=lambda inst: band_key(*inst.getLocation()))


# Flops behind one clock gate share a branch of the clock tree, so a chain that stays on a branch has little
# skew between neighbours and needs few hold buffers. Branches are taken in the order of their centres.
def by_branch(insts):
    branches = {}
    for inst in insts:
        net = inst.findITerm("CLK").getNet()
        branches.setdefault(net.getName() if net is not None else "", []).append(inst)

    def centre(members):
        xs = [inst.getLocation()[0] for inst in members]
        ys = [inst.getLocation()[1] for inst in members]
        return band_key(sum(xs) / len(xs), sum(ys) / len(ys))

    ordered = sorted(branches.values(), key=centre)
    return [inst for members in ordered for inst in serpentine(members)]


def split(insts, count):
    size, extra = divmod(len(insts), count)
    parts = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        parts.append(insts[start:end])
        start = end
    return parts


chains = split(by_branch(domains.get("core_clk", [])), core_chains) + [by_branch(domains.get("reg_clk", []))]
if any(not chain for chain in chains):
    sys.exit("scan: a chain would be empty")
for chain in chains:
    position = len(chain) - 1
    while chain[position].getName() in first_stages:
        position -= 1
        if position < 0:
            sys.exit("scan: a chain holds only synchronizer first stages")
    chain.append(chain.pop(position))


def output_net(inst):
    pin = inst.findITerm("Q")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_q_{inst.getId()}")
        pin.connect(net)
    return net


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    return bterm


# STITCHING
records = []
for index, chain in enumerate(chains):
    scan_in = port_net(f"scan_in[{index}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_in_{index}")
        scan_in.connect(net)
    for inst in chain:
        pin = inst.findITerm("SCD")
        if pin.getNet() is not None:
            sys.exit(f"scan: {inst.getName()} is stitched already")
        pin.connect(net)
        net = output_net(inst)
    scan_out = port_net(f"scan_out[{index}]")
    old = scan_out.getNet()
    scan_out.disconnect()
    if old is not None:
        common.remove_dead_drivers(block, old)
    scan_out.connect(net)
    domain = common.clock_source(chain[0])
    records.append({"chain": index, "domain": domain, "length": len(chain),
                    "flops": [inst.getName() for inst in chain]})

report = {"chains": [{key: value for key, value in record.items() if key != "flops"} for record in records],
          "first_stages_and_crossing_receivers": len(first_stages)}
print(json.dumps(report, indent=1))
with open(env["CHAINS_JSON"], "w") as handle:
    json.dump(records, handle, indent=1)
design.writeDb(env["PLACE_ODB"])
