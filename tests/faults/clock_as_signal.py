# ============================================================================
# clock_as_signal.py    A deliberate test bug: clk pin written USE SIGNAL
# ============================================================================
#
# Run as: python3 tests/faults/clock_as_signal.py build/flow/handoff/ilish_mus.lef
# The LEF is changed in place, so run it on a copy of the build only.

import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"^(  PIN clk\n(?:(?!  END clk\n).*\n)*?\s*USE )CLOCK( ;)", r"\1SIGNAL\2", text, flags=re.M)
if count != 1:
    sys.exit(f"clock_as_signal: no USE CLOCK on pin clk in {path}")
open(path, "w").write(text)
print(f"clock_as_signal: pin clk written USE SIGNAL in {path}")
