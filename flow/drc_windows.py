import glob
import math
import os
import re
import sys

import klayout.db as db

# windows of the sign-off DRC draws, each named by the centre of its clip, and the distinct windows over the draws
# the die boundary spans the whole die in every window and wide shapes reach past the clip, so layer 1/0 marks it

def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(1, 0)
    region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
    if region.is_empty():
        sys.exit(f"drc_windows: no shapes on layer 1/0 in {path}")
    centre = region.bbox().center().to_dtype(layout.dbu)
    return round(centre.x, 1), round(centre.y, 1)


# with --def, the windows never drawn are placed on the die cut into windows of about 10 um, and sorted by the
# share of each that the macros cover and by whether it lies on the die's edge
arguments = sys.argv[1:]
def_path = None
if arguments[:1] == ["--def"]:
    def_path = arguments[1]
    arguments = arguments[2:]

draws = {}
for folder in arguments:
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"drc_windows: no windows in {folder}")
    draws[folder] = {window_centre(path) for path in paths}
    print(f"{folder}: {len(paths)} windows, {len(draws[folder])} distinct")

seen = set()
for folder, windows in draws.items():
    new = windows - seen
    seen |= windows
    print(f"{folder}: {len(new)} not in an earlier draw, {len(seen)} distinct so far")
print(f"distinct windows over {len(draws)} draws: {len(seen)}")

if def_path is None:
    sys.exit(0)

with open(def_path) as def_file:
    text = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
width, height = die[2] - die[0], die[3] - die[1]
columns, rows = math.ceil(width / 10), math.ceil(height / 10)
column_width, row_height = width / columns, height / rows

macros = []
for master, x, y, orient in re.findall(r"- \S+ (fake\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text):
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", master + ".lef")
    with open(lef) as lef_file:
        size_x, size_y = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+)", lef_file.read()).groups())
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    macros.append((float(x) / units, float(y) / units, float(x) / units + size_x, float(y) / units + size_y))
if len(macros) == 0:
    sys.exit(f"drc_windows: no macro in {def_path}")

def macro_share(column, row):
    x0, y0 = die[0] + column * column_width, die[1] + row * row_height
    return sum(max(0.0, min(x0 + column_width, x1) - max(x0, mx0)) * max(0.0, min(y0 + row_height, y1) - max(y0, my0))
               for mx0, my0, x1, y1 in macros) / (column_width * row_height)


drawn = {(int((x - die[0]) // column_width), int((y - die[1]) // row_height)) for x, y in seen}
print(f"drawn windows half or more over macros: {sum(macro_share(*window) >= 0.5 for window in drawn)} of {len(drawn)}")
kinds = {}
for column in range(columns):
    for row in range(rows):
        if (column, row) in drawn:
            continue
        covered = macro_share(column, row)
        cover = "half or more over macros" if covered >= 0.5 else "partly over macros" if covered > 0 else "clear of macros"
        edge = "on the die edge" if column in (0, columns - 1) or row in (0, rows - 1) else "inside"
        kinds[(cover, edge)] = kinds.get((cover, edge), 0) + 1
print(f"never drawn, of {columns} by {rows} windows of {column_width:.2f} by {row_height:.2f} um: {columns * rows - len(drawn)}")
for (cover, edge), count in sorted(kinds.items()):
    print(f"  {count:4d} {cover}, {edge}")
