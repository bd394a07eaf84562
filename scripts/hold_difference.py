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
    ("input_port", "Other input port paths"),
    ("output_port", "Output ports"),
]
PORT_KINDS = ("scan_enable", "input_port", "output_port")


def kind_of(endpoint, startpoint):
    if "/" not in endpoint:
        return "output_port"
    if "/" not in startpoint:
        return "scan_enable" if startpoint == "scan_en" else "input_port"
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
    parser.add_argument("--port-margin", type=float,
                        help="the port hold allowance of the layout constraints (ps), which needs --margin")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()
    if args.port_margin is not None and args.margin is None:
        parser.error("--port-margin needs --margin")

    flow = read_flow(args.flow)
    functional = read_signoff(f"{args.run}/timing/func/FF/sta.tsv")
    shift = read_signoff(f"{args.run}/timing/shift/FF/sta.tsv")

    # Pair each endpoint with sign-off's mode for it
    # Output ports are compared at any slack, the scan outputs in the shift mode.
    rows = {key: [] for key, _ in KINDS}
    missing = []
    for endpoint, (startpoint, signoff_slack) in functional.items():
        if endpoint.endswith("/SE"):
            continue
        if "/" not in endpoint:
            if endpoint in flow:
                rows["output_port"].append((flow[endpoint][1] - signoff_slack, signoff_slack, endpoint))
            else:
                missing.append(endpoint)
        elif signoff_slack < args.limit and endpoint in flow:
            rows[kind_of(endpoint, startpoint)].append((flow[endpoint][1] - signoff_slack, signoff_slack, endpoint))
    for endpoint, (startpoint, signoff_slack) in shift.items():
        if endpoint.endswith("/SE") and signoff_slack < args.limit and endpoint in flow:
            rows["scan_enable"].append((flow[endpoint][1] - signoff_slack, signoff_slack, endpoint))
        elif "/" not in endpoint and endpoint not in functional:
            if endpoint in flow:
                rows["output_port"].append((flow[endpoint][1] - signoff_slack, signoff_slack, endpoint))
            else:
                missing.append(endpoint)
    if missing:
        fail(f"the flow's table lacks {len(missing)} output ports, such as {missing[0]}")
    if not rows["output_port"]:
        fail("sign-off's tables hold no output port")

    print(f"hold slack at FF, flow ({args.flow}) minus sign-off ({args.run}), endpoints under {args.limit:g} ps at sign-off "
          "and every output port")
    print()
    header = f"{'Endpoint kind':32} {'Endpoints':>9} {'Largest':>8} {'99%':>7} {'Median':>7} {'Least':>7} {'Worst sign-off':>14}"
    print(header)
    print("-" * len(header))
    status = 0
    failing = []
    for key, title in KINDS:
        found = sorted(rows[key], reverse=True)
        if not found:
            print(f"{title:32} {0:9d}")
            continue
        differences = [row[0] for row in found]
        ranked = sorted(differences)
        print(f"{title:32} {len(found):9d} {ranked[-1]:8.2f} {ranked[int(0.99 * (len(ranked) - 1))]:7.2f} "
              f"{statistics.median(ranked):7.2f} {ranked[0]:7.2f} {min(row[1] for row in found):14.2f}")
        # A port path's difference holds the allowance, which the flow's hold target takes on top of sign-off's.
        # Taken out again, it must stay within the ECO's margin, and at an output port the flow's slack must
        # lie below sign-off's by the whole allowance.
        limit = args.margin
        if key in PORT_KINDS and args.port_margin is not None:
            limit = -args.port_margin if key == "output_port" else args.margin - args.port_margin
        if limit is not None and ranked[-1] > limit:
            status = 1
            failing.append(title)
            for difference, slack, endpoint in found[:args.worst]:
                if difference > limit:
                    print(f"    over {limit:g} ps: {endpoint} {difference:+.2f} ps (sign-off {slack:.2f} ps)")
    if args.port_margin is not None:
        worst = max(row[0] for row in rows["output_port"])
        print(f"\nOutput ports: flow slack at least {-worst:.2f} ps below sign-off's, against the allowance of "
              f"{args.port_margin:g} ps")
    print()
    compared = sum(len(found) for found in rows.values())
    if compared == 0:
        fail("no endpoint is in both tables")
    if status:
        print(f"FAIL  hold difference: an endpoint's difference exceeds its margin ({', '.join(failing)})")
    else:
        print(f"PASS  hold difference: {compared} endpoints compared" +
              ("" if args.margin is None else f", every difference within its margin"))
    return status


if __name__ == "__main__":
    sys.exit(main())
