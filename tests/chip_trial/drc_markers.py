# ============================================================================
# drc_markers.py    Kit's DRC on the merged trial top, by origin
# ============================================================================
#
# Run as: python3 tests/chip_trial/drc_markers.py prepare DRC_INPUT.gds DRC_DIR
#     or: python3 tests/chip_trial/drc_markers.py classify DRC_INPUT.gds DRC_DIR

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

def fail(message):
    sys.stdout.flush()
    sys.exit(f"FAIL drc: {message}")

command, drc_input, drc_dir = sys.argv[1:4]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
signoff_home = os.environ.get("SIGNOFF_HOME", "/opt/signoff")
top_name, block_name = "chip_top", "ilish_mus"

# Rules of the block's edge and over the block reach 1 um (M8.S.8), so a
# window is cut with that much more around it and only markers that touch
# the window itself are counted.
margin = 1.0
edge_outside, edge_inside = 3.0, 5.0

layout = db.Layout()
layout.read(drc_input)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {drc_input}")
placements = [found for found in top.each_inst() if found.cell.name == block_name]
if len(placements) != 1:
    fail(f"{len(placements)} placements of {block_name} in {drc_input}")
block_box = placements[0].dbbox()

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Four strips along the block's edges, from edge_outside beyond the outline
# to edge_inside within it, cover the pins, the top's wires onto them, the
# halo and the carrier pins. Two strips over the block's height cover bands
# of carrier tracks, one that ends a chip M7 strap pitch (12.288 um) from
# the west edge and one a strap pitch wide at the centre.
#
# The south and north strips are cut into pieces of at most 42 um. Along a
# whole strip the M1 and M2 rails hold thousands of vias each, and the V1
# enclosure rules took 150 s apiece on one strip.
longest = 42.0

def windows():
    left, bottom, right, top_edge = block_box.left, block_box.bottom, block_box.right, block_box.top
    low, high = bottom - edge_outside, top_edge + edge_outside
    strips = [("west", db.DBox(left - edge_outside, low, left + edge_inside, high)),
              ("east", db.DBox(right - edge_inside, low, right + edge_outside, high))]
    start, end = left + edge_inside, right - edge_inside
    pieces = int(-(-(end - start) // longest))
    for side, lower, upper in (("south", low, bottom + edge_inside), ("north", top_edge - edge_inside, high)):
        cuts = [round((start + (end - start) * piece / pieces) / 0.001) * 0.001 for piece in range(pieces + 1)]
        strips += [(f"{side}_{piece + 1}", db.DBox(cuts[piece], lower, cuts[piece + 1], upper)) for piece in range(pieces)]
    centre = round((left + right) / 2 / 0.064) * 0.064
    strips += [("band_west", db.DBox(left + edge_inside, bottom + edge_inside, left + 12.288, top_edge - edge_inside)),
               ("band_centre", db.DBox(centre, bottom + edge_inside, centre + 12.288, top_edge - edge_inside))]
    return strips

# ----------------------------------------------------------------------------
# Decks and runs
# ----------------------------------------------------------------------------

# The copies of the deck run flat, with 4 threads, on flattened layouts. In
# its own deep mode, and even flat for shapes that a rule selects unchanged,
# a marker inside a cell is reported once for all placements of the cell.
# The windows also ran twice as fast flat. The upper copy keeps the layer
# definitions and the sections from M6 on, which hold every shape that the
# top adds over the block's inside.
def decks():
    path = os.path.join(flow_home, "platforms", "asap7", "drc", "asap7.lydrc")
    text = ElementTree.parse(path).findtext("text")
    if not text or 'info("DRC section")' not in text or "###   M6" not in text:
        fail(f"no deck text with a DRC section and an M6 section in {path}")
    text, settings = re.subn(r"^(deep|tiles\(.*\)|tile_borders\(.*\)|threads\(\d+\))$",
                             lambda match: "flat" if match.group(1) == "deep" else
                             "threads(4)" if match.group(1).startswith("threads") else "", text, flags=re.M)
    if settings != 4:
        fail(f"{settings} of the deck's four settings deep, tiles, tile_borders and threads found in {path}")
    finish = '\nputs "DECK FINISHED"\n'
    head = text.split('info("DRC section")')[0]
    return {"full": text + finish, "upper": head + "###   M6" + text.split("###   M6", 1)[1] + finish}

# The full deck runs on the windows, and the upper deck on the upper layers
# of the whole merged die.
upper_layers = {"M6": 60, "M7": 70, "M8": 80, "M9": 90, "V6": 65, "V7": 75, "V8": 85, "V9": 95}

if command == "prepare":
    os.makedirs(drc_dir, exist_ok=True)
    for name, text in decks().items():
        open(os.path.join(drc_dir, f"{name}.drc"), "w").write(text)

    # The block's upper layers alone, where it stands, tell its own upper
    # markers from those that the top adds.
    runs = []
    block_cell, block_place = placements[0].cell, placements[0].cell_inst.trans
    for scope, source, trans in (("die", top, db.Trans()), ("block", block_cell, block_place)):
        upper = db.Layout()
        upper.dbu = layout.dbu
        upper_top = upper.create_cell(top_name)
        for number in upper_layers.values():
            index = layout.find_layer(number, 0)
            if index is not None:
                upper_top.shapes(upper.layer(number, 0)).insert(db.Region(source.begin_shapes_rec(index)).transformed(trans))
        path = os.path.join(drc_dir, f"upper_{scope}.gds")
        upper.write(path)
        runs.append(("upper", scope, os.path.abspath(path)))

    with open(os.path.join(drc_dir, "windows.txt"), "w") as listing:
        for name, box in windows():
            cut = layout.clip(top.cell_index(), box.enlarged(margin, margin).to_itype(layout.dbu))
            layout.flatten(cut, -1, True)
            path = os.path.join(drc_dir, f"window_{name}.gds")
            layout.cell(cut).write(path)
            runs.append(("full", name, os.path.abspath(path)))
            listing.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    with open(os.path.join(drc_dir, "runs.txt"), "w") as listing:
        listing.writelines(f"{deck} {scope} {path}\n" for deck, scope, path in runs)
    area = sum(box.area() for _, box in windows())
    print(f"DRC windows {len(windows())} over {area:.0f} um2, {100 * area / block_box.area():.0f}% of the block's "
          f"{block_box.area():.0f} um2, cut with {margin} um around them; {len(runs)} runs")
    sys.exit(0)

if command != "classify":
    fail(f"unknown command {command}")

# ----------------------------------------------------------------------------
# Stock rules
# ----------------------------------------------------------------------------

# The rules that stock blocks break are sign-off's own list, read where it
# stands and never copied.
sys.path.insert(0, signoff_home)
try:
    from signoff.asap7 import STOCK
except Exception as error:
    fail(f"the stock rules of {signoff_home} cannot be read ({error})")

def rule_of(category):
    # One category has a blank name, and some run their name into the text.
    name = (category.name().strip() or category.description).split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not re.fullmatch(r"[A-Z][A-Za-z0-9._\-]*", name):
        fail(f"unparsed rule name {category.name()!r}")
    return name

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

def value_box(value):
    for test, get in ((value.is_box, value.box), (value.is_polygon, lambda: value.polygon().bbox()),
                      (value.is_edge_pair, lambda: value.edge_pair().bbox()), (value.is_edge, lambda: value.edge().bbox()),
                      (value.is_path, lambda: value.path().bbox())):
        if test():
            return get()
    return None

def markers(report_path, window):
    database = rdb.ReportDatabase("")
    database.load(report_path)
    rules, found = set(), []
    for category in database.each_category():
        rules.add(rule_of(category))
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        cell = database.cell_by_id(item.cell_id())
        if cell.name() != database.top_cell_name:
            fail(f"a marker of {category.name()} lies in cell {cell.name()} of {report_path}, and only a flat report is read")
        for value in item.each_value():
            box = value_box(value)
            if box is None:
                fail(f"a marker of {category.name()} in {report_path} has no geometry")
            if window is None or box.touches(window):
                found.append((rule_of(category), box))
    return rules, found

# ----------------------------------------------------------------------------
# Origin
# ----------------------------------------------------------------------------

# Shapes that the top adds: everything outside the block's own cells.
layer_numbers = {"M1": 19, "M2": 20, "V0": 18, "V1": 21, "V2": 25} | \
                {f"M{n}": 10 * n for n in range(3, 10)} | {f"V{n}": 10 * n + 5 for n in range(3, 10)}
near_block = block_box.enlarged(margin + edge_outside, margin + edge_outside)
chip_shapes = {}
for name, number in layer_numbers.items():
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = top.begin_shapes_rec_touching(index, near_block.to_itype(layout.dbu))
    shapes.unselect_cells([placements[0].cell.cell_index()])
    chip_shapes[name] = db.Region(shapes)
# Every shape that the top adds inside the block, away from the edge
# windows, must lie on a layer of the upper deck.
inside = block_box.enlarged(-edge_inside, -edge_inside).to_itype(layout.dbu)
over_block = {name: region.interacting(db.Region(inside)).count() for name, region in chip_shapes.items()}
print("DRC shapes of the top inside the block beyond the edge windows: " +
      ", ".join(f"{name} {count}" for name, count in over_block.items() if count))
unchecked = [name for name, count in over_block.items() if count and name not in upper_layers]
if unchecked:
    fail(f"the top has shapes on {', '.join(unchecked)} inside the block, which only the windows check")

# Boxes are compared in database units, with pins grown by one unit.
dbu = layout.dbu
block_area = block_box.to_itype(dbu)
ring = block_box.enlarged(edge_outside, edge_outside).to_itype(dbu)
macro_pins = [line.split() for line in open(os.path.join(os.path.dirname(drc_input), "macro_pins.txt"))]
macro_pins = [(layer, db.DBox(*map(float, box)).to_itype(dbu).enlarged(1, 1)) for layer, *box in macro_pins]

# A marker lies on the layer that its rule names first. It is the top's
# where it touches a shape of the top on that layer.
def origin(rule, marker):
    box = marker.to_itype(dbu)
    layer = rule.split(".")[0]
    if any(rule.startswith(name) and box.inside(pin) for name, pin in macro_pins):
        return "abstract"
    if layer in chip_shapes and not chip_shapes[layer].interacting(db.Region(box.enlarged(1, 1))).is_empty():
        return "chip at block" if box.touches(ring) else "chip"
    if box.inside(block_area):
        return "block"
    return "chip at block" if box.touches(ring) else "chip"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

runs = [line.split() for line in open(os.path.join(drc_dir, "runs.txt"))]
windows_by_name = {name: db.DBox(*map(float, box)) for name, *box in
                   (line.split() for line in open(os.path.join(drc_dir, "windows.txt")))}
results = {}
for deck, scope, _ in runs:
    stem = os.path.join(drc_dir, f"{deck}_{scope}")
    log = open(f"{stem}.log").read() if os.path.exists(f"{stem}.log") else ""
    if "DECK FINISHED" not in log:
        fail(f"the {deck} deck on {scope} did not finish, see {stem}.log")
    results[scope] = markers(f"{stem}.lyrdb", windows_by_name.get(scope))
if "die" not in results or "block" not in results:
    fail("the upper deck ran on the die or on the block alone, not on both")

# The upper deck judges its rules over the whole die, so the windows keep
# only the rest. Upper markers that the block alone shows are its own.
upper_rules = results["die"][0]
block_alone = {(rule, box.left, box.bottom, box.right, box.top) for rule, box in results["block"][1]}
all_rules, found = set(), []
for scope, (rules, markers_found) in results.items():
    all_rules |= rules
    if scope != "block":
        found += [(scope, rule, box) for rule, box in markers_found if scope == "die" or rule not in upper_rules]

# A marker that two overlapping windows both hold is counted once.
unique = {}
for scope, rule, box in found:
    unique.setdefault((rule, box.left, box.bottom, box.right, box.top), (scope, rule, box))
missing = sorted(STOCK - all_rules)
if missing:
    fail(f"the deck ran none of the stock rules {', '.join(missing[:5])}")

# Latch-up asks for a tap within 30 um, which a window may cut off.
table = {}
with open(os.path.join(drc_dir, "markers.txt"), "w") as listing:
    for key, (scope, rule, box) in sorted(unique.items()):
        where = "block" if key in block_alone else origin(rule, box)
        if rule == "ACTIVE.LUP.1" and scope in windows_by_name:
            where = "window cut"
        kind = "stock" if rule in STOCK else "other"
        table[(rule, kind, where)] = table.get((rule, kind, where), 0) + 1
        listing.write(f"{rule} {kind} {where.replace(' ', '_')} {scope} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")

columns = ["block", "chip at block", "chip", "abstract", "window cut"]
print(f"DRC {len(all_rules)} rules run, {len(unique)} markers; columns: {', '.join(columns)}")
for kind in ("other", "stock"):
    for rule in sorted({rule for rule, k, _ in table if k == kind}):
        counts = "".join(f"{table.get((rule, kind, where), 0):>9}" for where in columns)
        print(f"DRC {kind:5} {rule:22}{counts}")
added = sum(count for (rule, kind, where), count in table.items() if kind == "other" and where in ("chip at block", "chip"))
own = sum(count for (rule, kind, where), count in table.items() if kind == "other" and where == "block")
print(f"DRC markers of rules that stock blocks keep: {added} added by the top, {own} of the block")
if added or own:
    fail(f"{added} markers added by the top and {own} of the block, of rules that stock blocks keep")
print("PASS drc")
