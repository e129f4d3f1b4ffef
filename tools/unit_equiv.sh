#!/bin/bash
# Equivalence of a unit's netlist with the unit's reference RTL, from reset, with eqcheck
set -uo pipefail

# Usage: unit_equiv.sh OUT TOP NETLIST REFERENCE_RTL... Proves the netlist of unit TOP (from make unit-area) equal
# to TOP in the reference RTL after ten cycles of rst, with the registers free, so that a change that drops or
# merges registers can be compared. LIBS (the standard cells by default), CLOCKS ("clk"), RESET ("{rst: 1}") and
# CONSTANTS (none) serve a top with more clocks, resets or macros. Fails on any verdict but equivalent.
out=$1
top=$2
netlist=$3
shift 3
[ -s "$netlist" ] || { echo "UNIT EQUIV FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
libs=${LIBS:-${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(for clock in ${CLOCKS:-clk}; do printf "'%s', " "$clock"; done | sed 's/, $//')
threads=${THREADS:-3}
rm -rf "$work/in"
mkdir -p "$work/in"
echo "unit equiv: $top of $netlist against the reference RTL in $work"

# Write the reference netlist, and copy the unit's below the working folder, since the checker refuses links
"${SYNTH_EXE:-gatesyn}" ref --top "$top" "${lib_args[@]}" --threads "$threads" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "UNIT EQUIV FAIL: reference"; exit 1; }
cp "$netlist" "$work/in/netlist.v"

# Take the reference's reads past an array's end as don't-cares where it has any
golden_x=free
grep -q '^x ' "$work/in/findings.txt" && golden_x=dont_care

# Prove both equal from reset
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
reset: ${RESET:-{rst: 1\}}
${CONSTANTS:+constants: $CONSTANTS}
reset_cycles: 10
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${BUDGET_S:-1200}
threads: $threads
JOB
(cd "$work" && "${EQUIV_EXE:-eqcheck}" --config job.yaml > run.log 2>&1)
status=$?
verdict=$(grep "Verdict" "$work/run.log" | tail -1)
echo "${verdict:-no verdict in $work/run.log}"
if [ $status -ne 0 ] || ! echo "$verdict" | grep -q "Verdict: EQUIVALENT"; then
    tail -5 "$work/run.log"
    echo "UNIT EQUIV FAIL $top (exit $status)"
    exit 1
fi
echo "UNIT EQUIV PASS $top"
