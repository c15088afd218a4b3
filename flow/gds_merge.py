import os
import sys
import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")
] + [f"{platform}/lef/fakeram_256x64.lef"]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The LEF abstracts of the standard cells give way to their drawn layouts; the SRAMs stay abstract.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavor in ("L", "SL", "R"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds", cell_options)

# PIN LABELS
# The flow's pins sit on datatype 251; sign-off reads labels and pins on the same layers.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in ("fakeram_256x64",):
        print(f"warning: empty cell {cell.name}")

unused = [cell.cell_index() for cell in layout.each_cell() if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index()]
for index in unused:
    layout.delete_cell_rec(index)

# No time stamps, so that one DEF always gives the same GDS bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"wrote {gds_file}: top {top.name}, {layout.cells()} cells")
