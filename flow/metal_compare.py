#!/usr/bin/env python3
# =============================================================================
# metal_compare.py    Changed wire shapes per layer between two DEFs
# =============================================================================

import argparse
import re
import sys
from collections import Counter


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"metal_compare: no {name} section")
    return match.group(1)


def routing(body):
    """Each net's shapes, one DEF routing statement each, with the layer it draws on."""
    nets = {}
    for match in re.finditer(r"^    - (\S+) (.*?);\n", body, re.S | re.M):
        name, rest = match.groups()
        shapes = Counter()
        routed = rest.split("+ ROUTED", 1)
        if len(routed) == 2:
            for statement in re.split(r"\bNEW\b", routed[1]):
                statement = " ".join(statement.split())
                if not statement:
                    continue
                via = re.search(r"\) (VIA(\d)\d\w*)$", statement)
                layer = re.match(r"(M\d+) ", statement)
                if not layer:
                    sys.exit(f"metal_compare: net {name}: statement without a layer: {statement}")
                key = f"V{via.group(2)}" if via else layer.group(1)
                shapes[(key, statement)] += 1
        nets[name] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", required=True, help="layers that the change may alter")
    parser.add_argument("--held", required=True, help="layers that the change holds")
    args = parser.parse_args()

    start = open(args.start).read()
    final = open(args.final).read()
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if section(start, name) != section(final, name):
            print(f"metal_compare: {name} differ")
            sys.exit(1)
    old = routing(section(start, "NETS"))
    new = routing(section(final, "NETS"))

    added = Counter()
    removed = Counter()
    unchanged = Counter()
    nets = set()
    for name in set(old) | set(new):
        before = old.get(name, Counter())
        after = new.get(name, Counter())
        if before != after:
            nets.add(name)
        for (layer, _), count in (after - before).items():
            added[layer] += count
        for (layer, _), count in (before - after).items():
            removed[layer] += count
        for (layer, _), count in (before & after).items():
            unchanged[layer] += count

    held = args.held.split()
    layers = sorted(set(added) | set(removed) | set(unchanged) | set(held) | set(args.changed.split()),
                    key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print(f"metal_compare: components, pins and supply wiring equal; {len(nets)} nets with changed wiring")
    print(f"{'Layer':<8}{'Shapes before':>15}{'Added':>8}{'Removed':>9}  Mask")
    for layer in layers:
        before = unchanged[layer] + removed[layer]
        changed = added[layer] or removed[layer]
        state = ("held, but changed" if changed else "held") if layer in held else \
            "changed" if changed else "unchanged"
        print(f"{layer:<8}{before:>15}{added[layer]:>8}{removed[layer]:>9}  {state}")


if __name__ == "__main__":
    main()
