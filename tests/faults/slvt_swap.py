# ============================================================================
# slvt_swap.py    A deliberate test bug: every RVT cell made SLVT
# ============================================================================
#
# Run as: python3 tests/faults/slvt_swap.py 6_final.def
# The DEF is changed in place, so run it on a copy of the build only.

import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)

# Taps, fill and decaps keep their masters.
swap = re.compile(r"^(\s*- \S+ )(?!TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_R ", re.M)
components, count = swap.subn(r"\1\2_ASAP7_75t_SL ", text[start:end])
if count == 0:
    sys.exit(f"slvt_swap: no RVT cell in {path}")
open(path, "w").write(text[:start] + components + text[end:])
print(f"slvt_swap: {count} RVT cells made SLVT in {path}")
