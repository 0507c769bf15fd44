# ============================================================================
# underated_model.py    A deliberate test bug: SS model without its derates
# ============================================================================
#
# Run as: python3 tests/faults/underated_model.py build/flow/handoff/ilish_mus_ss.lib
# The model is changed in place, so run it on a copy of the build only. Its
# maximum clock-to-output arcs go back to their underated values, while the
# header still states the derates.

import re
import sys

LATE = 1.05

path = sys.argv[1]
text = open(path).read()
changed = []


def underate(group):
    body = group.group(0)
    if "timing_type : rising_edge;" not in body or "sdf_cond" in body:
        return body
    changed.append(body)

    def table(match):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) / LATE:.2f}", match.group(2))
        return match.group(1) + values + match.group(3)

    return re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^;]*)(\);)", table, body)


text = re.sub(r"^      timing\(\) \{\n.*?^      \}\n", underate, text, flags=re.M | re.S)
if not changed:
    sys.exit(f"underated_model: no clock-to-output arcs in {path}")
open(path, "w").write(text)
print(f"underated_model: {len(changed)} maximum clock-to-output arcs underated in {path}")
