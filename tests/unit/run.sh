#!/bin/bash
# Unit testbenches: each bench listed at the end is built with Verilator under build/unit/ and run.
# Usage: tests/unit/run.sh [bench ...]   (default: every bench listed below)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/unit
asked=" $* "
failures=0
ran=0
mkdir -p "$out"

if ! command -v verilator > /dev/null; then
  echo "unit: verilator not found"
  exit 1
fi
kit_cells="${FLOW_HOME:-/FLOW_HOME-not-set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$kit_cells" ]; then
  echo "unit: kit cell models not found at $kit_cells"
  exit 1
fi

# Take a name only if no names were given or it is one of them
wanted() {
  [ "$asked" = "  " ] || [[ "$asked" == *" $1 "* ]]
}

# Lint one module on its own
lint() {
  local module=$1
  shift
  wanted "$module" || return 0
  ran=$((ran + 1))
  echo "unit: lint $module"
  if ! verilator --lint-only -Wall -Wno-DECLFILENAME --top-module "$module" \
      "rtl/$module.sv" "$@" > "$out/$module.lint.log" 2>&1; then
    cat "$out/$module.lint.log"
    echo "unit: lint $module FAILED"
    failures=$((failures + 1))
  fi
}

# Build one testbench with the design files it names, run it and read its verdict
bench() {
  local name=$1
  shift
  wanted "$name" || return 0
  ran=$((ran + 1))
  echo "unit: build $name"
  rm -rf "$out/$name"
  if ! verilator --binary --assert --timing --threads 1 -j 2 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-DECLFILENAME \
      --x-assign unique --x-initial unique \
      -Itests/unit --top-module "$name" --Mdir "$out/$name" -o "$name" \
      "$@" "tests/unit/$name.sv" \
      -v sim/fakeram_256x128.v -v sim/fakeram_256x64.v -v "$kit_cells" \
      > "$out/$name.build.log" 2>&1; then
    tail -20 "$out/$name.build.log"
    echo "unit: build $name FAILED"
    failures=$((failures + 1))
    return
  fi
  echo "unit: run $name"
  timeout 60 "$out/$name/$name" +verilator+rand+reset+2 +verilator+seed+7 > "$out/$name.log" 2>&1
  local status=$?
  grep -v "^- " "$out/$name.log"
  if [ $status -ne 0 ] || ! grep -v "^- " "$out/$name.log" | tail -n 1 | grep -Eq "^[1-9][0-9]* passed, 0 failed$"; then
    echo "unit: $name FAILED (exit $status)"
    failures=$((failures + 1))
  fi
}

# Infrastructure
bench passthru_tb rtl/idetx_passthru.sv
bench reset_sync_tb rtl/idetx_reset_sync.sv rtl/idetx_sync.sv
lint idetx_sram_256x128 tests/unit/fakeram_256x128.sv tests/unit/clock_gate_model.sv
lint idetx_sram_256x64 tests/unit/fakeram_256x64.sv tests/unit/clock_gate_model.sv
bench sram_tb rtl/idetx_sram_256x128.sv rtl/idetx_sram_256x64.sv rtl/idetx_clock_gate.sv
bench clock_gate_tb rtl/idetx_clock_gate.sv
bench regs_tb rtl/idetx_regs.sv rtl/idetx_clock_gate.sv
bench apb_tb rtl/idetx_apb.sv rtl/idetx_regs.sv rtl/idetx_sync.sv rtl/idetx_reset_sync.sv rtl/idetx_clock_gate.sv

# GHASH and key load
lint idetx_ghash_lane tests/unit/clock_gate_model.sv
lint idetx_ghash_acc tests/unit/clock_gate_model.sv
lint idetx_keyload tests/unit/clock_gate_model.sv
bench ghash_lane_tb rtl/idetx_ghash_lane.sv tests/unit/clock_gate_model.sv
bench ghash_acc_tb rtl/idetx_ghash_lane.sv rtl/idetx_ghash_acc.sv tests/unit/clock_gate_model.sv
bench keyload_tb rtl/idetx_keyload.sv tests/unit/clock_gate_model.sv

# Transmit buffer, descriptor queue and link-layer output
lint idetx_txbuf rtl/idetx_sram_256x128.sv tests/unit/fakeram_256x128.sv tests/unit/clock_gate_model.sv
lint idetx_descq tests/unit/descq_lint.vlt rtl/idetx_sram_256x64.sv tests/unit/fakeram_256x64.sv tests/unit/clock_gate_model.sv
lint idetx_ll_tx tests/unit/clock_gate_model.sv
bench back_tb rtl/idetx_txbuf.sv rtl/idetx_descq.sv rtl/idetx_ll_tx.sv rtl/idetx_sram_256x128.sv rtl/idetx_sram_256x64.sv tests/unit/fakeram_256x128.sv tests/unit/fakeram_256x64.sv tests/unit/clock_gate_model.sv
bench ll_credit_tb rtl/idetx_txbuf.sv rtl/idetx_descq.sv rtl/idetx_ll_tx.sv rtl/idetx_sram_256x128.sv rtl/idetx_sram_256x64.sv tests/unit/fakeram_256x128.sv tests/unit/fakeram_256x64.sv tests/unit/clock_gate_model.sv
bench descq_tb rtl/idetx_txbuf.sv rtl/idetx_descq.sv rtl/idetx_ll_tx.sv rtl/idetx_sram_256x128.sv rtl/idetx_sram_256x64.sv tests/unit/fakeram_256x128.sv tests/unit/fakeram_256x64.sv tests/unit/clock_gate_model.sv

# Front end: S1 to S3 and the tag queues
# The bench calls the GCM reference functions in several places, and a low
# unroll count keeps their expansion and the compile short.
lint idetx_tl_rx tests/unit/clock_gate_model.sv
lint idetx_tag_queue tests/unit/clock_gate_model.sv
lint idetx_cipher tests/unit/clock_gate_model.sv
lint idetx_xbar tests/unit/clock_gate_model.sv
bench front_tb --unroll-count 4 rtl/idetx_tl_rx.sv rtl/idetx_tag_queue.sv rtl/idetx_cipher.sv rtl/idetx_xbar.sv tests/unit/clock_gate_model.sv

if [ $ran -eq 0 ]; then
  echo "unit: nothing matched:$asked"
  exit 1
fi
if [ $failures -ne 0 ]; then
  echo "unit: $failures FAILED"
  exit 1
fi
echo "unit: all passed"
