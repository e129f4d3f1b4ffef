#!/bin/bash
# One run of a unit testbench in Poppy
set -uo pipefail

# Inputs from the Makefile: WORK, TOP, FILES, MODELS, DEFINES, SIM_EXE. The log goes to WORK/sim.log. The run fails
# where Poppy stops or reports an error or a failed assertion.
mkdir -p "$WORK"
{
    for name in $DEFINES; do echo "+define+$name"; done
    for file in $FILES; do echo "$file"; done
    for model in $MODELS; do echo "-v $model"; done
} > "$WORK/files.f"

log=$WORK/sim.log
status=0
"$SIM_EXE" sim -f "$WORK/files.f" --top "$TOP" -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 \
    > "$log" 2>&1 || status=$?
if [ $status -ne 0 ] || grep -q "^ERROR\|^Error" "$log"; then
    grep -m3 "^ERROR\|^Error" "$log" || true
    echo "SIM FAIL ($TOP, exit $status, log in $log)"
    exit 1
fi
echo "SIM PASS ($TOP, log in $log)"
