import os
import sys

from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
layout = os.environ.get("CHECK_DEF", "build/flow/6_final.def")
abstract = os.environ.get("CHECK_LEF", "build/views/prairie_cmb.lef")
release = os.environ.get("CHECK_PINS", "flow/pins_release10.txt")
failures = []


def finish():
    for message in failures[:40]:
        print(f"FAIL: {message}")
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more")
    print("CHECK FAIL" if failures else "CHECK PASS")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


for path in (layout, abstract, release):
    if not os.path.isfile(path):
        failures.append(f"no file {path}")
if failures:
    finish()

# ROUTED LAYOUT
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavor in ("L", "SL", "R"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/fakeram_256x64.lef")
tech.readLef(abstract)
design = Design(tech)
design.readDef(layout)
block = design.getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

layout_pins = {}
for bterm in block.getBTerms():
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                          box.xMax() - die.xMin(), box.yMax() - die.yMin()))
    layout_pins[bterm.getName()] = sorted(boxes)

# ABSTRACT
master = tech.getDB().findMaster("prairie_cmb")
if master is None:
    failures.append(f"{abstract} holds no macro prairie_cmb")
    finish()
abstract_pins = {}
for mterm in master.getMTerms():
    boxes = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None:
                continue
            boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    abstract_pins[mterm.getName()] = sorted(boxes)
view_pins = dict(abstract_pins)

# SIZE
# The abstract's size is the die, so the outline goal measured on the layout holds for the view.
size = (master.getWidth(), master.getHeight())
expected = (die.xMax() - die.xMin(), die.yMax() - die.yMin())
if size != expected:
    failures.append(f"abstract is {size[0] / dbu} x {size[1] / dbu} um, die is {expected[0] / dbu} x {expected[1] / dbu} um")
print(f"abstract {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um, die {expected[0] / dbu:.3f} x {expected[1] / dbu:.3f} um")

# PINS
# Every port of the layout has the same shapes in the abstract, on the same layers, so the
# abutment check of the layout holds for the view. Supply ports are compared on M7 alone,
# where the chip's grid lands.
compared = 0
for name, boxes in sorted(layout_pins.items()):
    if name not in abstract_pins:
        failures.append(f"{name} is missing from the abstract")
        continue
    view = abstract_pins.pop(name)
    if name in ("VDD", "VSS"):
        boxes = [box for box in boxes if box[0] == "M7"]
        view = [box for box in view if box[0] == "M7"]
    if not boxes or boxes != view:
        failures.append(f"{name}: layout {len(boxes)} shapes, abstract {len(view)} shapes, not the same")
    compared += 1
for name in abstract_pins:
    failures.append(f"{name} is in the abstract but not in the layout")
print(f"{compared} ports compared with the layout")

# RELEASE 1.0
# The view must drop into a chip built around release 1.0, so its outline and every pin's
# shapes must equal those recorded from that release by scripts/record_pins.py.
units = None
outline = None
recorded = {}
with open(release) as table:
    for line in table:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "units" and len(words) == 2:
            units = int(words[1])
        elif words[0] == "outline" and len(words) == 3:
            outline = (int(words[1]), int(words[2]))
        elif words[0] == "pin" and len(words) == 7:
            recorded.setdefault(words[1], []).append((words[2], *map(int, words[3:])))
        else:
            failures.append(f"{release}: unread line '{line.strip()}'")
if units != dbu or outline is None or not recorded:
    failures.append(f"{release} holds no units of {dbu} per um, outline or pins")
    finish()
if size != outline:
    failures.append(f"abstract is {size[0] / dbu} x {size[1] / dbu} um, release 1.0 is {outline[0] / dbu} x {outline[1] / dbu} um")
compared = 0
for name, boxes in sorted(recorded.items()):
    if name not in view_pins:
        failures.append(f"{name} of release 1.0 is missing from the abstract")
        continue
    view = view_pins.pop(name)
    if name in ("VDD", "VSS"):
        view = [box for box in view if box[0] == "M7"]
    boxes = sorted(boxes)
    if boxes != view:
        moved = [box for box in view if box not in boxes][:1]
        kept = [box for box in boxes if box not in view][:1]
        failures.append(f"{name}: abstract {len(view)} shapes, release 1.0 {len(boxes)}, first apart: {moved} against {kept}")
    compared += 1
for name in view_pins:
    failures.append(f"{name} is in the abstract but not in release 1.0")
print(f"{compared} ports compared with release 1.0 ({release})")
finish()
