#!/usr/bin/env python3
# Hand-off views of two releases

import argparse
import os
import re
import sys

NUMBER = re.compile(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?')


class CompareError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CompareError(f'missing view {path}')
    with open(path) as handle:
        return handle.read()


# Split a text into its words and numbers
def tokens(text):
    parts = []
    position = 0
    for match in NUMBER.finditer(text):
        parts.append(('text', text[position:match.start()]))
        parts.append(('number', match.group()))
        position = match.end()
    parts.append(('text', text[position:]))
    return parts


# Compare two files that differ in numbers alone
def numbers_only(old_text, new_text, name):
    old_parts = tokens(old_text)
    new_parts = tokens(new_text)
    if len(old_parts) != len(new_parts):
        raise CompareError(f'{name}: the files differ in more than numbers')
    largest = 0.0
    where = ''
    changed = 0
    for index, ((old_kind, old_value), (new_kind, new_value)) in enumerate(zip(old_parts, new_parts)):
        if old_kind == 'text':
            if old_value != new_value:
                raise CompareError(f'{name}: the files differ in text near "{old_value.strip()[:40]}"')
            continue
        if old_value == new_value:
            continue
        changed += 1
        difference = abs(float(new_value) - float(old_value))
        if difference > largest:
            largest = difference
            where = index
    return changed, largest, place(old_parts, where)


# Name the pin and arc, or the line, before a token
def place(parts, index):
    if index == '':
        return ''
    before = ''.join(value for kind, value in parts[:index])
    pins = re.findall(r'\bpin\s*\(\s*"?([^")\s]+)', before)
    related = re.findall(r'related_pin\s*:\s*"?([^";\s]+)', before)
    if pins:
        return f'pin {pins[-1]}' + (f', related pin {related[-1]}' if related else '')
    return before.strip().splitlines()[-1][-50:] if before.strip() else ''


# Pins of a LEF abstract
def lef_pins(text):
    return re.findall(r'^\s*PIN (\S+)$', text, re.M)


def main():
    parser = argparse.ArgumentParser(description='Compare the hand-off views of two releases.')
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--old-grade', default='tuba_tlc', help='name of the old constraints and port-slack table')
    parser.add_argument('--new-grade', default='tuba_tlc', help='name of the new constraints and port-slack table')
    parser.add_argument('--added-lines', default='', help='mode whose new constraints may add lines, and only add')
    arguments = parser.parse_args()

    print(f'views of {arguments.new} against {arguments.old}')
    lef = 'tuba_tlc.lef'
    old_lef = read(os.path.join(arguments.old, lef))
    new_lef = read(os.path.join(arguments.new, lef))
    if lef_pins(old_lef) != lef_pins(new_lef):
        raise CompareError('the LEF pins differ')
    state = 'identical' if old_lef == new_lef else 'same pins, other lines differ'
    print(f'{lef:34} {state}, {len(lef_pins(new_lef))} pins')

    for name in ('tuba_tlc_SS.lib', 'tuba_tlc_FF.lib', 'sdc/tuba_tlc_func_SS.sdc', 'sdc/tuba_tlc_func_FF.sdc',
                 'sdc/tuba_tlc_shift_SS.sdc', 'sdc/tuba_tlc_shift_FF.sdc'):
        old_text = read(os.path.join(arguments.old, name.replace('sdc/tuba_tlc_', f'sdc/{arguments.old_grade}_')))
        new_text = read(os.path.join(arguments.new, name.replace('sdc/tuba_tlc_', f'sdc/{arguments.new_grade}_')))
        # Compare the commands of constraints, whose comments may change
        if name.endswith('.sdc'):
            old_text = '\n'.join(line for line in old_text.splitlines() if line.strip() and not line.startswith('#'))
            new_text = '\n'.join(line for line in new_text.splitlines() if line.strip() and not line.startswith('#'))
        if arguments.added_lines and name.startswith(f'sdc/tuba_tlc_{arguments.added_lines}_'):
            # Match lines with their numbers masked, then compare the numbers of the matched ones
            def masked(line):
                return re.sub(r'-?\d+(\.\d+)?', '#', line)
            old_lines, new_lines = old_text.splitlines(), new_text.splitlines()
            old_masks = [masked(line) for line in old_lines]
            new_masks = [masked(line) for line in new_lines]
            added = [line for line, mask in zip(new_lines, new_masks) if mask not in old_masks]
            removed = [line for line, mask in zip(old_lines, old_masks) if mask not in new_masks]
            if removed:
                raise CompareError(f'{name}: {len(removed)} lines removed, such as: {removed[0]}')
            kept = [line for line, mask in zip(new_lines, new_masks) if mask in old_masks]
            changed, largest, where = numbers_only(old_text, '\n'.join(kept), name)
            print(f'{name:34} {len(added)} lines added, none removed; {changed} numbers of the others differ, '
                  f'largest by {largest:.3f} ({where})' if changed else
                  f'{name:34} {len(added)} lines added, none removed; the others identical')
            for line in added:
                print(f'{"":34}   {line}')
            continue
        if name.endswith('.lib') and len(tokens(old_text)) != len(tokens(new_text)):
            arcs, largest, where = liberty_arcs(old_text, new_text, name)
            print(f'{name:34} same {arcs} arcs, other tables; first table values moved by {largest:.3f} at most ({where})')
            continue
        changed, largest, where = numbers_only(old_text, new_text, name)
        if not changed:
            print(f'{name:34} identical')
        else:
            print(f'{name:34} {changed} numbers differ, largest by {largest:.3f} ({where})')

    name = 'tuba_tlc_port_slack.txt'
    old_slack = port_slack(read(os.path.join(arguments.old, f'{arguments.old_grade}_port_slack.txt')), name)
    new_slack = port_slack(read(os.path.join(arguments.new, f'{arguments.new_grade}_port_slack.txt')), name)
    if old_slack.keys() != new_slack.keys():
        raise CompareError(f'{name}: the two tables list other ports')
    shifts = {port: new_slack[port] - old_slack[port] for port in old_slack}
    port = max(shifts, key=lambda key: abs(shifts[key]))
    print(f'{name:34} {len(shifts)} ports, largest change {shifts[port]:+.1f} ps at {port}, '
          f'worst {min(old_slack.values()):.1f} ps before and {min(new_slack.values()):.1f} ps after')


# Arcs of a timing model
# A new layout can give a model other table templates, so each arc is
# named by its pin, related pin, type and table, and set by the table's
# first value, at the smallest slew and load.
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{', re.M)
FIELD = re.compile(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?;')
TABLE = re.compile(r'(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)'
                   r'\(\w+\)\s*\{\s*values\("\s*(-?[\d.eE+-]+)')


def model_arcs(text, name):
    arcs = {}
    pins = list(PIN.finditer(text))
    if not pins:
        raise CompareError(f'{name}: no pins')
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[match.end():end]
        direction = re.search(r'direction\s*:\s*(\w+)', body)
        arcs[(match.group(1), 'direction')] = direction.group(1) if direction else ''
        for number, timing in enumerate(body.split('timing()')[1:]):
            fields = dict(FIELD.findall(timing))
            for kind, value in TABLE.findall(timing):
                key = (match.group(1), fields.get('related_pin', ''), fields.get('timing_type', ''), kind, number)
                arcs[key] = float(value)
    return arcs


def liberty_arcs(old_text, new_text, name):
    old_arcs = model_arcs(old_text, name)
    new_arcs = model_arcs(new_text, name)
    if old_arcs.keys() != new_arcs.keys():
        missing = sorted(set(old_arcs) ^ set(new_arcs))[:1]
        raise CompareError(f'{name}: the models have other pins or arcs, first {missing}')
    largest = 0.0
    where = ''
    for key, value in old_arcs.items():
        if key[1] == 'direction':
            if value != new_arcs[key]:
                raise CompareError(f'{name}: pin {key[0]} changed direction')
            continue
        difference = abs(new_arcs[key] - value)
        if difference > largest:
            largest = difference
            where = f'pin {key[0]}, related pin {key[1]}, {key[3]}'
    count = sum(1 for key in old_arcs if key[1] != 'direction')
    return count, largest, where


# Slack of each port group in a port-slack table
def port_slack(text, name):
    rows = {}
    for line in text.splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 3 and fields[1] in ('read', 'write'):
            try:
                rows[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                raise CompareError(f'{name}: cannot read the slack of "{line[:60]}"')
    if not rows:
        raise CompareError(f'{name}: no port rows')
    return rows


if __name__ == '__main__':
    try:
        main()
    except CompareError as error:
        print(f'FAIL  views compare: {error}')
        sys.exit(1)
