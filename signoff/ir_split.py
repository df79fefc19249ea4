#!/usr/bin/env python3
"""Splits the worst static drop of one supply net by layer and via level.

usage: ir_split.py NET IR_DIR SPICE

IR_DIR is a sign-off ir folder (NET.voltage.csv, NET.current.csv, NET.tcl) and SPICE the net's resistor network
from signoff/ir_network.tcl. The tables hold the terminal voltages and the segment currents, but not the voltages
of the grid's own nodes. These are rebuilt by holding every terminal at its tabled voltage and every node under a
feed box at the supply, and solving the network between them. The rebuilt currents must match the tabled ones.

The split follows the current upstream from the worst terminal: at each node the share reaching it is divided
among the segments that feed it in proportion to their currents, and each segment's drop is counted at that share,
so the shares of each path are weighted by the current it carries and add up to the whole drop.
"""

import csv
import heapq
import re
import sys

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

LEVELS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
# a rebuilt current may differ by 1% or by the current of the voltage table's 1 uV step across the segment
MATCH_CURRENT = 1e-5
MATCH_WITHIN = 0.01
VOLT_STEP = 1e-6


def fail(message):
    print(f"ir_split: {message}", file=sys.stderr)
    sys.exit(1)


def read_network(path):
    index = {}
    ends_a, ends_b, ohms = [], [], []
    with open(path) as spice:
        for line in spice:
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                fail(f"unparsed line in {path}: {line.strip()}")
            for name in fields[1:3]:
                index.setdefault(name, len(index))
            ends_a.append(index[fields[1]])
            ends_b.append(index[fields[2]])
            ohms.append(float(fields[3][2:]))
    if not ohms:
        fail(f"no resistors in {path}")
    count = len(index)
    layer = np.empty(count, dtype=object)
    x = np.zeros(count, np.int64)
    y = np.zeros(count, np.int64)
    kind = np.empty(count, dtype=object)
    for name, node in index.items():
        parts = name.split("_")
        if len(parts) != 4:
            fail(f"unparsed node name {name}")
        kind[node], layer[node], x[node], y[node] = parts[0], parts[1], int(parts[2]), int(parts[3])
    return np.array(ends_a), np.array(ends_b), np.array(ohms), layer.astype(str), x, y, kind.astype(str)


def read_terminals(folder, net, layer, x, y, kind):
    """Terminal voltages of the check's table, NaN elsewhere."""
    fixed = np.full(len(layer), np.nan)
    terminal = kind == "ITermNode"
    by_place = {(x[n], y[n]): n for n in np.nonzero(terminal)[0]}
    with open(f"{folder}/{net}.voltage.csv") as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            node = by_place.get((round(float(row[3]) * 1000), round(float(row[4]) * 1000)))
            if node is None:
                fail(f"terminal {row[0]} is not in the network")
            fixed[node] = float(row[5])
    if np.isnan(fixed[terminal]).any():
        fail(f"{np.isnan(fixed[terminal]).sum()} terminals have no voltage in the table")
    return fixed


def read_feed(folder, net, layer, x, y):
    """M9 nodes under the check's feed boxes."""
    script = open(f"{folder}/{net}.tcl").read()
    line = re.search(r"^set ::so::sources (.*)$", script, re.M)
    if line is None:
        fail(f"no feed boxes in {folder}/{net}.tcl")
    top = np.nonzero(layer == "M9")[0]
    feed = np.zeros(len(layer), bool)
    for box in re.findall(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line.group(1)):
        x0, y0, x1, y1 = map(int, box)
        feed[top[(x[top] >= x0) & (x[top] <= x1) & (y[top] >= y0) & (y[top] <= y1)]] = True
    if not feed.any():
        fail("no feed node under the feed boxes")
    return feed


def laplacian(a, b, ohms, count):
    g = 1.0 / ohms
    return sparse.coo_matrix((np.concatenate([-g, -g, g, g]),
                              (np.concatenate([a, b, a, b]), np.concatenate([b, a, a, b]))),
                             shape=(count, count)).tocsr()


def solve(matrix, fixed, load=None):
    """Node voltages with the fixed ones held, and a current drawn out of each other node (load)."""
    known = ~np.isnan(fixed)
    free = np.nonzero(~known)[0]
    held = np.nonzero(known)[0]
    right = -matrix[free][:, held] @ fixed[held]
    if load is not None:
        right = right - load[free]
    volts = fixed.copy()
    volts[free] = linalg.spsolve(matrix[free][:, free].tocsc(), right)
    return volts


def check_currents(folder, net, a, b, ohms, layer, x, y, terminal, volts):
    """Worst relative error of the rebuilt segment currents against the table; stops on a mismatch."""
    segment = {}
    for k in np.nonzero(~terminal[a] & ~terminal[b])[0]:
        ends = sorted([(layer[a[k]], x[a[k]], y[a[k]]), (layer[b[k]], x[b[k]], y[b[k]])])
        segment[tuple(ends)] = k
    worst_error = 0.0
    misses = 0
    rows_read = 0
    with open(f"{folder}/{net}.current.csv") as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            ends = sorted([(row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000)),
                           (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))])
            k = segment.get(tuple(ends))
            if k is None:
                fail(f"segment {ends} of the table is not in the network")
            tabled = float(row[6])
            rows_read += 1
            if tabled > MATCH_CURRENT:
                error = abs(abs(volts[a[k]] - volts[b[k]]) / ohms[k] - tabled)
                worst_error = max(worst_error, error / tabled)
                misses += error > MATCH_WITHIN * tabled + VOLT_STEP / ohms[k]
    if rows_read == 0:
        fail("empty current table")
    if misses:
        fail(f"{misses} rebuilt currents differ from the table, by up to {100 * worst_error:.2f}%")
    return worst_error


def report(net, supply, a, b, ohms, layer, x, y, kind, feed, volts, note):
    """Prints the worst terminal's drop, its split by level and the path of the largest current."""
    count = len(layer)
    terminal = kind == "ITermNode"
    rise = volts if net == "VDD" else -volts
    ends = np.concatenate([a, b])
    order = np.argsort(ends, kind="stable")
    other = np.concatenate([b, a])[order]
    edge = np.concatenate([np.arange(len(ohms))] * 2)[order]
    start = np.searchsorted(ends[order], np.arange(count + 1))
    lower = np.minimum(np.char.lstrip(layer[a], "M").astype(int), np.char.lstrip(layer[b], "M").astype(int))
    level = np.where(terminal[a] | terminal[b], "terminal",
                     np.where(layer[a] == layer[b], layer[a], np.char.add("V", lower.astype(str))))
    terminals = np.nonzero(terminal)[0]
    worst = terminals[np.argmin(rise[terminals])]
    share = np.zeros(count)
    share[worst] = 1.0
    drop = {}
    queue = [(rise[worst], worst)]
    done = np.zeros(count, bool)
    while queue:
        _, node = heapq.heappop(queue)
        if done[node] or feed[node]:
            continue
        done[node] = True
        span = slice(start[node], start[node + 1])
        step = rise[other[span]] - rise[node]
        up = step > 0
        if not up.any():
            continue
        current = step[up] / ohms[edge[span][up]]
        parts = share[node] * current / current.sum()
        for source, k, part, volts_up in zip(other[span][up], edge[span][up], parts, step[up]):
            drop[level[k]] = drop.get(level[k], 0.0) + part * volts_up
            if share[source] == 0:
                heapq.heappush(queue, (rise[source], source))
            share[source] += part

    total = abs(supply - volts[worst])
    counted = sum(drop.values())
    print(f"{net}: worst terminal at ({x[worst] / 1000:.3f}, {y[worst] / 1000:.3f}) um, {1000 * total:.2f} mV "
          f"({100 * total / 0.7:.2f}%), {1000 * counted:.2f} mV counted along the current; {note}")
    for name in LEVELS:
        if drop.get(name, 0.0) > 0:
            print(f"  {name:3s} {1000 * drop[name]:6.2f} mV {100 * drop[name] / counted:5.1f}%")

    # path of the largest current, for the voltage where it enters each layer
    node = worst
    print(f"  path of the largest current from the worst terminal ({1000 * volts[worst]:.2f} mV):")
    while not feed[node]:
        span = slice(start[node], start[node + 1])
        step = rise[other[span]] - rise[node]
        current = np.where(step > 0, step / ohms[edge[span]], -1.0)
        pick = np.argmax(current)
        source = other[span][pick]
        if layer[source] != layer[node] or kind[node] == "ITermNode":
            print(f"    {layer[source]} at ({x[source] / 1000:.3f}, {y[source] / 1000:.3f}) "
                  f"{1000 * volts[source]:.2f} mV, {1000 * current[pick]:.3f} mA")
        node = source


SUPPLY = {"VDD": 0.7, "VSS": 0.0}


def rebuild(net, folder, spice):
    """The network of a check's run with its grid voltages rebuilt from the tables."""
    supply = SUPPLY.get(net)
    if supply is None:
        fail(f"unknown net {net}")
    a, b, ohms, layer, x, y, kind = read_network(spice)
    fixed = read_terminals(folder, net, layer, x, y, kind)
    feed = read_feed(folder, net, layer, x, y)
    fixed[feed] = supply
    matrix = laplacian(a, b, ohms, len(layer))
    volts = solve(matrix, fixed)
    error = check_currents(folder, net, a, b, ohms, layer, x, y, kind == "ITermNode", volts)
    return (a, b, ohms, layer, x, y, kind), feed, matrix, volts, error


def main():
    if len(sys.argv) != 4:
        fail("usage: ir_split.py NET IR_DIR SPICE")
    net, folder, spice = sys.argv[1:]
    network, feed, _, volts, error = rebuild(net, folder, spice)
    report(net, SUPPLY[net], *network, feed, volts,
           f"rebuilt currents within {100 * error:.2f}% of the table above {1e6 * MATCH_CURRENT:.0f} uA")


if __name__ == "__main__":
    main()
