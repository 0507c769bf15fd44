# ============================================================================
# abstract_variant.py    Copies of the abstract with other pin keep-outs
# ============================================================================
#
# Run as: python3 tests/chip_trial/abstract_variant.py SOURCE.lef COPY.lef keepout 0.072
#     or: python3 tests/chip_trial/abstract_variant.py SOURCE.lef COPY.lef rule-width 0.024
#
# keepout rebuilds the M4 and M5 obstructions with the given space around
# every edge pin. rule-width keeps them and gives the two layers a
# DESIGNRULEWIDTH, so that a router spaces to them as to wire of that width.

import re
import sys

source, copy, mode, value = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
width, height = map(float, re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())
obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if obstruction is None:
    sys.exit(f"abstract_variant: no OBS section in {source}")
pins = re.findall(r"LAYER (M4|M5) ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text[:obstruction.start()])
pins = [(layer, tuple(map(float, rect))) for layer, rect in [(p[0], p[1:]) for p in pins]]

def edge_strip(spans, low, high, depth, along_x):
    rects, position = [], 0.0
    end = width if along_x else height
    for start, stop in sorted(spans):
        if start - value > position:
            rects.append((position, start - value))
        position = stop + value
    rects.append((position, end))
    if along_x:
        return [(a, low, b, high) for a, b in rects]
    return [(low, a, high, b) for a, b in rects]

def rebuilt(layer):
    shapes = [rect for name, rect in pins if name == layer]
    if not shapes:
        sys.exit(f"abstract_variant: no {layer} pins in {source}")
    depth = max(rect[2] - rect[0] if layer == "M4" else rect[3] - rect[1] for rect in shapes) + value
    if layer == "M4":
        west = [(r[1], r[3]) for r in shapes if r[0] == 0]
        east = [(r[1], r[3]) for r in shapes if r[0] != 0]
        rects = edge_strip(west, 0, depth, depth, False) + edge_strip(east, width - depth, width, depth, False)
        rects.append((depth, 0, width - depth, height))
    else:
        rects = edge_strip([(r[0], r[2]) for r in shapes], 0, depth, depth, True)
        rects.append((0, depth, width, height))
    return "".join(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in rects)

section = obstruction.group(0)
for layer in ("M4", "M5"):
    if mode == "keepout":
        section, count = re.subn(rf"(    LAYER {layer} ;\n)(     RECT[^\n]*\n)+",
                                 lambda match: match.group(1) + rebuilt(layer), section, count=1)
    elif mode == "rule-width":
        section, count = re.subn(rf"^    LAYER {layer} ;\n", f"    LAYER {layer} DESIGNRULEWIDTH {value:.3f} ;\n",
                                 section, flags=re.M)
    else:
        sys.exit(f"abstract_variant: unknown mode {mode}")
    if count != 1:
        sys.exit(f"abstract_variant: {count} {layer} layers in the OBS section of {source}")
open(copy, "w").write(text[:obstruction.start()] + section + text[obstruction.end():])
print(f"abstract_variant: {mode} {value} on M4 and M5 in {copy}")
