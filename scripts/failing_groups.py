#!/usr/bin/env python3
# Failing endpoints by group
import argparse
import re
import sys

# Groups
# Each setup row of a sign-off timing table holds the worst path into one
# endpoint. It joins the first group whose endpoint and startpoint patterns
# match it.
GROUPS = [
    ("crossings", "Crossings, pclk and clk_core", r"^u_cdc_(config|status)\.(receive_word|request|acknowledge)", r"^u_cdc_"),
    ("sram", "SRAM paths", r"u_history_\d+\.u_ram/", r".*"),
    ("sram", "SRAM paths", r".*", r"u_history_\d+\.u_ram/"),
    ("lane_sum", "Lane sum, MAC lanes to the sequencer's sums", r"^u_sequencer\.(total|partial)_", r"^lane_slice\["),
    ("mac", "MAC lanes: products and accumulation", r"^lane_slice\[\d+\]\.u_mac_lane\.", r".*"),
    ("lms", "LMS write-back and register-file write ports", r"^u_regfile\.", r".*"),
    ("lms", "LMS write-back and register-file write ports", r"^lane_slice\[\d+\]\.u_lms_lane\.", r".*"),
    ("basis", "Basis generator products", r"^u_basis\.", r".*"),
    ("rx", "Receive path", r"^u_rx_path\.", r".*"),
    ("rx", "Receive path", r"^clean_", r".*"),
    ("sequencer", "Sequencer, other", r"^u_sequencer\.", r".*"),
    ("tx", "Transmit intake", r"^u_tx_intake\.", r".*"),
    ("bank", "Register bank and crossings' pclk side", r"^u_(apb_regs|cdc_)", r".*"),
    ("other", "Other", r".*", r".*"),
]
RULES = [(key, title, re.compile(end), re.compile(start)) for key, title, end, start in GROUPS]


def group_of(endpoint, startpoint):
    for key, title, end, start in RULES:
        if end.search(endpoint) and start.search(startpoint):
            return key, title
    raise AssertionError("no group")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sta_tsv")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--worst")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    args = parser.parse_args()
    kind = ["slack", "max", "setup"] if args.check == "setup" else ["slack", "min", "hold"]
    rows = 0
    table = {}
    try:
        handle = open(args.sta_tsv)
    except OSError as error:
        print("FAIL  failing groups: %s" % error)
        return 1
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != kind:
                continue
            if len(fields) != 7:
                print("FAIL  failing groups: line %d of %s has %d fields" % (number, args.sta_tsv, len(fields)))
                return 1
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                print("FAIL  failing groups: line %d of %s has no slack" % (number, args.sta_tsv))
                return 1
            endpoint, startpoint = fields[5], fields[6]
            key, title = group_of(endpoint, startpoint)
            entry = table.setdefault(key, {"title": title, "fail": 0, "near": 0, "tns": 0.0,
                                           "worst": None, "all": 0})
            entry["all"] += 1
            rows += 1
            if slack < 0:
                entry["fail"] += 1
                entry["tns"] += slack
            elif slack < args.margin:
                entry["near"] += 1
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, endpoint, startpoint)
    if rows == 0:
        print("FAIL  failing groups: no %s rows in %s" % (args.check, args.sta_tsv))
        return 1
    order = sorted(table.items(), key=lambda item: item[1]["worst"][0])
    print("%s endpoints of %s: %d" % (args.check, args.sta_tsv, rows))
    print("%-46s %9s %6s %9s %10s %8s" % ("group", "endpoints", "fail", "worst ps", "TNS ps", "0-%g ps" % args.margin))
    for key, entry in order:
        print("%-46s %9d %6d %9.1f %10.1f %8d" % (entry["title"], entry["all"], entry["fail"], entry["worst"][0],
                                                entry["tns"], entry["near"]))
    print("worst endpoint of each group:")
    for key, entry in order:
        slack, endpoint, startpoint = entry["worst"]
        print("  %-10s %8.1f ps  %s  from  %s" % (key, slack, endpoint, startpoint))
    if args.worst:
        with open(args.worst, "w") as out:
            for key, entry in order:
                if entry["fail"]:
                    out.write("%s %s %s\n" % (key, entry["worst"][1], entry["worst"][2]))
    total = sum(entry["fail"] for entry in table.values())
    print("%d endpoints fail, TNS %.1f ps" % (total, sum(entry["tns"] for entry in table.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
