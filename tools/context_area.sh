#!/bin/bash
# Area of each unit inside the whole channel, from gatesyn on tools/context_synth.tcl
set -uo pipefail

# Inputs from the Makefile: SYNTH_EXE, TOP, RTL, OUT, THREADS, LIBS, TECH_LEF, SDC, DONT_USE. Writes OUT/stat.rpt
# and the table OUT/units.txt; fails where synthesis fails or the report cannot be read.
mkdir -p "$OUT"
log="$OUT/synth.log"
echo "unit-area-context: synthesizing $TOP with its units kept"
SYNTH_TOP=$TOP SYNTH_OUT="$OUT" SYNTH_THREADS=$THREADS SYNTH_LIBS="$LIBS" TECH_LEF=$TECH_LEF SYNTH_SDC=$SDC \
SYNTH_RTL="$RTL" SYNTH_DONT_USE="$DONT_USE" "$SYNTH_EXE" tools/context_synth.tcl > "$log" 2>&1
run=$?
if [ $run -ne 0 ] || grep -q "SDC-002\|no path is timed" "$log" || [ ! -s "$OUT/stat.rpt" ]; then
    tail -5 "$log"
    echo "UNIT AREA CONTEXT FAIL (exit $run, log in $log)"
    exit 1
fi
grep "FLOW-040" "$log" | sed 's/^/unit-area-context: /'

# Table each module that the top instantiates (a module includes those below it), the top's own cells, and the whole by standard cells and macros
awk -v top=$TOP '
    /^=== / {section = $2}
    /Chip area for module/ {name = $5; gsub(/[\\\047:]/, "", name); area[name] = $6; order[++count] = name}
    section == top && NF == 3 && $2 == "-" {instances[$3] = $1}
    section == "design" && /RM_IHPSG13/ {macros += $2}
    /Chip area for top module/ {total = $NF}
    END {
        printf "%-24s %9s %14s\n", "module", "instances", "area_um2"
        for (i = 1; i <= count; i++)
            if (order[i] != top && instances[order[i]] > 0)
                printf "%-24s %9d %14.3f\n", order[i], instances[order[i]], instances[order[i]] * area[order[i]]
        printf "%-24s %9d %14.3f\n", top " (own cells)", 1, area[top]
        printf "%-24s %9s %14.3f\n", "whole, standard cells", "-", total - macros
        printf "%-24s %9s %14.3f\n", "whole, macros", "-", macros
        sum = area[top]
        for (i = 1; i <= count; i++)
            if (order[i] != top)
                sum += instances[order[i]] * area[order[i]]
        if (total == 0 || sum < 0.995 * total || sum > 1.005 * total)
            printf "MISMATCH: the units add up to %.3f um2 against %.3f um2 for the whole\n", sum, total
    }' "$OUT/stat.rpt" > "$OUT/units.txt"
if ! grep -q "^whole, standard cells" "$OUT/units.txt" || grep -q "^MISMATCH" "$OUT/units.txt"; then
    grep "^MISMATCH" "$OUT/units.txt"
    echo "UNIT AREA CONTEXT FAIL (module areas in $OUT/stat.rpt missing or not adding up)"
    exit 1
fi
cat "$OUT/units.txt"
echo "UNIT AREA CONTEXT PASS"
