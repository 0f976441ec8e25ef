#!/usr/bin/env bash
# Metal-only change: base check, spare connections and timing
# Usage: ECO_CHANGE=eco/NAME.tcl ECO_BASE_HASHES=FILE [ECO_BASE_BUILD=build] [THREADS=4] flow/metal_eco.sh
set -euo pipefail
threads=${THREADS:-4}
: "${ECO_CHANGE:?names the change script}"
: "${ECO_BASE_HASHES:?names the stage hashes of the released base}"
export ECO_CHANGE ECO_BASE_BUILD=${ECO_BASE_BUILD:-build}

# hold the base to the released one
echo "metal_eco: comparing the base in $ECO_BASE_BUILD with $ECO_BASE_HASHES"
if ! scripts/stage_hashes.sh "$ECO_BASE_BUILD" "$ECO_BASE_HASHES"; then
  echo "metal_eco: the base is not the released one, so the change would not fit its masks"
  exit 1
fi

# connect the spares and route the changed nets
openroad -exit -no_init -threads "$threads" flow/metal_eco.tcl

# timing in both modes
for mode in func shift; do
  MODE=$mode openroad -exit -no_init -threads "$threads" flow/metal_eco_timing.tcl
done
