#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "cmb_axil_slave"
SOURCES = ("cmb_sync.sv", "cmb_axil_slave.sv")
SPREAD_PS = 40

# Every flop is a plain positive-edge D flop after legalization, so its reset and enable sit in the D cone.
SYNTHESIS = """\
read_slang {sources} --top {top}
synth -flatten -top {top}
dfflegalize -cell $_DFF_P_ x
opt_clean
write_verilog -noattr {netlist}
"""

FLOP = re.compile(r"^  always @\(posedge clk\)\n    (?P<q>\\\S+ |[A-Za-z_]\w*(?:\[\d+\])?) <= (?P<d>[^;]+);\n", re.M)
ALWAYS = re.compile(r"^\s*always\b", re.M)


def plain(name):
    name = name.strip().lstrip("\\")
    return re.sub(r"_reg(\[\d+\])?$", r"\1", name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def synthesize(rtl, netlist, log):
    sources = " ".join(str(rtl / source) for source in SOURCES)
    script = SYNTHESIS.format(sources=sources, top=TOP, netlist=netlist)
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], env=environment)
    if result.returncode != 0:
        sys.exit(f"reset_netlist: synthesis of {rtl} failed, see {log}")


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
    flops = [(match.group("q"), match.group("d").strip()) for match in FLOP.finditer(text)]
    if not flops:
        sys.exit("reset_netlist: no flop found in the netlist")
    if len(ALWAYS.findall(text)) != len(flops):
        sys.exit("reset_netlist: the netlist holds a process that is not a plain D flop")
    constants = [q for q, d in flops if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", d)]
    if constants:
        sys.exit(f"reset_netlist: flops with a constant D input: {', '.join(plain(q) for q in constants)}")

    names = [plain(q) for q, _ in flops]
    if len(set(names)) != len(names):
        sys.exit("reset_netlist: two flops share a name")

    index = {}

    def sample_late(match):
        index[match.group("q")] = len(index)
        return f"  always @(posedge clk)\n    {match.group('q')} <= late[{index[match.group('q')]}];\n"

    text = FLOP.sub(sample_late, text)

    sets = arrival_sets(names)
    count = len(flops)
    declarations = [
        "  // ARRIVALS",
        f"  reg [{count - 1}:0] late;",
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
        declarations.append(f'      "{set_name}": arrival_ps = \'{{{values}}};')
    declarations += [
        '      default: $fatal(1, "unknown arrival set %s", arrivals);',
        "    endcase",
        '    $write("ARRIVALS %s:", arrivals);',
    ]
    for name in sorted(names, key=natural):
        declarations.append(f'    $write(" {name} %0d", arrival_ps[{names.index(name)}]);')
    declarations += [
        '    $display(" ps");',
        "  end",
        "",
    ]

    # Each copy is taken once at time 0 as well, since a D input that never changes gives no event.
    delays = ["  // LATE D INPUTS"]
    for q, d in flops:
        position = index[q]
        delays += [
            "  always begin",
            f"    late[{position}] <= #(arrival_ps[{position}] * 1ps) {d};",
            f"    @({d});",
            "  end",
        ]
    delays.append("")

    body = text.index("\n  assign ") + 1
    text = text[:body] + "\n".join(declarations) + "\n" + text[body:]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(delays) + "\n" + text[end:]
    return "`timescale 1ns/100fs\n" + text, names


def main():
    parser = argparse.ArgumentParser(description="Netlist of the AXI4-Lite slave with a late D input on each flop")
    parser.add_argument("rtl", type=Path, help="folder with cmb_axil_slave.sv and cmb_sync.sv")
    parser.add_argument("netlist", type=Path)
    arguments = parser.parse_args()

    for source in SOURCES:
        if not (arguments.rtl / source).is_file():
            sys.exit(f"reset_netlist: {arguments.rtl / source} is missing")

    arguments.netlist.parent.mkdir(parents=True, exist_ok=True)
    synthesized = arguments.netlist.with_suffix(".synth.v")
    synthesize(arguments.rtl, synthesized, arguments.netlist.with_suffix(".synth.log"))

    text, names = add_arrivals(synthesized.read_text())
    arguments.netlist.write_text(text)
    print(f"reset_netlist: {arguments.netlist} with {len(names)} flops")


if __name__ == "__main__":
    main()
