# ============================================================================
# lef_pins.py    Signal pins of a LEF abstract against a reference
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def read_macro(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"LEF PINS FAIL: no MACRO in {path}")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    pins = []
    blocks = []
    for match in re.finditer(r"^  PIN (\S+)\n", body, re.M):
        end = re.compile(r"^  END " + re.escape(match.group(1)) + r"\s*$", re.M).search(body, match.end())
        if not end:
            raise SystemExit(f"LEF PINS FAIL: pin {match.group(1)} of {path} has no END")
        blocks.append((match.group(1), body[match.end():end.start()]))
    for pin, pin_body in blocks:
        use = re.search(r"^\s*USE (\S+) ;", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION (\S+) ;", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise SystemExit(f"LEF PINS FAIL: pin {pin} of {path} has a {words[0]}, which this check does not read")
        pins.append({
            "name": pin,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "shapes": sorted(shapes),
        })
    return {
        "name": name,
        "size": size.groups() if size else None,
        "origin": origin.groups() if origin else ("0", "0"),
        "pins": pins,
    }


parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="LEF abstract whose pins the chip places")
parser.add_argument("--lef", required=True, help="LEF abstract to check")
arguments = parser.parse_args()

reference = read_macro(arguments.reference)
candidate = read_macro(arguments.lef)
failures = []


def check(what, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {what:<40} {detail}")
    if not good:
        failures.append(what)


# Outline
check("macro name", reference["name"] == candidate["name"], f"{candidate['name']}")
check("size", reference["size"] == candidate["size"], f"{' by '.join(candidate['size'] or ('none',))} um")
check("origin", reference["origin"] == candidate["origin"], f"{' '.join(candidate['origin'])}")

# Pin order
supplies = {"POWER", "GROUND"}
reference_signals = [pin for pin in reference["pins"] if pin["use"] not in supplies]
candidate_signals = [pin for pin in candidate["pins"] if pin["use"] not in supplies]
reference_order = [pin["name"] for pin in reference_signals]
candidate_order = [pin["name"] for pin in candidate_signals]
first_apart = next((index for index, (left, right) in enumerate(zip(reference_order, candidate_order)) if left != right),
                   None)
order_detail = f"{len(candidate_order)} signal pins"
if first_apart is not None:
    order_detail += f", first apart at {first_apart}: {candidate_order[first_apart]} for {reference_order[first_apart]}"
elif len(reference_order) != len(candidate_order):
    order_detail += f" for {len(reference_order)}"
check("signal pins and their order", reference_order == candidate_order, order_detail)

# Each signal pin
by_name = {pin["name"]: pin for pin in candidate_signals}
differ = []
for pin in reference_signals:
    other = by_name.get(pin["name"])
    if other is None:
        continue
    for key in ("use", "direction", "shapes"):
        if pin[key] != other[key]:
            differ.append(f"{pin['name']} {key}")
            break
shape_count = sum(len(pin["shapes"]) for pin in candidate_signals)
pin_detail = f"{shape_count} shapes on {len(candidate_signals)} pins"
if differ:
    pin_detail = f"{len(differ)} differ, first: {differ[0]}"
check("layer, shape and place of each pin", not differ, pin_detail)

# Supplies only report, since their order follows the database
supply_names = [pin["name"] for pin in candidate["pins"] if pin["use"] in supplies]
print(f"info  supply pins {', '.join(supply_names) or 'none'}, not compared")

if failures:
    print(f"LEF PINS FAIL: {len(failures)} failed: {', '.join(failures)}")
    sys.exit(1)
print("LEF PINS PASS")
