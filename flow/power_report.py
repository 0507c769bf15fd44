# ============================================================================
# power_report.py    Workload power by class, unit and clock gate
# ============================================================================
#
# Run as: python3 flow/power_report.py --signoff build/signoff-full \
#           --netlist build/flow/results/asap7/ilish_mus/lanes3/6_final.v --config signoff/ilish_mus.toml

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFERS = ("BUF", "INV", "HB")
FLOPS = ("DFF", "SDF")
GATES = ("ICG",)
ROOTS = ("clk", "clk_reg")
REGISTER_SUFFIX = re.compile(r"\$_\w+$")

CLASSES = [
    ("Clock tree, buffers and gates", "clock"),
    ("Registers", "sequential"),
    ("Logic", "combinational"),
    ("Macros", "macro"),
]

UNITS = [
    (r"u_lane\[(\d+)\]", "Lane {}"),
    (r"u_recip", "Reciprocal unit"),
    (r"u_rate", "Rate unit"),
    (r"u_seq\.u_tiler\.", "Sequencer, Gram tiler"),
    (r"u_seq\.u_select\.", "Sequencer, selection controller"),
    (r"u_seq", "Sequencer, phases"),
    (r"u_commit", "Commit unit"),
    (r"u_csr", "Registers (csr)"),
    (r"u_chan_rx", "Channel input"),
    (r"u_res_tx", "Result output"),
    (r"(?:u_hmem|h_read)\[(\d+)\]", "Channel bank {}"),
    (r"(?:u_gmem|g_read)\[(\d+)\]", "Gram bank {}"),
    (r"(?:u_amem|a_read)\[(\d+)\]", "Inverse bank {}"),
    (r"spare_\d+_", "Spare cells"),
    (r"hold\d", "Hold buffers"),
    (r"(?:rebuffer|load_slew)\d", "Repair buffers"),
    (r"(?:input\d+$|output\d+$|scan_out_)", "Port buffers"),
    (r"(?:clkbuf_|clk_reg_delay)", "Clock tree"),
]
UNIT_PATTERNS = [(re.compile(pattern), label) for pattern, label in UNITS]
TOP_LEVEL = "Top level and resets"
FILL = "Fill, taps and decaps"

UNIT_ORDER = [
    "Lane", "Reciprocal unit", "Rate unit", "Sequencer", "Commit unit", "Registers (csr)", "Channel input",
    "Result output", "Channel bank", "Gram bank", "Inverse bank", TOP_LEVEL, "Spare cells", "Hold buffers", "Repair buffers",
    "Port buffers", "Clock trunk", FILL,
]


def fail(message):
    sys.exit(f"power_report: {message}")


def need(path):
    if not path.is_file():
        fail(f"{path}: missing")
    return path


def unit_of(name):
    for pattern, label in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return TOP_LEVEL


def unit_rank(unit):
    for rank, head in enumerate(UNIT_ORDER):
        if unit.startswith(head):
            return (rank, unit)
    return (len(UNIT_ORDER), unit)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def heading(title):
    return f"{title}\n{'=' * len(title)}\n"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def fold(names, limit):
    """Register names with bus bits folded into ranges, such as acc_re[15:0]."""
    buses = defaultdict(list)
    for name in names:
        name = REGISTER_SUFFIX.sub("", name)
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    parts = []
    for bus, bits in sorted(buses.items(), key=lambda item: (-len(item[1]), item[0])):
        if not bits:
            parts.append(bus)
            continue
        bits.sort()
        spans = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            spans.append(f"{previous}:{start}" if previous != start else f"{start}")
            if bit is not None:
                start = previous = bit
        parts.append(f"{bus}[{','.join(reversed(spans))}]")
    text = ", ".join(parts[:limit])
    if len(parts) > limit:
        text += f" and {len(parts) - limit} more"
    return text


# ----------------------------------------------------------------------------
# Sign-off results
# ----------------------------------------------------------------------------

def read_figures(folder):
    path = need(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: cannot read the figures ({error})")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in names + [key + "_power_mw" for _, key in CLASSES] if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    power = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    return power


def read_groups(folder):
    path = need(folder / "power" / "clocks.log")
    groups = defaultdict(set)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: cannot parse '{line}'")
            groups[fields[1]].add(fields[2])
    if not groups["clock"] or not groups["sequential"]:
        fail(f"{path}: no clock or sequential group")
    return groups


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    pins = {}
    with path.open() as script:
        for number, line in enumerate(script, 1):
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                # The table ends where the loop that applies it begins.
                if line.startswith("foreach ") and pins:
                    break
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                pins[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    return pins


def read_macro_figures(config):
    """Milliwatts that sign-off adds to each macro of a cell, from the configuration and its includes."""
    added = {}
    queue = [config]
    while queue:
        path = need(queue.pop(0))
        try:
            data = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        added.update(data.get("power", {}).get("macro_mw", {}))
        queue += [Path(include) for include in data.get("include", [])]
    return added


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", re.S)


def read_netlist(path):
    text = need(path).read_text()
    start = text.find("module ")
    end = text.find("endmodule")
    if start < 0 or end < 0 or text.count("endmodule") != 1:
        fail(f"{path}: not one flat module")
    header_end = text.index(";", start)
    line = text[:header_end].count("\n") + 1
    cells = {}
    nets = defaultdict(list)
    for statement in text[header_end + 1:end].split(";"):
        number = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}:{number}: cannot parse '{statement[:80]}'")
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = {}
        for pin in CONNECTION.finditer(pins):
            net = pin.group(2).lstrip("\\")
            connections[pin.group(1)] = net
            if net and not net.startswith("{"):
                nets[net].append((name, pin.group(1)))
        if pins.strip() and not connections:
            fail(f"{path}:{number}: cannot parse the pins of {name}")
        cells[name] = (cell, connections)
    return cells, nets


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

class ClockCell:
    def __init__(self, name, kind, root, parent):
        self.name = name
        self.kind = kind
        self.root = root
        self.parent = parent
        self.sinks = []
        self.registers = []
        self.below = []


def trace_clocks(cells, nets):
    """Buffers and gates from each root, and the gate and path above every register and macro."""
    clock_cells = {}
    sinks = {}

    def walk(net, root, gate, path):
        for name, pin in nets.get(net, []):
            cell, connections = cells[name]
            if cell.startswith(BUFFERS) and pin == "A":
                follow, kind = "Y", "buffer"
            elif cell.startswith(GATES) and pin == "CLK":
                follow, kind = "GCLK", "gate"
            elif cell.startswith(BUFFERS) and pin == "Y" or cell.startswith(GATES) and pin == "GCLK":
                continue
            elif cell.startswith(FLOPS) and pin == "CLK" or not STD_CELL.search(cell) and pin == "clk":
                sinks[name] = (root, gate, path)
                continue
            else:
                fail(f"clock net {net} reaches pin {pin} of {name} ({cell}), which the trace does not follow")
            if name in clock_cells:
                fail(f"clock cell {name} is reached twice")
            if follow not in connections:
                fail(f"{name} ({cell}) has no pin {follow}")
            clock_cells[name] = ClockCell(name, kind, root, gate)
            walk(connections[follow], root, name if kind == "gate" else gate, path + [name])

    for root in ROOTS:
        if root not in nets:
            fail(f"no clock net {root} in the netlist")
        walk(root, root, None, [])

    for name, (root, gate, path) in sinks.items():
        for above in path:
            clock_cells[above].sinks.append(name)
        if gate and cells[name][0].startswith(FLOPS):
            clock_cells[gate].registers.append(name)
    for name, cell in clock_cells.items():
        if cell.kind == "buffer" and cell.parent:
            clock_cells[cell.parent].below.append(name)
    return clock_cells, sinks


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def channel_reads(users, lanes):
    """Channel bank reads of the Gram upper pass by bank, a word of two antennas a read."""
    words = 32
    reads = [0] * 4
    for row in range(users):
        columns = list(range(2 * (row // 2), users))
        while columns:
            size = 4 if lanes == 5 and columns[0] % 4 == row % 4 else lanes
            chunk, columns = columns[:size], columns[size:]
            reads[row % 4] += words
            for column in chunk:
                reads[column % 4] += words
    return reads


def gram_reads(users, selected):
    """Gram reads of a decision for both banks: each candidate's g and G[k][k], and the winner's g again."""
    prefetch = sum((users - size) * (size + 1) for size in range(selected))
    recompute = sum(size for size in range(1, selected))
    return prefetch, recompute


def inverse_reads(users, selected, lanes):
    """Inverse reads of a decision by bank, each word once a pass: every group, the recompute and the commit."""
    reads = [0, 0]
    for size in range(selected):
        words = size * math.ceil(size / 2)
        reads[size % 2] += math.ceil((users - size) / lanes) * words + 2 * words
    return reads


def gram_writes(users):
    return sum(users // 2 - row // 2 for row in range(users))


def inverse_writes(selected):
    writes = [0, 0]
    for size in range(1, selected + 1):
        writes[size % 2] += size * math.ceil(size / 2)
    return writes


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

class Workload:
    def __init__(self, args):
        self.figures = read_figures(args.signoff)
        self.power = read_instances(args.signoff)
        self.groups = read_groups(args.signoff)
        self.activity = read_activity(args.signoff)
        self.cells, self.nets = read_netlist(args.netlist)

        missing = [name for name in self.cells if name not in self.power]
        if missing:
            fail(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")
        for root in ROOTS:
            if root not in self.activity:
                fail(f"no activity for the clock {root}")
        self.cycles = {root: self.activity[root][0] / 2 for root in ROOTS}
        self.seconds = self.figures["workload_ns"] * 1e-9
        self.reported = self.figures["power_mw"] * 1e-3

        # Macros, with the figure that sign-off adds to each
        self.macros = {name for name in self.cells if not STD_CELL.search(self.cells[name][0])}
        self.added = {}
        per_cell = read_macro_figures(args.config)
        for name in self.macros:
            cell = self.cells[name][0]
            if cell not in per_cell:
                fail(f"no macro_mw for {cell} in {args.config} or its includes")
            self.added[name] = per_cell[cell] * 1e-3

        # Clock network
        self.clock_cells, sinks = trace_clocks(self.cells, self.nets)
        self.registers = {name: sink for name, sink in sinks.items() if name not in self.macros}
        flops = {name for name, (cell, _) in self.cells.items() if cell.startswith(FLOPS)}
        if flops - set(self.registers):
            fail(f"{len(flops - set(self.registers))} registers have no clock from {' or '.join(ROOTS)}, "
                 f"such as {sorted(flops - set(self.registers))[0]}")
        if self.macros - set(sinks):
            fail(f"macro {sorted(self.macros - set(sinks))[0]} has no clock from {' or '.join(ROOTS)}")
        unreached = self.groups["clock"] - set(self.clock_cells)
        if unreached:
            fail(f"sign-off counts {len(unreached)} clock cells that the trace does not reach, "
                 f"such as {sorted(unreached)[0]}")
        self.branches = {name: self.branch_of(name) for name in self.clock_cells}
        self.hold_energy = self.register_hold_energy()

    def total(self, name):
        return self.power[name][4]

    def toggles(self, pin):
        if pin not in self.activity:
            fail(f"no activity for the pin {pin}")
        return self.activity[pin][0]

    def class_of(self, name):
        if name in self.macros:
            return "macro"
        if name in self.groups["clock"]:
            return "clock"
        if name in self.groups["sequential"]:
            return "sequential"
        return "combinational"

    def unit(self, name):
        if name not in self.cells:
            return FILL
        if name in self.clock_cells:
            return self.branches[name]
        unit = unit_of(name)
        if unit == "Clock tree":
            fail(f"clock tree cell {name} is not on the clock network")
        return unit

    def branch_of(self, name):
        cell = self.clock_cells[name]
        if cell.kind == "gate":
            return unit_of(name)
        units = {unit_of(sink) for sink in cell.sinks}
        return units.pop() if len(units) == 1 else f"Clock trunk, {cell.root}"

    def new_values(self, name):
        """Output toggles of a register a cycle of its own clock."""
        pin = f"{name}.QN" if f"{name}.QN" in self.activity else f"{name}.Q"
        return self.toggles(pin) / self.cycles[self.registers[name][0]]

    def register_hold_energy(self):
        """Internal energy a clock cycle of a register whose output never moved, the median of all such."""
        energies = []
        for name, (root, gate, path) in self.registers.items():
            clock = self.toggles(f"{name}.CLK") / 2
            if self.new_values(name) == 0.0 and clock > 0.1 * self.cycles[root]:
                energies.append(self.power[name][1] / clock)
        if not energies:
            fail("no register held its value with its clock running, so a register's clock energy is unknown")
        energies.sort()
        return energies[len(energies) // 2]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def class_section(work):
    figures = work.figures
    by_class = defaultdict(float)
    for name in work.power:
        by_class[work.class_of(name)] += work.total(name)
    liberty = by_class["macro"]
    added = sum(work.added.values())
    by_class["macro"] += added
    for _, key in CLASSES:
        if abs(by_class[key] * 1e3 - figures[key + "_power_mw"]) > 0.005 * figures["power_mw"]:
            fail(f"the instances give {by_class[key] * 1e3:.3f} mW of {key} power against sign-off's "
                 f"{figures[key + '_power_mw']:.3f} mW")

    rows = [[label, f"{figures[key + '_power_mw']:.3f}", milliwatts(by_class[key]),
             percent(figures[key + "_power_mw"], figures["power_mw"])] for label, key in CLASSES]
    rows.append(["Macros, Liberty views", "", milliwatts(liberty), percent(liberty, work.reported)])
    rows.append(["Macros, added by the configuration", "", milliwatts(added), percent(added, work.reported)])
    rows.append(["Total", f"{figures['power_mw']:.3f}", milliwatts(sum(by_class.values())), "100.0%"])
    cell_total = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    cycles = work.cycles["clk"] * work.seconds
    return (heading("Power by Class") + "\n"
            f"The workload runs {figures['workload_ns']:,.0f} ns, {cycles:,.0f} clk cycles. Sign-off's internal "
            f"({figures['internal_power_mw']:.3f} mW), switching ({figures['switching_power_mw']:.3f} mW) and "
            f"leakage power ({figures['leakage_power_mw']:.3f} mW) add up to {cell_total:.3f} mW, without the "
            f"figure that the configuration adds to each macro.\n\n"
            + list_table("Power by class, mW", ["Class", "Sign-off", "Sum of instances", "Share"], rows))


def unit_section(work):
    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name in work.power:
        unit = work.unit(name)
        units[unit][work.class_of(name)] += work.total(name) + work.added.get(name, 0.0)
        counts[unit] += 1
    keys = [key for _, key in CLASSES]
    rows = []
    for unit in sorted(units, key=unit_rank):
        power = sum(units[unit].values())
        rows.append([unit, f"{counts[unit]:,}"] + [milliwatts(units[unit][key]) for key in keys]
                    + [milliwatts(power), percent(power, work.reported)])
    power = sum(sum(parts.values()) for parts in units.values())
    rows.append(["Total", f"{sum(counts.values()):,}"]
                + [milliwatts(sum(parts[key] for parts in units.values())) for key in keys]
                + [milliwatts(power), percent(power, work.reported)])
    return (heading("Power by Unit") + "\n"
            "A clock buffer counts in the unit whose registers and macros it alone serves, a gate in its own "
            "unit. Buffers that serve several units form the trunk of their clock.\n\n"
            + list_table("Power by unit, mW",
                         ["Unit", "Cells", "Clock branch", "Registers", "Logic", "Macros", "Total", "Share"], rows))


def branch_table(work):
    branches = defaultdict(lambda: [0, 0, 0.0, 0.0, 0])
    for name, cell in work.clock_cells.items():
        row = branches[work.branches[name]]
        if cell.kind == "gate":
            row[1] += 1
            row[3] += work.total(name)
        else:
            row[0] += 1
            row[2] += work.total(name)
    for name in work.registers:
        branches[unit_of(name)][4] += 1
    rows = []
    for branch in sorted(branches, key=unit_rank):
        buffers, gates, buffer_power, gate_power, clocked = branches[branch]
        rows.append([branch, f"{buffers:,}", f"{gates:,}", milliwatts(buffer_power), milliwatts(gate_power),
                     milliwatts(buffer_power + gate_power), f"{clocked:,}"])
    sums = [sum(row[index] for row in branches.values()) for index in range(5)]
    rows.append(["Total", f"{sums[0]:,}", f"{sums[1]:,}", milliwatts(sums[2]), milliwatts(sums[3]),
                 milliwatts(sums[2] + sums[3]), f"{sums[4]:,}"])
    return list_table("Clock tree by branch, mW",
                      ["Branch", "Buffers", "Gates", "Buffer power", "Gate power", "Total", "Registers"], rows)


def gate_table(work, listed):
    gates = []
    for name, cell in work.clock_cells.items():
        if cell.kind != "gate":
            continue
        cycles = work.cycles[cell.root]
        open_fraction = work.toggles(f"{name}.GCLK") / 2 / cycles
        own = work.total(name) + sum(work.total(buffer) for buffer in cell.below)
        behind = cell.registers
        rate = sum(work.new_values(register) for register in behind) / len(behind) if behind else 0.0
        registers = sum(work.total(register) for register in behind)
        idle = len(behind) * work.hold_energy * cycles * max(open_fraction - rate, 0.0)
        nested = sum(1 for other in work.clock_cells.values() if other.kind == "gate" and other.parent == name)
        gates.append(dict(name=name, above=cell.parent or cell.root, open=open_fraction, count=len(behind),
                          nested=nested, rate=rate, own=own, registers=registers, idle=idle, behind=behind))
    gates.sort(key=lambda gate: -gate["own"])
    shown = gates if listed == 0 else gates[:listed]

    def summary(label, group):
        count = sum(gate["count"] for gate in group)
        return [label, "", f"{sum(g['open'] * g['count'] for g in group) / count:.3f}", f"{count:,}",
                f"{sum(g['rate'] * g['count'] for g in group) / count:.3f}",
                milliwatts(sum(g["own"] for g in group)), milliwatts(sum(g["registers"] for g in group)),
                milliwatts(sum(g["idle"] for g in group)), ""]

    rows = []
    for gate in shown:
        registers = f"{gate['count']}" + (f" and {gate['nested']} gates" if gate["nested"] else "")
        rows.append([gate["name"], gate["above"], f"{gate['open']:.3f}", registers, f"{gate['rate']:.3f}",
                     milliwatts(gate["own"]), milliwatts(gate["registers"]), milliwatts(gate["idle"]),
                     fold(gate["behind"], 3)])
    if len(shown) < len(gates):
        rows.append(summary(f"Other {len(gates) - len(shown)} gates", gates[len(shown):]))
    rows.append(summary(f"All {len(gates)} gates", gates))
    return (f"The open fraction is the gate's clock edges over those of its root clock. A gate's registers are "
            f"those right behind it, and its buffers reach down to them or to the next gate. New values are the "
            f"registers' output toggles a cycle of the root clock, on average, and the rows that sum up several "
            f"gates weigh open fraction and new values by registers. Idle clocking is the registers' clock "
            f"energy on open cycles without a new value, at {work.hold_energy * 1e15:.2f} fJ a cycle, the median "
            f"of the registers that held their value throughout the workload.\n\n"
            + list_table("Clock gates by the power of the gate and its buffers, mW",
                         ["Gate", "Above", "Open", "Registers", "New values", "Gate and buffers",
                          "Registers' power", "Idle clocking", "Registers behind"], rows))


def ungated_table(work):
    ungated = defaultdict(list)
    for name, (root, gate, path) in work.registers.items():
        if gate is None:
            ungated[unit_of(name)].append(name)
    own_buffers = defaultdict(float)
    for name, cell in work.clock_cells.items():
        if cell.kind == "buffer" and cell.parent is None and cell.sinks \
                and all(work.registers.get(sink, (None, "macro"))[1] is None for sink in cell.sinks):
            units = {unit_of(sink) for sink in cell.sinks}
            if len(units) == 1:
                own_buffers[units.pop()] += work.total(name)

    def row(label, root, names, buffers):
        rate = sum(work.new_values(name) for name in names) / len(names)
        idle = sum(work.hold_energy * work.cycles[work.registers[name][0]] * (1.0 - work.new_values(name))
                   for name in names)
        return [label, root, f"{len(names):,}", f"{rate:.3f}", milliwatts(sum(work.total(n) for n in names)),
                milliwatts(buffers), milliwatts(idle)]

    rows = [row(unit, work.registers[ungated[unit][0]][0], ungated[unit], own_buffers[unit])
            for unit in sorted(ungated, key=unit_rank)]
    rows.append(row("Total", "", [name for names in ungated.values() for name in names],
                    sum(own_buffers.values())))
    return ("Registers behind no gate take every edge of their clock. A unit's own buffers are the clock buffers "
            "that serve only such registers of that unit.\n\n"
            + list_table("Registers behind no gate, mW",
                         ["Unit", "Clock", "Registers", "New values", "Registers' power", "Own buffers",
                          "Idle clocking"], rows))


def clock_section(work, listed):
    return (heading("Clock Tree") + "\n" + branch_table(work) + "\n" + gate_table(work, listed) + "\n"
            + ungated_table(work))


def macro_section(work, users, selected):
    decisions = round(work.toggles("chan_tlast") * work.seconds / 2)
    if decisions < 1:
        fail("the workload holds no decision, chan_tlast never toggles")
    lanes = len({name.split("]")[0] for name in work.cells if name.startswith("u_lane[")})
    cycles = work.cycles["clk"] * work.seconds / decisions

    schedule = {}
    for bank, reads in enumerate(channel_reads(users, lanes)):
        schedule[f"u_hmem[{bank}]"] = reads
    for bank, reads in enumerate(inverse_reads(users, selected, lanes)):
        schedule[f"u_amem[{bank}]"] = reads
    prefetch, recompute = gram_reads(users, selected)

    def accesses(name):
        enable = work.activity.get(f"{name}.ce_in")
        write = work.activity.get(f"{name}.we_in")
        if enable is None or write is None:
            fail(f"no activity for the ce_in and we_in pins of {name}")
        # Every write also asserts the chip enable.
        return (enable[1] - write[1]) * cycles, write[1] * cycles

    rows = []
    gram = [0.0, 0.0]
    for name in sorted(work.macros, key=lambda name: unit_rank(unit_of(name))):
        bank = name.split(".")[0]
        reads, writes = accesses(name)
        gates = [gate for gate, cell in work.clock_cells.items() if cell.kind == "gate" and gate.startswith(bank + ".")]
        gate_power = sum(work.total(gate) + sum(work.total(b) for b in work.clock_cells[gate].below)
                         for gate in gates)
        output = sum(work.total(register) for register in work.registers if register.startswith(bank + ".q["))
        if bank in schedule:
            needed, beyond = f"{schedule[bank]:,}", f"{round(reads) - schedule[bank]:,}"
        else:
            needed, beyond = "with the pair", ""
            gram = [gram[0] + reads, gram[1] + writes]
        rows.append([f"{unit_of(name)} ({work.cells[name][0]})", f"{reads:,.0f}", f"{writes:,.0f}", needed, beyond,
                     milliwatts(work.total(name)), milliwatts(work.added[name]), milliwatts(gate_power),
                     milliwatts(output)])
        if bank == "u_gmem[1]":
            rows.append(["Gram banks, pair", f"{gram[0]:,.0f}", f"{gram[1]:,.0f}", f"{prefetch + recompute:,}",
                         f"{round(gram[0]) - prefetch - recompute:,}", "", "", "", ""])
    return (heading("Macro Accesses") + "\n"
            f"The workload holds {decisions} decisions of {users} candidates with {selected} users selected, at "
            f"{lanes} lanes, in {cycles * decisions:,.0f} clk cycles. Reads and writes are the cycles of a "
            f"decision with the chip enable asserted, without and with the write enable. The schedule's reads fetch "
            f"each word "
            f"once a pass: the rows and columns of the Gram upper pass, each candidate's g and G[k][k] and the "
            f"winner's g again for the recompute ({prefetch:,} and {recompute:,} reads), and each word of the "
            f"inverse once for every group, once for the recompute and once for the commit. The Gram banks' "
            f"share depends on the users selected, so the schedule gives the pair. The gates are the macro's "
            f"own and its output register's, with the buffers below them.\n\n"
            + list_table("Macro accesses a decision and power, mW",
                         ["Bank", "Reads", "Writes", "Schedule's reads", "Reads beyond", "Macro, Liberty",
                          "Macro, added", "Gates and buffers", "Output register"], rows))


def repair_section(work):
    def ends(name, seen):
        """Pins that a repair buffer finally drives, through other repair buffers."""
        pins = set()
        for load, pin in work.nets.get(work.cells[name][1].get("Y", ""), []):
            if pin == "Y" or load in seen:
                continue
            if unit_of(load) in ("Hold buffers", "Repair buffers") and work.cells[load][0].startswith(BUFFERS):
                pins |= ends(load, seen | {load})
            else:
                pins.add(pin)
        return pins

    groups = defaultdict(lambda: [0, 0.0])
    for name, (cell, _) in work.cells.items():
        unit = unit_of(name)
        if unit == "Hold buffers" or cell.startswith("HB"):
            pins = ends(name, {name})
            target = "scan inputs" if pins == {"SI"} else "data inputs" if "SI" not in pins else "scan and data inputs"
            group = f"Hold buffers to {target}"
        elif unit in ("Repair buffers", "Port buffers"):
            group = f"{unit}, {re.match(r'[a-z_]+', name).group(0).rstrip('_')}"
        else:
            continue
        groups[group][0] += 1
        groups[group][1] += work.total(name)
    delay_cells = [name for name, (cell, _) in work.cells.items() if cell.startswith("HB")]
    holds = [value for group, value in groups.items() if group.startswith("Hold")]
    groups["Hold buffers, all"] = [sum(v[0] for v in holds), sum(v[1] for v in holds)]
    groups["Hold buffers, delay cells among them"] = [len(delay_cells), sum(work.total(n) for n in delay_cells)]
    rows = [[group, f"{count:,}", milliwatts(watts), percent(watts, work.reported)]
            for group, (count, watts) in sorted(groups.items())]
    return (heading("Hold and Repair Buffers") + "\n"
            "Hold buffers are the cells that repair added for hold, and delay cells, by the pins that their chain "
            "ends on. Scan inputs (SI) move with the data of the register before them in the chain.\n\n"
            + list_table("Buffers added by repair, mW", ["Group", "Cells", "Power", "Share"], rows))


def spare_section(work):
    spares = [name for name in work.power if unit_of(name) == "Spare cells"]
    if not spares:
        fail("the final netlist holds no spare cell")
    leakage = sum(work.power[name][3] for name in spares)
    clock_cells = [name for name in spares if work.class_of(name) == "clock"]
    flops = [name for name in spares if work.class_of(name) == "sequential"]
    clock = sum(work.total(name) for name in clock_cells) + sum(work.power[name][1] for name in flops)
    total = sum(work.total(name) for name in spares)
    rows = [
        ["Leakage of every spare", f"{len(spares):,}", f"{leakage * 1e6:.2f}", percent(leakage, work.reported)],
        ["Clock buffers, and the flops' internal power", f"{len(clock_cells) + len(flops):,}", f"{clock * 1e6:.1f}",
         percent(clock, work.reported)],
        ["All spare cells", f"{len(spares):,}", f"{total * 1e6:.1f}", percent(total, work.reported)],
    ]
    return (heading("Spare Cells") + "\n"
            "The spares' inputs are tied, so their power is leakage, and the clock that their buffers and flops "
            "take on every edge.\n\n"
            + list_table("Power of the spare cells, µW", ["Part", "Cells", "Power", "Share"], rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist")
    parser.add_argument("--config", required=True, type=Path,
                        help="sign-off configuration, for the figure added to each macro")
    parser.add_argument("--users", type=int, default=32, help="candidates of each workload decision")
    parser.add_argument("--selected", type=int, default=16, help="users selected in each decision")
    parser.add_argument("--gates", type=int, default=20, help="gates listed one by one, 0 for all")
    args = parser.parse_args()

    work = Workload(args)
    sections = [class_section(work), unit_section(work), clock_section(work, args.gates),
                macro_section(work, args.users, args.selected), repair_section(work), spare_section(work)]
    print("\n".join(sections), end="")


if __name__ == "__main__":
    main()
