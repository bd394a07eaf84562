#!/usr/bin/env python3
"""Power of a sign-off run by group, from its per-instance table.

Groups: the SRAM macros; the clock network (clock-tree buffers and
inverters, named by the tree builder, and the clock gates); the flip-flops
and latches; and all other logic. Leakage is also given on its own.
"""
import sys


def group_of(instance, cell):
    if cell.startswith("fakeram") or ".u_ram" in instance:
        return "macro"
    if cell.startswith("ICG") or instance.startswith(("clkbuf", "clkload", "clock_")) or "_clkbuf" in instance:
        return "clock"
    if cell.startswith(("DFF", "SDF", "DLL", "DHL", "ASYNC")):
        return "sequential"
    return "combinational"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py RUN/power/instances.tsv")
    totals = {key: 0.0 for key in ("clock", "sequential", "combinational", "macro")}
    leakage = 0.0
    rows = 0
    with open(sys.argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header or "leakage_w" not in header:
            sys.exit(f"FAIL  {sys.argv[1]}: the header is not the per-instance power table's")
        total_at, leakage_at = header.index("total_w"), header.index("leakage_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                total, leak = float(fields[total_at]), float(fields[leakage_at])
            except (IndexError, ValueError):
                sys.exit(f"FAIL  {sys.argv[1]} line {number} does not parse")
            totals[group_of(fields[0], fields[1])] += total
            leakage += leak
            rows += 1
    if rows == 0:
        sys.exit(f"FAIL  {sys.argv[1]} holds no instance")
    print(f"power by group of {sys.argv[1]} ({rows} instances), mW")
    for key, value in totals.items():
        print(f"{key:14} {value * 1e3:8.3f}")
    print(f"{'all':14} {sum(totals.values()) * 1e3:8.3f}")
    print(f"{'of it leakage':14} {leakage * 1e3:8.3f}")


if __name__ == "__main__":
    main()
