# ============================================================================
# carrier_tracks.py    Carrier nets of the trial on the reserved tracks
# ============================================================================
#
# Run as: python3 tests/chip_trial/carrier_tracks.py CHIP.def ABSTRACT.lef [INSTANCE]

import re
import sys

def fail(message):
    sys.exit(f"FAIL carrier tracks: {message}")

def_path, lef_path = sys.argv[1], sys.argv[2]
instance = sys.argv[3] if len(sys.argv) > 3 else "u_block"
chip = open(def_path).read()
abstract = open(lef_path).read()

# Block placement and height
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", chip).group(1))
place = re.search(rf"^\s*- {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", chip, re.M)
if place is None:
    fail(f"no placed instance {instance} in {def_path}")
if place.group(4) != "N":
    fail(f"{instance} is placed {place.group(4)}, and only N is read")
height = round(float(re.search(r"SIZE \S+ BY (\S+) ;", abstract).group(1)) * scale)
bottom = int(place.group(3))
top = bottom + height

# Pins of the carrier nets, at the centre of their shapes
pins_part = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", chip, re.M | re.S)
tracks = {}
for net, body in re.findall(r"^\s*- carrier_\d+_\w+ \+ NET (carrier_\d+)(.*?);\s*$",
                            pins_part.group(1) if pins_part else "", re.M | re.S):
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", body)
    position = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) -?\d+ \) N\b", body)
    if layer is None or position is None:
        fail(f"pin of {net} has no layer, position or north orientation")
    tracks.setdefault(net, set()).add(int(position.group(1)) + (int(layer.group(2)) + int(layer.group(3))) // 2)
if not tracks:
    fail(f"no carrier nets in {def_path}")
if any(len(xs) != 1 for xs in tracks.values()):
    fail("a carrier net has its two pins on different tracks")

# M7 segments of the carrier nets
nets_part = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", chip, re.M | re.S)
spans = {}
unrouted = []
for net, body in re.findall(r"^\s*- (carrier_\d+) (.*?);\s*$", nets_part.group(1) if nets_part else "", re.M | re.S):
    if "ROUTED" not in body:
        unrouted.append(net)
        continue
    for x, low, high in re.findall(r"\bM7 \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( \* (-?\d+)(?: -?\d+)? \)", body):
        spans.setdefault(int(x), []).append((net, min(int(low), int(high)), max(int(low), int(high))))

# A track is used when one M7 segment on it crosses the block's full height.
own = 0
used = set()
for net, (x,) in sorted(tracks.items()):
    crossing = [name for name, low, high in spans.get(x, []) if low <= bottom and high >= top]
    if crossing:
        used.add(x)
    own += net in crossing
wanted = {x for (x,) in tracks.values()}
print(f"CARRIER nets {len(tracks)} over {instance}: {len(used)} of {len(wanted)} reserved tracks crossed by "
      f"one M7 wire, {own} nets straight on their own track, {len(unrouted)} unrouted")
missing = sorted(wanted - used)
if missing or unrouted:
    fail(f"{len(missing)} reserved tracks carry no wire across the block, first at x = "
         f"{(missing[0] - int(place.group(2))) / scale:.3f} um in the block" if missing else
         f"{len(unrouted)} carrier nets are unrouted")
print("PASS carrier tracks")
