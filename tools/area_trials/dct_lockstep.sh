#!/bin/bash
# DCT trial beside today's DCT in the simulator
set -uo pipefail

# Usage: dct_lockstep.sh NAME TRIAL_RTL [SEED [MACROBLOCKS]]. Works in TRIALS_BUILD/dct/lockstep-NAME-SEED. REF_RTL
# replaces the reference (rtl/venc_dct.v); EXTRA_RTL, SRAM_MODELS, SIM_DEFINES and PLUSARGS go to the simulator.
name=$1
trial=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
seed=${3:-1}
macroblocks=${4:-400}
repository=$(cd "$(dirname "$0")/../.." && pwd)
trials=${TRIALS_BUILD:-$repository/build/area-trials}
mkdir -p "$trials/dct"
work=$(cd "$trials/dct" && pwd)/lockstep-$name-$seed
rm -rf "$work"
mkdir -p "$work"
echo "Lockstep $name, seed $seed, $macroblocks macroblocks, in $work"

# Rename today's module so that both elaborate side by side
sed "s/^module venc_dct (/module venc_dct_ref (/" "${REF_RTL:-$repository/rtl/venc_dct.v}" > "$work/venc_dct_ref.v"

# List the sources and the kit's cell and SRAM models
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
    echo "$repository/runs/area/trials/dct/dct_lockstep_tb.sv"
    echo "$work/venc_dct_ref.v"
    echo "$trial"
    for extra in ${EXTRA_RTL:-}; do echo "$extra"; done
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    for model in ${SRAM_MODELS:-}; do echo "-v $model"; done
} > "$work/files.f"

# Run poppy and read its verdict
threads=${THREADS:-3}
"${SIM_EXE:-poppy}" sim -f "$work/files.f" ${SIM_DEFINES:-} --top dct_lockstep_tb -nospecify --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" +seed=$seed +macroblocks=$macroblocks ${PLUSARGS:-} \
    > "$work/sim.log" 2>&1
status=$?
grep "^lockstep:\|MISMATCH\|FORMULA" "$work/sim.log" | tail -15
if [ $status -ne 0 ] || ! grep -q "^LOCKSTEP PASS" "$work/sim.log" || grep -q "^Error\|^ERROR" "$work/sim.log"; then
    grep -m5 "Error\|ERROR\|LOCKSTEP FAIL" "$work/sim.log"
    echo "LOCKSTEP FAIL $name seed $seed (exit $status, log $work/sim.log)"
    exit 1
fi
echo "LOCKSTEP PASS $name seed $seed"
