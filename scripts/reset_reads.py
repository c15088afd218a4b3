#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

X = 2

TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)|(?P<constant>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_$][\w$]*)|(?P<number>\d+)|(?P<symbol>[()\[\]{}.,;:=#])",
    re.S,
)


# Generic gates in three-valued logic
def t_not(a):
    return X if a == X else 1 - a


def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def t_xor(a, b):
    return X if X in (a, b) else a ^ b


def t_mux(select, low, high):
    if select == 0:
        return low
    if select == 1:
        return high
    return low if low == high else X


GATES = {
    "BUF": (("A",), lambda a: a),
    "NOT": (("A",), t_not),
    "AND": (("A", "B"), t_and),
    "NAND": (("A", "B"), lambda a, b: t_not(t_and(a, b))),
    "OR": (("A", "B"), t_or),
    "NOR": (("A", "B"), lambda a, b: t_not(t_or(a, b))),
    "XOR": (("A", "B"), t_xor),
    "XNOR": (("A", "B"), lambda a, b: t_not(t_xor(a, b))),
    "ANDNOT": (("A", "B"), lambda a, b: t_and(a, t_not(b))),
    "ORNOT": (("A", "B"), lambda a, b: t_or(a, t_not(b))),
    "MUX": (("A", "B", "S"), lambda a, b, s: t_mux(s, a, b)),
    "NMUX": (("A", "B", "S"), lambda a, b, s: t_not(t_mux(s, a, b))),
    "AOI3": (("A", "B", "C"), lambda a, b, c: t_not(t_or(t_and(a, b), c))),
    "OAI3": (("A", "B", "C"), lambda a, b, c: t_not(t_and(t_or(a, b), c))),
    "AOI4": (("A", "B", "C", "D"), lambda a, b, c, d: t_not(t_or(t_and(a, b), t_and(c, d)))),
    "OAI4": (("A", "B", "C", "D"), lambda a, b, c, d: t_not(t_and(t_or(a, b), t_or(c, d)))),
}

# Flops by kind: clock, then reset polarity and value, then enable polarity
FLOPS = [
    (re.compile(r"DFF_[NP]"), "plain"),
    (re.compile(r"DFFE_[NP](?P<enable>[NP])"), "enable"),
    (re.compile(r"SDFF_[NP](?P<reset>[NP])(?P<value>[01])"), "reset"),
    (re.compile(r"SDFFE_[NP](?P<reset>[NP])(?P<value>[01])(?P<enable>[NP])"), "reset, enable"),
    (re.compile(r"SDFFCE_[NP](?P<reset>[NP])(?P<value>[01])(?P<enable>[NP])"), "enable, reset"),
    (re.compile(r"DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSR_[NP]{3}|DFFSRE_[NP]{4}"), "asynchronous"),
]

# Library cells and macros: output pins, with the value of a tie cell
LIBRARY_CELLS = [
    (re.compile(r"TIEHIx\w+_ASAP7_75t_[A-Z]+"), {"H": 1}),
    (re.compile(r"TIELOx\w+_ASAP7_75t_[A-Z]+"), {"L": 0}),
    (re.compile(r"ICGx\w+_ASAP7_75t_[A-Z]+"), {"GCLK": X}),
    (re.compile(r"fakeram_\d+x\d+"), {"rd_out": X}),
]


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r"\$_\w+_$", "", name)


def word(name):
    return re.sub(r"\[\d+\]$", "", name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def constant_bits(text):
    text = re.sub(r"[\s_]", "", text).lower()
    size, base, digits = re.fullmatch(r"(\d*)'s?([bhdo])(.+)", text).groups()
    if base == "d":
        if not digits.isdigit():
            raise Unreadable(f"constant {text}")
        bits = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(
            digit * width if digit in "xz?" else bin(int(digit, 16))[2:].zfill(width) for digit in digits
        )
    size = int(size) if size else max(len(bits), 32)
    fill = bits[0] if bits[0] in "xz?" else "0"
    bits = bits.rjust(size, fill)[-size:]
    return [int(bit) if bit in "01" else X for bit in bits]


# NETLIST
class Netlist:
    def __init__(self, text):
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise Unreadable(f"text at character {position}: {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind:
                value = match.group(kind)
                if kind == "escaped":
                    kind, value = "name", value[1:]
                self.tokens.append((kind, value))
        if position != len(text):
            raise Unreadable(f"text at character {position}: {text[position:position + 40]!r}")
        self.position = 0
        self.ranges = {}
        self.scalars = set()
        self.inputs = []
        self.assigns = []
        self.instances = []
        self.read_module()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None or (value and token[1] != value) or (kind and token[0] != kind):
            raise Unreadable(f"expected {value or kind} at token {self.position}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def read_module(self):
        self.take("module")
        self.take(kind="name")
        self.take("(")
        while self.peek()[1] != ")":
            self.position += 1
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.read_declaration()
            elif keyword == "assign":
                self.read_assign()
            else:
                self.read_instance()
        self.take("endmodule")
        if self.peek()[0] is not None:
            raise Unreadable("more than one module")

        # An escaped name such as \a[3] would be the same net as bit 3 of a bus a.
        for name in self.scalars:
            bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if bus and bus.group(1) in self.ranges:
                raise Unreadable(f"net {name} is both a name of its own and a bit of a bus")

    def read_range(self):
        self.take("[")
        high = int(self.take(kind="number"))
        self.take(":")
        low = int(self.take(kind="number"))
        self.take("]")
        return high, low

    def read_declaration(self):
        direction = self.take()
        if direction == "inout":
            raise Unreadable("inout port")
        bounds = self.read_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")
            if bounds:
                self.ranges[name] = bounds
            else:
                self.scalars.add(name)
            if direction == "input":
                self.inputs += self.bits(name, bounds)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, name, bounds):
        if not bounds:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = self.read_expression()
            while self.peek()[1] == ",":
                self.take(",")
                result += self.read_expression()
            self.take("}")
            return result
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.take(kind="name")
        if self.peek()[1] != "[":
            return self.bits(name, self.ranges.get(name))
        self.take("[")
        high = int(self.take(kind="number"))
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take(kind="number"))
        self.take("]")
        return self.bits(name, (high, low)) if low != high else [f"{name}[{high}]"]

    def read_assign(self):
        self.take("assign")
        target = self.read_expression()
        self.take("=")
        source = self.read_expression()
        self.take(";")
        if len(target) != len(source) or any(not isinstance(bit, str) for bit in target):
            raise Unreadable(f"assign to {target[:1]} of unlike width or to a constant")
        self.assigns += list(zip(target, source))

    def read_instance(self):
        cell = self.take(kind="name")
        if self.peek()[1] == "#":
            raise Unreadable(f"parameters on an instance of {cell}")
        name = self.take(kind="name")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            pins[pin] = self.read_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


# DESIGN
class Design:
    def __init__(self, netlist):
        self.index = {}
        self.names = []
        self.driver = {}
        self.gates = []
        self.leaves = {}
        self.flops = []
        self.sources = []
        self.pins = []

        # Constants are nets of their own, so every pin reads a net.
        self.constants = {}
        for value in (0, 1, X):
            self.constants[value] = self.net("1'b" + "01x"[value])
            self.driver[self.constants[value]] = ("constant", "1'b" + "01x"[value])
            self.leaves[self.constants[value]] = value

        for bit in netlist.inputs:
            self.drive(bit, ("port", bit))
            self.leaves[self.net(bit)] = X
        for target, source in netlist.assigns:
            self.add_gate(target, lambda a: a, [source], "assign")
        for cell, name, pins in netlist.instances:
            self.add_instance(cell, plain(name), pins)
        if not self.sources:
            raise Unreadable("no flop with an asynchronous set or reset, so no reset source")

    def net(self, bit):
        if not isinstance(bit, str):
            return self.constants[bit]
        if bit not in self.index:
            self.index[bit] = len(self.names)
            self.names.append(bit)
        return self.index[bit]

    def drive(self, bit, driver):
        if not isinstance(bit, str):
            raise Unreadable(f"{driver[1]} drives a constant")
        net = self.net(bit)
        if net in self.driver:
            raise Unreadable(f"net {bit} has two drivers: {self.driver[net][1]} and {driver[1]}")
        self.driver[net] = driver

    def single(self, pins, pin, name):
        if len(pins.get(pin, [])) != 1:
            raise Unreadable(f"pin {pin} of {name} is missing or not one bit")
        return pins[pin][0]

    def add_gate(self, output, function, inputs, name):
        self.drive(output, ("gate", name))
        self.gates.append((self.net(output), function, [self.net(bit) for bit in inputs], name))

    def add_instance(self, cell, name, pins):
        generic = re.fullmatch(r"\$_(\w+?)_", cell)
        if generic and generic.group(1) in GATES:
            names, function = GATES[generic.group(1)]
            inputs = [self.single(pins, pin, name) for pin in names]
            self.add_gate(self.single(pins, "Y", name), function, inputs, name)
            return
        if generic:
            self.add_flop(generic.group(1), name, pins)
            return
        for pattern, outputs in LIBRARY_CELLS:
            if pattern.fullmatch(cell):
                break
        else:
            raise Unreadable(f"cell {name} of unknown type {cell}")
        for pin, bits in pins.items():
            if pin in outputs:
                for bit in bits:
                    self.drive(bit, ("cell", name))
                    self.leaves[self.net(bit)] = outputs[pin]
            else:
                for position, bit in enumerate(bits):
                    label = f"{name}/{pin}" if len(bits) == 1 else f"{name}/{pin}[{len(bits) - 1 - position}]"
                    self.pins.append((label, self.net(bit)))

    def add_flop(self, kind, name, pins):
        for pattern, shape in FLOPS:
            match = pattern.fullmatch(kind)
            if match:
                break
        else:
            raise Unreadable(f"cell {name} of unknown type $_{kind}_")
        q = self.single(pins, "Q", name)
        self.drive(q, ("flop", name))
        self.leaves[self.net(q)] = X
        if shape == "asynchronous":
            self.sources.append((name, self.net(q)))
            return
        found = match.groupdict()
        reset = None
        if found.get("reset"):
            reset = (self.net(self.single(pins, "R", name)), found["reset"], int(found["value"]))
        self.flops.append({
            "name": name,
            "shape": shape,
            "q": self.net(q),
            "d": self.net(self.single(pins, "D", name)),
            "enable": (self.net(self.single(pins, "E", name)), found["enable"]) if found.get("enable") else None,
            "reset": reset,
        })

    def order(self):
        # Each gate follows its drivers. A gate that never gets ready sits on a loop.
        by_output = {gate[0]: gate for gate in self.gates}
        waiting = {gate[0]: sum(1 for net in gate[2] if net in by_output) for gate in self.gates}
        readers = defaultdict(list)
        for output, _, inputs, _ in self.gates:
            for net in inputs:
                if net in by_output:
                    readers[net].append(output)
        ready = [output for output, count in waiting.items() if count == 0]
        ordered = []
        while ready:
            output = ready.pop()
            ordered.append(by_output[output])
            for reader in readers[output]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(ordered) != len(self.gates):
            looped = sorted(self.names[output] for output, count in waiting.items() if count)
            raise Unreadable(f"combinational loop through {len(looped)} nets, such as {', '.join(looped[:5])}")
        return ordered

    def check_driven(self):
        readers = [(name, inputs) for _, _, inputs, name in self.gates]
        readers += [(flop["name"], endpoint_inputs(flop)) for flop in self.flops]
        readers += [(label, [net]) for label, net in self.pins]
        for name, inputs in readers:
            for net in inputs:
                if net not in self.driver:
                    raise Unreadable(f"net {self.names[net]} read by {name} has no driver")


# CHECK
def next_state(flop, values):
    # The flop's own Q stays unknown, so only a reset that forces the register gives 0 or 1.
    data = values[flop["d"]]
    held = X
    if flop["enable"]:
        enable_net, polarity = flop["enable"]
        enable = values[enable_net]
        enable = enable if polarity == "P" else t_not(enable)
    if flop["shape"] == "enable" or flop["shape"] == "reset, enable":
        data = t_mux(enable, held, data)
    if flop["reset"]:
        reset_net, polarity, reset_value = flop["reset"]
        reset = values[reset_net]
        reset = reset if polarity == "P" else t_not(reset)
        data = t_mux(reset, data, reset_value)
    if flop["shape"] == "enable, reset":
        data = t_mux(enable, held, data)
    return data


def endpoint_inputs(flop):
    nets = [flop["d"]]
    if flop["enable"]:
        nets.append(flop["enable"][0])
    if flop["reset"]:
        nets.append(flop["reset"][0])
    return nets


def check(design):
    design.check_driven()
    ordered = design.order()

    # Reset sources in each net's cone, one bit for each source
    masks = [0] * len(design.names)
    for position, (_, net) in enumerate(design.sources):
        masks[net] = 1 << position
    for output, _, inputs, _ in ordered:
        mask = 0
        for net in inputs:
            mask |= masks[net]
        masks[output] = mask

    base = [X] * len(design.names)
    for net, value in design.leaves.items():
        base[net] = value
    for output, function, inputs, _ in ordered:
        base[output] = function(*(base[net] for net in inputs))

    endpoints = []
    for flop in design.flops:
        mask = 0
        for net in endpoint_inputs(flop):
            mask |= masks[net]
        endpoints.append((flop["name"], mask, lambda values, flop=flop: next_state(flop, values)))
    for label, net in design.pins:
        endpoints.append((label, masks[net], lambda values, net=net: values[net]))

    # Each source at 1 with every other input unknown
    results = []
    for position, (source, source_net) in enumerate(design.sources):
        bit = 1 << position
        readers = [endpoint for endpoint in endpoints if endpoint[1] & bit]
        if not readers:
            continue
        values = list(base)
        values[source_net] = 1
        for output, function, inputs, _ in ordered:
            if masks[output] & bit:
                values[output] = function(*(values[net] for net in inputs))
        for name, _, evaluate in readers:
            results.append((name, source, evaluate(values)))
    return results


# REPORT
def bit_list(names):
    indexes = [int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names if re.search(r"\[\d+\]$", name)]
    if len(indexes) != len(names) or not indexes:
        return ""
    indexes.sort()
    spans, start = [], indexes[0]
    for previous, current in zip(indexes, indexes[1:] + [None]):
        if current != previous + 1:
            spans.append(str(start) if start == previous else f"{start}-{previous}")
            start = current
    return f" bit{'s' if len(indexes) > 1 else ''} {','.join(spans)}"


def main():
    parser = argparse.ArgumentParser(description="Registers that read an asynchronously asserted reset as data")
    parser.add_argument("gates", type=Path, help="generic gate netlist of the design, flattened")
    parser.add_argument("--report", type=Path, help="table of every register whose cone holds a reset")
    parser.add_argument("--source", action="append", default=[], help="a reset source that must be found")
    arguments = parser.parse_args()

    try:
        if not arguments.gates.is_file():
            raise Unreadable(f"{arguments.gates} is missing")
        netlist = Netlist(arguments.gates.read_text())
        design = Design(netlist)
        missing = sorted(set(arguments.source) - {name for name, _ in design.sources})
        if missing:
            raise Unreadable(f"reset source {', '.join(missing)} not found")
        results = check(design)
    except Unreadable as error:
        print(f"reset_reads: cannot check: {error}")
        print("CHECK FAIL")
        sys.exit(2)

    # Bits grouped by register and source
    groups = defaultdict(lambda: {"reset": defaultdict(list), "reads": []})
    for name, source, value in results:
        group = groups[(word(name), source)]
        if value == X:
            group["reads"].append(name)
        else:
            group["reset"][value].append(name)

    flops = len(design.flops)
    pins = len(design.pins)
    violations = [(key, group) for key, group in groups.items() if group["reads"]]
    violations.sort(key=lambda item: (natural(item[0][0]), item[0][1]))
    reset_bits = sum(len(bits) for group in groups.values() for bits in group["reset"].values())
    read_bits = sum(len(group["reads"]) for group in groups.values())

    print(f"reset sources: {', '.join(sorted((name for name, _ in design.sources), key=natural))}")
    for (register, source), group in violations:
        print(f"VIOLATION {register}{bit_list(group['reads'])} reads {source} as data")
    print(
        f"SUMMARY {flops + pins} registers checked ({flops} flop bits, {pins} macro and clock gate pins), "
        f"{len(results)} resets found in cones, {reset_bits} reset by them, {read_bits} violations "
        f"in {len(violations)} registers"
    )

    if arguments.report:
        lines = [f"{'register':60} {'source':28} {'reset to 0':>10} {'reset to 1':>10} {'reads':>6}"]
        for (register, source) in sorted(groups, key=lambda key: (natural(key[0]), key[1])):
            group = groups[(register, source)]
            lines.append(
                f"{register:60} {source:28} {len(group['reset'][0]):10d} {len(group['reset'][1]):10d} "
                f"{len(group['reads']):6d}"
            )
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")

    if violations:
        print("CHECK FAIL")
        sys.exit(1)
    print("CHECK PASS")


if __name__ == "__main__":
    main()
