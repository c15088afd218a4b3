#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
from check_spares import LEFT_OUT_CLASSES, REGISTER, Check, read_def, read_lefs, read_root_gates, read_units  # noqa: E402
from spare_distance import cluster_distance, platform_dir  # noqa: E402


# DEF EDITS
# Edits work on the DEF's text, so everything that no edit touches stays as the flow wrote it.
class DefText:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.find_sections()

    def find_sections(self):
        self.section = {}
        for index, line in enumerate(self.lines):
            for name in ("COMPONENTS", "NETS"):
                if line.startswith(name + " "):
                    self.section[name] = index
                elif line.startswith("END " + name):
                    self.section["END " + name] = index

    def component_line(self, name):
        prefix = f"    - {name} "
        for index in range(self.section["COMPONENTS"], self.section["END COMPONENTS"]):
            if self.lines[index].startswith(prefix):
                return index
        raise SystemExit(f"no component {name} in the good layout")

    def net_header(self, name):
        prefix = f"    - {name} "
        for index in range(self.section["NETS"], self.section["END NETS"]):
            if self.lines[index].startswith(prefix) or self.lines[index] == prefix.rstrip() + "\n":
                return index
        raise SystemExit(f"no net {name} in the good layout")

    def header_lines(self, start):
        index = start
        while True:
            line = self.lines[index]
            yield index
            if "+" in line.split() or line.rstrip().endswith(";"):
                return
            index += 1

    def net_of_pin(self, instance, pin):
        token = f"( {instance} {pin} )"
        for index in range(self.section["NETS"], self.section["END NETS"]):
            if token in self.lines[index]:
                start = index
                while not self.lines[start].startswith("    - "):
                    start -= 1
                return self.lines[start].split()[1]
        return None

    def move(self, name, dx, dy):
        index = self.component_line(name)
        self.lines[index] = re.sub(r"\( (-?\d+) (-?\d+) \)",
                                   lambda match: f"( {int(match.group(1)) + dx} {int(match.group(2)) + dy} )",
                                   self.lines[index], count=1)

    def set_master(self, name, master):
        index = self.component_line(name)
        words = self.lines[index].split(" ")
        position = words.index(name) + 1
        words[position] = master
        self.lines[index] = " ".join(words)

    def disconnect(self, instance, pin):
        net = self.net_of_pin(instance, pin)
        if net is None:
            return
        for index in self.header_lines(self.net_header(net)):
            self.lines[index] = self.lines[index].replace(f" ( {instance} {pin} )", "")

    def connect(self, instance, pin, net):
        self.disconnect(instance, pin)
        index = self.net_header(net)
        line = self.lines[index]
        head = f"    - {net}"
        self.lines[index] = head + f" ( {instance} {pin} )" + line[len(head):]

    def add_component(self, name, master, x, y):
        end = self.section["END COMPONENTS"]
        self.lines.insert(end, f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
        self.bump("COMPONENTS", 1)

    def add_net(self, name, instance, pin):
        end = self.section["END NETS"]
        self.lines.insert(end, f"    - {name} ( {instance} {pin} ) + USE CLOCK ;\n")
        self.bump("NETS", 1)

    def bump(self, section, added):
        header = self.section[section]
        count = int(self.lines[header].split()[1])
        self.lines[header] = f"{section} {count + added} ;\n"
        self.find_sections()

    def remove(self, names):
        names = set(names)
        kept = []
        removed = 0
        for index, line in enumerate(self.lines):
            if self.section["COMPONENTS"] < index < self.section["END COMPONENTS"]:
                words = line.split()
                if len(words) > 1 and words[0] == "-" and words[1] in names:
                    removed += 1
                    continue
            elif self.section["NETS"] < index < self.section["END NETS"] and "( spare_" in line:
                line = re.sub(r" \( (\S+) \S+ \)", lambda match: "" if match.group(1) in names else match.group(0), line)
            kept.append(line)
        header = self.section["COMPONENTS"]
        count = int(kept[header].split()[1])
        kept[header] = f"COMPONENTS {count - removed} ;\n"
        self.lines = kept
        self.find_sections()

    def write(self, path):
        Path(path).write_text("".join(self.lines))


# RUNS
def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="good placed or routed DEF, which must pass")
    parser.add_argument("folder", help="folder for the bad copies")
    parser.add_argument("--units", default="flow/spare_units.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    check = [sys.executable, str(SCRIPTS / "check_spares.py")]
    inputs = [arguments.units, arguments.settings]
    fingerprint = [sys.executable, str(SCRIPTS / "fingerprint.py")]

    good = read_def(arguments.layout)
    masters = read_lefs(platform_dir())
    names = sorted(good.components)
    spares = [name for name in names if name.startswith("spare_") and not name.endswith("_tie")]
    if not spares:
        raise SystemExit(f"{arguments.layout} holds no spares")

    # The good layout as the check sees it
    distance = cluster_distance()["distance"]
    seen = Check(good, masters, read_units(arguments.units), read_root_gates(arguments.settings), distance, set())
    seen.run()

    def cluster_of(name):
        return re.match(r"^(spare_c\d+)_", name).group(1)

    def members(cluster):
        return [name for name in names if name.startswith(cluster + "_")]

    def reached(index, branch):
        cx, cy = seen.centres[index]
        return sum(1 for points in seen.registers.values() for x, y, other in points
                   if other == branch and math.hypot(x - cx, y - cy) <= distance)

    # Clusters that the cases pick, by what they carry and reach
    two_branch = next(f"spare_c{index}" for index, branches in sorted(seen.carried.items())
                      if "clk" in branches and any(branch.startswith("gate_") for branch in branches))
    gated = sorted(branch for branch in seen.carried[int(two_branch[len("spare_c"):])] if branch.startswith("gate_"))[0]
    clk_cluster = next(f"spare_c{index}" for index, branches in sorted(seen.carried.items())
                       if "clk" in branches and reached(index, "clk"))
    gates = [name for name in spares if re.search(r"_(nand2|nor2|xor2)_\d+$", name)]
    wired_spare = next(name for name in gates if name.endswith("_nand2_0"))
    untied_spare = next(name for name in gates if name.endswith("_nor2_1"))
    wrong_master_spare = next(name for name in gates if name.endswith("_nand2_2"))
    design_net = next(net for net, pins in good.nets.items()
                      if not net.startswith("spare_") and len(pins) >= 2 and all(instance != "PIN" for instance, _ in pins))

    # The unit that the fewest clusters cover, with those clusters moved 100 um away
    def covering(unit):
        found = set()
        for x, y, branch in seen.registers[unit]:
            for index, branches in seen.carried.items():
                cx, cy = seen.centres[index]
                if branch in branches and math.hypot(x - cx, y - cy) <= distance:
                    found.add(f"spare_c{index}")
        return found

    bare_unit = min(seen.units, key=lambda unit: (len(covering(unit)), unit))
    far = sorted(covering(bare_unit))
    shifts = {}
    for cluster in far:
        top = max(good.components[name].y for name in members(cluster))
        shifts[cluster] = 100000 if top + 100000 < good.die[3] - 10000 else -100000

    # Enough whole clusters out to fall under the low bound, the last ones first
    placed = sum(1 for component in good.components.values() if component.status != "UNPLACED"
                 and not component.name.endswith("_tie") and masters[component.master].cell_class not in LEFT_OUT_CLASSES)
    clusters = sorted({cluster_of(name) for name in spares}, key=lambda cluster: -int(cluster[len("spare_c"):]))
    dropped = []
    left = len(spares)
    while left >= 0.8 / 100 * (placed - (len(spares) - left)):
        cluster = clusters.pop(0)
        dropped.extend(members(cluster))
        left -= sum(1 for name in members(cluster) if not name.endswith("_tie"))

    revision_low = next(name for name in names if name.replace("\\", "") == "u_revision.g_bit[3].u_low")
    revision_high = next(name for name in names if name.replace("\\", "") == "u_revision.g_bit[5].u_high")
    revision_low_5 = next(name for name in names if name.replace("\\", "") == "u_revision.g_bit[5].u_low")

    clock_net = good.net_of.get((f"{two_branch}_flop_clk_0", "CLK"))
    if clock_net is None:
        raise SystemExit(f"{two_branch}_flop_clk_0/CLK is on no net in the good layout")

    # Local gates as the RTL will bring them: one below the lanes' root gate, and a second one
    # below the first, each taking over the clock pins of a few weight registers.
    root_net = next((net for net, pins in good.nets.items() if ("u_gate_lanes.u_icg", "GCLK") in pins), None)
    if root_net is None:
        raise SystemExit("no net below u_gate_lanes.u_icg in the good layout")
    weight_registers = sorted(name for name in names if name.startswith("u_weight_pipe.")
                              and REGISTER.match(good.components[name].master) and seen.branch(name, "CLK")[0] == "gate_lanes")
    if len(weight_registers) < 40:
        raise SystemExit("the good layout has fewer than 40 weight registers on gate_lanes")
    local_gates = [r"u_weight_pipe.g_record\[1\].u_local_gate.u_icg", r"u_weight_pipe.g_record\[2\].u_local_gate.u_icg"]
    local_nets = [r"u_weight_pipe.g_record\[1\].local_clk", r"u_weight_pipe.g_record\[2\].local_clk"]
    lanes_cluster = next(index for index, branches in sorted(seen.carried.items()) if "gate_lanes" in branches)
    lanes_flop = f"spare_c{lanes_cluster}_flop_gate_lanes_0"

    def local_gated(edit):
        first = good.components[weight_registers[0]]
        for gate, net, source in zip(local_gates, local_nets, [root_net, local_nets[0]]):
            edit.add_component(gate, "ICGx1_ASAP7_75t_L", first.x, first.y)
            edit.add_net(net, gate, "GCLK")
            edit.connect(gate, "CLK", source)
        for index, register in enumerate(weight_registers[:40]):
            edit.connect(register, "CLK", local_nets[index // 20])

    def flop_local(edit):
        local_gated(edit)
        edit.connect(lanes_flop, "CLK", local_nets[0])

    def branch_moved(edit):
        for index in (0, 1):
            edit.connect(f"{two_branch}_flop_{gated}_{index}", "CLK", clock_net)

    def flops_removed(edit):
        edit.remove([name for name in members(clk_cluster) if "_flop_clk_" in name])

    def clusters_far(edit):
        for cluster in far:
            for name in members(cluster):
                edit.move(name, 0, shifts[cluster])

    def output_wired(edit):
        edit.connect(wired_spare, "Y", design_net)

    def input_untied(edit):
        edit.disconnect(untied_spare, "B")

    def wrong_master(edit):
        edit.set_master(wrong_master_spare, "NAND2x2_ASAP7_75t_L")

    def too_few(edit):
        edit.remove(dropped)

    def revision_apart(edit):
        edit.move(revision_low, 0, 270)

    def revision_both(edit):
        pairs = [(revision_high, "H"), (revision_low_5, "L")]
        loaded = [(cell, pin) for cell, pin in pairs
                  if len(good.nets.get(good.net_of.get((cell, pin)), [])) > 1]
        if len(loaded) != 1:
            raise SystemExit("revision bit 5 does not drive its net from exactly one cell in the good layout")
        idle = next(pair for pair in pairs if pair != loaded[0])
        edit.connect(idle[0], idle[1], good.net_of[loaded[0]])

    cases = [
        ("branch_moved", branch_moved, 1, f"FAIL branches: {two_branch}_flop_{gated}_0 is clocked from clk"),
        ("flops_removed", flops_removed, 1, f"FAIL branches: {clk_cluster} has no spare flop on branch clk, which"),
        ("clusters_far", clusters_far, 1, f"FAIL coverage: unit {bare_unit}:"),
        ("local_gates", local_gated, 0, "SPARES PASS"),
        ("flop_local_gate", flop_local, 1, f"FAIL branches: {lanes_flop} is clocked through the local gate"),
        ("output_wired", output_wired, 1, f"FAIL outputs: {wired_spare}/Y drives net"),
        ("input_untied", input_untied, 1, f"FAIL ties: {untied_spare}/B is on no net"),
        ("wrong_master", wrong_master, 1, f"FAIL kit: {wrong_master_spare} is NAND2x2_ASAP7_75t_L"),
        ("too_few", too_few, 1, "FAIL count:"),
        ("revision_apart", revision_apart, 1, "FAIL revision: bit 3: cells are in rows"),
        ("revision_both", revision_both, 1, "FAIL revision: bit 5: the bit's net is on 2"),
    ]

    failures = []

    def expect(label, command, code, message):
        returncode, output = run(command)
        (folder / f"{label}.log").write_text(output)
        last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
        if returncode != code or message not in output:
            failures.append(label)
            print(f"{label:22} WRONG: exit {returncode}, wanted {code} with '{message}'")
        else:
            shown = next((line for line in output.splitlines() if message in line), last)
            print(f"{label:22} exit {returncode}: {shown.strip()[:150]}")

    # GOOD LAYOUT
    expect("good", check + [arguments.layout] + inputs, 0, "SPARES PASS")

    # EDITED COPIES
    for label, edit_case, code, message in cases:
        edit = DefText(arguments.layout)
        edit_case(edit)
        path = folder / f"{label}.def"
        edit.write(path)
        expect(label, check + [str(path)] + inputs, code, message)

    # CHANGE LISTS AND INPUT FILES
    changes = folder / "changes_wired.txt"
    changes.write_text(f"break {wired_spare} Y\nmake {wired_spare} Y {design_net}\n")
    expect("output_wired_in_use", check + [str(folder / "output_wired.def")] + inputs + ["--changes", str(changes)], 0, "SPARES PASS")
    unparsed = folder / "changes_unparsed.txt"
    unparsed.write_text(f"swap {wired_spare} Y\n")
    expect("changes_unparsed", check + [arguments.layout] + inputs + ["--changes", str(unparsed)], 1, "unparsed change")
    units = folder / "units_unparsed.txt"
    units.write_text(Path(arguments.units).read_text() + "lane9\n")
    expect("units_unparsed", check + [arguments.layout, str(units), arguments.settings], 1, "unparsed unit")
    settings = folder / "settings_no_roots.tcl"
    settings.write_text("".join(line for line in Path(arguments.settings).read_text().splitlines(keepends=True)
                                if not line.startswith("set root_gates ")))
    expect("settings_no_roots", check + [arguments.layout, arguments.units, str(settings)], 1, "sets no root_gates list")
    expect("layout_missing", check + [str(folder / "missing.def")] + inputs, 1, "no layout")

    # FINGERPRINT
    print_file = folder / "base.fingerprint"
    expect("fingerprint_write", fingerprint + ["write", arguments.layout, str(print_file)], 0, "")
    expect("fingerprint_good", fingerprint + ["check", arguments.layout, str(print_file)], 0, "FINGERPRINT PASS")
    moved_cell = next(name for name in names if not name.startswith("spare_") and good.components[name].status == "PLACED"
                      and masters[good.components[name].master].cell_class == "CORE")
    moved = DefText(arguments.layout)
    moved.move(moved_cell, 54, 0)
    moved.write(folder / "cell_moved.def")
    row = good.components[moved_cell].y
    expect("fingerprint_moved", fingerprint + ["check", str(folder / "cell_moved.def"), str(print_file)], 1, f"row y {row / good.dbu:g}")
    expect("fingerprint_master", fingerprint + ["check", str(folder / "wrong_master.def"), str(print_file)], 1, "NAND2x2_ASAP7_75t_L")

    if failures:
        print(f"{len(failures)} cases went wrong: {' '.join(failures)}")
        sys.exit(1)
    print("every bad copy failed and the good layouts passed")


if __name__ == "__main__":
    main()
