#!/usr/bin/env python3
# Delay per area of the hold cells
import argparse
import bisect
import gzip
import re
import sys

CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx3", "BUFx4"]


def fail(message):
    print(f"FAIL  hold cell table: {message}")
    sys.exit(1)


# Cut a cell's group out of the library text
def cell_text(text, name):
    start = text.find(f"cell ({name}) {{")
    if start < 0:
        fail(f"no cell {name}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    fail(f"cell {name} does not end")


def table(text, kind):
    found = re.search(kind + r" \([^)]*\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \((.*?)\);", text, re.S)
    if not found:
        fail(f"no {kind} table")
    slews = [float(value) for value in found.group(1).split(",")]
    loads = [float(value) for value in found.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found.group(3))]
    return slews, loads, rows


# Interpolate a table between its points
def lookup(slews, loads, rows, slew, load):
    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        low, high = axis[index - 1], axis[index]
        return index - 1, index, (value - low) / (high - low)
    i0, i1, a = bracket(slews, slew)
    j0, j1, b = bracket(loads, load)
    top = rows[i0][j0] * (1 - b) + rows[i0][j1] * b
    bottom = rows[i1][j0] * (1 - b) + rows[i1][j1] * b
    return top * (1 - a) + bottom * a


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="the kit's buffer library at the fast corner")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew (ps)")
    parser.add_argument("--load", type=float, default=1.5, help="load (fF)")
    args = parser.parse_args()
    try:
        with gzip.open(args.liberty, "rt") as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    flavour = re.search(r"library \(asap7sc7p5t_INVBUF_(\w+?)_", text)
    suffix = "_ASAP7_75t_" + {"LVT": "L", "SLVT": "SL", "RVT": "R"}[flavour.group(1)]

    print(f"delay at input slew {args.slew:g} ps and load {args.load:g} fF, mean of rise and fall, {args.liberty}")
    print(f"{'Cell':20} {'Area um2':>9} {'Delay ps':>9} {'ps per um2':>11} {'Out slew ps':>12} {'Max cap fF':>11}")
    reference = None
    for name in CELLS:
        cell = cell_text(text, name + suffix)
        area = float(re.search(r"area : ([0-9.]+)", cell).group(1))
        delay = sum(lookup(*table(cell, kind), args.slew, args.load) for kind in ("cell_rise", "cell_fall")) / 2
        slew = max(lookup(*table(cell, kind), args.slew, args.load) for kind in ("rise_transition", "fall_transition"))
        capacitance = re.search(r"max_capacitance : ([0-9.]+)", cell)
        print(f"{name + suffix:20} {area:9.4f} {delay:9.2f} {delay / area:11.1f} {slew:12.2f} "
              f"{float(capacitance.group(1)) if capacitance else float('nan'):11.2f}")
        if name == "BUFx2":
            reference = delay / area
    if reference is None:
        fail("no BUFx2 to compare with")


if __name__ == "__main__":
    main()
