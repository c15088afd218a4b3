#!/usr/bin/env python3
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001
LARGE_GROUP = 128  # flops, for a register group to be listed by itself
CONE_DEPTH = 3  # logic levels searched in front of a flop's D for its enable
CONTROL_SHARE = 16  # flops of the group that must share a cone input to make it a control
MAX_LEAVES = 16
MAX_CONTROLS = 6
GATING_GROUPS = [
    ("u_weight_pipe.record", "u_weight_pipe.record["),
    ("u_weight_pipe.lane_weight", "u_weight_pipe.lane_weight["),
    ("u_realign.fifo", "u_realign.fifo["),
    ("u_desc_queue.entry_*", "u_desc_queue.entry_"),
]
SRAM_PIN_GROUPS = ["addr_in", "wd_in", "w_mask_in", "we_in", "ce_in"]
VTS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}
REPAIR_NAME = re.compile(r"^(rebuffer|input|output|load_slew)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(message)
    print("BREAKDOWN FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def mw(watts):
    return watts * 1e3


def short(cell):
    return cell.split("_ASAP7")[0]


# INPUT FILES
def read_table(path, columns):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} has the columns {header}, not {columns}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path} line {number} is not parsed: {line.strip()}")
            rows.append(fields)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def read_power(path):
    power = {}
    for name, cell, *values in read_table(path, POWER_COLUMNS):
        try:
            power[plain(name)] = (cell, *[float(value) for value in values])
        except ValueError:
            fail(f"{path}: the power of {name} is not parsed")
    return power


def read_activity(path):
    if not path.is_file():
        fail(f"missing {path}")
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = []
    for number, line in enumerate(open(path), 1):
        match = entry.match(line.rstrip("\n"))
        if match and not trailer:
            try:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number} is not parsed: {line.strip()}")
        elif line.strip():
            if match:
                fail(f"{path} line {number}: an activity follows the annotation loop")
            trailer.append(line)
    # Sign-off's file ends with the loop that applies the table; anything else is not understood.
    text = "".join(trailer)
    if len(trailer) > 10 or "sta::set_power_pin_activity" not in text or "sta::set_power_input_port_activity" not in text:
        fail(f"{path} holds lines that are not parsed: {text.strip()[:200]}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_units(path):
    if not path.is_file():
        fail(f"missing {path}")
    units = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 2 or words[1].isdigit():
            fail(f"{path} line {number} is not parsed: {line.strip()}")
        units.append((words[0], words[1:]))
    if not units:
        fail(f"{path} lists no unit")
    return units


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^&|()']", text.replace(" ", "*"))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


# Truth tables are Python integers with one bit for each assignment of the leaves.
def truth_table(node, masks, full):
    kind = node[0]
    if kind == "pin":
        return masks[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full ^ truth_table(node[1], masks, full)
    left, right = truth_table(node[1], masks, full), truth_table(node[2], masks, full)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def leaf_mask(index, count):
    step = 1 << index
    mask = ((1 << step) - 1) << step
    length = 2 * step
    while length < 1 << count:
        mask |= mask << length
        length *= 2
    return mask


def load_share(tree, leaves, feedback, controls, duties):
    """Share of cycles in which the controls make the cone independent of the flop's own output."""
    count = len(leaves)
    full = (1 << (1 << count)) - 1
    masks = {key: leaf_mask(index, count) for key, index in leaves.items()}
    table = truth_table(tree, masks, full)
    depends = (table ^ (table >> (1 << leaves[feedback]))) & (full ^ masks[feedback])
    if not depends or not controls:
        return None
    share = 0.0
    for bits in range(1 << len(controls)):
        match = full
        weight = 1.0
        for index, key in enumerate(controls):
            if bits >> index & 1:
                match &= masks[key]
                weight *= duties[key]
            else:
                match &= full ^ masks[key]
                weight *= 1.0 - duties[key]
        if not depends & match:
            share += weight
    return share


# NETLIST
class Netlist:
    def __init__(self, cells, power, rows):
        self.cells = cells
        self.power = power
        self.terms = defaultdict(list)
        self.pins = defaultdict(dict)
        for net, inst, pin, direction in rows:
            net, inst = plain(net), plain(inst)
            self.terms[net].append((inst, pin, direction))
            if inst:
                self.pins[inst][pin] = net
        self.kind = {}
        for inst, (cell, *_) in power.items():
            if cell not in cells:
                fail(f"{inst} is a {cell}, which the layout's masters do not hold")
            info = cells[cell]
            clocked = any(clock for _, clock, _ in info["pins"].values())
            stored = any(direction == "output" and function for direction, _, function in info["pins"].values())
            if not info["liberty"]:
                self.kind[inst] = "physical"
            elif cell.startswith("fakeram"):
                self.kind[inst] = "macro"
            elif clocked and stored:
                self.kind[inst] = "register"
            elif clocked:
                self.kind[inst] = "gate"
            elif info["buffer"] or info["inverter"]:
                self.kind[inst] = "buffer"
            else:
                self.kind[inst] = "logic"

    def info(self, inst):
        return self.cells[self.power[inst][0]]

    def driver(self, net):
        for inst, pin, direction in self.terms[net]:
            if (direction == "OUTPUT") == bool(inst):
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.terms[net] if (direction == "INPUT") == bool(inst)]

    def nets(self, inst, direction):
        pins = self.info(inst)["pins"]
        return [net for pin, net in self.pins[inst].items() if pins.get(pin, ("",))[0] == direction]

    def clock_pin(self, inst):
        return next((pin for pin, (_, clock, _) in self.info(inst)["pins"].items() if clock), None)

    def clock_input(self, inst):
        if self.kind[inst] == "gate":
            return self.pins[inst][self.clock_pin(inst)]
        return self.nets(inst, "input")[0]


# TABLES
class Report:
    def __init__(self):
        self.text = []
        self.rst = []

    def table(self, title, header, rows, note=None):
        self.text.append("")
        self.text.append(title)
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        for row in [header] + rows:
            self.text.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                       for index, (cell, width) in enumerate(zip(row, widths))))
        if note:
            self.text.append(note)
        self.rst.append(f".. list-table:: {title}\n   :header-rows: 1\n")
        for row in [header] + rows:
            self.rst.append("   * - " + "\n     - ".join(str(cell) for cell in row))
        self.rst.append("")


def main():
    for name in ("BREAKDOWN_OUT", "BREAKDOWN_RUN"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    out = Path(os.environ["BREAKDOWN_OUT"])
    run = Path(os.environ["BREAKDOWN_RUN"])
    units_file = Path(os.environ.get("BREAKDOWN_UNITS", "flow/spare_units.txt"))

    # INPUTS
    cells = {}
    for name, area, liberty, buffer, inverter, pins in read_table(out / "cells.tsv", ["cell", "area_um2", "liberty", "buffer", "inverter", "pins"]):
        cell_pins = {}
        for pin in filter(None, pins.split(";")):
            if pin.count(":") < 3:
                fail(f"pin {pin} of {name} in cells.tsv is not parsed")
            pin_name, direction, clock, function = pin.split(":", 3)
            cell_pins[pin_name] = (direction, clock == "1", function)
        cells[name] = {"area": float(area), "liberty": liberty == "1", "buffer": buffer == "1", "inverter": inverter == "1", "pins": cell_pins}
    power = read_power(out / "instances.tsv")
    clock_pass = read_power(out / "clock_pins.tsv")
    reference = read_power(run / "power/instances.tsv")
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "period_clk_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path} gives no {key}")
    period = figures["period_clk_ns"] * 1e-9
    activity = read_activity(run / "activity/activity.tcl")
    units = read_units(units_file)
    netlist = Netlist(cells, power, read_table(out / "nets.tsv", ["net", "instance", "pin", "direction"]))
    kind = netlist.kind
    for inst, value in power.items():
        if kind[inst] == "physical" and value[4] != 0.0:
            fail(f"{inst} ({value[0]}) has no Liberty model but draws power")
    standard = [inst for inst in power if kind[inst] not in ("physical", "macro")]
    registers = [inst for inst in power if kind[inst] == "register"]

    def toggles(inst, pin):
        key = f"{inst}.{pin}"
        if key not in activity:
            fail(f"no activity for pin {key}")
        return activity[key][0]

    # SIGN-OFF'S FIGURES
    if set(reference) != set(power):
        fail(f"{len(set(reference) ^ set(power))} instances differ from the sign-off run's list")
    total = sum(power[inst][4] for inst in standard)
    reference_total = sum(reference[inst][4] for inst in standard)
    report_total = (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3
    worst = max(abs(power[inst][4] - reference[inst][4]) for inst in standard)
    print(f"standard cells: {mw(total):.4f} mW here, {mw(reference_total):.4f} mW in sign-off's instances.tsv, "
          f"{mw(report_total):.4f} mW as power_mw less macro_power_mw in its report.json")
    print(f"largest difference of one instance from sign-off's: {worst * 1e6:.6f} uW")
    for label, value in (("instances.tsv", reference_total), ("report.json", report_total)):
        if abs(total - value) > TOLERANCE * value:
            fail(f"standard-cell power {mw(total):.4f} mW is not within 0.1% of sign-off's {mw(value):.4f} mW ({label})")

    # CLOCK-PIN EVALUATION
    flop_clock = {}
    quiet = 0
    for inst in registers:
        if inst not in clock_pass:
            fail(f"register {inst} has no clock-pin evaluation")
        flop_clock[inst] = clock_pass[inst][1]
        if flop_clock[inst] > power[inst][1] * (1 + TOLERANCE):
            fail(f"the clock-pin part of {inst} exceeds its internal power")
        # A flop whose other pins did not toggle must keep its whole internal power.
        pins = netlist.info(inst)["pins"]
        if all(toggles(inst, pin) == 0.0 for pin, (_, clock, _) in pins.items() if not clock and pin in netlist.pins[inst]):
            quiet += 1
            if abs(flop_clock[inst] - power[inst][1]) > TOLERANCE * power[inst][1]:
                fail(f"{inst} toggles only its clock, yet its clock-pin part differs from its internal power")
    print(f"{quiet} flops toggle only their clock and kept their internal power in the clock-pin evaluation")

    # CLOCK TREE, FROM THE SINKS BACK TO THE PORTS
    sinks = [inst for inst in power if kind[inst] in ("register", "macro") and netlist.clock_pin(inst) in netlist.pins[inst]]
    roots = set()
    tree = set()
    for sink in sinks:
        net = netlist.pins[sink][netlist.clock_pin(sink)]
        while True:
            source = netlist.driver(net)
            if source is None:
                fail(f"clock net {net} of {sink} has no driver")
            inst = source[0]
            if not inst:
                roots.add(source[1])
                break
            if kind[inst] not in ("buffer", "gate"):
                fail(f"the clock of {sink} passes {inst} ({power[inst][0]}), neither a buffer, an inverter nor a clock gate")
            if inst in tree:
                break
            tree.add(inst)
            net = netlist.clock_input(inst)

    # and forward from the ports, for branches that reach no sink
    stack = [net for net in netlist.terms if any(not inst and pin in roots for inst, pin, _ in netlist.terms[net])]
    seen = set(stack)
    stray = []
    reached = set()
    while stack:
        for inst, pin in netlist.loads(stack.pop()):
            if inst and (kind[inst] == "buffer" or (kind[inst] == "gate" and pin == netlist.clock_pin(inst))):
                reached.add(inst)
                for net in netlist.nets(inst, "output"):
                    if net not in seen:
                        seen.add(net)
                        stack.append(net)
            elif not inst or pin != netlist.clock_pin(inst):
                stray.append(f"{inst or 'port'}/{pin}")
    gates = [inst for inst in tree if kind[inst] == "gate"]
    print(f"clock ports {' '.join(sorted(roots))}: {len(tree)} tree cells ({len(gates)} clock gates: "
          f"{' '.join(sorted(gates))}) over {len(sinks)} sinks")
    if reached - tree:
        print(f"{len(reached - tree)} buffers on the clock nets reach no sink and count with the tree")
    if stray:
        print(f"{len(stray)} clock-net loads are not clock pins: {' '.join(stray[:5])}")
    tree |= reached
    if not tree or not gates:
        fail("no clock tree or clock gate was found")

    # ROLES
    role = {}
    for inst in standard:
        if inst in tree:
            role[inst] = "gate" if kind[inst] == "gate" else "tree"
        elif kind[inst] == "register":
            role[inst] = "register"
        elif HOLD_NAME.match(inst):
            if kind[inst] != "buffer":
                fail(f"{inst} is named as a hold buffer but is a {power[inst][0]}")
            role[inst] = "hold"
        elif REPAIR_NAME.match(inst):
            role[inst] = "repair"
        elif kind[inst] == "gate":
            fail(f"clock gate {inst} is on no clock net")
        else:
            role[inst] = "logic"

    def dynamic(inst):
        return power[inst][1] + power[inst][2]

    # CLASSES
    report = Report()
    classes = [
        ("clock tree buffers and inverters", sum(dynamic(i) for i in standard if role[i] == "tree")),
        ("clock gates", sum(dynamic(i) for i in standard if role[i] == "gate")),
        ("flop clock pins", sum(flop_clock.values())),
        ("register internal, less clock pins", sum(power[i][1] - flop_clock[i] for i in registers)),
        ("register output switching", sum(power[i][2] for i in registers)),
        ("combinational logic", sum(dynamic(i) for i in standard if role[i] == "logic")),
        ("setup and port repair buffers", sum(dynamic(i) for i in standard if role[i] == "repair")),
        ("hold buffers", sum(dynamic(i) for i in standard if role[i] == "hold")),
    ]
    leakage = Counter()
    for inst in standard:
        vt = next((label for suffix, label in VTS.items() if power[inst][0].endswith(suffix)), None)
        if vt is None:
            fail(f"{inst} ({power[inst][0]}) has no threshold voltage in its name")
        leakage[vt] += power[inst][3]
    classes += [(f"leakage, {vt}", leakage[vt]) for vt in ("LVT", "SLVT", "RVT")]
    class_sum = sum(value for _, value in classes)
    if abs(class_sum - total) > TOLERANCE * total:
        fail(f"the classes add up to {mw(class_sum):.4f} mW, not to the total {mw(total):.4f} mW")
    empty = [label for label, value in classes if value <= 0.0]
    if empty:
        fail(f"class {empty[0]} is empty")
    spares = [inst for inst in standard if inst.startswith("spare_")]
    if not spares:
        fail("no spare cell (spare_*) was found")
    spare_leakage = sum(power[i][3] for i in spares)
    clock_network = sum(value for _, value in classes[:3])
    tree_power = sum(power[i][4] for i in standard if role[i] in ("tree", "gate"))
    counts = Counter(role[i] for i in standard)
    print(f"{len(standard)} standard cells: {counts['register']} flops, {counts['tree']} tree buffers and inverters, "
          f"{counts['gate']} clock gates, {counts['logic']} logic, {counts['repair']} repair buffers, {counts['hold']} hold buffers; "
          f"{len(spares)} of them spare cells and their ties, {mw(sum(dynamic(i) for i in spares)):.4f} mW dynamic, "
          f"of which {mw(sum(flop_clock[i] for i in spares if i in flop_clock)):.4f} mW in the clock pins of "
          f"{sum(1 for i in spares if i in flop_clock)} spare flops")
    print(f"tree cells and clock gates with leakage {mw(tree_power):.3f} mW, sign-off's clock_power_mw {figures['clock_power_mw']:.3f}")

    def share(value):
        return f"{100.0 * value / total:.1f}"

    rows = []
    for index, (label, value) in enumerate(classes):
        rows.append([label, f"{mw(value):.3f}", share(value)])
        if index == 2:
            rows.append(["clock network, the three above", f"{mw(clock_network):.3f}", share(clock_network)])
    rows.append(["standard cells", f"{mw(total):.3f}", "100.0"])
    report.table("Standard-cell power by class", ["class", "mW", "share %"], rows,
                 f"spare cells and their ties leak {mw(spare_leakage) * 1e3:.2f} uW, "
                 f"{100.0 * spare_leakage / sum(leakage.values()):.1f}% of all leakage")

    # UNITS OF REGISTERS, SRAMS AND CLOCK TREE CELLS
    def unit_of_name(inst):
        if re.match(r"spare_c\d+_", inst):
            return "spares"
        for unit, prefixes in units:
            if inst.startswith(f"spare_{unit}_") or any(inst.startswith(prefix) for prefix in prefixes):
                return unit
        return None

    unit = {}
    unnamed = []
    for inst in power:
        if kind[inst] in ("register", "macro"):
            unit[inst] = unit_of_name(inst)
            if unit[inst] is None:
                unnamed.append(inst)
                unit[inst] = "top"
    if unnamed:
        print(f"{len(unnamed)} registers or SRAMs match no unit and count as top: {' '.join(unnamed[:5])}")
    clocked_units = defaultdict(set)
    gated_by = defaultdict(set)
    for sink in sinks:
        net = netlist.pins[sink][netlist.clock_pin(sink)]
        while True:
            inst = netlist.driver(net)[0]
            if not inst:
                break
            clocked_units[inst].add(unit[sink])
            if kind[inst] == "gate":
                gated_by[sink].add(inst)
            net = netlist.clock_input(inst)
    rows = []
    for gate in sorted(gates):
        key = f"{gate}.ENA"
        if key not in activity:
            fail(f"no activity for the clock gate enable {key}")
        below = sum(1 for sink in sinks if kind[sink] == "register" and gate in gated_by[sink])
        clock = sum(flop_clock[sink] for sink in sinks if gate in gated_by[sink])
        rows.append([gate, below, f"{100.0 * activity[key][1]:.1f}", f"{mw(clock):.3f}", f"{mw(power[gate][4]) * 1e3:.2f}"])
    report.table("Root clock gates", ["gate", "flops", "enable high %", "clock pins below, mW", "gate uW"], rows)

    for inst in tree:
        labels = clocked_units[inst]
        unit[inst] = (next(iter(labels)) if len(labels) == 1 else "shared") if labels else "top"

    # UNITS OF OTHER CELLS, BY THE REGISTERS, SRAMS AND PORTS THAT THEIR OUTPUTS REACH
    reach = {}
    unloaded = []
    loops = 0
    for start in standard:
        if start in reach or start in unit:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            inst, done = stack.pop()
            if done:
                on_path.discard(inst)
                labels = set()
                for net in netlist.nets(inst, "output"):
                    for load, _ in netlist.loads(net):
                        if not load:
                            labels.add("top")
                        elif load in unit:
                            labels.add(unit[load])
                        elif load in reach:
                            labels |= reach[load]
                if not labels:
                    unloaded.append(inst)
                    labels = {unit_of_name(inst) or "top"}
                reach[inst] = labels
                continue
            if inst in reach:
                continue
            on_path.add(inst)
            stack.append((inst, True))
            for net in netlist.nets(inst, "output"):
                for load, _ in netlist.loads(net):
                    if load and load not in unit and load not in reach and kind[load] != "physical":
                        if load in on_path:
                            loops += 1
                        else:
                            stack.append((load, False))
    if loops:
        print(f"{loops} combinational loops were cut while tracing forward")
    if unloaded:
        print(f"{len(unloaded)} cells drive no load and go to a unit by name, or to top: "
              f"{', '.join(f'{count} {cell}' for cell, count in Counter(short(power[i][0]) for i in unloaded).most_common())}")
    for inst, labels in reach.items():
        unit[inst] = next(iter(labels)) if len(labels) == 1 else "shared"

    # BY UNIT
    columns = ("clock", "register", "comb", "hold", "leakage", "total")
    by_unit = defaultdict(Counter)
    for inst in standard:
        row = by_unit[unit[inst]]
        if role[inst] == "register":
            row["flops"] += 1
            row["clock"] += flop_clock[inst]
            row["register"] += dynamic(inst) - flop_clock[inst]
        elif role[inst] in ("tree", "gate"):
            row["clock"] += dynamic(inst)
        elif role[inst] == "hold":
            row["hold"] += dynamic(inst)
        else:
            row["comb"] += dynamic(inst)
        row["leakage"] += power[inst][3]
        row["total"] += power[inst][4]
    known = [name for name, _ in units] + ["spares", "shared", "top"]
    for name in by_unit:
        if name not in known:
            fail(f"cells went to an unknown unit {name}")
    unit_sum = sum(row["total"] for row in by_unit.values())
    if abs(unit_sum - total) > TOLERANCE * total:
        fail(f"the units add up to {mw(unit_sum):.4f} mW, not to {mw(total):.4f} mW")
    rows = [[name, by_unit[name]["flops"]] + [f"{mw(by_unit[name][key]):.3f}" for key in columns]
            for name in sorted(by_unit, key=lambda name: -by_unit[name]["total"])]
    rows.append(["all", sum(row["flops"] for row in by_unit.values())]
                + [f"{mw(sum(row[key] for row in by_unit.values())):.3f}" for key in columns])
    report.table("Standard-cell power by unit (mW)", ["unit", "flops", "clock network", "register", "comb", "hold", "leakage", "total"], rows)

    # HOLD BUFFERS BY ENDPOINT
    holds = [inst for inst in standard if role[inst] == "hold"]
    if not holds:
        fail("no hold buffer (hold*) was found")
    endpoints = {}
    for start in holds:
        if start in endpoints:
            continue
        chain = []
        stack = [start]
        while stack:
            inst = stack.pop()
            chain.append(inst)
            for net in netlist.nets(inst, "output"):
                stack += [load for load, _ in netlist.loads(net) if load and role.get(load) == "hold" and load not in endpoints]
        for inst in reversed(chain):
            found = set()
            for net in netlist.nets(inst, "output"):
                for load, pin in netlist.loads(net):
                    found |= endpoints.get(load, set()) if role.get(load) == "hold" else {(load, pin)}
            endpoints[inst] = found

    def fed_from_port(inst):
        seen = set()
        while inst not in seen:
            seen.add(inst)
            source = netlist.driver(netlist.nets(inst, "input")[0])
            if source is None:
                return False
            if not source[0]:
                return True
            inst = source[0]
            if not (kind[inst] == "buffer" and netlist.info(inst)["buffer"]):
                return False
        return False

    macro_pins = {pin.split("[")[0] for inst in power if kind[inst] == "macro" for pin in netlist.info(inst)["pins"]}
    sram_groups = [group for group in SRAM_PIN_GROUPS if group in macro_pins]
    absent = [group for group in SRAM_PIN_GROUPS if group not in macro_pins]
    order = [f"SRAM {group}" for group in sram_groups] + ["SRAM other", "scan stitch", "port inputs", "other"]

    def endpoint_class(load, pin):
        if load and kind[load] == "macro":
            group = pin.split("[")[0]
            return f"SRAM {group}" if group in sram_groups else "SRAM other"
        if load and kind[load] == "register" and pin == "SI":
            return "scan stitch"
        return "other"

    hold_rows = defaultdict(lambda: {"cells": 0, "endpoints": set(), "area": 0.0, "dynamic": 0.0, "leakage": 0.0})
    mixed = 0
    from_ports = Counter()
    for inst in holds:
        if not endpoints[inst]:
            fail(f"hold buffer {inst} reaches no endpoint")
        found = {endpoint_class(*point) for point in endpoints[inst]}
        first = min(found, key=order.index)
        if fed_from_port(inst):
            label = "port inputs"
            from_ports[first] += 1
        else:
            label = first
            mixed += len(found) > 1
        row = hold_rows[label]
        row["cells"] += 1
        row["endpoints"] |= endpoints[inst]
        row["area"] += netlist.info(inst)["area"]
        row["dynamic"] += dynamic(inst)
        row["leakage"] += power[inst][3]
    if sum(row["cells"] for row in hold_rows.values()) != len(holds):
        fail("hold buffers were lost between the endpoint classes")
    other_pins = Counter(f"{short(power[load][0]) if load else 'port'}/{pin}" for load, pin in hold_rows["other"]["endpoints"])
    rows = []
    for label in order:
        if label == "SRAM other" and label not in hold_rows:
            continue
        row = hold_rows[label]
        rows.append([label, row["cells"], len(row["endpoints"]), f"{row['area']:.1f}", f"{mw(row['dynamic']):.3f}",
                     f"{mw(row['leakage']) * 1e3:.2f}"])
    everything = hold_rows.values()
    rows.append(["all", len(holds), len(set().union(*(row["endpoints"] for row in everything))),
                 f"{sum(row['area'] for row in everything):.1f}", f"{mw(sum(row['dynamic'] for row in everything)):.3f}",
                 f"{mw(sum(row['leakage'] for row in everything)) * 1e3:.2f}"])
    sizes = Counter(short(power[inst][0]) for inst in holds)
    report.table("Hold buffers by endpoint", ["endpoint", "cells", "endpoints", "area um2", "dynamic mW", "leakage uW"], rows,
                 f"cells: {', '.join(f'{count} {size}' for size, count in sorted(sizes.items()))}; "
                 f"{mixed} reach more than one class and count under the first listed; "
                 f"port-fed cells by endpoint: {', '.join(f'{count} {name}' for name, count in from_ports.most_common())}; "
                 f"other endpoints: {', '.join(f'{count} {name}' for name, count in other_pins.most_common(6))}"
                 + (f"; the SRAM has no {', '.join(absent)} pin" if absent else ""))

    # SRAM ENABLES
    srams = sorted(inst for inst in power if kind[inst] == "macro")
    if not srams:
        fail("the layout holds no SRAM")
    rows = []
    sums = Counter()
    for inst in srams:
        row = [inst]
        for pin in ("ce_in", "we_in"):
            key = f"{inst}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            rate, duty = activity[key]
            row += [f"{100.0 * duty:.1f}", f"{rate * period:.3f}"]
            sums[pin, 0] += 100.0 * duty
            sums[pin, 1] += rate * period
        rows.append(row)
    rows.append(["mean", f"{sums['ce_in', 0] / len(srams):.1f}", f"{sums['ce_in', 1] / len(srams):.3f}",
                 f"{sums['we_in', 0] / len(srams):.1f}", f"{sums['we_in', 1] / len(srams):.3f}"])
    report.table("SRAM enables", ["SRAM", "ce_in high %", "ce_in toggles/cycle", "we_in high %", "we_in toggles/cycle"], rows)

    # REGISTER GROUPS AND THEIR LOAD ENABLES
    def pin_key(source):
        inst, pin = source
        return f"{inst}.{pin}" if inst else pin

    parsed = {}

    def cone(net, depth, leaves):
        source = netlist.driver(net)
        if source is None:
            fail(f"net {net} in a register's D cone has no driver")
        inst, pin = source
        if inst and kind[inst] == "buffer":
            inner = cone(netlist.nets(inst, "input")[0], depth, leaves)
            return ("not", inner) if netlist.info(inst)["inverter"] else inner
        if inst and kind[inst] == "logic" and depth > 0:
            function = netlist.info(inst)["pins"][pin][2]
            if function:
                if function not in parsed:
                    try:
                        parsed[function] = parse_function(function)
                    except (ValueError, IndexError):
                        fail(f"the Liberty function {function} of {power[inst][0]} is not parsed")
                return substitute(parsed[function], inst, depth, leaves)
        leaves.setdefault(pin_key(source), len(leaves))
        return ("pin", pin_key(source))

    def substitute(node, inst, depth, leaves):
        if node[0] == "pin":
            if node[1] not in netlist.pins[inst]:
                fail(f"input {node[1]} of {inst} is not connected")
            return cone(netlist.pins[inst][node[1]], depth - 1, leaves)
        if node[0] == "const":
            return node
        return (node[0],) + tuple(substitute(child, inst, depth, leaves) for child in node[1:])

    members = defaultdict(list)
    for inst in registers:
        if inst.startswith("spare_"):
            continue
        label = next((label for label, prefix in GATING_GROUPS if inst.startswith(prefix)), None)
        members[label or re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", inst))].append(inst)
    chosen = [label for label, _ in GATING_GROUPS]
    for label in chosen:
        if not members.get(label):
            fail(f"register group {label} holds no flop")
    chosen += sorted((label for label in members if label not in chosen and len(members[label]) >= LARGE_GROUP),
                     key=lambda label: -len(members[label]))

    # Each flop's D is written out over its first logic levels, one more at a time until the
    # enable shows. Cone inputs that CONTROL_SHARE or more flops of the group share are its
    # controls (enables, resets), the others data. A flop loads in a cycle when the controls make
    # D independent of the flop's own output. Where there are several controls their duties are
    # taken as independent, which is only an estimate.
    rows = []
    notes = []
    named = [label for label, _ in GATING_GROUPS]
    idle_sums = Counter()
    for label in chosen:
        flops = members[label]
        shares = {}
        several = 0
        outcome = {}
        for depth in range(1, CONE_DEPTH + 1):
            cones = {}
            uses = Counter()
            for flop in flops:
                leaves = {}
                cones[flop] = (cone(netlist.pins[flop]["D"], depth, leaves), leaves)
                uses.update(list(leaves))
            for flop in flops:
                if flop in shares:
                    continue
                expression, leaves = cones[flop]
                feedback = f"{flop}.QN"
                if feedback not in leaves:
                    outcome[flop] = "no feedback"
                    continue
                controls = [key for key in leaves if key != feedback and uses[key] >= CONTROL_SHARE]
                if len(leaves) > MAX_LEAVES or len(controls) > MAX_CONTROLS:
                    outcome[flop] = "too wide"
                    continue
                for key in controls:
                    if key not in activity:
                        fail(f"no activity for the control {key}")
                value = load_share(expression, leaves, feedback, controls, {key: activity[key][1] for key in controls})
                if value is None:
                    outcome[flop] = "no control"
                    continue
                shares[flop] = value
                several += len(controls) > 1
                outcome.pop(flop, None)
        outcome = Counter(outcome.values())
        d_changes = sum(toggles(flop, "D") for flop in flops) * period / len(flops)
        q_changes = sum(toggles(flop, "QN") for flop in flops) * period / len(flops)
        clock = sum(flop_clock[flop] for flop in flops)
        idle = "-"
        found = f"{len(shares)} of {len(flops)}"
        if shares:
            active = sum(shares.values()) / len(shares)
            enable = f"{100.0 * active:.1f}"
            idle = f"{mw(clock * (1.0 - active)):.3f}"
            idle_sums["listed"] += clock * (1.0 - active)
            if label in named:
                idle_sums["named"] += clock * (1.0 - active)
            if several:
                notes.append(f"{label}: {several} flops with more than one control")
        elif outcome["no feedback"] == len(flops):
            enable = "none, loads every cycle"
            found = "-"
        else:
            enable = "not found"
        if outcome and shares:
            notes.append(f"{label}: {', '.join(f'{count} {why}' for why, count in outcome.items())}")
        rows.append([label, len(flops), f"{100.0 * d_changes:.1f}", f"{100.0 * q_changes:.1f}", enable, found,
                     f"{1e6 * clock / len(flops):.3f}", f"{mw(clock):.3f}", idle])
    report.table("Register groups: loads and clock-pin power",
                 ["group", "flops", "D changes %", "Q changes %", "enable active %", "enable found", "clock pin uW/flop",
                  "clock pins mW", "clock pins, cycles without load, mW"], rows,
                 f"rates are per core clock cycle of {period * 1e12:.1f} ps; " + "; ".join(notes)
                 + f"\nclock pins in cycles without load: {mw(idle_sums['named']):.3f} mW in the first {len(named)} groups "
                 f"({share(idle_sums['named'])}% of the standard cells), {mw(idle_sums['listed']):.3f} mW in all listed groups with an enable "
                 f"({share(idle_sums['listed'])}%)")

    text = "\n".join(report.text).lstrip("\n") + "\n"
    print(text, end="")
    (out / "breakdown.txt").write_text(text)
    (out / "breakdown.rst").write_text("\n".join(report.rst))
    print("BREAKDOWN PASS")


if __name__ == "__main__":
    main()
