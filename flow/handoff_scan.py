# ============================================================================
# handoff_scan.py    Scan chain description of the routed block
# ============================================================================
#
# Run as: python3 flow/handoff_scan.py --netlist 6_final.v --stitch-log LOG --out BLOCK_scan.txt

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import scan_chains  # noqa: E402

PATH_CELLS = {"buffer": ("A", "Y"), "inverter": ("A", "Y")}


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def walk(chain, instances, drivers):
    """Cells from scan_out back to scan_in, each with the inverters after it."""
    links = []
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        source, name, inverted = scan_chains.trace_back(net, instances, drivers, PATH_CELLS)
        if name is None:
            if source != f"scan_in[{chain}]":
                raise SystemExit(f"handoff_scan: chain {chain} ends at net '{source}', not at scan_in[{chain}]")
            links.append((None, inverted))
            break
        master, kind, pins = instances[name]
        if kind != "scan_flop" or drivers[source][1] != "QN" or name in seen:
            raise SystemExit(f"handoff_scan: chain {chain} is broken at {master} {plain(name)}")
        seen.add(name)
        links.append((name, inverted))
        net = pins.get("SI", "")
    links.reverse()
    return links


def describe(chain, instances, drivers, cache):
    """Cells from scan_in to scan_out, each with its polarity against scan_in.

    A cell's state is the complement of the bit shifted in when the path from
    scan_in to its SI holds an odd number of inversions; every cell before it
    adds one, since the chain runs through QN."""
    links = walk(chain, instances, drivers)
    cells = []
    clocks = set()
    inversions = links[0][1]
    for name, after in links[1:]:
        master, _, pins = instances[name]
        cells.append((plain(name), inversions % 2, master))
        clocks.add(scan_chains.clock_source(pins.get("CLK", ""), instances, drivers, cache))
        inversions += 1 + after
    return cells, inversions % 2, clocks


def enable_polarity(instances, drivers):
    """Level of scan_en that selects SI, from every scan flop and clock gate."""
    polarities = set()
    for name, (master, kind, pins) in instances.items():
        if kind not in ("scan_flop", "clock_gate"):
            continue
        source, driver, inverted = scan_chains.trace_back(pins.get("SE", ""), instances, drivers, PATH_CELLS)
        if driver is not None or source != "scan_en":
            raise SystemExit(f"handoff_scan: SE of {master} {plain(name)} does not come from scan_en")
        polarities.add(inverted % 2)
    if len(polarities) != 1:
        raise SystemExit("handoff_scan: scan_en reaches SE pins in both polarities")
    return "high" if polarities == {0} else "low"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, drivers = scan_chains.read_netlist(args.netlist)
    stitched = scan_chains.read_stitch_log(args.stitch_log)
    if sorted(stitched) != list(range(scan_chains.CHAINS)):
        raise SystemExit(f"handoff_scan: the stitch log reports chains {sorted(stitched)}, "
                         f"expected 0 to {scan_chains.CHAINS - 1}")

    cache = {}
    chains = []
    for chain in range(scan_chains.CHAINS):
        cells, inverting, clocks = describe(chain, instances, drivers, cache)
        if len(cells) != stitched[chain]:
            raise SystemExit(f"handoff_scan: chain {chain} holds {len(cells)} cells in the netlist, "
                             f"{stitched[chain]} in the stitch log")
        if clocks != {scan_chains.CHAIN_CLOCKS[chain]}:
            raise SystemExit(f"handoff_scan: chain {chain} is clocked from {sorted(clocks)}")
        chains.append((chain, cells, inverting, scan_chains.CHAIN_CLOCKS[chain]))
    polarity = enable_polarity(instances, drivers)
    flops = sum(1 for _, kind, _ in instances.values() if kind == "scan_flop")
    if flops != sum(len(cells) for _, cells, _, _ in chains):
        raise SystemExit(f"handoff_scan: {flops} scan flops, {sum(len(c) for _, c, _, _ in chains)} chained")

    lines = [
        "# " + "=" * 76,
        f"# {Path(args.out).name}    Scan chains of the routed block",
        "# " + "=" * 76,
        "#",
        f"# Written by flow/handoff_scan.py from {Path(args.netlist).name} and the stitch log",
        "# of the placement step; do not edit.",
        "#",
        f"# Shift mode: scan_en = {1 if polarity == 'high' else 0} (active {polarity}). Every chain shifts on the rising",
        "# edge of its clock pin, with both clock pins driven by the test clock.",
        "# Cells are listed from scan_in to scan_out. Polarity 1 marks a cell that",
        "# holds the complement of the bit that entered at scan_in, since each scan",
        "# flop passes its QN on. The scan_out polarity is that of the bit leaving.",
        "",
        "scan_enable scan_en active_" + polarity,
        f"chains {len(chains)}",
        f"scan_cells {flops}",
        "",
        "#     chain  scan_in      scan_out      clock    edge  length  scan_out_polarity",
    ]
    for chain, cells, inverting, clock in chains:
        lines.append(f"chain {chain:5d}  scan_in[{chain}]   scan_out[{chain}]   {clock:8s} rise  "
                     f"{len(cells):6d}  {inverting}")
    for chain, cells, inverting, clock in chains:
        lines += ["", f"order {chain}", "#  position  polarity  cell  master"]
        lines += [f"{position:6d}  {cell_polarity}  {name}  {master}"
                  for position, (name, cell_polarity, master) in enumerate(cells, 1)]
    Path(args.out).write_text("\n".join(lines) + "\n")

    for chain, cells, inverting, clock in chains:
        print(f"handoff_scan: chain {chain}  {len(cells):5d} cells  {clock:7s}  scan_out polarity {inverting}")
    print(f"handoff_scan: scan_en active {polarity}, {flops} scan cells, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
