#!/usr/bin/env python3
# =============================================================================
# stop_cones.py    Stop reason cones of the netlist, every input case
# =============================================================================
#
# Run as: python3 checks/stop_cones.py NETLIST
# Evaluates the next state of the two stop reason flops and the data of
# summary bits 30:29 in the final netlist for every value of the registers
# that the cones read, and compares them with the RTL's rules.

import itertools
import re
import sys

CELLS = {
    "INV": lambda p: 1 - p["A"],
    "BUF": lambda p: p["A"],
    "AND2": lambda p: p["A"] & p["B"],
    "AND3": lambda p: p["A"] & p["B"] & p["C"],
    "AND4": lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "OR2": lambda p: p["A"] | p["B"],
    "OR3": lambda p: p["A"] | p["B"] | p["C"],
    "NAND2": lambda p: 1 - (p["A"] & p["B"]),
    "NOR2": lambda p: 1 - (p["A"] | p["B"]),
    "AOI21": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B"]),
    "OAI21": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B"]),
    "OAI22": lambda p: 1 - ((p["A1"] | p["A2"]) & (p["B1"] | p["B2"])),
}
OUTPUTS = {"Y", "QN", "L", "H"}

# Registers that the cones may read, by instance name, and the RTL rules
REGISTERS = {
    r"\u_seq.u_select.step_state[0]$_DFFE_PP_": "state0",
    r"\u_seq.u_select.step_state[1]$_DFFE_PP_": "state1",
    r"\u_seq.u_select.step_state[2]$_DFFE_PP_": "state2",
    r"\u_seq.u_select.best_valid$_DFFE_PP_": "best_valid",
    r"\u_seq.phase[0]$_DFFE_PP_": "phase0",
    r"\u_seq.phase[1]$_DFFE_PP_": "phase1",
    r"\u_seq.phase[2]$_DFFE_PP_": "phase2",
    r"\core_rst_q$_DFF_P_": "rst",
}
STEP_CHECK, STEP_DECIDE, PH_REPORT = 1, 3, 4


def main():
    text = open(sys.argv[1]).read()
    body = text[text.index(");") + 2:]
    cells, driver = {}, {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("wire", "input", "output", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)", pins)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)

    # The flops that the stop_edit stage used, by the nets on their data pins
    flops = {}
    for name, (cell, pins) in cells.items():
        if cell.startswith("SDFH") and pins.get("D") in ("stop_reason_rule_next", "stop_reason_floor_next"):
            flops["rule" if pins["D"] == "stop_reason_rule_next" else "floor"] = pins["QN"]
    if len(flops) != 2:
        sys.exit(f"STOP CONES FAIL: {len(flops)} stop reason flops found, expected 2")
    registers = {cells[name][1]["QN"]: label for name, label in REGISTERS.items() if name in cells}
    if len(registers) != len(REGISTERS):
        sys.exit("STOP CONES FAIL: registers of the cones missing from the netlist")
    registers[flops["rule"]] = "rule"
    registers[flops["floor"]] = "floor"

    def value(net, state):
        if net in registers:
            return 1 - state[registers[net]]
        name, pin = driver[net]
        cell, pins = cells[name]
        kind = re.sub(r"x\w*_ASAP7_75t_\w+$", "", cell)
        if kind not in CELLS:
            sys.exit(f"STOP CONES FAIL: {net} reaches {name} ({cell}), which the check does not model")
        return CELLS[kind]({pin: value(inner, state) for pin, inner in pins.items() if pin not in OUTPUTS})

    summary = {}
    for name, (cell, pins) in cells.items():
        match = re.match(r"\\u_seq\.summary_word\[(29|30)\]\$_DFFE_PP_$", name)
        if match:
            summary[match.group(1)] = pins["D"]
    labels = sorted(set(registers.values()))
    cases = 0
    failures = []
    for values in itertools.product((0, 1), repeat=len(labels)):
        state = dict(zip(labels, values))
        step = state["state0"] | state["state1"] << 1 | state["state2"] << 2
        phase = state["phase0"] | state["phase1"] << 1 | state["phase2"] << 2
        if not state["rst"] and step == STEP_DECIDE:
            rule, floor = state["best_valid"], 1 - state["best_valid"]
        elif not state["rst"] and step == STEP_CHECK:
            rule, floor = 0, 0
        else:
            rule, floor = state["rule"], state["floor"]
        expected = {
            "stop_reason_rule_next": rule,
            "stop_reason_floor_next": floor,
            summary["30"]: state["rule"] if phase == PH_REPORT else 0,
            summary["29"]: state["floor"] if phase == PH_REPORT else 0,
        }
        for net, want in expected.items():
            if value(net, state) != want:
                failures.append(f"{net} is {1 - want} for {state}")
        cases += 1
    if failures:
        print(f"STOP CONES FAIL: {len(failures)} of {4 * cases} values differ, first: {failures[0]}")
        return 1
    print(f"STOP CONES PASS: 4 cones over {len(labels)} registers, {cases} cases each, equal to the RTL's rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
