"""Check of flow/die_rules.py on two small layouts that this script draws: a bad one with one gap below each rule
of the ASAP7 design rule manual's table 3.12.1 (S.1 to S.5 on M2, S.2 on M3, S.1 on M3 within one polygon, and one
M1 gap inside a cell named as the kit's), an M6 pin 64 nm tall at the die's edge with a 32 nm wire on its track, and an M5 wire 48 nm wide; and
a good one with the same gaps at exactly each rule's spacing, the pin 32 nm tall and the M5 wire 72 nm wide. The bad
layout must fail with the counts below, the good one must pass. Generated layouts go to the folder given.

Usage: python short_gaps_test.py FOLDER
"""

import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "flow", "die_rules.py")


def draw(path, gaps, pin, strap):
    """gaps: the gap in nm of each case, by rule; pin: the M6 pin's height, strap: the M5 wire's width, in nm"""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("short_gaps_case")
    m1, m2, m3, m4, m5, m6, m7 = (layout.layer(number, 0) for number in (19, 20, 30, 40, 50, 60, 70))

    def box(cell, layer, x1, y1, x2, y2, dx=0):
        cell.shapes(layer).insert(db.DBox((x1 + dx) / 1000, y1 / 1000, (x2 + dx) / 1000, y2 / 1000))

    # S.1: two long wires side by side
    box(top, m2, 0, 0, 1000, 18)
    box(top, m2, 0, 18 + gaps["S.1"], 1000, 36 + gaps["S.1"])
    # S.2: a vertical stub's 18 nm tip under a long wire's side
    box(top, m2, 0, 0, 1000, 18, dx=5000)
    box(top, m2, 500, -200, 518, -gaps["S.2"], dx=5000)
    # S.3: two 30 nm wide wires tip to tip
    box(top, m2, 0, 0, 500, 30, dx=10000)
    box(top, m2, 500 + gaps["S.3"], 0, 1000, 30, dx=10000)
    # S.4: two 18 nm wide wires tip to tip
    box(top, m2, 0, 0, 500, 18, dx=15000)
    box(top, m2, 500 + gaps["S.4"], 0, 1000, 18, dx=15000)
    # S.5: a 30 nm wide wire's tip against an 18 nm wide wire's tip
    box(top, m2, 0, 0, 500, 30, dx=20000)
    box(top, m2, 500 + gaps["S.5"], 6, 1000, 24, dx=20000)
    # S.2 on M3: a horizontal stub's tip against a vertical wire's side
    box(top, m3, 0, 0, 18, 1000, dx=25000)
    box(top, m3, -200, 500, -gaps["S.2"], 518, dx=25000)
    # S.1 on M3 within one polygon: a U of two 18 nm prongs joined at the bottom
    box(top, m3, 0, 0, 18, 1000, dx=50000)
    box(top, m3, 18 + gaps["S.1"], 0, 36 + gaps["S.1"], 1000, dx=50000)
    box(top, m3, 0, -100, 36 + gaps["S.1"], 0, dx=50000)
    # M1 inside a cell named as the kit's: counted, not judged
    kit = layout.create_cell("CASE_ASAP7_75t_R")
    box(kit, m1, 0, 0, 500, 18)
    box(kit, m1, 500 + gaps["S.4"], 0, 1000, 18)
    top.insert(db.DCellInstArray(kit.cell_index(), db.DTrans(db.DVector(30.0, 0.0))))
    # M6: a pin at the edge, centred on the track of the 32 nm wire that leaves it
    box(top, m6, 0, 5000 - pin / 2, 400, 5000 + pin / 2)
    box(top, m6, 400, 4984, 3000, 5016)
    # M5: one vertical wire
    box(top, m5, 0, 0, strap, 2000, dx=35000)
    # M4 and M7: one wire each at the minimum width, so that every layer the check reads is in the file
    box(top, m4, 0, 0, 2000, 24, dx=40000)
    box(top, m7, 0, 0, 32, 2000, dx=45000)
    layout.write(path)


def run(path):
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    print(result.stdout, end="")
    counts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"die rules: (M\d):", line)
        if match:
            for rule, judged, notches, kit in re.findall(
                    r"(S\.\d) (\d+) judged \((\d+) within one polygon\), (\d+) in the kit's cells", line):
                counts[f"{match.group(1)}.{rule}"] = (int(judged), int(notches), int(kit))
            for edges in re.findall(r"W\.3 (\d+) edges", line):
                counts[f"{match.group(1)}.W.3"] = (int(edges), 0, 0)
    return result.returncode, counts


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    failures = []
    bad = os.path.join(folder, "bad.gds")
    good = os.path.join(folder, "good.gds")
    draw(bad, {"S.1": 16, "S.2": 22, "S.3": 25, "S.4": 28, "S.5": 29}, 64, 48)
    draw(good, {"S.1": 18, "S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31}, 32, 72)

    status, counts = run(bad)
    # (judged, of them within one polygon, in the kit's cells)
    expected = {f"{layer}.S.{n}": (0, 0, 0) for layer in ("M1", "M2", "M3") for n in range(1, 6)}
    expected.update({f"M2.S.{n}": (1, 0, 0) for n in range(1, 6)})
    expected["M3.S.1"] = (1, 1, 0)
    expected["M3.S.2"] = (1, 0, 0)
    expected["M1.S.4"] = (0, 0, 1)
    expected.update({f"{layer}.W.3": (0, 0, 0) for layer in ("M4", "M5", "M6", "M7")})
    # the pin's outer edge is 64 nm; the steps beside the wire are 16 nm and the wire's tip 32 nm
    expected["M6.W.3"] = (1, 0, 0)
    # the M5 wire's two tips
    expected["M5.W.3"] = (2, 0, 0)
    if status != 1:
        failures.append(f"the bad layout returned {status}, not 1")
    if counts != expected:
        failures.append(f"the bad layout's counts {counts} differ from {expected}")

    status, counts = run(good)
    if status != 0:
        failures.append(f"the good layout returned {status}, not 0")
    if any(any(count) for count in counts.values()) or len(counts) != 19:
        failures.append(f"the good layout's counts are {counts}")

    for failure in failures:
        print(f"die rules test: {failure}")
    print("die_rules_test: all passed" if not failures else "die_rules_test: FAILED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
