#!/usr/bin/env python3
"""Registers outside the synchronizer wrappers that sample an asynchronous signal.

The check reads the whole design as generic gates from synthesis, flattened, and the RTL files
that name the wrappers' instances. A register is a flop bit, or an input pin of an SRAM or a clock
gate. A register outside the wrappers breaks the rule when:

- its D, enable or reset logic reads a register of another clock, unless it is a flop that loads
  that word only while an enable of its own clock, which reads a wrapper's output, is high and
  nothing of the other clock reaches that enable (the held word of a handshake);
- its logic reads an input listed with --async-input;
- its logic reads a flop with an asynchronous set or reset (a reset synchronizer's output) and,
  with that output at 1 and every other input unknown, its next value is unknown (it reads the
  reset as data);
- it copies such outputs: with all of them at 0 its next value is a constant, so the flop only
  passes a reset's edge on, and some register other than a wrapper's first stage reads it.

It also checks that the power recovery's kept-cell patterns, read from the layout settings, match
every wrapper flop and no other flop, by the generic netlist's cell names.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import reset_reads as rr  # noqa: E402

X = rr.X


def tcl_match(pattern, name):
    # Tcl's string match: * and ? are wild, [..] is a set, a backslash quotes the next character.
    regex, position = "", 0
    while position < len(pattern):
        char = pattern[position]
        if char == "*":
            regex += ".*"
        elif char == "?":
            regex += "."
        elif char == "[":
            end = pattern.find("]", position + 1)
            if end < 0:
                raise rr.Unreadable(f"pattern {pattern} has an open set")
            regex += "[" + pattern[position + 1:end].replace("\\", "\\\\") + "]"
            position = end
        elif char == "\\" and position + 1 < len(pattern):
            position += 1
            regex += re.escape(pattern[position])
        else:
            regex += re.escape(char)
        position += 1
    return re.fullmatch(regex, name, re.S) is not None


def kept_patterns(settings):
    if not settings.is_file():
        raise rr.Unreadable(f"{settings} is missing")
    found = re.findall(r"^\s*set\s+recover_kept_cells\s+\{([^}]*)\}", settings.read_text(), re.M)
    if len(found) != 1 or not found[0].split():
        raise rr.Unreadable(f"{settings} sets recover_kept_cells {len(found)} times, or to nothing")
    return found[0].split()


def wrapper_instances(files, modules):
    names = defaultdict(set)
    pattern = re.compile(
        r"\b(" + "|".join(map(re.escape, modules)) + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(",
        re.S,
    )
    for path in files:
        if not path.is_file():
            raise rr.Unreadable(f"{path} is missing")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        for module, instance in pattern.findall(text):
            if not re.search(r"\bmodule\s+" + re.escape(instance) + r"\b", text):
                names[instance].add(module)
    for module in modules:
        if not any(module in found for found in names.values()):
            raise rr.Unreadable(f"no instance of the wrapper {module} in the RTL")
    return names


def parent(name):
    # The instance that holds a cell: the name up to its last dot outside brackets
    depth, cut = 0, -1
    for position, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            cut = position
    return name[:cut] if cut >= 0 else ""


def leaf(path):
    return re.sub(r"\[\d+\]$", "", path.rsplit(".", 1)[-1]) if path else ""


class Clocks:
    """The clock port behind each flop, SRAM and clock gate, through buffers and clock gates."""

    def __init__(self, netlist, design):
        self.design = design
        self.cells = {rr.plain(name): (cell, pins) for cell, name, pins in netlist.instances}
        self.gate_inputs = {output: (inputs, name) for output, function, inputs, name in design.gates}
        self.buffers = {
            rr.plain(name) for cell, name, pins in netlist.instances if cell == "$_BUF_"
        } | {name for _, _, _, name in design.gates if name == "assign"}

    def of_net(self, net, seen=()):
        if net in seen:
            raise rr.Unreadable(f"clock loop at {self.design.names[net]}")
        driver = self.design.driver.get(net)
        if driver is None:
            raise rr.Unreadable(f"clock net {self.design.names[net]} has no driver")
        kind, name = driver
        if kind == "port":
            return name
        if kind == "gate" and name in self.buffers:
            inputs, _ = self.gate_inputs[net]
            return self.of_net(inputs[0], seen + (net,))
        if kind == "cell" and name in self.cells:
            cell, pins = self.cells[name]
            if re.fullmatch(r"ICGx\w+", cell) and len(pins.get("CLK", [])) == 1:
                return self.of_net(self.design.net(pins["CLK"][0]), seen + (net,))
        raise rr.Unreadable(f"clock net {self.design.names[net]} comes from {kind} {name}, not a port")

    def of_cell(self, name, pin):
        cell, pins = self.cells[name]
        if len(pins.get(pin, [])) != 1:
            raise rr.Unreadable(f"{name} has no one-bit clock pin {pin}")
        return self.of_net(self.design.net(pins[pin][0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gates", type=Path, help="generic gate netlist of the design, flattened")
    parser.add_argument("--rtl", type=Path, action="append", default=[], help="an RTL file of the design")
    parser.add_argument("--wrapper", action="append", default=[], help="a synchronizer wrapper module")
    parser.add_argument("--async-input", action="append", default=[], help="an input port that may change at any time")
    parser.add_argument("--settings", type=Path, required=True, help="layout settings that set recover_kept_cells")
    arguments = parser.parse_args()

    try:
        if not arguments.rtl or not arguments.wrapper:
            raise rr.Unreadable("no RTL file or no wrapper module given")
        patterns = kept_patterns(arguments.settings)
        instances = wrapper_instances(arguments.rtl, arguments.wrapper)
        if not arguments.gates.is_file():
            raise rr.Unreadable(f"{arguments.gates} is missing")
        netlist = rr.Netlist(arguments.gates.read_text())
        design = rr.Design(netlist)
        design.check_driven()
        ordered = design.order()
        clocks = Clocks(netlist, design)
        for port in arguments.async_input:
            if port not in design.index or design.driver.get(design.index[port], (None,))[0] != "port":
                raise rr.Unreadable(f"input {port} not found")
        result = check(design, ordered, clocks, instances, arguments.async_input, patterns, netlist)
    except rr.Unreadable as error:
        print(f"sync_rule: cannot check: {error}")
        print("CHECK FAIL")
        sys.exit(2)

    violations, notes, summary = result
    for line in notes:
        print(line)
    for line in violations:
        print(f"VIOLATION {line}")
    print(summary + f", {len(violations)} violations")
    if violations:
        print("CHECK FAIL")
        sys.exit(1)
    print("CHECK PASS")


def check(design, ordered, clocks, instances, async_inputs, patterns, netlist):
    flop_names = {flop["name"] for flop in design.flops} | {name for name, _ in design.sources}

    # WRAPPERS
    # A flop is a wrapper's when the instance that holds it is a wrapper instance of the RTL.
    in_wrapper = {name for name in flop_names if leaf(parent(name)) in instances}
    seen_instances = {leaf(parent(name)) for name in in_wrapper}
    missing = sorted(set(instances) - seen_instances)
    if missing:
        raise rr.Unreadable(f"wrapper instances with no flop in the netlist: {', '.join(missing)}")
    first_stage = {name for name in in_wrapper if name.rsplit(".", 1)[-1].startswith("meta")}
    if not first_stage:
        raise rr.Unreadable("no wrapper first stage (meta) in the netlist")

    # CLOCK OF EACH FLOP AND PIN
    domain = {}
    for name in flop_names:
        domain[name] = clocks.of_cell(name, "C")
    sources = dict(design.sources)
    pin_owner = {}
    for label, net in design.pins:
        owner, pin = label.split("/", 1)
        cell = clocks.cells[owner][0]
        if cell.startswith("ICG"):
            pin_owner[label] = clocks.of_cell(owner, "CLK")
        elif cell.startswith("fakeram"):
            pin_owner[label] = clocks.of_cell(owner, "clk")
        else:
            raise rr.Unreadable(f"pin {label} of a cell {cell} with no known clock pin")
    clock_names = sorted(set(domain.values()) | set(pin_owner.values()))
    clock_bit = {name: 1 << position for position, name in enumerate(clock_names)}

    # LEAVES
    # Per net: the clocks of the registers in its cone, the wrapper outputs (by clock), the reset
    # outputs and the asynchronous inputs, each a bit mask.
    size = len(design.names)
    clock_mask = [0] * size
    wrapper_mask = [0] * size
    source_list = sorted(sources)
    source_bit = {name: 1 << position for position, name in enumerate(source_list)}
    source_mask = [0] * size
    async_mask = [0] * size
    flop_q = {flop["name"]: flop["q"] for flop in design.flops}
    flop_q.update(sources)
    for name, q in flop_q.items():
        clock_mask[q] = clock_bit[domain[name]]
        if name in in_wrapper:
            wrapper_mask[q] = clock_bit[domain[name]]
    for name, q in sources.items():
        source_mask[q] = source_bit[name]
    for cell, name, pins in netlist.instances:
        if cell.startswith("fakeram"):
            owner = rr.plain(name)
            for bit in pins.get("rd_out", []):
                clock_mask[design.net(bit)] = clock_bit[clocks.of_cell(owner, "clk")]
    for position, port in enumerate(async_inputs):
        async_mask[design.index[port]] = 1 << position
    for output, _, inputs, _ in ordered:
        for masks in (clock_mask, wrapper_mask, source_mask, async_mask):
            value = 0
            for net in inputs:
                value |= masks[net]
            masks[output] = value

    def cone(nets, masks):
        value = 0
        for net in nets:
            value |= masks[net]
        return value

    # READERS OF EACH FLOP
    # Which registers read a flop's Q, for the rule on copies of a reset
    readers_of = defaultdict(set)
    fanout = defaultdict(list)
    for output, _, inputs, _ in ordered:
        for net in inputs:
            fanout[net].append(output)

    def registers_reading(q):
        found, stack, seen = set(), [q], {q}
        while stack:
            net = stack.pop()
            for output in fanout[net]:
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
        seen_nets = seen
        for flop in design.flops:
            if any(net in seen_nets for net in rr.endpoint_inputs(flop)):
                found.add(flop["name"])
        for label, net in design.pins:
            if net in seen_nets:
                found.add(label)
        return found

    # ENDPOINTS
    endpoints = []
    for flop in design.flops:
        if flop["name"] in in_wrapper:
            continue
        endpoints.append((flop["name"], domain[flop["name"]], flop))
    for label, net in design.pins:
        endpoints.append((label, pin_owner[label], {"pin": net}))

    def inputs_of(item):
        return [item["pin"]] if "pin" in item else rr.endpoint_inputs(item)

    def evaluate(item, values):
        return values[item["pin"]] if "pin" in item else rr.next_state(item, values)

    base = [X] * size
    for net, value in design.leaves.items():
        base[net] = value
    for output, function, inputs, _ in ordered:
        base[output] = function(*(base[net] for net in inputs))

    violations = []
    held_words = 0
    reset_readers = 0
    copies = []

    # READS OF ANOTHER CLOCK AND OF ASYNCHRONOUS INPUTS
    for name, clock, item in endpoints:
        foreign = cone(inputs_of(item), clock_mask) & ~clock_bit[clock]
        if foreign:
            others = ", ".join(c for c in clock_names if foreign & clock_bit[c])
            enable = item.get("enable")
            shape = item.get("shape", "")
            qualified = (
                enable is not None
                and shape in ("enable", "reset, enable", "enable, reset")
                and not (cone([enable[0]], clock_mask) & ~clock_bit[clock])
                and cone([enable[0]], wrapper_mask) & clock_bit[clock]
                and not (item.get("reset") and cone([item["reset"][0]], clock_mask) & ~clock_bit[clock])
            )
            if qualified:
                held_words += 1
            else:
                violations.append(f"{name} ({clock}) reads a register of {others} outside a synchronizer")
        if cone(inputs_of(item), async_mask):
            ports = [port for position, port in enumerate(async_inputs) if cone(inputs_of(item), async_mask) >> position & 1]
            violations.append(f"{name} reads the asynchronous input {', '.join(ports)}")

    # READS OF RESET SYNCHRONIZER OUTPUTS
    # Each output at 1 alone: the reader must be forced to a constant. Every output at 0: a reader
    # that is still a constant is a copy of the resets.
    def settle(levels):
        values = list(base)
        for source, level in levels.items():
            values[sources[source]] = level
        for output, function, inputs, _ in ordered:
            if source_mask[output]:
                values[output] = function(*(values[net] for net in inputs))
        return values

    readers = [entry for entry in endpoints if cone(inputs_of(entry[2]), source_mask)]
    for source in source_list:
        bit = source_bit[source]
        values = settle({source: 1})
        for name, _, item in readers:
            if cone(inputs_of(item), source_mask) & bit:
                reset_readers += 1
                if evaluate(item, values) == X:
                    violations.append(f"{name} reads {source} as data")
    released = settle({source: 0 for source in source_list})
    for name, _, item in readers:
        if "pin" not in item and evaluate(item, released) != X:
            read = [source for source in source_list if cone(inputs_of(item), source_mask) & source_bit[source]]
            copies.append((name, " and ".join(read), item))

    notes = []
    for name, source, item in copies:
        outside = sorted(reader for reader in registers_reading(item["q"]) if reader not in first_stage)
        if outside:
            shown = ", ".join(sorted(outside, key=rr.natural)[:4]) + (" ..." if len(outside) > 4 else "")
            violations.append(
                f"{name} copies {source}, so it passes the reset's edge on as a synchronizer stage, "
                f"and {len(outside)} registers outside a wrapper's first stage read it: {shown}"
            )
        else:
            notes.append(f"NOTE {name} copies {source} and is read only by a wrapper's first stage")

    # KEPT CELLS OF THE POWER RECOVERY
    cell_names = {rr.plain(name): name for cell, name, pins in netlist.instances if cell.startswith("$_")}
    for name in sorted(flop_names, key=rr.natural):
        full = cell_names.get(name, name)
        kept = any(tcl_match(pattern, full) for pattern in patterns)
        if name in in_wrapper and not kept:
            violations.append(f"{full} is a wrapper's flop that no kept-cell pattern of the power recovery matches")
        elif name not in in_wrapper and kept:
            violations.append(f"{full} is kept by the power recovery's patterns but is no wrapper's flop")

    summary = (
        f"SUMMARY {len(endpoints)} registers outside {len(in_wrapper)} wrapper flops "
        f"({len(instances)} wrapper instances) on clocks {', '.join(clock_names)}: "
        f"{held_words} held-word flops loaded under a synchronized enable, "
        f"{reset_readers} reads of {len(source_list)} reset synchronizer flops, {len(copies)} copies of a reset"
    )
    return violations, notes, summary


if __name__ == "__main__":
    main()
