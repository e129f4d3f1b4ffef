#!/bin/bash
# Port traces of a level's bench runs
set -uo pipefail

# Usage: design_trace.sh OUT DESIGN ROOT RUNS_FILE, with SRAM_MODEL_DIR, SRAM_CORE_MODELS and the variables of
# port_trace.sh from the Makefile. The RTL files, macros and defines come from the design description DESIGN,
# whose files lie under ROOT.
out=$1
design=$2
root=$3
runs_file=$4
here=$(dirname "$0")

# Read the level's sources
files=$(python3 "$here/design_sources.py" "$design" files --root "$root") || exit 1
macros=$(python3 "$here/design_sources.py" "$design" macros) || exit 1
defines=$(python3 "$here/design_sources.py" "$design" defines) || exit 1

# Take each macro's model from the kit
models=""
for macro in $macros; do
    model=$SRAM_MODEL_DIR/$macro.v
    [ -f "$model" ] || { echo "PORT TRACE FAIL: no model $model for $design"; exit 1; }
    models="$models $model"
done

export SRAM_MODELS="$SRAM_CORE_MODELS$models"
export DEFINES=$(echo $defines)
echo "$(basename "$out"): $design, defines: ${DEFINES:-none}, macros: $(echo $macros)"
# shellcheck disable=SC2086
exec "$here/port_trace.sh" "$out" "$runs_file" $files
