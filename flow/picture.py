import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")
] + [f"{platform}/lef/fakeram_256x64.lef"]
config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# LAYERS
# Outlines of cells and SRAMs, the routing layers in light tones and the supply straps above them.
colors = {"M2": 0x4f81bd, "M3": 0x9bbb59, "M4": 0xc0504d, "M5": 0x8064a2, "M6": 0xf79646, "M7": 0x2c4d75}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info else ""
    node.visible = False
    if info and (info.layer, info.datatype) in ((100, 0), (235, 0)):
        node.visible = True
        node.fill_color = 0xbbbbbb
        node.frame_color = 0x606060
        node.dither_pattern = 1
    for metal, color in colors.items():
        number = int(metal[1]) * 10
        if info and info.layer == number and info.datatype == 0:
            node.visible = True
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 2
            node.width = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 512, 640)
