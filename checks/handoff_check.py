# ============================================================================
# handoff_check.py    Hand-off abstract and timing models of the block
# ============================================================================
#
# Run as: python3 checks/handoff_check.py --def BLOCK.def --lef BLOCK.lef \
#           --lib ss=BLOCK_ss.lib --lib tt=BLOCK_tt.lib --lib ff=BLOCK_ff.lib

import argparse
import re
import sys

CELL = "ilish_mus"
CORNER_ORDER = ["ff", "tt", "ss"]
CHIP_LAYERS = {"M8", "M9", "V7", "V8"}
RESERVED_LAYER = "M7"


def fail(failures, text):
    failures.append(text)
    print("FAIL " + text)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    spans = []
    for origin, count, step in re.findall(
            r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER " + RESERVED_LAYER + " ;", text, re.M):
        origin, count, step = int(origin), int(count), int(step)
        spans.append(((origin - step / 2) / units, (origin + (count - 1) * step + step / 2) / units))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for name, use in re.findall(r"^\s*- (\S+) \+ NET \S+(?:.*?\+ USE (\w+))?", section, re.M):
        pins[name] = use or "SIGNAL"
    return die, sorted(spans), pins


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        return None
    name, body = macro.group(1), macro.group(2)
    size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups()]
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin] = use.group(1) if use else "SIGNAL"
    shapes = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                blocked.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {"name": name, "size": size, "pins": pins, "shapes": shapes, "blocked": blocked}


def check_lef(lef, die, spans, def_pins, failures):
    if lef is None:
        fail(failures, "abstract: no MACRO in the LEF")
        return
    if lef["name"] != CELL:
        fail(failures, f"abstract: macro {lef['name']}, expected {CELL}")
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        fail(failures, f"abstract: size {lef['size']} against the die {width} by {height}")
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    if missing or extra:
        fail(failures, f"abstract: pins missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
    for layer in sorted(CHIP_LAYERS & set(lef["shapes"])):
        fail(failures, f"abstract: {len(lef['shapes'][layer])} shapes on the chip's layer {layer}")

    # Reserved bands are the gaps between the spans of M7 tracks.
    gaps = []
    edge = die[0]
    for low, high in spans:
        if low - edge > 0.001:
            gaps.append((edge, low))
        edge = high
    if die[2] - edge > 0.001:
        gaps.append((edge, die[2]))
    if not gaps:
        fail(failures, "abstract: the DEF shows no reserved M7 band")
    open_width = sum(high - low for low, high in gaps)
    print(f"ABSTRACT reserved M7 bands {len(gaps)}, {open_width:.3f} um of {width:.3f} um ({open_width / width:.1%})")

    blocked = lef["blocked"].get(RESERVED_LAYER, [])
    covered = 0
    for low, high in gaps:
        for x_low, y_low, x_high, y_high in blocked:
            if x_low < high - 0.0005 and x_high > low + 0.0005:
                covered += 1
    if covered:
        fail(failures, f"abstract: {covered} M7 obstructions reach into a reserved band")
    for low, high in spans:
        if not any(x_low <= low + 0.0005 and x_high >= high - 0.0005 and y_low <= 0.0005
                   and y_high >= height - 0.0005 for x_low, y_low, x_high, y_high in blocked):
            fail(failures, f"abstract: M7 span {low:.3f} to {high:.3f} is not blocked over the full height")
            break
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        if not any(x_low <= 0.0005 and y_low <= 0.0005 and x_high >= width - 0.0005 and y_high >= height - 0.0005
                   for x_low, y_low, x_high, y_high in lef["blocked"].get(layer, [])):
            fail(failures, f"abstract: {layer} is not blocked over the whole die")


# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

def read_lib(path):
    text = open(path).read()
    cell = re.search(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        pins[match.group(1)] = text[start:position]
    return (cell.group(1) if cell else None), pins


def clock_to_output(body):
    # Late arcs have no sdf_cond; early ones carry one.
    late = []
    early = []
    for arc in re.findall(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
        if "timing_type : rising_edge" not in arc:
            continue
        values = [float(value) for table in re.findall(r"cell_(?:rise|fall)\(\w+\)\s*\{\s*values\((.*?)\);", arc, re.S)
                  for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
        if not values:
            continue
        (early if "sdf_cond" in arc else late).append(min(values))
    return (min(early) if early else None), (min(late) if late else None)


def check_libs(libs, lef, failures):
    figures = {}
    pin_sets = {}
    for corner, path in libs.items():
        cell, pins = read_lib(path)
        if cell != CELL:
            fail(failures, f"{corner}: cell {cell}, expected {CELL}")
        pin_sets[corner] = set(pins)
        figures[corner] = {}
        for pin, body in pins.items():
            if "direction : output" in body:
                early, late = clock_to_output(body)
                if late is not None:
                    figures[corner][pin] = (early, late)
        if not figures[corner]:
            fail(failures, f"{corner}: no clock-to-output arc")
    if lef is not None:
        signal_pins = {pin for pin, use in lef["pins"].items() if use not in ("POWER", "GROUND")}
        for corner, pins in pin_sets.items():
            if pins != signal_pins:
                fail(failures, f"{corner}: pins differ from the abstract's signal pins "
                               f"({len(pins - signal_pins)} extra, {len(signal_pins - pins)} missing)")

    # A fast model written with the slow corner loaded shows slow delays, so
    # every output must be faster at each faster corner.
    corners = [corner for corner in CORNER_ORDER if corner in figures]
    for corner in corners:
        worst = max(late for early, late in figures[corner].values()) if figures[corner] else float("nan")
        print(f"MODEL {corner} outputs {len(figures[corner])}, worst clock-to-output {worst:.1f} ps")
    for faster, slower in zip(corners, corners[1:]):
        bad = [pin for pin in figures[faster] if pin in figures[slower]
               and figures[faster][pin][1] >= figures[slower][pin][1]]
        if bad:
            fail(failures, f"{faster} model is not faster than {slower} on {len(bad)} outputs, first {bad[0]}")
    for corner in corners:
        bad = [pin for pin, (early, late) in figures[corner].items() if early is not None and early > late]
        if bad:
            fail(failures, f"{corner}: early arc above late on {len(bad)} outputs, first {bad[0]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE")
    arguments = parser.parse_args()

    failures = []
    libs = dict(item.split("=", 1) for item in arguments.lib)
    for corner in CORNER_ORDER:
        if corner not in libs:
            fail(failures, f"no {corner} model given")
    die, spans, def_pins = read_def(arguments.def_file)
    lef = read_lef(arguments.lef)
    check_lef(lef, die, spans, def_pins, failures)
    check_libs(libs, lef, failures)

    print("FAIL handoff views" if failures else "PASS handoff views")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
