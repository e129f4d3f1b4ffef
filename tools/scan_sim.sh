#!/bin/bash
# Scan-shift simulation of a placed netlist in the simulator
set -euo pipefail

# Inputs from the Makefile: NETLIST, CHAINS, WORK, TB, CELL_MODELS, SRAM_MODELS, SIM_EXE, THREADS; arguments are plusargs
mkdir -p "$WORK"

# Take each chain's length from its header line, and count the flops and lockup latches that it lists
awk '
    $1 == "chain" {
        if ($6 != "scan_in[" $2 "]" || $8 != "scan_out[" $2 "]" || $10 != "scan_en") {
            print "unexpected chain header: " $0 > "/dev/stderr"; bad = 1; exit 1
        }
        length_of[$2] = $4; count++
    }
    $1 ~ /^[0-9]+$/ { kinds[$1 "," $5]++ }
    function list(name, key,    i) {
        printf "localparam int %s [0:%d] = '"'"'{", name, count - 1
        for (i = 0; i < count; i++) printf "%s%d", (i ? ", " : ""), (key == "" ? length_of[i] : kinds[i "," key] + 0)
        printf "};\n"
    }
    END {
        if (bad) exit 1
        if (count == 0) { print "no chain in the file" > "/dev/stderr"; exit 1 }
        printf "localparam int CHAINS = %d;\n", count
        list("CHAIN_LENGTH", "")
        list("CHAIN_FLOPS", "flop")
        list("CHAIN_LOCKUPS", "lockup")
    }' "$CHAINS" > "$WORK/scan_chains.svh"

# Compile and run with the kit's cell and SRAM models, timing left out
{
    echo "+incdir+$WORK"
    echo "$TB"
    echo "$NETLIST"
    for model in $CELL_MODELS $SRAM_MODELS; do echo "-v $model"; done
} > "$WORK/files.f"
echo "Scan shift of $NETLIST with the chains of $CHAINS, log in $WORK/sim.log"
status=0
"$SIM_EXE" sim -f "$WORK/files.f" --top scan_tb -nospecify --timescale 1ns/1ps \
    --threads "$THREADS" --build-threads "$THREADS" "$@" > "$WORK/sim.log" 2>&1 || status=$?
grep "^scan:" "$WORK/sim.log" || true
if [ $status -ne 0 ] || ! tail -5 "$WORK/sim.log" | grep -q "^SCAN PASS"; then
    grep -v "^scan:" "$WORK/sim.log" | tail -5
    echo "SCAN FAIL (exit $status)"
    exit 1
fi
echo "SCAN PASS"
