import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Splits a DEF written by the router into its sections, each a list of item texts, and the text between."""
    layout = {"order": [], "text": []}
    section = None
    items = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    if section in layout:
                        raise DefError(f"{path}: two {section} sections")
                    items = layout[section] = []
                    count = int(words[1])
                    layout["order"].append(section)
                else:
                    layout["text"].append(line)
                    layout["order"].append(line)
            elif words[:2] == ["END", section]:
                if len(items) != count:
                    raise DefError(f"{path}: {section} announces {count} items, {len(items)} were read")
                layout[section] = ["".join(item) for item in items]
                section = None
            elif line.startswith("    - ") or line.startswith("- "):
                items.append([line])
            elif items:
                items[-1].append(line)
            else:
                raise DefError(f"{path}: {section} line outside an item: {line.strip()}")
    if section is not None:
        raise DefError(f"{path}: {section} has no END")
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in layout:
            raise DefError(f"{path}: no {name} section")
    return layout


def item_name(text):
    return text.split()[1]


def by_name(items, path, section):
    named = {}
    for text in items:
        name = plain(item_name(text))
        if name in named:
            raise DefError(f"{path}: {section} item {name} twice")
        named[name] = text
    return named


def net_parts(text):
    """Connections of a NETS item as a set, and the rest (use, rules and wiring) as written."""
    body = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
    cut = re.search(r"(^|\s)\+\s", body)
    connections_text = body[: cut.start()] if cut else body.rstrip().rstrip(";")
    rest = body[cut.start():] if cut else ""
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections_text)
    leftover = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections_text).strip()
    if leftover:
        raise DefError(f"unparsed connections of net {item_name(text)}: {leftover}")
    return frozenset((plain(inst), plain(pin)) for inst, pin in connections), rest


def is_routed(rest):
    return re.search(r"\+ (ROUTED|FIXED|COVER) ", rest) is not None


def write_def(path, layout):
    with open(path, "w") as file:
        for part in layout["order"]:
            if part in SECTIONS:
                file.write(f"{part} {len(layout[part])} ;\n")
                file.writelines(layout[part])
                file.write(f"END {part}\n")
            else:
                file.write(part)


def read_nets(path):
    nets = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 2 or words[1] not in ("route", "open", "removed"):
                raise DefError(f"{path} line {number}: unparsed '{line.strip()}'")
            nets[plain(words[0])] = words[1]
    if not nets:
        raise DefError(f"{path}: no nets")
    return nets


def splice(args):
    nets = read_nets(args.nets)
    patched = read_def(args.patched)
    routed = read_def(args.routed)
    routed_nets = by_name(routed["NETS"], args.routed, "NETS")

    # Vias the router made are added; a changed definition of one already there is an error.
    patched_vias = by_name(patched.get("VIAS", []), args.patched, "VIAS")
    for name, text in by_name(routed.get("VIAS", []), args.routed, "VIAS").items():
        if name not in patched_vias:
            if "VIAS" not in patched:
                raise DefError(f"{args.patched} has no VIAS section for the router's via {name}")
            patched["VIAS"].append(text)
            print(f"eco_metal_nets: via {name} added")
        elif " ".join(patched_vias[name].split()) != " ".join(text.split()):
            raise DefError(f"via {name} differs between {args.patched} and {args.routed}")

    spliced = 0
    for index, text in enumerate(patched["NETS"]):
        name = plain(item_name(text))
        if nets.get(name) != "route":
            continue
        if name not in routed_nets:
            raise DefError(f"{args.routed} has no net {name}")
        new_text = routed_nets[name]
        if net_parts(new_text)[0] != net_parts(text)[0]:
            raise DefError(f"net {name} has other connections in {args.routed}")
        if not is_routed(net_parts(new_text)[1]):
            raise DefError(f"net {name} has no wiring in {args.routed}")
        patched["NETS"][index] = new_text
        spliced += 1
    wanted = sum(1 for state in nets.values() if state == "route")
    if spliced != wanted:
        raise DefError(f"{spliced} of {wanted} nets to route were found in {args.patched}")
    write_def(args.out, patched)
    print(f"eco_metal_nets: {spliced} routed nets spliced into {args.out}")


def count_violations(path):
    with open(path) as file:
        text = file.read()
    if not text.strip():
        return 0
    count = len(re.findall(r"^\s*violation type", text, re.MULTILINE))
    if count == 0:
        raise DefError(f"{path} is not empty, but no violation in it was parsed")
    return count


def compare(args):
    nets = read_nets(args.nets)
    base = read_def(args.base)
    final = read_def(args.final)
    failures = []

    # Base layers and supply wiring
    unchanged = {}
    for section in ("text", "PINS", "BLOCKAGES", "SPECIALNETS"):
        equal = base.get(section, []) == final.get(section, [])
        unchanged[section] = equal
        if not equal:
            failures.append(f"{section} differs from the base")
    base_cells = by_name(base["COMPONENTS"], args.base, "COMPONENTS")
    final_cells = by_name(final["COMPONENTS"], args.final, "COMPONENTS")
    changed_cells = sorted(
        name for name in base_cells.keys() | final_cells.keys() if base_cells.get(name) != final_cells.get(name)
    )
    if changed_cells:
        failures.append(f"{len(changed_cells)} cells differ from the base, first {changed_cells[:5]}")
    base_vias = by_name(base.get("VIAS", []), args.base, "VIAS")
    final_vias = by_name(final.get("VIAS", []), args.final, "VIAS")
    changed_vias = sorted(name for name in base_vias if base_vias[name] != final_vias.get(name))
    added_vias = sorted(final_vias.keys() - base_vias.keys())
    if changed_vias:
        failures.append(f"via definitions changed or removed: {changed_vias}")

    # Signal wiring
    base_nets = {name: net_parts(text) for name, text in by_name(base["NETS"], args.base, "NETS").items()}
    final_nets = {name: net_parts(text) for name, text in by_name(final["NETS"], args.final, "NETS").items()}
    rewired = set()
    reconnected = set()
    for name in base_nets.keys() | final_nets.keys():
        before = base_nets.get(name)
        after = final_nets.get(name)
        if before is None or after is None:
            rewired.add(name)
            reconnected.add(name)
            continue
        if before[1] != after[1]:
            rewired.add(name)
        if before[0] != after[0]:
            reconnected.add(name)
    listed = set(nets)
    for name in sorted(rewired - listed):
        failures.append(f"net {name} was rewired but is not a net of the change list")
    for name in sorted(reconnected - listed):
        failures.append(f"net {name} changed connections but is not a net of the change list")
    for name in sorted(listed - rewired):
        failures.append(f"net {name} of the change list kept its wiring")
    unrouted = []
    for name in sorted(listed):
        after = final_nets.get(name)
        if nets[name] == "removed":
            if after is not None:
                failures.append(f"net {name} should be removed but is still there")
        elif after is None:
            failures.append(f"net {name} is missing")
        elif len(after[0]) > 1 and not is_routed(after[1]):
            unrouted.append(name)
    for name in unrouted:
        failures.append(f"net {name} of the change list has {len(final_nets[name][0])} pins and no wiring")

    violations = sum(count_violations(path) for path in args.drc)
    if violations:
        failures.append(f"the router left {violations} violations")

    lines = [
        f"base   {args.base}",
        f"result {args.final}",
        "",
        f"nets of the change list   {len(listed)}",
    ]
    lines += [f"  {name} ({nets[name]})" for name in sorted(listed)]
    lines += [f"nets with changed wiring  {len(rewired)}"]
    lines += [f"  {name}" for name in sorted(rewired)]
    lines += [
        f"equal sets                {'yes' if rewired == listed else 'no'}",
        f"nets left unrouted        {len(unrouted)}",
        f"cells changed             {len(changed_cells)}",
        f"vias added                {len(added_vias)}",
        f"supply wiring unchanged   {'yes' if unchanged['SPECIALNETS'] else 'no'}",
        f"router violations         {violations}",
        "",
    ]
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Splice and check the wiring of a metal-only change")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="put the routed nets into the patched DEF")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("out")
    command = commands.add_parser("compare", help="compare every net's wiring with the base")
    command.add_argument("base")
    command.add_argument("final")
    command.add_argument("nets")
    command.add_argument("report")
    command.add_argument("drc", nargs="+", help="the router's violation reports")
    args = parser.parse_args()
    try:
        if args.command == "splice":
            splice(args)
            return 0
        return compare(args)
    except (DefError, OSError) as error:
        print(f"eco_metal_nets: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
