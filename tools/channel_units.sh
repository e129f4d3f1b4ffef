#!/bin/bash
# Channel synthesis, flat and by unit, with gatesyn
set -uo pipefail

# Usage: channel_units.sh OUT RTL_DIR GRADE. GRADE p50 or p60 picks the flow constraints, and w4 or w4_p60 the same
# constraints for the four-SRAM window, with VENC_WINDOW_1024 defined and the 1024x64 macro read. The flat run has the
# settings of make synth (tools/area_trials/synth_units.tcl); the second keeps the hierarchy across the unit
# borders (synth_hier.tcl) so that tools/unit_cells.py can group its cells by unit. Writes OUT/summary.txt.
out=$1
rtl_dir=$(cd "$2" && pwd)
grade=$3
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/.." && pwd)
window=RM_IHPSG13_1P_512x64_c2_bm_bist
defines=
case $grade in
    p50 | w4) sdc=constraints/venc_flow.sdc ;;
    p60 | w4_p60) sdc=constraints/venc_p60_flow.sdc ;;
    *) echo "CHANNEL UNITS FAIL: no grade $grade"; exit 1 ;;
esac
case $grade in
    w4*) window=RM_IHPSG13_1P_1024x64_c2_bm_bist defines=VENC_WINDOW_1024 ;;
esac
mkdir -p "$out"
out=$(cd "$out" && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
srams=${SRAM_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram}/lib
export SYNTH_TOP=venc SYNTH_THREADS=${THREADS:-3} SYNTH_SDC=$sdc SYNTH_DEFINES=$defines
export SYNTH_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $srams/${window}_slow_1p08V_125C.lib $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
export TECH_LEF=$platform/lef/sg13g2_tech.lef
export SYNTH_RTL="$(ls $rtl_dir/*.v | tr '\n' ' ')"
export SYNTH_DONT_USE="sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp"
cd "$repository"

# Synthesize flat and with the hierarchy kept
for run in flat hier; do
    script=$here/area_trials/synth_units.tcl
    [ $run = hier ] && script=$here/area_trials/synth_hier.tcl
    echo "channel units: $run synthesis of $rtl_dir at grade $grade${defines:+ with $defines}"
    rm -rf "$out/$run"
    mkdir -p "$out/$run"
    SYNTH_OUT=$out/$run "${SYNTH_EXE:-gatesyn}" "$script" > "$out/$run/synth.log" 2>&1 \
        || { tail -20 "$out/$run/synth.log"; echo "CHANNEL UNITS FAIL: $run synthesis"; exit 1; }
    if grep -q "SDC-002\|no path is timed" "$out/$run/synth.log"; then
        echo "CHANNEL UNITS FAIL: a constraint did not apply in $run"
        exit 1
    fi
done

# Summarize the flat run and group the kept hierarchy by unit
{
    grep "^Note: \[FLOW-040\]" "$out/flat/synth.log" | sed "s/^Note: \[FLOW-040\] /flat: /"
    awk '/RM_IHPSG13/ {macros += $2} END {printf "flat: standard cells %.1f um2\n", area - macros}' \
        area=$(awk '$1 == "area" {print $2}' "$out/flat/synth.log" | tail -1) "$out/flat/cells.rpt"
    grep "^Note: \[FLOW-040\]" "$out/hier/synth.log" | sed "s/^Note: \[FLOW-040\] /by unit: /"
    python3 "$here/unit_cells.py" "$out/hier/stat.rpt"
} > "$out/summary.txt" || { cat "$out/summary.txt"; echo "CHANNEL UNITS FAIL: no table"; exit 1; }
grep -q "^flat: " "$out/summary.txt" && grep -q "^total " "$out/summary.txt" \
    || { cat "$out/summary.txt"; echo "CHANNEL UNITS FAIL: figures missing"; exit 1; }
cat "$out/summary.txt"
echo "CHANNEL UNITS PASS ($out)"
