# Crossing figures at each clk_core period

import argparse
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors as timing  # noqa: E402

# Take the crossing timing of the vector generator, whose latencies are calibrated against the RTL.
# rst_core_n rises either at any phase on a grid or, as the bench drives it, at a falling clk_core edge.
SPAN_NS = 10000         # rise times over this span cover every phase of the two clocks (9.09 us at 909 ps)
STEPS_PER_NS = 23       # a grid of rise times that meets no rising edge of either clock


def resend_after_reset(rise):
    """the copy of the set resent after rst_core_n rises: its count among the clk_core edges after
    the rise, and its cycles after the core end leaves reset at the second edge"""
    send = timing.pclk_edge_after(rise) + timing.FUNCTIONAL.resend
    copy = timing.take_edge(send)
    first = timing.core_edge_after(rise)
    return copy - first + 1, copy - (first + 1)


def figures(period):
    timing.CORE_PERIOD = Fraction(period)
    start = Fraction(100)
    anywhere = [resend_after_reset(start + Fraction(step, STEPS_PER_NS)) for step in range(SPAN_NS * STEPS_PER_NS)]
    cycles = range(timing.cycles(start), timing.cycles(start + SPAN_NS))
    bench = [resend_after_reset(timing.drive_time(cycle)) for cycle in cycles]
    pclk_cycles = timing.PCLK_PERIOD / timing.CORE_PERIOD
    return anywhere, bench, pclk_cycles


def span(values):
    return f'{min(values)} to {max(values)}'


def main():
    parser = argparse.ArgumentParser(description='Print the crossing figures of the Nominal latencies section.')
    parser.add_argument('periods', nargs='*', default=['1.0', '0.909'], help='clk_core periods in ns')
    arguments = parser.parse_args()
    print('clk_core  pclk period   rise at any phase             rise at a falling clk_core edge')
    print('period    in cycles     edge after   cycles after      edge after   cycles after')
    print('                        the rise     the core end      the rise     the core end')
    for period in arguments.periods:
        anywhere, bench, pclk_cycles = figures(period)
        print(f'{float(period) * 1000:4.0f} ps   {float(pclk_cycles):6.3f}        '
              f'{span([a for a, _ in anywhere]):12} {span([b for _, b in anywhere]):17} '
              f'{span([a for a, _ in bench]):12} {span([b for _, b in bench])}')


if __name__ == '__main__':
    main()
