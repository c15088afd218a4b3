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


# UNITS AND CHANGES
def read_units(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no unit table {path}")
    units = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3 or not words[1].isdigit() or int(words[1]) < 1 or words[0] in units:
            raise CheckError(f"{path} line {number}: unparsed unit '{line.strip()}'")
        units[words[0]] = (int(words[1]), words[2:])
    if not units:
        raise CheckError(f"{path} lists no units")
    return units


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
    def __init__(self, layout, masters, units, distance, in_use):
        self.layout = layout
        self.masters = masters
        self.units = units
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

    def branch(self, instance, pin):
        net = self.layout.net_of.get((instance, pin))
        if net is None:
            return None, f"{plain(instance)}/{pin} is on no net"
        if net not in self.traced:
            self.traced[net] = self.trace(net)
        return self.traced[net]

    # A clock net is followed back through buffers and inverters to a port or a clock gate's output.
    def trace(self, net):
        for _ in range(64):
            if net is None:
                return None, "a clock buffer's input is on no net"
            drivers = self.driver(net)
            ports = [name for kind, name in drivers if kind == "PIN"]
            if ports:
                return ports[0], None
            if len(drivers) != 1:
                return None, f"net {plain(net)} has {len(drivers)} drivers"
            source = self.layout.components[drivers[0][0]]
            if source.master.startswith("ICG"):
                match = re.match(r"^u_(gate_\w+)\.u_icg$", plain(source.name))
                return (match.group(1) if match else plain(source.name)), None
            if not CLOCK_PASS.match(source.master):
                return None, f"net {plain(net)} is driven by {plain(source.name)} ({source.master})"
            inputs = self.master(source).inputs
            if len(inputs) != 1:
                return None, f"{plain(source.name)} ({source.master}) has {len(inputs)} inputs"
            net = self.layout.net_of.get((source.name, inputs[0]))
        return None, "the clock trace does not end"

    def unit_of(self, name):
        for unit, (_, prefixes) in self.units.items():
            if any(name.startswith(prefix) for prefix in prefixes):
                return unit
        return None

    def run(self):
        self.collect_spares()
        self.collect_registers()
        self.check_count()
        self.check_kit()
        self.check_branches()
        self.check_distance()
        self.check_connections()
        self.check_revision()

    # SPARES AND REGISTERS
    def collect_spares(self):
        unit_names = sorted(self.units, key=len, reverse=True)
        self.spares = {}
        self.ties = {}
        self.cluster_cells = defaultdict(list)
        for name, component in self.layout.components.items():
            if not name.startswith("spare_"):
                continue
            unit = next((unit for unit in unit_names if name.startswith(f"spare_{unit}_")), None)
            match = re.match(r"^(\d+)_(.+)$", name[len(f"spare_{unit}_"):]) if unit else None
            if not match:
                self.fail("kit", f"{name} belongs to no unit's cluster")
                continue
            cluster = (unit, int(match.group(1)))
            if component.x is not None:
                self.cluster_cells[cluster].append(self.centre(component))
            if match.group(2).endswith("_tie"):
                self.ties[name] = cluster
            else:
                self.spares[name] = (cluster, match.group(2))

    def collect_registers(self):
        self.registers = defaultdict(list)
        self.branches = defaultdict(set)
        for name, component in self.layout.components.items():
            if name.startswith("spare_") or not REGISTER.match(component.master):
                continue
            unit = self.unit_of(plain(name))
            if unit is None:
                self.fail("branches", f"register {plain(name)} belongs to no unit")
                continue
            if component.x is None:
                self.fail("distance", f"register {plain(name)} is not placed")
                continue
            self.registers[unit].append(self.centre(component))
            branch, reason = self.branch(name, "CLK")
            if branch is None:
                self.fail("branches", f"register {plain(name)}: clock traces to no branch ({reason})")
            else:
                self.branches[unit].add(branch)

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
        self.count_line = (f"spares {len(self.spares)} of {placed} placed standard cells ({self.share:.2f}%), "
                           f"allowed {SHARE_LOW}% to {SHARE_HIGH}%")
        if not SHARE_LOW <= self.share <= SHARE_HIGH:
            self.fail("count", f"{len(self.spares)} spares are {self.share:.2f}% of {placed} placed standard cells, "
                               f"outside {SHARE_LOW}% to {SHARE_HIGH}%")

    # KIT
    def expected_kit(self, unit):
        expected = {}
        for kind, cell, number in KIT_GATES:
            for position in range(number):
                expected[f"{kind}_{position}"] = cell + FLAVOR
        for branch in sorted(self.branches[unit]):
            for position in range(FLOPS_PER_BRANCH):
                expected[f"flop_{branch}_{position}"] = KIT_FLOP + FLAVOR
        return expected

    def check_kit(self):
        components = self.layout.components
        self.members = defaultdict(dict)
        for name, (cluster, rest) in self.spares.items():
            self.members[cluster][rest] = name
        for name in list(self.spares) + list(self.ties):
            if components[name].status != "FIXED":
                self.fail("kit", f"{name} is {components[name].status}, not FIXED")
        for name in self.ties:
            if name[:-len("_tie")] not in self.spares:
                self.fail("kit", f"tie {name} has no spare {name[:-len('_tie')]}")
            if components[name].master != TIE_CELL + FLAVOR:
                self.fail("kit", f"tie {name} is {components[name].master}, not {TIE_CELL}{FLAVOR}")
        listed = {(unit, index) for unit, (count, _) in self.units.items() for index in range(count)}
        for cluster in sorted(set(self.members) - listed):
            self.fail("kit", f"spare_{cluster[0]}_{cluster[1]} is not in the unit table")

        for unit, index in sorted(listed):
            prefix = f"spare_{unit}_{index}"
            members = self.members.get((unit, index), {})
            if not members:
                self.fail("kit", f"cluster {prefix} has no spares")
            expected = self.expected_kit(unit)
            for rest, name in sorted(members.items()):
                if rest not in expected:
                    self.fail("kit", f"{name} ({components[name].master}) is not in the kit of {prefix}")
                elif components[name].master != expected[rest]:
                    self.fail("kit", f"{name} is {components[name].master}, not {expected[rest]}")
                if name + "_tie" not in self.ties:
                    self.fail("kit", f"{name} has no tie cell {name}_tie")
            for rest in sorted(set(expected) - set(members)):
                self.fail("kit", f"{prefix} lacks {prefix}_{rest} ({expected[rest]})")
            wanted = Counter(expected.values())
            found = Counter(components[name].master for name in members.values())
            for cell in sorted(set(wanted) | set(found)):
                if wanted[cell] != found[cell]:
                    self.fail("kit", f"{prefix} holds {found[cell]} {cell}, the kit {wanted[cell]}")

    # FLOPS PER BRANCH
    # Flops are counted on the branch that their clock pin traces to, whatever their names say.
    def check_branches(self):
        self.flop_branch = {}
        self.present = {}
        for unit, (count, _) in self.units.items():
            needed = self.branches[unit]
            for index in range(count):
                traced = Counter()
                for rest, name in self.members.get((unit, index), {}).items():
                    if not self.layout.components[name].master.startswith(KIT_FLOP):
                        continue
                    branch, reason = self.branch(name, "CLK")
                    self.flop_branch[name] = branch
                    if branch is None:
                        self.fail("branches", f"{name}: clock traces to no branch ({reason})")
                        continue
                    traced[branch] += 1
                    match = re.match(r"^flop_(.+)_\d+$", rest)
                    if match and match.group(1) != branch:
                        self.fail("branches", f"{name} is clocked from {branch}")
                for branch in sorted(needed):
                    if traced[branch] == 0:
                        self.fail("branches", f"unit {unit} cluster {index} has no spare flop on branch {branch}")
                    elif traced[branch] < FLOPS_PER_BRANCH:
                        self.fail("branches", f"unit {unit} cluster {index} has {traced[branch]} spare flop on branch {branch}")
                for branch in sorted(set(traced) - needed):
                    self.fail("branches", f"unit {unit} cluster {index} has spare flops on {branch}, which its registers do not use")
                self.present[(unit, index)] = {branch for branch in needed if traced[branch] >= FLOPS_PER_BRANCH}

    # DISTANCE
    def check_distance(self):
        self.rows = []
        for unit, (count, _) in self.units.items():
            centres = []
            for index in range(count):
                cells = self.cluster_cells.get((unit, index), [])
                if cells:
                    centres.append((index, sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)))
            points = self.registers.get(unit, [])
            if not points:
                self.fail("distance", f"unit {unit} has no registers")
            nearest = defaultdict(list)
            within = 0
            for x, y in points if centres else []:
                reach, index = min((math.hypot(x - cx, y - cy), index) for index, cx, cy in centres)
                nearest[index].append((x, y))
                if reach <= self.distance:
                    within += 1
            worst = 0.0
            for index, cx, cy in centres:
                group = nearest.get(index, [])
                if not group:
                    self.fail("distance", f"spare_{unit}_{index} at ({cx:.1f}, {cy:.1f}) is nearest to none of its unit's registers")
                    continue
                mx = sum(x for x, _ in group) / len(group)
                my = sum(y for _, y in group) / len(group)
                offset = math.hypot(mx - cx, my - cy)
                worst = max(worst, offset)
                if offset > self.distance:
                    self.fail("distance", f"spare_{unit}_{index} at ({cx:.1f}, {cy:.1f}) is {offset:.1f} um from its "
                                          f"{len(group)} registers' centroid ({mx:.1f}, {my:.1f}), over {self.distance} um")
            needed = sorted(self.branches[unit])
            common = set(needed)
            for index in range(count):
                common &= self.present.get((unit, index), set())
            spares = sum(1 for cluster, _ in self.spares.values() if cluster[0] == unit)
            self.rows.append((unit, f"{len(centres)}/{count}", spares, " ".join(needed) or "-",
                              " ".join(sorted(common)) or "-", worst, 100.0 * within / len(points) if points else 0.0))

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
                        self.fail("ties", f"{name}/CLK is on no branch ({self.branch(name, pin)[1]})")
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
                elif not tie_cells[0].startswith(f"spare_{cluster[0]}_{cluster[1]}_"):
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
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("units", help="spare unit table")
    parser.add_argument("--changes", help="change list of the metal ECO")
    arguments = parser.parse_args()

    try:
        platform = platform_dir()
        units = read_units(arguments.units)
        in_use = read_changes(arguments.changes) if arguments.changes else set()
        distance = cluster_distance(platform)["distance"]
        masters = read_lefs(platform)
        layout = read_def(arguments.layout)
        check = Check(layout, masters, units, distance, in_use)
        missing = sorted(name for name in in_use if name not in check.by_plain)
        check.run()
    except CheckError as error:
        print(f"spares: {error}")
        print("SPARES FAIL")
        sys.exit(1)
    for name in missing:
        check.fail("changes", f"change list names {name}, which the layout lacks")

    print(f"layout {arguments.layout}, cluster distance {distance} um")
    if arguments.changes:
        used = sorted(name for name in check.spares if plain(name) in check.in_use)
        print(f"change list {arguments.changes}: {len(used)} spares in use {' '.join(used)}")
    header = f"{'unit':11} {'clusters':>8} {'spares':>6}  {'branches needed':28} {'present in all':28} {'offset um':>9} {'within D':>8}"
    print(header)
    for unit, clusters, count, needed, common, worst, within in check.rows:
        print(f"{unit:11} {clusters:>8} {count:6d}  {needed:28} {common:28} {worst:9.1f} {within:7.0f}%")
    print(check.count_line)
    print(f"revision field {''.join(reversed(check.revision))} (bit 7 first)")
    print(f"FIGURE spare_cells {len(check.spares)}")
    print(f"FIGURE spare_share_pct {check.share:.2f}")

    failures = 0
    for rule in ("count", "kit", "branches", "distance", "ties", "outputs", "revision", "changes"):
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
