# Corner case vectors for the Tuba-TLC corner testbench

import argparse
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import gen_vectors as vectors  # noqa: E402
import tlc_model as model  # noqa: E402

SUBFOLDER = 'corners'
FIR_LENGTH = 6

# Seeds stay clear of the model's runs (1000 on) and the scan traffic runs (2000 on).
FIRST_SEED = 3000


# First receive beat of an antenna dropped while it is unanchored
# Antenna 1 has transmit beats in its history, so its first accepted beat
# would anchor it. Its first receive beat comes two cycles after an accepted
# beat of antenna 0 and is dropped, which must leave antenna 1 unanchored
# until its next accepted beat.
def first_beat_dropped(run):
    vectors.standard(run)
    run.stream(False, vectors.TRAFFIC_START, 1_400)
    run.receive(1_500, 0)
    run.receive(1_502, 1)

    # anchored bits and flags after the drop, before antenna 1 anchors
    cycle = run.read_all(1_510 + vectors.cycles(vectors.QUIET_NS), [model.STATE, model.FLAGS])
    cycle = run.write(cycle, model.FLAGS, model.FLAGS_FIELDS) + vectors.cycles(vectors.QUIET_NS)

    # both streams again, so that the pairing shows in the cleaned beats
    start = cycle + 16 - cycle % 16
    stop = start + 8_000
    vectors.traffic(run, start, stop, lead=8)
    vectors.status_reads(run, stop + vectors.cycles(vectors.QUIET_NS))


# Receive count of one antenna past 4,096
# Antenna 2 sends a receive beat in every cycle, so one beat in 16 is
# accepted and the rest are dropped, and every beat advances its count. A set
# written after the burst is applied by the antenna's next beat, whose apply
# point reports the count.
BURST_BEATS = 4_500


def receive_count_high(run):
    vectors.standard(run)
    start = 1_000
    run.stream(False, vectors.TRAFFIC_START, start + BURST_BEATS, antennas=(2,))
    for cycle in range(start, start + BURST_BEATS):
        run.receive(cycle, 2)
    cycle = start + BURST_BEATS + vectors.cycles(vectors.QUIET_NS)
    cycle = run.read_all(cycle, [model.APPLIED + 8, model.FLAGS])

    # new settings for antenna 2, applied by its next beat
    cycle = run.place_write(cycle, model.ANT_CFG + 8, model.antenna_config(9, 3, 4))
    cycle += vectors.cycles(vectors.CONFIG_SPACING_NS + vectors.QUIET_NS)
    run.transmit(cycle, 2)
    run.receive(cycle + 20, 2)
    run.receive(cycle + 40, 2)
    vectors.status_reads(run, cycle + 40 + vectors.cycles(vectors.QUIET_NS))


# Negative exact ties of the s_Q rounding
# Every transmit beat of antenna 3 has x1_I = 64m and x1_Q = -128n (or the
# signs swapped) with m and n odd, so 2 x1_I x1_Q is an odd multiple of -2^14
# and s_Q rounds an exact half of a negative value, which must go down. The
# other antennas carry the model's usual carriers.
TIE_ANTENNA = 3


def tie_word(random):
    m = 2 * int(random.integers(0, 256)) + 1
    n = 2 * int(random.integers(0, 128)) + 1
    sign = 1 if random.random() < 0.5 else -1
    x1 = (sign * 64 * m, -sign * 128 * n)
    if random.random() < 0.5:
        x1 = (x1[1], x1[0])
    x2 = tuple(int(v) for v in random.integers(-32768, 32768, 2))
    return x1, x2


def rounding_ties(run):
    vectors.standard(run)
    stop = 10_000
    vectors.traffic(run, vectors.TRAFFIC_START, stop)
    for beat in run.transmits:
        if beat.antenna == TIE_ANTENNA:
            beat.data = tie_word(run.random)
    vectors.status_reads(run, stop + vectors.cycles(vectors.QUIET_NS))


SCENARIOS = [
    ('first_beat_dropped', first_beat_dropped),
    ('receive_count_high', receive_count_high),
    ('rounding_ties', rounding_ties),
]


def main():
    parser = argparse.ArgumentParser(description='Write the corner case vectors of Tuba-TLC.')
    parser.add_argument('--core-period', default='1.0', help='clk_core period in ns, as in +period_ns')
    parser.add_argument('--output', help='folder of the files; by default corners in the folder '
                        'where the testbench looks for the period')
    arguments = parser.parse_args()

    # Set the period as the model's generator does
    try:
        vectors.CORE_PERIOD = Fraction(arguments.core_period)
    except ValueError:
        parser.error(f'--core-period {arguments.core_period} is not a number')
    if vectors.CORE_PERIOD <= 0 or (vectors.CORE_PERIOD / 2) % vectors.TIME_STEP != 0:
        parser.error(f'--core-period {arguments.core_period} ns is not a whole number of 200 fs')
    if arguments.output is None:
        folder = vectors.vector_folder()
        if folder is None:
            parser.error(f'--core-period {arguments.core_period} ns is not a whole number of ps: give --output')
        arguments.output = os.path.join(folder, SUBFOLDER)
    os.makedirs(arguments.output, exist_ok=True)

    # Name this generator in the first line of each file
    option = '' if vectors.CORE_PERIOD == 1 else f' --core-period {float(vectors.CORE_PERIOD):g}'
    vectors.header = lambda: f'// generated by tests/mutants_seed2/gen_corner_vectors.py{option}, do not edit'
    for number, (name, builder) in enumerate(SCENARIOS):
        vectors.generate(name, builder, FIRST_SEED + number, FIR_LENGTH, arguments.output, False)


if __name__ == '__main__':
    main()
