#!/usr/bin/env bash
# Four-state reset simulation
# Usage: scripts/four_state.sh [plusargs for the stimulus, e.g. +reset_ns=40 +cycles=3000]
#        FOUR_STATE_DESIGN names the design file whose RTL runs (default design.json),
#        FOUR_STATE_OUT the build folder
set -uo pipefail
cd "$(dirname "$0")/.."
title=four_state
out=${FOUR_STATE_OUT:-build/own/four_state}
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "$title: FAIL"
  exit 1
}

# find the tools and the sources
command -v iverilog > /dev/null || fail "input: iverilog not found"
command -v vvp > /dev/null || fail "input: vvp not found"
command -v python3 > /dev/null || fail "input: python3 not found"
kit_cells=${FLOW_HOME:-/FLOW_HOME-not-set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/cases/four_state_tb.sv
design_file=${FOUR_STATE_DESIGN:-design.json}
export design_file
rtl=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ["design_file"]))["files"]))') \
  || fail "input: $design_file cannot be read"
for file in $rtl sim/fakeram_256x128.v sim/fakeram_256x64.v "$kit_cells" "$bench"; do
  [[ -f $file ]] || fail "input: $file is missing"
done
echo "$title: $(wc -w <<< "$rtl") RTL files, macro models from sim/, ICG from the kit's cell models"

# build with Icarus
# The kit's cell file is a library (-v), so only the ICG and its primitives are
# taken from it; Icarus says sorry about specify paths of cells that are not used.
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "$bench" $rtl \
    sim/fakeram_256x128.v sim/fakeram_256x64.v -v "$kit_cells" > "$out/build.log" 2>&1; then
  grep -i "error" "$out/build.log" | head -20
  fail "build: iverilog failed, log in $out/build.log"
fi
echo "PASS build: $out/four_state.vvp"

# run from X
timeout 600 vvp -n "$out/four_state.vvp" "$@" > "$out/run.log" 2>&1
status=$?
grep "^four_state:" "$out/run.log"
assertions=$(grep -c "ERROR" "$out/run.log")
if (( assertions )); then
  echo "note: $assertions assertion messages in $out/run.log"
fi
(( status == 0 )) || fail "run: vvp ended with status $status, log in $out/run.log"
verdict=$(grep -E "^FOUR_STATE (PASS|FAIL)$" "$out/run.log" | tail -n 1)
[[ -n $verdict ]] || fail "run: no verdict from the stimulus, log in $out/run.log"
if [[ $verdict != "FOUR_STATE PASS" ]]; then
  fail "control_outputs: unknown values after reset"
fi
echo "PASS control_outputs: no X or Z after reset"
echo "$title: PASS"
