#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPREAD_PS = 40

ATTRIBUTE = re.compile(r"\(\*.*?\*\)\s*", re.S)
CELL = re.compile(r"^[ \t]*\\\$_(?P<type>\w+?)_[ \t]+(?P<name>\\\S+|\S+)\s*\((?P<pins>[^;]*)\);[ \t]*\n", re.M)
PIN = re.compile(r"\.(?P<pin>\w+)\(\s*(?P<net>\\\S+\s|[^()\s]+)\s*\)")
CONSTANT = re.compile(r"\d*'[bhd][0-9a-fA-FxXzZ]+")

# Generic gate functions
GATES = {
    "BUF": "{A}",
    "NOT": "~{A}",
    "AND": "{A} & {B}",
    "NAND": "~({A} & {B})",
    "OR": "{A} | {B}",
    "NOR": "~({A} | {B})",
    "XOR": "{A} ^ {B}",
    "XNOR": "~({A} ^ {B})",
    "ANDNOT": "{A} & ~{B}",
    "ORNOT": "{A} | ~{B}",
    "MUX": "{S} ? {B} : {A}",
    "NMUX": "~({S} ? {B} : {A})",
    "AOI3": "~(({A} & {B}) | {C})",
    "OAI3": "~(({A} | {B}) & {C})",
    "AOI4": "~(({A} & {B}) | ({C} & {D}))",
    "OAI4": "~(({A} | {B}) & ({C} | {D}))",
}

# Rising-edge flops: kind, then reset polarity and value, then enable polarity
FLOP = re.compile(r"(?P<kind>DFF|DFFE|SDFF|SDFFE|SDFFCE)_P(?P<reset>[PN][01])?(?P<enable>[PN])?")
SHAPES = {
    "DFF": (False, False),
    "DFFE": (False, True),
    "SDFF": (True, False),
    "SDFFE": (True, True),
    "SDFFCE": (True, True),
}


def net(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def plain(name):
    name = name.strip().lstrip("\\")
    return re.sub(r"\$_\w+_$", "", name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def active(pins, pin, polarity):
    return pins[pin] if polarity == "P" else f"~{pins[pin]}"


def d_cone(kind, reset, enable, pins):
    # Resets and enables that the cell holds become gates in front of a plain D flop.
    data = pins["D"]
    if kind in ("DFFE", "SDFFE"):
        data = f"{active(pins, 'E', enable)} ? {data} : {pins['Q']}"
    if kind in ("SDFF", "SDFFE", "SDFFCE"):
        data = f"{active(pins, 'R', reset[0])} ? 1'b{reset[1]} : {data}"
    if kind == "SDFFCE":
        data = f"{active(pins, 'E', enable)} ? ({data}) : {pins['Q']}"
    return data


def read_cells(text):
    gates, flops = [], []
    for match in CELL.finditer(text):
        cell_type = match.group("type")
        pins = {pin.group("pin"): net(pin.group("net")) for pin in PIN.finditer(match.group("pins"))}
        if cell_type in GATES:
            gates.append((pins["Y"], GATES[cell_type].format(**pins)))
            continue
        flop = FLOP.fullmatch(cell_type)
        if flop and SHAPES[flop.group("kind")] != (bool(flop.group("reset")), bool(flop.group("enable"))):
            flop = None
        if not flop:
            sys.exit(f"reset_netlist: cell {plain(match.group('name'))} of type $_{cell_type}_ is no rising-edge flop or plain gate")
        if pins["C"].strip() != "clk":
            sys.exit(f"reset_netlist: flop {plain(match.group('name'))} is clocked by {pins['C'].strip()}, not clk")
        if CONSTANT.fullmatch(pins["D"]):
            sys.exit(f"reset_netlist: flop {plain(match.group('name'))} has a constant D input")
        data = d_cone(flop.group("kind"), flop.group("reset"), flop.group("enable"), pins)
        flops.append((plain(match.group("name")), pins["Q"], data))
    return gates, flops


def arrival_sets(names):
    # Name order and its mirror put the same registers at opposite ends of the spread.
    order = sorted(names, key=natural)
    last = max(len(order) - 1, 1)
    forward = {name: int(SPREAD_PS * index / last + 0.5) for index, name in enumerate(order)}
    return {
        "zero": {name: 0 for name in names},
        "forward": forward,
        "mirror": {name: SPREAD_PS - forward[name] for name in names},
    }


def add_arrivals(text):
    text = ATTRIBUTE.sub("", text)
    gates, flops = read_cells(text)
    if not flops:
        sys.exit("reset_netlist: no flop found in the netlist")
    text = CELL.sub("", text)
    leftover = re.search(r"^[ \t]*(\\\$_\w+|\.\w+\().*$", text, re.M)
    if leftover:
        sys.exit(f"reset_netlist: cell not understood: {leftover.group(0).strip()}")

    names = [name for name, _, _ in flops]
    if len(set(names)) != len(names):
        sys.exit("reset_netlist: two flops share a name")

    sets = arrival_sets(names)
    count = len(flops)
    lines = [
        "  // ARRIVALS",
        f"  reg [{count - 1}:0] late;",
        f"  reg [{count - 1}:0] state;",
        f"  wire [{count - 1}:0] d_input;",
        f"  int arrival_ps [0:{count - 1}];",
        "  string arrivals;",
        "",
        "  initial begin",
        '    if (!$value$plusargs("arrivals=%s", arrivals))',
        '      arrivals = "zero";',
        "    case (arrivals)",
    ]
    for set_name, delays in sets.items():
        values = ", ".join(str(delays[name]) for name in names)
        lines.append(f'      "{set_name}": arrival_ps = \'{{{values}}};')
    lines += [
        '      default: $fatal(1, "unknown arrival set %s", arrivals);',
        "    endcase",
        '    $write("ARRIVALS %s:", arrivals);',
    ]
    for name in sorted(names, key=natural):
        lines.append(f'    $write(" {name} %0d", arrival_ps[{names.index(name)}]);')
    lines += [
        '    $display(" ps");',
        "  end",
        "",
        "  // GATES",
    ]
    lines += [f"  assign {output} = {function};" for output, function in gates]
    lines += ["", "  // FLOPS"]
    for position, (name, q, data) in enumerate(flops):
        lines += [
            f"  // {name}",
            f"  assign d_input[{position}] = {data};",
            f"  assign {q} = state[{position}];",
            "  always @(posedge clk)",
            f"    state[{position}] <= late[{position}];",
        ]
    lines.append("")

    # Each copy is taken once at time 0 as well, since a D input that never changes gives no event.
    lines.append("  // LATE D INPUTS")
    for position in range(count):
        lines += [
            "  always begin",
            f"    late[{position}] <= #(arrival_ps[{position}] * 1ps) d_input[{position}];",
            f"    @(d_input[{position}]);",
            "  end",
        ]
    lines.append("")

    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    return "`timescale 1ns/100fs\n" + text, names


def main():
    parser = argparse.ArgumentParser(description="Netlist of the AXI4-Lite slave with a late D input on each flop")
    parser.add_argument("gates", type=Path, help="generic gate netlist of the slave, flattened")
    parser.add_argument("netlist", type=Path)
    arguments = parser.parse_args()

    if not arguments.gates.is_file():
        sys.exit(f"reset_netlist: {arguments.gates} is missing")

    text, names = add_arrivals(arguments.gates.read_text())
    arguments.netlist.parent.mkdir(parents=True, exist_ok=True)
    arguments.netlist.write_text(text)
    print(f"reset_netlist: {arguments.netlist} with {len(names)} flops")


if __name__ == "__main__":
    main()
