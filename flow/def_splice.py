#!/usr/bin/env python3
# =============================================================================
# def_splice.py    Routed nets of a metal-only change into a DEF
# =============================================================================

import argparse
import re
import sys


def sections(text):
    """Start and end of the NETS and SPECIALNETS sections, and of COMPONENTS."""
    spans = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not match:
            sys.exit(f"def_splice: no {name} section")
        spans[name] = match
    return spans


def net_blocks(body):
    blocks = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.S | re.M):
        blocks[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return blocks, order


def layers_of(block):
    """Metal layers of a net's wiring, and the cut layer of each via (VIA34 is V3)."""
    metals = set(re.findall(r"\b(M\d+)\b", block))
    vias = re.findall(r"\) (\S+)(?= |\n)", block)
    cuts = set()
    for via in vias:
        match = re.fullmatch(r"VIA(\d)(\d)\w*", via)
        if match:
            cuts.add(f"V{match.group(1)}")
        elif via not in ("RECT", "NEW", "MASK", "VIRTUAL", "+", "(", ";"):
            sys.exit(f"def_splice: via {via} of unknown layers")
    return metals | cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--changed-layers", required=True, help="layers that the change may touch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = open(args.start).read()
    routed = open(args.routed).read()
    start_spans = sections(start)
    routed_spans = sections(routed)

    # Cells and supplies must be those of the start.
    if start_spans["COMPONENTS"].group(0) != routed_spans["COMPONENTS"].group(0):
        sys.exit("def_splice: the scratch session's components differ from the start's")
    start_nets, start_order = net_blocks(start_spans["NETS"].group(1))
    # Held nets stand in both sections of the scratch DEF, their wiring in
    # SPECIALNETS. The nets that were laid stand in NETS alone.
    held, _ = net_blocks(routed_spans["SPECIALNETS"].group(1))
    laid, laid_order = net_blocks(routed_spans["NETS"].group(1))
    # Nets without wires, such as a lone pin's, stand in NETS as well, and
    # must come back unchanged.
    laid_order = [name for name in laid_order if name not in held and laid[name] != start_nets.get(name)]
    supplies, _ = net_blocks(start_spans["SPECIALNETS"].group(1))

    changed = set(args.changed_layers.split())
    removed = [name for name in start_order if name not in laid and name not in held]
    if not laid_order:
        sys.exit("def_splice: no net was laid")
    added = [name for name in laid_order if name not in start_nets]
    for name in laid_order:
        outside = layers_of(laid[name]) - changed
        if outside:
            sys.exit(f"def_splice: {name} has wires on {' '.join(sorted(outside))}")
        if name in start_nets:
            outside = layers_of(start_nets[name]) - changed
            if outside:
                sys.exit(f"def_splice: {name} was laid again but had wires on {' '.join(sorted(outside))}")
    for name in removed:
        outside = layers_of(start_nets[name]) - changed
        if outside:
            sys.exit(f"def_splice: removed net {name} had wires on {' '.join(sorted(outside))}")
    extra = set(held) - set(start_nets) - set(supplies)
    if extra:
        sys.exit(f"def_splice: held nets not in the start: {' '.join(sorted(extra))}")

    replaced = [name for name in laid_order if name in start_nets]
    blocks = []
    for name in start_order:
        if name in removed:
            continue
        blocks.append(laid[name] if name in replaced else start_nets[name])
    blocks.extend(laid[name] for name in added)
    nets = f"NETS {len(blocks)} ;\n" + "".join(blocks) + "END NETS\n"
    span = start_spans["NETS"]
    with open(args.out, "w") as out:
        out.write(start[:span.start()] + nets + start[span.end():])

    print(f"def_splice: {len(replaced)} nets laid again, {len(added)} added, {len(removed)} removed, "
          f"{len(start_nets) - len(replaced) - len(removed)} kept as they were")
    for name in replaced:
        print(f"def_splice laid again: {name}")
    for name in added:
        print(f"def_splice added: {name}")
    for name in removed:
        print(f"def_splice removed: {name}")


if __name__ == "__main__":
    main()
