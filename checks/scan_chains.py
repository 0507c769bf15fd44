# ============================================================================
# scan_chains.py    Scan chains traced through a gate-level netlist
# ============================================================================
#
# Run as: python3 checks/scan_chains.py --netlist 6_final.v --plusargs chains.f
#           [--stitch-log LOG]

import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["clk_reg"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MAX_DEPTH = 64


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if re.match(r"(BUF|HB\d|CKBUF)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("SDFH"):
        return "scan_flop"
    if base.startswith("ICG"):
        return "clock_gate"
    return "other"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name] = (master, cell_kind(master), pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("scan_chains: assign statements are not supported")
    return instances, drivers


def trace_back(net, instances, drivers, through):
    """Follows a net back through the given cell kinds to its source."""
    inversions = 0
    for _ in range(MAX_DEPTH):
        if net not in drivers:
            return net, None, inversions
        name, pin = drivers[net]
        _, kind, pins = instances[name]
        if kind in through and pin == through[kind][1]:
            if kind == "inverter":
                inversions += 1
            net = pins.get(through[kind][0], "")
            continue
        return net, name, inversions
    return net, None, inversions


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace_chain(chain, instances, drivers, errors):
    """Walks from scan_out back to scan_in, counting flops and inverters."""
    path_cells = {"buffer": ("A", "Y"), "inverter": ("A", "Y")}
    flops = []
    inversions = 0
    seen = set()
    net = f"scan_out[{chain}]"
    while True:
        source, name, inverted = trace_back(net, instances, drivers, path_cells)
        inversions += inverted
        if name is None:
            if source != f"scan_in[{chain}]":
                errors.append(f"chain {chain}: broken after {len(flops)} flops from the output, "
                              f"the path ends at net '{source}'")
            break
        master, kind, pins = instances[name]
        if kind != "scan_flop" or drivers[source][1] != "QN":
            errors.append(f"chain {chain}: broken after {len(flops)} flops from the output, "
                          f"the path reaches {master} {name}")
            break
        if name in seen:
            errors.append(f"chain {chain}: loops at {name}")
            break
        seen.add(name)
        flops.append(name)
        net = pins.get("SI", "")
    # Buffering keeps the polarity of a net, so the inverters between two
    # flops come in pairs, and an odd count means that a path was changed.
    if inversions % 2:
        errors.append(f"chain {chain}: {inversions} inverters outside the flops")
    flops.reverse()
    return flops, (inversions + len(flops)) % 2


def clock_source(net, instances, drivers, cache):
    if net not in cache:
        through = {"buffer": ("A", "Y"), "inverter": ("A", "Y"), "clock_gate": ("CLK", "GCLK")}
        source, name, _ = trace_back(net, instances, drivers, through)
        cache[net] = source if name is None else f"{instances[name][0]} {name}"
    return cache[net]


def read_stitch_log(path):
    with open(path) as handle:
        return {int(chain): int(count) for chain, count in
                re.findall(r"scan_stitch: chain (\d+) holds (\d+) flops", handle.read())}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--stitch-log")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    errors = []

    chains = [trace_chain(chain, instances, drivers, errors) for chain in range(CHAINS)]

    # Every scan flop in exactly one chain
    owner = {}
    for chain, (flops, _) in enumerate(chains):
        for name in flops:
            if name in owner:
                errors.append(f"chain {chain}: {name} is also in chain {owner[name]}")
            owner[name] = chain
    scan_flops = [name for name, (_, kind, _) in instances.items() if kind == "scan_flop"]
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are in no chain, for example {unchained[0]}")

    # Clock domain of each chain
    cache = {}
    for chain, (flops, _) in enumerate(chains):
        foreign = [name for name in flops
                   if clock_source(instances[name][2].get("CLK", ""), instances, drivers, cache)
                   != CHAIN_CLOCKS[chain]]
        if foreign:
            source = clock_source(instances[foreign[0]][2].get("CLK", ""), instances, drivers, cache)
            errors.append(f"chain {chain}: {len(foreign)} flops not on {CHAIN_CLOCKS[chain]}, "
                          f"for example {foreign[0]} on '{source}'")

    # Shift enable of every scan flop and clock gate
    enable_path = {"buffer": ("A", "Y"), "inverter": ("A", "Y")}
    for name, (master, kind, pins) in instances.items():
        if kind in ("scan_flop", "clock_gate"):
            source, driver, inverted = trace_back(pins.get("SE", ""), instances, drivers, enable_path)
            if driver is not None or source != "scan_en" or inverted % 2:
                errors.append(f"{master} {name}: SE does not come from scan_en")
                break

    if args.stitch_log:
        stitched = read_stitch_log(args.stitch_log)
        if len(stitched) != CHAINS:
            errors.append(f"{args.stitch_log}: {len(stitched)} chains reported instead of {CHAINS}")
        for chain, count in stitched.items():
            if chain < CHAINS and count != len(chains[chain][0]):
                errors.append(f"chain {chain}: {len(chains[chain][0])} flops, stitched with {count}")

    # Report and expectations for the testbench
    for chain, (flops, inverted) in enumerate(chains):
        print(f"scan_chains: chain {chain}  {len(flops):5d} flops  "
              f"{'inverting' if inverted else 'non-inverting'}  {CHAIN_CLOCKS[chain]}")
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(owner)} chained")
    with open(args.plusargs, "w") as handle:
        for chain, (flops, inverted) in enumerate(chains):
            handle.write(f"+chain{chain}_length={len(flops)}\n+chain{chain}_invert={inverted}\n")

    for error in errors:
        print(f"scan_chains: ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
