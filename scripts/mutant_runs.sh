#!/bin/bash
# Bench runs on copies of the RTL with one fault each
set -uo pipefail

# Usage: mutant_runs.sh COPIES OUT RUNS_FILE with BENCH_RUN_CMD, TB, PERIOD, JOBS and RUN_SECONDS from the
# Makefile, and the simulator's variables that BENCH_RUN_CMD reads. Each copy in COPIES/NAME runs the lines of
# RUNS_FILE in order until one fails, which kills it. A run that passes nothing in RUN_SECONDS fails. KNOWN_SURVIVORS
# names the mutants that no run can kill: each of them must survive, and every other one must be killed.
copies=$(cd "$1" && pwd)
out=$(mkdir -p "$2" && cd "$2" && pwd)
runs_file=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
export OUT=$out RUNS_FILE=$runs_file

mutant_one() {
    local copy=$1
    local name
    name=$(basename "$copy")
    local number=0
    while read -r plusargs; do
        test -n "$plusargs" || continue
        number=$((number + 1))
        local work=$OUT/$name/run$number
        rm -rf "$work"
        mkdir -p "$work"
        # shellcheck disable=SC2086
        if ! RTL="$(ls "$copy"/*.v | tr '\n' ' ')" WORK=$work timeout "$RUN_SECONDS" $BENCH_RUN_CMD $plusargs \
                +period_ns=$PERIOD > "$work/run.txt" 2>&1; then
            local reason
            reason=$(grep -m1 "BENCH FAIL\|ERROR\|Error" "$work/sim.log" 2>/dev/null | cut -c1-100)
            echo "KILLED: $name by $plusargs (${reason:-no verdict within $RUN_SECONDS s})"
            echo KILLED > "$OUT/$name/verdict"
            return
        fi
    done < "$RUNS_FILE"
    echo "SURVIVED: $name ($number runs passed)"
    echo SURVIVED > "$OUT/$name/verdict"
}
export -f mutant_one

# Run every copy, JOBS at a time
count=$(find "$copies" -mindepth 1 -maxdepth 1 -type d | wc -l)
test "$count" -gt 0 || { echo "MUTANTS FAIL: no mutant was written in $copies"; exit 1; }
echo "Running $count mutants at $PERIOD ns, $JOBS at a time"
find "$copies" -mindepth 1 -maxdepth 1 -type d | sort | tr '\n' '\0' | xargs -0 -P "$JOBS" -I{} bash -c 'mutant_one "$1"' _ {}

killed=$(grep -l KILLED "$out"/*/verdict 2>/dev/null | wc -l)
survived=$(grep -l SURVIVED "$out"/*/verdict 2>/dev/null | sed "s|$out/||; s|/verdict||" | tr '\n' ' ')

# Hold the known survivors to their list
known=0
status=0
for name in ${KNOWN_SURVIVORS:-}; do
    if [ ! -d "$copies/$name" ]; then
        echo "MUTANTS FAIL: the known survivor $name is not among the mutants"
        status=1
    elif grep -q SURVIVED "$out/$name/verdict" 2>/dev/null; then
        echo "KNOWN SURVIVOR: $name"
        known=$((known + 1))
    else
        echo "MUTANTS FAIL: the known survivor $name did not survive, so it no longer belongs on the list"
        status=1
    fi
done
if [ "$status" -eq 0 ] && [ $((killed + known)) -eq "$count" ]; then
    echo "MUTANTS PASS: $killed of $count killed${KNOWN_SURVIVORS:+, $known known survivors}"
    exit 0
fi
echo "MUTANTS FAIL: $killed of $count killed; survived: ${survived:-none}; without a verdict: $((count - killed - $(echo $survived | wc -w)))"
exit 1
