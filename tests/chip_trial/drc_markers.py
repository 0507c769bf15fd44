# ============================================================================
# drc_markers.py    Kit's DRC on the merged trial top, by origin
# ============================================================================
#
# Run as: python3 tests/chip_trial/drc_markers.py prepare DRC_INPUT.gds DRC_DIR [windows|tiles]
#     or: python3 tests/chip_trial/drc_markers.py classify DRC_INPUT.gds DRC_DIR [windows|tiles]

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
mode = sys.argv[4] if len(sys.argv) > 4 else "windows"
if mode not in ("windows", "tiles"):
    fail(f"unknown scope {mode}, windows or tiles is read")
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
# Tiles
# ----------------------------------------------------------------------------

# Tiles cover the die in equal cores, and each is cut with a halo around
# its core. Only markers that touch a core are counted, and a marker that
# two tiles hold with the same box counts once. Below M6 the deck's
# distances reach 0.24 um at most (M4.W.2 and M5.W.2), and the upper deck
# judges M6 to V9 on the whole die. The halo of 1 um is four times that
# reach, so a marker that only a cut makes lies in the halo, clear of the
# core.
#
# Flat, the V1 enclosures along the M1 and M2 rails take time with the
# square of the rails' length in a cut, and so do the V0 and M1 rules. The
# full deck therefore runs on narrow tiles, which ran fastest per area.
#
# ACTIVE.LUP.1 sizes the devices by 30 um, so in a cut of less than 30 um a
# side every device's sized shape covers the whole cut and reaches every
# tap in it. Its two lines run again on wider tiles of their own, on the
# layers that they read, because the block's tap columns stand 24.948 um
# apart and a narrow cut can miss them. A latch-up tile without a marker
# has a tap within 30 um of each of its devices, and the whole die would
# flag none of them. A latch-up tile with one has no tap in its cut, which
# a tap outside may still serve, so its markers go to the class window cut.
# The narrow tiles' latch-up markers are dropped.
tile_sizes = {"full": (14.0, 26.0), "latchup": (28.0, 26.0)}
halo = 1.0
reach = 0.24
latchup_span = 30.0

def die_box():
    outline = layout.find_layer(235, 0)
    if outline is None or top.shapes(outline).is_empty():
        fail(f"no outline of {top_name} on layer 235 in {drc_input}")
    return db.Region(top.shapes(outline)).bbox().to_dtype(layout.dbu)

# The tiles reach over any shape beyond the outline as well.
def tiles(deck):
    cover = die_box() + top.dbbox()
    width, height = tile_sizes[deck]
    def edges(low, high, size):
        pieces = int(-(-(high - low) // size))
        return [low] + [round((low + (high - low) * piece / pieces) / 0.001) * 0.001 for piece in range(1, pieces)] + [high]
    columns, rows = edges(cover.left, cover.right, width), edges(cover.bottom, cover.top, height)
    prefix = "tile" if deck == "full" else deck
    return [(f"{prefix}_{column:02}_{row:02}", db.DBox(columns[column], rows[row], columns[column + 1], rows[row + 1]))
            for row in range(len(rows) - 1) for column in range(len(columns) - 1)]

# ----------------------------------------------------------------------------
# Decks and runs
# ----------------------------------------------------------------------------

# The copies of the deck run flat on flattened layouts, on one thread, as
# flat mode uses no more. In its own deep mode, and even flat for shapes
# that a rule selects unchanged, a marker inside a cell is reported once for
# all placements of the cell. The windows also ran twice as fast flat. The
# upper copy keeps the layer definitions and the sections from M6 on, which
# hold every shape that the top adds over the block's inside. The latch-up
# copy keeps the layer definitions and the two lines of ACTIVE.LUP.1.
def decks():
    path = os.path.join(flow_home, "platforms", "asap7", "drc", "asap7.lydrc")
    text = ElementTree.parse(path).findtext("text")
    if not text or 'info("DRC section")' not in text or "###   M6" not in text:
        fail(f"no deck text with a DRC section and an M6 section in {path}")
    text, settings = re.subn(r"^(deep|tiles\(.*\)|tile_borders\(.*\)|threads\(\d+\))$",
                             lambda match: "flat" if match.group(1) == "deep" else
                             "threads(1)" if match.group(1).startswith("threads") else "", text, flags=re.M)
    if settings != 4:
        fail(f"{settings} of the deck's four settings deep, tiles, tile_borders and threads found in {path}")
    finish = '\nputs "DECK FINISHED"\n'
    head = text.split('info("DRC section")')[0]
    latchup = [line for line in text.splitlines() if '.output("ACTIVE.LUP.1"' in line]
    if len(latchup) != 2:
        fail(f"{len(latchup)} lines of ACTIVE.LUP.1 in {path}, two are read")
    return {"full": text + finish, "upper": head + "###   M6" + text.split("###   M6", 1)[1] + finish,
            "latchup": head + "\n".join(latchup) + finish}

def latchup_layers():
    text = decks()["latchup"]
    inputs = re.findall(r"^(\w+) = input\((\d+), 0\)", text, re.M)
    body = "\n".join(line for line in text.splitlines() if '.output("ACTIVE.LUP.1"' in line)
    return [int(number) for name, number in inputs if re.search(rf"\b{name}\b", body)]

# The full deck runs on the windows or the tiles, and the upper deck on the
# upper layers of the whole merged die.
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

    if mode == "tiles":
        listed = [(deck, name, core, core.enlarged(halo, halo)) for deck in tile_sizes for name, core in tiles(deck)]
        widest = max(max(cut.width(), cut.height()) for deck, _, _, cut in listed if deck == "latchup")
        if widest >= latchup_span:
            fail(f"a latch-up tile is cut {widest:.3f} um wide, not less than {latchup_span} um")
        latchup_indexes = [(number, layout.find_layer(number, 0)) for number in latchup_layers()]
        with open(os.path.join(drc_dir, "tiles.txt"), "w") as listing:
            for deck, name, core, cut in listed:
                path = os.path.join(drc_dir, f"{name}.gds")
                if deck == "full":
                    # Each flattened cut is deleted once written, or the
                    # layout would end up holding every tile flat.
                    index = layout.clip(top.cell_index(), cut.to_itype(layout.dbu))
                    layout.flatten(index, -1, True)
                    layout.cell(index).write(path)
                    layout.delete_cell(index)
                else:
                    front = db.Layout()
                    front.dbu = layout.dbu
                    front_top = front.create_cell(top_name)
                    box = cut.to_itype(layout.dbu)
                    for number, index in latchup_indexes:
                        if index is not None:
                            shapes = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
                            front_top.shapes(front.layer(number, 0)).insert(shapes)
                    front.write(path)
                runs.append((deck, name, os.path.abspath(path)))
                listing.write(f"{deck} {name} " + " ".join(f"{value:.4f}" for value in
                              (core.left, core.bottom, core.right, core.top, cut.left, cut.bottom, cut.right, cut.top)) + "\n")
    else:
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
    if mode == "tiles":
        for deck, (width, height) in tile_sizes.items():
            print(f"DRC tiles of the {deck} deck: {len(tiles(deck))} with cores of at most {width} by {height} um "
                  f"over the die's {die_box().area():.0f} um2, cut with a halo of {halo} um")
        print(f"DRC runs: {len(runs)}")
    else:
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
    try:
        database.load(report_path)
    except Exception as error:
        fail(f"the report {report_path} cannot be read ({str(error).splitlines()[0]})")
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
if unchecked and mode == "windows":
    fail(f"the top has shapes on {', '.join(unchecked)} inside the block, which only the windows check")

# Boxes are compared in database units, with pins grown by one unit.
dbu = layout.dbu
block_area = block_box.to_itype(dbu)
ring = block_box.enlarged(edge_outside, edge_outside).to_itype(dbu)
macro_pins = [line.split() for line in open(os.path.join(os.path.dirname(drc_input), "macro_pins.txt"))]
macro_pins = [(layer, db.DBox(*map(float, box)).to_itype(dbu).enlarged(1, 1)) for layer, *box in macro_pins]

pins_by_layer = {}
for layer, pin in macro_pins:
    pins_by_layer.setdefault(layer, []).append(pin)

# A marker lies on the layer that its rule names first. It is the top's
# where it touches a shape of the top on that layer.
def origin(rule, marker):
    box = marker.to_itype(dbu)
    layer = rule.split(".")[0]
    if any(box.inside(pin) for name, pins in pins_by_layer.items() if rule.startswith(name) for pin in pins):
        return "abstract"
    if layer in chip_shapes and not chip_shapes[layer].interacting(db.Region(box.enlarged(1, 1))).is_empty():
        return "chip at block" if box.touches(ring) else "chip"
    if box.inside(block_area):
        return "block"
    return "chip at block" if box.touches(ring) else "chip"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A tile's core is its window, and its deck and cut are listed with it.
runs = [line.split() for line in open(os.path.join(drc_dir, "runs.txt"))]
deck_of = {scope: deck for deck, scope, _ in runs}
windows_by_name, cuts_by_name, tile_decks = {}, {}, {}
for fields in (line.split() for line in open(os.path.join(drc_dir, f"{mode}.txt"))):
    if mode == "tiles":
        deck, name, *values = fields
        tile_decks[name] = deck
        cuts_by_name[name] = db.DBox(*map(float, values[4:8]))
    else:
        name, *values = fields
    windows_by_name[name] = db.DBox(*map(float, values[:4]))
unrun = sorted(name for name in windows_by_name if deck_of.get(name) != tile_decks.get(name, "full"))
if unrun:
    fail(f"{len(unrun)} of the {mode} have no run of their deck, first {unrun[0]}")
unlisted = sorted(scope for deck, scope, _ in runs if deck != "upper" and scope not in windows_by_name)
if unlisted:
    fail(f"{len(unlisted)} runs of the deck are not listed in {mode}.txt, first {unlisted[0]}")

# A run counts only when the deck printed its last line, the run exited
# with 0 and the report can be read. A time-out or a crash is never read
# as a run without markers.
def problem(deck, scope):
    stem = os.path.join(drc_dir, f"{deck}_{scope}")
    log = open(f"{stem}.log").read() if os.path.exists(f"{stem}.log") else ""
    lines = open(f"{stem}.time").read().splitlines() if os.path.exists(f"{stem}.time") else []
    ended = [line for line in lines if line.startswith("Command ")]
    if ended:
        return f"the {deck} deck on {scope} failed ({ended[0]}), see {stem}.log"
    if "DECK FINISHED" not in log:
        return f"the {deck} deck on {scope} did not finish, see {stem}.log"
    if not os.path.exists(f"{stem}.lyrdb"):
        return f"the {deck} deck on {scope} wrote no report {stem}.lyrdb"
    if not lines or not re.fullmatch(r"[\d.]+ s \d+ kB", lines[-1]):
        return f"no time and memory of the {deck} deck on {scope} in {stem}.time"
    return None

problems = [found for found in (problem(deck, scope) for deck, scope, _ in runs) if found]
for found in problems:
    print(f"DRC run failed: {found}")
if problems:
    fail(f"{len(problems)} of the {len(runs)} runs of the deck failed or did not finish, none is read as clean")

results, measures, deck_rules = {}, {}, {}
for deck, scope, _ in runs:
    lines = open(os.path.join(drc_dir, f"{deck}_{scope}.time")).read().splitlines()
    measured = re.fullmatch(r"([\d.]+) s (\d+) kB", lines[-1])
    measures[scope] = float(measured.group(1)), int(measured.group(2))
    results[scope] = markers(os.path.join(drc_dir, f"{deck}_{scope}.lyrdb"), windows_by_name.get(scope))
    deck_rules.setdefault(deck, set()).add(frozenset(results[scope][0]))
if "die" not in results or "block" not in results:
    fail("the upper deck ran on the die or on the block alone, not on both")
for deck, rule_sets in deck_rules.items():
    if len(rule_sets) > 1:
        fail(f"the reports of the {deck} deck hold {' or '.join(str(len(rules)) for rules in rule_sets)} rules")

# Each deck's cores must cover the die and every shape without a gap or
# an overlap.
if mode == "tiles":
    die = die_box()
    cover = die + top.dbbox()
    tile_runs = {scope: measures[scope] for scope in windows_by_name}
    for deck in tile_sizes:
        names = [name for name in windows_by_name if tile_decks[name] == deck]
        cores = db.Region([windows_by_name[name].to_itype(layout.dbu) for name in names])
        covered = sum(windows_by_name[name].area() for name in names)
        if not names or abs(cores.area() * layout.dbu ** 2 - covered) > 1e-6 or \
                cores.bbox() != cover.to_itype(layout.dbu) or abs(covered - cover.area()) > 1e-6:
            fail(f"the cores of the {deck} deck's tiles cover {covered:.3f} um2 of the {cover.area():.3f} um2 "
                 f"that they must cover exactly")
        longest = max(names, key=lambda name: tile_runs[name][0])
        largest = max(names, key=lambda name: tile_runs[name][1])
        print(f"DRC tiles of the {deck} deck: {len(names)} of {len(names)} finished, cores "
              f"{max(windows_by_name[name].width() for name in names):.3f} by "
              f"{max(windows_by_name[name].height() for name in names):.3f} um at most, each cut with a halo of {halo} um")
        print(f"DRC tiles of the {deck} deck: cores cover {covered:.0f} um2 against the die's {die.area():.0f} um2 "
              f"({100 * covered / die.area():.1f}%), cuts {sum(cuts_by_name[name].area() for name in names):.0f} um2")
        print(f"DRC tiles of the {deck} deck: {sum(tile_runs[name][0] for name in names):.0f} s in all, longest "
              f"{tile_runs[longest][0]:.0f} s on {longest}, peak {tile_runs[largest][1] / 1e6:.2f} GB on {largest}")

# The upper deck judges its rules over the whole die, so the windows keep
# only the rest. Upper markers that the block alone shows are its own. The
# latch-up tiles judge ACTIVE.LUP.1 in place of the narrow tiles.
upper_rules = results["die"][0]
latchup_rules = set().union(*(results[scope][0] for scope, deck in tile_decks.items() if deck == "latchup"))
block_alone = {(rule, box.left, box.bottom, box.right, box.top) for rule, box in results["block"][1]}
def kept(scope, rule):
    return scope == "die" or (rule not in upper_rules and (deck_of[scope] != "full" or rule not in latchup_rules))
all_rules, found = set(), []
for scope, (rules, markers_found) in results.items():
    all_rules |= rules
    if scope != "block":
        found += [(scope, rule, box) for rule, box in markers_found if kept(scope, rule)]

# A marker that runs on into the band where a cut may shorten it can show
# a different box in each tile that holds it.
if mode == "tiles":
    cut_short = {scope: [box for rule, box in results[scope][1] if kept(scope, rule) and
                         not box.inside(cuts_by_name[scope].enlarged(-reach, -reach))] for scope in windows_by_name}
    with open(os.path.join(drc_dir, "tile_runs.txt"), "w") as listing:
        for scope, (wall, peak) in sorted(tile_runs.items()):
            count = sum(1 for rule, _ in results[scope][1] if kept(scope, rule))
            listing.write(f"{tile_decks[scope]} {scope} {wall:.1f} {peak} {count} {len(cut_short[scope])}\n")
    print(f"DRC markers within {reach} um of their tile's cut, counted in each tile that holds them: "
          f"{sum(len(boxes) for boxes in cut_short.values())}")

# A marker that two overlapping windows both hold is counted once.
unique = {}
for scope, rule, box in found:
    unique.setdefault((rule, box.left, box.bottom, box.right, box.top), (scope, rule, box))
missing = sorted(STOCK - all_rules)
if missing:
    fail(f"the deck ran none of the stock rules {', '.join(missing[:5])}")

# Latch-up asks for a tap within 30 um, which a window or tile may cut off.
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
if mode == "tiles":
    latchup = [scope for key, (scope, rule, box) in unique.items() if rule in latchup_rules]
    print(f"DRC ACTIVE.LUP.1 on the latch-up tiles: {len(latchup)} markers in {len(set(latchup))} tiles" +
          ("" if latchup else ", so a tap lies within 30 um of every device"))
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
