import glob
import json
import math
import os
import sys

import klayout.db as db

# Sign-off checks the die in square windows of a sixteenth of its width. Each window's GDS
# holds the die's boundary, the cells and wires that touch the window, and the upper metal
# clipped a little beyond it. The window is found from the widest clipped extent of M4 to M7
# and their vias in each direction, since a window at the die's edge may hold only a sliver
# of one layer.
COLUMNS = 16
CLIPPED = [(40, 0), (45, 0), (50, 0), (55, 0), (60, 0), (65, 0), (70, 0)]


def fail(message):
    print(f"FAIL: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    step = die.width() / COLUMNS
    rows = math.ceil(round(die.height() / step, 6))
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes[(info.layer, info.datatype)] = region.bbox().to_dtype(layout.dbu)
    across = [boxes[layer] for layer in CLIPPED if layer in boxes and boxes[layer].width() < 1.2 * step]
    upward = [boxes[layer] for layer in CLIPPED if layer in boxes and boxes[layer].height() < 1.2 * step]
    if not across or not upward:
        raise ValueError(f"{path} holds no clipped metal")
    column = int((max(across, key=lambda box: box.width()).center().x - die.left) / step)
    row = int((max(upward, key=lambda box: box.height()).center().y - die.bottom) / step)
    if not (0 <= column < COLUMNS and 0 <= row < rows):
        raise ValueError(f"{path}: window ({column}, {row}) lies off the die")
    return (column, row), COLUMNS * rows


if len(sys.argv) < 2:
    fail("usage: drc_windows.py RUN_FOLDER...")
seen = {}
total = None
for folder in sys.argv[1:]:
    report_path = os.path.join(folder, "report.json")
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not os.path.isfile(report_path) or not windows:
        fail(f"{folder} has no report.json or no drc windows")
    with open(report_path) as stream:
        report = json.load(stream)
    check = report["checks"].get("drc")
    if check is None:
        fail(f"{folder}: the report has no drc check")
    figures = check["figures"]
    cells = set()
    for path in windows:
        try:
            cell, total = window_of(path)
        except ValueError as error:
            fail(str(error))
        cells.add(cell)
    if len(cells) != len(windows):
        fail(f"{folder}: {len(windows)} windows map to {len(cells)} places")
    new = len(cells - set(seen))
    for cell in cells:
        seen.setdefault(cell, os.path.basename(folder))
    print(f"{os.path.basename(folder)}: {check['status']}, {len(windows)} windows, {new} not checked before, "
          f"{figures['drc_violations']['value']} judged markers, {figures['drc_stock_markers']['value']} stock markers")
print(f"windows checked: {len(seen)} of {total}")
for row in reversed(range(total // COLUMNS)):
    print("".join("#" if (column, row) in seen else "." for column in range(COLUMNS)))
