#!/bin/bash
# Port traces of the bench runs
set -uo pipefail

# Usage: port_trace.sh OUT RUNS_FILE RTL_FILES... with BENCH_RUN_CMD, TRACE, TB, PERIOD and JOBS from the
# Makefile, and the simulator's variables that BENCH_RUN_CMD reads. RUNS_FILE holds the plusargs of one run a
# line. Each run writes OUT/NAME/trace.txt, and OUT/NAME/verdict holds PASS or FAIL.
out=$(mkdir -p "$1" && cd "$1" && pwd)
runs_file=$2
shift 2
export TRACE_RTL="$TRACE $*"
export OUT=$out

# Name a run as the sign-off command names it: plusargs without their plus, joined by commas
run_one() {
    local plusargs=$1
    local name
    name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ \+/,/g')
    local work=$OUT/$name
    rm -rf "$work"
    mkdir -p "$work"
    # shellcheck disable=SC2086
    if RTL="$TRACE_RTL" WORK=$work $BENCH_RUN_CMD $plusargs +period_ns=$PERIOD +trace=$work/trace.txt \
            > "$work/run.txt" 2>&1; then
        echo PASS > "$work/verdict"
    else
        echo FAIL > "$work/verdict"
    fi
    echo "$(basename "$OUT") $name: bench $(cat "$work/verdict"), $(wc -l < "$work/trace.txt" 2>/dev/null || echo no) cycles traced"
}
export -f run_one

# Run every line of the runs file, JOBS at a time
count=$(grep -c . "$runs_file")
test "$count" -gt 0 || { echo "PORT TRACE FAIL: no run in $runs_file"; exit 1; }
echo "Tracing $count runs of $(basename "$out") at $PERIOD ns, $JOBS at a time"
grep . "$runs_file" | tr '\n' '\0' | xargs -0 -P "$JOBS" -I{} bash -c 'run_one "$1"' _ {}

failed=$(grep -l FAIL "$out"/*/verdict 2>/dev/null | wc -l)
echo "$(basename "$out"): $((count - failed)) of $count runs passed"
test "$failed" -eq 0
