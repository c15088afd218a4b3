import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
layout = db.Layout()
layout.read(os.environ["PICTURE_GDS"])

# VIEW
# The platform's layer colours, on white, without grid, texts or cell frames.
view = lay.LayoutView()
view.show_layout(layout, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 400, 500)
