import os
import sys

import odb
from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
layout = os.environ.get("CHECK_DEF", "build/flow/6_final.def")
abstract = os.environ.get("CHECK_LEF", "")
failures = []


def finish():
    for message in failures[:40]:
        print(f"FAIL: {message}")
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more")
    print("CHECK FAIL" if failures else "CHECK PASS")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if abstract and not os.path.isfile(abstract):
    failures.append(f"no abstract {abstract}")
    finish()
if not abstract and not os.path.isfile(layout):
    failures.append(f"no layout {layout}")
    finish()

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavor in ("L", "SL", "R"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/fakeram_256x64.lef")

# PIN SHAPES
# The abstract stands with its lower left corner at the origin, and its pins are its only shapes.
pins = {}
supplies = set()
if abstract:
    tech.readLef(abstract)
    master = tech.getDB().findMaster("prairie_cmb")
    if master is None:
        failures.append(f"{abstract} holds no macro prairie_cmb")
        finish()
    dbu = tech.getDB().getTech().getDbUnitsPerMicron()
    die = odb.Rect(0, 0, master.getWidth(), master.getHeight())
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[mterm.getName()] = boxes
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies.add(mterm.getName())
else:
    design = Design(tech)
    design.readDef(layout)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[bterm.getName()] = boxes
width = die.xMax() - die.xMin()
print(f"{abstract or layout}: {width / dbu:.3f} x {(die.yMax() - die.yMin()) / dbu:.3f} um, {len(pins)} ports")


def um(value):
    return f"{value / dbu:.3f}"


def partner(name):
    if name.startswith("desc_out_"):
        return "desc_in_" + name[len("desc_out_"):]
    if name == "desc_credit_in":
        return "desc_credit_out"
    return None


east_names = sorted(name for name in pins if partner(name))
west_names = sorted(partner(name) for name in east_names)
missing = [name for name in west_names if name not in pins]
if not east_names or missing:
    failures.append(f"descriptor pins missing: {' '.join(missing) or 'desc_out_*'}")
    finish()

# MIRRORED PINS
# Each east pin sits on the east edge, its partner on the west edge, at the same heights and layers.
for east in east_names:
    west = partner(east)
    east_boxes = pins[east]
    west_boxes = pins[west]
    if not east_boxes or not west_boxes:
        failures.append(f"{east} or {west} has no shape")
        continue
    if any(box[3] != die.xMax() for box in east_boxes):
        failures.append(f"{east} does not reach the east edge")
    if any(box[1] != die.xMin() for box in west_boxes):
        failures.append(f"{west} does not reach the west edge")
    east_rows = sorted((box[0], box[2], box[4]) for box in east_boxes)
    west_rows = sorted((box[0], box[2], box[4]) for box in west_boxes)
    if east_rows != west_rows:
        failures.append(f"{east} at {[(l, um(a), um(b)) for l, a, b in east_rows]}, "
                        f"{west} at {[(l, um(a), um(b)) for l, a, b in west_rows]}")
print(f"{len(east_names)} east pins and their west partners compared")

# SHAPES AT THE EDGES
# Pins, routed wires and supply wires that reach the west or east edge of the die.
edge_shapes = {"west": [], "east": []}


def add_shape(owner, kind, layer, x0, y0, x1, y1):
    if x0 <= die.xMin():
        edge_shapes["west"].append((owner, kind, layer, x0, y0, x1, y1))
    if x1 >= die.xMax():
        edge_shapes["east"].append((owner, kind, layer, x0, y0, x1, y1))


for name, boxes in pins.items():
    for layer, x0, y0, x1, y1 in boxes:
        add_shape(name, "supply" if name in supplies else "pin", layer, x0, y0, x1, y1)

# The abstract's obstructions cover its whole outline on every layer, so they would touch at any
# abutment. They are left out, and the layout mode judges the wires that they stand for.
if abstract:
    print(f"{len(edge_shapes['east'])} pin shapes on the east edge, {len(edge_shapes['west'])} on the west edge "
          f"(obstructions not judged)")
else:
    net_owner = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net:
            net_owner[net.getName()] = bterm.getName()

    wire_nets = 0
    for net in block.getNets():
        owner = net_owner.get(net.getName(), net.getName())
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                add_shape(owner, "supply" if net.isSpecial() else "wire", sbox.getTechLayer().getName(),
                          sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
        wire = net.getWire()
        if wire is None:
            continue
        reaches = False
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                if shape.xMin() <= die.xMin() or shape.xMax() >= die.xMax():
                    reaches = True
                    add_shape(owner, "wire", shape.getTechLayer().getName(),
                              shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        wire_nets += reaches
    print(f"{len(edge_shapes['east'])} shapes on the east edge, {len(edge_shapes['west'])} on the west edge "
          f"({wire_nets} routed nets reach an edge)")

# ABUTTED PAIR
# Instance B stands with its west edge on instance A's east edge. Touching shapes join, so a
# touch is allowed only between a pin and its partner, or between wires of one supply net.
def touches(a, b):
    return a[2] == b[2] and a[3] <= b[5] and b[3] <= a[5] and a[4] <= b[6] and b[4] <= a[6]


shifted = [(owner, kind, layer, x0 + width, y0, x1 + width, y1)
           for owner, kind, layer, x0, y0, x1, y1 in edge_shapes["west"]]
joined = set()
shorts = 0
for shape_a in edge_shapes["east"]:
    for shape_b in shifted:
        if not touches(shape_a, shape_b):
            continue
        owner_a, owner_b = shape_a[0], shape_b[0]
        if partner(owner_a) == owner_b:
            joined.add(owner_a)
        elif not (owner_a == owner_b and shape_a[1] == shape_b[1] == "supply"):
            shorts += 1
            failures.append(f"short: A's {shape_a[1]} {owner_a} on {shape_a[2]} at y {um(shape_a[4])}-{um(shape_a[6])} "
                            f"touches B's {shape_b[1]} {owner_b} at y {um(shape_b[4])}-{um(shape_b[6])}")
for east in east_names:
    if east not in joined:
        failures.append(f"A's {east} meets no {partner(east)} of B")
print(f"{len(joined)} of {len(east_names)} east pins join their partner, {shorts} shorts")
print(f"FIGURE abutment_joined_pins {len(joined)}")
finish()
