#!/bin/bash
# Area of each unit of the channel, synthesized on its own with gatesyn on tools/unit_synth.tcl
set -uo pipefail

# Inputs from the Makefile: SYNTH_EXE, UNITS, RTL, OUT, PERIOD, THREADS, LIBS, TECH_LEF, DONT_USE.
# Writes OUT/UNIT/ for each unit and the table OUT/units.txt; fails where a unit does not synthesize or its
# figures cannot be read.
mkdir -p "$OUT"
table="$OUT/units.txt"
printf "%-16s %8s %10s %12s %12s %12s\n" unit cells registers area_um2 slack_ns estimate_ns > "$table"
status=0
for unit in $UNITS; do
    echo "unit-area: synthesizing $unit at $PERIOD ns"
    work="$OUT/$unit"
    rm -rf "$work"
    mkdir -p "$work"
    log="$work/synth.log"
    SYNTH_TOP=$unit SYNTH_OUT="$work" SYNTH_THREADS=$THREADS SYNTH_LIBS="$LIBS" TECH_LEF=$TECH_LEF \
    SYNTH_SDC=scripts/unit_synthesis.sdc SYNTH_RTL="$RTL" SYNTH_DONT_USE="$DONT_USE" UNIT_PERIOD=$PERIOD \
        "$SYNTH_EXE" tools/unit_synth.tcl > "$log" 2>&1
    run=$?
    if [ $run -ne 0 ] || grep -q "SDC-002\|no path is timed" "$log"; then
        echo "unit-area: $unit FAIL (exit $run, log in $log)"
        status=1
        continue
    fi
    cells=$(awk '$1 == "cells" {print $2}' "$log" | tail -1)
    registers=$(awk '$1 == "registers" {print $2}' "$log" | tail -1)
    area=$(awk '$1 == "area" {print $2}' "$log" | tail -1)
    slack=$(awk '$1 == "worst" && $2 == "slack" {print $3}' "$log" | tail -1)
    estimate=$(grep -o "is met with [-0-9.]* ns to spare\|is missed by [-0-9.]* ns" "$log" | tail -1 |
        awk '/missed/ {print -$4} /met/ {print $4}')
    if [ -z "$cells" ] || [ -z "$area" ] || [ -z "$estimate" ]; then
        echo "unit-area: $unit FAIL (figures not found in $log)"
        status=1
        continue
    fi
    printf "%-16s %8s %10s %12s %12s %12s\n" "$unit" "$cells" "$registers" "$area" "$slack" "$estimate" >> "$table"
    echo "unit-area: $unit $cells cells, $registers registers, $area um2, estimate $estimate ns"
done
cat "$table"
if [ $status -ne 0 ]; then
    echo "UNIT AREA FAIL"
    exit 1
fi
echo "UNIT AREA PASS"
