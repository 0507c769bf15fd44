# ============================================================================
# bypassed_scan_flop.py    A deliberate test bug: one scan flop bypassed
# ============================================================================
#
# Run as: python3 tests/faults/bypassed_scan_flop.py NETLIST
# The netlist is changed in place, so run it on a copy of the build only.

import re
import sys

path = sys.argv[1]
text = open(path).read()

# Scan flops with their pins, in netlist order
flops = []
for match in re.finditer(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
    pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
    flops.append((match, pins))
driver = {pins["QN"].strip(): (match, pins) for match, pins in flops if "QN" in pins}

# The first flop fed straight from another flop takes that flop's scan input
# instead, so the flop in between drops out of its chain.
for match, pins in flops:
    feeding = driver.get(pins.get("SI", "").strip())
    if feeding is None or feeding[0] is match:
        continue
    # An escaped name keeps the blank that ends it.
    scan_input = feeding[1]["SI"].strip() + " "
    damaged = re.sub(r"\.SI\s*\([^()]*\)", lambda _: f".SI({scan_input})", match.group(0))
    break
else:
    sys.exit(f"bypassed_scan_flop: no scan flop in {path} is fed straight from another")

open(path, "w").write(text[:match.start()] + damaged + text[match.end():])
print(f"bypassed_scan_flop: {match.group(2)} shifts from the scan input of {feeding[0].group(2)} in {path}")
