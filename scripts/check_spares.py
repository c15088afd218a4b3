#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from functools import cached_property
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_distance import FLAVOR, FLOPS_PER_BRANCH, KIT_FLOP, KIT_GATES, TIE_CELL, cluster_distance, platform_dir  # noqa: E402

REGISTER = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN)")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE = re.compile(r"^TIE(LO|HI)")
LEFT_OUT_CLASSES = {"CORE SPACER", "CORE WELLTAP", "BLOCK"}
SHARE_LOW = 0.8
SHARE_HIGH = 1.5
COVERAGE_LOW = 90.0
REVISION_BITS = 8


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @cached_property
    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]

    @cached_property
    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT" and use in ("SIGNAL", "CLOCK")]


def read_lefs(platform):
    paths = [platform / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "SL", "R")]
    paths.append(platform / "lef/fakeram_256x64.lef")
    masters = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"no LEF {path}")
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.cell_class = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ["INPUT", "SIGNAL"]
            elif pin and words[0] == "DIRECTION":
                master.pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                master.pins[pin][1] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise CheckError("the LEF files hold no cells")
    return masters


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


def statements(lines, first_line):
    words = []
    start = first_line
    for number, line in lines:
        if not words:
            start = number
        words.extend(line.split())
        if words and words[-1] == ";":
            yield start, words
            words = []
        elif words and words[0] == "END":
            yield start, words
            return
    raise CheckError(f"section from line {first_line} has no END")


def parse_component(number, words):
    if len(words) < 4 or words[0] != "-":
        raise CheckError(f"line {number}: unparsed component {' '.join(words[:6])}")
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"line {number}: unparsed location of {words[1]}")
            status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
        elif word == "UNPLACED" and words[index - 1] == "+":
            status = "UNPLACED"
    return Component(words[1], words[2], status, x, y, orient)


# Connections come before the first '+' of a net; they may continue over several lines.
def parse_net_header(number, words):
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"line {number}: unparsed net {' '.join(words[:6])}")
    pins = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise CheckError(f"line {number}: unparsed connection in net {words[1]}")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    return words[1], pins


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.net_of = {}


def read_def(path, with_nets=True):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no layout {path}")
    layout = Layout()
    seen = set()
    with open(path) as text:
        lines = enumerate(text, 1)
        for number, line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout.dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                if len(values) != 4:
                    raise CheckError(f"line {number}: unparsed die area")
                layout.die = tuple(int(value) for value in values)
            elif line.startswith("COMPONENTS "):
                seen.add("COMPONENTS")
                for start, words in statements(lines, number):
                    if words[0] == "END":
                        break
                    component = parse_component(start, words)
                    layout.components[component.name] = component
            elif line.startswith("NETS ") and with_nets:
                seen.add("NETS")
                words = []
                start = number
                header_done = False
                for line_number, net_line in lines:
                    if net_line.startswith("END NETS"):
                        break
                    stripped = net_line.lstrip()
                    if stripped.startswith("- "):
                        words = net_line.split()
                        start = line_number
                        header_done = False
                    elif header_done or not words:
                        continue
                    else:
                        words.extend(net_line.split())
                    if "+" in words or words[-1] == ";" or words[-1].endswith(";"):
                        name, pins = parse_net_header(start, words)
                        layout.nets[name] = pins
                        for pin in pins:
                            layout.net_of[pin] = name
                        header_done = True
                        words = []
                else:
                    raise CheckError("NETS has no END")
    if layout.dbu is None or layout.die is None:
        raise CheckError(f"{path} states no units or die area")
    if "COMPONENTS" not in seen or not layout.components:
        raise CheckError(f"{path} has no COMPONENTS or an empty one")
    if with_nets and ("NETS" not in seen or not layout.nets):
        raise CheckError(f"{path} has no NETS or an empty one")
    return layout


# UNITS, SETTINGS AND CHANGES
def read_units(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no unit table {path}")
    units = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 2 or not re.fullmatch(r"[a-z][a-z0-9]*", words[0]) or words[0] in units:
            raise CheckError(f"{path} line {number}: unparsed unit '{line.strip()}'")
        units[words[0]] = words[1:]
    if not units:
        raise CheckError(f"{path} lists no units")
    return units


# The flow's settings name the root gates; the checker reads the same list.
def read_root_gates(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no settings {path}")
    match = re.search(r"^set root_gates \{([^}]*)\}\s*$", path.read_text(), re.M)
    if not match or not match.group(1).split():
        raise CheckError(f"{path} sets no root_gates list")
    gates = match.group(1).split()
    for gate in gates:
        if not re.fullmatch(r"u_\w+", gate):
            raise CheckError(f"{path}: unparsed root gate {gate}")
    return gates


def read_changes(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no change list {path}")
    named = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if not ((words[0] == "break" and len(words) == 3) or (words[0] == "make" and len(words) == 4)):
            raise CheckError(f"{path} line {number}: unparsed change '{line.strip()}'")
        named.add(plain(words[1]))
    if not named:
        raise CheckError(f"{path} names no change")
    return named


# CHECK
class Check:
    def __init__(self, layout, masters, units, root_gates, distance, in_use):
        self.layout = layout
        self.masters = masters
        self.units = units
        self.root_gates = {f"{gate}.u_icg": gate[len("u_"):] for gate in root_gates}
        self.distance = distance
        self.in_use = {name[:-len("_tie")] if name.startswith("spare_") and name.endswith("_tie") else name for name in in_use}
        self.failures = defaultdict(list)
        self.by_plain = {plain(name): name for name in layout.components}
        self.traced = {}

    def fail(self, rule, message):
        self.failures[rule].append(message)

    def master(self, component):
        master = self.masters.get(component.master)
        if master is None:
            raise CheckError(f"{component.name} has master {component.master}, which no LEF holds")
        return master

    def centre(self, component):
        master = self.master(component)
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        scale = self.layout.dbu
        return component.x / scale + width / 2, component.y / scale + height / 2

    def driver(self, net):
        drivers = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                drivers.append(("PIN", pin))
            elif instance in self.layout.components:
                if pin in self.master(self.layout.components[instance]).outputs:
                    drivers.append((instance, pin))
        return drivers

    # Gives the root branch of a clock pin, the local gates passed on the way, and the reason
    # when there is no branch.
    def branch(self, instance, pin):
        net = self.layout.net_of.get((instance, pin))
        if net is None:
            return None, (), f"{plain(instance)}/{pin} is on no net"
        if net not in self.traced:
            self.traced[net] = self.trace(net)
        return self.traced[net]

    # A clock net is followed back through buffers, inverters and local gates to a port or a root gate.
    def trace(self, net):
        local_gates = []
        for _ in range(64):
            if net is None:
                return None, tuple(local_gates), "a clock cell's input is on no net"
            drivers = self.driver(net)
            ports = [name for kind, name in drivers if kind == "PIN"]
            if ports:
                return ports[0], tuple(local_gates), None
            if len(drivers) != 1:
                return None, tuple(local_gates), f"net {plain(net)} has {len(drivers)} drivers"
            source = self.layout.components[drivers[0][0]]
            if source.master.startswith("ICG"):
                if plain(source.name) in self.root_gates:
                    return self.root_gates[plain(source.name)], tuple(local_gates), None
                local_gates.append(plain(source.name))
                net = self.layout.net_of.get((source.name, "CLK"))
                continue
            if not CLOCK_PASS.match(source.master):
                return None, tuple(local_gates), f"net {plain(net)} is driven by {plain(source.name)} ({source.master})"
            inputs = self.master(source).inputs
            if len(inputs) != 1:
                return None, tuple(local_gates), f"{plain(source.name)} ({source.master}) has {len(inputs)} inputs"
            net = self.layout.net_of.get((source.name, inputs[0]))
        return None, tuple(local_gates), "the clock trace does not end"

    def unit_of(self, name):
        for unit, prefixes in self.units.items():
            if any(name.startswith(prefix) for prefix in prefixes):
                return unit
        return None

    def run(self):
        self.collect_spares()
        self.collect_registers()
        self.check_count()
        self.check_kit()
        self.check_branches()
        self.check_coverage()
        self.check_connections()
        self.check_revision()

    # SPARES AND REGISTERS
    def collect_spares(self):
        self.spares = {}
        self.ties = {}
        self.cluster_cells = defaultdict(list)
        for name, component in self.layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = re.match(r"^spare_c(\d+)_(.+)$", name)
            if not match:
                self.fail("kit", f"{name} belongs to no cluster")
                continue
            cluster = int(match.group(1))
            if component.x is not None:
                self.cluster_cells[cluster].append(self.centre(component))
            if match.group(2).endswith("_tie"):
                self.ties[name] = cluster
            else:
                self.spares[name] = (cluster, match.group(2))
        self.members = defaultdict(dict)
        for name, (cluster, rest) in self.spares.items():
            self.members[cluster][rest] = name
        self.centres = {}
        for cluster, cells in self.cluster_cells.items():
            self.centres[cluster] = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))

    def collect_registers(self):
        self.registers = defaultdict(list)
        for name, component in self.layout.components.items():
            if name.startswith("spare_") or not REGISTER.match(component.master):
                continue
            unit = self.unit_of(plain(name))
            if unit is None:
                self.fail("branches", f"register {plain(name)} belongs to no unit")
                continue
            if component.x is None:
                self.fail("coverage", f"register {plain(name)} is not placed")
                continue
            branch, _, reason = self.branch(name, "CLK")
            if branch is None:
                self.fail("branches", f"register {plain(name)}: clock traces to no branch ({reason})")
                continue
            x, y = self.centre(component)
            self.registers[unit].append((x, y, branch))

    # COUNT
    # Fill, decap, taps, macros and the spares' own ties are left out of the base.
    def check_count(self):
        placed = 0
        for name, component in self.layout.components.items():
            if component.status == "UNPLACED" or name in self.ties:
                continue
            if self.master(component).cell_class not in LEFT_OUT_CLASSES:
                placed += 1
        self.share = 100.0 * len(self.spares) / placed if placed else 0.0
        self.count_line = (f"spares {len(self.spares)} in {len(self.members)} clusters, "
                           f"{self.share:.2f}% of {placed} placed standard cells, allowed {SHARE_LOW}% to {SHARE_HIGH}%")
        if not SHARE_LOW <= self.share <= SHARE_HIGH:
            self.fail("count", f"{len(self.spares)} spares are {self.share:.3f}% of {placed} placed standard cells, "
                               f"outside {SHARE_LOW}% to {SHARE_HIGH}%")

    # KIT
    # Every cluster holds the gate kit and a pair of flops for each branch that its flops name.
    def check_kit(self):
        components = self.layout.components
        for name in list(self.spares) + list(self.ties):
            if components[name].status != "FIXED":
                self.fail("kit", f"{name} is {components[name].status}, not FIXED")
        for name in self.ties:
            if name[:-len("_tie")] not in self.spares:
                self.fail("kit", f"tie {name} has no spare {name[:-len('_tie')]}")
            if components[name].master != TIE_CELL + FLAVOR:
                self.fail("kit", f"tie {name} is {components[name].master}, not {TIE_CELL}{FLAVOR}")
        if not self.members:
            self.fail("kit", "the layout holds no spare cluster")
            return
        for cluster in range(max(self.members) + 1):
            if cluster not in self.members:
                self.fail("kit", f"cluster spare_c{cluster} has no spares, though spare_c{max(self.members)} exists")

        for cluster, members in sorted(self.members.items()):
            prefix = f"spare_c{cluster}"
            expected = {}
            for kind, cell, number in KIT_GATES:
                for position in range(number):
                    expected[f"{kind}_{position}"] = cell + FLAVOR
            branches = sorted({match.group(1) for match in (re.match(r"^flop_(.+)_\d+$", rest) for rest in members) if match})
            if not branches:
                self.fail("kit", f"{prefix} holds no spare flop")
            for branch in branches:
                for position in range(FLOPS_PER_BRANCH):
                    expected[f"flop_{branch}_{position}"] = KIT_FLOP + FLAVOR
            for rest, name in sorted(members.items()):
                if rest not in expected:
                    self.fail("kit", f"{name} ({components[name].master}) is not in the kit of {prefix}")
                elif components[name].master != expected[rest]:
                    self.fail("kit", f"{name} is {components[name].master}, not {expected[rest]}")
                if name + "_tie" not in self.ties:
                    self.fail("kit", f"{name} has no tie cell {name}_tie")
            for rest in sorted(set(expected) - set(members)):
                self.fail("kit", f"{prefix} lacks {prefix}_{rest} ({expected[rest]})")

    # FLOPS PER BRANCH
    # Flops count on the branch that their clock pin traces to, whatever their names say, and only
    # when no local gate lies between them and the root.
    def check_branches(self):
        self.flop_branch = {}
        self.carried = {}
        for cluster, members in sorted(self.members.items()):
            traced = Counter()
            for rest, name in sorted(members.items()):
                if not self.layout.components[name].master.startswith(KIT_FLOP):
                    continue
                branch, local_gates, reason = self.branch(name, "CLK")
                self.flop_branch[name] = branch
                if branch is None:
                    self.fail("branches", f"{name}: clock traces to no branch ({reason})")
                    continue
                if local_gates:
                    self.fail("branches", f"{name} is clocked through the local gate {local_gates[0]}, below branch {branch}")
                    continue
                traced[branch] += 1
                match = re.match(r"^flop_(.+)_\d+$", rest)
                if match and match.group(1) != branch:
                    self.fail("branches", f"{name} is clocked from {branch}")
            self.carried[cluster] = {branch for branch, count in traced.items() if count >= FLOPS_PER_BRANCH}
            for branch, count in sorted(traced.items()):
                if count < FLOPS_PER_BRANCH:
                    self.fail("branches", f"spare_c{cluster} has {count} spare flop on branch {branch}")

            # Branches of the registers that the cluster reaches
            if cluster not in self.centres:
                continue
            cx, cy = self.centres[cluster]
            reached = Counter(branch for points in self.registers.values() for x, y, branch in points
                              if math.hypot(x - cx, y - cy) <= self.distance)
            for branch in sorted(set(reached) - self.carried[cluster]):
                self.fail("branches", f"spare_c{cluster} has no spare flop on branch {branch}, "
                                      f"which {reached[branch]} registers within {self.distance} um use")

    # COVERAGE
    # A register is covered by a cluster within the cluster distance that carries its branch.
    def check_coverage(self):
        self.rows = []
        self.lowest = 100.0
        by_branch = defaultdict(list)
        for cluster, branches in self.carried.items():
            if cluster in self.centres:
                for branch in branches:
                    by_branch[branch].append(self.centres[cluster])
        for unit in self.units:
            points = self.registers.get(unit, [])
            if not points:
                self.fail("coverage", f"unit {unit} has no registers")
                self.rows.append((unit, 0, 0.0, math.inf, "-"))
                self.lowest = 0.0
                continue
            within = 0
            worst = 0.0
            for x, y, branch in points:
                reach = min((math.hypot(x - cx, y - cy) for cx, cy in by_branch.get(branch, [])), default=math.inf)
                worst = max(worst, reach)
                within += reach <= self.distance
            share = 100.0 * within / len(points)
            self.lowest = min(self.lowest, share)
            branches = " ".join(sorted({branch for _, _, branch in points}))
            self.rows.append((unit, len(points), share, worst, branches))
            if share < COVERAGE_LOW:
                self.fail("coverage", f"unit {unit}: {share:.1f}% of {len(points)} registers lie within {self.distance} um "
                                      f"of a cluster with their branch, under {COVERAGE_LOW:g}%")

    # TIES AND OUTPUTS
    # Spares that the change list names are in use and keep only the count and kit rules.
    def check_connections(self):
        components = self.layout.components
        for name, (cluster, _) in sorted(self.spares.items()):
            if plain(name) in self.in_use:
                continue
            master = self.master(components[name])
            for pin in master.inputs:
                if components[name].master.startswith(KIT_FLOP) and pin == "CLK":
                    if name not in self.flop_branch and self.branch(name, pin)[0] is None:
                        self.fail("ties", f"{name}/CLK is on no branch ({self.branch(name, pin)[2]})")
                    continue
                net = self.layout.net_of.get((name, pin))
                if net is None:
                    self.fail("ties", f"{name}/{pin} is on no net")
                    continue
                others = [(instance, other) for instance, other in self.layout.nets[net] if instance != name]
                tie_cells = [instance for instance, _ in others if instance in components and TIE.match(components[instance].master)]
                if len(others) != 1 or len(tie_cells) != 1:
                    listed = " ".join(f"{plain(instance)}/{other}" for instance, other in others[:4])
                    self.fail("ties", f"{name}/{pin} is on net {plain(net)} with {listed or 'no other pin'}")
                elif not tie_cells[0].startswith(f"spare_c{cluster}_"):
                    self.fail("ties", f"{name}/{pin} is tied by {plain(tie_cells[0])}, outside its cluster")
            for pin in master.outputs:
                net = self.layout.net_of.get((name, pin))
                others = [(instance, other) for instance, other in self.layout.nets.get(net, []) if instance != name]
                if others:
                    listed = " ".join(f"{plain(instance)}/{other}" for instance, other in others[:4])
                    self.fail("outputs", f"{name}/{pin} drives net {plain(net)} with {listed}")

    # REVISION FIELD
    def check_revision(self):
        components = self.layout.components
        dbu = self.layout.dbu
        self.revision = []
        for bit in range(REVISION_BITS):
            high = self.by_plain.get(f"u_revision.g_bit[{bit}].u_high")
            low = self.by_plain.get(f"u_revision.g_bit[{bit}].u_low")
            if high is None or low is None:
                self.fail("revision", f"bit {bit} lacks its {'tie-high' if high is None else 'tie-low'} cell")
                self.revision.append("?")
                continue
            cells = (components[high], components[low])
            if any(cell.x is None for cell in cells):
                self.fail("revision", f"bit {bit}: a cell is not placed")
                self.revision.append("?")
                continue
            widths = [round(self.master(cell).width * dbu) for cell in cells]
            if cells[0].y != cells[1].y:
                self.fail("revision", f"bit {bit}: cells are in rows at {cells[0].y / dbu} and {cells[1].y / dbu} um")
            elif cells[0].x + widths[0] != cells[1].x and cells[1].x + widths[1] != cells[0].x:
                self.fail("revision", f"bit {bit}: cells at x {cells[0].x / dbu} and {cells[1].x / dbu} um do not abut")
            loaded = []
            for cell in cells:
                for pin in self.master(cell).outputs:
                    net = self.layout.net_of.get((cell.name, pin))
                    if net and any(instance != cell.name for instance, _ in self.layout.nets[net]):
                        loaded.append(cell)
            # A bit whose cells the change list takes off its net is driven from logic instead.
            if not loaded and (plain(high) in self.in_use or plain(low) in self.in_use):
                self.revision.append("x")
            elif len(loaded) != 1:
                self.fail("revision", f"bit {bit}: the bit's net is on {len(loaded)} of its two cells")
                self.revision.append("?")
            else:
                self.revision.append("1" if loaded[0] is cells[0] else "0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("units", help="spare unit table")
    parser.add_argument("settings", help="flow settings, for the root gates")
    parser.add_argument("--changes", help="change list of the metal ECO")
    arguments = parser.parse_args()

    try:
        platform = platform_dir()
        units = read_units(arguments.units)
        root_gates = read_root_gates(arguments.settings)
        in_use = read_changes(arguments.changes) if arguments.changes else set()
        distance = cluster_distance(platform)["distance"]
        masters = read_lefs(platform)
        layout = read_def(arguments.layout)
        check = Check(layout, masters, units, root_gates, distance, in_use)
        missing = sorted(name for name in in_use if name not in check.by_plain)
        check.run()
    except CheckError as error:
        print(f"spares: {error}")
        print("SPARES FAIL")
        sys.exit(1)
    for name in missing:
        check.fail("changes", f"change list names {name}, which the layout lacks")

    print(f"layout {arguments.layout}, cluster distance {distance} um, root gates {' '.join(root_gates)}")
    if arguments.changes:
        used = sorted(name for name in check.spares if plain(name) in check.in_use)
        print(f"change list {arguments.changes}: {len(used)} spares in use {' '.join(used)}")
    print(f"{'cluster':8} {'centre um':>16} {'spares':>6}  branches")
    for cluster, members in sorted(check.members.items()):
        x, y = check.centres.get(cluster, (math.nan, math.nan))
        print(f"spare_c{cluster:<2} ({x:6.1f}, {y:6.1f}) {len(members):6d}  {' '.join(sorted(check.carried.get(cluster, ()))) or '-'}")
    print(f"{'unit':11} {'registers':>9} {'within D':>8} {'worst um':>8}  branches")
    for unit, count, share, worst, branches in check.rows:
        print(f"{unit:11} {count:9d} {share:7.1f}% {worst:8.1f}  {branches}")
    print(check.count_line)
    print(f"revision field {''.join(reversed(check.revision))} (bit 7 first)")
    print(f"FIGURE spare_clusters {len(check.members)}")
    print(f"FIGURE spare_cells {len(check.spares)}")
    print(f"FIGURE spare_share_pct {check.share:.2f}")
    print(f"FIGURE spare_coverage_min_pct {check.lowest:.1f}")

    failures = 0
    for rule in ("count", "kit", "branches", "coverage", "ties", "outputs", "revision", "changes"):
        messages = check.failures.get(rule, [])
        failures += len(messages)
        for message in messages[:25]:
            print(f"FAIL {rule}: {message}")
        if len(messages) > 25:
            print(f"FAIL {rule}: ... {len(messages) - 25} more")
    print("SPARES FAIL" if failures else "SPARES PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
