#!/bin/bash
# Testbench and cycle trace of an area trial
set -uo pipefail

# Usage: bench.sh NAME RTL_DIR [TESTS...]. NAME base records the reference traces, and EXTRA adds probes.
name=$1
rtl_dir=$(cd "$2" && pwd)
shift 2
tests=${*:-smoke sustained virus backpressure ahb reset rate framing bist corners testmode}
repository=$(cd "$(dirname "$0")/../.." && pwd)
trials=${TRIALS_BUILD:-$repository/build/area-trials}
mkdir -p "$trials"
trials=$(cd "$trials" && pwd)
out=$trials/$name/bench
base=$trials/base/bench
extra=""
for file in ${EXTRA:-}; do
    extra="$extra $(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
done

# Run poppy through tools/bench_run.sh with the kit's cell and SRAM models
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram
export CELL_MODELS="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
export SRAM_MODELS="$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
export SIM_EXE=${SIM_EXE:-$(command -v poppy)}
export THREADS=${THREADS:-3}
export TB=tb/venc_tb.sv
export RTL="$repository/runs/area/trials/rtl/common/port_trace.sv $extra $(ls $rtl_dir/*.v | tr '\n' ' ')"
cd "$repository"
mkdir -p "$trials/$name"
summary=$trials/$name/bench.txt
: > "$summary"
status=0
for test in $tests; do
    work=$out/$test
    rm -rf $work
    mkdir -p $work
    if WORK=$work tools/bench_run.sh +test=$test +period_ns=8.695 +trace=$work/trace.txt > $work/run.txt 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
        status=1
    fi
    figures=$(grep "^FIGURE" $work/sim.log | tr '\n' ' ')
    trace="ports same, boundaries same"
    if [ "$name" != base ]; then
        ports=same
        if ! cmp -s <(cut -d'|' -f1 $work/trace.txt) <(cut -d'|' -f1 $base/$test/trace.txt); then
            ports="differ in $(diff <(cut -d'|' -f1 $work/trace.txt) <(cut -d'|' -f1 $base/$test/trace.txt) | grep -c '^<') cycles"
        fi
        boundaries=same
        if ! cmp -s $work/trace.txt $base/$test/trace.txt; then
            boundaries="differ in $(diff $work/trace.txt $base/$test/trace.txt | grep -c '^<') cycles"
        fi
        trace="ports $ports, boundaries $boundaries"
    fi
    echo "$name $test: bench $verdict, trace $trace, $figures" | tee -a "$summary"
done
exit $status
