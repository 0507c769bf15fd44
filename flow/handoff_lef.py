# ============================================================================
# handoff_lef.py    Hand-off LEF abstract from the router's abstract
# ============================================================================
#
# Run as: python3 flow/handoff_lef.py --abstract RAW.lef --def 6_final.def --gds 6_final.gds \
#           --layer-map PLATFORM.lyt --tech-lef TECH.lef --sdc VIEWS.sdc --out BLOCK.lef

import argparse
import math
import re
import sys

RESERVED_LAYER = "M7"
KEPT_TYPES = {"ROUTING", "CUT"}


def stop(text):
    sys.exit(f"handoff_lef: {text}")


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_technology(path):
    """Type, minimum width, plain spacing and parallel-run spacing table of
    every layer."""
    # Comments go before the quoted LEF58 properties, which span lines and
    # hold rules of their own that are not the plain spacing.
    text = "\n".join(re.sub(r"#.*", "", line) for line in open(path).read().splitlines())
    text = re.sub(r'"[^"]*"', " ", text, flags=re.S)
    layers = {}
    name = None
    in_table = False
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2 and name is None and words[-1] != ";":
            name = words[1]
            layers[name] = {"type": None, "width": None, "spacing": None, "table": []}
            continue
        if name is None:
            continue
        layer = layers[name]
        if words[0] == "END" and words[1:2] == [name]:
            name = None
            in_table = False
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "WIDTH":
            layer["table"].append((float(words[1]), float(words[-2] if words[-1] == ";" else words[-1])))
            in_table = words[-1] != ";"
        elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and layer["width"] is None:
            layer["width"] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 3 and words[2] == ";" and layer["spacing"] is None:
            layer["spacing"] = float(words[1])
    return layers


def keep_out(layer, width):
    """Spacing that the kit asks of a shape of this width. A wide shape,
    such as an M7 supply strap, takes the wide row of the spacing table."""
    spacing = layer["spacing"] or 0.0
    for row_width, row_spacing in layer["table"]:
        if width >= row_width:
            spacing = max(spacing, row_spacing)
    return spacing


# ----------------------------------------------------------------------------
# Clocks and M7 tracks
# ----------------------------------------------------------------------------

def clock_ports(path):
    text = re.sub(r"\\\n", " ", open(path).read())
    ports = set()
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        line = re.sub(r"-source\s+\[[^\]]*\]", "", line)
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line):
            ports.update(group.strip("{}").split())
    return ports


def m7_spans(path, units):
    """Spans of the DEF's M7 track patterns, half a pitch out on each side,
    and their pitch, in the abstract's units. The reserved bands are the
    gaps between the spans."""
    text = open(path).read()
    def_units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    spans = []
    pitch = None
    for origin, count, step in re.findall(
            r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER " + RESERVED_LAYER + " ;", text, re.M):
        origin, count, step = int(origin), int(count), int(step)
        low = origin - step // 2
        high = origin + (count - 1) * step + step // 2
        spans.append((low * units // def_units, high * units // def_units))
        pitch = step * units // def_units
    return sorted(spans), pitch


# ----------------------------------------------------------------------------
# Own M7 metal
# ----------------------------------------------------------------------------

def gds_layer(path, name):
    """GDS layer and datatype of a layer in the platform's KLayout technology."""
    found = re.search(rf"'{re.escape(name)} : (\d+)/(\d+)'", open(path).read())
    if not found:
        stop(f"no GDS layer for {name} in {path}")
    return int(found.group(1)), int(found.group(2))


def metal_extents(gds, numbers, spans, rule_width, growth, units):
    """Left and right edges of the block's own metal in each span of tracks,
    in the abstract's units, None for a span without metal. Metal wider than
    the rule width is grown by the spacing that it asks beyond that of a
    shape of the rule width."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{len(tops)} top cells in {gds}")
    index = layout.find_layer(*numbers)
    if index is None:
        stop(f"no {RESERVED_LAYER} shapes ({numbers[0]}/{numbers[1]}) in {gds}")
    metal = db.Region(tops[0].begin_shapes_rec(index)).merged()
    if metal.is_empty():
        stop(f"no {RESERVED_LAYER} shapes in {gds}")
    half = round(rule_width / 2 / layout.dbu) + 1
    wide = metal.sized(-half).sized(half)
    grown = (metal + wide.sized(round(growth / layout.dbu))).merged()
    scale = layout.dbu * units
    column = grown.bbox()
    extents = []
    for low, high in spans:
        inside = grown.interacting(db.Region(db.Box(round(low / scale), column.bottom, round(high / scale), column.top)))
        if inside.is_empty():
            extents.append(None)
            continue
        edge = inside.bbox()
        extents.append((math.floor(edge.left * scale), math.ceil(edge.right * scale)))
    return extents, metal.count(), wide.count()


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------

def join(intervals):
    joined = []
    for low, high in sorted(intervals):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
        else:
            joined.append([low, high])
    return joined


def cut(intervals, holes):
    result = []
    for low, high in intervals:
        for hole_low, hole_high in holes:
            if hole_high <= low or hole_low >= high:
                continue
            if hole_low > low:
                result.append((low, hole_low))
            low = max(low, hole_high)
            if low >= high:
                break
        if low < high:
            result.append((low, high))
    return result


def columns(area, holes):
    """The area less the holes as rectangles, swept in x, each column's
    intervals in y carried on while they stay the same."""
    edges = sorted({x for box in area + holes for x in (box[0], box[2])})
    growing = {}
    result = []
    for left, right in zip(edges, edges[1:]):
        inside = join([(box[1], box[3]) for box in area if box[0] <= left and box[2] >= right])
        removed = join([(box[1], box[3]) for box in holes if box[0] <= left and box[2] >= right])
        current = set(cut([tuple(pair) for pair in inside], removed))
        for key in [key for key in growing if key not in current]:
            result.append((growing.pop(key), key[0], left, key[1]))
        for key in current:
            growing.setdefault(key, left)
    for key, start in growing.items():
        result.append((start, key[0], edges[-1], key[1]))
    return sorted(result)


def turned(boxes):
    return [(box[1], box[0], box[3], box[2]) for box in boxes]


def rectangles(area, holes):
    """Sweeps in x and in y and keeps the one with fewer rectangles."""
    across = columns(area, holes)
    along = turned(columns(turned(area), turned(holes)))
    return sorted(along) if len(along) < len(across) else across


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF of write_abstract_lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True, help="GDS of the final layout")
    parser.add_argument("--layer-map", required=True, help="KLayout technology of the platform")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.abstract).read()
    lines = text.split("\n")
    units = int(float(re.search(r"DATABASE MICRONS (\S+) ;", text).group(1)))
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        stop(f"no SIZE in {arguments.abstract}")
    if re.search(r"^\s*ORIGIN (?!0 0 ;)", text, re.M):
        stop(f"{arguments.abstract} has an origin off 0 0")
    width, height = (round(float(value) * units) for value in size.groups())
    die = (0, 0, width, height)
    technology = read_technology(arguments.tech_lef)
    clocks = clock_ports(arguments.sdc)
    spans, pitch = m7_spans(arguments.def_file, units)
    if not clocks:
        stop(f"no clock on a port in {arguments.sdc}")
    if not spans:
        stop(f"no {RESERVED_LAYER} tracks in {arguments.def_file}")

    # The M7 obstruction of each span ends at the edge of a wire on the
    # span's outermost track, 0.016 um outside the band, rather than at the
    # band's edge, so that a chip wire on the band's outermost track keeps
    # the plain spacing from it. It reaches further only where the block's
    # own metal does, wide metal such as a strap grown by the wide spacing
    # less the plain one. Tracks that the block leaves empty beside a band
    # stay obstructed, so that no later layout takes a track that the chip
    # was shown free.
    rules = technology.get(RESERVED_LAYER, {})
    rule_width = rules.get("width")
    if not rule_width or not rules.get("spacing"):
        stop(f"no width or spacing for {RESERVED_LAYER} in {arguments.tech_lef}")
    growth = keep_out(rules, math.inf) - keep_out(rules, rule_width)
    inset = (pitch - round(rule_width * units)) // 2
    extents, metal_count, wide_count = metal_extents(
        arguments.gds, gds_layer(arguments.layer_map, RESERVED_LAYER), spans, rule_width, growth, units)
    reserved_area = []
    beyond = 0
    for (low, high), extent in zip(spans, extents):
        left, right = low + inset, high - inset
        if extent:
            beyond += (extent[0] < left) + (extent[1] > right)
            left, right = min(left, extent[0]), max(right, extent[1])
        reserved_area.append((max(left, 0), 0, min(right, width), height))
    print(f"handoff_lef: {RESERVED_LAYER} obstruction {inset / units:.3f} um inside the edges of {len(spans)} spans, "
          f"the block's {metal_count} shapes ({wide_count} wide, grown {growth:.3f} um) beyond {beyond} of them")

    # Pins and obstructions as written
    pins = {}
    obstruction = {}
    layer_order = []
    pin = None
    layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "rects": []}
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = number
        elif words[0] == "OBS":
            obs_start = number
        elif obs_start is not None and obs_end is None and words[0] == "END":
            obs_end = number
        elif words[0] == "LAYER":
            layer = words[1]
            if obs_start is not None and obs_end is None and layer not in obstruction:
                obstruction[layer] = []
                layer_order.append(layer)
        elif words[0] == "RECT":
            box = tuple(round(float(value) * units) for value in words[1:5])
            if pin:
                pins[pin]["rects"].append((layer, box))
            elif obs_start is not None and obs_end is None:
                obstruction[layer].append(box)
    if obs_start is None or obs_end is None:
        stop(f"no OBS section in {arguments.abstract}")
    missing = sorted(clocks - set(pins))
    if missing:
        stop(f"clock ports {' '.join(missing)} are no pins of {arguments.abstract}")

    # Clock pins
    for name in sorted(clocks):
        if pins[name]["use"] is None:
            stop(f"pin {name} has no USE line")
        number = pins[name]["use"]
        lines[number] = re.sub(r"USE \w+", "USE CLOCK", lines[number])

    # Obstruction, opened around the pins. M7 keeps only the spans of the
    # block's tracks, and layers the chip cannot route on are left out.
    written = ["  OBS"]
    dropped = [layer for layer in layer_order if technology.get(layer, {}).get("type") not in KEPT_TYPES]
    if dropped:
        print(f"handoff_lef: {' '.join(dropped)} left out of the obstruction, not routing or cut layers")
    for layer in layer_order:
        if layer in dropped:
            continue
        area = obstruction[layer]
        if layer == RESERVED_LAYER:
            area = reserved_area
        holes = []
        distances = set()
        for name, data in pins.items():
            for pin_layer, box in data["rects"]:
                if pin_layer != layer:
                    continue
                if not technology[layer]["spacing"] and not technology[layer]["table"]:
                    stop(f"no spacing for {layer} in {arguments.tech_lef}")
                distance = round(keep_out(technology[layer], min(box[2] - box[0], box[3] - box[1]) / units) * units)
                distances.add(distance)
                holes.append((max(box[0] - distance, die[0]), max(box[1] - distance, die[1]),
                              min(box[2] + distance, die[2]), min(box[3] + distance, die[3])))
        boxes = rectangles(area, holes) if holes else sorted(area)
        if not boxes:
            print(f"handoff_lef: {layer} left without obstruction")
            continue

        # The kit spaces wires from an obstruction by the obstruction's own
        # width (USEMINSPACING OBS OFF), and a wide one asks 0.072 um on M4
        # and M5, more than the 0.024 um kept around a narrow pin. Where all
        # pins of a layer are narrow, the obstruction is given their width
        # as its design rule width, which the block's own metal near the die
        # edge, all of minimum width there, bears out (checked by the
        # hand-off check against the GDS). M7 takes the layer's minimum
        # width, because the block's metal at its edges is of that width or
        # was grown by the wide spacing above; as a wide obstruction it would
        # ask 0.072 um of the band's outermost tracks.
        widths = {min(box[2] - box[0], box[3] - box[1]) / units
                  for name, data in pins.items() for pin_layer, box in data["rects"] if pin_layer == layer}
        narrow = widths and keep_out(technology[layer], max(widths)) == technology[layer]["spacing"]
        if layer == RESERVED_LAYER:
            written.append(f"    LAYER {layer} DESIGNRULEWIDTH {rule_width:.3f} ;")
        elif narrow:
            written.append(f"    LAYER {layer} DESIGNRULEWIDTH {max(widths):.3f} ;")
        else:
            written.append(f"    LAYER {layer} ;")
        for box in boxes:
            written.append("     RECT  " + " ".join(f"{value / units:.3f}" for value in box) + " ;")
        kept = ", ".join(f"{distance / units:.3f}" for distance in sorted(distances))
        print(f"handoff_lef: {layer} {len(obstruction[layer])} -> {len(boxes)} rectangles"
              + (f", {len(holes)} pin shapes kept {kept} um clear" if holes else ""))
    written.append("  END")

    lines[obs_start:obs_end + 1] = written
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff_lef: USE CLOCK on {' '.join(sorted(clocks))}, "
          f"{len(spans)} {RESERVED_LAYER} spans, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
