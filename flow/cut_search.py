import sys

import klayout.db as db

# V6 to V8 cuts of a GDS that stand outside the metal below or above them, the fault that the finish ECO removes
# from the database; the layers are the kit's GDS numbers

LAYERS = {"M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}
CUTS = [("V6", "M6", "M7"), ("V7", "M7", "M8"), ("V8", "M8", "M9")]


def region(layout, name):
    index = layout.find_layer(LAYERS[name], 0)
    if index is None:
        return db.Region()
    found = db.Region(layout.top_cell().begin_shapes_rec(index))
    found.merge()
    return found


path = sys.argv[1]
layout = db.Layout()
layout.read(path)
faults = 0
for cut, below, above in CUTS:
    cuts = region(layout, cut)
    if cuts.is_empty():
        sys.exit(f"cut_search: no {cut} shapes in {path}")
    outside = cuts.not_inside(region(layout, below)) + cuts.not_inside(region(layout, above))
    count = outside.count()
    faults += count
    print(f"cut_search: {cut}: {cuts.count()} cuts, {count} outside {below} or {above}")
    for shape in list(outside.each())[:10]:
        box = shape.bbox().to_dtype(layout.dbu)
        print(f"cut_search:   {cut} at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
print(f"cut_search: {faults} cuts outside their metals" if faults else "cut_search: all passed")
sys.exit(1 if faults else 0)
