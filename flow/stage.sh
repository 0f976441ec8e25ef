#!/usr/bin/env bash
# Flow stage runner
# Usage: flow/stage.sh STAGE OUTPUT "INPUTS" COMMAND...
set -euo pipefail

stage=$1
output=$2
inputs=$3
shift 3
dir=build/flow/$stage
stamp=$dir/inputs.sha256
mkdir -p "$dir"

# hash the inputs and the settings that change results
# A stage reruns when this differs from its last good run, so a new date on an
# unchanged file costs nothing.
hash=$({
  for file in $inputs; do
    sha256sum "$file"
  done
  echo "KARATSUBA_DEPTH=${KARATSUBA_DEPTH:-}"
} | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && -f $output && "$(cat "$stamp")" == "$hash" ]]; then
  echo "$stage: up to date"
  exit 0
fi

# run the stage and keep its log
# Its tools get a temporary folder of their own, emptied first, so that no file
# left by another build can reach the results.
rm -f "$stamp"
export TMPDIR=$PWD/$dir/tmp
rm -rf "$TMPDIR"
mkdir -p "$TMPDIR"
echo "$stage: running, log in $dir/$stage.log"
start=$(date +%s)
if ! "$@" > "$dir/$stage.log" 2>&1; then
  tail -n 20 "$dir/$stage.log"
  echo "$stage: failed"
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "$stage: $output was not written"
  exit 1
fi
echo "$hash" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
