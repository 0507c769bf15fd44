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
parser.add_argument("--findings")
parser.add_argument("--hints")
parser.add_argument("--spares-only", action="store_true", help="stop after the copy, with no job file")
parser.add_argument("--no-guide", action="store_true")
parser.add_argument("--spares", help="instance prefix of spare cells, taken out of the copy")
parser.add_argument("--spare-log", help="log of the stage whose 'stop_edit spare' lines name the spares in use")
arguments = parser.parse_args()

folder = Path(arguments.dir)

# Scan outputs are stitched in layout and tied low in the RTL, so they are
# taken off both designs; in the copy they become plain wires.
text = Path(arguments.netlist).read_text()
header_end = text.index(");", text.index(f"module {arguments.top}"))
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text[header_end:], flags=re.M)
text = header + body

# eqcheck ends INCONCLUSIVE on the release 1.2.1 netlist with its 84 spare
# flops in it, and proves it with them out (run spare-1). The unused spares
# are therefore taken out of the copy, after a check that they cannot
# change a functional value: every input but a flop's clock, scan input and
# scan enable is on a tie net that only spares load, a gate's output is
# open, and a flop's output reaches only scan inputs. Each chain is closed
# round its spare flops again. The spares that a metal-only change put to
# use stay in the copy and are compared as logic.
if arguments.spares:
    used = set()
    registers = {}
    if arguments.spare_log:
        lines = re.findall(r"^stop_edit spare \S+: (\S+) .*?(?:, register (\S+))?$", Path(arguments.spare_log).read_text(),
                           re.M)
        used = {name for name, _ in lines}
        registers = {name: register for name, register in lines if register}
        if not used:
            raise SystemExit(f"eqcheck_prep: {arguments.spare_log} names no spare in use")
    cells = list(re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S))
    pins_of = {}
    loads = {}
    for match in cells:
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        pins_of[name.strip()] = (master, pins)
        for pin, net in pins.items():
            if net and pin not in {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}:
                loads.setdefault(net, []).append((name.strip(), pin))
    spares = {name for name in pins_of if name.startswith(arguments.spares)}
    if not spares:
        raise SystemExit(f"eqcheck_prep: no instance starts with {arguments.spares}")
    if used - spares:
        raise SystemExit(f"eqcheck_prep: spares in use not in the netlist: {' '.join(sorted(used - spares))}")
    every_spare = set(spares)

    # A spare clock buffer drives only spares' clock pins and buffers. One
    # that clocks a flop in use is in use too.
    def clocks_spares(net):
        return all(load in every_spare and pin in {"CLK", "A"} for load, pin in loads.get(net, []))

    def clocks_used(net, depth=0):
        for load, pin in loads.get(net, []):
            if load in used or (pin == "A" and depth < 8 and clocks_used(pins_of[load][1].get("Y", ""), depth + 1)):
                return True
        return False

    for name in sorted(every_spare - used):
        master, pins = pins_of[name]
        if set(pins) == {"A", "Y"} and pins["Y"] and clocks_spares(pins["Y"]) and clocks_used(pins["Y"]):
            used.add(name)
    # So is a low tie that an input of a spare in use stays on.
    for name in sorted(every_spare - used):
        master, pins = pins_of[name]
        if master.startswith("TIELO") and any(load in used for load, _ in loads.get(pins["L"], [])):
            used.add(name)
    spares -= used
    ties = {pins["L"] for name, (master, pins) in pins_of.items() if name in every_spare and master.startswith("TIELO")}

    outputs = {}
    for name in spares:
        master, pins = pins_of[name]
        if set(pins) == {"A", "Y"} and pins["Y"] and clocks_spares(pins["Y"]):
            continue
        for pin, net in pins.items():
            if master.startswith("SDFH") and pin in {"CLK", "SI", "SE"}:
                continue
            if pin in {"Y", "H"}:
                if net:
                    raise SystemExit(f"eqcheck_prep: spare {name} drives {net} from {pin}")
            elif pin == "QN":
                outputs[net] = name
            elif pin == "L":
                if any(not load.startswith(arguments.spares) for load, _ in loads.get(net, [])):
                    raise SystemExit(f"eqcheck_prep: tie net {net} of {name} loads a cell that is no spare")
            elif net not in ties:
                raise SystemExit(f"eqcheck_prep: spare {name} pin {pin} is on {net}, not on a spare tie")

    # A flop's output may pass buffers on its way to the next scan input.
    def scan_only(net, depth=0):
        for load, pin in loads.get(net, []):
            master, pins = pins_of[load]
            if pin == "SI":
                continue
            if pin == "A" and set(pins) <= {"A", "Y"} and depth < 4 and scan_only(pins.get("Y", ""), depth + 1):
                continue
            return False
        return True

    for name in spares:
        master, pins = pins_of[name]
        if master.startswith("SDFH") and not clocks_spares(pins["CLK"]):
            raise SystemExit(f"eqcheck_prep: spare flop {name} is clocked by {pins['CLK']}, which is no spare leaf")

    closed = {}
    for net, name in outputs.items():
        if not scan_only(net):
            raise SystemExit(f"eqcheck_prep: spare flop {name} output {net} reaches more than scan inputs")
        source = pins_of[name][1]["SI"]
        while source in outputs:
            source = pins_of[outputs[source]][1]["SI"]
        closed[net] = source
    kept = []
    last = 0
    for match in cells:
        if match.group(2).strip() in spares:
            kept.append(text[last:match.start()])
            last = match.end()
    kept.append(text[last:])
    text = "".join(kept)
    for net, source in closed.items():
        replacement = "(" + source + (" )" if source.startswith("\\") else ")")
        text = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", lambda match: replacement, text)
    # A spare flop in use takes the name of the RTL register that it holds,
    # as synthesis would have named it, so that the search pairs the two.
    for name, register in registers.items():
        text, count = re.subn(r"(\n\s*SDFH\w+\s+)" + re.escape(name) + r"(\s*\()",
                              lambda match: match.group(1) + "\\" + register + "$_DFF_P_ " + match.group(2), text)
        if count != 1:
            raise SystemExit(f"eqcheck_prep: spare flop {name} found {count} times")
    print(f"eqcheck_prep: {len(spares)} spare cells taken out, {len(closed)} scan links closed round spare flops, "
          f"{len(used)} spares in use kept, {len(registers)} of them named for their registers")

(folder / "in" / "placed.v").write_text(text)
if arguments.spares_only:
    raise SystemExit(0)
if not arguments.findings or not arguments.hints:
    raise SystemExit("eqcheck_prep: a job file needs --findings and --hints")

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
