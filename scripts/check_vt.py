#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter
from pathlib import Path

FLAVORS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "BLOCK"}


def fail(message):
    print(message)
    print("CHECK FAIL")
    sys.exit(1)


def lef_classes(platform):
    classes = {}
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [platform / "lef/fakeram_256x64.lef"]
    for lef in lefs:
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;").strip()
                master = None
    return classes


def def_masters(path):
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append(match.group(2))
    return masters


def main():
    layout = Path(os.environ.get("CHECK_DEF", "build/flow/6_final.def"))
    limit = float(os.environ.get("VT_MAX_SLVT_PCT", "32"))
    platform = Path(os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/asap7")))
    if not layout.is_file():
        fail(f"no layout {layout}")
    classes = lef_classes(platform)
    masters = def_masters(layout)
    if not masters:
        fail(f"{layout} places no components")

    # COUNTS BY FLAVOR
    # Fill, decap and tap cells are left out by their LEF class, macros too.
    counts = Counter()
    unknown = Counter()
    skipped = 0
    for master in masters:
        if master not in classes:
            unknown[master] += 1
            continue
        if classes[master] in SKIPPED_CLASSES:
            skipped += 1
            continue
        flavor = next((name for suffix, name in FLAVORS.items() if master.endswith(suffix)), None)
        if flavor is None:
            unknown[master] += 1
        else:
            counts[flavor] += 1
    if unknown:
        for master, count in unknown.most_common(10):
            print(f"unknown master {master} ({count} instances)")
        fail(f"{sum(unknown.values())} instances have a master of no known flavor")

    cells = sum(counts.values())
    if cells == 0:
        fail("no standard cells")
    print(f"layout {layout}: {cells} standard cells, {skipped} fill, decap, tap cells and macros left out")
    print(f"{'flavor':8} {'cells':>8} {'share':>8}")
    for flavor in ("LVT", "SLVT", "RVT"):
        print(f"{flavor:8} {counts[flavor]:8d} {100.0 * counts[flavor] / cells:7.1f}%")
    share = 100.0 * counts["SLVT"] / cells
    print(f"FIGURE slvt_pct {share:.1f}")
    if share > limit:
        print(f"SLVT share {share:.1f} % over {limit:g} %")
        print("CHECK FAIL")
        sys.exit(1)
    print("CHECK PASS")


if __name__ == "__main__":
    main()
