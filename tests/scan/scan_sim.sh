#!/bin/bash
# Scan shift simulation of one netlist

netlist=$1
out=$2
edit=$3
tool="python3 tests/scan/netlist.py"
mkdir -p "$out"

# Apply the test edit
if [ -n "$edit" ]; then
    $tool prepare --netlist "$netlist" --cells "$CELL_STUBS" --edit "$edit" --out "$out/edited.v" || exit 1
    netlist=$out/edited.v
fi

# Add models for the clock gates and the physical cells
$tool extras --netlist "$netlist" --cells "$CELL_STUBS" --models "$CELL_MODELS" "$FAKERAM_MODEL" --clock-gates \
    --out "$out/extra_models.v" || exit 1
printf '%s\n' "$CELL_MODELS" "$out/extra_models.v" "$FAKERAM_MODEL" "$netlist" tests/scan/scan_shift_tb.sv > "$out/files.f"

# Trace the chains
# A broken trace still lets the other chains shift, so its status is kept
# for the end.
$tool trace --netlist "$netlist" --cells "$CELL_STUBS" --out "$out/chains.txt" --order "$out/chain_order.txt"
trace=$?

# Shift
echo "scan: simulating, log in $out/sim.log"
timeout "$TIME_LIMIT" $SIMULATE > "$out/sim.log" 2>&1
simulation=$?
grep '^scan' "$out/sim.log" | grep -v 'cycles shifted$'
if [ $simulation -eq 124 ]; then
    echo "scan: the simulation ran out of time ($TIME_LIMIT s)"
elif ! grep -q '^scan shift: ' "$out/sim.log"; then
    tail -20 "$out/sim.log"
fi

if [ $trace -ne 0 ] || [ $simulation -ne 0 ]; then
    echo "scan-sim: FAIL (trace exit $trace, simulation exit $simulation) on $netlist"
    exit 1
fi
echo "scan-sim: PASS, every chain of $netlist shifts"
