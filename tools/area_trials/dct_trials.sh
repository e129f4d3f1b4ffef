#!/bin/bash
# Every DCT trial in turn
set -uo pipefail

# Usage: dct_trials.sh. Patches copies of rtl/ in TRIALS_BUILD/dct (build/area-trials/dct by default), then runs unit
# synthesis, the lockstep, the channel's testbench, the SRAM paths and equivalence, and sees each check refuse a
# faulty copy. THREADS (3 by default) goes to every step; LAYOUT_DEF names the layout whose DCT cells are counted.
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
material=$repository/runs/area/trials/dct
export TRIALS_BUILD=${TRIALS_BUILD:-$repository/build/area-trials}
mkdir -p "$TRIALS_BUILD/dct"
out=$(cd "$TRIALS_BUILD/dct" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_64x22_c2_slow_1p08V_125C.lib
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_ideal.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_64x22_c2.v"
gate=$repository/rtl/venc_clock_gate.v
tests="smoke sustained virus backpressure ahb reset rate framing bist corners testmode"
failed=0

# Patch a copy of rtl/ for each variant and each faulty copy
copy() {
    local name=$1
    shift
    rm -rf "$out/rtl-$name"
    mkdir -p "$out/rtl-$name"
    cp -r "$repository/rtl" "$out/rtl-$name/"
    for patch in "$@"; do
        patch -s -d "$out/rtl-$name" -p1 < "$patch" || { echo "FAIL: $patch does not apply"; exit 1; }
    done
}
for variant in plain_products mcm word_gates word_gates_mcm latches latches_mcm sram sram_mcm test_enable_reference; do
    copy $variant "$material/$variant.patch"
done
copy round "$material/negative/round.patch"
copy row784 "$material/negative/row784.patch"
copy sram_early "$material/negative/sram_early.patch"
dct() {
    echo "$out/rtl-$1/rtl/venc_dct.v"
}

expect_fail() {
    local what=$1
    shift
    if "$@" > /dev/null 2>&1; then
        echo "FAIL: $what passed a faulty copy"
        failed=1
    else
        echo "PASS: $what refused a faulty copy"
    fi
}

# Attribute today's transpose buffer
TOP=dct_buffer_today "$here/dct_synth.sh" buffer-today "$material/dct_buffer_today.v" || failed=1

# Synthesize each variant
"$here/dct_synth.sh" baseline "$repository/rtl/venc_dct.v" || failed=1
for variant in plain_products mcm; do
    "$here/dct_synth.sh" ${variant//_/-} "$(dct $variant)" || failed=1
done
for variant in word_gates word_gates_mcm latches latches_mcm; do
    "$here/dct_synth.sh" ${variant//_/-} "$(dct $variant)" $gate || failed=1
done
for variant in sram sram_mcm; do
    EXTRA_LIBS=$sram_lib "$here/dct_synth.sh" ${variant//_/-} "$(dct $variant)" || failed=1
done

# Run each variant beside today's DCT, four seeds of 2,000 macroblocks
for seed in 1 2 3 4; do
    for variant in plain_products mcm; do
        "$here/dct_lockstep.sh" ${variant//_/-} "$(dct $variant)" $seed 2000 | tail -1 || failed=1
    done
    for variant in word_gates word_gates_mcm latches latches_mcm; do
        SIM_DEFINES=+define+TRIAL_TEST_ENABLE EXTRA_RTL=$gate \
            "$here/dct_lockstep.sh" ${variant//_/-} "$(dct $variant)" $seed 2000 | tail -1 || failed=1
    done
    for variant in sram sram_mcm; do
        SIM_DEFINES=+define+TRIAL_BIST SRAM_MODELS="$sram_models" \
            "$here/dct_lockstep.sh" ${variant//_/-} "$(dct $variant)" $seed 2000 | tail -1 || failed=1
    done
done

# Compare every output in every cycle, not only under dct_valid; the SRAM variant is expected to differ
PLUSARGS=+strict "$here/dct_lockstep.sh" strict-mcm "$(dct mcm)" 1 500 | tail -1 || failed=1
for variant in word_gates latches; do
    PLUSARGS=+strict SIM_DEFINES=+define+TRIAL_TEST_ENABLE EXTRA_RTL=$gate \
        "$here/dct_lockstep.sh" strict-${variant//_/-} "$(dct $variant)" 1 500 | tail -1 || failed=1
done
PLUSARGS=+strict SIM_DEFINES=+define+TRIAL_BIST SRAM_MODELS="$sram_models" \
    "$here/dct_lockstep.sh" strict-sram "$(dct sram)" 1 500 | tail -1

# Run the channel's testbench on today's RTL and on each variant with the shorter graphs
"$here/dct_bench.sh" today "$repository/rtl" $tests | grep "BENCH RUN" || failed=1
for variant in mcm word_gates_mcm latches_mcm; do
    "$here/dct_bench.sh" ${variant//_/-} "$out/rtl-$variant/rtl" $tests | grep "BENCH RUN" || failed=1
done
EXTRA_SRAM_MODELS="$sram_models" "$here/dct_bench.sh" sram-mcm "$out/rtl-sram_mcm/rtl" $tests \
    | grep "BENCH RUN" || failed=1

# Time the SRAM variant's macro paths with OpenSTA
LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib" NETLIST=$out/synth-sram-mcm/venc_dct.v \
    sta -no_init -exit "$material/sta_sram.tcl" 2>&1 | grep "(MET)\|(VIOLATED)" | tee "$out/sta_sram.txt"
grep -q VIOLATED "$out/sta_sram.txt" && failed=1

# Show which testbench runs notice a rounding fault that changes about one coefficient in 50,000
"$here/dct_bench.sh" neg-round "$out/rtl-round/rtl" smoke sustained virus backpressure rate framing corners \
    | grep "BENCH RUN"

# Prove the variants that keep today's registers equal to today's RTL
"$here/dct_equiv.sh" mcm "$out/synth-mcm/venc_dct.v" | tail -1 || failed=1
for variant in word_gates word_gates_mcm; do
    REF_RTL=$(dct test_enable_reference) CONSTANTS="{test_enable: 0}" \
        "$here/dct_equiv.sh" ${variant//_/-} "$out/synth-${variant//_/-}/venc_dct.v" | tail -1 || failed=1
done

# See every check refuse a faulty copy
expect_fail "the lockstep" "$here/dct_lockstep.sh" neg-round "$(dct round)" 1 400
expect_fail "the formula check" env REF_RTL="$(dct row784)" "$here/dct_lockstep.sh" neg-formula "$(dct row784)" 1 100
expect_fail "the SRAM port assertion" env SIM_DEFINES=+define+TRIAL_BIST SRAM_MODELS="$sram_models" \
    "$here/dct_lockstep.sh" neg-sram-early "$(dct sram_early)" 1 100
expect_fail "the testbench" "$here/dct_bench.sh" neg-row784 "$out/rtl-row784/rtl" smoke
"$here/dct_synth.sh" neg-round "$(dct round)" > /dev/null || failed=1
expect_fail "the equivalence check" "$here/dct_equiv.sh" neg-round "$out/synth-neg-round/venc_dct.v"

# Count today's named DCT cells in a layout
python3 "$material/layout_cells.py" "${LAYOUT_DEF:-$repository/build/metal/final/venc.def}" u_dct. \
    | tee "$out/layout_cells.txt"

if [ $failed -ne 0 ]; then
    echo "TRIALS FAIL"
    exit 1
fi
echo "TRIALS PASS"
