#!/usr/bin/env python3
# Design file of the 1.1 GHz grade
# Sign-off runs the bench and the power workload at the period of the design
# file that a configuration names, so the grade has a copy of design.json
# with clk_core at 0.909 ns and the vectors written for that period as the
# bench's data. --check fails unless the committed copy is current.
import argparse
import json
import re
import sys

PERIOD_NS = 0.909
BASE_DATA = '"data": ["tests/cases/*.hex"]'
GRADE_DATA = '"data": ["tests/cases/clk_core_909ps/*.hex"]'


CLOCK = re.compile(r'\{"port": "clk_core", "period_ns": [0-9.]+, "target_ns": [0-9.]+\}')


def grade_text(base_text):
    """design.json's text with the clk_core line and the bench's data changed, and nothing else"""
    text, count = CLOCK.subn('{"port": "clk_core", "period_ns": %g, "target_ns": %g}' % (PERIOD_NS, PERIOD_NS),
                             base_text)
    if count != 1:
        raise SystemExit("FAIL  grade design: %d clk_core lines in the base design file, not one" % count)
    if text.count(BASE_DATA) != 1:
        raise SystemExit("FAIL  grade design: the base design file's bench data is not %s" % BASE_DATA)
    text = text.replace(BASE_DATA, GRADE_DATA)
    base, grade = json.loads(base_text), json.loads(text)
    clocks = [clock for clock in grade["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1 or clocks[0]["period_ns"] != PERIOD_NS or clocks[0]["target_ns"] != PERIOD_NS:
        raise SystemExit("FAIL  grade design: the written clk_core clock is not at %g ns" % PERIOD_NS)
    for key in base:
        if key not in ("clocks", "bench") and base[key] != grade[key]:
            raise SystemExit("FAIL  grade design: %s differs from the base design file" % key)
    for key in base["bench"]:
        if key != "data" and base["bench"][key] != grade["bench"][key]:
            raise SystemExit("FAIL  grade design: the bench's %s differs from the base design file" % key)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--grade", default="design_1100mhz.json")
    args = parser.parse_args()
    with open(args.base) as handle:
        text = grade_text(handle.read())
    if not args.check:
        with open(args.grade, "w") as handle:
            handle.write(text)
        print("wrote %s from %s" % (args.grade, args.base))
        return 0
    try:
        with open(args.grade) as handle:
            committed = handle.read()
    except OSError as error:
        print("FAIL  grade design: %s" % error)
        return 1
    if committed != text:
        print("FAIL  grade design: %s is not %s with clk_core at %g ns and the grade's vectors; run scripts/grade_design.py"
              % (args.grade, args.base, PERIOD_NS))
        return 1
    print("grade design: %s is %s with clk_core at %g ns and the grade's vectors" % (args.grade, args.base, PERIOD_NS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
