#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

# SPARE KIT
# Gates of a cluster by kind (name part, master, count), and the flop that each clock branch gets twice.
FLAVOR = "_ASAP7_75t_L"
KIT_GATES = [
    ("nand2", "NAND2x1", 3),
    ("nor2", "NOR2x1", 2),
    ("inv1", "INVx1", 1),
    ("inv4", "INVx4", 1),
    ("buf2", "BUFx2", 1),
    ("buf4", "BUFx4", 1),
    ("aoi22", "AOI22x1", 1),
    ("oai22", "OAI22x1", 1),
    ("xor2", "XOR2x1", 1),
]
KIT_FLOP = "SDFHx1"
FLOPS_PER_BRANCH = 2
TIE_CELL = "TIELOx1"

# BUDGET
PERIOD_PS = 625.0
BUDGET_SHARE = 0.05
DRIVER = "NAND2x1"
WIRE_LAYER = "M3"
SS_LIBRARIES = [
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    if os.environ.get("FLOW_HOME"):
        return Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    raise SystemExit("spare_distance: neither PLATFORM_DIR nor FLOW_HOME is set")


# LIBERTY
def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    found = []
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        body = group_body(text, match.start())
        found.append((match.group(1), body))
        position = match.end() + len(body)


def numbers(body, key):
    match = re.search(key + r'\s*\(\s*"([^)]*)"\s*\)', body)
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")]


def table(body):
    slews = numbers(body, "index_1")
    loads = numbers(body, "index_2")
    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (slews and loads and match):
        raise ValueError("table without indices or values")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise ValueError("table size differs from its indices")
    return slews, loads, rows


def read_cells(library_dir, names):
    wanted = {name + FLAVOR for name in names}
    cells = {}
    for file_name in SS_LIBRARIES:
        path = library_dir / file_name
        if not path.is_file():
            raise SystemExit(f"spare_distance: no Liberty file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as library:
            text = library.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted:
                cells[match.group(1)] = (path.name, group_body(text, match.start()))
    missing = sorted(wanted - set(cells))
    if missing:
        raise SystemExit(f"spare_distance: not in the SS LVT Liberty: {' '.join(missing)}")
    return cells


def slope(xs, ys):
    mean_x = sum(xs) / len(xs)
    mean_y = sum(ys) / len(ys)
    return sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)


# Least-squares slope of delay against load along the middle slew row, for every arc and edge.
def drive_resistance(cell_body):
    arcs = []
    for pin_name, pin_body in groups(cell_body, "pin"):
        if not re.search(r"direction\s*:\s*output", pin_body):
            continue
        for _, timing_body in groups(pin_body, "timing"):
            related = re.search(r'related_pin\s*:\s*"?(\w+)', timing_body).group(1)
            for edge in ("cell_rise", "cell_fall"):
                for _, table_body in groups(timing_body, edge):
                    slews, loads, rows = table(table_body)
                    middle = len(slews) // 2
                    arcs.append((slope(loads, rows[middle]), f"{related}->{pin_name} {edge} at {slews[middle]:g} ps"))
    if not arcs:
        raise SystemExit(f"spare_distance: {DRIVER} has no delay tables")
    return max(arcs)


def input_capacitances(cell_body):
    capacitances = {}
    for pin_name, pin_body in groups(cell_body, "pin"):
        if not re.search(r"direction\s*:\s*input", pin_body) or re.search(r"clock\s*:\s*true", pin_body):
            continue
        match = re.search(r"(?<![_\w])capacitance\s*:\s*([0-9.eE+-]+)", pin_body)
        if not match:
            raise SystemExit(f"spare_distance: input {pin_name} has no capacitance")
        capacitances[pin_name] = float(match.group(1))
    return capacitances


def layer_rc(platform, layer):
    path = platform / "setRC.tcl"
    if not path.is_file():
        raise SystemExit(f"spare_distance: no {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match and match.group(1) == layer:
            return float(match.group(2)), float(match.group(3)), path
    raise SystemExit(f"spare_distance: {path} sets no resistance and capacitance for {layer}")


# CLUSTER DISTANCE
# Added delay of a detour of length L = 2 D, as the Elmore delay of a distributed wire between the
# driver and one input: R_d c L + r L (c L / 2 + C_in). L is the positive root at the budget.
def cluster_distance(platform=None):
    platform = platform or platform_dir()
    resistance, capacitance, rc_file = layer_rc(platform, WIRE_LAYER)
    names = [master for _, master, _ in KIT_GATES] + [KIT_FLOP]
    cells = read_cells(platform / "lib/NLDM", names)
    drive, arc = drive_resistance(cells[DRIVER + FLAVOR][1])
    load_pin = max(((value, f"{name}{FLAVOR}/{pin}") for name in names
                    for pin, value in input_capacitances(cells[name + FLAVOR][1]).items()))
    load = load_pin[0]
    budget = BUDGET_SHARE * PERIOD_PS
    quadratic = resistance * capacitance / 2
    linear = drive * capacitance + resistance * load
    length = (-linear + math.sqrt(linear * linear + 4 * quadratic * budget)) / (2 * quadratic)
    return {
        "distance": math.floor(length / 2),
        "length": length,
        "budget": budget,
        "resistance": resistance,
        "capacitance": capacitance,
        "rc_file": rc_file,
        "drive": drive,
        "arc": arc,
        "driver_library": cells[DRIVER + FLAVOR][0],
        "load": load,
        "load_pin": load_pin[1],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", type=int, metavar="VALUE", help="cluster distance that the specification states, um")
    arguments = parser.parse_args()

    result = cluster_distance()
    print(f"budget        {BUDGET_SHARE * 100:g}% of {PERIOD_PS:g} ps = {result['budget']:.2f} ps")
    print(f"wire          {WIRE_LAYER}: r = {result['resistance'] * 1000:.2f} ohm/um, c = {result['capacitance']:.4f} fF/um ({result['rc_file']})")
    print(f"driver        {DRIVER}{FLAVOR}: R_d = {result['drive']:.3f} kohm ({result['arc']}, {result['driver_library']})")
    print(f"load          C_in = {result['load']:.3f} fF ({result['load_pin']}, largest kit input)")
    print("formula       R_d c L + r L (c L / 2 + C_in) = budget, L = 2 D")
    print(f"detour        L = {result['length']:.2f} um")
    print(f"FIGURE cluster_distance_um {result['distance']}")

    if arguments.check is not None:
        if arguments.check != result["distance"]:
            print(f"specification states {arguments.check} um, the model gives {result['distance']} um")
            print("DISTANCE FAIL")
            sys.exit(1)
        print("DISTANCE PASS")


if __name__ == "__main__":
    main()
