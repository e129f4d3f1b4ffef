#!/bin/bash
# March C- check at the SRAMs' BIST pins, in the simulator
set -euo pipefail

# Inputs from the Makefile: WORK, TB, PROBE, RTL, SRAMS, CELL_MODELS, SRAM_MODELS, SIM_EXE, THREADS; arguments are
# plusargs
mkdir -p "$WORK"
{
    echo "$TB"
    echo "$PROBE"
    for name in ${RTL_DEFINES:-}; do echo "+define+$name"; done
    for file in $RTL; do echo "$file"; done
    for model in $CELL_MODELS $SRAM_MODELS; do echo "-v $model"; done
} > "$WORK/files.f"

# Run the BIST run of the testbench with the probes bound at every SRAM
echo "BIST run with the March probes, log in $WORK/sim.log"
status=0
"$SIM_EXE" sim -f "$WORK/files.f" --top venc_tb -nospecify --timescale 1ns/1ps \
    --threads "$THREADS" --build-threads "$THREADS" +test=bist "$@" > "$WORK/sim.log" 2>&1 || status=$?
grep "bist probe: \|bist_done after\|BENCH FAIL" "$WORK/sim.log" | head -40 || true

# Count the SRAMs that completed, so that an SRAM left out fails too
complete=$(grep -c "^bist probe: .* March elements, complete$" "$WORK/sim.log" || true)
timed=$(grep -c "^bist probe: bist_done .* cycles after bist_start" "$WORK/sim.log" || true)
if [ $status -ne 0 ] || [ "$complete" -ne "$SRAMS" ] || [ "$timed" -ne 1 ] || \
        grep -q "^ERROR\|^Error\|BENCH FAIL" "$WORK/sim.log" || ! tail -5 "$WORK/sim.log" | grep -q "^BENCH PASS"; then
    echo "BIST CHECK FAIL (exit $status, $complete of $SRAMS SRAMs complete, $timed run length reported)"
    exit 1
fi
echo "BIST CHECK PASS ($complete SRAMs)"
