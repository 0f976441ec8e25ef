#!/usr/bin/env bash
# STATUS.IDLE change: base check, spare connections and timing
set -euo pipefail
threads=${THREADS:-4}

# hold the rebuilt base to the released one
echo "idle: comparing the base with eco/base_hashes.txt"
if ! scripts/stage_hashes.sh build eco/base_hashes.txt; then
  echo "idle: the base is not the released one, so the change would not fit its masks"
  exit 1
fi

# connect the spares and route the changed nets
openroad -exit -no_init -threads "$threads" flow/idle_eco.tcl

# timing in both modes
for mode in func shift; do
  MODE=$mode openroad -exit -no_init -threads "$threads" flow/idle_timing.tcl
done
