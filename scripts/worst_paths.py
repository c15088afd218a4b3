import os
import re
import sys

# The worst paths of a sign-off run, from its own timing reports: the five worst setup
# endpoints of func at SS and hold endpoints at FF, and the worst of each in shift.
WANTED = [("func", "SS", "setup", 5), ("func", "FF", "hold", 5), ("shift", "SS", "setup", 1), ("shift", "FF", "hold", 1)]
POINT = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def fail(message):
    print(f"FAIL: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def unit(name):
    # A register's unit is its instance path without the register, and a port is its own.
    if "/" not in name and "." not in name:
        return "port"
    return name.rsplit(".", 1)[0] if "." in name else name


def read_paths(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    text = open(path).read()
    blocks = [block for block in text.split("Startpoint: ")[1:]]
    paths = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            fail(f"{path}: unparsed path from {start}")
        halves = block.split("data arrival time")
        launch, capture = [], []
        for line in halves[0].splitlines():
            match = POINT.match(line)
            if match:
                launch.append(match.groups())
        edge = 0.0
        for line in halves[1].splitlines() if len(halves) > 1 else []:
            match = POINT.match(line)
            if match:
                capture.append(match.groups())
            elif re.search(r"clock \S+ \((rise|fall) edge\)", line) and not capture:
                edge = float(line.split()[1])
        paths.append({
            "start": start, "end": end.group(1), "group": group.group(1).strip(),
            "slack_ps": 1000 * float(slack.group(1)), "launch": launch, "capture": capture, "edge": edge,
        })
    if not paths:
        fail(f"{path}: no path")
    return paths


def describe(path):
    # Facts that say what limits a path: cells on the data path, hold buffers among them,
    # SRAM pins, clock gates on either clock path, and the clock arrivals at both ends.
    launch = path["launch"]
    first = next((index for index, point in enumerate(launch)
                  if point[3] == path["start"] or point[3].startswith(path["start"] + "/")), None)
    if first is None:
        fail(f"path from {path['start']}: the startpoint is not among its points")
    clock, data = launch[:first + 1], launch[first + 1:]
    holds = sum(1 for point in data if point[3].startswith("hold"))
    srams = sorted({point[3] for point in launch + path["capture"] if point[4] == "fakeram_256x64"})

    def gates(points):
        return " ".join(sorted({point[3].split("/")[0] for point in points if point[4].startswith("ICG")})) or "none"

    def arrival(points, edge):
        pins = [1000 * (float(point[1]) - edge) for point in points if point[3].endswith("/CLK")]
        return f"{pins[-1]:.0f} ps" if pins else "none"

    pin = data[-1][3].rsplit("/", 1)[-1] if data and "/" in data[-1][3] else "port"
    return (f"ends at {pin}, {len(data)} points on the data path, {holds} hold buffers, SRAM pins: {' '.join(srams) or 'none'}; "
            f"launch clock {arrival(clock, 0.0)} through gates {gates(clock)}, "
            f"capture clock {arrival(path['capture'], path['edge'])} through gates {gates(path['capture'])}")


if len(sys.argv) != 2:
    fail("usage: worst_paths.py RUN_FOLDER")
folder = sys.argv[1]
for mode, corner, check, count in WANTED:
    report = os.path.join(folder, "timing", mode, corner, f"{check}.rpt")
    paths = sorted(read_paths(report), key=lambda path: path["slack_ps"])[:count]
    if len(paths) < count:
        fail(f"{report}: {len(paths)} paths, {count} wanted")
    print(f"{mode} {corner} {check}")
    for path in paths:
        print(f"  {path['slack_ps']:+7.1f} ps  {path['start']} -> {path['end']}  [{path['group']}; {unit(path['end'])}]")
        print(f"           {describe(path)}")
