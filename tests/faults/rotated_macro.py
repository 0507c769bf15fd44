# ============================================================================
# rotated_macro.py    A deliberate test bug: one macro mirrored in place
# ============================================================================
#
# Run as: python3 tests/faults/rotated_macro.py build/flow/placed/ilish_mus.def
# The placed DEF is written afresh and then changed, so run it on a copy of
# the build only.

import os
import re
import subprocess
import sys

MACRO = r"u_hmem\[0\]"
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}

path = sys.argv[1]
if os.path.exists(path):
    os.remove(path)
subprocess.run(["make", "--no-print-directory", path], check=True)

text = open(path).read()
pattern = r"^(\s*- " + re.escape(MACRO) + r"\.\S+ \S+ \+ FIXED \( \d+ \d+ \) )(N|FN|S|FS)( ;)"
match = re.search(pattern, text, re.M)
if match is None:
    sys.exit(f"rotated_macro: no fixed macro {MACRO} in {path}")
orient = MIRROR[match.group(2)]
open(path, "w").write(text[:match.start()] + f"{match.group(1)}{orient}{match.group(3)}" + text[match.end():])
print(f"rotated_macro: {MACRO} turned from {match.group(2)} to {orient} in {path}")
