import json
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_common as common  # noqa: E402

env = os.environ
variant = env["VARIANT"]
halo = float(env["MACRO_HALO"])

# READ
tech = Tech()
for lef in common.words(env["TECH_LEF"]) + common.words(env["STD_LEF"]) + common.words(env["MACRO_LEFS"]):
    tech.readLef(lef)
for lib in common.words(env["SLOW_STD_LIB"]) + common.words(env["SLOW_MACRO_LIBS"]):
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(env["SYNTH_NETLIST"])
design.link(env["TOP"])
block = design.getBlock()
database = design.getDb()
dbu = block.getDbUnitsPerMicron()
site = common.core_site(database)
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu


def to_dbu(value):
    return int(round(value * dbu))


# TIE CELLS
# One tie cell a load, so that no tie net crosses the core.
design.evalTclString("repair_tie_fanout sg13g2_tielo/L_LO")
design.evalTclString("repair_tie_fanout sg13g2_tiehi/L_HI")

macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
wide = [inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13_1P_512x64")]
narrow_macros = [inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13_1P_512x32")]
if len(wide) != 13 or len(narrow_macros) != 1:
    sys.exit(f"floorplan: expected 13 RM_IHPSG13_1P_512x64 and one RM_IHPSG13_1P_512x32, found {len(wide)} and "
             f"{len(narrow_macros)}")
macro_width = max(inst.getMaster().getWidth() for inst in macros) / dbu
macro_height = max(inst.getMaster().getHeight() for inst in macros) / dbu

# MACRO ORDER
# Slots run south to north in each column: three face-to-face pairs, then the single macro against the north edge.
# Every channel row takes its four macros in line-buffer order, west column first, so a term's two macros share a
# channel wherever the count allows. The 512x32 macro holds the top bits and takes the east single slot.
order = sorted(wide, key=lambda inst: common.natural_key(inst.getName())) + narrow_macros
slots = []
for pair in range(3):
    slots += [(0, 2 * pair), (0, 2 * pair + 1), (1, 2 * pair), (1, 2 * pair + 1)]
slots += [(0, 6), (1, 6)]
assignment = dict(zip(slots, order))


def macro_rows(height):
    """Core-relative y of each slot's lower edge with its orientation, and the four channels between macro faces."""
    back_gap = halo
    channel = (height - 7 * macro_height - 2 * back_gap) / 4
    rows = []
    channels = []
    y = 0.0
    for pair in range(3):
        rows.append((y, "MX"))
        channels.append((y + macro_height, y + macro_height + channel))
        y += macro_height + channel
        rows.append((y, "R0"))
        y += macro_height + (back_gap if pair < 2 else 0)
    channels.append((y, height - macro_height))
    rows.append((height - macro_height, "R0"))
    return rows, channels, channel


def snap(value, step):
    return round(round(value / step) * step, 6)


min_channel = float(env["MIN_CHANNEL"])


def floorplan(width, height):
    """Core of width by height inside the die margins, macros placed, rows cut; gives the free row area."""
    rows, channels, channel = macro_rows(height)
    if channel - 2 * halo < min_channel:
        sys.exit(f"floorplan: a {height:.1f} um core leaves channels of {channel:.1f} um, under {min_channel + 2 * halo}"
                 " um with halos; the macro block does not fit the height")
    die = (0, 0, width + 2 * margin_x, height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    design.evalTclString("initialize_floorplan -die_area {%g %g %g %g} -core_area {%g %g %g %g} -site %s"
                         % (*die, *core, site.getName()))
    column_x = [0.0, macro_width + halo]
    for (column, slot), inst in assignment.items():
        y, orient = rows[slot]
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setLocation(to_dbu(margin_x + snap(column_x[column], site_width)), to_dbu(margin_y + snap(y, 0.005)))
        inst.setPlacementStatus("FIRM")
    design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
    free = sum(row.getSiteCount() for row in block.getRows()) * site_width * row_height
    channels = [(margin_y + low, margin_y + high) for low, high in channels]
    return channels, channel, free


# CELL AREA AFTER SCAN
scan_map = common.scan_map(env["SCAN_FLOP_MAP"])
masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
cell_area = 0.0
flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName() in scan_map:
        master = masters[scan_map[master.getName()]]
        flops += 1
    cell_area += master.getWidth() * master.getHeight() / dbu / dbu

# CORE SIZE
# The core must give the scan-inserted cell area the target utilization of the rows that macros and halos leave.
# The outline's height follows the aspect ratio on whole rows, and the width is then trimmed to the target in whole
# sites, since every column of sites east of the macros adds a full-height strip of rows.
utilization = float(env["UTILIZATION"]) / 100
aspect = float(env["ASPECT_RATIO"])
margin_x = float(env["CORE_MARGIN_X"])
margin_y = float(env["CORE_MARGIN_Y"])
blocked = len(macros) * (macro_width + 2 * halo) * (macro_height + 2 * halo)
for attempt in range(3):
    area = blocked + cell_area / utilization
    die_height = math.sqrt((area + 2 * margin_y * aspect * 2 * margin_x) / aspect)
    height = round(snap((die_height - 2 * margin_y) / row_height, 1) * row_height, 6)
    width = round(snap((aspect * (height + 2 * margin_y) - 2 * margin_x) / site_width, 1) * site_width, 6)
    channels, channel, free = floorplan(width, height)
    blocked = width * height - free
width = round(width + snap((cell_area / utilization - free) / height, site_width), 6)
channels, channel, free = floorplan(width, height)

# The outline was fixed at RTL freeze from that rule. A later netlist keeps it, and its starting utilization is
# reported instead.
frozen_die = env.get("FROZEN_DIE", "").split()
if frozen_die:
    width = round(float(frozen_die[0]) - 2 * margin_x, 6)
    height = round(float(frozen_die[1]) - 2 * margin_y, 6)
    channels, channel, free = floorplan(width, height)
print(f"floorplan: base core {width:.2f} x {height:.2f} um, starting utilization {100 * cell_area / free:.3f}%")
base_width = width
base_free = free

# NARROW STRIP
# The east strip is sized from the same cell area, so that the narrow outline has the second utilization target.
narrow_utilization = float(env["NARROW_UTILIZATION"]) / 100
strip = snap((base_free - cell_area / narrow_utilization) / height, site_width)
if env.get("FROZEN_STRIP"):
    strip = float(env["FROZEN_STRIP"])
narrow_width = round(base_width - strip, 6)
macro_east = margin_x + 2 * macro_width + halo
if margin_x + narrow_width < macro_east + 2 * halo + 100:
    sys.exit("floorplan: the narrow outline leaves no logic region east of the macros")
if variant == "narrow":
    width = narrow_width
    channels, channel, free = floorplan(width, height)
die_width = round(width + 2 * margin_x, 6)
die_height = round(height + 2 * margin_y, 6)
narrow_die_width = round(narrow_width + 2 * margin_x, 6)

# KEEP-OUTS
# Hard blockages over the halos, since global placement does not read the cut rows and would fill them.
for inst in macros:
    box = inst.getBBox()
    core = block.getCoreArea()
    odb.dbBlockage_create(block, max(box.xMin() - to_dbu(halo), core.xMin()), max(box.yMin() - to_dbu(halo), core.yMin()),
                          min(box.xMax() + to_dbu(halo), core.xMax()), min(box.yMax() + to_dbu(halo), core.yMax()))

# CHANNELS AND MOUTHS
channel_boxes = [(margin_x, low + halo, macro_east + halo, high - halo) for low, high in channels]

# Partial blockages in front of each channel mouth cap the density where the channel nets enter the logic region.
# They stay out of the fenced channels themselves, since the placer diverges (GPL-0305) with both on one area.
# Where they last through legalization, which reads them as hard, they are hard from the start. As partial ones, the
# cells that global placement put there were pushed out to their edges and packed the rows around the third mouth
# full (G13: 229 markers left there after the closing stage).
mouth_depth = float(env["MOUTH_DEPTH"])
channel_density = float(env["CHANNEL_DENSITY"])
placement_only = variant in common.words(env["PLACEMENT_ONLY_BLOCKAGES"])
for _, low, east, high in channel_boxes:
    box = (east, low, east + mouth_depth, high)
    blockage = odb.dbBlockage_create(block, *[to_dbu(value) for value in box])
    if placement_only:
        blockage.setMaxDensity(channel_density)

# CHANNEL FENCE
# The SRAMs block both vertical signal layers (Metal2 and Metal4), so a net between two channels has to leave
# through the logic region. The channels hold the cells that touch exactly one SRAM (capture registers, write data
# and mask drivers, ties) and the channel logic below, and nothing else may enter them. Cells that touch several
# SRAMs, such as the address drivers and the read-data multiplexers, are placed in the logic region.
region = odb.dbRegion.create(block, "channels")
region.setRegionType("EXCLUSIVE")
for box in channel_boxes:
    odb.dbBox.create(region, *[to_dbu(value) for value in box])
group = odb.dbGroup.create(region, "sram_neighbours")
macro_ids = {inst.getId() for inst in macros}
neighbours = {}
for inst in macros:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.getInst().getId() not in macro_ids:
                neighbours.setdefault(other.getInst().getId(), (other.getInst(), set()))[1].add(inst.getId())
fenced = 0
for cell, touched in neighbours.values():
    if len(touched) == 1:
        group.addInst(cell)
        fenced += 1

# CHANNEL LOGIC
# Left to the cells of single SRAMs, the channels stay nearly empty while the logic region is placed at a density of
# 0.81 in base and 0.87 in narrow. The channels therefore also take every line-buffer and boxcar cell that is fed by
# the SRAMs of one channel row only (capture registers, column sums, window sums), and every write register that
# feeds only that row. A cell fed from two rows stays in the logic region, so that none of its nets crosses the
# macros.
channel_logic = 0
if variant in common.words(env["CHANNEL_LOGIC_VARIANTS"]):
    channel_units = set(common.words(env["CHANNEL_UNITS"]))
    macro_row = {inst.getId(): min(slot // 2, 3) for (_, slot), inst in assignment.items()}

    # The 512x32 macro leaves a pocket of rows east of it, above the top channel. Its cells would reach the lower
    # channels only across the macros, so the pocket joins the fence in narrow and placement keeps it empty. A hard
    # blockage there would do the same, but the placer counts every blockage in the core against the fence's area.
    core = block.getCoreArea()
    for inst in macros:
        box = inst.getBBox()
        beside = [other for other in macros if other.getBBox().xMin() >= box.xMax()
                  and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()]
        if beside or box.xMax() + to_dbu(halo) >= to_dbu(macro_east):
            continue
        odb.dbBox.create(region, box.xMax() + to_dbu(halo), max(box.yMin() - to_dbu(halo), core.yMin()),
                         to_dbu(macro_east + halo), min(box.yMax() + to_dbu(halo), core.yMax()))

    def in_units(inst):
        return not inst.getMaster().isBlock() and inst.getName().replace("\\", "").split(".")[0] in channel_units

    def propagate(seeds, forward):
        rows = {}
        pending = []
        for inst, row in seeds:
            if row not in rows.setdefault(inst.getId(), set()):
                rows[inst.getId()].add(row)
                pending.append(inst)
        while pending:
            inst = pending.pop()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL":
                    continue
                if (iterm.isOutputSignal() if forward else iterm.isInputSignal()):
                    for other in net.getITerms():
                        reached = other.isInputSignal() if forward else other.isOutputSignal()
                        if not reached or not in_units(other.getInst()):
                            continue
                        known = rows.setdefault(other.getInst().getId(), set())
                        if not rows[inst.getId()] <= known:
                            known |= rows[inst.getId()]
                            pending.append(other.getInst())
        return rows

    read_seeds = []
    write_seeds = []
    for inst in macros:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            pin = iterm.getMTerm().getName()
            for other in net.getITerms():
                if not in_units(other.getInst()):
                    continue
                if pin.startswith("A_DOUT") and other.isInputSignal():
                    read_seeds.append((other.getInst(), macro_row[inst.getId()]))
                if pin.startswith(("A_DIN", "A_BM")) and other.isOutputSignal():
                    write_seeds.append((other.getInst(), macro_row[inst.getId()]))
    read_rows = propagate(read_seeds, True)
    write_rows = propagate(write_seeds, False)

    # Gates also take the rows of every cell that they reach before the next register, so that logic that goes on
    # to meet another row's data stays in the logic region whole.
    reach_rows = {key: set(rows) for key, rows in read_rows.items()}
    pending = list(block.getInsts())
    while pending:
        inst = pending.pop()
        if not in_units(inst):
            continue
        ahead = reach_rows.get(inst.getId(), set())
        if not ahead:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                driver = other.getInst()
                if not other.isOutputSignal() or not in_units(driver) or driver.getMaster().isSequential():
                    continue
                known = reach_rows.setdefault(driver.getId(), set())
                if not ahead <= known:
                    known |= ahead
                    pending.append(driver)

    # With CAPTURE_AT_MOUTH, a capture register that feeds a block fed from two rows (the column adders of terms 2
    # and 5, named by their first two levels of hierarchy) stays with that block at the mouth. Its long wire is then
    # the macro's two-cycle read path; in the channel, it was the one-cycle path into the adder (G10s: -3.13 ns from a
    # capture register 1,300 um from its adder). Trial G12 met setup better after the tree but left 3,607 global-route
    # overflows in the channels, so the setting is off.
    def block_of(inst):
        parts = inst.getName().replace("\\", "").split(".")
        return ".".join(parts[:2]) if len(parts) > 2 else None

    block_rows = {}
    for inst in block.getInsts():
        if in_units(inst) and block_of(inst) is not None:
            block_rows.setdefault(block_of(inst), set()).update(read_rows.get(inst.getId(), set()))
    split_blocks = {name for name, rows in block_rows.items() if len(rows) > 1}
    with_split_block = set()
    for inst in block.getInsts():
        if env["CAPTURE_AT_MOUTH"] != "1" or not in_units(inst) or not inst.getMaster().isSequential():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None or net.getSigType() != "SIGNAL":
                continue
            if any(other.isInputSignal() and block_of(other.getInst()) in split_blocks for other in net.getITerms()):
                with_split_block.add(inst.getId())

    row_cells = [[] for _ in channels]
    for cell, touched in neighbours.values():
        if cell.getGroup() is not None:
            row_cells[macro_row[next(iter(touched))]].append(cell.getName())
    for inst in block.getInsts():
        if inst.getGroup() is not None or not in_units(inst) or inst.getId() in with_split_block:
            continue
        fed = reach_rows.get(inst.getId(), set())
        feeds = write_rows.get(inst.getId(), set())
        if len(fed) == 1 or (not fed and len(feeds) == 1):
            group.addInst(inst)
            row_cells[next(iter(fed or feeds))].append(inst.getName())
            channel_logic += 1

    # The saturation check reads every stored field, so each field bit would cross its channel's mouth, and the mouths
    # of the middle channels run out of tracks. A gate of the check whose inputs all come from one row's channel is
    # placed in that channel too, level by level, so that only the reduced result leaves. A gate that drives another
    # row's cells stays out, so no net joins two channels. The column and window adders of terms 2 and 5 stay whole
    # at the mouths, because a carry chain split between a channel and its mouth drives long wires from small gates.
    member_row = {name: row for row, names in enumerate(row_cells) for name in names}
    grown = True
    while grown:
        grown = False
        for inst in block.getInsts():
            if inst.getGroup() is not None or not in_units(inst) or inst.getMaster().isSequential():
                continue
            if "." in inst.getName().replace("\\", "").split(".", 1)[1]:
                continue
            fed = set()
            loads = set()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL":
                    continue
                if iterm.isInputSignal():
                    driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
                    if driver is None or net.getBTerms():
                        fed.add(None)
                    elif not driver.getInst().getMaster().getName().startswith("sg13g2_tie"):
                        fed.add(member_row.get(driver.getInst().getName()))
                elif iterm.isOutputSignal():
                    if net.getBTerms():
                        fed.add(None)
                    loads |= {member_row.get(other.getInst().getName()) for other in net.getITerms()
                              if other.isInputSignal()}
            if len(fed) != 1 or None in fed or not (loads - {None}) <= fed:
                continue
            row = fed.pop()
            group.addInst(inst)
            row_cells[row].append(inst.getName())
            member_row[inst.getName()] = row
            channel_logic += 1
            grown = True

    # A tie cell has one load since the repair above, and stands beside it.
    for inst in block.getInsts():
        if inst.getGroup() is not None or not inst.getMaster().getName().startswith("sg13g2_tie"):
            continue
        output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
        loads = [iterm for iterm in output.getNet().getITerms() if iterm.isInputSignal()] if output.getNet() else []
        if len(loads) == 1 and loads[0].getInst().getName() in member_row:
            group.addInst(inst)
            row_cells[member_row[loads[0].getInst().getName()]].append(inst.getName())
            channel_logic += 1

    # Placement needs each cell's row, and scan replacement rebuilds every flop outside any group, so the members
    # of each row are kept on the block by name.
    for row, names in enumerate(row_cells):
        odb.dbStringProperty.create(block, f"channel_row_{row}", " ".join(names))

# TRACKS AND LAYERS
# Tracks on Metal1 to Metal5 follow the cells' grid: 0.48 um columns and 0.42 um rows, each offset zero.
for level in range(1, 6):
    design.evalTclString(f"make_tracks Metal{level} -x_offset 0 -x_pitch {env['TRACK_PITCH_X']}"
                         f" -y_offset 0 -y_pitch {env['TRACK_PITCH_Y']}")
design.evalTclString("make_tracks TopMetal1")
design.evalTclString("make_tracks TopMetal2")
technology = database.getTech()
bottom, top = env["SIGNAL_LAYERS"].split("-")
block.setMinRoutingLayer(technology.findLayer(bottom).getRoutingLevel())
block.setMaxRoutingLayer(technology.findLayer(top).getRoutingLevel())
block.setMinLayerForClock(technology.findLayer(bottom).getRoutingLevel())
block.setMaxLayerForClock(technology.findLayer(top).getRoutingLevel())

# PINS
pins = common.PinPlacer(block, technology, dbu)
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}


def group(prefix):
    names = [name for name in ports if name.startswith(prefix)]
    return sorted(names, key=common.port_order)


def place_west(names):
    """Pixel pins spread over the west mouths of the four channels, north to south."""
    mouths = sorted(channels, key=lambda span: -span[0])
    share = math.ceil(len(names) / len(mouths))
    for index, (low, high) in enumerate(mouths):
        chunk = names[index * share:(index + 1) * share]
        top_y = high - halo
        bottom_y = low + halo
        step = (top_y - bottom_y) / (len(chunk) + 1)
        for position, name in enumerate(chunk):
            pins.place(ports[name], "west", top_y - (position + 1) * step)


def place_east(names):
    """Product pins centred on the east edge, north to south, on every eighth track."""
    step = 8 * float(env["TRACK_PITCH_Y"])
    top_y = die_height / 2 + step * (len(names) - 1) / 2
    for position, name in enumerate(names):
        pins.place(ports[name], "east", top_y - position * step)


def place_south(names):
    """South pins between the macro block and the narrow edge, so that both outlines keep them."""
    west_x = macro_east + halo + 40
    east_x = narrow_die_width - 40
    step = (east_x - west_x) / (len(names) - 1)
    for position, name in enumerate(names):
        pins.place(ports[name], "south", west_x + position * step)


west = group("pix_")
east = group("prod_")
clocks = ["reg_clk", "reg_rst_n", "core_clk", "core_rst_n"]
south = [name for name in group("reg_") if name not in clocks] + clocks + group("status_") + group("scan_")
placed = set(west) | set(east) | set(south)
missing = sorted(set(ports) - placed)
if missing:
    sys.exit(f"floorplan: no side for ports {missing}")
place_west(west)
place_east(east)
place_south(south)

# ROOT AREA
# The core_clk pin keeps its base position, so in narrow the root clock gates stand about 270 um from the east edge,
# in the corner that also holds the configuration registers, the parameter unit and the product output. A partial
# blockage there keeps room for the first levels of the tree and its delay buffers, which are placed at the root.
# Legalization reads a partial blockage as a hard one, so placement removes it after global placement.
if variant == "narrow":
    core = block.getCoreArea()
    clock_box = ports["core_clk"].getBPins()[0].getBBox()
    root_x = (clock_box.xMin() + clock_box.xMax()) // 2
    reach = to_dbu(float(env["ROOT_AREA_SIZE"]))
    blockage = odb.dbBlockage_create(block, max(root_x - reach, core.xMin()), core.yMin(), core.xMax(),
                                     core.yMin() + reach)
    blockage.setMaxDensity(float(env["ROOT_AREA_DENSITY"]))
    odb.dbBoolProperty_create(blockage, "root_area", True)

# REPORT
figures = {
    "variant": variant,
    "die_width_um": die_width,
    "die_height_um": die_height,
    "core_width_um": width,
    "core_height_um": height,
    "base_core_width_um": base_width,
    "narrow_core_width_um": narrow_width,
    "strip_um": strip,
    "channel_um": round(channel, 3),
    "channel_cells": fenced,
    "halo_um": halo,
    "cell_area_um2": round(cell_area, 1),
    "scan_flops": flops,
    "free_area_um2": round(free, 1),
    "utilization_pct": round(100 * cell_area / free, 3),
    "macros": {inst.getName(): {"x": inst.getLocation()[0] / dbu, "y": inst.getLocation()[1] / dbu,
                                "orient": inst.getOrient()} for inst in macros},
    "channels": channel_boxes,
}
if variant in common.words(env["CHANNEL_LOGIC_VARIANTS"]):
    figures["channel_logic_cells"] = channel_logic
    figures["split_blocks"] = sorted(split_blocks)
    figures["capture_registers_at_mouths"] = len(with_split_block)
print(json.dumps({key: value for key, value in figures.items() if key not in ("macros", "channels")}, indent=1))
with open(env["FLOORPLAN_JSON"], "w") as handle:
    json.dump(figures, handle, indent=1)

design.writeDb(env["FLOORPLAN_ODB"])
