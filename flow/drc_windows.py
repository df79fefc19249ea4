import glob
import os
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


draws = {}
for folder in sys.argv[1:]:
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
