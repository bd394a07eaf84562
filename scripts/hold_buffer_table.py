#!/usr/bin/env python3
# Hold buffer table
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from failing_groups import GROUPS, group_of  # noqa: E402

KINDS = [
    ("d", "functional D input"),
    ("si", "scan input"),
    ("d_si", "D and scan input on one net"),
    ("sram", "SRAM interface"),
    ("other", "other"),
]


def kind_of(sinks):
    """the kind of pin that a buffer serves, from its sinks (pin, master, is a macro)"""
    if any(macro for _, _, macro in sinks):
        return "sram"
    pins = {pin.rsplit("/", 1)[-1] for pin, master, _ in sinks if "DFF" in master or "SDF" in master}
    others = [pin for pin, master, _ in sinks if not ("DFF" in master or "SDF" in master)]
    if others or not pins or not pins <= {"D", "SI"}:
        return "other"
    return {frozenset({"D"}): "d", frozenset({"SI"}): "si"}.get(frozenset(pins), "d_si")


def instance(pin):
    """the instance of a pin, unescaped, or the port's name"""
    text = pin.replace("\\", "")
    if text.startswith("port:"):
        return text[5:]
    return text.rsplit("/", 1)[0]


def endpoint_of(sinks):
    """the endpoint name for grouping: a macro pin comes first and keeps its pin, as the groups expect"""
    pin, _, macro = next((sink for sink in sinks if sink[2]), sinks[0])
    text = pin.replace("\\", "")
    return text if macro else instance(pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="the file that scripts/hold_buffers.tcl wrote")
    args = parser.parse_args()
    table = {}
    masters = {}
    count = 0
    try:
        handle = open(args.chains)
    except OSError as error:
        print("FAIL  hold buffer table: %s" % error)
        return 1
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0] or not fields[2]:
                print("FAIL  hold buffer table: line %d of %s is not a buffer, master, driver and sinks" % (number, args.chains))
                return 1
            name, master, driver, text = fields
            sinks = []
            for word in text.split(" "):
                parts = word.rsplit(",", 2)
                if len(parts) != 3 or parts[2] not in ("0", "1"):
                    print("FAIL  hold buffer table: line %d of %s has an unreadable sink %r" % (number, args.chains, word))
                    return 1
                sinks.append((parts[0], parts[1], parts[2] == "1"))
            # Group by the first sink, with the chain's driver standing for the startpoint
            kind = kind_of(sinks)
            key, _ = group_of(endpoint_of(sinks), driver.replace("\\", ""))
            row = table.setdefault(key, {k: 0 for k, _ in KINDS})
            row[kind] += 1
            masters[master] = masters.get(master, 0) + 1
            count += 1
    if not count:
        print("FAIL  hold buffer table: no hold buffers in %s" % args.chains)
        return 1

    titles = {}
    for key, title, _, _ in GROUPS:
        titles.setdefault(key, title)
    head = ["Timing group"] + [title for _, title in KINDS] + ["All"]
    rows = []
    for key in titles:
        if key in table:
            values = [table[key][k] for k, _ in KINDS]
            rows.append([titles[key]] + [str(v) for v in values] + [str(sum(values))])
    totals = [sum(table[key][k] for key in table) for k, _ in KINDS]
    rows.append(["All"] + [str(v) for v in totals] + [str(sum(totals))])
    widths = [max(len(row[i]) for row in [head] + rows) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print("hold buffers of %s by the pin that they serve and by timing group" % args.chains)
    print(rule)
    print("  ".join(cell.ljust(w) for cell, w in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        if row[0] == "All":
            print(rule)
        print("  ".join(cell.ljust(w) if i == 0 else cell.rjust(w) for i, (cell, w) in enumerate(zip(row, widths))).rstrip())
    print(rule)
    print("masters: " + ", ".join("%s %d" % (m, n) for m, n in sorted(masters.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
