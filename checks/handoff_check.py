# ============================================================================
# handoff_check.py    Hand-off views of the block against its layout
# ============================================================================
#
# Run as: python3 checks/handoff_check.py --def BLOCK.def --lef BLOCK.lef --gds BLOCK.gds \
#           --layer-map PLATFORM.lyt --tech-lef TECH.lef --netlist BLOCK.v --sdc VIEWS.sdc \
#           --scan BLOCK_scan.txt --lib ss=BLOCK_ss.lib --timing ss=PORTS_ss.tsv --spef ss=BLOCK_ss.spef ...
#         python3 checks/handoff_check.py --abstract-only --def BLOCK.def --lef BLOCK.lef --gds BLOCK.gds \
#           --layer-map PLATFORM.lyt --tech-lef TECH.lef --netlist BLOCK.v --sdc VIEWS.sdc

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import shared_inputs  # noqa: E402

CELL = "ilish_mus"
CORNER_ORDER = ["ff", "tt", "ss"]
CHIP_LAYERS = {"M8", "M9", "V7", "V8"}
RESERVED_LAYER = "M7"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
OBSTRUCTION_LAYERS = BLOCKED_LAYERS + [RESERVED_LAYER] + ["V1", "V2", "V3", "V4", "V5", "V6"]
CHAINS = 8
MATCH_UM = 0.001

# The models come from the router's timer and the layout's timing from
# OpenSTA, on the same netlist and parasitics, and both carry the
# constraints' derates. Both time each input of a gate alone, which is true
# only where no gate on a port path has two inputs on one net, so the check
# holds the netlist to that (run handoff-3 measured such an AO32x1 about
# 4 ps faster at FF and 8 to 10 ps at SS than its arcs). The
# two timers reduce every net to the same pi model but reach slightly
# different effective loads from it, up to 0.08 ps a stage, so a long buffer
# tree reads apart at a table point: scan_en's setup arc is 0.28 ps
# optimistic on release 1.1. Optimism, which could hide a miss at the chip,
# is held to 0.4 ps, which the integration notes ask the chip to budget.
# Pessimism is held to 10 ps, which still catches a shifted or foreign arc.
# The clock tree paths agree to within 0.1 ps and are held to 0.25 ps.
OPTIMISM_PS = 0.4
PESSIMISM_PS = 10.0
TREE_PS = 0.25

# The synchroniser takes the reset pins' asynchronous edge, so the
# constraints bound them with a maximum delay and set no hold check.
SETUP_ONLY = {"rst_n", "rst_reg_n"}


def fail(failures, text):
    failures.append(text)
    print("FAIL " + text)


def bits(name, width_range):
    if not width_range:
        return [name]
    high, low = (int(value) for value in width_range)
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    spans = []
    present = set()
    pitch = None
    for origin, count, step in re.findall(
            r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER " + RESERVED_LAYER + " ;", text, re.M):
        origin, count, pitch = int(origin), int(count), int(step)
        spans.append(((origin - pitch / 2) / units, (origin + (count - 1) * pitch + pitch / 2) / units))
        present.update(range(origin, origin + count * pitch, pitch))

    # Reserved tracks are those of the patterns' pitch across the die that
    # no pattern holds, as the floorplan check counts them.
    reserved = []
    if present:
        right = round(die[2] * units)
        reserved = [x / units for x in range(min(present) % pitch, right + 1, pitch) if x not in present]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for name, use in re.findall(r"^\s*- (\S+) \+ NET \S+(?:.*?\+ USE (\w+))?", section, re.M):
        pins[name] = use or "SIGNAL"
    return die, sorted(spans), (pitch or 0) / units, reserved, pins


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        return None
    name, body = macro.group(1), macro.group(2)
    size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups()]
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        rects = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                rects.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin] = {"use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1) if direction else None, "rects": rects}
    shapes = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = {}
    rule_widths = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words and words[0] == "LAYER":
                layer = words[1]
                if "DESIGNRULEWIDTH" in words:
                    rule_widths[layer] = float(words[words.index("DESIGNRULEWIDTH") + 1])
            elif words and words[0] == "RECT":
                blocked.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {"name": name, "size": size, "origin": [float(value) for value in origin.groups()] if origin else [0.0, 0.0],
            "pins": pins, "shapes": shapes, "blocked": blocked, "rule_widths": rule_widths}


def reserved_bands(die, spans):
    """Reserved M7 bands, the gaps between the spans of M7 tracks."""
    gaps = []
    edge = die[0]
    for low, high in spans:
        if low - edge > MATCH_UM:
            gaps.append((edge, low))
        edge = high
    if die[2] - edge > MATCH_UM:
        gaps.append((edge, die[2]))
    return gaps


def check_lef(lef, die, spans, def_pins, failures):
    if lef is None:
        fail(failures, "abstract: no MACRO in the LEF")
        return
    if lef["name"] != CELL:
        fail(failures, f"abstract: macro {lef['name']}, expected {CELL}")
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > MATCH_UM or abs(lef["size"][1] - height) > MATCH_UM:
        fail(failures, f"abstract: size {lef['size']} against the die {width} by {height}")
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    if missing or extra:
        fail(failures, f"abstract: pins missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
    for layer in sorted(CHIP_LAYERS & set(lef["shapes"])):
        fail(failures, f"abstract: {len(lef['shapes'][layer])} shapes on the chip's layer {layer}")

    gaps = reserved_bands(die, spans)
    if not gaps:
        fail(failures, "abstract: the DEF shows no reserved M7 band")
    open_width = sum(high - low for low, high in gaps)
    print(f"ABSTRACT reserved M7 bands {len(gaps)}, {open_width:.3f} um of {width:.3f} um ({open_width / width:.1%})")

    blocked = lef["blocked"].get(RESERVED_LAYER, [])
    covered = 0
    for low, high in gaps:
        for x_low, y_low, x_high, y_high in blocked:
            if x_low < high - 0.0005 and x_high > low + 0.0005:
                covered += 1
    if covered:
        fail(failures, f"abstract: {covered} M7 obstructions reach into a reserved band")

    foreign = sorted(set(lef["blocked"]) - set(OBSTRUCTION_LAYERS))
    if foreign:
        fail(failures, f"abstract: obstructions on {', '.join(foreign)}, not a routing or cut layer of M1 to M7")
    else:
        print(f"ABSTRACT obstructions only on routing and cut layers: {' '.join(sorted(lef['blocked']))}")


# ----------------------------------------------------------------------------
# Obstructions around the pins
# ----------------------------------------------------------------------------

def read_spacing(path):
    """Plain spacing and parallel-run spacing table of each routing layer
    of the technology LEF."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    text = re.sub(r'"[^"]*"', " ", text, flags=re.S)
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            continue
        plain = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        rows = []
        spacing_table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if spacing_table:
            for row in spacing_table.group(1).split("WIDTH")[1:]:
                values = [float(value) for value in row.split()]
                rows.append((values[0], max(values[1:])))
        layers[name] = (float(plain.group(1)) if plain else None, rows)
    layers["obstruction width counts"] = not re.search(r"^\s*USEMINSPACING\s+OBS\s+ON\s*;", text, re.M)
    return layers


def read_width(path, layer):
    """Minimum width of a layer of the technology LEF."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    text = re.sub(r'"[^"]*"', " ", text, flags=re.S)
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", body.group(1), re.M) if body else None
    return float(width.group(1)) if width else None


def needed_spacing(rule, shape_width):
    """The spacing a shape of this width asks for. The 0.544 um M7 straps
    take the wide row of the spacing table, not the plain spacing."""
    plain, rows = rule
    values = [spacing for row_width, spacing in rows if shape_width >= row_width]
    if plain is not None:
        values.append(plain)
    return max(values) if values else None


def check_obstructions(lef, spans, inset, spacing, failures):
    import klayout.db as db

    nm = 1000
    width, height = lef["size"]
    x_origin, y_origin = (0.0 - value for value in lef["origin"])

    def box(rect):
        return db.Box(*(round(value * nm) for value in rect))

    die = db.Region(box((x_origin, y_origin, x_origin + width, y_origin + height)))
    kept = []
    covered = 0
    crowded = open_layers = 0
    for layer in BLOCKED_LAYERS + [RESERVED_LAYER]:
        rects = lef["blocked"].get(layer, [])
        obstruction = db.Region([box(rect) for rect in rects])

        # Under USEMINSPACING OBS OFF a router spaces a wire from an
        # obstruction by the obstruction's own width, or by its
        # DESIGNRULEWIDTH where the abstract gives one. A pin must keep the
        # spacing of the wider of the two.
        if not spacing.get("obstruction width counts", True):
            blocked_width = 0.0
        elif layer in lef["rule_widths"]:
            blocked_width = lef["rule_widths"][layer]
        else:
            blocked_width = max((min(rect[2] - rect[0], rect[3] - rect[1]) for rect in rects), default=0.0)
        shapes = []
        for pin, data in sorted(lef["pins"].items()):
            for pin_layer, rect in data["rects"]:
                if pin_layer != layer:
                    continue
                distance = needed_spacing(spacing.get(layer, (None, [])),
                                          max(min(rect[2] - rect[0], rect[3] - rect[1]), blocked_width))
                if distance is None:
                    fail(failures, f"abstract: no spacing for {layer} in the technology LEF")
                    return
                shapes.append((pin, rect, box(rect).enlarged(round(distance * nm), round(distance * nm)), distance))

        # Keep-out boxes are square, so an obstruction touching one on its
        # edge is exactly the spacing away.
        keep_outs = db.Region([keep_out for _, _, keep_out, _ in shapes])
        close = [(pin, rect, distance) for pin, rect, keep_out, distance in shapes
                 if not (db.Region(keep_out) & obstruction).is_empty()]
        if close:
            crowding = sum(1 for rect in rects if not (db.Region(box(rect)) & keep_outs).is_empty())
            pin, rect, distance = close[0]
            crowded += 1
            fail(failures, f"abstract: {layer} obstructions closer than the spacing to {len(close)} pin shapes "
                           f"({crowding} rectangles), first {pin} at ({rect[0]:.3f}, {rect[1]:.3f}), "
                           f"{distance:.3f} um needed")
        if shapes:
            distances = sorted({distance for _, _, _, distance in shapes})
            kept.append(f"{layer} {'/'.join(f'{d:.3f}' for d in distances)} um ({len(shapes)} shapes)")

        # M7 is covered over the spans of the block's tracks as far as the
        # wires of their outermost tracks, which leaves a chip wire on a
        # band's outermost track its spacing.
        if layer == RESERVED_LAYER:
            target = die & db.Region([box((low + inset, y_origin, high - inset, y_origin + height))
                                      for low, high in spans])
        else:
            target = die
        bare = target - obstruction - keep_outs
        if not bare.is_empty():
            open_layers += 1
            first = min((polygon.bbox() for polygon in bare.each()), key=lambda found: (found.left, found.bottom))
            fail(failures, f"abstract: {layer} open over {bare.area() / nm ** 2:.3f} um2 outside the pin keep-outs"
                           + (" and the reserved bands" if layer == RESERVED_LAYER else "")
                           + f", first at ({first.left / nm:.3f}, {first.bottom / nm:.3f})")
        covered += len(rects)
    if not crowded:
        print(f"ABSTRACT obstructions keep the spacing from pins: {', '.join(kept) if kept else 'no pins on M1 to M7'}")
    if not open_layers:
        print(f"ABSTRACT obstructions and pin keep-outs cover the die on M1 to M6 and the {len(spans)} M7 track "
              f"spans to {inset:.3f} um inside their edges ({covered} rectangles)")


# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

def obstruction_width(lef, layer, rect, spacing, wire_width):
    """Width by which a router spaces a wire from an obstruction rectangle."""
    if not spacing.get("obstruction width counts", True):
        return wire_width
    return lef["rule_widths"].get(layer, min(rect[2] - rect[0], rect[3] - rect[1]))


def check_reserved_tracks(lef, tracks, spacing, wire_width, failures):
    """A chip wire of minimum width on each reserved track, over the die's
    full height, must keep from every M7 obstruction and pin shape the
    spacing that the wider of the two asks."""
    rule = spacing.get(RESERVED_LAYER, (None, []))
    obstacles = []
    for rect in lef["blocked"].get(RESERVED_LAYER, []):
        width = obstruction_width(lef, RESERVED_LAYER, rect, spacing, wire_width)
        obstacles.append(("obstruction", rect, needed_spacing(rule, max(width, wire_width))))
    for pin, data in sorted(lef["pins"].items()):
        for layer, rect in data["rects"]:
            if layer == RESERVED_LAYER:
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                obstacles.append((f"pin {pin}", rect, needed_spacing(rule, max(width, wire_width))))
    if not tracks:
        fail(failures, "abstract: the DEF shows no reserved M7 track")
        return

    _, height = lef["size"]
    y_low = 0.0 - lef["origin"][1]
    closed = []
    tightest = None
    for x in tracks:
        wire = (x - wire_width / 2, y_low, x + wire_width / 2, y_low + height)
        for kind, rect, needed in obstacles:
            across = max(rect[0] - wire[2], wire[0] - rect[2], 0.0)
            along = max(rect[1] - wire[3], wire[1] - rect[3], 0.0)
            distance = (across ** 2 + along ** 2) ** 0.5
            margin = distance - needed
            if tightest is None or margin < tightest[0]:
                tightest = (margin, x, kind, distance, needed)
            if margin < -MATCH_UM / 2:
                closed.append((x, kind, distance, needed))
                break
    usable = len(tracks) - len(closed)
    print(f"ABSTRACT reserved M7 tracks usable beside the obstruction: {usable} of {len(tracks)}, "
          f"for a {wire_width:.3f} um wire over the die's height"
          + (f", tightest at x = {tightest[1]:.3f} um, {tightest[3]:.3f} um from the {tightest[2]} "
             f"where {tightest[4]:.3f} um is needed" if tightest else ""))
    if closed:
        x, kind, distance, needed = closed[0]
        fail(failures, f"abstract: {len(closed)} of {len(tracks)} reserved M7 tracks lie too close to the obstruction "
                       f"or a pin for a {wire_width:.3f} um wire, first at x = {x:.3f} um, {distance:.3f} um from "
                       f"the {kind}, {needed:.3f} um needed")


def check_reserved_metal(path, layer_map, lef, spacing, wire_width, failures):
    """The M7 obstruction stops short of the track spans' edges, so all of
    the block's own M7 metal must lie under it or in a pin keep-out. Metal
    wider than the obstruction's rule width must lie there together with the
    further spacing that it asks of a chip wire."""
    import klayout.db as db

    if RESERVED_LAYER not in layer_map:
        fail(failures, f"abstract: no GDS layer for {RESERVED_LAYER}")
        return
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu

    def box(rect):
        return db.Box(*(round(value / unit) for value in rect))

    index = layout.find_layer(*layer_map[RESERVED_LAYER])
    if index is None:
        fail(failures, f"gds: no {RESERVED_LAYER} shapes")
        return
    metal = db.Region(top.begin_shapes_rec(index)).merged()
    rule = spacing.get(RESERVED_LAYER, (None, []))
    rule_width = max(wire_width, lef["rule_widths"].get(RESERVED_LAYER, wire_width))
    given = needed_spacing(rule, rule_width)
    further = needed_spacing(rule, math.inf) - given
    half = round(rule_width / unit / 2) + 1
    wide = metal.sized(-half).sized(half)

    rects = lef["blocked"].get(RESERVED_LAYER, [])
    blocked_width = max((obstruction_width(lef, RESERVED_LAYER, rect, spacing, wire_width) for rect in rects),
                        default=0.0)
    keep_outs = db.Region()
    for data in lef["pins"].values():
        for layer, rect in data["rects"]:
            if layer == RESERVED_LAYER:
                distance = needed_spacing(rule, max(min(rect[2] - rect[0], rect[3] - rect[1]), blocked_width))
                keep_outs.insert(box(rect).enlarged(round(distance / unit), round(distance / unit)))

    width, height = lef["size"]
    x_origin, y_origin = (0.0 - value for value in lef["origin"])
    die = db.Region(box((x_origin, y_origin, x_origin + width, y_origin + height)))
    target = (metal + wide.sized(round(further / unit))) & die
    bare = target - db.Region([box(rect) for rect in rects]) - keep_outs
    if not bare.is_empty():
        first = min((polygon.bbox() for polygon in bare.each()), key=lambda found: (found.left, found.bottom))
        fail(failures, f"abstract: block's M7 metal outside the obstruction and pin keep-outs over "
                       f"{bare.area() * unit ** 2:.3f} um2, first at ({first.left * unit:.3f}, {first.bottom * unit:.3f})")
    else:
        print(f"ABSTRACT M7 obstruction and pin keep-outs cover the block's {metal.count()} M7 shapes, "
              f"{wide.count()} wider than {rule_width:.3f} um with {further:.3f} um more around them")


def read_clock_ports(path):
    """Ports that a clock of the constraints is defined on, generated
    clocks included, not their sources."""
    text = open(path).read().replace("\\\n", " ")
    ports = set()
    for command in re.findall(r"^\s*create_(?:generated_)?clock\b([^\n]*)", text, re.M):
        command = re.sub(r"-source\s+\[[^\]]*\]", "", command)
        for names in re.findall(r"\[get_ports\s+\{?([^\]}]*)\}?\]", command):
            ports.update(names.split())
    return ports


def check_clock_pins(lef, clocks, failures):
    if not clocks:
        fail(failures, "abstract: no clock on a port in the constraints")
        return
    for port in sorted(clocks):
        use = lef["pins"].get(port, {}).get("use")
        if use is None:
            fail(failures, f"abstract: clock port {port} is no pin")
        elif use != "CLOCK":
            fail(failures, f"abstract: clock port {port} is USE {use}, not USE CLOCK")
    strays = sorted(pin for pin, data in lef["pins"].items() if data["use"] == "CLOCK" and pin not in clocks)
    if strays:
        fail(failures, f"abstract: {len(strays)} pins USE CLOCK without a clock in the constraints, first {strays[0]}")
    print(f"ABSTRACT clock ports {', '.join(sorted(clocks))} from the constraints, "
          f"{sum(1 for port in clocks if lef['pins'].get(port, {}).get('use') == 'CLOCK')} USE CLOCK")


# ----------------------------------------------------------------------------
# GDS against the abstract
# ----------------------------------------------------------------------------

def read_layer_map(path):
    """Layer names of the platform's KLayout technology, as (layer, datatype)."""
    text = open(path).read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found.setdefault(name, (int(layer), int(datatype)))
    return found


def check_rule_widths(path, layer_map, lef, spacing, failures):
    """A DESIGNRULEWIDTH lets the chip's wires pass the obstruction as close
    as a wire of that width, so the layout's own metal of that layer, within
    the widest spacing of the die's edge, may be no wider."""
    import klayout.db as db

    if not lef["rule_widths"]:
        return
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu
    die = top.bbox()
    for layer, rule_width in sorted(lef["rule_widths"].items()):
        if layer not in layer_map:
            fail(failures, f"abstract: no GDS layer for {layer}, whose obstruction has a design rule width")
            continue
        plain, rows = spacing.get(layer, (None, []))
        reach = max([plain or 0.0] + [value for _, value in rows])
        band = db.Region(die) - db.Region(die.enlarged(-round(reach / unit), -round(reach / unit)))
        metal = db.Region(top.begin_shapes_rec(layout.find_layer(*layer_map[layer]))).merged()
        near = metal.interacting(band)
        half = round(rule_width / unit / 2) + 1
        wider = near.sized(-half).sized(half)
        if not wider.is_empty():
            first = min((polygon.bbox() for polygon in wider.each()), key=lambda found: (found.left, found.bottom))
            fail(failures, f"abstract: {layer} has metal wider than its design rule width of {rule_width:.3f} um "
                           f"within {reach:.3f} um of the die's edge, first at "
                           f"({first.left * unit:.3f}, {first.bottom * unit:.3f})")
        else:
            print(f"ABSTRACT {layer} obstruction design rule width {rule_width:.3f} um: {near.count()} shapes "
                  f"within {reach:.3f} um of the die's edge, none wider")


def check_gds(path, layer_map, lef, failures):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != lef["name"]:
        fail(failures, f"gds: top cells {[cell.name for cell in tops]}, expected {lef['name']}")
        return
    top = tops[0]
    unit = layout.dbu

    def boxes(name):
        if name not in layer_map:
            return []
        index = layout.find_layer(*layer_map[name])
        if index is None:
            return []
        return [shape.dbox for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()]

    outline = boxes("DIEAREA")
    width, height = lef["size"]
    x_origin, y_origin = (0.0 - value for value in lef["origin"])
    if len(outline) != 1:
        fail(failures, f"gds: {len(outline)} outline shapes on DIEAREA")
    else:
        box = outline[0]
        expected = (x_origin, y_origin, x_origin + width, y_origin + height)
        if any(abs(a - b) > MATCH_UM for a, b in zip((box.left, box.bottom, box.right, box.top), expected)):
            fail(failures, f"gds: outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
                           f"against the abstract's {expected[0]:.3f} {expected[1]:.3f} "
                           f"{expected[2]:.3f} {expected[3]:.3f}")
        extent = top.dbbox()
        if not extent.inside(box):
            fail(failures, f"gds: layout {extent} reaches outside the outline {box}")

    labels = {}
    for name, (layer, datatype) in layer_map.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((name[:-len(".LABEL")], text.x * unit, text.y * unit))

    pin_shapes = {}
    moved = []
    unlabelled = []
    for pin, data in sorted(lef["pins"].items()):
        found_label = False
        for layer, rect in data["rects"]:
            if layer not in pin_shapes:
                pin_shapes[layer] = boxes(layer + ".PIN")
            if not any(all(abs(a - b) <= MATCH_UM for a, b in zip((box.left, box.bottom, box.right, box.top), rect))
                       for box in pin_shapes[layer]):
                moved.append(f"{pin} {layer} ({rect[0]:.3f}, {rect[1]:.3f})")
            found_label = found_label or any(
                label_layer == layer and rect[0] - MATCH_UM <= x <= rect[2] + MATCH_UM
                and rect[1] - MATCH_UM <= y <= rect[3] + MATCH_UM for label_layer, x, y in labels.get(pin, []))
        if not found_label:
            unlabelled.append(pin)
    if moved:
        fail(failures, f"gds: {len(moved)} pin shapes of the abstract have no equal pin shape in the GDS, "
                       f"first {moved[0]}")
    if unlabelled:
        fail(failures, f"gds: {len(unlabelled)} pins of the abstract have no label on their shapes in the GDS, "
                       f"first {unlabelled[0]}")
    strangers = sorted(set(labels) - set(lef["pins"]))
    if strangers:
        fail(failures, f"gds: {len(strangers)} labels name no pin of the abstract, first {strangers[0]}")
    shapes = sum(len(data["rects"]) for data in lef["pins"].values())
    print(f"GDS outline {width:.3f} x {height:.3f} um, {len(lef['pins'])} pins with {shapes} shapes "
          f"checked against the pin layers")


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def read_netlist_ports(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    module = re.search(rf"\bmodule\s+{CELL}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        return None, None
    body = module.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            for bit in bits(name.strip(), (high, low) if high is not None else None):
                ports[bit] = direction
    connections = {}
    for net in re.findall(r"\.\w+\s*\(\s*([^()\s]+)\s*\)", body):
        connections[net] = connections.get(net, 0) + 1
    unread = {port for port, direction in ports.items() if direction == "input" and not connections.get(port)}
    return ports, unread


def check_netlist(ports, lef, failures):
    if ports is None:
        fail(failures, f"netlist: no module {CELL}")
        return
    signal = {pin: data for pin, data in lef["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing or extra:
        fail(failures, f"netlist: ports missing from the abstract {missing[:5]} ({len(missing)}), "
                       f"pins not in the netlist {extra[:5]} ({len(extra)})")
    turned = [pin for pin in sorted(set(ports) & set(signal))
              if (signal[pin]["direction"] or "").lower() != ports[pin]]
    if turned:
        fail(failures, f"netlist: {len(turned)} pins differ in direction from the abstract, first {turned[0]} "
                       f"({signal[turned[0]]['direction']} against {ports[turned[0]]})")
    print(f"NETLIST {len(ports)} ports, {len(set(ports) & set(signal))} match the abstract's signal pins")


# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r"\s*(?:(?P<group>[\w.]+)\s*\((?P<group_args>[^()]*)\)\s*\{"
    r"|(?P<simple>[\w.]+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*?)\s*;"
    r"|(?P<complex>[\w.]+)\s*\((?P<complex_args>[^()]*)\)\s*;"
    r"|(?P<close>\}))")


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    root = {"type": "file", "name": "", "attrs": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}: unparsed text at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("group"):
            group = {"type": match.group("group"), "name": match.group("group_args").strip().strip('"'),
                     "attrs": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("simple"):
            stack[-1]["attrs"][match.group("simple")] = match.group("value").strip().strip('"')
        elif match.group("complex"):
            stack[-1]["complex"].setdefault(match.group("complex"), []).append(match.group("complex_args"))
        else:
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces at offset {position}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root["groups"][0] if root["groups"] else None


def numbers(argument):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", argument)]


def table(group, templates):
    template = templates.get(group["name"], {})
    axes = []
    for index in (1, 2):
        variable = template.get(f"variable_{index}")
        values = group["complex"].get(f"index_{index}", template.get(f"index_{index}"))
        if variable and values:
            axes.append((variable, numbers(values[0])))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', group["complex"]["values"][0])]
    return axes, rows


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def lookup(axes_rows, at):
    axes, rows = axes_rows
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], at[axes[0][0]])
    (first, first_points), (second, second_points) = axes
    column = [interpolate(second_points, row, at[second]) for row in rows]
    return interpolate(first_points, column, at[first])


def read_model(path):
    library = parse_liberty(path)
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["name"]] = dict(group["attrs"], **group["complex"])
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    cell = cells[0]
    pins = {}

    def collect(group, direction):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["name"]] = (child, child["attrs"].get("direction", direction))
            elif child["type"] == "bus":
                collect(child, child["attrs"].get("direction", direction))

    collect(cell, None)
    return {"cell": cell, "pins": pins, "templates": templates}


def arcs(model):
    """(port, clock, check, edge) -> table, with check setup, hold,
    clock_to_output_late, clock_to_output_early, or min_clock_tree_path and
    max_clock_tree_path on a clock pin."""
    found = {}
    for name, (pin, direction) in model["pins"].items():
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type")
            clock = timing["attrs"].get("related_pin")
            for tables in timing["groups"]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(tables["type"])
                if edge is None:
                    continue
                if kind in ("setup_rising", "hold_rising"):
                    check = kind.split("_")[0]
                elif kind == "rising_edge":
                    check = "clock_to_output_early" if "sdf_cond" in timing["attrs"] else "clock_to_output_late"
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    check, clock = kind, name
                else:
                    continue
                found[(name, clock, check, edge)] = table(tables, model["templates"])
    return found


def check_libs(models, lef, unread, load, failures):
    figures = {}
    for corner, model in models.items():
        cell = model["cell"]
        if cell["name"] != CELL:
            fail(failures, f"{corner}: cell {cell['name']}, expected {CELL}")
        leakage = float(cell["attrs"].get("cell_leakage_power", "nan"))
        if not leakage > 0:
            fail(failures, f"{corner}: no cell_leakage_power in the model")
        found = arcs(model)
        kinds = {}
        for port, clock, check, edge in found:
            kinds.setdefault(port, set()).add(check)
        directions = {name: direction for name, (pin, direction) in model["pins"].items()}
        clocks = {name for name, (pin, direction) in model["pins"].items() if pin["attrs"].get("clock") == "true"}
        no_setup = [name for name, direction in directions.items() if direction == "input"
                    and name not in clocks | unread and "setup" not in kinds.get(name, set())]
        no_hold = [name for name, direction in directions.items() if direction == "input"
                   and name not in clocks | unread | SETUP_ONLY and "hold" not in kinds.get(name, set())]
        no_output = [name for name, direction in directions.items() if direction == "output"
                     and not {"clock_to_output_late", "clock_to_output_early"} <= kinds.get(name, set())]
        no_capacitance = [name for name, (pin, direction) in model["pins"].items()
                          if name not in unread and not float(pin["attrs"].get("capacitance", 0)) > 0]
        no_tree = [name for name in clocks if not {"min_clock_tree_path", "max_clock_tree_path"}
                   <= {timing["attrs"].get("timing_type") for timing in model["pins"][name][0]["groups"]}]
        for label, names in (("setup", no_setup), ("hold", no_hold), ("clock-to-output", no_output),
                             ("capacitance", no_capacitance), ("clock tree path", no_tree)):
            if names:
                fail(failures, f"{corner}: {len(names)} pins without {label}, first {sorted(names)[0]}")
        capacitance = {name: float(pin["attrs"].get("capacitance", 0)) for name, (pin, _) in model["pins"].items()}
        late = {port: max(lookup(value, {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance[port] + load})
                          for key, value in found.items() if key[0] == port and key[2] == "clock_to_output_late")
                for port in kinds if "clock_to_output_late" in kinds[port]}
        figures[corner] = late
        print(f"MODEL {corner} inputs {sum(1 for d in directions.values() if d == 'input')}, "
              f"outputs {len(late)}, leakage {leakage * 1e-9:.3f} mW, "
              f"worst clock-to-output {max(late.values()) if late else float('nan'):.1f} ps at {load:g} fF")
        if unread:
            print(f"MODEL {corner} unread inputs without arcs: {' '.join(sorted(unread))}")

    if lef is not None:
        signal_pins = {pin for pin, data in lef["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        for corner, model in models.items():
            pins = set(model["pins"])
            if pins != signal_pins:
                fail(failures, f"{corner}: pins differ from the abstract's signal pins "
                               f"({len(pins - signal_pins)} extra, {len(signal_pins - pins)} missing)")

    # A fast model written with the slow corner loaded shows slow delays, so
    # every output must be faster at each faster corner.
    corners = [corner for corner in CORNER_ORDER if corner in figures]
    for faster, slower in zip(corners, corners[1:]):
        bad = [pin for pin in figures[faster] if pin in figures[slower] and figures[faster][pin] >= figures[slower][pin]]
        if bad:
            fail(failures, f"{faster} model is not faster than {slower} on {len(bad)} outputs, first {bad[0]}")


# ----------------------------------------------------------------------------
# Models against the timing of the layout
# ----------------------------------------------------------------------------

def read_derates(path):
    """Global cell derates and output load of the constraints that the models
    were written from."""
    text = open(path).read()
    derates = {}
    for side, value in re.findall(r"^set_timing_derate\s+-(late|early)\s+-cell_delay\s+([\d.]+)\s*$", text, re.M):
        derates[side] = float(value)
    loads = re.findall(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    return derates, float(loads[-1]) if loads else 0.0


def check_derates(models, paths, derates, failures):
    """Each model states in its header the derates that its delay arcs carry,
    and they must be the constraints' own."""
    if set(derates) != {"late", "early"}:
        fail(failures, f"no global late and early cell derates in the constraints ({derates})")
        return
    for corner in models:
        stated = re.search(r"Delays include the block's derates: ([\d.]+) late and ([\d.]+) early",
                           open(paths[corner]).read(4096))
        if not stated:
            fail(failures, f"{corner}: the model states no derates of its delay arcs")
        elif (float(stated.group(1)), float(stated.group(2))) != (derates["late"], derates["early"]):
            fail(failures, f"{corner}: the model states derates {stated.group(1)} and {stated.group(2)}, "
                           f"the constraints {derates['late']:g} and {derates['early']:g}")


def read_timing(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "clock", "check", "edge", "ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}, line {number}: {line.strip()!r}")
            rows[tuple(fields[:4])] = float(fields[4])
    return rows


def check_timing(corner, model, measured, load, failures):
    found = arcs(model)
    capacitance = {name: float(pin["attrs"].get("capacitance", 0)) for name, (pin, _) in model["pins"].items()}
    worst = {}
    misses = []
    for key, value in sorted(measured.items()):
        port, clock, check, edge = key
        if key not in found:
            misses.append(f"{port} {check} {edge} to {clock}: no arc in the model, {value:.1f} ps in the layout")
            continue
        if check.endswith("clock_tree_path"):
            model_value = lookup(found[key], {"input_net_transition": 0.0})
            kind = check.replace("_", " ")
            difference = model_value - value
            low, high = worst.get(kind, ((0.0, ""), (0.0, "")))
            worst[kind] = (min(low, (difference, f"{port} {edge}")), max(high, (difference, f"{port} {edge}")))
            if abs(difference) > TREE_PS:
                misses.append(f"{port} {check} {edge}: model {model_value:.1f} ps, layout {value:.1f} ps")
            continue
        if check.startswith("clock_to_output"):
            model_value = lookup(found[key], {
                "input_net_transition": 0.0, "total_output_net_capacitance": capacitance[port] + load})
        else:
            model_value = lookup(found[key], {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})

        # A larger setup, hold or late arc is pessimistic, a larger early
        # arc optimistic.
        pessimism = value - model_value if check == "clock_to_output_early" else model_value - value
        kind = check.replace("clock_to_output_", "clock-to-output ")
        low, high = worst.get(kind, ((0.0, ""), (0.0, "")))
        worst[kind] = (min(low, (pessimism, f"{port} {edge}")), max(high, (pessimism, f"{port} {edge}")))
        if pessimism < -OPTIMISM_PS or pessimism > PESSIMISM_PS:
            misses.append(f"{port} {check} {edge} to {clock}: model {model_value:.1f} ps, "
                          f"layout {value:.1f} ps, {'pessimistic' if pessimism > 0 else 'optimistic'} "
                          f"by {abs(pessimism):.1f} ps")
    unmeasured = sorted(set(found) - set(measured))
    for key in unmeasured:
        if key[0] not in SETUP_ONLY:
            misses.append(f"{key[0]} {key[2]} {key[3]} to {key[1]}: arc in the model, no path in the layout")
    for kind in ("setup", "hold", "clock-to-output late", "clock-to-output early"):
        (low, low_where), (high, high_where) = worst.get(kind, ((float("nan"), "none"), (float("nan"), "none")))
        print(f"TIMING {corner} {kind:22s} pessimism {low:+6.2f} ps ({low_where}) to {high:+6.2f} ps ({high_where})")
    for kind in ("min clock tree path", "max clock tree path"):
        (low, low_where), (high, high_where) = worst.get(kind, ((float("nan"), "none"), (float("nan"), "none")))
        print(f"TIMING {corner} {kind:22s} model less layout {low:+6.2f} ps ({low_where}) to {high:+6.2f} ps ({high_where})")
    resets = sorted({key[0] for key in unmeasured if key[0] in SETUP_ONLY})
    if resets:
        print(f"TIMING {corner} not compared: setup of {', '.join(resets)}, which the layout's timing "
              f"bounds by a maximum delay")
    print(f"TIMING {corner} {len(measured)} arcs compared, at most {OPTIMISM_PS:g} ps optimistic "
          f"and {PESSIMISM_PS:g} ps pessimistic, clock tree paths within {TREE_PS:g} ps")
    if misses:
        fail(failures, f"{corner}: {len(misses)} port arcs differ from the layout's timing, first {misses[0]}")
        for miss in misses[1:10]:
            print("     " + miss)


# ----------------------------------------------------------------------------
# Parasitics and scan chains
# ----------------------------------------------------------------------------

def spef_nets(path):
    """Total capacitance, resistor count and total resistance of every net.

    The extraction runs in threads, so the order of a net's elements and the
    numbers of its inner nodes change from one run to the next."""
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name, total = line.split()[1:3]
                net = [float(total), 0, 0.0]
                nets[name] = net
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    net[1] += 1
                    net[2] += float(words[3])
    return nets


def compare_spef(first, second):
    """Nets whose values differ, the largest relative difference of total
    capacitance or resistance, and nets split into other resistor counts, or
    None where the two hold other nets."""
    one, other = spef_nets(first), spef_nets(second)
    if set(one) != set(other):
        return None
    changed = 0
    split = 0
    largest = 0.0
    for name, (capacitance, resistors, resistance) in one.items():
        twin = other[name]
        split += resistors != twin[1]
        differences = [abs(a - b) / max(abs(a), abs(b)) for a, b in ((capacitance, twin[0]), (resistance, twin[2]))
                       if a != b]
        if differences:
            changed += 1
            largest = max(largest, *differences)
    return changed, largest, len(one), split


def check_spef(spefs, failures):
    corners = sorted(spefs)
    for corner in corners[1:]:
        try:
            result = compare_spef(spefs[corners[0]], spefs[corner])
        except OSError as error:
            fail(failures, f"parasitics: {error}")
            continue
        if result is None:
            fail(failures, f"parasitics: {corners[0]} and {corner} hold other nets")
        elif result[1] > 0.01:
            fail(failures, f"parasitics: {corners[0]} and {corner} differ by up to {result[1]:.1%}")
        else:
            print(f"SPEF {corners[0]} and {corner} equal from the kit's one set of extraction rules: "
                  f"{result[0]} of {result[2]} nets differ in the last digits, by up to {result[1]:.3%}, "
                  f"and {result[3]} in the split of their resistance")


def check_scan(path, ports, lef, failures):
    text = open(path).read()
    chains = re.findall(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(rise|fall)\s+(\d+)\s+([01])$", text, re.M)
    orders = {int(chain): body for chain, body in re.findall(r"^order (\d+)\n(.*?)(?=^order |\Z)", text, re.M | re.S)}
    polarity = re.search(r"^scan_enable scan_en active_(high|low)$", text, re.M)
    if len(chains) != CHAINS or not polarity:
        fail(failures, f"scan: {len(chains)} chains and {'a' if polarity else 'no'} scan_en line in {path}")
        return
    total = 0
    for chain, scan_in, scan_out, clock, edge, length, inverting in chains:
        cells = re.findall(r"^\s*\d+\s+[01]\s+\S+\s+\S+$", orders.get(int(chain), ""), re.M)
        if len(cells) != int(length):
            fail(failures, f"scan: chain {chain} lists {len(cells)} cells, length {length}")
        if ports is not None and (ports.get(scan_in) != "input" or ports.get(scan_out) != "output"):
            fail(failures, f"scan: chain {chain} runs from {scan_in} to {scan_out}, not ports of the netlist")
        if lef is not None and clock not in lef["pins"]:
            fail(failures, f"scan: chain {chain} is clocked by {clock}, no pin of the abstract")
        total += int(length)
    declared = re.search(r"^scan_cells (\d+)$", text, re.M)
    if not declared or int(declared.group(1)) != total:
        fail(failures, f"scan: chains hold {total} cells, the description declares "
                       f"{declared.group(1) if declared else 'none'}")
    print(f"SCAN {len(chains)} chains, {total} cells, scan_en active {polarity.group(1)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def pairs(items, name, failures):
    found = {}
    for item in items or []:
        corner, _, path = item.partition("=")
        if not path:
            fail(failures, f"--{name} {item}: expected CORNER=FILE")
            continue
        found[corner] = path
    return found


# ----------------------------------------------------------------------------
# Gates with two inputs on one net
# ----------------------------------------------------------------------------

def check_shared_inputs(netlist_path, cell_libs, failures):
    try:
        netlist = shared_inputs.Netlist(netlist_path, shared_inputs.Library(cell_libs, []))
    except (OSError, ValueError) as error:
        fail(failures, f"shared inputs: {error}")
        return
    if not netlist.instances:
        fail(failures, "shared inputs: no cells read from the netlist")
        return
    found = netlist.shared_on_ports()
    ports = sorted({port for names in found.values() for port in names})
    unknown = sorted({instance["cell"] for instance in netlist.instances.values()
                      if instance["cell"] not in netlist.library.cells})
    print(f"SHARED {len(netlist.instances)} cells, {len(found)} with two inputs on one net on the paths of "
          f"{len(ports)} ports, cells without Liberty taken as path ends: {', '.join(unknown) or 'none'}")
    if found:
        first = sorted(found)[0]
        fail(failures, f"shared inputs: {len(found)} cells on port paths have two inputs on one net, first "
                       f"{first} ({netlist.instances[first]['cell']}) on {', '.join(sorted(found[first])[:4])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="constraints the models were written from")
    parser.add_argument("--scan")
    parser.add_argument("--lib", action="append", help="CORNER=FILE")
    parser.add_argument("--timing", action="append", help="CORNER=FILE of checks/handoff_timing.tcl")
    parser.add_argument("--spef", action="append", help="CORNER=FILE")
    parser.add_argument("--cell-lib", action="append", help="Liberty of the standard cells")
    parser.add_argument("--abstract-only", action="store_true",
                        help="only the abstract against the DEF, GDS, netlist and constraints")
    arguments = parser.parse_args()
    if not arguments.abstract_only:
        for option in ("scan", "lib", "timing", "spef", "cell_lib"):
            if not getattr(arguments, option):
                parser.error(f"--{option.replace('_', '-')} is needed unless --abstract-only is given")

    failures = []
    libs = pairs(arguments.lib, "lib", failures)
    timings = pairs(arguments.timing, "timing", failures)
    spefs = pairs(arguments.spef, "spef", failures)
    if not arguments.abstract_only:
        for corner in CORNER_ORDER:
            if corner not in libs:
                fail(failures, f"no {corner} model given")
        for corner in ("ss", "ff"):
            if corner not in timings:
                fail(failures, f"no {corner} timing of the layout given")
            if corner not in spefs:
                fail(failures, f"no {corner} parasitics given")

    die, spans, pitch, tracks, def_pins = read_def(arguments.def_file)
    lef = read_lef(arguments.lef)
    check_lef(lef, die, spans, def_pins, failures)
    ports, unread = read_netlist_ports(arguments.netlist)
    if lef is not None:
        spacing = read_spacing(arguments.tech_lef)
        wire_width = read_width(arguments.tech_lef, RESERVED_LAYER)
        if wire_width is None:
            fail(failures, f"no width of {RESERVED_LAYER} in the technology LEF")
        else:
            check_obstructions(lef, spans, (pitch - wire_width) / 2, spacing, failures)
            check_reserved_tracks(lef, tracks, spacing, wire_width, failures)
            check_reserved_metal(arguments.gds, read_layer_map(arguments.layer_map), lef, spacing, wire_width,
                                 failures)
        check_clock_pins(lef, read_clock_ports(arguments.sdc), failures)
        check_gds(arguments.gds, read_layer_map(arguments.layer_map), lef, failures)
        check_rule_widths(arguments.gds, read_layer_map(arguments.layer_map), lef, spacing, failures)
        check_netlist(ports, lef, failures)
    if arguments.abstract_only:
        print("FAIL handoff abstract" if failures else "PASS handoff abstract")
        return 1 if failures else 0

    models = {}
    for corner, path in libs.items():
        try:
            models[corner] = read_model(path)
        except (OSError, ValueError) as error:
            fail(failures, f"{corner}: {error}")
    derates, load = read_derates(arguments.sdc)
    check_libs(models, lef, unread or set(), load, failures)
    check_derates(models, libs, derates, failures)

    print(f"TIMING models compared as written, at no input slew and {load:g} fF of load, "
          f"their delay arcs derated as the constraints state ({derates})")
    for corner in CORNER_ORDER:
        if corner in timings and corner in models:
            try:
                check_timing(corner, models[corner], read_timing(timings[corner]), load, failures)
            except (OSError, ValueError) as error:
                fail(failures, f"{corner}: {error}")

    check_spef(spefs, failures)
    check_scan(arguments.scan, ports, lef, failures)
    check_shared_inputs(arguments.netlist, arguments.cell_lib, failures)

    print("FAIL handoff views" if failures else "PASS handoff views")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
