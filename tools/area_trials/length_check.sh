#!/bin/bash
# Exhaustive code-length check of trial b1
set -uo pipefail

# Usage: length_check.sh [CHECK_SV]. Passes only where the trial's length equals the product's for every one of
# the 1,048,576 pairs of magnitude and factor; length_check_bad.sv must fail.
repository=$(cd "$(dirname "$0")/../.." && pwd)
check=${1:-$repository/runs/area/trials/rtl/b1_estimate/length_check.sv}
name=$(basename "$check" .sv)
out=${TRIALS_BUILD:-$repository/build/area-trials}/b1_estimate/$name
mkdir -p "$out"
echo "Simulating $check in $out"
status=0
"${SIM_EXE:-poppy}" sim "$check" --top length_check --threads 1 --build-threads 1 > "$out/sim.log" 2>&1 || status=$?
result=$(grep "^length_check: " "$out/sim.log")
echo "${result:-no result line in $out/sim.log}"
if [ $status -ne 0 ] || [ "$result" != "length_check: 0 of 1048576 pairs differ" ]; then
    echo "LENGTH CHECK FAIL ($name, exit $status)"
    exit 1
fi
echo "LENGTH CHECK PASS ($name)"
