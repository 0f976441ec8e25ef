#!/bin/bash
# Proofs: each task listed at the end is run with SymbiYosys under build/formal/.
# Usage: tests/formal/run.sh [task ...]   (default: every task listed below)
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

# Run one proof and read its status; anything but PASS fails, an undecided proof included
prove() {
  local name=$1
  local limit=$2
  [ "$asked" = "  " ] || [[ "$asked" == *" $name "* ]] || return 0
  ran=$((ran + 1))
  echo "formal: prove $name (limit ${limit} s)"
  timeout "$limit" sby -f -d "$out/$name" "$name.sby" > "$out/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(cat "$out/$name/status" 2>/dev/null | awk '{print $1}')
  grep -E "summary: +(engine|successful|failed|counterexample|reached)" "$out/$name.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] /  /'
  if [ $status -ne 0 ] || [ "$verdict" != "PASS" ]; then
    echo "formal: $name FAILED (${verdict:-no status}, exit $status, log $out/$name.log)"
    failures=$((failures + 1))
  else
    echo "formal: $name PASS"
  fi
}

# Transmit buffer macro access
prove txbuf_access 300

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
