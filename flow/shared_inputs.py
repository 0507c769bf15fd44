# ============================================================================
# shared_inputs.py    Port-path cells with two inputs on one net
# ============================================================================
#
# Run as: python3 flow/shared_inputs.py rewrite IN.v OUT.v --liberty CELLS.lib ... [--dont-use PATTERN ...]
#         python3 flow/shared_inputs.py check NETLIST.v --liberty CELLS.lib ...

import argparse
import collections
import fnmatch
import gzip
import itertools
import re
import sys

# Two inputs of one gate on one net switch together, and that moves the
# gate's delay away from its single-input Liberty arcs (falling output of
# AO32x1 with A2 and A3 joined: 3.9 ps faster at FF, 8.3 to 8.7 ps at SS).
# Timers take every input alone, so the hand-off models would be optimistic
# on any port path through such a gate. Each one on a port path is rebuilt
# from cells whose inputs are all apart.

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def braced(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = braced(text, match.end())
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = braced(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[match.group(1)] = {"area": float(area.group(1)) if area else 0.0,
                                     "sequential": sequential, "pins": pins}
    return cells


def truth_table(function, names):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    expression = re.sub(r"(\w+)'", r"(not \1)", expression)
    code = compile(expression.strip(), "function", "eval")
    table = 0
    for row, values in enumerate(itertools.product([False, True], repeat=len(names))):
        if eval(code, {}, dict(zip(names, values))):
            table |= 1 << row
    return table


class Library:
    def __init__(self, paths, dont_use):
        self.cells = read_liberty(paths)
        self.logic = {}
        for name, cell in self.cells.items():
            if cell["sequential"] or any(fnmatch.fnmatch(name, pattern) for pattern in dont_use):
                continue
            inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
            outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items()
                       if direction == "output" and function]
            if len(outputs) == 1 and inputs:
                self.logic[name] = (inputs, outputs[0][0], truth_table(outputs[0][1], inputs))
        self.found = {}

    def function(self, cell):
        return self.logic.get(cell)

    # A library cell and its pin for each variable, for a function given as a
    # truth table over the variables (first variable most significant).
    def match(self, table, count, flavour):
        key = (table, count, flavour)
        if key in self.found:
            return self.found[key]
        best = None
        for name, (inputs, output, cell_table) in self.logic.items():
            if len(inputs) != count or not name.endswith(flavour):
                continue
            if bin(cell_table).count("1") != bin(table).count("1"):
                continue
            for order in itertools.permutations(range(count)):
                if permuted(cell_table, count, order) == table:
                    area = self.cells[name]["area"]
                    if best is None or (area, name) < (best[0], best[1]):
                        best = (area, name, output, [inputs[position] for position in order])
                    break
        self.found[key] = best
        return best


# Truth table of a cell whose input order[j] takes variable j
def permuted(table, count, order):
    result = 0
    for row in range(1 << count):
        cell_row = 0
        for variable in range(count):
            if (row >> (count - 1 - variable)) & 1:
                cell_row |= 1 << (count - 1 - order[variable])
        if (table >> cell_row) & 1:
            result |= 1 << row
    return result


# Truth table of a cell's function over the distinct nets at its inputs
def on_nets(table, inputs, nets, variables):
    result = 0
    count = len(variables)
    for row in range(1 << count):
        value = {net: (row >> (count - 1 - index)) & 1 for index, net in enumerate(variables)}
        cell_row = 0
        for pin in inputs:
            cell_row = (cell_row << 1) | value[nets[pin]]
        if (table >> cell_row) & 1:
            result |= 1 << row
    return result


def cofactor(table, variables, net, value):
    rest = [other for other in variables if other != net]
    position = variables.index(net)
    result = 0
    for row in range(1 << len(rest)):
        bits = [(row >> (len(rest) - 1 - index)) & 1 for index in range(len(rest))]
        bits.insert(position, value)
        full = 0
        for bit in bits:
            full = (full << 1) | bit
        if (table >> full) & 1:
            result |= 1 << row
    return support(result, rest)


# Whether a function can only rise, or only fall, as the net rises. The
# halves then join as net & f1 | f0, or !net & f0 | f1.
def unate(table, variables, net):
    count = len(variables)
    step = 1 << (count - 1 - variables.index(net))
    pairs = [((table >> row) & 1, (table >> (row | step)) & 1) for row in range(1 << count) if not row & step]
    return all(low <= high for low, high in pairs), all(high <= low for low, high in pairs)


# Drops the variables on which a function does not depend
def support(table, variables):
    count = len(variables)
    for net in list(variables):
        position = variables.index(net)
        step = 1 << (count - 1 - position)
        independent = all(((table >> row) & 1) == ((table >> (row ^ step)) & 1) for row in range(1 << count))
        if independent:
            kept = 0
            rest = [other for other in variables if other != net]
            for row in range(1 << (count - 1)):
                high = row >> (count - 1 - position)
                low = row & ((1 << (count - 1 - position)) - 1)
                full = (high << (count - position)) | low
                if (table >> full) & 1:
                    kept |= 1 << row
            return support(kept, rest)
    return table, variables


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|[^\s(]+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            self.text = handle.read()
        self.library = library
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip()
            if cell in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
            known = library.cells.get(cell)
            inputs, outputs = {}, {}
            for pin, net in pins.items():
                if known:
                    direction = known["pins"].get(pin, ("input", None))[0]
                else:
                    direction = "output" if pin in OUTPUT_PINS or pin.startswith("rd_out") else "input"
                (outputs if direction == "output" else inputs)[pin] = net
            boundary = known is None or known["sequential"]
            self.instances[name] = {"cell": cell, "inputs": inputs, "outputs": outputs, "boundary": boundary,
                                    "span": match.span()}
            for net in outputs.values():
                self.drivers[net] = name
            for net in inputs.values():
                self.loads[net].append(name)
        header = self.text[:self.text.find(");")]
        self.ports = {"input": [], "output": []}
        for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+:\d+)\]\s+)?(\w+);", self.text, re.M):
            if width:
                high, low = (int(value) for value in width.split(":"))
                self.ports[direction] += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                self.ports[direction].append(name)

    # Nets of two or more inputs of a cell, tie cells' constants left out
    def shared(self, instance):
        counts = collections.Counter(instance["inputs"].values())
        return sorted(net for net, count in counts.items()
                      if count > 1 and not net.startswith(("1'b", "0", "1")) and not self.constant(net))

    def constant(self, net):
        driver = self.drivers.get(net)
        return driver is not None and self.instances[driver]["cell"].startswith(("TIEHI", "TIELO"))

    # Combinational cells between each port and the registers or macros
    def port_paths(self):
        paths = {}
        for port in self.ports["input"]:
            seen, stack = set(), [port]
            while stack:
                for name in self.loads.get(stack.pop(), []):
                    if name in seen or self.instances[name]["boundary"]:
                        continue
                    seen.add(name)
                    stack += list(self.instances[name]["outputs"].values())
            paths[port] = seen
        for port in self.ports["output"]:
            seen, stack = set(), [port]
            while stack:
                name = self.drivers.get(stack.pop())
                if name is None or name in seen or self.instances[name]["boundary"]:
                    continue
                seen.add(name)
                stack += list(self.instances[name]["inputs"].values())
            paths[port] = seen
        return paths

    def shared_on_ports(self):
        found = collections.defaultdict(list)
        for port, names in self.port_paths().items():
            for name in names:
                if self.shared(self.instances[name]):
                    found[name].append(port)
        return found


# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

def escaped(base):
    return "\\" + base + " "


# An escaped name ends at a blank, so one follows it before the bracket.
def instance_text(cell, name, connections):
    lines = [f"    .{pin}({net.rstrip() + ' ' if net.startswith(chr(92)) else net})" for pin, net in connections]
    return f"  {cell} {name} (\n" + ",\n".join(lines) + "\n  );\n"


def rebuild(netlist, name):
    library = netlist.library
    instance = netlist.instances[name]
    cell = instance["cell"]
    inputs, output_pin, table = library.function(cell)
    flavour = "_" + cell.rsplit("_", 1)[1]
    output = instance["outputs"][output_pin]
    nets = instance["inputs"]
    variables = []
    for pin in inputs:
        if nets[pin] not in variables:
            variables.append(nets[pin])
    table = on_nets(table, inputs, nets, variables)

    # One cell on the distinct nets, where the library has one
    found = library.match(table, len(variables), flavour)
    if found:
        _, new_cell, new_output, pins = found
        connections = [(new_output, output)] + [(pin, variables[index]) for index, pin in enumerate(pins)]
        return "", instance_text(new_cell, name, connections)

    # Otherwise split on a shared net: f = net ? f1 : f0, each half from one
    # cell or a wire, joined by a cell on the net and the two halves.
    base = name[1:].rstrip() if name.startswith("\\") else name
    for net in netlist.shared(instance):
        rising, falling = unate(table, variables, net)
        wires, cells, parts = "", "", []
        for value, suffix in ((1, "_high"), (0, "_low")):
            part_table, part_variables = cofactor(table, variables, net, value)
            if not part_variables:
                parts.append(("constant", part_table & 1))
                continue
            if len(part_variables) == 1 and part_table == 0b10:
                parts.append(("net", part_variables[0]))
                continue
            part = library.match(part_table, len(part_variables), flavour)
            if not part:
                break
            part_net = escaped(base + suffix + "_out")
            wires += f"  wire {part_net};\n"
            connections = [(part[2], part_net)] + [(pin, part_variables[index]) for index, pin in enumerate(part[3])]
            cells += instance_text(part[1], escaped(base + suffix), connections)
            parts.append(("net", part_net))
        else:
            top_variables = [net]
            for kind, value in parts:
                if kind == "net" and value not in top_variables:
                    top_variables.append(value)
            count = len(top_variables)
            top_table = 0
            for row in range(1 << count):
                bits = {variable: (row >> (count - 1 - index)) & 1 for index, variable in enumerate(top_variables)}
                high, low = (bits[value] if kind == "net" else value for kind, value in parts)
                if rising:
                    result = (bits[net] & high) | low
                elif falling:
                    result = ((1 - bits[net]) & low) | high
                else:
                    result = high if bits[net] else low
                if result:
                    top_table |= 1 << row
            top_table, top_variables = support(top_table, top_variables)
            top = library.match(top_table, len(top_variables), flavour)
            if top:
                connections = [(top[2], output)] + [(pin, top_variables[index]) for index, pin in enumerate(top[3])]
                return wires, cells + instance_text(top[1], name, connections)
    return None


def rewrite(netlist, out_path):
    found = netlist.shared_on_ports()
    edits = []
    failed = []
    for name in sorted(found):
        result = rebuild(netlist, name)
        if result is None:
            failed.append(name)
            continue
        edits.append((netlist.instances[name]["span"], result[0] + result[1]))
    for name in failed:
        instance = netlist.instances[name]
        print(f"shared_inputs: no cells found for {name} ({instance['cell']}, "
              f"shared {', '.join(netlist.shared(instance))})")
    if failed:
        return 1
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    header = "/* port-path cells rebuilt with their inputs apart by flow/shared_inputs.py */\n"
    with open(out_path, "w") as handle:
        handle.write(header + text)
    kinds = collections.Counter(netlist.instances[name]["cell"] for name in found)
    print(f"shared_inputs: {len(found)} port-path cells rebuilt, "
          f"{sum(1 for instance in netlist.instances.values() if netlist.shared(instance))} cells in the netlist "
          f"had two inputs on one net")
    for cell, count in kinds.most_common():
        print(f"shared_inputs:   {count:5d} {cell}")
    return 0


def check(netlist):
    found = netlist.shared_on_ports()
    ports = sorted({port for names in found.values() for port in names})
    total = sum(1 for instance in netlist.instances.values() if netlist.shared(instance))
    print(f"shared_inputs: {len(netlist.instances)} cells, {total} with two inputs on one net, "
          f"{len(found)} of them on port paths")
    if not netlist.instances:
        print("FAIL shared_inputs: no cells read from the netlist")
        return 1
    if found:
        first = sorted(found)[0]
        instance = netlist.instances[first]
        print(f"FAIL shared_inputs: {len(found)} cells with two inputs on one net on the paths of "
              f"{len(ports)} ports, first {first} ({instance['cell']}, "
              f"{', '.join(netlist.shared(instance))}) on {', '.join(sorted(found[first])[:4])}")
        return 1
    print("PASS shared_inputs: no port path passes a cell with two inputs on one net")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("action", choices=["rewrite", "check"])
    parser.add_argument("netlist")
    parser.add_argument("out", nargs="?")
    arguments = parser.parse_args()
    library = Library(arguments.liberty, arguments.dont_use)
    netlist = Netlist(arguments.netlist, library)
    if arguments.action == "rewrite":
        if not arguments.out:
            parser.error("rewrite needs an output netlist")
        return rewrite(netlist, arguments.out)
    return check(netlist)


if __name__ == "__main__":
    sys.exit(main())
