# ============================================================================
# v7_landing.py    V7 vias of the chip grid on the block's straps
# ============================================================================
#
# Run as: python3 tests/chip_trial/v7_landing.py CHIP.def ABSTRACT.lef [INSTANCE]

import re
import sys

def fail(message):
    sys.exit(f"FAIL v7 landing: {message}")

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]

def_path, lef_path = sys.argv[1], sys.argv[2]
instance = sys.argv[3] if len(sys.argv) > 3 else "u_block"
chip = open(def_path).read()
abstract = open(lef_path).read()

# Abstract in database units
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", chip).group(1))
def units(value):
    return round(float(value) * scale)

macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", abstract, re.M | re.S)
if macro is None:
    fail(f"no MACRO in {lef_path}")
pin_part, _, obs_part = macro.group(2).partition("\n  OBS\n")
straps = {}
for net in ("VDD", "VSS"):
    pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}", pin_part, re.M | re.S)
    if pin is None:
        fail(f"no pin {net} in {lef_path}")
    layer_part = pin.group(1).split("LAYER M7 ;")[1] if "LAYER M7 ;" in pin.group(1) else ""
    straps[net] = [tuple(map(units, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", layer_part)]
    if not straps[net]:
        fail(f"pin {net} has no M7 shape in {lef_path}")
blocked = []
for layer, body in re.findall(r"LAYER (\S+)[^;]*;\n((?:\s+RECT[^\n]*\n)+)", obs_part):
    if layer == "M7":
        blocked += [tuple(map(units, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)]

# Block placement
place = re.search(rf"^\s*- {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", chip, re.M)
if place is None:
    fail(f"no placed instance {instance} in {def_path}")
origin_x, origin_y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
if orient != "N":
    fail(f"{instance} is placed {orient}, and only N is read")

# V7 via arrays of the grid
arrays = {}
vias_part = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", chip, re.M | re.S)
for line in (vias_part.group(1).split(";") if vias_part else []):
    name = re.search(r"-\s+(\S+)", line)
    if name is None or "LAYERS M7 V7 M8" not in line:
        continue
    if "+ ORIGIN" in line or "+ OFFSET" in line:
        fail(f"via {name.group(1)} has an origin or offset, which is not read")
    cut = list(map(int, re.search(r"CUTSIZE (\d+) (\d+)", line).groups()))
    space = list(map(int, re.search(r"CUTSPACING (\d+) (\d+)", line).groups()))
    enclosure = list(map(int, re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", line).groups()))
    rows, columns = map(int, re.search(r"ROWCOL (\d+) (\d+)", line).groups())
    width = columns * cut[0] + (columns - 1) * space[0] + 2 * enclosure[0]
    height = rows * cut[1] + (rows - 1) * space[1] + 2 * enclosure[1]
    arrays[name.group(1)] = (width, height, rows * columns)

special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", chip, re.M | re.S)
if special is None:
    fail(f"no SPECIALNETS in {def_path}")
landed = []
for block_text in special.group(1).split("\n    - "):
    net = re.match(r"\s*-?\s*(\S+)", block_text).group(1)
    for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", block_text):
        if via in arrays:
            width, height, cuts = arrays[via]
            x, y = int(x) - origin_x, int(y) - origin_y
            landed.append((net, (x - width // 2, y - height // 2, x + width // 2, y + height // 2), cuts, y))

# Landing
size = tuple(map(units, re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(2)).groups()))
over_block = [item for item in landed if overlaps(item[1], (0, 0) + size)]
if not over_block:
    fail(f"no V7 via over {instance}")
own, other, loose, obstructed = 0, 0, 0, 0
per_strap = {(net, shape): [] for net in straps for shape in straps[net]}
for net, footprint, cuts, y in over_block:
    home = [s for s in straps.get(net, []) if inside(footprint, s)]
    if home:
        own += 1
        per_strap[(net, home[0])].append(y)
    elif any(inside(footprint, s) for n in straps if n != net for s in straps[n]):
        other += 1
    else:
        loose += 1
    if any(overlaps(footprint, b) for b in blocked):
        obstructed += 1
cut_count = sum(item[2] for item in over_block)
counts = [len(v) for v in per_strap.values()]
print(f"V7 arrays over {instance}: {len(over_block)} with {cut_count} cuts, "
      f"VDD {sum(1 for i in over_block if i[0] == 'VDD')}, VSS {sum(1 for i in over_block if i[0] == 'VSS')}")
print(f"V7 arrays inside a strap of their own net {own}, on the other net {other}, off every strap {loose}, "
      f"on an M7 obstruction {obstructed}")
print(f"V7 arrays per strap {min(counts)} to {max(counts)}, over {len(counts)} straps")
for net in ("VDD", "VSS"):
    rows = sorted({round(y / scale, 3) for n, _, _, y in over_block if n == net})
    print(f"V7 rows of {net} at y = {', '.join(f'{r:.2f}' for r in rows)} um above the block's south edge")
if other or loose or obstructed or min(counts) == 0:
    fail(f"{other} arrays on the other net, {loose} off every strap, {obstructed} on an obstruction, "
         f"{counts.count(0)} straps without a via")
print("PASS v7 landing")
