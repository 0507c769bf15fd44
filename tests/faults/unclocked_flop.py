# ============================================================================
# unclocked_flop.py    A deliberate test bug: one flop off its clock net
# ============================================================================
#
# Run as: python3 tests/faults/unclocked_flop.py build/flow/placed/ilish_mus.def
# The placed DEF is written afresh and then changed, so run it on a copy of
# the build only.

import os
import re
import subprocess
import sys

path = sys.argv[1]
if os.path.exists(path):
    os.remove(path)
subprocess.run(["make", "--no-print-directory", path], check=True)

text = open(path).read()
match = re.compile(r" \( (\S+\$_DFF\S*) CLK \)").search(text, text.index("\nNETS "))
if match is None:
    sys.exit(f"unclocked_flop: no flop clock pin in the nets of {path}")
open(path, "w").write(text[:match.start()] + text[match.end():])
print(f"unclocked_flop: {match.group(1)} taken off its clock net in {path}")
