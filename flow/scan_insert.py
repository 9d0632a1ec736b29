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
design.readDb(env["PDN_ODB"])
block = design.getBlock()
database = design.getDb()
masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
scan_map = common.scan_map(env["SCAN_FLOP_MAP"])

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan: the netlist has no scan_en port, or nothing reads it")
enable_net = scan_enable.getNet()

# SCAN FLOPS
# A flop is rebuilt as its scan twin under the same name. SCD stays open until the chains are stitched after
# global placement.
swapped = 0
for inst in list(block.getInsts()):
    plain = inst.getMaster().getName()
    if plain not in scan_map:
        continue
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, masters[scan_map[plain]], name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SCE").connect(enable_net)
    swapped += 1

# CLOCK GATES
# Gates that synthesis added have SCE on a tie cell. Every gate must open in shift, so SCE moves to scan_en.
moved = 0
for inst in block.getInsts():
    if inst.getMaster().getName() not in common.words(env["CLOCK_GATE_CELLS"]):
        continue
    enable = inst.findITerm("SCE")
    old = enable.getNet()
    if old is not None and old.getId() == enable_net.getId():
        continue
    enable.disconnect()
    enable.connect(enable_net)
    moved += 1
    if old is not None:
        common.remove_dead_drivers(block, old)

design.evalTclString("global_connect")

report = {"scan_flops": swapped, "clock_gates_on_scan_en": moved}
print(json.dumps(report))
with open(env["SCAN_JSON"], "w") as handle:
    json.dump(report, handle, indent=1)
design.writeDb(env["SCAN_ODB"])
