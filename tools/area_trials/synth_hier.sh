#!/bin/bash
# Channel synthesis of an area trial, grouped by unit
set -uo pipefail

# Usage: synth_hier.sh NAME RTL_DIR. The settings are those of make synth at three threads, with the hierarchy
# kept across the unit borders so that the cells can be grouped by unit.
name=$1
rtl_dir=$(cd "$2" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
trials=${TRIALS_BUILD:-$repository/build/area-trials}
mkdir -p "$trials"
trials=$(cd "$trials" && pwd)
out=$trials/$name/hier
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
srams=${SRAM_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram}/lib
rm -rf $out
mkdir -p $out
cd "$repository"
SYNTH_TOP=venc SYNTH_OUT=$out SYNTH_THREADS=3 \
SYNTH_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
TECH_LEF=$platform/lef/sg13g2_tech.lef SYNTH_SDC=constraints/venc_flow.sdc SYNTH_RTL="$(ls $rtl_dir/*.v | tr '\n' ' ')" \
SYNTH_DONT_USE="sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp" \
    "${SYNTH_EXE:-gatesyn}" "$here/synth_hier.tcl" > $out/synth.log 2>&1 || { tail -20 $out/synth.log; exit 1; }

# Summarize into NAME/hier.txt beside the synthesis folder
log=$out/synth.log
{
echo "$name: synthesis folder $out (hierarchy kept across, cells grouped by unit)"
grep "^Note: \[FLOW-040\]" $log | sed "s/^/$name: /"
awk -v name=$name '
    /^=== / {module = $2}
    /Chip area for module/ {gsub(/[\\\x27]/, "", $5); sub(/:$/, "", $5); area[$5] = $6}
    /RM_IHPSG13/ && module == "" {next}
    /Chip area for top module/ {total = $NF}
    END {
        for (m in area) if (m ~ /^venc_(dct|analyzer|window|rate_ctrl|quant|out_fifo|rlc|vlc|packer)$/)
            printf "%s: unit %s %.3f um2\n", name, m, area[m]
    }' $out/stat.rpt | sort
awk -v name=$name '/^=== venc ===/ {top = 1} top && /RM_IHPSG13/ {macros += $2} /Chip area for top module/ {total = $NF}
    END {printf "%s: whole %.3f um2, standard cells %.3f um2\n", name, total, total - macros}' $out/stat.rpt
} | tee $trials/$name/hier.txt
