#!/usr/bin/env python3
# Flow and sign-off hold slack by endpoint
import argparse
import statistics
import sys

KINDS = [
    ("register", "Register data input (D)"),
    ("scan_input", "Scan input (SI)"),
    ("gate_enable", "Clock gate enable (ENA)"),
    ("sram_input", "SRAM input"),
    ("scan_enable", "Scan enable port to SE pins"),
    ("port", "Other port paths"),
]


def kind_of(endpoint, startpoint):
    if "/" not in endpoint or "/" not in startpoint:
        return "scan_enable" if startpoint == "scan_en" else "port"
    if ".u_ram/" in endpoint:
        return "sram_input"
    return {"D": "register", "SI": "scan_input", "ENA": "gate_enable"}.get(endpoint.rsplit("/", 1)[1], "register")


def fail(message):
    print(f"FAIL  hold difference: {message}")
    sys.exit(1)


# Read the flow's table: endpoint, startpoint, slack in ps
def read_flow(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = (fields[1], float(fields[2]))
            except (IndexError, ValueError):
                fail(f"line {number} of {path} is not endpoint, startpoint and slack")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


# Read sign-off's hold rows of one mode at FF, in ps
def read_signoff(path):
    slacks = {}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7:
                fail(f"line {number} of {path} has {len(fields)} fields")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"line {number} of {path} has no slack")
            if fields[5] not in slacks or slack < slacks[fields[5]][1]:
                slacks[fields[5]] = (fields[6], slack)
    if not ended:
        fail(f"{path} has no end row")
    if not slacks:
        fail(f"{path} holds no hold row")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="the flow's hold slacks (scripts/hold_slacks.tcl)")
    parser.add_argument("run", help="a sign-off run folder")
    parser.add_argument("--limit", type=float, default=40.0, help="compare endpoints under this sign-off slack (ps)")
    parser.add_argument("--margin", type=float, help="fail where an endpoint's difference exceeds this (ps)")
    parser.add_argument("--port-margin", type=float, help="the same for port paths (ps)")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    functional = read_signoff(f"{args.run}/timing/func/FF/sta.tsv")
    shift = read_signoff(f"{args.run}/timing/shift/FF/sta.tsv")

    # Pair each endpoint with sign-off's mode for it
    rows = {key: [] for key, _ in KINDS}
    for endpoint, (startpoint, signoff_slack) in functional.items():
        if endpoint.endswith("/SE"):
            continue
        if signoff_slack < args.limit and endpoint in flow:
            rows[kind_of(endpoint, startpoint)].append((flow[endpoint][1] - signoff_slack, signoff_slack, endpoint))
    for endpoint, (startpoint, signoff_slack) in shift.items():
        if endpoint.endswith("/SE") and signoff_slack < args.limit and endpoint in flow:
            rows["scan_enable"].append((flow[endpoint][1] - signoff_slack, signoff_slack, endpoint))

    print(f"hold slack at FF, flow ({args.flow}) minus sign-off ({args.run}), endpoints under {args.limit:g} ps at sign-off")
    print()
    header = f"{'Endpoint kind':32} {'Endpoints':>9} {'Largest':>8} {'99%':>7} {'Median':>7} {'Least':>7} {'Worst sign-off':>14}"
    print(header)
    print("-" * len(header))
    status = 0
    for key, title in KINDS:
        found = sorted(rows[key], reverse=True)
        if not found:
            print(f"{title:32} {0:9d}")
            continue
        differences = [row[0] for row in found]
        ranked = sorted(differences)
        print(f"{title:32} {len(found):9d} {ranked[-1]:8.2f} {ranked[int(0.99 * (len(ranked) - 1))]:7.2f} "
              f"{statistics.median(ranked):7.2f} {ranked[0]:7.2f} {min(row[1] for row in found):14.2f}")
        limit = args.port_margin if key in ("port", "scan_enable") else args.margin
        if limit is not None and ranked[-1] > limit:
            status = 1
            for difference, slack, endpoint in found[:args.worst]:
                if difference > limit:
                    print(f"    over {limit:g} ps: {endpoint} {difference:+.2f} ps (sign-off {slack:.2f} ps)")
    print()
    compared = sum(len(found) for found in rows.values())
    if compared == 0:
        fail("no endpoint is in both tables")
    if status:
        print(f"FAIL  hold difference: an endpoint's difference exceeds its margin")
    else:
        print(f"PASS  hold difference: {compared} endpoints compared" +
              ("" if args.margin is None else f", every difference within its margin"))
    return status


if __name__ == "__main__":
    sys.exit(main())
