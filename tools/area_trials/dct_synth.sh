#!/bin/bash
# Unit synthesis of a DCT trial
set -uo pipefail

# Usage: dct_synth.sh NAME RTL_FILE... Writes TRIALS_BUILD/dct/synth-NAME. TOP names another top, EXTRA_LIBS adds
# macro libraries and SDC replaces the unit's constraints (runs/area/trials/dct/dct_unit.sdc).
name=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
material=$repository/runs/area/trials/dct
trials=${TRIALS_BUILD:-$repository/build/area-trials}
mkdir -p "$trials/dct"
out=$(cd "$trials/dct" && pwd)/synth-$name
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
rtl=""
for file in "$@"; do
    rtl="$rtl $(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
done
rm -rf "$out"
mkdir -p "$out"
echo "Synthesizing $name into $out"

# Run the channel's synthesis script with the Makefile's don't-use list
cd "$repository"
SYNTH_TOP=${TOP:-venc_dct} SYNTH_OUT=$out SYNTH_THREADS=${THREADS:-3} \
SYNTH_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${EXTRA_LIBS:-}" \
TECH_LEF=$platform/lef/sg13g2_tech.lef SYNTH_SDC=${SDC:-$material/dct_unit.sdc} SYNTH_RTL="$rtl" \
SYNTH_DONT_USE="sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp" \
    "${SYNTH_EXE:-gatesyn}" tools/synth.tcl > "$out/synth.log" 2>&1
status=$?

# Fail as tools/synth.sh does, except on the clock-gate keep line, which a unit without gates cannot match
if grep "SDC-002" "$out/synth.log" | grep -v "nothing is named \*u_cg_\*"; then
    echo "FAIL: a constraint line did not run"
    status=1
fi
if grep -q "no path is timed" "$out/synth.log"; then
    echo "FAIL: no path is timed"
    status=1
fi
if [ $status -ne 0 ]; then
    tail -20 "$out/synth.log"
    echo "SYNTH FAIL $name"
    exit 1
fi

# Summarize the area by kind of cell
grep -E "FLOW-040|worst slack|total negative" "$out/synth.log"
python3 "$material/area_summary.py" "$out" | tee "$out/summary.txt"
