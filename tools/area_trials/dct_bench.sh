#!/bin/bash
# Channel testbench with a DCT trial in place
set -uo pipefail

# Usage: dct_bench.sh NAME RTL_DIR [TESTS...]. RTL_DIR holds a patched copy of rtl/. Works in
# TRIALS_BUILD/dct/bench-NAME/TEST; EXTRA_SRAM_MODELS adds macro models.
name=$1
rtl_dir=$(cd "$2" && pwd)
shift 2
tests=${*:-smoke sustained virus backpressure ahb reset rate framing bist corners testmode}
repository=$(cd "$(dirname "$0")/../.." && pwd)
trials=${TRIALS_BUILD:-$repository/build/area-trials}
mkdir -p "$trials/dct"
out=$(cd "$trials/dct" && pwd)/bench-$name

# Run poppy through tools/bench_run.sh with the kit's cell and SRAM models
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
export CELL_MODELS="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
export SRAM_MODELS="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v ${EXTRA_SRAM_MODELS:-}"
export SIM_EXE=${SIM_EXE:-$(command -v poppy)}
export THREADS=${THREADS:-3}
export TB=tb/venc_tb.sv
export RTL="$(ls $rtl_dir/*.v | tr '\n' ' ')"
cd "$repository"
status=0
for test in $tests; do
    echo "bench $name: $test"
    WORK=$out/$test tools/bench_run.sh +test=$test +period_ns=8.695 || status=1
    grep -h "cycles per\|FIGURE\|bench_cycles" "$out/$test/sim.log" | head -3
done
exit $status
