import glob
import json
import math
import os
import sys

import klayout.db as db

# Sign-off checks the die in square windows of a sixteenth of its width. Each window's GDS
# holds the whole die's boundary and the shapes clipped a little beyond the window, so the
# window is found from the middle of the clipped shapes.
COLUMNS = 16
BOUNDARY = (235, 0)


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
    common = None
    union = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 2 * step or box.height() > 2 * step:
            continue
        union += box
        common = box if common is None else common & box
    if union.empty():
        raise ValueError(f"{path} holds no clipped shape")
    middle = (common if common is not None and not common.empty() else union).center()
    column = int((middle.x - die.left) / step)
    row = int((middle.y - die.bottom) / step)
    if not (0 <= column < COLUMNS and 0 <= row < rows):
        raise ValueError(f"{path}: middle {middle} lies off the die")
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
