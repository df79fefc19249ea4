import collections
import csv
import re
import sys

# split of the sign-off power listing (power/instances.tsv) by kind of instance, in mW

def kind(name, cell):
    if cell.startswith("fakeram7_128x64"):
        return "coefficient sets"
    if cell.startswith("fakeram_256x64"):
        return "snapshot memories"
    if cell.startswith("fakeregfile"):
        return "register files"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clk_core_") or name.startswith("pclk_") or "_leaf" in name or "_middle" in name or name.startswith("clock_pad"):
        return "clock tree buffers"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flip-flops and latches"
    if re.match(r"(BUF|INV|HB)", cell):
        return "buffers and inverters"
    return "other logic"

totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
leakage = collections.defaultdict(float)
sets = []
with open(sys.argv[1]) as listing:
    for row in csv.DictReader(listing, delimiter="\t"):
        group = kind(row["instance"], row["cell"])
        totals[group][0] += 1
        totals[group][1] += float(row["total_w"]) * 1e3
        totals[group][2] += float(row["leakage_w"]) * 1e3
        flavour = row["cell"].rsplit("_", 1)[-1] if "ASAP7" in row["cell"] else "macro"
        leakage[flavour] += float(row["leakage_w"]) * 1e3
        if group == "coefficient sets":
            sets.append((row["instance"], float(row["total_w"]) * 1e3))

print("kind\tinstances\tpower_mw\tleakage_mw")
for group, (count, power, leak) in sorted(totals.items(), key=lambda item: -item[1][1]):
    print(f"{group}\t{count}\t{power:.2f}\t{leak:.3f}")
print(f"total\t{sum(v[0] for v in totals.values())}\t{sum(v[1] for v in totals.values()):.2f}\t{sum(v[2] for v in totals.values()):.3f}")
for flavour, leak in sorted(leakage.items()):
    print(f"leakage {flavour}\t\t\t{leak:.3f}")
for name, power in sets:
    print(f"set {name}\t\t{power:.2f}")
