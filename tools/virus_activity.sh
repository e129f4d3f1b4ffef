#!/bin/bash
# Power-virus activity inside the channel, in the simulator
set -euo pipefail

# Inputs from the Makefile: WORK, TB, PROBE, RTL, PROBES, CELL_MODELS, SRAM_MODELS, SIM_EXE, THREADS; arguments are plusargs
mkdir -p "$WORK"
{
    echo "$TB"
    echo "$PROBE"
    for name in ${RTL_DEFINES:-}; do echo "+define+$name"; done
    for file in $RTL; do echo "$file"; done
    for model in $CELL_MODELS $SRAM_MODELS; do echo "-v $model"; done
} > "$WORK/files.f"

# Run the power-virus run of the testbench with the probe bound into the channel
echo "Power-virus run with the activity probe, log in $WORK/sim.log"
status=0
"$SIM_EXE" sim -f "$WORK/files.f" --top venc_tb -nospecify --timescale 1ns/1ps \
    --threads "$THREADS" --build-threads "$THREADS" +test=virus "$@" > "$WORK/sim.log" 2>&1 || status=$?
grep "^virus probe:\|FIGURE virus\|FAIL" "$WORK/sim.log" || true

# Count the probes that reported, so that a probe left out fails too
reported=$(grep -c "^virus probe: .* high in " "$WORK/sim.log" || true)
if [ $status -ne 0 ] || [ "$reported" -ne "$PROBES" ] || grep -q "ERROR\|Error" "$WORK/sim.log" || \
        ! tail -5 "$WORK/sim.log" | grep -q "^BENCH PASS"; then
    echo "VIRUS ACTIVITY FAIL (exit $status, $reported of $PROBES probes reported)"
    exit 1
fi
echo "VIRUS ACTIVITY PASS ($reported probes)"
