#!/bin/bash
# Proofs: each task listed at the end is run with SymbiYosys under build/formal/.
# Usage: tests/formal/run.sh [proof or proof_task ...]   (default: every one listed below)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/formal
asked=" $* "
failures=0
ran=0
mkdir -p "$out"
cd "$root/tests/formal"

if ! command -v sby > /dev/null; then
  echo "formal: sby not found"
  exit 1
fi

# Run one proof, or one task of it, and read its status
# A proof passes only on PASS, so an undecided proof fails. A fault check (expect FAIL)
# passes only when the proof finds a counterexample to the assertion that it names.
check() {
  local expect=$1
  local name=$2
  local limit=$3
  local task=${4:-}
  local assertion=${5:-}
  local run=$name${task:+_$task}
  [ "$asked" = "  " ] || [[ "$asked" == *" $name "* ]] || [[ "$asked" == *" $run "* ]] || return 0
  ran=$((ran + 1))
  echo "formal: $run, expect $expect (limit ${limit} s)"
  local start=$SECONDS
  rm -rf "${out:?}/$run"
  timeout "$limit" sby -f -d "$out/$run" "$name.sby" $task > "$out/$run.log" 2>&1
  local status=$?
  local verdict
  verdict=$(cat "$out/$run/status" 2>/dev/null | awk '{print $1}')
  grep -E "summary: +(engine|successful|failed|counterexample|reached)" "$out/$run.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] /  /'
  if [ "$verdict" != "$expect" ] || { [ "$expect" = PASS ] && [ $status -ne 0 ]; } \
      || { [ -n "$assertion" ] && ! grep -q "failed assertion .*$assertion" "$out/$run.log"; }; then
    echo "formal: $run FAILED (${verdict:-no status}, exit $status, $((SECONDS - start)) s, log $out/$run.log)"
    failures=$((failures + 1))
    return 1
  else
    echo "formal: $run $verdict as expected ($((SECONDS - start)) s)"
  fi
}

prove() {
  check PASS "$@"
}

# Start a check in the background, and later wait for it and print its lines
spawned=()
spawn() {
  local run=$2${4:+_$4}
  check "$@" > "$out/$run.summary" 2>&1 &
  spawned+=("$!:$run")
}

collect() {
  local entry
  for entry in "${spawned[@]}"; do
    wait "${entry%%:*}" || failures=$((failures + 1))
    if [ -s "$out/${entry#*:}.summary" ]; then
      ran=$((ran + 1))
      cat "$out/${entry#*:}.summary"
    fi
  done
  spawned=()
}

# Transmit buffer macro access
prove txbuf_access 300

# Release 2.0's SRAM clock gates against release 1.4, wrappers and units with their macros
prove sram_256x128_equiv 120 release
prove sram_256x64_equiv 120 release
prove descq_equiv 300 release

# The same proofs on a gate that stays open (a mutant that changes no output), and on a
# gate that drops every write to row 0 (a fault that each proof must find)
mutants=$out/mutants
mkdir -p "$mutants/gate_open" "$mutants/drop_access"
for width in 128 64; do
  wrapper=$root/rtl/idetx_sram_256x$width.sv
  sed "s/assign gate_enable = ce;/assign gate_enable = 1'b1;/" "$wrapper" > "$mutants/gate_open/idetx_sram_256x$width.sv"
  sed "s/assign gate_enable = ce;/assign gate_enable = ce \&\& !(we \&\& addr == 8'd0);/" "$wrapper" \
    > "$mutants/drop_access/idetx_sram_256x$width.sv"
  if cmp -s "$wrapper" "$mutants/gate_open/idetx_sram_256x$width.sv" \
      || cmp -s "$wrapper" "$mutants/drop_access/idetx_sram_256x$width.sv"; then
    echo "formal: the gate enable of idetx_sram_256x$width is no longer 'assign gate_enable = ce;', mutants not made"
    failures=$((failures + 1))
  fi
done
prove sram_256x128_equiv 120 gate_open
prove sram_256x64_equiv 120 gate_open
prove descq_equiv 300 gate_open

# Run the two transmit buffer proofs side by side, two solver processes each
spawn PASS txbuf_equiv 900 release
spawn PASS txbuf_equiv 900 gate_open
collect
check FAIL sram_256x128_equiv 120 drop_access same_access
check FAIL sram_256x64_equiv 120 drop_access same_access
check FAIL descq_equiv 300 drop_access same_access
check FAIL txbuf_equiv 300 drop_access same_access

# S1 beat stream from the header parse, then crossbar group 6 under that stream
prove s1_stream 600
prove xbar_group6 300

if [ $ran -eq 0 ]; then
  echo "formal: nothing matched:$asked"
  exit 1
fi
if [ $failures -ne 0 ]; then
  echo "formal: $failures FAILED"
  exit 1
fi
echo "formal: all passed"
