# ============================================================================
# swapped_spare_input.py    A deliberate test bug: a spare on the wrong net
# ============================================================================
#
# Run as: python3 tests/faults/swapped_spare_input.py NETLIST
# The netlist is changed in place, so run it on a copy of the build only.

import re
import sys

path = sys.argv[1]
text = open(path).read()

# The OAI22 that makes the stop rule bit takes best_valid itself in place of
# its complement.
match = re.search(r"OAI22\w+\s+(spare_\d+_oai22)\s*\(([^;]*)\.Y\(stop_reason_rule_next\)", text)
if not match:
    sys.exit(f"swapped_spare_input: no spare OAI22 drives stop_reason_rule_next in {path}")
pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2)))
complement = pins["B2"].strip()
inverter = re.search(r"INV\w+\s+\S+\s*\(\.A\(" + re.escape(complement) + r"\s*\),\s*\.Y\(([^()]*)\)\);", text)
if not inverter:
    sys.exit(f"swapped_spare_input: no inverter on {complement} in {path}")
damaged = match.group(0).replace(pins["B2"], inverter.group(1), 1)
open(path, "w").write(text[:match.start()] + damaged + text[match.end():])
print(f"swapped_spare_input: {match.group(1)} takes {inverter.group(1).strip()} on B2 in {path}")
