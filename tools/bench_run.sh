#!/bin/bash
# One run of the testbench in the simulator
set -uo pipefail

# Inputs from the Makefile: WORK, TB, RTL, CELL_MODELS, SRAM_MODELS, SIM_EXE, THREADS and the optional DEFINES (macro
# names or NAME=VALUE); arguments are plusargs. Passes when the bench's last line is BENCH PASS and nothing failed.
mkdir -p "$WORK"
{
    for define in ${DEFINES:-}; do echo "+define+$define"; done
    echo "$TB"
    for name in ${RTL_DEFINES:-}; do echo "+define+$name"; done
    for file in $RTL; do echo "$file"; done
    for model in $CELL_MODELS $SRAM_MODELS; do echo "-v $model"; done
} > "$WORK/files.f"

log="$WORK/sim.log"
status=0
"$SIM_EXE" sim -f "$WORK/files.f" --top venc_tb -nospecify --timescale 1ns/1ps \
    --threads "$THREADS" --build-threads "$THREADS" "$@" > "$log" 2>&1 || status=$?
last=$(grep -v "^\s*$" "$log" | tail -1)
if [ $status -ne 0 ] || grep -q "BENCH FAIL\|^ERROR\|^Error" "$log" || [ "$last" != "BENCH PASS" ]; then
    grep -m3 "BENCH FAIL\|^ERROR\|^Error" "$log" || true
    echo "BENCH RUN FAIL ($*, exit $status, log in $log)"
    exit 1
fi
echo "BENCH RUN PASS ($*)"
