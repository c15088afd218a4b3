import re
from bisect import bisect_left
from pathlib import Path

import numpy as np
import pandas as pd

RAILS = ("VDD", "VSS")
SUPPLY_V = 0.7


def read_def(def_path):
    dbu = None
    srams = {}
    straps = {rail: {"M5": set(), "M6": set(), "M7": set()} for rail in RAILS}
    die = None
    section = None
    rail = None
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)")
    stripe = re.compile(r"(M[567]) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    with open(def_path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    die = [v / dbu for v in numbers]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("SPECIALNETS"):
                    section = "special"
                elif line.startswith("NETS"):
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = component.match(line)
                if found and found.group(2) == "fakeram_256x64":
                    name = found.group(1).replace("\\", "")
                    srams[name] = (int(found.group(3)) / dbu, int(found.group(4)) / dbu)
            elif section == "special":
                head = re.match(r"^\s*- (\S+)", line)
                if head:
                    rail = head.group(1)
                found = stripe.search(line)
                if found and rail in straps:
                    layer = found.group(1)
                    x0, y0, x1, y1 = (int(found.group(i)) / dbu for i in range(3, 7))
                    # Long stripes only, not the short pieces under the via stacks
                    if layer == "M6" and x1 - x0 > 50:
                        straps[rail][layer].add(y0)
                    elif layer in ("M5", "M7") and y1 - y0 > 50:
                        straps[rail][layer].add(x0)
    straps = {rail: {layer: sorted(v) for layer, v in layers.items()} for rail, layers in straps.items()}
    return {"die": die, "srams": srams, "straps": straps}


SRAM_W, SRAM_H = 16.72, 42.0


def sram_boxes(layout):
    return {name: (x, y, x + SRAM_W, y + SRAM_H) for name, (x, y) in layout["srams"].items()}


def describe_place(layout, x, y):
    boxes = sram_boxes(layout)
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over SRAM {name.split('.u_bank')[0]} {name.split('.')[-2]}"
    west = [b for n, b in boxes.items() if b[0] < 80]
    east = [b for n, b in boxes.items() if b[0] >= 80]
    column_bottom = min(b[1] for b in boxes.values())
    if y < column_bottom:
        return "south strip, below the SRAM columns"
    for side, column in (("west", west), ("east", east)):
        left = min(b[2] for b in column if b[0] == min(c[0] for c in column))
        right = max(b[0] for b in column)
        if left <= x <= right:
            levels = sorted({b[1] for b in column})
            level = max(i for i, bottom in enumerate(levels) if y >= bottom - 2)
            bank = level + (0 if side == "west" else 4)
            return f"{side} column channel, g_bank[{bank}]"
    west_edge = max(b[2] for b in west)
    east_edge = min(b[0] for b in east)
    if west_edge < x < east_edge:
        return "centre, between the SRAM columns"
    return "die edge outside the columns"


def nearest(values, v):
    i = bisect_left(values, v)
    near = [values[j] for j in (i - 1, i) if 0 <= j < len(values)]
    return min(near, key=lambda s: abs(s - v))


def enclosing(values, v, low, high):
    i = bisect_left(values, v)
    below = values[i - 1] if i > 0 else low
    above = values[i] if i < len(values) else high
    return below, above


def group_of(name):
    if name.startswith("spare_"):
        return "spare clusters"
    if name.startswith("u_revision"):
        return "revision cells"
    if name.endswith("u_ram"):
        return "SRAM"
    if name.startswith("clkbuf_"):
        return "clock buffers"
    if re.match(r"(FILLER|TAP|PHY)_", name):
        return "fill, taps, end caps"
    if re.match(r"(hold|rebuffer|input|output)\d+$", name):
        return name.rstrip("0123456789") + " buffers"
    if re.match(r"_\d+_$", name):
        return "unnamed logic"
    return "registers " + unit_of(name)


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith(("g_lane", "g_bank")):
        return parts[0]
    return parts[0] if len(parts) > 1 else "top"


def load_run(run_dir):
    run_dir = Path(run_dir)
    power = pd.read_csv(run_dir / "power" / "instances.tsv", sep="\t")
    power["instance"] = power["instance"].str.replace("\\", "", regex=False)
    rails = {}
    for rail in RAILS:
        volts = pd.read_csv(run_dir / "ir" / f"{rail}.voltage.csv")
        volts.columns = ["instance", "terminal", "layer", "x", "y", "v"]
        volts["instance"] = volts["instance"].str.replace("\\", "", regex=False)
        volts["drop_mv"] = 1000 * ((SUPPLY_V - volts["v"]) if rail == "VDD" else volts["v"])
        rails[rail] = volts
    # Sign-off adds the macro allowance to each SRAM, so the IR runs' own powers are the ones used here
    watts = {}
    script = (run_dir / "ir" / "VDD.tcl").read_text()
    found = re.search(r"set ::so::watts \[list (.*?)\]\n", script)
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', found.group(1))
    for name, value in zip(tokens[0::2], tokens[1::2]):
        watts[name.replace("\\", "")] = float(value)
    power["ir_w"] = power["instance"].map(watts).fillna(0.0)
    places = rails["VDD"][["instance", "x", "y"]]
    power = power.merge(places, on="instance", how="left")
    power["group"] = [group_of(n) for n in power["instance"]]
    return {"power": power, "rails": rails, "dir": run_dir}


def worst(run, rail):
    volts = run["rails"][rail]
    return volts.loc[volts["drop_mv"].idxmax()]


def tile_of(layout, rail, x, y):
    die = layout["die"]
    straps = layout["straps"][rail]
    x0, x1 = enclosing(straps["M7"], x, die[0], die[2])
    y0, y1 = enclosing(straps["M6"], y, die[1], die[3])
    return x0, y0, x1, y1


def in_box(frame, box):
    x0, y0, x1, y1 = box
    return frame[(frame["x"] >= x0) & (frame["x"] <= x1) & (frame["y"] >= y0) & (frame["y"] <= y1)]


def named_units(power):
    named = power[power["group"].str.startswith("registers ")]
    counts = named["group"].str.replace("registers ", "", regex=False).value_counts()
    return counts


def tiles(layout, run, rail):
    die = layout["die"]
    xs = [die[0]] + layout["straps"][rail]["M7"] + [die[2]]
    ys = [die[1]] + layout["straps"][rail]["M6"] + [die[3]]
    power = run["power"]
    volts = run["rails"][rail]
    px = np.searchsorted(xs, power["x"].to_numpy()) - 1
    py = np.searchsorted(ys, power["y"].to_numpy()) - 1
    vx = np.searchsorted(xs, volts["x"].to_numpy()) - 1
    vy = np.searchsorted(ys, volts["y"].to_numpy()) - 1
    table = pd.DataFrame({"ix": px, "iy": py, "w": power["ir_w"], "cells": power["group"] != "fill, taps, end caps"})
    table = table.groupby(["ix", "iy"]).agg(mw=("w", lambda s: 1000 * s.sum()), cells=("cells", "sum"))
    drops = pd.DataFrame({"ix": vx, "iy": vy, "drop_mv": volts["drop_mv"]}).groupby(["ix", "iy"]).max()
    table = table.join(drops, how="outer").fillna(0.0)
    table["x0"] = [xs[i] for i in table.index.get_level_values(0)]
    table["x1"] = [xs[i + 1] for i in table.index.get_level_values(0)]
    table["y0"] = [ys[i] for i in table.index.get_level_values(1)]
    table["y1"] = [ys[i + 1] for i in table.index.get_level_values(1)]
    return table
