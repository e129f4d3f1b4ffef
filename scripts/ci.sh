#!/bin/bash
# Continuous integration of every grade
set -uo pipefail

make_command=${MAKE:-make}
logs=$CI_LOGS
mkdir -p "$logs"
started=$(date +%s)

# Run a grade's steps in turn, each into the grade's log, and record each verdict with its time
run_grade() {
    local grade=$1 cores=$2 log=$logs/$1.log results=$logs/$1.results
    shift 2
    local target start status seconds verdict line
    for target in "$@"; do
        start=$(date +%s)
        line=$(($(wc -l < "$log") + 1))
        echo "== $target (grade $grade, $cores threads, started $(date '+%H:%M:%S'))" >> "$log"
        "$make_command" --no-print-directory "$target" GRADE="$grade" NUM_CORES="$cores" < /dev/null >> "$log" 2>&1
        status=$?
        seconds=$(($(date +%s) - start))
        if [ $status -eq 0 ]; then verdict=passed; else verdict=failed; fi
        echo "$verdict $target $seconds $line" >> "$results"
        printf "%-7s %-34s %-7s %5d s\n" "$grade" "$target" "$verdict" "$seconds"
    done
}

# Start every grade's log afresh
grades=()
for entry in ${CI_FIRST:+"$CI_FIRST"} "$@"; do
    grade=${entry%%=*}
    case " ${grades[*]} " in *" $grade "*) continue;; esac
    grades+=("$grade")
    : > "$logs/$grade.log"
    : > "$logs/$grade.results"
done

# Run the first steps alone, since they fetch the history that later steps read
if [ -n "${CI_FIRST:-}" ]; then
    first_grade=${CI_FIRST%%=*}
    read -r -a first_steps <<< "${CI_FIRST#*=}"
    echo "First steps, grade $first_grade"
    run_grade "$first_grade" "$CI_FIRST_CORES" "${first_steps[@]}"
fi

# Start one job for each grade, side by side
echo "Grades side by side, logs in $logs"
jobs=()
for entry in "$@"; do
    grade=${entry%%=*}
    cores_name=CI_CORES_$grade
    read -r -a steps <<< "${entry#*=}"
    run_grade "$grade" "${!cores_name}" "${steps[@]}" &
    jobs+=($!)
done
for job in "${jobs[@]}"; do
    wait "$job"
done

# Show the end of each failed step's output
passed=0
failed=0
for grade in "${grades[@]}"; do
    log=$logs/$grade.log
    seconds=0
    while read -r verdict target time line; do
        seconds=$((seconds + time))
        if [ "$verdict" = passed ]; then
            passed=$((passed + 1))
            continue
        fi
        failed=$((failed + 1))
        echo
        echo "FAILED: $target (grade $grade), the end of its output in $log:"
        tail -n +"$line" "$log" | awk 'NR > 1 && /^== / { exit } { print }' | tail -30
    done < "$logs/$grade.results"
    steps=$(wc -l < "$logs/$grade.results")
    echo "Grade $grade: $steps steps in $seconds s"
done

# Count the steps, so that a step that never ran fails too
expected=${CI_STEP_COUNT:-0}
if [ $((passed + failed)) -lt "$expected" ]; then
    echo "FAILED: $((passed + failed)) steps ran, $expected expected"
    failed=$((expected - passed))
fi
echo "Elapsed $(($(date +%s) - started)) s"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
