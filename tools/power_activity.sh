#!/bin/bash
# Activity of a power workload in the simulator
set -euo pipefail

# Inputs from the Makefile: WORK, SOURCES, TOP, MODELS, SIM_EXE, THREADS, PASS_LINE, and for an activity file SAIF,
# SAIF_SCOPE and FROM_NS; arguments are plusargs
mkdir -p "$WORK"

{
    for name in ${RTL_DEFINES:-}; do echo "+define+$name"; done
    for file in $SOURCES; do echo "$file"; done
    for model in $MODELS; do echo "-v $model"; done
} > "$WORK/files.f"

# Write the activity of every net of the scope from FROM_NS on, in ticks of the run's 1 ps precision. The
# simulator writes none inside cells, so the nets are all there is of a netlist.
activity=()
if [ -n "${SAIF:-}" ]; then
    from_ps=$(awk -v ns="$FROM_NS" 'BEGIN { if (ns !~ /^[0-9]+(\.[0-9]+)?$/) exit 1; printf "%d", ns * 1000 + 0.5 }') || {
        echo "POWER ACTIVITY FAIL: no window start (FROM_NS '${FROM_NS:-}')"
        exit 1
    }
    rm -f "$SAIF"
    activity=(--activity "$SAIF" --activity-scope "$SAIF_SCOPE" --activity-from "$from_ps")
    echo "Simulation of $TOP with activity of $SAIF_SCOPE from $FROM_NS ns into $SAIF, log in $WORK/sim.log"
else
    echo "Simulation of $TOP, log in $WORK/sim.log"
fi

# Start the cells' registers from random values with a fixed seed, as sign-off's netlist runs start, so that a
# register without a reset holds a value instead of X and its fanout counts
start=$(date +%s)
status=0
"$SIM_EXE" sim -f "$WORK/files.f" --top "$TOP" -nospecify --timescale 1ns/1ps -initreg random:1 \
    --threads "$THREADS" --build-threads "$THREADS" "${activity[@]}" "$@" > "$WORK/sim.log" 2>&1 || status=$?
echo "$(( $(date +%s) - start ))" > "$WORK/seconds.txt"
grep "^power window:\|^FIGURE\|FAIL" "$WORK/sim.log" || true

if [ $status -ne 0 ] || grep -q "ERROR\|Error" "$WORK/sim.log" || ! tail -5 "$WORK/sim.log" | grep -q "^$PASS_LINE"; then
    grep -v "^power window:\|^FIGURE" "$WORK/sim.log" | tail -5
    echo "POWER ACTIVITY FAIL (exit $status, $(cat "$WORK/seconds.txt") s)"
    exit 1
fi
if [ -n "${SAIF:-}" ] && [ ! -s "$SAIF" ]; then
    echo "POWER ACTIVITY FAIL: the simulator wrote no activity to $SAIF"
    exit 1
fi
echo "POWER ACTIVITY PASS ($(cat "$WORK/seconds.txt") s)"
