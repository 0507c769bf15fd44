# ============================================================================
# eqcheck_prep.py    Netlist copy and job file for eqcheck
# ============================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--threads", default="8")
parser.add_argument("--wall", default="3600")
parser.add_argument("--findings", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--no-guide", action="store_true")
arguments = parser.parse_args()

folder = Path(arguments.dir)

# Scan outputs are stitched in layout and tied low in the RTL, so they are
# taken off both designs; in the copy they become plain wires.
text = Path(arguments.netlist).read_text()
header_end = text.index(");", text.index(f"module {arguments.top}"))
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text[header_end:], flags=re.M)
(folder / "in" / "placed.v").write_text(header + body)

# An x that the reference holds (a read past an array's end, say) may take
# any value in the netlist, as synthesis was free to choose it.
kinds = {line.split()[0] for line in Path(arguments.findings).read_text().splitlines() if line.strip()}
golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

# The hints name the keys that the job needs (clock gates proved as
# enables, for one). Their guide through synthesis's stages serves only a
# netlist that those stages made; an ECO's netlist is proved without it.
hints = Path(arguments.hints)
needed = ""
for line in (folder / hints / "hints.lec").read_text().splitlines():
    match = re.match(r"#\s*the job needs\s+(.*)$", line)
    if match:
        needed += "".join(f"{item.strip()}\n" for item in match.group(1).split(",") if item.strip())

libraries = ", ".join(f"'{lib}'" for lib in arguments.libs.split())
(folder / "job.yaml").write_text(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: '{arguments.top}'
verilog_design2_top: '{arguments.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk', 'clk_reg']
control_rule: off
constants: {{scan_en: 0}}
{"" if arguments.no_guide else f"hints: ['{hints.as_posix()}']" + chr(10)}{needed}budget_wall_s: {arguments.wall}
threads: {arguments.threads}
report_json: 'report.json'
""")
