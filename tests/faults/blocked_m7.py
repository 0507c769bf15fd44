# ============================================================================
# blocked_m7.py    A deliberate test bug: M7 blocked over the whole abstract
# ============================================================================
#
# Run as: python3 tests/faults/blocked_m7.py build/flow/handoff/ilish_mus.lef
# The LEF is changed in place, so run it on a copy of the build only.

import re
import sys

# One obstruction over the die on M7 closes the reserved bands.
path = sys.argv[1]
text = open(path).read()
width, height = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
text, count = re.subn(r"^  OBS\n", f"  OBS\n    LAYER M7 ;\n     RECT  0 0 {width} {height} ;\n", text, flags=re.M)
if count != 1:
    sys.exit(f"blocked_m7: {count} OBS sections in {path}")
open(path, "w").write(text)
print(f"blocked_m7: M7 blocked over {width} by {height} um in {path}")
