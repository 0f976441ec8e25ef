#!/usr/bin/env bash
# Hand-off views of idetx
# Usage: flow/handoff.sh   (HANDOFF_JOBS sessions at once, 3 by default; HANDOFF_STAGE names the
#        stage whose database and GDS are handed off, final by default, and HANDOFF_OUT the folder
#        of the views, build/flow/handoff by default)
set -euo pipefail

stage=${HANDOFF_STAGE:-final}
dir=${HANDOFF_OUT:-build/flow/handoff}
export HANDOFF_STAGE=$stage HANDOFF_OUT=$dir
logs=$dir/logs
parallel=${HANDOFF_JOBS:-3}
corners=(SS TT FF)
modes=(func shift)

# clear the views of the last run
rm -rf "$dir/logs" "$dir/check" "$dir/tmp" "$dir"/idetx*.lib "$dir"/idetx*.sdc "$dir"/idetx*.lef "$dir"/idetx*.v "$dir"/idetx*.spef "$dir"/idetx.gds
mkdir -p "$logs" "$dir/check"
temp_root=$(cd "$dir" && pwd)/tmp

# constraints of each mode
for mode in "${modes[@]}"; do
  cp "constraints/integration_$mode.sdc" "$dir/idetx_$mode.sdc"
done

# layout views, netlists and parasitics
echo "handoff: layout views, log in $logs/views.log"
start=$(date +%s)
# Each session gets a temporary folder of its own.
mkdir -p "$temp_root/views"
TMPDIR=$temp_root/views openroad -exit -no_init -threads 1 flow/handoff.tcl > "$logs/views.log" 2>&1 || {
  tail -n 20 "$logs/views.log"
  echo "handoff: layout views failed"
  exit 1
}
echo "handoff: layout views done in $(( $(date +%s) - start )) s"

# one session for each corner and mode
# Each corner is loaded alone, so that no corner's clock-to-output leaks into
# another corner's model.
run_model() {
  local corner=$1 mode=$2
  local log=$logs/model_${mode}_$corner.log
  local begin
  begin=$(date +%s)
  local temp=$temp_root/model_${mode}_$corner
  mkdir -p "$temp"
  if TMPDIR=$temp CORNER=$corner MODE=$mode openroad -exit -no_init -threads 1 flow/timing_model.tcl > "$log" 2>&1 \
      && [[ -f $dir/idetx_${mode}_$corner.lib ]]; then
    echo "handoff: model $mode $corner done in $(( $(date +%s) - begin )) s"
  else
    tail -n 20 "$log"
    echo "handoff: model $mode $corner failed, log in $log"
    touch "$logs/failed_${mode}_$corner"
  fi
}

for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while (( $(jobs -rp | wc -l) >= parallel )); do
      wait -n
    done
    run_model "$corner" "$mode" &
  done
done
wait
failed=$(find "$logs" -name 'failed_*' | wc -l)
if (( failed )); then
  echo "handoff: $failed timing models failed"
  exit 1
fi
echo "handoff: every view written to $dir"
