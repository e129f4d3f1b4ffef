#!/bin/bash
# Equivalence of two versions of the RTL
set -uo pipefail

# Inputs from the Makefile: WORK, TOP, GOLDEN_RTL, CANDIDATE_RTL, LIBS, TECH_LEF, SDC, DONT_USE, SYNTH_EXE,
# EQUIV_EXE, THREADS, and BUDGET_SECONDS for each proof where the job file's budget is not to be taken. The checker compares a reference with a netlist, so each version is synthesized as the
# channel is. Three proofs: the golden RTL against the candidate's netlist, the candidate RTL against the golden's
# netlist, and the candidate RTL against its own netlist. The checker refuses symbolic links and inputs in its
# own folder.
mkdir -p "$WORK"
work=$(realpath "$WORK")
tools=$(realpath "$(dirname "$0")")
libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
lib_args=()
for lib in $LIBS; do
    lib_args+=(--lib "$lib")
done

# Turn the scan outputs, which the reference leaves out, into inner wires
strip_scan_out() {
    perl -0pe 's/(module\s+\Q'"$TOP"'\E\s*\()([^;]*?)(\);)/$1 . join(",", grep { !\/^\s*scan_out\s*$\/ } split(\/,\/, $2)) . $3/e;
               s/^(\s*)output\s+(\[7:0\]\s+)?scan_out;/$1wire $2scan_out;/m' "$1" > "$2"
}

# Synthesize each version and write its reference
for version in golden candidate; do
    if [ $version = golden ]; then rtl=$GOLDEN_RTL; else rtl=$CANDIDATE_RTL; fi
    echo "Synthesis and reference of the $version RTL in $work/$version"
    rm -rf "$work/$version"
    mkdir -p "$work/$version"
    SYNTH_TOP=$TOP SYNTH_OUT=$work/$version SYNTH_THREADS=$THREADS SYNTH_LIBS="$LIBS" TECH_LEF=$TECH_LEF \
        SYNTH_SDC=$SDC SYNTH_RTL="$rtl" SYNTH_DONT_USE="$DONT_USE" SYNTH_EXE=$SYNTH_EXE "$tools/synth.sh" \
        > "$work/$version/synth.log" 2>&1 || { tail -20 "$work/$version/synth.log"; exit 1; }
    "$SYNTH_EXE" ref --top "$TOP" "${lib_args[@]}" --remove-port scan_out --threads "$THREADS" \
        --findings "$work/$version/findings.txt" -o "$work/$version/ref.v" $rtl > "$work/$version/ref.log" 2>&1 \
        || { tail -20 "$work/$version/ref.log"; exit 1; }
done

# Prove one version's reference against the other's netlist
prove() {
    local name=$1 reference=$2 netlist=$3
    local folder=$work/$name
    rm -rf "$folder"
    mkdir -p "$folder/in"
    cp "$work/$reference/ref.v" "$work/$reference/ref.v.boxes" "$folder/in/"
    strip_scan_out "$work/$netlist/$TOP.v" "$folder/in/netlist.v"
    cp -r "$work/$netlist/stages" "$folder/in/stages"

    # Let an x of the reference (a read past the end of an array) take any value, as synthesis may
    local golden_x=free
    grep -q '^x ' "$work/$reference/findings.txt" && golden_x=dont_care
    sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" -e "s|@GOLDEN_X@|$golden_x|" \
        "$tools/equiv_synthesis.yaml" > "$folder/job.yaml"
    if [ -n "${BUDGET_SECONDS:-}" ]; then
        sed -i "s|^budget_wall_s: .*|budget_wall_s: $BUDGET_SECONDS|" "$folder/job.yaml"
    fi
    echo "Equivalence of the $reference RTL and the $netlist netlist in $folder"
    local status=0
    (cd "$folder" && "$EQUIV_EXE" --config job.yaml > run.log 2>&1) || status=$?
    grep "Verdict" "$folder/run.log" | tail -1
    if [ $status -ne 0 ]; then
        grep "diagnosis" "$folder/run.log" | head -5
        echo "EQUIVALENCE FAIL: the $reference RTL and the $netlist netlist (exit $status)"
        return 1
    fi
}

failed=0
prove golden-candidate golden candidate || failed=1
prove candidate-golden candidate golden || failed=1
prove candidate-candidate candidate candidate || failed=1
if [ $failed -ne 0 ]; then
    echo "EQUIVALENCE FAIL"
    exit 1
fi
echo "EQUIVALENCE PASS: the golden and candidate RTL are equivalent through each other's netlists"
