import os
import re
import sys
import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"picture: {message}")


# INPUTS
for variable in ("PICTURE_DEF", "PICTURE_PNG", "PLATFORM_DIR"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")
def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
for path in (def_path, lef_dir):
    if not os.path.exists(path):
        fail(f"{path} not found")

# MACRO SIZES
sizes = {}
for name in sorted(os.listdir(lef_dir)):
    if not name.endswith(".lef"):
        continue
    macro = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["END"] and words[1:] == [macro]:
            macro = None
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# DEF
# The NETS section is most of the file and is not needed, so reading stops there.
component_re = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
pin_re = re.compile(r"- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
strap_re = re.compile(r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
units, die, section, pin_text = 1000, None, None, ""
components, pins, straps = [], [], []
with open(def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "NETS":
            break
        elif words[0] == "END":
            section = None
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif section == "COMPONENTS" and component_re.search(line):
            components.append(component_re.search(line).groups())
        elif section == "PINS":
            pin_text = line if words[0] == "-" else pin_text + line
            if words[-1] == ";" and "+ SPECIAL" not in pin_text:
                pins.append(pin_re.search(" ".join(pin_text.split())).groups())
        elif section == "SPECIALNETS" and strap_re.search(line):
            straps.append(strap_re.search(line).groups())
if die is None:
    fail(f"{def_path} has no DIEAREA")

# USED SPARES
# A metal-only change list (PICTURE_CHANGES) marks the spare cells that it wires in.
used_spares = set()
if os.environ.get("PICTURE_CHANGES"):
    for path in os.environ["PICTURE_CHANGES"].split():
        if not os.path.exists(path):
            fail(f"{path} not found")
        for line in open(path):
            words = line.split("#")[0].split()
            if words[:1] in (["make"], ["break"]) and words[1].startswith("spare_"):
                used_spares.add(words[1])
    if not used_spares:
        fail("the change list uses no spare cell")

# SCRATCH LAYOUT
layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("picture")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[name])


def um(value):
    return round(value * units)


# CELLS
# Fill, decap and tap cells go on a fainter layer than the logic.
sram_re = re.compile(r"g_bank\\?\[(\d+)\\?\]\.u_bank\.u_tile(\d+)\.u_ram")
physical_re = re.compile(r"(FILLER|DECAP|TAPCELL)")
spare_re = re.compile(r"(spare_c\d+)_.*")
cells = {"logic": db.Region(), "physical": db.Region()}
srams = []
clusters = {}
for name, master, x, y, orient in components:
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + um(width), int(y) + um(height))
    if master == "fakeram_256x64":
        match = sram_re.fullmatch(name)
        if not match:
            fail(f"SRAM instance {name} is not g_bank[B].u_bank.u_tileT.u_ram")
        srams.append((box, f"B{match[1]} T{match[2]}"))
    else:
        cells["physical" if physical_re.match(master) else "logic"].insert(box)
        if spare_re.fullmatch(name):
            cluster = spare_re.fullmatch(name)[1]
            clusters[cluster] = clusters.get(cluster, db.Box()) + box
        if name in used_spares:
            shapes("used").insert(box.enlarged(um(1.5), um(1.5)))
            used_spares.discard(name)
if not srams:
    fail(f"{def_path} holds no fakeram_256x64 instance")
if used_spares:
    fail(f"change list names spares that the layout lacks: {sorted(used_spares)[:4]}")
for kind, region in cells.items():
    shapes(kind).insert(region.merged())

# SPARE CLUSTERS
# Each cluster is drawn a micron larger all round, or it would be a few pixels.
for box in clusters.values():
    shapes("spares").insert(box.enlarged(um(1.0), um(1.0)))

# POWER STRAPS
for width, x1, y1, x2, y2 in straps:
    end = db.Point(int(x1) if x2 == "*" else int(x2), int(y1) if y2 == "*" else int(y2))
    shapes("straps").insert(db.Path([db.Point(int(x1), int(y1)), end], int(width)))

# SRAMS
# The view marks every text origin with a dot, so each text is anchored on an
# outline of its own colour: SRAM labels hang from the top edge, legend names
# start at their swatch.
for box, label in srams:
    shapes("sram").insert(box)
    text = db.Text(label, db.Trans(db.Point(box.center().x, box.top)))
    text.halign, text.valign = db.Text.HAlignCenter, db.Text.VAlignTop
    shapes("labels").insert(text)

# DIE
shapes("die").insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                              db.Point(die.right, die.bottom), die.p1], um(0.3)))

# PINS
# Each interface gets its own lane outside the die edge, so groups that
# interleave along the same edge stay apart.
groups = [
    ("fill", re.compile(r"fill_.*"), 0x1f77b4),
    ("desc", re.compile(r"desc_.*"), 0x2ca02c),
    ("out", re.compile(r"out_.*"), 0x9467bd),
    ("AXI", re.compile(r"s_axi_(?!aclk|aresetn).*"), 0xff7f0e),
    ("scan", re.compile(r"scan_.*"), 0x8c564b),
    ("clock", re.compile(r"clk|rst_n|s_axi_aclk|s_axi_aresetn"), 0xd62728),
]
tick, pitch, gap, half = um(1.8), um(2.4), um(0.6), um(0.4)
placed = []
for name, x, y in pins:
    group = next((g for g, pattern, _ in groups if pattern.fullmatch(re.sub(r"\\?\[.*", "", name))), None)
    if group is None:
        fail(f"pin {name} is in no interface group")
    x, y = int(x), int(y)
    edge = min((x - die.left, "left"), (die.right - x, "right"),
               (y - die.bottom, "bottom"), (die.top - y, "top"))[1]
    placed.append((group, edge, x, y))
used = {(group, edge) for group, edge, _, _ in placed}
lanes = {edge: [g for g, _, _ in groups if (g, edge) in used] for _, edge in used}
for group, edge, x, y in placed:
    low = gap + pitch * lanes[edge].index(group)
    box = {"left": db.Box(die.left - low - tick, y - half, die.left - low, y + half),
           "right": db.Box(die.right + low, y - half, die.right + low + tick, y + half),
           "bottom": db.Box(x - half, die.bottom - low - tick, x + half, die.bottom - low),
           "top": db.Box(x - half, die.top + low, x + half, die.top + low + tick)}[edge]
    shapes(group).insert(box)

# FRAME AND LEGEND
# The legend row sits above the top pins; its spacing is set in image pixels
# because the view's font does not scale with the layout.
height = 500
depth = {edge: gap + pitch * len(lane) + um(1) for edge, lane in lanes.items()}
frame = db.Box(die.left - depth.get("left", um(1)), die.bottom - depth.get("bottom", um(1)),
               die.right + depth.get("right", um(1)), die.top + depth.get("top", um(1)) + um(8))
pixel = frame.height() / height
x, y = frame.left + 4 * pixel, frame.top - 9 * pixel
for group in [g for g, _, _ in groups] + (["spares"] if clusters else []) + (["used"] if "used" in layers else []):
    shapes(group).insert(db.Box(x, y - 4 * pixel, x + 9 * pixel, y + 4 * pixel))
    text = db.Text(group, db.Trans(db.Point(x + 9 * pixel, y)))
    text.valign = db.Text.VAlignCenter
    shapes("legend").insert(text)
    x += (19 + 6 * len(group)) * pixel

# STYLES
styles = {  # fill, frame, dither
    "physical": (0xe4e8ee, 0xe4e8ee, 0),
    "logic": (0xa3b8d0, 0xa3b8d0, 0),
    "straps": (0xd3dce7, 0xd3dce7, 0),
    "sram": (0xf3e3b5, 0x7a5c12, 0),
    "die": (0x333333, 0x333333, 0),
    "labels": (0x7a5c12, 0x7a5c12, 0),
    "legend": (0x333333, 0x333333, 0),
    "spares": (0xe5007a, 0xe5007a, 0),
    "used": (0x00a651, 0x004d26, 0),
}
styles.update({group: (color, color, 0) for group, _, color in groups})

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Layers listed later are drawn on top.
for name in ["physical", "logic", "straps", "sram", "spares", "used"] + [g for g, _, _ in groups] + ["die", "labels", "legend"]:
    if name in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.name = name
        node.fill_color, node.frame_color, node.dither_pattern = styles[name]
        view.insert_layer(view.end_layers(), node)
view.max_hier()
target = db.DBox(frame.left, frame.bottom, frame.right, frame.top) * layout.dbu
width = round(height * target.width() / target.height())
view.zoom_box(target)
view.save_image_with_options(png_path, width, height, 0, 2, 1 / 2, target, False)
print(f"picture: {png_path} {width}x{height}, {len(srams)} SRAMs, {len(pins)} pins, {len(clusters)} spare clusters")
