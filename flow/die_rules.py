"""Two families of the kit's rules measured over the whole die of a GDS, where the sign-off deck reads sampled windows.

Gaps at short edges, M1 to M3. The ASAP7 design rule manual (section 3.12, M1-M3 design rules, table 3.12.1) sets
the spacing of two M1, M2 or M3 polygon edges by the lengths of both edges:

  S.1  both edges longer than 36 nm                          18 nm  (side to side)
  S.2  one edge at most 36 nm, the other longer than 36 nm   25 nm  (tip to side)
  S.3  both edges from 24 to 36 nm                           27 nm  (tip to tip)
  S.4  both edges shorter than 24 nm                         31 nm  (tip to tip)
  S.5  one edge from 24 to 36 nm, the other shorter than 24  31 nm  (tip to tip)

The deck's length-dependent rules drop each marker that touches an edge of the other length class, so a tip facing a
side is not reported there. Here every pair of facing edges of the merged layer is measured in each class (KLayout's
edge checks, projection metric: the parts of the two edges that face each other). A gap is judged when its marker
touches metal of the project's own (routing, vias, grid, pins) where it does not lie on a standard cell's metal; a
gap whose marker touches only the kit's cells' metal, or vias and rails that lie on it, is counted and printed, not
judged, since those shapes are the kit's cell layouts and their abutment. A judged gap whose marker touches a single polygon of the merged layer is a notch of that polygon,
such as a via's pad beside the pin it stands on, and is counted apart as well. Corner-to-corner spacing (S.6) and area
(A.1) are not measured here.

Even widths, M4 to M7. The manual's W.3 rules (section 3.14, M4-M5 design rules, and section 3.16, M6-M7 design
rules) forbid a width that is an even multiple of the layer's minimum width, across the routing direction. Here each edge
across the routing direction (vertical on M4 and M6, horizontal on M5 and M7) of the merged layer whose length is
2 to 20 times the minimum width in even steps, up to the layer's maximum width, is a fault: it is the end of a wire,
pin or step that wide.

Usage: python die_rules.py GDS [TOP] [--report FILE]. Exit status 1 when a fault is found, 2 when the file or a
layer cannot be read. Each layer prints a line; the last line says DIE RULES PASS or DIE RULES FAIL.
"""

import argparse
import sys

import klayout.db as db

GAP_LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
# (rule, first class, second class or None for the same class, spacing in nm)
GAP_RULES = [
    ("S.1", "long", None, 18),
    ("S.2", "short", "long", 25),
    ("S.3", "mid", None, 27),
    ("S.4", "tiny", None, 31),
    ("S.5", "mid", "tiny", 31),
]
# layer: (GDS layer, minimum width and maximum width in nm, angle of the edges across the routing direction)
WIDTH_LAYERS = {"M4": ((40, 0), 24, 480, 90), "M5": ((50, 0), 24, 480, 0),
                "M6": ((60, 0), 32, 640, 90), "M7": ((70, 0), 32, 640, 0)}
KIT_CELL = "_ASAP7_75t_"
EXAMPLES = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top", nargs="?")
    parser.add_argument("--report")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # an unreadable file is a failed check
        print(f"die rules: cannot read {args.gds}: {error}")
        return 2
    if args.top:
        top = layout.cell(args.top)
    else:
        tops = list(layout.each_top_cell())
        top = layout.cell(tops[0]) if len(tops) == 1 else None
    if top is None:
        print(f"die rules: no single top cell in {args.gds}")
        return 2

    def dbu(nm):
        return int(round(nm * 1e-3 / layout.dbu))

    def where(box):
        box = box.to_dtype(layout.dbu)
        return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) um"

    def merged(name, number, datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            raise LookupError(f"layer {name} ({number}/{datatype}) is not in {args.gds}")
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
        return index, metal

    kit_cells = [cell.cell_index() for cell in layout.each_cell() if KIT_CELL in cell.name]
    lines = []
    faults = 0
    try:
        for name, (number, datatype) in GAP_LAYERS.items():
            index, metal = merged(name, number, datatype)
            own_shapes = top.begin_shapes_rec(index)
            own_shapes.unselect_cells(kit_cells)
            kit_shapes = top.begin_shapes_rec(index)
            kit_shapes.unselect_all_cells()
            kit_shapes.select_cells(kit_cells)
            # metal of the project's own that does not lie on the kit's cells' metal: a via's pad that only covers
            # a cell's pin, or a rail laid over a cell's own rail, adds no edge of its own
            own = db.Region(own_shapes) - db.Region(kit_shapes)
            edges = metal.edges()
            classes = {
                "long": edges.with_length(dbu(36) + 1, 10**12, False),
                "short": edges.with_length(0, dbu(36) + 1, False),
                "mid": edges.with_length(dbu(24), dbu(36) + 1, False),
                "tiny": edges.with_length(0, dbu(24), False),
            }
            counts = []
            for rule, first, second, spacing in GAP_RULES:
                if second is None:
                    pairs = classes[first].space_check(dbu(spacing), False, db.Metrics.Projection)
                else:
                    pairs = classes[first].separation_check(classes[second], dbu(spacing), False,
                                                            db.Metrics.Projection)
                markers = pairs.polygons(1)
                judged = markers.interacting(own)
                faults += judged.count()
                # a marker that touches one polygon of the merged layer is a notch of that polygon
                notches = judged.interacting(metal, 1, 1).count()
                counts.append(f"{rule} {judged.count()} judged ({notches} within one polygon), "
                              f"{markers.count() - judged.count()} in the kit's cells")
                lines += [f"{name}.{rule} gap below {spacing} nm at {where(polygon.bbox())}"
                          for polygon in list(judged.each())[:EXAMPLES]]
            print(f"die rules: {name}: {metal.count()} polygons, {edges.count()} edges; " + "; ".join(counts))
        for name, ((number, datatype), width, widest, angle) in WIDTH_LAYERS.items():
            index, metal = merged(name, number, datatype)
            across = metal.edges().with_angle(angle, False)
            even = db.Edges()
            for multiple in range(2, widest // width + 1, 2):
                even += across.with_length(dbu(multiple * width), False)
            faults += even.count()
            print(f"die rules: {name}: {metal.count()} polygons; W.3 {even.count()} edges across the routing "
                  f"direction at an even multiple of {width} nm")
            lines += [f"{name}.W.3 width of {edge.length() * layout.dbu * 1000:.0f} nm at {where(edge.bbox())}"
                      for edge in list(even.each())[:EXAMPLES]]
    except LookupError as error:
        print(f"die rules: {error}")
        return 2
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + ("\n" if lines else ""))
    print("DIE RULES PASS" if faults == 0 else f"DIE RULES FAIL: {faults} faults")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
