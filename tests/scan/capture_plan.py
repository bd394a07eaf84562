#!/usr/bin/env python3
# Scan capture plan

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader  # noqa: E402

SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram")


def link_inversions(netlist, chain):
    """Inversions from scan_in to the first scan input, between stages, and to scan_out."""
    links = []
    for wire in [f"scan_in[{chain.index}]"] + [flop.pins["QN"] for flop in chain.flops]:
        found = reader.scan_continuations(netlist, wire, 0, set())
        if len(found) != 1:
            raise reader.NetlistError(f"chain {chain.index}: link after {wire} leads to {len(found)} places")
        links.append(found[0][2])
    return links


def gated_flops(netlist, gate):
    """Flip-flops clocked by a gate's GCLK through the tree's buffers."""
    flops = []
    stack = [gate.pins["GCLK"]]
    seen = set()
    while stack:
        wire = netlist.resolve(stack.pop())
        if wire in seen:
            continue
        seen.add(wire)
        for instance, pin in netlist.loads.get(wire, []):
            kind = reader.cell_kind(instance.cell)
            if kind == "buffer" and pin == "A":
                stack.append(instance.pins["Y"])
            elif kind == "scan_flop" and pin == "CLK":
                flops.append(instance)
            else:
                raise reader.NetlistError(f"{gate.name}: the gated clock reaches pin {pin} of {instance.name}")
    return flops


def enable_cone(netlist, gate):
    """Sequential cells and ports that the gate's ENA depends on."""
    cells = set()
    ports = set()
    stack = [gate.pins["ENA"]]
    seen = set()
    while stack:
        wire = netlist.resolve(stack.pop())
        if wire in seen or wire is None or "'" in wire:
            continue
        seen.add(wire)
        if netlist.ports.get(wire) == "input":
            ports.add(wire)
            continue
        if wire not in netlist.driver:
            raise reader.NetlistError(f"{gate.name}: net {wire} of the enable has no driver")
        instance, _ = netlist.driver[wire]
        if instance.cell.startswith(SEQUENTIAL):
            cells.add(instance)
            continue
        for pin, inputs in instance.pins.items():
            if netlist.directions[instance.cell].get(pin) == "input":
                stack += inputs if isinstance(inputs, list) else [inputs]
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--gates", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        netlist = reader.Netlist(arguments.netlist, reader.read_directions(arguments.cells))
        print(f"plan: {netlist.path}, {len(netlist.instances)} instances")

        # Trace the chains and place every flop
        chains, _ = reader.trace(netlist)
        place = {}
        for chain in chains:
            if chain.error:
                raise reader.NetlistError(f"chain {chain.index} {chain.error}")
            links = link_inversions(netlist, chain)
            if sum(links) + len(chain.flops) != chain.inversions:
                raise reader.NetlistError(f"chain {chain.index}: links do not add up to the traced inversions")
            before = links[0]
            after = chain.inversions - links[0]
            for stage, flop in enumerate(chain.flops, 1):
                place[flop.name] = (chain.index, stage, before % 2, after % 2)
                before += 1 + links[stage]
                after -= 1 + links[stage]
        longest = max(len(chain.flops) for chain in chains)

        # Find each gate's flops and enable
        gates = []
        for name in arguments.gates:
            gate = netlist.by_name.get(name) or netlist.by_name.get("\\" + name)
            if gate is None or reader.cell_kind(gate.cell) != "clock_gate":
                raise reader.NetlistError(f"no clock gate {name}")
            flops = sorted(gated_flops(netlist, gate), key=lambda flop: place[flop.name][:2])
            cone, ports = enable_cone(netlist, gate)
            if not flops:
                raise reader.NetlistError(f"{name} clocks no scan flop")
            gates.append((gate, flops, cone, ports))
            scan_cone = sorted(cell.name for cell in cone if cell.name in place)
            other_cone = sorted(cell.name for cell in cone if cell.name not in place)
            print(f"plan: gate {name} ({gate.cell}) clocks {len(flops)} flops, enable from {len(scan_cone)} scan flops, "
                  f"{len(other_cone)} other cells and the ports {' '.join(sorted(ports))}")
            for cell in other_cone:
                print(f"plan:   enable also from {cell}")

        # Choose the loaded values
        # The gates' flops take ones and zeros in turn. Every flop that feeds
        # an enable takes a zero, as does every other flop.
        value = {name: 0 for name in place}
        for _, flops, _, _ in gates:
            for number, flop in enumerate(flops):
                value[flop.name] = 1 - number % 2
        for _, _, cone, _ in gates:
            for cell in cone:
                if cell.name in value:
                    value[cell.name] = 0

        # Write the plan
        # Stage s of a chain of length L takes the bit driven in load cycle
        # longest - s and shows at scan_out in unload cycle L - s.
        os.makedirs(arguments.out, exist_ok=True)
        streams = {chain.index: ["0"] * longest for chain in chains}
        for name, (chain, stage, before, _) in place.items():
            streams[chain][longest - stage] = str(value[name] ^ before)
        checked = [(number, flop) for number, (_, flops, _, _) in enumerate(gates) for flop in flops]
        with open(os.path.join(arguments.out, "plan.txt"), "w") as plan:
            plan.write(f"{len(chains)} {longest} {len(gates)} {len(checked)}\n")
            for chain in chains:
                plan.write(f"{chain.index} {len(chain.flops)} {''.join(streams[chain.index])}\n")
            for gate, flops, _, _ in gates:
                plan.write(f"{gate.name.lstrip(chr(92))} {len(flops)}\n")
            for index, (number, flop) in enumerate(checked):
                chain, stage, _, after = place[flop.name]
                length = len(chains[chain].flops)
                plan.write(f"{index} {number} {chain} {length - stage} {value[flop.name]} "
                           f"{value[flop.name] ^ after} {flop.name.lstrip(chr(92))}\n")

        # Write the probes
        top = "scan_capture_tb.dut."
        with open(os.path.join(arguments.out, "probes.sv"), "w") as probes:
            probes.write(f"// Generated by tests/scan/capture_plan.py from {netlist.path}\n")
            probes.write("module capture_probes;\n")
            probes.write(f"  wire [{len(gates) - 1}:0] enable;\n  wire [{len(gates) - 1}:0] gated_clock;\n")
            probes.write(f"  wire [{len(checked) - 1}:0] data;\n  wire [{len(checked) - 1}:0] state_n;\n")
            for number, (gate, _, _, _) in enumerate(gates):
                probes.write(f"  assign enable[{number}] = {top}{gate.name} .ENA;\n")
                probes.write(f"  assign gated_clock[{number}] = {top}{gate.name} .GCLK;\n")
            for index, (_, flop) in enumerate(checked):
                probes.write(f"  assign data[{index}] = {top}{flop.name} .D;\n")
                probes.write(f"  assign state_n[{index}] = {top}{flop.name} .QN;\n")
            probes.write("endmodule\n")
        print(f"plan: {len(gates)} gates, {len(checked)} flops checked, {longest} cycles to load and to unload")
    except (reader.NetlistError, OSError, KeyError) as error:
        print(f"plan: error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
