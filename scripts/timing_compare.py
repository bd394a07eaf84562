#!/usr/bin/env python3
# Timing of two sign-off runs
import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from failing_groups import GROUPS, group_of  # noqa: E402

CHECKS = [
    ("func", "SS", "max", "Setup"),
    ("func", "FF", "min", "Hold"),
    ("shift", "SS", "max", "Setup"),
    ("shift", "FF", "min", "Hold"),
]
OPTIONAL_MODES = {"shift"}


class TableError(Exception):
    pass


# Read one timing table
# Every slack row of the delay kind is one path into an endpoint, so an
# endpoint that is reached from two groups' startpoints is kept in both.
# The table must close with its end row, and the worst slack of its own
# summary row must be the least slack read, so that a cut or garbled file
# is never taken for a short one.
def read_table(path, delay):
    paths = []
    worst = None
    closed = False
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(str(error))
    with handle:
        try:
            lines = list(enumerate(handle, 1))
        except (OSError, UnicodeDecodeError) as error:
            raise TableError(f"cannot read {path}: {error}")
        for number, line in lines:
            fields = line.rstrip("\n").split("\t")
            if closed:
                raise TableError(f"line {number} of {path} follows the end row")
            if fields[0] == "end":
                closed = True
            elif fields[0] == "worst" and len(fields) >= 2 and fields[1] == delay:
                try:
                    worst = float(fields[2]) * 1000.0
                except (IndexError, ValueError):
                    raise TableError(f"line {number} of {path} has no worst slack")
            elif fields[0] == "slack" and len(fields) >= 2 and fields[1] == delay:
                if len(fields) != 7:
                    raise TableError(f"line {number} of {path} has {len(fields)} fields, not 7")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise TableError(f"line {number} of {path} has no slack")
                if not fields[5] or not fields[6]:
                    raise TableError(f"line {number} of {path} has no endpoint or startpoint")
                paths.append((slack, fields[5], fields[6]))
    if not closed:
        raise TableError(f"{path} has no end row, so it is cut short")
    if not paths:
        raise TableError(f"{path} has no {delay} slack rows")
    if worst is None:
        raise TableError(f"{path} has no worst {delay} slack row")
    least = min(slack for slack, _, _ in paths)
    if abs(least - worst) > 0.001:
        raise TableError(f"the least {delay} slack read from {path}, {least:.3f} ps, "
                         f"differs from its worst row, {worst:.3f} ps")
    return paths


def summarize(paths):
    groups = {}
    endpoints = {}
    for slack, endpoint, startpoint in paths:
        key, _ = group_of(endpoint, startpoint)
        entry = groups.setdefault(key, {"worst": slack, "endpoints": set()})
        entry["worst"] = min(entry["worst"], slack)
        entry["endpoints"].add(endpoint)
        if endpoint not in endpoints or slack < endpoints[endpoint][0]:
            endpoints[endpoint] = (slack, startpoint)
    return groups, endpoints


def rst_table(title, header, rows, text_columns=1):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = [cell.ljust(width) if index < text_columns else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("   " + "  ".join(cells).rstrip())
    lines += [rule, ""]
    return lines


def picoseconds(value):
    return "n/a" if value is None else f"{value:+.1f}"


def change(before, after):
    if before is None or after is None:
        return "n/a"
    if abs(after - before) < 0.05:
        return "0.0"
    return f"{after - before:+.1f}"


def count_change(before, after):
    return f"{after - before:+d}" if after != before else "0"


def literal(name):
    return f"``{name}``"


def compare(mode, corner, check, names, tables, worst_count):
    before, after = (summarize(paths) for paths in tables)
    lines = []

    # Tabulate the groups
    titles = {}
    for key, title, _, _ in GROUPS:
        titles.setdefault(key, title)
    header = ["group", f"worst {names[0]} ps", f"worst {names[1]} ps", "change ps",
              f"endpoints {names[0]}", f"endpoints {names[1]}", "change"]
    rows = []
    keys = sorted(set(before[0]) | set(after[0]),
                  key=lambda key: min(side[0][key]["worst"] for side in (before, after) if key in side[0]))
    for key in keys:
        first, second = before[0].get(key), after[0].get(key)
        worst = [entry["worst"] if entry else None for entry in (first, second)]
        count = [len(entry["endpoints"]) if entry else 0 for entry in (first, second)]
        rows.append([titles[key], picoseconds(worst[0]), picoseconds(worst[1]), change(*worst),
                     str(count[0]), str(count[1]), count_change(*count)])
    worst = [min(slack for slack, _ in side[1].values()) for side in (before, after)]
    count = [len(side[1]) for side in (before, after)]
    rows.append(["All", picoseconds(worst[0]), picoseconds(worst[1]), change(*worst),
                 str(count[0]), str(count[1]), count_change(*count)])
    lines += rst_table(f"{check} of the {mode} mode at {corner}, by group", header, rows)
    shared = [sum(len(entry["endpoints"]) for entry in side[0].values()) - len(side[1]) for side in (before, after)]
    if any(shared):
        lines.append(f"Endpoints that paths of several groups reach are counted in each group, which adds "
                     f"{shared[0]} to the endpoints of {names[0]} and {shared[1]} to those of {names[1]}.")
        lines.append("")

    # List the worst endpoints of the first run
    order = sorted(before[1].items(), key=lambda item: (item[1][0], item[0]))[:worst_count]
    header = ["endpoint", f"startpoint in {names[0]}", f"{names[0]} ps", f"{names[1]} ps", "change ps"]
    rows = []
    for endpoint, (slack, startpoint) in order:
        other = after[1].get(endpoint)
        later = other[0] if other else None
        rows.append([literal(endpoint), literal(startpoint), picoseconds(slack), picoseconds(later),
                     change(slack, later)])
    lines += rst_table(f"{check} of the {mode} mode at {corner}, the {len(order)} worst endpoints of {names[0]}",
                       header, rows, text_columns=2)

    # Note the endpoints of one run only
    only = [sorted(set(before[1]) - set(after[1])), sorted(set(after[1]) - set(before[1]))]
    for index, missing in enumerate(only):
        if missing:
            lines.append(f"{len(missing)} endpoints are timed in {names[index]} only, for example "
                         f"{literal(missing[0])}.")
            lines.append("")
    summary = (f"{mode} {corner} {check.lower()}: worst {picoseconds(worst[0])} and {picoseconds(worst[1])} ps, "
               f"{count[0]} and {count[1]} endpoints, {len(only[0])} and {len(only[1])} in one run only")
    return lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="folder of the first sign-off run")
    parser.add_argument("after", help="folder of the second sign-off run")
    parser.add_argument("--worst", type=int, default=20, help="endpoints listed of the first run")
    parser.add_argument("--out", help="file for the tables")
    args = parser.parse_args()
    started = time.time()
    runs = [os.path.normpath(args.before), os.path.normpath(args.after)]
    names = [os.path.basename(run) for run in runs]
    if names[0] == names[1]:
        names = [f"{names[0]} (1)", f"{names[1]} (2)"]

    lines = [f".. Generated by scripts/timing_compare.py from {runs[0]} and {runs[1]}", ""]
    summaries = []
    notes = []
    for mode, corner, delay, check in CHECKS:
        paths = [os.path.join(run, "timing", mode, corner, "sta.tsv") for run in runs]
        present = [os.path.isfile(path) for path in paths]
        if mode in OPTIONAL_MODES and not all(present):
            if any(present):
                held = names[present.index(True)]
                note = f"The {mode} mode is timed at {corner} in {held} only, so it is not compared."
            else:
                note = f"Neither run times the {mode} mode at {corner}, so it is not compared."
            notes.append(note)
            print(f"note: {note}")
            continue

        # Read both runs
        tables = []
        for path in paths:
            try:
                tables.append(read_table(path, delay))
            except TableError as error:
                print(f"FAIL  timing compare: {error}")
                return 1
            print(f"read {len(tables[-1])} {delay} paths from {path}, {time.time() - started:.1f} s", flush=True)
        section, summary = compare(mode, corner, check, names, tables, args.worst)
        lines += section
        summaries.append(summary)
        print(summary)
    for note in notes:
        lines += [note, ""]

    print()
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines))
        print(f"tables in {args.out}")
    print(f"compared {len(summaries)} checks in {time.time() - started:.1f} s")
    print(f"PASS  timing compare: {names[0]} and {names[1]}, {len(summaries)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
