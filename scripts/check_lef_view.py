import os
import sys

from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
layout = os.environ.get("CHECK_DEF", "build/flow/6_final.def")
abstract = os.environ.get("CHECK_LEF", "build/views/prairie_cmb.lef")
release = os.environ.get("CHECK_PINS", "flow/pins_release10.txt")
release_match = os.environ.get("CHECK_RELEASE10", "places")
reference = os.environ.get("CHECK_REFERENCE_LEF", "")
supplies = ("VDD", "VSS")
failures = []


def finish():
    for message in failures[:40]:
        print(f"FAIL: {message}")
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more")
    print("CHECK FAIL" if failures else "CHECK PASS")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if release_match not in ("places", "edges"):
    failures.append(f"CHECK_RELEASE10 is '{release_match}', where places or edges is read")
for path in (layout, abstract, release) + ((reference,) if reference else ()):
    if not os.path.isfile(path):
        failures.append(f"no file {path}")
if failures:
    finish()


def macro_pins(master):
    pins = {}
    kinds = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[mterm.getName()] = sorted(boxes)
        kinds[mterm.getName()] = (mterm.getIoType(), mterm.getSigType())
    return pins, kinds


# Each edge that a shape reaches, with its span along the edge and its span inwards from the edge.
def edge_shapes(box, width, height):
    layer, x0, y0, x1, y1 = box
    shapes = []
    if x0 == 0:
        shapes.append(("west", layer, (y0, y1), (x0, x1)))
    if x1 == width:
        shapes.append(("east", layer, (y0, y1), (width - x1, width - x0)))
    if y0 == 0:
        shapes.append(("south", layer, (x0, x1), (y0, y1)))
    if y1 == height:
        shapes.append(("north", layer, (x0, x1), (height - y1, height - y0)))
    return shapes


# Signal pins along each edge, from the lower left corner.
def edge_order(pins, width, height):
    places = {}
    for name, boxes in pins.items():
        if name in supplies:
            continue
        for box in boxes:
            for edge, layer, along, depth in edge_shapes(box, width, height):
                row = places.setdefault(edge, {})
                row[name] = min(row.get(name, along[0]), along[0])
    return {edge: [name for name, place in sorted(row.items(), key=lambda item: (item[1], item[0]))]
            for edge, row in places.items()}


def compare_order(edge, ours, theirs, label):
    common = set(ours) & set(theirs)
    ours = [name for name in ours if name in common]
    theirs = [name for name in theirs if name in common]
    for index, (mine, other) in enumerate(zip(ours, theirs)):
        if mine != other:
            failures.append(f"{edge} edge: pin {index + 1} is {mine} in the abstract, {other} in {label}")
            return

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
abstract_pins, abstract_kinds = macro_pins(master)
view_pins = dict(abstract_pins)

# SIZE
# The abstract's size is the die, so the outline goal measured on the layout holds for the view.
size = (master.getWidth(), master.getHeight())
expected = (die.xMax() - die.xMin(), die.yMax() - die.yMin())
if size != expected:
    failures.append(f"abstract is {size[0] / dbu} x {size[1] / dbu} um, die is {expected[0] / dbu} x {expected[1] / dbu} um")
print(f"abstract {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um, die {expected[0] / dbu:.3f} x {expected[1] / dbu:.3f} um")
view_order = edge_order(view_pins, *size)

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

# RELEASE 1.4
# A derivative in another outline must keep release 1.4's ports, each with its direction and
# use, on the same edges and layers, and in the same order along each edge. Sizes and places
# along the edges may differ.
if reference:
    reference_tech = Tech()
    reference_tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    reference_tech.readLef(reference)
    reference_master = reference_tech.getDB().findMaster("prairie_cmb")
    if reference_master is None:
        failures.append(f"{reference} holds no macro prairie_cmb")
        finish()
    reference_pins, reference_kinds = macro_pins(reference_master)
    reference_size = (reference_master.getWidth(), reference_master.getHeight())
    for name in sorted(set(reference_pins) - set(view_pins)):
        failures.append(f"{name} of {reference} is missing from the abstract")
    for name in sorted(set(view_pins) - set(reference_pins)):
        failures.append(f"{name} is in the abstract but not in {reference}")
    compared = 0
    for name in sorted(set(view_pins) & set(reference_pins)):
        if abstract_kinds[name] != reference_kinds[name]:
            failures.append(f"{name}: {' '.join(abstract_kinds[name])} in the abstract, "
                            f"{' '.join(reference_kinds[name])} in {reference}")
        edges = sorted({shape[0] for box in view_pins[name] for shape in edge_shapes(box, *size)})
        reference_edges = sorted({shape[0] for box in reference_pins[name] for shape in edge_shapes(box, *reference_size)})
        if edges != reference_edges:
            failures.append(f"{name}: edges {edges} in the abstract, {reference_edges} in {reference}")
        layers = sorted({box[0] for box in view_pins[name]})
        reference_layers = sorted({box[0] for box in reference_pins[name]})
        if layers != reference_layers:
            failures.append(f"{name}: layers {layers} in the abstract, {reference_layers} in {reference}")
        compared += 1
    reference_order = edge_order(reference_pins, *reference_size)
    for edge in ("west", "east", "south", "north"):
        compare_order(edge, view_order.get(edge, []), reference_order.get(edge, []), reference)
    print(f"{compared} ports compared with {reference} ({reference_size[0] / dbu:.3f} x {reference_size[1] / dbu:.3f} um), "
          f"order along the edges: " + ", ".join(f"{edge} {len(view_order.get(edge, []))}" for edge in ("west", "east", "south", "north")))

# RELEASE 1.0
# The view must drop into a chip built around release 1.0, so its outline and every pin's
# shapes must equal those recorded from that release by scripts/record_pins.py (places).
# A derivative in another outline is held to the table by edges instead: every signal pin keeps
# its layer, size and depth from its edge, the west and east pins keep their offsets from the
# south edge, and the south and north pins keep their order but may move along their edge. The
# derivative's supply pins follow its own grid, so they are held to M7 alone.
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


def edge_places(boxes, width, height):
    places = []
    for box in boxes:
        shapes = edge_shapes(box, width, height)
        if not shapes:
            places.append(("inside", *box))
        for edge, layer, along, depth in shapes:
            if edge in ("south", "north"):
                along = along[1] - along[0]
            places.append((edge, layer, along, depth))
    return sorted(places)


if release_match == "places" and size != outline:
    failures.append(f"abstract is {size[0] / dbu} x {size[1] / dbu} um, release 1.0 is {outline[0] / dbu} x {outline[1] / dbu} um")
compared = 0
for name, boxes in sorted(recorded.items()):
    if name not in view_pins:
        failures.append(f"{name} of release 1.0 is missing from the abstract")
        continue
    view = view_pins.pop(name)
    if name in supplies:
        view = [box for box in view if box[0] == "M7"]
    boxes = sorted(boxes)
    if release_match == "edges":
        if name in supplies:
            boxes, view = ["M7"], sorted({box[0] for box in view})
        else:
            boxes, view = edge_places(boxes, *outline), edge_places(view, *size)
    if boxes != view:
        moved = [box for box in view if box not in boxes][:1]
        kept = [box for box in boxes if box not in view][:1]
        failures.append(f"{name}: abstract {len(view)} shapes, release 1.0 {len(boxes)}, first apart: {moved} against {kept}")
    compared += 1
for name in view_pins:
    failures.append(f"{name} is in the abstract but not in release 1.0")
if release_match == "edges":
    recorded_order = edge_order(recorded, *outline)
    for edge in ("west", "east", "south", "north"):
        compare_order(edge, view_order.get(edge, []), recorded_order.get(edge, []), "release 1.0")
print(f"{compared} ports compared with release 1.0 ({release}) by {release_match}, "
      f"outline {outline[0] / dbu:.3f} x {outline[1] / dbu:.3f} um")
finish()
