# Seed 2 survivors as edited RTL copies

import argparse
import json
import os
import sys

# Each edit replaces one whole line of one file.
MUTANTS = {
    '6': ('rtl/tlc_basis.v',
          '    x1_cross <= x1_i * x1_q;',
          "    x1_cross <= (x1_i * x1_q) ^ 32'sh80;"),
    '13': ('rtl/tlc_sequencer.v',
           "            drain_valid <= {drain_valid[2:0], mac_valid & (mac_group == 2'd3)};",
           "            drain_valid <= {drain_valid[2:0], mac_valid & ((mac_group | 2'b10) == 2'd3)};"),
    '32': ('rtl/tlc_tx_intake.v',
           "                    transmit_count_last <= 16'hFFFF;",
           "                    transmit_count_last <= (slice == 1) ? 16'hDFFF : 16'hFFFF;"),
    '101': ('rtl/tlc_sequencer.v',
            '                    if (receive_accept) begin',
            '                    if (receive_accept | (slice == 1)) begin'),
    '109': ('rtl/tlc_sequencer.v',
            "                    receive_count <= receive_count + 16'd1;",
            "                    receive_count <= (receive_count + 16'd1) & ((slice == 2) ? 16'hEFFF : 16'hFFFF);"),
}


def main():
    parser = argparse.ArgumentParser(description='Write a copy of the RTL with one seed 2 survivor applied.')
    parser.add_argument('mutant', choices=sorted(MUTANTS, key=int))
    parser.add_argument('output', help='folder of the copy and its file list')
    arguments = parser.parse_args()

    target, old, new = MUTANTS[arguments.mutant]
    files = json.load(open('design.json'))['files']
    os.makedirs(arguments.output, exist_ok=True)

    # Copy every file, editing the one line
    changed = 0
    copies = []
    for path in files:
        lines = open(path).read().split('\n')
        if path == target:
            hits = [index for index, line in enumerate(lines) if line == old]
            if len(hits) != 1:
                sys.exit(f'mutant {arguments.mutant}: {len(hits)} lines of {path} match the edit, one expected')
            lines[hits[0]] = new
            changed += 1
            print(f'mutant {arguments.mutant}: {path}:{hits[0] + 1}')
            print(f'  - {old.strip()}')
            print(f'  + {new.strip()}')
        copy = os.path.join(arguments.output, os.path.basename(path))
        with open(copy, 'w') as handle:
            handle.write('\n'.join(lines))
        copies.append(copy)
    if changed != 1:
        sys.exit(f'mutant {arguments.mutant}: {target} is not among the design files')

    with open(os.path.join(arguments.output, 'rtl.f'), 'w') as handle:
        handle.write('\n'.join(copies) + '\n')


if __name__ == '__main__':
    main()
