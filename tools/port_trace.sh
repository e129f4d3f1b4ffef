#!/bin/bash
# Bench runs with a cycle trace of the ports
set -uo pipefail

# Usage: port_trace.sh OUT RTL_DIR PERIOD_NS [REFERENCE]. Runs every plusargs entry of DESIGN (design_venc2.json)
# on the RTL of RTL_DIR with the area trials' trace, and PROBES beside it. With REFERENCE, the folder OUT of an
# earlier call, the port columns of every run must equal that run's cycle for cycle.
out=$1
rtl_dir=$(cd "$2" && pwd)
period=$3
reference=${4:-}
repository=$(cd "$(dirname "$0")/.." && pwd)
design=${DESIGN:-$repository/design_venc2.json}
mkdir -p "$out"
out=$(cd "$out" && pwd)
if [ -n "$reference" ]; then
    reference=$(cd "$reference" && pwd) || { echo "TRACE FAIL: no reference folder $4"; exit 1; }
fi
probes=""
for file in ${PROBES:-}; do
    [ -f "$file" ] || { echo "TRACE FAIL: no probe $file"; exit 1; }
    probes="$probes $(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
done

# Take the simulator and the kit's cell and SRAM models as the Makefile does
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
export CELL_MODELS="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
export SRAM_MODELS="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
export SIM_EXE=${SIM_EXE:-$(command -v poppy)}
export THREADS=${THREADS:-1}
export TB=tb/venc_tb.sv
export RTL="$repository/runs/area/trials/rtl/common/port_trace.sv $probes $(ls $rtl_dir/*.v | tr '\n' ' ')"

# Read the bench's runs from the design description
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ ${#runs[@]} -gt 0 ] || { echo "TRACE FAIL: no bench runs in $design"; exit 1; }

cd "$repository"
summary=$out/summary.txt
: > "$summary"
status=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work"
    echo "port trace: $name at $period ns"

    # Run the bench with the trace and probes
    verdict=PASS
    WORK=$work tools/bench_run.sh $plusargs +period_ns=$period +trace=$work/trace.txt > "$work/run.txt" 2>&1 \
        || { verdict=FAIL; status=1; }
    [ -s "$work/trace.txt" ] || { verdict="FAIL (no trace)"; status=1; }
    cycles=$(wc -l < "$work/trace.txt" 2>/dev/null || echo 0)
    notes=$(cat "$work"/trace.txt.* 2>/dev/null | tr '\n' ' ')

    # Compare the port columns with the reference run
    ports="not compared"
    if [ -n "$reference" ]; then
        if [ ! -s "$reference/$name/trace.txt" ]; then
            ports="no reference trace"
            status=1
        elif cmp -s <(cut -d'|' -f1 "$work/trace.txt") <(cut -d'|' -f1 "$reference/$name/trace.txt"); then
            ports=equal
        else
            first=$(cmp <(cut -d'|' -f1 "$work/trace.txt") <(cut -d'|' -f1 "$reference/$name/trace.txt") | awk '{print $NF}')
            ports="differ from line $first"
            status=1
        fi
    fi
    echo "$name: bench $verdict, $cycles cycles, ports $ports ${notes}" | tee -a "$summary"
done

if [ $status -ne 0 ]; then
    echo "TRACE FAIL ($out)" | tee -a "$summary"
    exit 1
fi
echo "TRACE PASS ($out)" | tee -a "$summary"
