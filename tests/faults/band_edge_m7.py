# ============================================================================
# band_edge_m7.py    A deliberate test bug: M7 obstruction out to the bands
# ============================================================================
#
# Run as: python3 tests/faults/band_edge_m7.py build/flow/handoff/ilish_mus.lef build/flow/handoff/ilish_mus.def
# The LEF is changed in place, so run it on a copy of the build only. The
# outermost M7 obstruction of each track span is widened to the span's edge
# and loses its design rule width, as in the abstract of release 1.0.1.

import re
import sys

lef_path, def_path = sys.argv[1], sys.argv[2]
text = open(lef_path).read()
design = open(def_path).read()
width = float(re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).group(1))

# Track spans of the DEF, half a pitch out
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M).group(1))
spans = []
for origin, count, step in re.findall(r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;", design, re.M):
    origin, count, step = int(origin), int(count), int(step)
    spans.append(((origin - step / 2) / units, (origin + (count - 1) * step + step / 2) / units))
if not spans:
    sys.exit(f"band_edge_m7: no M7 tracks in {def_path}")

# M7 straps and obstruction
obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
layer = re.search(r"^    LAYER M7(?: DESIGNRULEWIDTH \S+)? ;\n((?:     RECT[^\n]*\n)+)", obstruction.group(0), re.M) \
    if obstruction else None
if layer is None:
    sys.exit(f"band_edge_m7: no M7 obstruction in {lef_path}")
straps = [(float(left) + float(right)) / 2
          for block in re.findall(r"^\s*LAYER M7 ;\n((?:\s*RECT[^\n]*\n)+)", text[:obstruction.start()], re.M)
          for left, right in re.findall(r"RECT\s+(\S+) \S+ (\S+) \S+ ;", block)]
rects = [[float(value) for value in rect] for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", layer.group(1))]

# A side with a strap between the span's edge and the obstruction is left.
moved = 0
for low, high in spans:
    inside = [rect for rect in rects if low <= (rect[0] + rect[2]) / 2 <= high]
    if not inside:
        continue
    left = min(rect[0] for rect in inside)
    right = max(rect[2] for rect in inside)
    for rect in inside:
        if rect[0] == left and left > low and not any(low <= strap < left for strap in straps):
            rect[0] = max(low, 0.0)
            moved += 1
        if rect[2] == right and right < high and not any(right <= strap < high for strap in straps):
            rect[2] = min(high, width)
            moved += 1
if moved == 0:
    sys.exit(f"band_edge_m7: no M7 obstruction edge inside a span of {lef_path}")

section = "    LAYER M7 ;\n" + "".join(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in rects)
start = obstruction.start() + layer.start()
end = obstruction.start() + layer.end()
open(lef_path, "w").write(text[:start] + section + text[end:])
print(f"band_edge_m7: {moved} M7 obstruction edges moved out to the span edges in {lef_path}")
