#!/bin/bash
# Planted faults in copies of port traces
set -uo pipefail

# Usage: port_trace_planted.sh REFERENCE SOURCE OUT "CASES" COMPARE_OPTIONS... Each case copies the traces in
# SOURCE to OUT/CASE with one fault planted by tests/cases/port_trace_changed.py, which names the run it changed
# and the text that the refusal must hold. The changed run is compared with REFERENCE, together with ALSO_RUN if
# set, and the comparison must refuse that run for the planted fault.
reference=$1
source=$2
out=$3
cases=$4
shift 4
mkdir -p "$out"

status=0
for case in $cases; do
    # Plant the fault
    planted=$(python3 tests/cases/port_trace_changed.py "$source" "$out/$case" "$case") || exit 1
    run=$(sed -n 1p <<< "$planted")
    expect=$(sed -n 2p <<< "$planted")
    { echo "+$run" | sed 's/,/ +/g'; [ -z "${ALSO_RUN:-}" ] || echo "$ALSO_RUN"; } | sort -u > "$out/$case.runs"

    # Compare, and find the planted fault in the changed run's refusal
    log=$out/$case.log
    if python3 scripts/port_trace_compare.py "$reference" "$out/$case" --runs "$out/$case.runs" "$@" > "$log"; then
        echo "FAIL: the comparison passed the traces with $case"
        status=1
    elif sed -n "/^$run: DIFFER/,/^[^ ]/p" "$log" | grep -qF -- "$expect"; then
        echo "PASS: the comparison refused $run with $case ($(grep -F -m1 -- "$expect" "$log" | sed 's/^ *//'))"
    else
        echo "FAIL: the comparison refused the traces with $case, but not for the planted fault ($expect)"
        sed 's/^/  /' "$log"
        status=1
    fi
done
exit $status
