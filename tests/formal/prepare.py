#!/usr/bin/env python3
# Formal copies of the sequencer and receive path

import argparse
import pathlib
import re
import sys

MODULES = ["tlc_sequencer", "tlc_rx_path", "tlc_lms_lane", "tlc_clock_gate"]
GATED_MODULES = ["tlc_sequencer", "tlc_rx_path", "tlc_lms_lane"]

# Stuck values of u_sequencer.partial_valid
# Mutant 103 holds it at 1. Holding it at 0 stops every estimate, which the
# cleaned beats must show.
MUTATIONS = {"partial_valid_high": "1'b1", "partial_valid_low": "1'b0"}


def edit(text, pattern, replacement, count, what):
    result, found = re.subn(pattern, replacement, text)
    if found == 0 or (count and found != count):
        sys.exit(f"prepare: FAIL, {what}: {found} matches of {pattern!r}, expected {count or 'some'}")
    print(f"prepare: {what} ({found} edits)")
    return result


def gates_on_test_mode(text, module):
    text = edit(text, r"\.test_enable \(scan_en\)", ".test_enable (test_mode)", None,
                f"{module}: clock gates' test enable on test_mode")
    return edit(text, r"(\n\s*input\s+wire\s+)scan_en,", r"\1test_mode,", 1,
                f"{module}: scan_en port renamed test_mode")


def cut_squares(text):
    # Replace the four products of the residual power by an exclusive OR of
    # the same operands. Both copies share the cut, and the miter compares the
    # error wherever the residual takes it, so the products only cost solver
    # time.
    return edit(text, r"(square_[iq]_(high|low) <= sample_[iq]) \* ", r"\1 ^ ", 4,
                "tlc_rx_path: residual power products cut")


def stick_partial_valid(text, value):
    text = edit(text, r"reg(\s+)partial_valid;",
                rf"reg\1partial_valid_register;\n    wire                         partial_valid = {value};", 1,
                f"tlc_sequencer_mutant: partial_valid stuck at {value}")
    text = edit(text, r"\bpartial_valid <=", "partial_valid_register <=", 2,
                "tlc_sequencer_mutant: the register left unread")
    return edit(text, r"module tlc_sequencer\b", "module tlc_sequencer_mutant", 1,
                "tlc_sequencer_mutant: module renamed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--pair", default="tests/formal/receive_pair.v")
    parser.add_argument("--clock-gate-model", default="tb/models/ICGx1_ASAP7_75t_L.v")
    parser.add_argument("--gate-enable", choices=["scan_en", "test_mode"], required=True,
                        help="test enable of the clock gates: scan_en as in rtl, or test_mode as in release 1.3.1")
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Copy the modules, with the gates' test enable
    sources = {}
    for module in MODULES:
        text = (pathlib.Path(arguments.rtl) / f"{module}.v").read_text()
        if arguments.gate_enable == "test_mode" and module in GATED_MODULES:
            text = gates_on_test_mode(text, module)
        if module == "tlc_rx_path":
            text = cut_squares(text)
        sources[module] = text

    # Make the mutant sequencer and its pair
    sources["tlc_sequencer_mutant"] = stick_partial_valid(sources["tlc_sequencer"],
                                                          MUTATIONS[arguments.mutation])
    pair = pathlib.Path(arguments.pair).read_text()
    sources["receive_pair"] = pair
    pair = edit(pair, r"module receive_pair\b", "module receive_pair_mutant", 1,
                "receive_pair_mutant: module renamed")
    sources["receive_pair_mutant"] = edit(pair, r"\btlc_sequencer #", "tlc_sequencer_mutant #", 1,
                                          "receive_pair_mutant: mutant sequencer")

    # Take the bench's model of the clock gate cell
    sources["ICGx1_ASAP7_75t_L"] = pathlib.Path(arguments.clock_gate_model).read_text()

    for module, text in sources.items():
        (out / f"{module}.v").write_text(text)
    print(f"prepare: gates on {arguments.gate_enable}, {arguments.mutation}, copies in {out}")


if __name__ == "__main__":
    main()
