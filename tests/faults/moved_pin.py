# ============================================================================
# moved_pin.py    A deliberate test bug: one signal pin moved a track
# ============================================================================
#
# Run as: python3 tests/faults/moved_pin.py build/flow/handoff/ilish_mus.lef
# The LEF is changed in place, so run it on a copy of the build only.

import re
import sys

# The first signal pin's shape moves 0.27 um along its edge.
path = sys.argv[1]
text = open(path).read()
pin = re.search(r"^  PIN (\S+)\n    DIRECTION \S+ ;\n    USE SIGNAL ;\n(?:.*\n)*?\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.M)
if not pin:
    sys.exit(f"moved_pin: no signal pin with a shape in {path}")
name = pin.group(1)
x_low, y_low, x_high, y_high = (float(value) for value in pin.groups()[1:])
moved = f"{x_low:g} {y_low + 0.27:g} {x_high:g} {y_high + 0.27:g}"
text = text[:pin.start(2)] + moved + text[pin.end(5):]
open(path, "w").write(text)
print(f"moved_pin: pin {name} moved 0.27 um in {path}")
