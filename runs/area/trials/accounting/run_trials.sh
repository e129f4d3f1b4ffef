#!/bin/bash
# Layout trials one after the other

# Each trial is a clone with its diff applied, in a folder of its own name under SCRATCH
cd "${SCRATCH:-build/area-trials/layout}" || exit 1
for t in "$@"; do
  echo "== $t $(date +%T)"
  ( cd $t && make final NUM_CORES=2 > final.log 2>&1; echo "final exit $?" ; date +%T )
  ( cd $t && make signoff-timing NUM_CORES=2 > signoff_timing.log 2>&1; echo "signoff-timing exit $?"; date +%T )
done
