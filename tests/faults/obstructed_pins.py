# ============================================================================
# obstructed_pins.py    A deliberate test bug: M4 pins under the obstruction
# ============================================================================
#
# Run as: python3 tests/faults/obstructed_pins.py build/flow/handoff/ilish_mus.lef
# The LEF is changed in place, so run it on a copy of the build only.

import re
import sys

# The router's whole-die M4 obstruction is put back over the edge pins.
path = sys.argv[1]
text = open(path).read()
width, height = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if obstruction is None:
    sys.exit(f"obstructed_pins: no OBS section in {path}")
section, count = re.subn(r"^(    LAYER M4(?: DESIGNRULEWIDTH \S+)? ;\n)", rf"\g<1>     RECT  0 0 {width} {height} ;\n",
                         obstruction.group(0), flags=re.M)
if count != 1:
    sys.exit(f"obstructed_pins: {count} M4 layers in the OBS section of {path}")
open(path, "w").write(text[:obstruction.start()] + section + text[obstruction.end():])
print(f"obstructed_pins: M4 blocked over {width} by {height} um in {path}")
