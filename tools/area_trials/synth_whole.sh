#!/bin/bash
# Whole-channel synthesis of an area trial
set -uo pipefail

# Usage: synth_whole.sh NAME RTL_DIR. The settings are those of make synth at three threads, plus the worst ideal
# slack into each unit; SYNTH_SCRIPT takes synth_free.tcl or synth_stored.tcl in place of synth_units.tcl.
name=$1
rtl_dir=$(cd "$2" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
trials=${TRIALS_BUILD:-$repository/build/area-trials}
mkdir -p "$trials"
trials=$(cd "$trials" && pwd)
out=$trials/$name/synth
script=${SYNTH_SCRIPT:-$here/synth_units.tcl}
script=$(cd "$(dirname "$script")" && pwd)/$(basename "$script")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
srams=${SRAM_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram}/lib
rm -rf $out
mkdir -p $out
cd "$repository"
SYNTH_TOP=venc SYNTH_OUT=$out SYNTH_THREADS=3 \
SYNTH_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
TECH_LEF=$platform/lef/sg13g2_tech.lef SYNTH_SDC=constraints/venc_flow.sdc SYNTH_RTL="$(ls $rtl_dir/*.v | tr '\n' ' ')" \
SYNTH_DONT_USE="sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp" \
    "${SYNTH_EXE:-gatesyn}" "$script" > $out/synth.log 2>&1 || { tail -20 $out/synth.log; exit 1; }

# Summarize into NAME/synth.txt beside the synthesis folder
log=$out/synth.log
area=$(awk '$1 == "area" {print $2}' $log | tail -1)
macros=$(awk '/RM_IHPSG13/ {sum += $2} END {printf "%.3f", sum}' $out/cells.rpt)
{
echo "$name: synthesis folder $out"
grep "^Note: \[FLOW-040\]" $log | sed "s/^/$name: /"
awk -v name=$name -v area=$area -v macros=$macros '
    $1 == "cells" {cells = $2} $1 == "registers" {regs = $2} $1 == "worst" && $2 == "slack" {slack = $3}
    END {printf "%s: cells %s, registers %s, area %s, standard cells %.3f um2, worst ideal slack %s ns\n",
         name, cells, regs, area, area - macros, slack}' $log
awk -v name=$name '/^UNIT_SLACK/ {unit = $2} /^Endpoint/ && unit != "" {print name ": " unit " worst ideal " $0; unit = ""}' $log
} | tee $trials/$name/synth.txt
