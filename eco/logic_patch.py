#!/usr/bin/env python3
# Functional patch of a routed netlist

import argparse
import gzip
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
RANDOM_SEED = 2027
SCAN_PINS = {'SI', 'SE'}
INFORMATIVE_ONES = 4


class PatchError(Exception):
    pass


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            body = cell_body(text, match.end())
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r'\b(ff|ff_bank|latch|statetable)\s*\(|clock_gating_integrated_cell', body))
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                pin_body = cell_body(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    cell.inputs.append(pin.group(2))
                elif direction.group(1) == 'output':
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
            cells[cell.name] = cell
    return cells


def cell_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find('{', index)
        close = text.find('}', index)
        if close < 0:
            raise PatchError('unbalanced braces in a Liberty file')
        if 0 <= brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index - 1]


# Compile a Liberty function over the input words
def compile_function(function, inputs):
    expression = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ').strip()
    names = set(re.findall(r'[A-Za-z_]\w*', expression))
    unknown = names - set(inputs)
    if unknown:
        raise PatchError(f'function "{function}" names {sorted(unknown)}')
    if expression.strip() in ('0', '1'):
        constant = expression.strip()
        return lambda values, ones: ones.copy() if constant == '1' else np.zeros_like(ones)
    code = compile(expression, '<liberty>', 'eval')
    return lambda values, ones: eval(code, {}, values)


# Netlists

class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        text = open(path).read()
        body = text[text.index(';') + 1:]
        for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);', body, re.M):
            names = [name.strip() for name in match.group(5).split(',')]
            bits = [None]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
            for name in names:
                for bit in bits:
                    net = clean_name(name) if bit is None else f'{clean_name(name)}[{bit}]'
                    (self.inputs if match.group(1) == 'input' else self.outputs).append(net)
        statement = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.M | re.S)
        for match in statement.finditer(body):
            master = match.group(1)
            if master in ('input', 'output', 'wire', 'module', 'assign'):
                continue
            name = clean_name(match.group(2))
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)', match.group(3), re.S):
                value = pin.group(2).strip()
                if value.startswith('{'):
                    nets = [clean_name(net) for net in value[1:-1].split(',')]
                    for position, net in enumerate(nets):
                        pins[f'{pin.group(1)}#{position}'] = net
                elif value:
                    pins[pin.group(1)] = clean_name(value)
            self.instances[name] = (master, pins)


def clean_name(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def base_pin(pin):
    return pin.split('#')[0]


# Simulation on random state

class Model:
    def __init__(self, netlist, cells, state_values):
        self.netlist = netlist
        self.driver = {}
        self.sinks = defaultdict(list)
        self.values = {}
        self.ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        gates = []
        for name, (master, pins) in netlist.instances.items():
            if not pins:
                continue
            cell = cells.get(master)
            if cell is None:
                raise PatchError(f'{netlist.path}: no Liberty cell {master} for {name}')
            for pin, net in pins.items():
                if base_pin(pin) in cell.outputs:
                    if net in self.driver:
                        raise PatchError(f'{netlist.path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
            if cell.sequential or any(function is None for function in cell.outputs.values()):
                for pin, net in pins.items():
                    if base_pin(pin) in cell.outputs:
                        self.values[net] = state_values(('state', name, pin))
            else:
                gates.append((name, cell, pins))
        for net in netlist.inputs:
            self.values[net] = state_values(('port', net))
        self.evaluate(gates)

    def evaluate(self, gates):
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for gate in gates:
            name, cell, pins = gate
            missing = {net for pin, net in pins.items() if base_pin(pin) in cell.inputs and net not in self.values}
            for net in missing:
                if net not in self.driver:
                    raise PatchError(f'{self.netlist.path}: net {net} at {name} has no driver')
                waiting[net].append(name)
            pending[name] = [gate, len(missing)]
            if not missing:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            (_, cell, pins) = pending[name][0]
            inputs = {pin: self.values[net] for pin, net in pins.items() if pin in cell.inputs}
            for pin in cell.inputs:
                if pin not in inputs:
                    raise PatchError(f'{self.netlist.path}: {name} input {pin} is unconnected')
            for pin, function in cell.outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                self.values[net] = compiled(cell, pin)(inputs, self.ones)
                for user in waiting.pop(net, []):
                    pending[user][1] -= 1
                    if pending[user][1] == 0:
                        ready.append(user)
            done += 1
        if done != len(gates):
            raise PatchError(f'{self.netlist.path}: {len(gates) - done} gates lie on a loop or an undriven net')


_compiled = {}


def compiled(cell, pin):
    key = (cell.name, pin)
    if key not in _compiled:
        _compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
    return _compiled[key]


# Draw state words with a bias per word
# Uniform words rarely reach a wide compare or an all-zero field, so most
# words take the AND or the OR of several draws, which sets a bit with a
# probability from 1/64 to 63/64.
BIASES = [(0, 'and'), (2, 'and'), (2, 'or'), (4, 'and'), (4, 'or'), (6, 'and'), (6, 'or')]


def random_state():
    generator = np.random.default_rng(RANDOM_SEED)
    table = {}

    def draw():
        return generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)

    def value(key):
        if key not in table:
            words = draw()
            for index, (count, kind) in enumerate(BIASES):
                if not count:
                    continue
                mixed = draw()
                for _ in range(count - 1):
                    mixed = (mixed & draw()) if kind == 'and' else (mixed | draw())
                words[index::len(BIASES)] = mixed[index::len(BIASES)]
            table[key] = words
        return table[key]
    return value


# Compare the next state of both netlists
def changed_sinks(old, new, cells):
    changed = []
    compared = 0
    for name, (master, pins) in new.netlist.instances.items():
        cell = cells[master]
        if not (cell.sequential or any(function is None for function in cell.outputs.values())):
            continue
        if name not in old.netlist.instances:
            raise PatchError(f'register or macro {name} of the new netlist is not in the layout')
        old_pins = old.netlist.instances[name][1]
        for pin, net in pins.items():
            if base_pin(pin) in cell.outputs or base_pin(pin) in SCAN_PINS or base_pin(pin).startswith('CLK'):
                continue
            if pin not in old_pins:
                raise PatchError(f'{name}/{pin} is not connected in the layout')
            compared += 1
            if not np.array_equal(new.values[net], old.values[old_pins[pin]]):
                changed.append((name, pin, net, old_pins[pin]))
    for port in new.netlist.outputs:
        if port.startswith('scan_out'):
            continue
        compared += 1
        if not np.array_equal(new.values[port], old.values[port]):
            raise PatchError(f'output {port} changes, which this patch does not handle')
    return changed, compared


def ones_count(words):
    return int(sum(bin(int(word)).count('1') for word in words))


def informative(words):
    count = ones_count(words)
    return INFORMATIVE_ONES <= count <= WORDS * 64 - INFORMATIVE_ONES


# Build the patch
class Patch:
    def __init__(self, old, new, cells):
        self.old = old
        self.new = new
        self.cells = cells
        self.by_value = {}
        for net, words in old.values.items():
            if informative(words):
                self.by_value.setdefault(words.tobytes(), net)
        self.mapped = {}
        self.cells_added = []
        self.nets_added = []
        self.reused = []

    def state_net(self, net):
        if net in self.new.netlist.inputs:
            return net
        name, pin = self.new.driver[net]
        old_pins = self.old.netlist.instances[name][1]
        if pin not in old_pins:
            raise PatchError(f'{name}/{pin} has no net in the layout')
        return old_pins[pin]

    def net_for(self, net):
        if net in self.mapped:
            return self.mapped[net]
        words = self.new.values[net]
        driver = self.new.driver.get(net)
        if net in self.new.netlist.inputs or (driver and self.new_is_state(driver[0])):
            result = self.state_net(net)
        elif informative(words) and words.tobytes() in self.by_value:
            result = self.by_value[words.tobytes()]
            self.reused.append((net, result))
        else:
            if driver is None:
                raise PatchError(f'new net {net} has no driver')
            result = self.copy_gate(driver[0], net)
        self.mapped[net] = result
        return result

    def new_is_state(self, name):
        cell = self.cells[self.new.netlist.instances[name][0]]
        return cell.sequential or any(function is None for function in cell.outputs.values())

    def copy_gate(self, name, net):
        master, pins = self.new.netlist.instances[name]
        cell = self.cells[master]
        connections = {}
        for pin in cell.inputs:
            connections[pin] = self.net_for(pins[pin])
        index = len(self.cells_added) + 1
        unit = name.rsplit('.', 1)[0] + '.' if '.' in name else ''
        copy = f'{unit}eco1_cell_{index}'
        for pin in cell.outputs:
            if pin in pins:
                created = f'{unit}eco1_net_{index}_{pin}'
                self.nets_added.append(created)
                connections[pin] = created
                self.mapped[pins[pin]] = created
        self.cells_added.append((copy, master, connections, name))
        return self.mapped[net]


# Gates of the layout that the patch leaves without a load
def dead_gates(old, cells, cut_sinks, reused_nets):
    loads = {net: len(users) for net, users in old.sinks.items()}
    ports = set(old.netlist.outputs)
    for name, pin, net in cut_sinks:
        loads[net] -= 1
    for net in reused_nets:
        loads[net] = loads.get(net, 0) + 1
    dead = []
    queue = [net for name, pin, net in cut_sinks]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in ports or net not in old.driver:
            continue
        name, pin = old.driver[net]
        master, pins = old.netlist.instances[name]
        cell = cells[master]
        if cell.sequential or name in dead:
            continue
        if any(loads.get(other, 0) > 0 or other in ports
               for other_pin, other in pins.items() if base_pin(other_pin) in cell.outputs):
            continue
        dead.append(name)
        for other_pin, other in pins.items():
            if base_pin(other_pin) in cell.inputs:
                loads[other] -= 1
                queue.append(other)
    return dead


def tcl_name(name):
    return '{' + name + '}'


def write_tcl(path, patch, changed, dead):
    lines = ['# Functional patch, written by eco/logic_patch.py', '', 'set block [ord::get_db_block]',
             'set db [ord::get_db]', '', '# Create the nets']
    for net in patch.nets_added:
        lines.append(f'odb::dbNet_create $block {tcl_name(net)}')
    lines += ['', '# Create and connect the gates']
    for copy, master, connections, source in patch.cells_added:
        lines.append(f'set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(copy)}]')
        for pin, net in sorted(connections.items()):
            lines.append(f'[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]')
    lines += ['', '# Move the changed register inputs to the new logic']
    for name, pin, net, old_net in changed:
        lines.append(f'set iterm [[$block findInst {tcl_name(name)}] findITerm {pin}]')
        lines.append('$iterm disconnect')
        lines.append(f'$iterm connect [$block findNet {tcl_name(patch.mapped[net])}]')
    lines += ['', '# Remove the gates left without a load']
    for name in dead:
        lines.append(f'odb::dbInst_destroy [$block findInst {tcl_name(name)}]')
    lines.append('')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description='Derive a functional patch of a routed netlist from a new synthesis.')
    parser.add_argument('--layout', required=True, help='netlist written from the routed database')
    parser.add_argument('--synthesis', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True, help='edit script for the router')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    print('patch: reading Liberty')
    cells = liberty_cells(arguments.liberty)
    print(f'patch: {len(cells)} cells')
    print('patch: reading the netlists')
    old_netlist = Netlist(arguments.layout)
    new_netlist = Netlist(arguments.synthesis)
    print(f'patch: layout {len(old_netlist.instances)} instances, synthesis {len(new_netlist.instances)}')
    state = random_state()
    print(f'patch: simulating both on {WORDS * 64} random states')
    old = Model(old_netlist, cells, state)
    new = Model(new_netlist, cells, state)
    changed, compared = changed_sinks(old, new, cells)
    print(f'patch: {compared} register, macro and port inputs compared, {len(changed)} changed')
    if not changed:
        raise PatchError('no register input changes, so there is nothing to patch')
    for name, pin, net, old_net in changed:
        print(f'patch: changed {name}/{pin}')

    patch = Patch(old, new, cells)
    for name, pin, net, old_net in changed:
        patch.net_for(net)
    cut = [(name, pin, old_net) for name, pin, net, old_net in changed]
    reused = [patch.mapped[net] for name, pin, net, old_net in changed]
    reused += [net for copy, master, connections, source in patch.cells_added
               for pin, net in connections.items() if pin in cells[master].inputs]
    dead = dead_gates(old, cells, cut, reused)
    write_tcl(arguments.tcl, patch, changed, dead)

    with open(arguments.report, 'w') as report:
        report.write(f'changed register inputs {len(changed)}\n')
        for name, pin, net, old_net in changed:
            report.write(f'  {name}/{pin}: {old_net} -> {patch.mapped[net]}\n')
        report.write(f'cells added {len(patch.cells_added)}\n')
        for copy, master, connections, source in patch.cells_added:
            report.write(f'  {copy} {master} from {source}\n')
        report.write(f'cells removed {len(dead)}\n')
        for name in dead:
            report.write(f'  {name} {old_netlist.instances[name][0]}\n')
        report.write(f'layout nets reused {len(patch.reused)}\n')
    print(f'patch: {len(patch.cells_added)} cells added, {len(dead)} removed, '
          f'{len(patch.reused)} layout nets reused, in {arguments.tcl}')


if __name__ == '__main__':
    try:
        main()
    except PatchError as error:
        print(f'patch: FAIL, {error}')
        sys.exit(1)
