#!/bin/bash
# Equivalence of a laid-out netlist with the RTL
set -euo pipefail

# Prove the RTL against the synthesized netlist with the stages of synthesis as hints, then that netlist
# against the laid-out one. The checker refuses symbolic links and inputs in its own folder.
mkdir -p "$WORK"
work=$(realpath "$WORK")
tools=$(realpath "$(dirname "$0")")
libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')

# Turn the scan outputs, which only the laid-out netlist drives, into inner wires
strip_scan_out() {
    perl -0pe 's/(module\s+\Q'"$TOP"'\E\s*\()([^;]*?)(\);)/$1 . join(",", grep { !\/^\s*scan_out\s*$\/ } split(\/,\/, $2)) . $3/e;
               s/^(\s*)output\s+(\[7:0\]\s+)?scan_out;/$1wire $2scan_out;/m' "$1" > "$2"
}

run_job() {
    local folder=$1 template=$2 golden_x=$3
    sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" -e "s|@GOLDEN_X@|$golden_x|" \
        "$tools/$template" > "$folder/job.yaml"
    (cd "$folder" && "$EQUIV_EXE" --config job.yaml > run.log 2>&1) && status=0 || status=$?
    grep "Verdict" "$folder/run.log" | tail -1
    if [ $status -ne 0 ]; then
        echo "Equivalence check in $folder failed with exit $status"
        exit 1
    fi
}

# RTL against the synthesized netlist
echo "Equivalence of the RTL and the synthesized netlist in $work/synthesis"
rm -rf "$work/synthesis"
mkdir -p "$work/synthesis/in"
lib_args=()
for lib in $LIBS; do
    lib_args+=(--lib "$lib")
done

# Elaborate the reference with the defines that synthesis had, which choose the window plan
define_args=()
for name in ${RTL_DEFINES:-}; do
    define_args+=(-D "$name")
done
if [ ${#define_args[@]} -gt 0 ]; then
    echo "Reference elaborated with ${define_args[*]}"
fi
"$SYNTH_EXE" ref --top "$TOP" "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$work/synthesis/in/findings.txt" -o "$work/synthesis/in/ref.v" $RTL > "$work/synthesis/ref.log" 2>&1 \
    || { tail -20 "$work/synthesis/ref.log"; exit 1; }
strip_scan_out "$SYNTHESIZED" "$work/synthesis/in/netlist.v"
cp -r "$STAGES" "$work/synthesis/in/stages"

# Let an x of the RTL (a read past the end of an array) take any value, as synthesis may
golden_x=free
if grep -q '^x ' "$work/synthesis/in/findings.txt"; then
    golden_x=dont_care
    echo "The RTL leaves values open, so x is a don't-care:"
    grep '^x ' "$work/synthesis/in/findings.txt" | sed 's/^/  /'
fi
run_job "$work/synthesis" equiv_synthesis.yaml $golden_x

# Synthesized netlist against the laid-out one
echo "Equivalence of the synthesized and the laid-out netlist in $work/layout"
rm -rf "$work/layout"
mkdir -p "$work/layout/in"
cp "$work/synthesis/in/netlist.v" "$work/layout/in/synthesized.v"
strip_scan_out "$NETLIST" "$work/layout/in/netlist.v"
run_job "$work/layout" equiv_layout.yaml free
echo "Equivalence check passed"
