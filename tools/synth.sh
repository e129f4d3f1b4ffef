#!/bin/sh
# Synthesis of the channel with gatesyn on tools/synth.tcl. Its output goes to standard output. The run fails where
# gatesyn could not run a line of the constraints (SDC-002, only a warning to gatesyn), since it then maps without
# the clock, and where it found no timed path.
# Inputs from the Makefile: SYNTH_EXE and the SYNTH_* variables that synth.tcl reads
log=$(mktemp)
"$SYNTH_EXE" tools/synth.tcl > "$log" 2>&1
status=$?
cat "$log"
if grep -q "SDC-002" "$log"; then
    echo "SYNTHESIS FAIL: a line of the constraints could not be run"
    status=1
fi
if grep -q "no path is timed" "$log"; then
    echo "SYNTHESIS FAIL: no path is timed"
    status=1
fi
grep -E "FLOW-04[0-2]" "$log" | sed 's/^/summary: /'
rm -f "$log"
exit $status
