#!/usr/bin/env python3
# Test enables of the clock gates
import argparse
import sys

from netlist import Netlist, NetlistError, read_directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--port", required=True, help="the port that every gate's SE must follow")
    arguments = parser.parse_args()

    # Trace each gate's SE back through buffers and inverters
    try:
        netlist = Netlist(arguments.netlist, read_directions(arguments.cells))
    except NetlistError as error:
        print(f"gate enables: FAIL, {error}")
        return 1
    gates = [instance for instance in netlist.instances if instance.cell.startswith("ICG")]
    sources = {}
    for gate in gates:
        if "SE" not in gate.pins:
            print(f"gate enables: FAIL, {gate.name} has no SE connection")
            return 1
        source, inversions = netlist.source_of(gate.pins["SE"])
        if isinstance(source, tuple):
            source = f"{source[0].name}/{source[1]}"
        key = f"{source}{' inverted' if inversions % 2 else ''}"
        sources.setdefault(key, []).append(gate.name)
    for key, names in sorted(sources.items()):
        print(f"gate enables: {len(names)} gates follow {key}")

    # Every gate must follow the port, none inverted
    wrong = [name for key, names in sources.items() if key != arguments.port for name in names]
    if not gates or wrong:
        for name in wrong[:8]:
            print(f"gate enables: {name} does not follow {arguments.port}")
        print(f"gate enables: FAIL, {len(wrong)} of {len(gates)} gates do not follow {arguments.port}")
        return 1
    print(f"gate enables: PASS, all {len(gates)} gates follow {arguments.port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
