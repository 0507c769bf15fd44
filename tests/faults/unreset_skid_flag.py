# ============================================================================
# unreset_skid_flag.py    A deliberate test bug: a control flop without reset
# ============================================================================
#
# Run as: python3 tests/faults/unreset_skid_flag.py RTL_FOLDER
# The folder's res_tx.sv is changed in place, so run it on a copy only.

import os
import sys

# The skid buffer's valid flag keeps its unknown start through the reset.
path = os.path.join(sys.argv[1], "res_tx.sv")
lines = open(path).read().split("\n")
reset_line = "      skid_valid <= 1'b0;"
if lines.count(reset_line) != 1:
    sys.exit(f"unreset_skid_flag: '{reset_line.strip()}' not found once in {path}")
lines.remove(reset_line)
open(path, "w").write("\n".join(lines))
print(f"unreset_skid_flag: reset of skid_valid removed in {path}")
