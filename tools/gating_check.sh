#!/bin/bash
# Clock-gate closing check, in the simulator
set -euo pipefail

# Inputs from the Makefile: WORK, TB, PROBE, RTL, GATES, RUNS (test:quiet periods), QUIET_CYCLES, CELL_MODELS,
# SRAM_MODELS, SIM_EXE, THREADS; arguments are plusargs
mkdir -p "$WORK"
{
    echo "$TB"
    echo "$PROBE"
    for name in ${RTL_DEFINES:-}; do echo "+define+$name"; done
    for file in $RTL; do echo "$file"; done
    for model in $CELL_MODELS $SRAM_MODELS; do echo "-v $model"; done
} > "$WORK/files.f"

failed=0
for run in $RUNS; do
    test=${run%%:*}
    periods=${run##*:}
    log="$WORK/$test.log"

    # Run the testbench with the probe bound into the channel and quiet periods held
    echo "Run $test with the gating probe, log in $log"
    status=0
    "$SIM_EXE" sim -f "$WORK/files.f" --top venc_tb -nospecify --timescale 1ns/1ps \
        --threads "$THREADS" --build-threads "$THREADS" +test="$test" +quiet_cycles="$QUIET_CYCLES" "$@" \
        > "$log" 2>&1 || status=$?
    grep "^gating probe: \|^ERROR\|: FAIL " "$log" || true

    # Count the reports, so that a gate or a quiet period left out fails too
    judged=$(grep -c "^gating probe: quiet period " "$log" || true)
    summed=$(grep -c "^gating probe: .* passed at most .* idle periods$" "$log" || true)
    if [ $status -ne 0 ] || [ "$judged" -ne $((GATES * periods)) ] || [ "$summed" -ne "$GATES" ] || \
            grep -q "^ERROR\|^Error\|BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
        echo "GATING CHECK FAIL in $test (exit $status, $judged of $((GATES * periods)) quiet reports, $summed of $GATES gates summed)"
        failed=1
    else
        echo "Run $test passed, $judged quiet reports"
    fi
done

if [ $failed -ne 0 ]; then
    echo "GATING CHECK FAIL"
    exit 1
fi
echo "GATING CHECK PASS ($GATES gates)"
