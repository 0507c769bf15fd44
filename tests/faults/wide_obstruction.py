# ============================================================================
# wide_obstruction.py    A deliberate test bug: pin layers lose their rule width
# ============================================================================
#
# Run as: python3 tests/faults/wide_obstruction.py build/flow/handoff/ilish_mus.lef
# The LEF is changed in place, so run it on a copy of the build only. Without
# its DESIGNRULEWIDTH, the obstruction beside each M4 and M5 pin counts as
# wide and asks more spacing than the pin's opening leaves, as in the
# abstract of commit 1449e6d.

import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"^(\s*LAYER M[45]) DESIGNRULEWIDTH [\d.]+ ;", r"\1 ;", text, flags=re.M)
if count == 0:
    sys.exit(f"wide_obstruction: no design rule width on M4 or M5 in {path}")
open(path, "w").write(text)
print(f"wide_obstruction: design rule width taken off {count} obstruction layers in {path}")
