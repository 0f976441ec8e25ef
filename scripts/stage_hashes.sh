#!/usr/bin/env bash
# Stage results of two builds compared
# Usage: scripts/stage_hashes.sh BUILD_A BUILD_B [STAGES...]
# Each stage's database is written as DEF and hashed, the synthesized netlist
# is hashed as it is, and the first stage whose results differ is named. Exit
# status 1 when any stage differs, 2 when a result is missing.
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 BUILD_A BUILD_B [STAGES...]" >&2
  exit 2
fi
build_a=$1
build_b=$2
shift 2
stages=("$@")
if [[ ${#stages[@]} -eq 0 ]]; then
  stages=(synth floorplan place scan clock groute route eco final)
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# write a database as DEF and hash it
stage_hash() {
  local build=$1 stage=$2 tag=$3
  if [[ $stage == synth ]]; then
    sha256sum "$build/flow/synth/idetx.v" | cut -d' ' -f1
    return
  fi
  local db=$build/flow/$stage/idetx.odb
  [[ -f $db ]] || return 1
  printf 'read_db %s\nwrite_def %s\n' "$db" "$work/$tag.def" > "$work/$tag.tcl"
  openroad -exit -no_init "$work/$tag.tcl" > "$work/$tag.log" 2>&1 || return 1
  sha256sum "$work/$tag.def" | cut -d' ' -f1
}

status=0
first=""
for stage in "${stages[@]}"; do
  echo "stage_hashes: $stage"
  hash_a=$(stage_hash "$build_a" "$stage" "a_$stage") || { echo "stage_hashes: $stage missing or unreadable in $build_a"; exit 2; }
  hash_b=$(stage_hash "$build_b" "$stage" "b_$stage") || { echo "stage_hashes: $stage missing or unreadable in $build_b"; exit 2; }
  if [[ $hash_a == "$hash_b" ]]; then
    echo "$stage equal ${hash_a:0:16}"
  else
    echo "$stage differ ${hash_a:0:16} ${hash_b:0:16}"
    if [[ -z $first ]]; then
      first=$stage
      diff "$work/a_$stage.def" "$work/b_$stage.def" 2>/dev/null | head -n 8
    fi
    status=1
  fi
done
if [[ -n $first ]]; then
  echo "stage_hashes: first difference at $first"
else
  echo "stage_hashes: ${#stages[@]} stages equal"
fi
exit $status
