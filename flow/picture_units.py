# ============================================================================
# picture_units.py    Placement picture with the units in colour
# ============================================================================
#
# Run as: python3 flow/picture_units.py --def 6_final.def --lef CELLS.lef ... --out PICTURE.png
#           [--title TEXT] [--start START.def] [--metal-log STAGE.log]

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name prefix, first match wins, as label and colour.
UNITS = [
    ("macros (SRAM)",                 None,                     0x303030),
    ("u_lane[0]",                     r"u_lane\[0\]\.",         0xe41a1c),
    ("u_lane[1]",                     r"u_lane\[1\]\.",         0xff7f00),
    ("u_lane[2]",                     r"u_lane\[2\]\.",         0xf5c400),
    ("u_recip reciprocal",            r"u_recip[._]",           0xa65628),
    ("u_rate rate unit",              r"u_rate[._]",            0x4daf4a),
    ("u_commit commit engine",        r"u_commit\.",            0x377eb8),
    ("u_seq.u_tiler Gram tiling",     r"u_seq\.u_tiler\.",      0x984ea3),
    ("u_seq.u_select selection",      r"u_seq\.u_select\.",     0xf781bf),
    ("u_seq sequencer control",       r"u_seq\.",               0xc9a0dc),
    ("u_csr registers",               r"u_csr\.",               0x00bcd4),
    ("u_chan_rx channel stream",      r"u_chan_rx\.",           0x1b5e20),
    ("u_res_tx result stream",        r"u_res_tx\.",            0x0d47a1),
    ("u_hmem, u_gmem, u_amem wrappers", r"u_[hga]mem\[",        0x8d6e63),
    ("clock tree",                    r"clk(buf|load)",         0x000000),
    ("port, repair and hold buffers", r"",                      0xbdbdbd),
]
# With a start layout, the cells that it lacks are drawn apart from the rest.
ECO_UNITS = [
    ("macros (SRAM)",                 None,                     0x303030),
    ("cells of the start layout",     r"",                      0xd0d0d0),
    ("cells added by the ECO",        None,                     0xe41a1c),
]
# With the log of a metal-only change, its spares and nets are drawn apart.
METAL_UNITS = [
    ("macros (SRAM)",                 None,                     0x303030),
    ("cells of the start layout",     r"",                      0xd0d0d0),
    ("spares left free",              None,                     0x6baed6),
    ("rewired nets",                  None,                     0x000000),
    ("spares in use, drawn enlarged", None,                     0xe41a1c),
]
SKIPPED = re.compile(r"^(FILLER|TAP|PHY|DECAP)")
WIDTH = 1100


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", section, re.M)
    return die, [(name.replace("\\", ""), master, int(x) / units, int(y) / units, orient)
                 for name, master, x, y, orient in cells]


def read_wires(path, names):
    """Centre lines of the named nets' wires, and their vias as points."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments, vias = [], []
    for name, body in re.findall(r"^    - (\S+) (.*?);\n", section, re.S | re.M):
        if name.replace("\\", "") not in names or "+ ROUTED" not in body:
            continue
        for statement in re.split(r"\bNEW\b", body.split("+ ROUTED", 1)[1]):
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split("RECT")[0]):
                last_x, last_y = points[-1] if points else (None, None)
                points.append((last_x if x == "*" else int(x) / units, last_y if y == "*" else int(y) / units))
            segments.extend(zip(points, points[1:]))
            if re.search(r"\) VIA\w+", statement) and points:
                vias.append(points[-1])
    return segments, vias


def unit_of(name, master):
    if master.startswith("fakeram"):
        return 0
    for index, (_, pattern, _) in enumerate(UNITS[1:], 1):
        if re.match(pattern, name):
            return index
    return len(UNITS) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="ilish_mus units, routed layout")
    parser.add_argument("--start")
    parser.add_argument("--metal-log")
    args = parser.parse_args()

    global UNITS
    sizes = read_sizes(args.lef)
    die, cells = read_components(args.def_file)
    start = None
    used = None
    if args.start:
        UNITS = ECO_UNITS
        start = {name for name, *_ in read_components(args.start)[1]}
    if args.metal_log:
        UNITS = METAL_UNITS
        log = open(args.metal_log).read()
        used = set(re.findall(r"^stop_edit spare \S+: (\S+) ", log, re.M))
        nets = set(re.findall(r"^def_splice (?:laid again|added): (\S+)$", log, re.M))
        if not used or not nets:
            sys.exit(f"picture_units: {args.metal_log} names no spare or net of the change")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    counts = [0] * len(UNITS)
    for name, master, x, y, orient in cells:
        if SKIPPED.match(name):
            continue
        if master not in sizes:
            sys.exit(f"picture_units: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if used is not None:
            unit = 0 if master.startswith("fakeram") else 4 if name in used else \
                2 if re.match(r"spare_\d+_", name) else 1
        elif start is None:
            unit = unit_of(name, master)
        else:
            unit = 0 if master.startswith("fakeram") else 1 if name in start else 2
        counts[unit] += 1
        margin = 1.2 if used is not None and unit == 4 else 0.0
        top.shapes(layers[unit]).insert(db.DBox(x - margin, y - margin, x + width + margin, y + height + margin))

    if used is not None:
        segments, vias = read_wires(args.def_file, {name.replace("\\", "") for name in nets})
        for start_point, end_point in segments:
            top.shapes(layers[3]).insert(db.DPath([db.DPoint(*start_point), db.DPoint(*end_point)], 0.5))
        for x, y in vias:
            top.shapes(layers[3]).insert(db.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))
        counts[3] = len(nets)

    # Die outline, edge labels and a legend to the right of the die
    x_low, y_low, x_high, y_high = die
    frame = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    outline = db.DBox(x_low, y_low, x_high, y_high)
    top.shapes(frame).insert(db.DPath([db.DPoint(x_low, y_low), db.DPoint(x_low, y_high), db.DPoint(x_high, y_high),
                                       db.DPoint(x_high, y_low), db.DPoint(x_low, y_low)], 0.6))
    generator = db.TextGenerator.default_generator()
    size = (y_high - y_low) / 40

    def write(text, x, y, scale=1.0, layer=text_layer, upright=False):
        region = generator.text(text, layout.dbu, size * scale)
        if upright:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        region.move(int(x / layout.dbu) - box.left, int(y / layout.dbu) - box.bottom)
        top.shapes(layer).insert(region)

    if start is not None:
        added = [(x, y) for name, master, x, y, _ in cells if not SKIPPED.match(name) and name not in start]
        if added:
            low_x, low_y = min(x for x, _ in added), min(y for _, y in added)
            high_x, high_y = max(x for x, _ in added), max(y for _, y in added)
            write(f"ECO cells lie within x {low_x:.0f} to {high_x:.0f} um, y {low_y:.0f} to {high_y:.0f} um",
                  x_low, y_low - 3.4 * size, 0.8)
    write("channel stream in", x_low - 2.2 * size, y_low + 0.35 * (y_high - y_low), 0.9, upright=True)
    write("result stream out, AXI4-Lite", x_high + 1.0 * size, y_low + 0.25 * (y_high - y_low), 0.9, upright=True)
    write("clocks, resets, scan", x_low + 0.58 * (x_high - x_low), y_low - 1.6 * size, 0.9)
    write(args.title, x_low, y_high + 0.8 * size, 1.2)
    left = x_high + 3.5 * size
    for index, (label, _, _) in enumerate(UNITS):
        row = y_high - (index + 1) * 1.55 * size
        top.shapes(layers[index]).insert(db.DBox(left, row, left + 1.6 * size, row + size))
        write(f"{label} ({counts[index]:,})", left + 2.2 * size, row, 0.8)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (label, _, colour) in enumerate(UNITS + [("frame", None, 0x000000), ("text", None, 0x000000)]):
        layer = layers[number] if number < len(UNITS) else (frame if label == "frame" else text_layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    extent = top.dbbox()
    height = round(WIDTH * extent.height() / extent.width())
    view.zoom_box(extent.enlarged(size, size))
    view.save_image_with_options(args.out, WIDTH, height, 0, 0, 0, db.DBox(), False)
    print(f"picture_units: {sum(counts):,} cells in {len(UNITS)} groups, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
