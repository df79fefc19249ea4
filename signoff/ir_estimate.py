#!/usr/bin/env python3
"""Estimates the static drop of a trial grid from a drop run of another grid on the same placement.

usage: ir_estimate.py NET IR_DIR TRIAL_SPICE [FEED_DIR]

IR_DIR is a sign-off ir folder. Each instance draws the power that the check gave it (NET.tcl) over the supply
voltage, at the place of its terminal in the check's voltage table, from the trial's network (TRIAL_SPICE,
written by signoff/ir_network.tcl from the trial database). The network is solved with the nodes under the feed
boxes of FEED_DIR (default IR_DIR) held at the supply. Prints the worst drop, its split by level and the path of
its largest current, as ir_split.py does.

Currents rebuilt from the voltage table are not used: its 1 uV step across a terminal's short resistors moves up
to 0.7 mA between neighbouring cells.
"""

import csv
import re
import sys

import numpy as np

import ir_split

# share of the reference current that may find no terminal in the trial network
UNMATCHED_WITHIN = 0.005


def terminal_currents(folder, net):
    """Current of each terminal place of the run, in amperes drawn out of the grid."""
    script = open(f"{folder}/{net}.tcl").read()
    line = re.search(r"^set ::so::watts \[list (.*)\]$", script, re.M)
    volts = re.search(r'^set ::so::volts "([^"]+)"$', script, re.M)
    if line is None or volts is None:
        ir_split.fail(f"no instance power in {folder}/{net}.tcl")
    # the check matches instance names with their backslashes taken out, and its list is Tcl-quoted
    watts = {re.sub(r"\\(.)", r"\1", name): float(value)
             for name, value in re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', line.group(1))}
    sign = 1.0 if net == "VDD" else -1.0
    currents = {}
    with open(f"{folder}/{net}.voltage.csv") as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            power = watts.pop(row[0].replace("\\", ""), 0.0)
            if power:
                place = (round(float(row[3]) * 1000), round(float(row[4]) * 1000))
                currents[place] = currents.get(place, 0.0) + sign * power / float(volts.group(1))
    if watts:
        ir_split.fail(f"{len(watts)} instances with power have no terminal in {folder}/{net}.voltage.csv, "
                      f"such as {next(iter(watts))}")
    return currents


def main():
    if len(sys.argv) not in (4, 5):
        ir_split.fail("usage: ir_estimate.py NET IR_DIR TRIAL_SPICE [FEED_DIR]")
    net, folder, trial = sys.argv[1:4]
    feed_folder = sys.argv[4] if len(sys.argv) == 5 else folder
    currents = terminal_currents(folder, net)

    # the same currents in the trial network
    network = ir_split.read_network(trial)
    a, b, ohms, layer, x, y, kind = network
    load = np.zeros(len(layer))
    found = 0.0
    for n in np.nonzero(kind == "ITermNode")[0]:
        current = currents.pop((x[n], y[n]), None)
        if current is not None:
            load[n] = current
            found += abs(current)
    missing = sum(abs(current) for current in currents.values())
    if missing > UNMATCHED_WITHIN * (found + missing):
        ir_split.fail(f"{len(currents)} terminals of the run, {1000 * missing:.3f} mA of "
                      f"{1000 * (found + missing):.3f} mA, have no terminal in the trial network")

    feed = ir_split.read_feed(feed_folder, net, layer, x, y)
    fixed = np.full(len(layer), np.nan)
    fixed[feed] = ir_split.SUPPLY[net]
    matrix = ir_split.laplacian(a, b, ohms, len(layer))
    trial_volts = ir_split.solve(matrix, fixed, load)
    ir_split.report(net, ir_split.SUPPLY[net], *network, feed, trial_volts,
                    f"estimate, {len(currents)} terminals of the run ({1000 * missing:.3f} mA) not in the network")


if __name__ == "__main__":
    main()
