#!/usr/bin/env python3
# Netlist reader, scan chain trace and test edits

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{};,.:=\#])
""", re.VERBOSE | re.DOTALL)

CHAINS = 8


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        if match.lastgroup != "space":
            found.append((match.group(), match.start(), match.end()))
        position = match.end()
    return found


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """One flat module: ports, instances and assigns."""

    def __init__(self, path, directions):
        self.path = path
        self.text = open(path).read()
        self.directions = directions
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.module = None
        self.end_offset = None
        self.parse()
        self.index()

    # Read the module
    def parse(self):
        items = tokens(self.text)
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(items):
                raise NetlistError("unexpected end of file")
            word = items[position][0]
            if expected is not None and word != expected:
                line = self.text.count("\n", 0, items[position][1]) + 1
                raise NetlistError(f"line {line}: expected {expected!r}, found {word!r}")
            position += 1
            return word

        def peek():
            return items[position][0] if position < len(items) else None

        def net():
            word = peek()
            if word == ")":
                return None
            if word == "{":
                take("{")
                bits = [net()]
                while peek() == ",":
                    take(",")
                    bits.append(net())
                take("}")
                return bits
            word = take()
            if peek() == "[":
                take("[")
                bit = take()
                take("]")
                word = f"{word}[{bit}]"
            return word.rstrip()

        def skip_to(mark):
            while take() != mark:
                pass

        modules = 0
        while position < len(items):
            word = take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("more than one module: a flat netlist is expected")
                self.module = take()
                skip_to(";")
            elif word in ("input", "output", "inout"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    if width is None:
                        self.ports[name] = word
                    else:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = word
            elif word in ("wire", "supply0", "supply1", "tri"):
                skip_to(";")
            elif word == "assign":
                left = net()
                take("=")
                right = net()
                take(";")
                self.aliases[left] = right
            elif word == "endmodule":
                self.end_offset = items[position - 1][1]
            else:
                cell = word
                start = items[position - 1][1]
                if peek() == "#":
                    take("#")
                    take("(")
                    depth = 1
                    while depth:
                        mark = take()
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                name = take().rstrip()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = net()
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                self.instances.append(Instance(cell, name, pins, start, items[position - 1][2]))
        if self.module is None or self.end_offset is None:
            raise NetlistError("no complete module in the netlist")

    # Index drivers and loads
    def index(self):
        self.by_name = {}
        self.driver = {}
        self.loads = {}
        for instance in self.instances:
            self.by_name[instance.name] = instance
            if instance.pins and instance.cell not in self.directions:
                raise NetlistError(f"cell {instance.cell} of {instance.name} is in no library")
            for pin, wires in instance.pins.items():
                direction = self.directions[instance.cell].get(pin)
                if direction is None:
                    raise NetlistError(f"cell {instance.cell} has no pin {pin}")
                if not isinstance(wires, list):
                    wires = [wires]
                for bit, wire in enumerate(reversed(wires)):
                    if wire is None or "'" in wire:
                        continue
                    wire = self.resolve(wire)
                    name = pin if len(wires) == 1 else f"{pin}[{bit}]"
                    if direction == "output":
                        self.driver[wire] = (instance, name)
                    else:
                        self.loads.setdefault(wire, []).append((instance, name))

    def resolve(self, wire):
        seen = set()
        while wire in self.aliases and wire not in seen:
            seen.add(wire)
            wire = self.aliases[wire]
        return wire

    def output_ports_on(self, wire):
        return [port for port, direction in self.ports.items()
                if direction == "output" and self.resolve(port) == wire]

    def output_pin(self, instance):
        outputs = [pin for pin, direction in self.directions[instance.cell].items() if direction == "output"]
        if len(outputs) != 1:
            raise NetlistError(f"{instance.name} ({instance.cell}) has {len(outputs)} outputs")
        return outputs[0]

    # Follow a pin back through buffers, inverters and clock gates
    def source_of(self, wire):
        inversions = 0
        for _ in range(64):
            wire = self.resolve(wire)
            if self.ports.get(wire) == "input":
                return wire, inversions
            if wire not in self.driver:
                return None, inversions
            instance, pin = self.driver[wire]
            kind = cell_kind(instance.cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                wire = instance.pins["A"]
            elif kind == "clock_gate":
                wire = instance.pins["CLK"]
            else:
                return (instance, pin), inversions
        return None, inversions


def cell_kind(cell):
    if re.match(r"^(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith("SDFH"):
        return "scan_flop"
    if cell.startswith("AND2"):
        return "and"
    return "other"


def read_directions(path):
    """Pin directions of every cell, from the Liberty stubs."""
    directions = {}
    text = open(path).read()
    for match in re.finditer(r"module\s+(\S+?)\s*\((.*?)endmodule", text, re.DOTALL):
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;",
                                       match.group(2)):
            pins[declaration.group(5)] = declaration.group(1)
        directions[match.group(1)] = pins
    if not directions:
        raise NetlistError(f"no cells in {path}")
    return directions


# Scan chains
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions_before = []
        self.inversions = 0
        self.error = None
        self.clocks = set()


def scan_continuations(netlist, wire, inversions, visited):
    """Scan inputs and scan outputs reached from a net through buffers and the output gate."""
    found = []
    wire = netlist.resolve(wire)
    if wire in visited:
        return found
    visited.add(wire)
    for port in netlist.output_ports_on(wire):
        match = re.match(r"scan_out\[(\d+)\]$", port)
        if match:
            found.append(("port", int(match.group(1)), inversions))
    for instance, pin in netlist.loads.get(wire, []):
        kind = cell_kind(instance.cell)
        if kind == "scan_flop" and pin == "SI":
            found.append(("flop", instance, inversions))
        elif kind in ("buffer", "inverter") and pin == "A":
            found += scan_continuations(netlist, instance.pins["Y"], inversions + (kind == "inverter"), visited)
        elif kind == "and" and pin in ("A", "B"):
            other = instance.pins["B" if pin == "A" else "A"]
            source, _ = netlist.source_of(other)
            if source == "test_mode":
                found += scan_continuations(netlist, instance.pins["Y"], inversions, visited)
    return found


def trace(netlist):
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        chain = Chain(index)
        chains.append(chain)
        port = f"scan_in[{index}]"
        if port not in netlist.ports:
            chain.error = f"no port {port}"
            continue
        wire = port
        inversions = 0
        while True:
            found = scan_continuations(netlist, wire, 0, set())
            where = chain.flops[-1].name if chain.flops else port
            if not found:
                chain.error = f"broken after stage {len(chain.flops)} ({where}): reaches no scan input or scan output"
                break
            if len(found) > 1:
                chain.error = f"forks after stage {len(chain.flops)} ({where}) into {len(found)} scan inputs or outputs"
                break
            kind, target, extra = found[0]
            inversions += extra
            if kind == "port":
                if target != index:
                    chain.error = f"ends on scan_out[{target}]"
                break
            if target.name in on_chain:
                chain.error = f"reaches {target.name} a second time"
                break
            on_chain.add(target.name)
            chain.flops.append(target)
            chain.inversions_before.append(inversions)
            inversions += 1
            source, _ = netlist.source_of(target.pins["CLK"])
            chain.clocks.add(source if isinstance(source, str) else "unknown")
            wire = target.pins["QN"]
        chain.inversions = inversions
    return chains, on_chain


def first_stages(netlist, domain):
    """Flops whose data comes straight from a flop of another clock."""
    found = set()
    for name, clock in domain.items():
        source, _ = netlist.source_of(netlist.by_name[name].pins["D"])
        if isinstance(source, tuple) and source[0].name in domain and domain[source[0].name] != clock:
            found.add(name)
    return found


def run_trace(arguments):
    directions = read_directions(arguments.cells)
    netlist = Netlist(arguments.netlist, directions)
    print(f"trace: {netlist.path}, {len(netlist.instances)} instances")
    chains, on_chain = trace(netlist)

    # Sort flops by clock
    scan_flops = [instance for instance in netlist.instances if cell_kind(instance.cell) == "scan_flop"]
    domain = {}
    for flop in scan_flops:
        source, _ = netlist.source_of(flop.pins["CLK"])
        domain[flop.name] = source if isinstance(source, str) else "unknown"
    stages = first_stages(netlist, domain)
    other_flops = [instance for instance in netlist.instances
                   if instance.cell.startswith(("DFF", "SDF", "DHL", "DLL")) and cell_kind(instance.cell) != "scan_flop"]

    # Report each chain
    failed = 0
    with open(arguments.out, "w") as table:
        for chain in chains:
            clock = "/".join(sorted(chain.clocks)) or "none"
            if chain.error is None and len(chain.clocks) != 1:
                chain.error = f"mixes clocks {clock}"
            passed = sorted(stages & {flop.name for flop in chain.flops})
            if chain.error:
                failed += 1
                print(f"trace: chain {chain.index} FAIL {chain.error}")
                table.write(f"{chain.index} 0 0 {clock}\n")
                continue
            parity = "odd" if chain.inversions % 2 else "even"
            last = chain.flops[-1].name if chain.flops else "-"
            print(f"trace: chain {chain.index} clock {clock} length {len(chain.flops)} "
                  f"inversions {chain.inversions} ({parity}) synchronizer first stages {len(passed)}")
            for name in passed:
                print(f"trace:   passes {name}{' as its last flop' if name == last else ''}")
            table.write(f"{chain.index} {len(chain.flops)} {chain.inversions} {clock}\n")

    # Shift order of each chain
    # Stage 1 is the flop next to scan_in; the inversions count from scan_in
    # to the flop's SI pin, and the last line of a chain to scan_out.
    if arguments.order:
        with open(arguments.order, "w") as order:
            order.write(f"# scan chains of {netlist.path}, traced by tests/scan/netlist.py\n")
            order.write("# chain stage flop inversions_from_scan_in\n")
            for chain in chains:
                if chain.error:
                    order.write(f"{chain.index} broken {chain.error}\n")
                    continue
                for stage, (flop, before) in enumerate(zip(chain.flops, chain.inversions_before), 1):
                    order.write(f"{chain.index} {stage} {flop.name.lstrip(chr(92))} {before}\n")
                order.write(f"{chain.index} scan_out[{chain.index}] - {chain.inversions}\n")

    # Report the flops off every chain
    left = [flop.name for flop in scan_flops if flop.name not in on_chain]
    print(f"trace: scan flops {len(scan_flops)}, on chains {len(on_chain)}, off chains {len(left)}")
    for name in left[:10]:
        print(f"trace:   off chain {name}")
    print(f"trace: flops outside the chains {len(other_flops)}: "
          + ", ".join(sorted({flop.name.lstrip('\\').split('.')[0] for flop in other_flops})))
    if left:
        failed += 1
    return 1 if failed else 0


# Test edits
def locate(netlist, chains, words):
    if words[0] == "chain":
        chain = chains[int(words[1])]
        stage = int(words[3])
        if words[2] != "stage" or not 1 <= stage <= len(chain.flops):
            raise NetlistError(f"no stage {stage} on chain {chain.index}")
        return chain.flops[stage - 1], words[4:]
    if words[0] == "port":
        source, _ = netlist.source_of(words[1])
        if not isinstance(source, tuple):
            raise NetlistError(f"no cell drives port {words[1]}")
        return source[0], words[2:]
    raise NetlistError(f"cannot locate {' '.join(words)}")


def run_prepare(arguments):
    directions = read_directions(arguments.cells)
    netlist = Netlist(arguments.netlist, directions)
    text = netlist.text
    edits = []
    added = []
    if arguments.edit:
        chains, _ = trace(netlist)
        for number, line in enumerate(open(arguments.edit), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            action, rest = words[0], words[1:]
            instance, words = locate(netlist, chains, rest)
            if action in ("tie", "open"):
                pin = words[1]
                if words[0] != "pin" or pin not in instance.pins:
                    raise NetlistError(f"{arguments.edit}:{number}: {instance.name} has no pin {pin}")
                value = f"1'b{words[3]}" if action == "tie" else ""
                statement = text[instance.start:instance.end]
                statement, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({value})", statement)
                if count != 1:
                    raise NetlistError(f"{arguments.edit}:{number}: cannot edit pin {pin} of {instance.name}")
                edits.append((instance.start, instance.end, statement))
                print(f"edit: {action} pin {pin} of {instance.name}")
            elif action == "hold":
                if "QN" not in instance.pins or "D" not in instance.pins:
                    raise NetlistError(f"{arguments.edit}:{number}: {instance.name} is no QN flop")
                wire = f"held_{len(added)}"
                statement = re.sub(r"\.D\s*\([^()]*\)", f".D({wire})", text[instance.start:instance.end])
                edits.append((instance.start, instance.end, statement))
                added.append(f" wire {wire};\n INVx1_ASAP7_75t_L held_inverter_{len(added)} "
                             f"(.A({instance.pins['QN']} ), .Y({wire}));\n")
                print(f"edit: hold {instance.name} at its own value")
            else:
                raise NetlistError(f"{arguments.edit}:{number}: unknown edit {action}")
        if not edits:
            raise NetlistError(f"{arguments.edit} holds no edit")
    edits.append((netlist.end_offset, netlist.end_offset, "".join(added)))
    for start, end, statement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + statement + text[end:]
    with open(arguments.out, "w") as copy:
        copy.write(text)
    print(f"prepare: wrote {arguments.out}")
    return 0


# Models for cells that the model files leave out
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def run_extras(arguments):
    directions = read_directions(arguments.cells)
    netlist = Netlist(arguments.netlist, directions)
    modelled = set()
    for path in arguments.models:
        modelled |= set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", open(path).read(), re.MULTILINE))
    missing = {}
    for instance in netlist.instances:
        if instance.cell not in modelled:
            missing.setdefault(instance.cell, 0)
            missing[instance.cell] = max(missing[instance.cell], len(instance.pins))
    unknown = []
    with open(arguments.out, "w") as extras:
        for cell, pins in sorted(missing.items()):
            if pins == 0:
                extras.write(f"module {cell};\nendmodule\n")
            elif cell_kind(cell) == "clock_gate" and arguments.clock_gates:
                extras.write(CLOCK_GATE.format(name=cell))
            else:
                unknown.append(cell)
    print(f"models: {len(missing) - len(unknown)} cells added to {arguments.out}: {' '.join(sorted(missing)) or 'none'}")
    if unknown:
        print(f"models: no model for {' '.join(unknown)}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--order", help="file for each chain's flops in shift order")
    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True)
    command.add_argument("--edit")
    command.add_argument("--out", required=True)
    command = commands.add_parser("extras")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--clock-gates", action="store_true")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"trace": run_trace, "prepare": run_prepare, "extras": run_extras}[arguments.command](arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"{arguments.command}: error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
