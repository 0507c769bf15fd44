# ============================================================================
# merge_gds.py    Trial top's GDS with the block's own GDS
# ============================================================================
#
# Run as: python3 tests/chip_trial/merge_gds.py CHIP.def VIEWS_DIR OUT.gds DRC_INPUT.gds

import os
import re
import sys

import klayout.db as db

def fail(message):
    sys.exit(f"FAIL merge: {message}")

def_path, views_dir, out_path, drc_path = sys.argv[1:5]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
block_lef = os.path.join(views_dir, "ilish_mus.lef")
block_gds = os.path.join(views_dir, "ilish_mus.gds")
cell_gds = os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds")
instance, top_name = "u_block", "chip_top"
pin_datatype = 251
metal_and_cuts = [19, 20, 21, 25] + [10 * n + k for n in range(3, 10) for k in (0, 5)]

# ----------------------------------------------------------------------------
# Top from its DEF
# ----------------------------------------------------------------------------

# The platform's .lyt names its LEFs relative to the DEF's folder. They are
# given as absolute paths instead, so that a DEF outside the flow's tree
# keeps its signal vias, which the reader would drop with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef, os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"), block_lef]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
options.warn_level = 0

chip = db.Layout()
chip.read(def_path, options)
if not chip.has_cell(top_name):
    fail(f"no cell {top_name} in {def_path}")

# The LEF views become empty cells, filled from the kit's GDS. Via cells stay.
for cell in chip.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
chip.read(cell_gds)

merged = db.Layout()
merged.dbu = chip.dbu
top = merged.create_cell(top_name)
top.copy_tree(chip.cell(top_name))

# ----------------------------------------------------------------------------
# Block from its own GDS
# ----------------------------------------------------------------------------

block_layout = db.Layout()
block_layout.read(block_gds)
if not block_layout.has_cell("ilish_mus"):
    fail(f"no cell ilish_mus in {block_gds}")
if abs(block_layout.dbu - merged.dbu) > 1e-12:
    fail(f"{block_gds} has a database unit of {block_layout.dbu}, the top {merged.dbu}")
block_source = block_layout.cell("ilish_mus")

# The block's own copies of the kit's cells are kept apart from the top's,
# so that the block is streamed exactly as handed off. Names that clash get
# a suffix ($1).
block = merged.cell("ilish_mus")
if block is None:
    fail(f"the top in {def_path} has no instance of ilish_mus")
block.copy_tree(block_source)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit's memories ship as empty GDS stubs, so only they may be empty.
empty = [cell for cell in merged.each_cell() if cell.is_empty()]
macros = [cell for cell in empty if cell.name.startswith("fakeram")
          and os.path.exists(os.path.join(platform, "lef", f"{cell.name}.lef"))]
if len(macros) < len(empty):
    fail(f"{len(empty) - len(macros)} cells have no shapes, first {[c.name for c in empty if c not in macros][0]}")
orphans = [cell.name for cell in merged.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are placed nowhere, first {orphans[0]}")

definition = open(def_path).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", definition, re.M).group(1))
place = re.search(rf"^\s*- {instance} ilish_mus \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", definition, re.M)
if place is None:
    fail(f"no placed instance {instance} in {def_path}")
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", open(block_lef).read(), re.M)
origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
expected = db.DBox(origin[0], origin[1], origin[0] + float(size.group(1)), origin[1] + float(size.group(2)))
placements = [found for found in top.each_inst() if found.cell.name == "ilish_mus"]
if len(placements) != 1 or place.group(3) != "N":
    fail(f"{len(placements)} placements of ilish_mus, orientation {place.group(3)}; one, at N, is read")
placed = block.dbbox().transformed(placements[0].dcplx_trans)
outline_index = merged.find_layer(235, 0)
outline = db.Region(block.shapes(outline_index)).bbox().to_dtype(merged.dbu) if outline_index is not None else db.DBox()
if outline.empty() or outline.transformed(placements[0].dcplx_trans) != expected:
    fail(f"the block's outline lies at {outline.transformed(placements[0].dcplx_trans)}, the DEF and LEF place it at {expected}")
if not expected.contains(placed.p1) or not expected.contains(placed.p2):
    fail(f"the block's GDS reaches {placed}, beyond its outline {expected}")

# Every via that the DEF's routing names must be a placed via cell of the top.
via_names = set(re.findall(r"^\s*- (\S+)", re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", definition, re.M | re.S).group(1), re.M))
via_names |= set(re.findall(r"^VIA (\S+)", open(tech_lef).read(), re.M))
routing = "".join(re.findall(r"^(?:SPECIAL)?NETS \d+ ;\n(.*?)^END (?:SPECIAL)?NETS", definition, re.M | re.S))
named = {}
for via in re.findall(r"\) (\S+)", routing):
    if via in via_names:
        named[via] = named.get(via, 0) + 1
placed_vias = {}
for found in top.each_inst():
    if found.cell.name.startswith("VIA_"):
        name = found.cell.name[4:]
        placed_vias[name] = placed_vias.get(name, 0) + found.cell_inst.size()
missing = {via: count - placed_vias.get(via, 0) for via, count in named.items() if placed_vias.get(via, 0) < count}
if not named or missing:
    fail(f"{sum(missing.values())} vias of the DEF's routing are missing from the GDS, first {sorted(missing)[:1]}"
         if named else f"no vias read from the routing of {def_path}")

cells = sum(1 for _ in merged.each_cell())
print(f"MERGE top {top_name} from {os.path.basename(def_path)}, {cells} cells, {instance} at "
      f"({origin[0]:.3f}, {origin[1]:.3f}) with its outline {expected.width():.3f} by {expected.height():.3f} um")
print(f"MERGE vias of the DEF's routing all placed: {sum(named.values())} of {len(named)} kinds")
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
merged.write(out_path, options)

# ----------------------------------------------------------------------------
# DRC input
# ----------------------------------------------------------------------------

# Each memory stub is drawn as the pins of its LEF, as a black box, so that
# the block's wires and vias onto them have metal to land on. Markers inside
# these pins on their own layer belong to the abstract, and their boxes are
# written out for the classifier.
layer_numbers = {f"M{n}": n * 10 for n in range(3, 10)} | {"M1": 19, "M2": 20}
macro_pins = []
for cell in macros:
    text = open(os.path.join(platform, "lef", f"{cell.name}.lef")).read()
    for layer, body in re.findall(r"^\s+LAYER (\S+) ;\n((?:\s+RECT [^\n]*\n)+)", text.split("\n  OBS")[0], re.M):
        for box in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", body):
            cell.shapes(merged.layer(layer_numbers[layer], pin_datatype)).insert(db.DBox(*map(float, box)))
    paths = top.begin_instances_rec()
    paths.targets = cell.name
    for found in paths.each():
        trans = found.dtrans() * found.inst_dtrans()
        for layer, number in layer_numbers.items():
            index = merged.find_layer(number, pin_datatype)
            for shape in (cell.shapes(index).each() if index is not None else []):
                macro_pins.append((layer, shape.dbbox().transformed(trans)))
print(f"MERGE memories empty in the block's GDS, drawn as their LEF pins for the deck: "
      f"{', '.join(sorted(c.name for c in macros)) or 'none'}, {len(macro_pins)} pin shapes placed")
with open(os.path.join(os.path.dirname(drc_path), "macro_pins.txt"), "w") as listing:
    listing.writelines(f"{layer} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n" for layer, box in macro_pins)

# The deck reads datatype 0 only, and some pin shapes of the block exist on
# the pin datatype alone, so every pin shape is drawn on datatype 0 too.
folded = 0
for layer in metal_and_cuts:
    pins = merged.find_layer(layer, pin_datatype)
    if pins is None:
        continue
    drawn = merged.layer(layer, 0)
    for cell in merged.each_cell():
        shapes = cell.shapes(pins)
        polygons = [shape.polygon for shape in shapes.each() if shape.is_box() or shape.is_polygon() or shape.is_path()]
        for polygon in polygons:
            cell.shapes(drawn).insert(polygon)
        folded += len(polygons)
print(f"MERGE pin shapes drawn on datatype 0 for the deck: {folded}")
merged.write(drc_path, options)
print("PASS merge")
