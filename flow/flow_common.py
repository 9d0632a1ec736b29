"""Helpers shared by the OpenDB scripts of the flow."""

import json
import re
import sys

import odb

SIDE_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2", "north": "Metal2"}
PIN_LENGTH = 0.8


def words(text):
    return text.split()


def core_site(database):
    for lib in database.getLibs():
        for site in lib.getSites():
            if site.getName() == "CoreSite":
                return site
    sys.exit("no CoreSite in the loaded LEF")


def scan_map(text):
    """'plain:scan plain:scan ...' as a dictionary."""
    return dict(pair.split(":") for pair in text.split())


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_order(name):
    """Single-bit ports first, then buses from their top bit down."""
    found = re.match(r"(.*)\[(\d+)\]$", name)
    if found:
        return (1, found.group(1), -int(found.group(2)))
    return (0, name, 0)


def track_coordinates(block, layer, horizontal):
    """Centre lines of the layer's tracks across the die, in DBU."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f"no tracks on {layer.getName()}")
    return grid.getGridY() if horizontal else grid.getGridX()


class PinPlacer:
    """Places each port as one pin on a track at the die edge, and refuses a track that is taken."""

    def __init__(self, block, technology, dbu):
        self.block = block
        self.technology = technology
        self.dbu = dbu
        self.taken = set()

    def place(self, bterm, side, along):
        layer = self.technology.findLayer(SIDE_LAYERS[side])
        horizontal = side in ("west", "east")
        tracks = track_coordinates(self.block, layer, horizontal)
        target = int(round(along * self.dbu))
        centre = min(tracks, key=lambda track: abs(track - target))
        key = (side, centre)
        if key in self.taken:
            sys.exit(f"pin {bterm.getName()} lands on a taken track at {centre / self.dbu} um on the {side} edge")
        self.taken.add(key)
        half = layer.getWidth() // 2
        length = int(round(PIN_LENGTH * self.dbu))
        die = self.block.getDieArea()
        for old in list(bterm.getBPins()):
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(bterm)
        if side == "west":
            box = (die.xMin(), centre - half, die.xMin() + length, centre + half)
        elif side == "east":
            box = (die.xMax() - length, centre - half, die.xMax(), centre + half)
        elif side == "south":
            box = (centre - half, die.yMin(), centre + half, die.yMin() + length)
        else:
            box = (centre - half, die.yMax() - length, centre + half, die.yMax())
        odb.dbBox.create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
        return centre


def channel_spans(block, halo):
    """Boxes of the channels between macro rows, a halo deep into the macros on both faces."""
    macros = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda box: box.yMin())
    rows = []
    for box in macros:
        if rows and box.yMin() < rows[-1][1]:
            low, high, left, right = rows[-1]
            rows[-1] = (low, max(high, box.yMax()), min(left, box.xMin()), max(right, box.xMax()))
        else:
            rows.append((box.yMin(), box.yMax(), box.xMin(), box.xMax()))
    spans = []
    for below, above in zip(rows, rows[1:]):
        if above[0] - below[1] <= 4 * halo:
            continue
        spans.append((min(below[2], above[2]), below[1] - halo, max(below[3], above[3]) + halo, above[0] + halo))
    return spans


def channel_of(spans, x, y):
    for index, (left, bottom, right, top) in enumerate(spans):
        if left <= x <= right and bottom <= y <= top:
            return index
    return -1


def loads(net):
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    sinks += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return sinks


def remove_dead_drivers(block, net):
    """Removes a net that nothing reads, with the tie cell or buffer chain that drove it."""
    while net is not None and not loads(net):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        odb.dbNet.destroy(net)
        if driver is None:
            return
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if not (name.startswith("sg13g2_tie") or name.startswith("sg13g2_buf_")):
            return
        upstream = None
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                upstream = iterm.getNet()
        odb.dbInst.destroy(inst)
        net = upstream


def driver_of(net):
    """The output pin or input port that drives a net, looking through buffers and inverters."""
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        name = driver.getInst().getMaster().getName()
        if not (name.startswith("sg13g2_buf_") or name.startswith("sg13g2_inv_")):
            return driver
        net = driver.getInst().findITerm("A").getNet()
    return None


_clock_sources = {}


def clock_source(inst):
    """The clock port behind a flop's CLK pin, through clock gates, buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return "none"
    key = net.getId()
    if key not in _clock_sources:
        source = driver_of(net)
        while isinstance(source, odb.dbITerm) and "lgcp" in source.getInst().getMaster().getName():
            source = driver_of(source.getInst().findITerm("CLK").getNet())
        if isinstance(source, odb.dbBTerm):
            _clock_sources[key] = source.getName()
        elif source is None:
            _clock_sources[key] = "none"
        else:
            _clock_sources[key] = source.getInst().getName()
    return _clock_sources[key]


def is_first_stage(inst, domain):
    """A flop whose D is a constant or comes straight from a flop of another clock."""
    source = driver_of(inst.findITerm("D").getNet())
    if not isinstance(source, odb.dbITerm):
        return False
    master = source.getInst().getMaster().getName()
    if master.startswith("sg13g2_tie"):
        return True
    if source.getInst().findITerm("CLK") is not None and source.getMTerm().getName() in ("Q", "Q_N"):
        return clock_source(source.getInst()) != domain
    return False


def synchronizer_paths(stat_json, module="sync_2ff"):
    """Instance paths of every synchronizer, from the synthesis report."""
    with open(stat_json) as handle:
        names = json.load(handle)["modules"]
    paths = []
    for name in names:
        kind, _, path = name.lstrip("\\").partition("$")
        if kind == module and "." in path:
            paths.append(path.partition(".")[2])
    return paths


def fed_by_same_instance(inst, path):
    source = driver_of(inst.findITerm("D").getNet())
    if not isinstance(source, odb.dbITerm):
        return False
    return source.getInst().getName().replace("\\", "").startswith(path + ".")
