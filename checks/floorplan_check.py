# ============================================================================
# floorplan_check.py    Floorplan and scan targets of the placed block
# ============================================================================
#
# Run as: openroad -exit -python checks/floorplan_check.py -- --lef ... \
#           --floorplan-def FLOORPLAN.def --def PLACED.def --config flow/config.mk

import argparse
import re
import sys

import odb

UTILISATION = 52.0
UTILISATION_TOLERANCE = 0.5
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
CHANNEL = 12.0
CHANNEL_TOLERANCE = 0.5
M7_SHARE = 1.0 / 3.0
M7_SHARE_TOLERANCE = 0.01
M7_WINDOW = 50.0
M7_WINDOW_TOLERANCE = 0.05
TOP_LAYER = "M7"
HALO_X = 6.0
HALO_Y = 2.0
CHAINS = 8
CORE_CHAINS = 7

MACRO_ROWS = {
    "u_hmem[0]": ("north", "west", "MY"),
    "u_hmem[1]": ("north", "west", "R0"),
    "u_gmem[0]": ("north", "centre", "MY"),
    "u_amem[0]": ("north", "centre", "R0"),
    "u_hmem[2]": ("south", "west", "MY"),
    "u_hmem[3]": ("south", "west", "R0"),
    "u_gmem[1]": ("south", "centre", "MY"),
    "u_amem[1]": ("south", "centre", "R0"),
}

PIN_EDGES = [
    (r"chan_.*", "west"),
    (r"res_.*", "east"),
    (r"csr_.*", "east"),
    (r"clk|clk_reg|rst_n|rst_reg_n|scan_.*", "south"),
]

failures = []


def report(name, value, passed, target=""):
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict:4}  {name:34} {value:>16}  {target}")
    if not passed:
        failures.append(name)


def load(lefs, def_file):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_tap(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def settings(config):
    found = {}
    for line in open(config):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------

def check_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    report("die aspect (width / height)", f"{aspect:.4f}",
           abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, f"{ASPECT} +-{ASPECT_TOLERANCE:.1%}")
    print(f"info  die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
          f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um")


def check_utilisation(floorplan, placed):
    for label, block in (("floorplan", floorplan), ("placement", placed)):
        core = block.getCoreArea()
        core_area = microns(block, core.dx()) * microns(block, core.dy())
        cells = macros = taps = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            area = microns(block, master.getWidth()) * microns(block, master.getHeight())
            if master.isBlock():
                macros += area
            elif is_tap(master):
                taps += area
            else:
                cells += area
        share = 100.0 * (cells + macros) / core_area
        if label == "floorplan":
            report("utilisation at the floorplan (%)", f"{share:.2f}",
                   abs(share - UTILISATION) <= UTILISATION_TOLERANCE,
                   f"{UTILISATION} +-{UTILISATION_TOLERANCE}")
        else:
            print(f"info  utilisation after placement {share:.2f}% "
                  f"(cells {cells:.1f}, macros {macros:.1f}, taps {taps:.1f} um2)")


# ----------------------------------------------------------------------------
# Macros, channels and keep-outs
# ----------------------------------------------------------------------------

def check_macros(block):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    grid = block.getTech().getManufacturingGrid()
    pairs = {}
    by_name = {inst.getName().replace("\\", "").split(".")[0]: inst
               for inst in block.getInsts() if inst.getMaster().isBlock()}
    for name, (row, column, orient) in MACRO_ROWS.items():
        inst = by_name.get(name)
        if inst is None:
            report(f"macro {name}", "missing", False)
            continue
        box = inst.getBBox()
        flush = box.yMax() == core.yMax() if row == "north" else box.yMin() == core.yMin()
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        report(f"macro {name}", f"{inst.getOrient()} {row}",
               inst.getOrient() == orient and flush and placed and on_grid,
               f"{orient}, flush with the {row} core edge, fixed, on grid")
        pairs.setdefault((row, column), []).append((orient, box))
    channels = []
    for (row, column), members in sorted(pairs.items()):
        if len(members) != 2:
            continue
        left = [box for orient, box in members if orient == "MY"][0]
        right = [box for orient, box in members if orient == "R0"][0]
        width = microns(block, right.xMin() - left.xMax())
        report(f"pin channel {row} {column} (um)", f"{width:.3f}",
               abs(width - CHANNEL) <= CHANNEL_TOLERANCE and right.xMin() > left.xMax(),
               f"{CHANNEL} +-{CHANNEL_TOLERANCE}, MY left of R0")
        if column == "west":
            report(f"{row} west pair at the west edge", f"{microns(block, left.xMin() - core.xMin()):.3f}",
                   left.xMin() == core.xMin(), "0 um from the core edge")
        else:
            offset = microns(block, (left.xMax() + right.xMin()) / 2 - middle)
            report(f"{row} centre pair off the middle", f"{offset:.3f}", abs(offset) <= 1.0, "within 1 um")
        depth = min(left.yMax() - left.yMin(), right.yMax() - right.yMin())
        y_low = core.yMax() - depth if row == "north" else core.yMin()
        channels.append(odb.Rect(left.xMax(), y_low, right.xMin(), y_low + depth))
    return channels


def check_keepouts(block, channels):
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for index, channel in enumerate(channels):
        covered = any(box.xMin() <= channel.xMin() and box.xMax() >= channel.xMax()
                      and box.yMin() <= channel.yMin() and box.yMax() >= channel.yMax()
                      for box in blockages)
        report(f"channel {index} keep-out", "blocked" if covered else "open", covered, "placement blockage")
    halo_x = round(HALO_X * block.getDbUnitsPerMicron())
    halo_y = round(HALO_Y * block.getDbUnitsPerMicron())
    zones = list(channels)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append(odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y,
                                  box.xMax() + halo_x, box.yMax() + halo_y))
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_tap(master) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for zone in zones:
            if box.xMin() < zone.xMax() and box.xMax() > zone.xMin() and \
               box.yMin() < zone.yMax() and box.yMax() > zone.yMin():
                intruders += 1
                break
    report("cells in channels or macro halos", str(intruders), intruders == 0, "0")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_edge(block, bterm):
    die = block.getDieArea()
    box = None
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            box = shape
    if box is None:
        return "unplaced"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(block):
    wrong = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern, name)), None)
        edge = pin_edge(block, bterm)
        counts[edge] = counts.get(edge, 0) + 1
        if edge != wanted:
            wrong.append(f"{name}:{edge}")
    print("info  pins by edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    report("pins on a wrong edge", str(len(wrong)), not wrong, "0 " + " ".join(wrong[:5]))


# ----------------------------------------------------------------------------
# M7 reservation and routing layers
# ----------------------------------------------------------------------------

def check_m7(block):
    tech = block.getTech()
    layer = tech.findLayer("M7")
    grid = block.findTrackGrid(layer)
    die = block.getDieArea()
    present = sorted(grid.getGridX())
    pitch = layer.getPitchX() or layer.getPitch()
    first = present[0] % pitch
    possible = list(range(first, die.xMax() + 1, pitch))
    reserved = sorted(set(possible) - set(present))
    share = len(reserved) / len(possible)
    report("M7 tracks reserved", f"{len(reserved)}/{len(possible)} = {share:.3f}",
           abs(share - M7_SHARE) <= M7_SHARE_TOLERANCE, f"1/3 +-{M7_SHARE_TOLERANCE}")

    window = round(M7_WINDOW * block.getDbUnitsPerMicron())
    worst = 0.0
    for start in range(die.xMin(), die.xMax() - window + 1, window // 5):
        inside = [x for x in possible if start <= x < start + window]
        taken = [x for x in reserved if start <= x < start + window]
        worst = max(worst, abs(len(taken) / len(inside) - M7_SHARE))
    report(f"M7 share in any {M7_WINDOW:.0f} um window", f"off by {worst:.3f}",
           worst <= M7_WINDOW_TOLERANCE, f"within {M7_WINDOW_TOLERANCE}")

    reserved_set = set(reserved)
    half = layer.getWidth() // 2
    touching = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() == layer and any(
                        box.xMin() < x + half and box.xMax() > x - half for x in reserved_set
                        if box.xMin() - pitch <= x <= box.xMax() + pitch):
                    touching += 1
    report("M7 shapes on reserved tracks", str(touching), touching == 0, "0")


def check_layers(block, flow):
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    above = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    above += 1
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    above += 1
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    report("supply and pin shapes above M7", str(above), above == 0, "0")
    print(f"info  {routed} signal nets carry wires; signal wires are judged by the router's layer limits")
    low = flow.get("MIN_ROUTING_LAYER")
    high = flow.get("MAX_ROUTING_LAYER")
    clock_low = flow.get("MIN_CLK_ROUTING_LAYER")
    report("signal routing layers", f"{low}-{high}", low == "M2" and high == "M7", "M2-M7")
    report("clock routing layers", f"{clock_low}-{high}",
           clock_low is not None and tech.findLayer(clock_low).getRoutingLevel() >= 2, "within M2-M7")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    for _ in range(32):
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None or upstream.getNet() is None:
            return None
        net = upstream.getNet()
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def through_buffers(net):
    while net is not None:
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return net
        net = source.getInst().findITerm("A").getNet()
    return None


def scan_loads(net):
    """Scan inputs that a net reaches, also behind buffers that repair added."""
    found = []
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif is_buffer(inst):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def check_scan(block):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and inst.getMaster().findMTerm("GCLK") is None]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
    report("scan flops / all flops", f"{len(scan)}/{len(flops)}", len(scan) == len(flops) and scan, "all")

    domain = {inst.getName(): clock_port(inst.findITerm("CLK").getNet()) for inst in scan}
    seen = {}
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        members = []
        while net is not None:
            loads = [iterm for iterm in scan_loads(net) if iterm.getInst().getName() not in seen]
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            seen[inst.getName()] = chain
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        out = block.findBTerm(f"scan_out[{chain}]")
        closed = out is not None and net is not None and through_buffers(out.getNet()) == net
        clocks = {domain[inst.getName()] for inst in members}
        wanted = {"clk"} if chain < CORE_CHAINS else {"clk_reg"}
        last = members[-1] if members else None
        ends_on_sync = False
        if last is not None:
            data = through_buffers(last.findITerm("D").getNet())
            ends_on_sync = any(bterm.getName() in ("rst_n", "rst_reg_n") for bterm in data.getBTerms())
        report(f"scan chain {chain}", f"{len(members)} flops",
               bool(members) and closed and clocks == wanted and not ends_on_sync,
               f"scan_in to scan_out, {'/'.join(sorted(wanted))} only, no synchronizer at its end")
    left = len(scan) - len(seen)
    report("scan flops outside the chains", str(left), left == 0, "0")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args([word for word in sys.argv[1:] if word != "--"])

    flow = settings(arguments.config)
    _, floorplan = load(arguments.lef, arguments.floorplan_def)
    _, placed = load(arguments.lef, arguments.placed_def)

    check_outline(placed)
    check_utilisation(floorplan, placed)
    channels = check_macros(placed)
    check_keepouts(placed, channels)
    check_pins(placed)
    check_m7(placed)
    check_layers(placed, flow)
    check_scan(placed)

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


main()
