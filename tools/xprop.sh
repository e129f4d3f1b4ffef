#!/bin/bash
# Four-state reset simulation of a netlist in the simulator
set -euo pipefail

# Inputs from the Makefile: NETLIST, WORK, TB, CELL_MODELS, SRAM_MODELS, SIM_EXE, THREADS; arguments are plusargs
mkdir -p "$WORK"

# List every clock-gate cell of the netlist, so the bench can hold each one closed at the start
awk '$1 ~ /^sg13g2_s?lgcp_/ { print $2 }' "$NETLIST" > "$WORK/gate_cells.txt"
count=$(wc -l < "$WORK/gate_cells.txt")
if [ "$count" -eq 0 ]; then
    echo "XPROP FAIL: no clock-gate cell in $NETLIST"
    exit 1
fi
{
    echo "localparam int GATE_CELLS = $count;"
    echo "task automatic close_gates();"
    while read -r cell; do echo "    force dut.$cell .GATE = 1'b0;"; done < "$WORK/gate_cells.txt"
    echo "endtask"
    echo "task automatic release_gates();"
    while read -r cell; do echo "    release dut.$cell .GATE;"; done < "$WORK/gate_cells.txt"
    echo "endtask"
} > "$WORK/xprop_gates.svh"

# Compile and run the bench with the kit's cell and SRAM models, timing left out
{
    echo "+incdir+$WORK"
    echo "$TB"
    echo "$NETLIST"
    for model in $CELL_MODELS $SRAM_MODELS; do echo "-v $model"; done
} > "$WORK/files.f"
echo "Four-state simulation of $NETLIST with $count clock gates closed at the start, log in $WORK/sim.log"
status=0
"$SIM_EXE" sim -f "$WORK/files.f" --top xprop_tb -nospecify --timescale 1ns/1ps \
    --threads "$THREADS" --build-threads "$THREADS" "$@" > "$WORK/sim.log" 2>&1 || status=$?
grep "^xprop:\|^\[" "$WORK/sim.log" || true
if [ $status -ne 0 ] || ! tail -5 "$WORK/sim.log" | grep -q "^XPROP PASS"; then
    grep -v "^xprop:\|^\[" "$WORK/sim.log" | tail -5
    echo "XPROP FAIL (exit $status)"
    exit 1
fi
echo "XPROP PASS"
