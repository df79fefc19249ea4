#!/usr/bin/env python3
"""Prints the IR feed points of signoff/auckland_tic.toml: one point on each M9 strap under each bump pad.

The bump grid has a 50 um pitch for each rail and 16 um pads. The strip is 105 um tall, so the worst offset
leaves each rail two bump rows, both toward one edge.
"""

CORE_X = 1.08
PITCH = 10.0
VSS_FIRST = CORE_X + 2.0  # strap centre, from flow/pdn.tcl: offset 2.0, width 1.6, spacing 2.4
VDD_FIRST = VSS_FIRST + 1.6 + 2.4
DIE_WIDTH = 413.964
PAD = 16.0

RAILS = {
    "VDD": {"first": VDD_FIRST, "rows": [8.0, 58.0], "columns": [25.0 + 50.0 * k for k in range(8)]},
    "VSS": {"first": VSS_FIRST, "rows": [47.0, 97.0], "columns": [50.0 + 50.0 * k for k in range(8)]},
}

for rail, grid in RAILS.items():
    points = []
    for y in grid["rows"]:
        for x in grid["columns"]:
            strap = grid["first"]
            while strap < DIE_WIDTH:
                if abs(strap - x) <= PAD / 2 - 0.8:
                    points.append(f'["M9", {strap:.2f}, {y:.1f}]')
                strap += PITCH
    print(f"sources.{rail} = [" + ", ".join(points) + "]")
