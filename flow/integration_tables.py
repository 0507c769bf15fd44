# ============================================================================
# integration_tables.py    Figure tables of the integration notes
# ============================================================================

import argparse
import json
import re
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import handoff_check  # noqa: E402

CELL = "ilish_mus"
REFERENCE_LEF = ROOT / "lef" / "ilish_mus_release_1.3.lef"
EDGES = ["West", "East", "South", "North", "Over the die"]
INTERFACES = [
    ("Channel stream", r"chan_"),
    ("Result stream", r"res_"),
    ("AXI4-Lite", r"csr_"),
    ("Scan chains", r"scan_(in|out)\["),
    ("Scan enable", r"scan_en$"),
    ("Resets", r"rst_"),
]


# Access power that the specification adds to each macro, and the macros
STATED_MACRO_MW = {"fakeram_256x64": 2.0, "fakeram7_128x64": 1.2}
MACROS = {"fakeram_256x64": 6, "fakeram7_128x64": 2}

# Sign-off adds the stated access power at any clock. The figures hold for
# clk at 1017.2 ps, so they are scaled by the access rate at the run's clock.
STATED_PERIOD_PS = 1017.2


def macro_power(period_ps):
    """Each macro's access power at a clk period, and the sum over the block's macros, in mW."""
    each = {master: power * STATED_PERIOD_PS / period_ps for master, power in STATED_MACRO_MW.items()}
    return each, sum(each[master] * count for master, count in MACROS.items())


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def ranges(names):
    """Pin names with bus bits folded into ranges, such as chan_tdata[63:0]."""
    buses = {}
    singles = []
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    folded = []
    for bus, indices in buses.items():
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            folded.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if index is not None:
                start = previous = index
    return sorted(folded + singles)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def pin_table(lef, run):
    width, height = lef["size"]
    groups = {}
    for pin, data in lef["pins"].items():
        for layer, (x_low, y_low, x_high, y_high) in data["rects"]:
            if x_low <= handoff_check.MATCH_UM:
                edge, position = "West", (y_low + y_high) / 2
            elif x_high >= width - handoff_check.MATCH_UM:
                edge, position = "East", (y_low + y_high) / 2
            elif y_low <= handoff_check.MATCH_UM:
                edge, position = "South", (x_low + x_high) / 2
            elif y_high >= height - handoff_check.MATCH_UM:
                edge, position = "North", (x_low + x_high) / 2
            else:
                edge, position = "Over the die", (x_low + x_high) / 2
            base = re.sub(r"\[\d+\]$", "", pin)
            groups.setdefault((edge, layer, base), []).append((position, pin))
    rows = []
    for (edge, layer, base), placed in sorted(groups.items(), key=lambda item: (
            EDGES.index(item[0][0]), item[0][1], -max(p for p, _ in item[1]) if item[0][0] in ("West", "East")
            else min(p for p, _ in item[1]))):
        positions = [position for position, _ in placed]
        names = ranges(sorted({pin for _, pin in placed}))
        axis = "y" if edge in ("West", "East") else "x"
        span = f"{min(positions):.3f}" if len(positions) == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
        rows.append([edge, layer, ", ".join(names), str(len(placed)), f"{axis} = {span}"])
    return list_table(f"Pins by edge and layer, run {run}", ["Edge", "Layer", "Pins", "Shapes", "Centres (µm)"],
                      rows, [10, 6, 34, 8, 22])


def band_table(lef, design, check_log, run):
    width, _ = lef["size"]
    usable, reserved = one(r"^ABSTRACT reserved M7 tracks usable beside the obstruction: (\d+) of (\d+),", check_log,
                           "the hand-off check's log")
    die, spans, _, tracks, _ = handoff_check.read_def(design)
    bands = [(low, high) for low, high in handoff_check.reserved_bands(die, spans)
             if any(low <= track <= high for track in tracks)]
    inner = [high - low for low, high in bands if low > die[0] and high < die[2]]
    pitch = (bands[-1][0] - bands[1][0]) / (len(bands) - 2) if len(bands) > 2 else float("nan")

    # The abstract opens each band and the half space between a wire and its
    # track's edge on either side.
    blocked = sorted(lef["blocked"].get("M7", []))
    open_width = 0.0
    edge = 0.0
    for x_low, _, x_high, _ in blocked:
        if x_low - edge > handoff_check.MATCH_UM:
            open_width += x_low - edge
        edge = max(edge, x_high)
    open_width += max(width - edge, 0.0)
    rows = [
        ["Reserved bands", str(len(bands))],
        ["Reserved tracks", f"{len(tracks):,}"],
        ["Band width, inside the die", f"{min(inner):.3f} µm" + ("" if max(inner) - min(inner) < 0.001
                                                                  else f" to {max(inner):.3f} µm")],
        ["Band pitch", f"{pitch:.3f} µm"],
        ["First band", f"x = {bands[0][0]:.3f} to {bands[0][1]:.3f} µm"],
        ["Open M7 width of the abstract", f"{open_width:.3f} µm of {width:.3f} µm ({open_width / width:.1%})"],
        ["Reserved tracks usable beside the obstruction", f"{int(usable):,} of {int(reserved):,}"],
    ]
    return list_table(f"Reserved M7 bands, run {run}", ["Figure", "Value"], rows)


def supply_table(lef, reference, run):
    rows = []
    for net in ("VDD", "VSS"):
        rects = [rect for layer, rect in lef["pins"][net]["rects"] if layer == "M7"]
        centres = sorted((x_low + x_high) / 2 for x_low, _, x_high, _ in rects)
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else float("nan")
        same = sorted(lef["pins"][net]["rects"]) == sorted(reference["pins"][net]["rects"])
        rows.append([net, "M7", str(len(rects)), f"{rects[0][2] - rects[0][0]:.3f} µm",
                     f"{centres[0]:.3f} µm", f"{pitch:.3f} µm",
                     f"{min(r[1] for r in rects):.3f} to {max(r[3] for r in rects):.3f} µm",
                     "equal" if same else "different"])
    return list_table(f"Supply pins, run {run}", ["Net", "Layer", "Straps", "Width", "First centre",
                                                   "Pitch", "Extent in y", "Against release 1.3"], rows)


def clock_table(reports, signoff, run):
    rows = []
    for corner, path in sorted(reports.items(), key=lambda item: ["ss", "tt", "ff"].index(item[0])):
        for line in open(path):
            words = line.split()
            if len(words) >= 7 and words[0] in ("clk", "clk_reg") and words[1] in ("registers", "srams"):
                clock, sinks, count, early, mean, late, spread = words[:7]
                rows.append([clock, corner.upper(), sinks, f"{int(count):,}", early, mean, late, spread])
    skew = signoff["figures"].get("clock_skew_ns")
    caption = f"Clock insertion delay in ps, derates included, run {run}"
    lines = list_table(caption, ["Clock", "Corner", "Sinks", "Count", "Earliest", "Mean", "Latest", "Spread"], rows)
    if skew is not None:
        lines += ["", f"Sign-off reads {skew * 1000:.0f} ps of clock skew between registers in run {run}."]
    return lines


def port_table(models, load, run):
    rows = []
    for name, pattern in INTERFACES:
        figures = {}
        for corner in ("ss", "ff"):
            model = models[corner]
            capacitance = {pin: float(data["attrs"].get("capacitance", 0)) for pin, (data, _) in model["pins"].items()}
            for (port, clock, check, edge), value in handoff_check.arcs(model).items():
                if not re.match(pattern, port) or check.endswith("clock_tree_path"):
                    continue
                if check.startswith("clock_to_output"):
                    delay = handoff_check.lookup(value, {
                        "input_net_transition": 0.0, "total_output_net_capacitance": capacitance[port] + load})
                else:
                    delay = handoff_check.lookup(value, {"related_pin_transition": 0.0,
                                                         "constrained_pin_transition": 0.0})
                key = (corner, check)
                pick = min if check == "clock_to_output_early" else max
                figures[key] = pick(figures.get(key, delay), delay)
                figures.setdefault("clocks", set()).add(clock)

        def cell(corner, check):
            return f"{figures[(corner, check)]:.0f}" if (corner, check) in figures else "no arc"

        rows.append([name, ", ".join(sorted(figures.get("clocks", []))),
                     cell("ss", "setup"), cell("ff", "hold"),
                     cell("ss", "clock_to_output_late"), cell("ff", "clock_to_output_early")])
    return list_table(f"Port timing of the models in ps, run {run}",
                      ["Interface", "Clock", "Setup at SS, worst", "Hold at FF, worst",
                       "Clock-to-output at SS, latest", "Clock-to-output at FF, earliest"], rows)


def power_table(models, signoff, run):
    figures = signoff["figures"]
    checks = signoff.get("checks", {})
    drops = {item["name"].split("/")[1]: item["text"] for item in checks.get("ir", {}).get("items", [])
             if item["name"].startswith("drop/")}
    stated = sum(STATED_MACRO_MW[master] * count for master, count in MACROS.items())
    period = figures["period_clk_ns"] * 1000
    _, scaled = macro_power(period)
    rows = [["Power on the workload at TT", f"{figures['power_mw']:.2f} mW"],
            ["Clock tree, buffers and gates, within it", f"{figures['clock_power_mw']:.2f} mW"],
            ["Registers within it", f"{figures['sequential_power_mw']:.2f} mW"],
            ["Logic within it", f"{figures['combinational_power_mw']:.2f} mW"],
            ["Macros, Liberty views, within it", f"{figures['macro_power_mw'] - stated:.2f} mW"],
            ["Macros, stated access power, within it", f"{stated:.2f} mW"],
            ["Leakage at TT, sign-off, within the classes above", f"{figures['leakage_power_mw']:.2f} mW"],
            [f"Macros, access power scaled to clk at {period:.1f} ps, estimate", f"{scaled:.2f} mW"],
            ["Power on the workload with that access power, estimate",
             f"{figures['power_mw'] - stated + scaled:.2f} mW"]]
    for corner in ("ss", "tt", "ff"):
        leakage = float(models[corner]["cell"]["attrs"]["cell_leakage_power"]) * 1e-9
        rows.append([f"Leakage in the {corner.upper()} model", f"{leakage:.2f} mW"])
    for net in ("VDD", "VSS"):
        if net in drops:
            percent, limit, rest = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+ mV)", drops[net]).groups()
            rows.append([f"Static drop on {net}", f"{float(percent):.2f}% ({rest}) of the block's {float(limit):g}%"])
    return list_table(f"Power and static drop, run {run}", ["Figure", "Value"], rows)


def cell_table(netlist, run):
    counts = {"R": 0, "L": 0, "SL": 0}
    for flavour in re.findall(r"^\s*\w+_ASAP7_75t_(R|L|SL)\s", open(netlist).read(), re.M):
        counts[flavour] += 1
    total = sum(counts.values())
    rows = [[label, f"{counts[key]:,}", f"{counts[key] / total:.1%}"]
            for key, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))]
    rows.append(["All standard cells", f"{total:,}", "100%"])
    return list_table(f"Threshold voltage mix, run {run}", ["Flavour", "Cells", "Share"], rows)


def scan_table(path, run):
    text = open(path).read()
    rows = [[chain, scan_in, scan_out, clock, f"{int(length):,}", "inverted" if inverting == "1" else "true"]
            for chain, scan_in, scan_out, clock, _, length, inverting in re.findall(
                r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(rise|fall)\s+(\d+)\s+([01])$", text, re.M)]
    return list_table(f"Scan chains, run {run}", ["Chain", "Scan in", "Scan out", "Clock", "Length",
                                                   "Bit at scan out"], rows)


def worst_slacks(figures):
    """The worst setup and hold slack over both modes and every corner, in ns, with the mode and corner."""
    worst = {}
    for check in ("setup", "hold"):
        slacks = {key: value for key, value in figures.items()
                  if re.fullmatch(rf"{check}_slack_(func|shift)_(SS|TT|FF)_ns", key)}
        if slacks:
            key = min(slacks, key=slacks.get)
            _, _, mode, corner, _ = key.split("_")
            worst[check] = (slacks[key], "functional" if mode == "func" else mode, corner)
    return worst


def signoff_table(signoff, slower, run):
    figures = signoff["figures"]
    period = figures["period_clk_ns"] * 1000
    slower_period = slower["figures"]["period_clk_ns"] * 1000
    if abs(slower_period - period) < 0.05:
        raise SystemExit(f"integration_tables: make signoff-983 timed clk at {slower_period:.1f} ps, the period "
                         f"of the sign-off itself")
    rows = [["Period of clk", f"{period:.1f} ps"]]
    for check, (slack, mode, corner) in worst_slacks(figures).items():
        rows.append([f"Worst {check} slack, {mode} mode at {corner}", f"{slack * 1000:+.1f} ps"])
    for check, (slack, mode, corner) in worst_slacks(slower["figures"]).items():
        rows.append([f"Worst {check} slack with clk at {slower_period:.1f} ps, {mode} mode at {corner}",
                     f"{slack * 1000:+.1f} ps"])
    frozen = signoff.get("checks", {}).get("frozen", {})
    for item in frozen.get("items", []):
        rows.append([f"Frozen check, {item['name'].replace('_', ' ')}", item["text"]])
    for key, label in (("cells_added", "Cells added"), ("cells_removed", "Cells removed"),
                       ("cells_moved", "Cells moved"), ("cells_resized", "Cells resized"),
                       ("nets_rerouted", "Nets rerouted")):
        if key in figures:
            rows.append([f"{label}, against the frozen layout", f"{int(figures[key]):,}"])
    return list_table(f"Sign-off figures, run {run}", ["Figure", "Value"], rows)


HANDOFF_TIMING = re.compile(r"^TIMING (ss|ff) (setup|hold|clock-to-output late|clock-to-output early|"
                            r"min clock tree path|max clock tree path)\s+(?:pessimism|model less layout)\s+"
                            r"([-+][\d.]+) ps \(([^)]*)\) to\s+([-+][\d.]+) ps \(([^)]*)\)$", re.M)


def handoff_timing(path):
    """The hand-off check's differences of the models from the layout, by corner and arc, low end and high end."""
    found = {}
    for corner, arc, low, low_arc, high, high_arc in HANDOFF_TIMING.findall(open(path).read()):
        found[(corner, arc)] = ((float(low), low_arc), (float(high), high_arc))
    if not found:
        raise SystemExit(f"integration_tables: {path} holds no TIMING lines of the port comparison")
    return found


def model_timing_table(found, run):
    def end(value, arc):
        text = "0.00" if abs(value) < 0.005 else f"{value:+.2f}"
        return f"{text} ({arc})" if arc else text

    def cell(corner, arcs):
        ends = [found[(corner, arc)] for arc in arcs if (corner, arc) in found]
        if not ends:
            return "not compared"
        low = min((low for low, _ in ends), key=lambda item: item[0])
        high = max((high for _, high in ends), key=lambda item: item[0])
        return f"{end(*low)} to {end(*high)}"

    rows = []
    for label, arcs in (("Setup", ["setup"]), ("Hold", ["hold"]),
                        ("Clock-to-output, latest", ["clock-to-output late"]),
                        ("Clock-to-output, earliest", ["clock-to-output early"]),
                        ("Clock tree paths, model less layout", ["min clock tree path", "max clock tree path"])):
        rows.append([label, cell("ss", arcs), cell("ff", arcs)])
    return list_table(f"Models less the layout's timing, run {run}, in ps", ["Arcs", "SS", "FF"], rows)


KEEP_OUT = re.compile(r"^ABSTRACT obstructions keep the spacing from pins: (.*)$", re.M)


def keep_out_table(lef, check_log, run):
    width, height = lef["size"]
    keep_out = dict(re.findall(r"(M\d) ([\d.]+) um", KEEP_OUT.search(check_log).group(1)))
    layers = {}
    for pin, data in lef["pins"].items():
        for layer, (x_low, y_low, x_high, y_high) in data["rects"]:
            entry = layers.setdefault(layer, {"widths": set(), "edges": set(), "supplies": set()})
            entry["widths"].add(round(min(x_high - x_low, y_high - y_low), 3))
            if data["use"] in ("POWER", "GROUND"):
                entry["supplies"].add(pin)
            elif x_low <= handoff_check.MATCH_UM or x_high >= width - handoff_check.MATCH_UM:
                entry["edges"].add("west" if x_low <= handoff_check.MATCH_UM else "east")
            elif y_low <= handoff_check.MATCH_UM or y_high >= height - handoff_check.MATCH_UM:
                entry["edges"].add("south" if y_low <= handoff_check.MATCH_UM else "north")
    rows = []
    for layer in sorted(layers, key=lambda name: int(name[1:])):
        entry = layers[layer]
        if entry["supplies"]:
            pins = " and ".join(sorted(entry["supplies"])) + " straps"
        else:
            edges = [edge for edge in ("west", "east", "south", "north") if edge in entry["edges"]]
            pins = "Signal pins, " + " and ".join(edges) + (" edges" if len(edges) > 1 else " edge")
        rule_width = lef["rule_widths"].get(layer)
        if rule_width is not None and max(entry["widths"]) <= rule_width + handoff_check.MATCH_UM:
            rule = f"SPACING, obstruction with DESIGNRULEWIDTH {rule_width:.3f} µm"
        else:
            rule = "SPACINGTABLE, row of the pin's width"
        rows.append([layer, pins, " and ".join(f"{value:.3f} µm" for value in sorted(entry["widths"])),
                     f"{keep_out[layer]} µm" if layer in keep_out else "none", rule])
    return list_table(f"Pin keep-outs of the abstract, run {run}",
                      ["Layer", "Pins", "Pin width", "Keep-out", "Rule of the technology LEF"], rows)


def read_sdc(path):
    """Port groups of the constraints with their clock and largest input and output delays, in ps."""
    text = open(path).read()
    groups = {}
    for name in re.findall(r"^set (\w+?)_(?:inputs|outputs)\s+\[get_ports \{[^}]*\}\]", text, re.M):
        groups.setdefault(name, {"delays": set(), "clocks": set()})
    for _, clock, value, name in re.findall(
            r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-max\s+([\d.]+)\s+\$(\w+?)_(?:inputs|outputs)", text, re.M):
        groups[name]["delays"].add(float(value))
        groups[name]["clocks"].add(clock)
    periods = dict((name, float(period)) for period, name in
                   re.findall(r"^create_clock\s+-name\s+\w+\s+-period\s+([\d.]+)\s+\[get_ports (\w+)\]", text, re.M))
    return {"text": text, "groups": groups, "periods": periods}


# Port groups of the functional constraints, and the clock variables
SDC_GROUPS = [("chan", "Channel stream"), ("res", "Result stream"), ("csr", "AXI4-Lite and csr_irq"),
              ("scan", "Scan ports, functional mode")]
SDC_CLOCKS = {"core_clock": "clk", "register_clock": "clk_reg"}


def delay_text(delays):
    return " and ".join(f"{value:,.0f} ps" for value in sorted(delays))


def outside_delay_table(func, shift, run):
    rows = []
    for name, label in SDC_GROUPS:
        group = func["groups"][name]
        clocks = ", ".join(SDC_CLOCKS[clock] for clock in sorted(group["clocks"]))
        rows.append([label, clocks, delay_text(group["delays"])])
    shift_delays = set().union(*(group["delays"] for group in shift["groups"].values()))
    shift_clock = f"{1e6 / shift['periods']['clk']:g} MHz shift clock"
    if len(shift_delays) == 1:
        rows.append(["Every data and scan port, shift mode", shift_clock, delay_text(shift_delays)])
    else:
        for name, group in sorted(shift["groups"].items()):
            rows.append([f"Ports of {name}, shift mode", shift_clock, delay_text(group["delays"])])
    return list_table(f"Outside delays of the constraints, run {run}", ["Interface", "Clock", "Outside delay"], rows)


SPARE_CLUSTER = re.compile(r"^spare_edit cluster (spare_\d+): at ([\d.]+) ([\d.]+) um, Vt (R|L), clock (\S+) from (\S+) "
                           r"\(([\d.]+) um, (\d+) buffers\), chain (\d+) behind (\S+)$", re.M)
SPARE_CLOCK = re.compile(r"^spare_route clock: (spare_\d+) (\S+) flops at ([\d.]+) to ([\d.]+) ps,\s+(\d+) flops "
                         r"below the same feed at ([\d.]+) to ([\d.]+) ps$", re.M)
SPARE_FIGURES = {
    "lattice": re.compile(r"^spare_edit: lattice of (\d+) by (\d+), pitch ([\d.]+) by ([\d.]+) um, (\d+) points on rows$",
                          re.M),
    "reach": re.compile(r"^spare_edit: every logic cell within ([\d.]+) um of a cluster's centre", re.M),
    "spread": re.compile(r"^spare_edit: spares legalized at most ([\d.]+) um from their lattice point$", re.M),
    "added": re.compile(r"^spare_edit: (\d+) cells added in (\d+) clusters", re.M),
    "placed": re.compile(r"^spare_edit: (\d+) placed cells,", re.M),
}


def spare_tables(path, run):
    """The spare plan's figures and one row a cluster, from the log of the spare stage."""
    text = open(path).read()
    figures = {}
    for name, pattern in SPARE_FIGURES.items():
        found = pattern.findall(text)
        if len(found) != 1:
            raise SystemExit(f"integration_tables: {path} holds {len(found)} lines of the spare figure '{name}'")
        figures[name] = found[0]
    clusters = SPARE_CLUSTER.findall(text)
    clocks = {found[0]: found for found in SPARE_CLOCK.findall(text)}
    columns, rows, pitch_x, pitch_y, _ = figures["lattice"]
    added, count = figures["added"]
    if len(clusters) != int(count) or set(clocks) != {cluster[0] for cluster in clusters}:
        raise SystemExit(f"integration_tables: {path} gives {count} clusters, {len(clusters)} cluster lines "
                         f"and {len(clocks)} clock lines")
    plan = list_table(f"Spare plan, run {run}", ["Figure", "Value"], [
        ["Clusters", f"{count}, on a lattice of {columns} by {rows} points, those on rows"],
        ["Lattice pitch", f"{pitch_x} µm by {pitch_y} µm"],
        ["Spare cells", f"{int(added):,}, {int(added) / int(figures['placed']):.2%} of the "
                        f"{int(figures['placed']):,} cells placed before"],
        ["Largest distance of a spare from its lattice point", f"{figures['spread']} µm"],
        ["Largest distance of a logic cell from a cluster's centre", f"{figures['reach']} µm"],
    ])
    table = []
    for tag, x, y, flavour, clock, feed, distance, buffers, chain, _ in clusters:
        _, _, low, high, neighbours, first, last = clocks[tag]
        table.append([tag, f"{x}, {y}", {"R": "RVT", "L": "LVT"}[flavour], clock, buffers,
                      f"{low}" if low == high else f"{low} to {high}", f"{first} to {last} ({neighbours})", chain])
    clusters_table = list_table(f"Spare clusters, run {run}", [
        "Cluster", "Lattice point (µm)", "Vt", "Clock", "Clock buffers", "Flops' clock (ps)",
        "Flops on the same feed (ps)", "Chain"], table)
    return plan, clusters_table


# ----------------------------------------------------------------------------
# Figures in the text
# ----------------------------------------------------------------------------

NUMBER_WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]
SHARE_WORDS = {2: "half", 3: "third", 4: "quarter"}


def span(values):
    values = sorted(values)
    return f"{values[0]}" if values[0] == values[-1] else f"{values[0]} to {values[-1]}"


def series(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def one(pattern, text, source):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise SystemExit(f"integration_tables: {source} holds {len(found)} lines that match '{pattern}', not one")
    return found[0]


def scan_en_depth(netlist):
    """Buffers and inverters on the longest way from scan_en to a load that is neither."""
    loads = {}
    for master, body in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", open(netlist).read(), re.M | re.S):
        if re.match(r"(BUF|INV|HB)\w*_ASAP7", master):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+?)\s*\)", body))
            loads.setdefault(pins.get("A"), []).append(pins.get("Y"))
    depth = {}

    def deepest(net):
        if net not in depth:
            depth[net] = max((1 + deepest(out) for out in loads.get(net, [])), default=0)
        return depth[net]

    return deepest("scan_en")


def reserved_pattern(design):
    """Reserved M7 tracks in a band and track pitches from one band to the next."""
    _, _, pitch, tracks, _ = handoff_check.read_def(design)
    bands = []
    for track in tracks:
        if bands and abs(track - bands[-1][-1] - pitch) < handoff_check.MATCH_UM:
            bands[-1].append(track)
        else:
            bands.append([track])
    inner = bands[1:-1] if len(bands) > 2 else bands
    sizes = {len(band) for band in inner}
    periods = {round((second[0] - first[0]) / pitch) for first, second in zip(inner, inner[1:])}
    if len(sizes) != 1 or len(periods) != 1:
        raise SystemExit(f"integration_tables: {design} has bands of {sizes} tracks at periods of {periods} tracks")
    return str(sizes.pop()), str(periods.pop())


def text_figures(sources):
    """Each figure that the text of the notes gives, as a template of its sentence and the run's values."""
    lef = sources["lef"]
    log = sources["handoff_log"]
    func = sources["func_sdc"]
    shift = sources["shift_sdc"]
    signoff = sources["signoff"]
    figures = []

    # Release
    added, clusters = one(r"^spare_edit: (\d+) cells added in (\d+) clusters", sources["spare_log"],
                          "the spare stage's log")
    figures.append(("a new set of {} spare cells in {} clusters", (f"{int(added):,}", clusters)))
    signals = [pin for pin, data in lef["pins"].items() if data["use"] not in ("POWER", "GROUND")]
    figures.append(("and each of the {} signal pins", (str(len(signals)),)))
    model_period = one(r"^set clk_period ([\d.]+)$", sources["views_sdc"], "the constraints of the models")
    figures.append(("written from the functional constraints with clk at {} ps", (model_period,)))

    # Clock periods
    period = signoff["figures"]["period_clk_ns"] * 1000
    figures.append(("clk runs at 1,105.92 MHz ({} ps) and clk_reg at 552.96 MHz ({} ps)",
                    (f"{period:.1f}", f"{signoff['figures']['period_clk_reg_ns'] * 1000:.1f}")))
    slower = sources["slower"]["figures"]
    figures.append(("timed again with clk at {} ps (983.04 MHz)", (f"{slower['period_clk_ns'] * 1000:.1f}",)))

    # Macro access power
    stated = sum(STATED_MACRO_MW[master] * count for master, count in MACROS.items())
    each, scaled = macro_power(period)
    figures.append(("they draw {} mW per fakeram_256x64 and {} mW per fakeram7_128x64, {} mW in all, {} mW more "
                    "than sign-off counts", (f"{each['fakeram_256x64']:.2f}", f"{each['fakeram7_128x64']:.2f}",
                                             f"{scaled:.2f}", f"{round(scaled - stated, 2) + 0:.2f}")))

    # Derates of the constraints
    derate = {(side, kind): value for side, kind, value in re.findall(
        r"^set_timing_derate\s+-(late|early)\s+-(cell|net)_delay\s+([\d.]+)\s*$", func["text"], re.M)}
    macro = dict(re.findall(r"^set_timing_derate\s+-(late|early)\s+-cell_delay\s+([\d.]+)\s+\$macro_cells",
                            func["text"], re.M))
    if derate[("late", "cell")] != derate[("late", "net")] or derate[("early", "cell")] != derate[("early", "net")]:
        raise SystemExit("integration_tables: cells and nets carry different derates in the constraints")
    late, early = derate[("late", "cell")], derate[("early", "cell")]
    figures.append(("sign-off derates: {} late and {} early on cells and nets, and {} and {} on the SRAM macros",
                    (late, early, macro["late"], macro["early"])))
    figures.append(("the latest arc of each pair by {} and the earliest by {}", (late, early)))
    macro_percent = round((float(macro["late"]) - 1) * 100)
    if macro_percent != round((1 - float(macro["early"])) * 100):
        raise SystemExit("integration_tables: the macros' late and early derates are not alike")
    figures.append(("Arcs through the macros carry a {}% derate", (str(macro_percent),)))

    # Hand-off check
    optimism, pessimism, tree = one(r"^TIMING ss \d+ arcs compared, at most ([\d.]+) ps optimistic and ([\d.]+) ps "
                                    r"pessimistic, clock tree paths within ([\d.]+) ps$", log,
                                    "the hand-off check's log")
    figures.append(("more than {} ps optimistic or more than {} ps pessimistic, or a clock tree path arc more "
                    "than {} ps off", (optimism, pessimism, tree)))
    load = one(r"^TIMING models compared as written, at no input slew and ([\d.]+) fF of load", log,
               "the hand-off check's log")
    figures.append(("at no input slew and {} fF of load", (load,)))
    figures.append(("The chip must budget {} ps at the block's ports", (optimism,)))
    figures.append(("The hand-off check allows the same {} ps of optimism", (optimism,)))
    timing = handoff_timing(sources["handoff_log_path"])
    worst = min((low[0], arc, low[1], corner) for (corner, arc), (low, _) in timing.items() if "clock tree" not in arc)
    if worst[1].startswith("clock-to-output "):
        figures.append(("The most optimistic arc of the table is the {} clock-to-output arc of {} at {}", (
            worst[1].split()[1], worst[2].split()[0], worst[3].upper())))
    else:
        figures.append(("The most optimistic arc of the table is a {} arc of {} at {}", (
            worst[1], worst[2].split()[0], worst[3].upper())))
    figures.append(("along the scan_en buffer tree, {} stages deep", (str(scan_en_depth(sources["netlist"])),)))

    # Pins and keep-outs
    sizes = set()
    for data in lef["pins"].values():
        if data["use"] not in ("POWER", "GROUND"):
            for _, (x_low, y_low, x_high, y_high) in data["rects"]:
                sizes.add(tuple(sorted((round(x_high - x_low, 3), round(y_high - y_low, 3)))))
    if len(sizes) != 1:
        raise SystemExit(f"integration_tables: the signal pins of the abstract have {len(sizes)} sizes")
    figures.append(("Signal pins are {} µm by {} µm shapes", tuple(f"{value:.3f}" for value in sizes.pop())))
    wide = one(r"^ABSTRACT M4 obstruction design rule width [\d.]+ um: \d+ shapes within ([\d.]+) um", log,
               "the hand-off check's log")
    figures.append(("next to a wide shape M4 and M5 ask {} µm", (wide,)))
    wire, needed = one(r"^ABSTRACT reserved M7 tracks usable beside the obstruction: \d+ of \d+, "
                       r"for a ([\d.]+) um wire.* where ([\d.]+) um is needed$", log, "the hand-off check's log")
    figures.append(("The plain M7 spacing is {} µm", (needed,)))

    # Routing over the block
    band, period = reserved_pattern(sources["design"])
    figures.append(("the first {} of every {} M7 tracks are reserved", (band, period)))
    share = Fraction(int(band), int(period))
    if share.numerator != 1 or share.denominator not in SHARE_WORDS:
        raise SystemExit(f"integration_tables: {band} of every {period} M7 tracks is no simple share")
    figures.append(("The block uses M1 to M7. One {} of the M7 tracks", (SHARE_WORDS[share.denominator],)))
    figures.append(("a chip wire of minimum width ({} µm) at the plain M7 spacing of {} µm", (wire, needed)))
    inset = one(r"^ABSTRACT obstructions and pin keep-outs cover .* M7 track spans to ([\d.]+) um inside their edges",
                log, "the hand-off check's log")
    figures.append(("therefore ends {} µm outside the band", (inset,)))
    figures.append(("block's wire on the span's outermost track, and carries a ``DESIGNRULEWIDTH`` of {} µm",
                    (f"{lef['rule_widths']['M7']:.3f}",)))
    m7_keep = dict(re.findall(r"(M\d) ([\d.]+) um", KEEP_OUT.search(log).group(1)))["M7"]
    figures.append(("obstruction as wide metal and keeps {} µm from it", (m7_keep,)))
    further = one(r"^ABSTRACT M7 obstruction and pin keep-outs cover .* with ([\d.]+) um more around them$", log,
                  "the hand-off check's log")
    figures.append(("with a further {} µm, the wide spacing less the plain one", (further,)))
    single = [layer for layer in handoff_check.BLOCKED_LAYERS + ["M7"] if len(lef["blocked"].get(layer, [])) == 1]
    several = [layer for layer in handoff_check.BLOCKED_LAYERS + ["M7"] if len(lef["blocked"].get(layer, [])) > 1]
    figures.append(("plain rectangles, one each on {}, and more on {}, where the pins cut into it",
                    (series(single), series(several))))
    figures_json = signoff["figures"]
    margins = {round((figures_json["die_width_um"] - figures_json["core_width_um"]) / 2, 3),
               round((figures_json["die_height_um"] - figures_json["core_height_um"]) / 2, 3)}
    if len(margins) != 1:
        raise SystemExit(f"integration_tables: the core stands {margins} um inside the die")
    figures.append(("The block's rows stand {} µm inside that outline", (f"{margins.pop():g}",)))

    # Power grid
    crossings = sorted({float(y) for y in re.findall(r'\["M7", [\d.]+, ([\d.]+)\]', sources["power_sources"])})
    steps = {round(second - first, 3) for first, second in zip(crossings, crossings[1:])}
    if len(steps) != 1:
        raise SystemExit(f"integration_tables: the feed points of the drop check lie at steps of {steps} um")
    figures.append(("must cross the straps every {} µm, the first crossing {} µm above the die's south edge",
                    (f"{steps.pop():g}", f"{crossings[0]:g}")))
    limits = {re.search(r"\(at most ([\d.]+)\)", item["text"]).group(1)
              for item in signoff["checks"]["ir"]["items"] if item["name"].startswith("drop/")}
    if len(limits) != 1:
        raise SystemExit(f"integration_tables: sign-off holds the rails to drops of {limits} %")
    drop = f"{float(limits.pop()):g}"
    figures.append(("The block's own drop is held to {}% per rail", (drop,)))
    figures.append(("must keep the block's {}% out of its own budget", (drop,)))

    # Clocks, resets and ports
    plain = dict(re.findall(r"^set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[all_clocks\]", func["text"], re.M))
    across = dict(re.findall(r"^set_clock_uncertainty\s+-from clk\s+-to clk_reg\s+-(setup|hold)\s+([\d.]+)",
                             func["text"], re.M))
    skews = {float(across[check]) - float(plain[check]) for check in ("setup", "hold")}
    if len(skews) != 1:
        raise SystemExit(f"integration_tables: the constraints add {skews} ps between the domains")
    skew = f"{skews.pop():g}"
    figures.append(("at most {} ps of skew between the clk and clk_reg pins", (skew,)))
    figures.append(("The SDC adds those {} ps to the setup and hold uncertainty", (skew,)))
    bound = one(r"^set_max_delay ([\d.]+) -ignore_clock_latency -from \[get_ports \{rst_n rst_reg_n\}\]", func["text"],
                "the functional constraints")
    figures.append(("each reset pin has a setup arc from the {} ns bound", (f"{float(bound) / 1000:g}",)))
    driver = one(r"^set_driving_cell -lib_cell (\S+) ", func["text"], "the functional constraints")
    _, output_load = handoff_check.read_derates(sources["func_sdc_path"])
    figures.append(("Inputs are driven as by a {} and outputs see {} fF", (driver, f"{output_load:g}")))
    shift_mhz = f"{1e6 / shift['periods']['clk']:g}"
    figures.append(("it is timed at the {} MHz shift clock in test mode", (shift_mhz,)))
    unread = set(re.findall(r"^MODEL \w+ unread inputs without arcs: (.*)$", log, re.M))
    if len(unread) != 1:
        raise SystemExit(f"integration_tables: the models leave different inputs without arcs: {unread}")
    figures.append(("The address bits {} are not decoded and have no arcs", (series(ranges(unread.pop().split())),)))

    # Scan and cells
    scan = sources["scan"]
    clocks = {}
    for chain, clock in re.findall(r"^chain\s+(\d+)\s+\S+\s+\S+\s+(\S+)\s", scan, re.M):
        clocks.setdefault(clock, []).append(int(chain))
    count = sum(len(chains) for chains in clocks.values())
    figures.append(("stitched by location into the {} chains below", (NUMBER_WORDS[count],)))
    figures.append(("In shift mode both clock pins run at {} MHz", (shift_mhz,)))
    figures.append(("Chains {} hold the clk domain and chain {} the clk_reg domain",
                    (span(clocks.get("clk", [])), span(clocks.get("clk_reg", [])))))
    macros = re.findall(r"^\s*(fakeram\w*)\s", open(sources["netlist"]).read(), re.M)
    figures.append(("The {} SRAM macros ({}) have a typical view only", (NUMBER_WORDS[len(macros)],
                                                                        series(sorted(set(macros), key=len)))))
    slvt = one(r"^(?:PASS|FAIL)\s+SLVT share of standard cells \(%\)\s+[\d.]+\s+at most ([\d.]+)$", sources["targets"],
               "the target check's log")
    figures.append(("The requirement allows at most {}% SLVT", (f"{float(slvt):g}",)))
    return figures


def outside_generated(text):
    return re.sub(r"^\.\. begin generated .*?^\.\. end generated [^\n]*$", "", text, flags=re.M | re.S)


# A value in the text: a number or name, or a few of them joined by commas,
# "and" or "to", such as "0 to 7" or "M1, M2, M3 and M6"
TEXT_VALUE = r"([^\s,()]*[^\s,().;:](?:(?:,\s+|\s+and\s+|\s+to\s+)[^\s,()]*[^\s,().;:])*)"


def check_text(text, figures, run):
    """Each template must stand in the text, outside the generated tables, with the run's values."""
    prose = outside_generated(text)
    failures = []
    for template, expected in figures:
        parts = [re.escape(part).replace(r"\ ", r"\s+") for part in template.split("{}")]
        pattern = TEXT_VALUE.join(parts)
        matches = list(re.finditer(pattern, prose, re.S))
        if not matches:
            failures.append(f"the text no longer says '{template}'")
        for match in matches:
            given = tuple(re.sub(r"\s+", " ", value) for value in match.groups())
            if given != tuple(str(value) for value in expected):
                failures.append(f"'{template}' gives {', '.join(given)}, run {run} gives "
                                f"{', '.join(str(value) for value in expected)}")
    return failures


# ----------------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------------

def replace_region(text, name, lines, source):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(rf"^{re.escape(begin)}[^\n]*\n.*?^{re.escape(end)}$", re.M | re.S)
    if not pattern.search(text):
        raise SystemExit(f"integration_tables: no region '{name}' in the notes")
    block = "\n".join([f"{begin} by flow/integration_tables.py from {source}; do not edit", ""] + lines + ["", end])
    return pattern.sub(lambda match: block, text)


def read_file(path, what):
    if not Path(path).is_file():
        raise SystemExit(f"integration_tables: no {what} at {path}")
    return Path(path).read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name and commit, such as 'clean-3 (dcdca5a)'")
    parser.add_argument("--handoff", help="folder of make handoff")
    parser.add_argument("--clock-report", action="append", help="CORNER=FILE")
    parser.add_argument("--signoff", help="report.json of the whole sign-off")
    parser.add_argument("--spare-log", required=True, help="log of the spare stage")
    parser.add_argument("--signoff-983", help="report.json of make signoff-983, by default beside the sign-off folder")
    parser.add_argument("--targets-log", help="log of the target check, by default beside the hand-off folder")
    parser.add_argument("--power-sources", default=str(ROOT / "signoff" / "ilish_mus_power.toml"),
                        help="feed points of the drop check")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--check", action="store_true",
                        help="write nothing, and fail where a table or a figure of the text differs from the run")
    args = parser.parse_args()

    # The spare tables come from the layout alone, the others from the views
    # and a whole sign-off, which must be given together or not at all.
    spare_plan, spare_clusters = spare_tables(args.spare_log, args.run)
    regions = [
        ("spare plan", spare_plan, "the spare stage's log"),
        ("spares", spare_clusters, "the spare stage's log"),
    ]
    figures = []
    misses = []
    views = [args.handoff, args.clock_report, args.signoff]
    if any(views) and not all(views):
        parser.error("--handoff, --clock-report and --signoff go together")
    if all(views):
        handoff = Path(args.handoff)
        lef = handoff_check.read_lef(handoff / f"{CELL}.lef")
        models = {corner: handoff_check.read_model(handoff / f"{CELL}_{corner}.lib") for corner in ("ss", "tt", "ff")}
        _, load = handoff_check.read_derates(handoff / f"{CELL}_views.sdc")
        reports = dict(item.split("=", 1) for item in args.clock_report)
        signoff = json.loads(Path(args.signoff).read_text())
        slower_path = args.signoff_983 or Path(args.signoff).resolve().parent.parent / "signoff-983" / "report.json"
        slower = json.loads(read_file(slower_path, "report of make signoff-983 (--signoff-983)"))
        check_log = handoff / "handoff_check.log"
        func = read_sdc(handoff / f"{CELL}_func.sdc")
        shift = read_sdc(handoff / f"{CELL}_shift.sdc")
        sources = {
            "lef": lef, "design": handoff / f"{CELL}.def", "netlist": handoff / f"{CELL}.v", "signoff": signoff,
            "slower": slower, "handoff_log": read_file(check_log, "hand-off check log"), "handoff_log_path": check_log,
            "func_sdc": func, "func_sdc_path": handoff / f"{CELL}_func.sdc", "shift_sdc": shift,
            "views_sdc": read_file(handoff / f"{CELL}_views.sdc", "constraints of the models"),
            "scan": read_file(handoff / f"{CELL}_scan.txt", "scan chain description"),
            "spare_log": read_file(args.spare_log, "spare stage log"),
            "targets": read_file(args.targets_log or handoff.parent / "check_targets.log", "target check log"),
            "power_sources": read_file(args.power_sources, "feed point list"),
        }
        regions = [
            ("signoff", signoff_table(signoff, slower, args.run), "sign-off and make signoff-983"),
            ("model timing", model_timing_table(handoff_timing(check_log), args.run), "the hand-off check's log"),
            ("pins", pin_table(lef, args.run), "the LEF abstract"),
            ("keep-outs", keep_out_table(lef, sources["handoff_log"], args.run),
             "the LEF abstract and the hand-off check's log"),
            ("supply", supply_table(lef, handoff_check.read_lef(REFERENCE_LEF), args.run),
             "the LEF abstract and release 1.3's"),
            ("bands", band_table(lef, handoff / f"{CELL}.def", sources["handoff_log"], args.run),
             "the DEF, the LEF abstract and the hand-off check's log"),
            ("clocks", clock_table(reports, signoff, args.run), "the final clock reports and sign-off"),
            ("outside delays", outside_delay_table(func, shift, args.run), "the constraints of the hand-off"),
            ("ports", port_table(models, load, args.run), "the timing models"),
            ("power", power_table(models, signoff, args.run), "sign-off and the timing models"),
            ("cells", cell_table(handoff / f"{CELL}.v", args.run), "the final netlist"),
            ("scan", scan_table(handoff / f"{CELL}_scan.txt", args.run), "the scan chain description"),
        ] + regions
        figures = text_figures(sources)

        # The notes say that the layout meets 983.04 MHz as well.
        for check, (slack, mode, corner) in worst_slacks(slower["figures"]).items():
            if slack < 0:
                misses.append(f"make signoff-983 gives {slack * 1000:+.1f} ps of {check} slack, {mode} mode at "
                              f"{corner}")
        for name, result in slower["checks"].items():
            if result.get("status") != "pass":
                misses.append(f"make signoff-983 ends its {name} check with {result.get('status')}")

    before = Path(args.doc).read_text()
    text = before
    for name, lines, source in regions:
        text = replace_region(text, name, lines, source)
    failures = check_text(text, figures, args.run) + misses
    if args.check and text != before:
        failures.insert(0, "the generated tables differ from those of the run, so make integration-tables must "
                           "write them again")
    if not args.check:
        Path(args.doc).write_text(text)
        print(f"integration_tables: {len(regions)} tables from run {args.run} written into {args.doc}")
    if failures:
        print(f"integration_tables: {len(failures)} differences between {args.doc} and run {args.run}:")
        for failure in failures:
            print(f"  {failure}")
        return 1
    if figures:
        print(f"integration_tables: {len(figures)} figures of the text agree with run {args.run}")
    else:
        print("integration_tables: the figures of the text were not checked, since that needs the views and sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
