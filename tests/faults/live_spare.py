# ============================================================================
# live_spare.py    A deliberate test bug: an unused spare on live logic
# ============================================================================
#
# Run as: python3 tests/faults/live_spare.py NETLIST
# The netlist is changed in place, so run it on a copy of the build only.

import re
import sys

path = sys.argv[1]
text = open(path).read()

# The first spare NAND2 whose inputs are still on its cluster's low tie
# takes scan_en on its A input.
for match in re.finditer(r"^\s*NAND2\w+\s+(spare_\d+_\w+)\s*\(([^;]*)\);", text, re.M):
    pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2)))
    if re.fullmatch(r"spare_\d+_low", pins.get("A", "").strip()):
        break
else:
    sys.exit(f"live_spare: no unused spare NAND2 in {path}")

damaged = re.sub(r"\.A\s*\([^()]*\)", ".A(scan_en)", match.group(0), count=1)
open(path, "w").write(text[:match.start()] + damaged + text[match.end():])
print(f"live_spare: {match.group(1)} takes scan_en on A in {path}")
