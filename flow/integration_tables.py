# ============================================================================
# integration_tables.py    Figure tables of the integration notes
# ============================================================================
#
# Run as: python3 flow/integration_tables.py --run "clean-3 (dcdca5a)" --handoff HANDOFF_DIR \
#           --clock-report ss=clock_trees_final_slow.txt --clock-report ff=clock_trees_final_fast.txt \
#           --signoff report.json --spare-log 5_spare.log --doc doc/integration.rst
#        or, for the spare tables alone: --run RUN --spare-log 5_spare.log --doc doc/integration.rst

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import handoff_check  # noqa: E402

CELL = "ilish_mus"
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


def band_table(lef, design, run):
    width, _ = lef["size"]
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
    ]
    return list_table(f"Reserved M7 bands, run {run}", ["Figure", "Value"], rows)


def supply_table(lef, run):
    rows = []
    for net in ("VDD", "VSS"):
        rects = [rect for layer, rect in lef["pins"][net]["rects"] if layer == "M7"]
        centres = sorted((x_low + x_high) / 2 for x_low, _, x_high, _ in rects)
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else float("nan")
        rows.append([net, "M7", str(len(rects)), f"{rects[0][2] - rects[0][0]:.3f} µm",
                     f"{centres[0]:.3f} µm", f"{pitch:.3f} µm",
                     f"{min(r[1] for r in rects):.3f} to {max(r[3] for r in rects):.3f} µm"])
    return list_table(f"Supply pins, run {run}", ["Net", "Layer", "Straps", "Width", "First centre",
                                                   "Pitch", "Extent in y"], rows)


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
    rows = [["Power on the workload at TT", f"{figures['power_mw']:.2f} mW"],
            ["Clock tree, buffers and gates, within it", f"{figures['clock_power_mw']:.2f} mW"],
            ["Registers within it", f"{figures['sequential_power_mw']:.2f} mW"],
            ["Logic within it", f"{figures['combinational_power_mw']:.2f} mW"],
            ["Macros, Liberty views, within it", f"{figures['macro_power_mw'] - stated:.2f} mW"],
            ["Macros, stated access power, within it", f"{stated:.2f} mW"],
            ["Leakage at TT, sign-off, within the classes above", f"{figures['leakage_power_mw']:.2f} mW"]]
    for corner in ("ss", "tt", "ff"):
        leakage = float(models[corner]["cell"]["attrs"]["cell_leakage_power"]) * 1e-9
        rows.append([f"Leakage in the {corner.upper()} model", f"{leakage:.2f} mW"])
    for net in ("VDD", "VSS"):
        if net in drops:
            percent, rest = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+ mV)", drops[net]).group(1, 3)
            rows.append([f"Static drop on {net}", f"{float(percent):.2f}% ({rest}) of the block's 3%"])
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
    clusters_table = list_table(f"Spare clusters, run {run}",
                                ["Cluster", "Lattice point (µm)", "Vt", "Clock", "Clock buffers", "Flops' clock (ps)",
                                 "Flops on the same feed (ps)", "Chain"], table)
    return plan, clusters_table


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name and commit, such as 'clean-3 (dcdca5a)'")
    parser.add_argument("--handoff", help="folder of make handoff")
    parser.add_argument("--clock-report", action="append", help="CORNER=FILE")
    parser.add_argument("--signoff", help="report.json of the whole sign-off")
    parser.add_argument("--spare-log", required=True, help="log of the spare stage")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    # The spare tables come from the layout alone, the others from the views
    # and a whole sign-off, which must be given together or not at all.
    spare_plan, spare_clusters = spare_tables(args.spare_log, args.run)
    regions = [
        ("spare plan", spare_plan, "the spare stage's log"),
        ("spares", spare_clusters, "the spare stage's log"),
    ]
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
        regions = [
            ("pins", pin_table(lef, args.run), "the LEF abstract"),
            ("supply", supply_table(lef, args.run), "the LEF abstract"),
            ("bands", band_table(lef, handoff / f"{CELL}.def", args.run), "the DEF and the LEF abstract"),
            ("clocks", clock_table(reports, signoff, args.run), "the final clock reports and sign-off"),
            ("ports", port_table(models, load, args.run), "the timing models"),
            ("power", power_table(models, signoff, args.run), "sign-off and the timing models"),
            ("cells", cell_table(handoff / f"{CELL}.v", args.run), "the final netlist"),
            ("scan", scan_table(handoff / f"{CELL}_scan.txt", args.run), "the scan chain description"),
        ] + regions

    text = Path(args.doc).read_text()
    for name, lines, source in regions:
        text = replace_region(text, name, lines, source)
    Path(args.doc).write_text(text)
    print(f"integration_tables: {len(regions)} tables from run {args.run} written into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
