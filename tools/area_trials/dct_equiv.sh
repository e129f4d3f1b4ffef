#!/bin/bash
# Equivalence of a DCT trial's netlist with today's DCT
set -uo pipefail

# Usage: dct_equiv.sh NAME NETLIST [EXTRA_RTL...]. Works in TRIALS_BUILD/dct/equiv-NAME. REF_RTL replaces today's
# RTL (rtl/venc_dct.v) as the reference, EXTRA_RTL goes with it, and CONSTANTS holds inputs, such as
# "{test_enable: 0}".
name=$1
netlist=$2
shift 2
repository=$(cd "$(dirname "$0")/../.." && pwd)
trials=${TRIALS_BUILD:-$repository/build/area-trials}
mkdir -p "$trials/dct"
work=$(cd "$trials/dct" && pwd -P)/equiv-$name
lib=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}/lib/sg13g2_stdcell_slow_1p08V_125C.lib
threads=${THREADS:-3}
rm -rf "$work"
mkdir -p "$work/in"
echo "Equivalence of $netlist with today's DCT in $work"

# Write the reference netlist and copy the trial's below the working folder, since eqcheck refuses symbolic links
"${SYNTH_EXE:-gatesyn}" ref --top venc_dct --lib $lib --threads $threads --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" ${REF_RTL:-$repository/rtl/venc_dct.v} "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
cp "$netlist" "$work/in/netlist.v"

# Take the reference's reads past an array's end as don't-cares where it has any
golden_x=free
grep -q '^x ' "$work/in/findings.txt" && golden_x=dont_care

# Prove both equal from reset
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'venc_dct'
verilog_design2_top: 'venc_dct'
liberty_files: ['$lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
reset: {rst: 1}
${CONSTANTS:+constants: $CONSTANTS}
reset_cycles: 10
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1500
threads: $threads
JOB
(cd "$work" && "${EQUIV_EXE:-eqcheck}" --config job.yaml > run.log 2>&1)
status=$?
grep "Verdict" "$work/run.log" | tail -1
if [ $status -ne 0 ]; then
    tail -5 "$work/run.log"
    echo "EQUIV FAIL $name (exit $status)"
    exit 1
fi
echo "EQUIV PASS $name"
