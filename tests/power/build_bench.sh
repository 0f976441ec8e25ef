#!/usr/bin/env bash
# Power bench build
# Usage: tests/power/build_bench.sh netlist out_dir [jobs]
# The build is kept while the netlist, the bench, the models and the flags are unchanged.
set -uo pipefail
cd "$(dirname "$0")/../.."
netlist=$1
out=$2
jobs=${3:-3}

fail() {
  echo "FAIL $1"
  exit 1
}

kit=${FLOW_HOME:-/FLOW_HOME-not-set}/platforms/asap7/verilog/stdcell
[[ -d $kit ]] || fail "input: kit cell models not found at $kit"
[[ -f $netlist ]] || fail "input: netlist $netlist is missing"
command -v verilator > /dev/null || fail "input: verilator not found"

# trace the netlist's nets and the cell pins below it, instances named _N_ included
flags=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
  -Wno-ZERODLY -Wno-SPECIFYIGN --trace --trace-depth 4 --trace-underscore --cc --main --exe --prefix Vrest
  --top-module idetx_rest_tb -o rest --x-initial unique --x-assign unique --output-split-cfuncs 1000)
sources=(sim/fakeram_256x128.v sim/fakeram_256x64.v tests/power/rest_tb.sv scripts/gate_sim.py scripts/kit_models.py)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "input: $file is missing"
done

# reuse the build when its inputs match
stamp=$( (sha256sum "$netlist" "${sources[@]}" | cut -d' ' -f1; verilator --version; echo "${flags[*]}") | sha256sum | cut -d' ' -f1)
if [[ -x $out/obj/rest && -f $out/stamp && $(cat "$out/stamp") == "$stamp" ]]; then
  echo "PASS build: kept $out/obj/rest"
  exit 0
fi

# cell models, renamed netlist and port wrapper
rm -rf "$out"
mkdir -p "$out"
python3 scripts/gate_sim.py --netlist "$netlist" --kit "$kit" --out "$out" || fail "models: see the line above"

# build with Verilator
started=$SECONDS
verilator "${flags[@]}" --output-groups "$jobs" --verilate-jobs "$jobs" --Mdir "$out/obj" "$out/wrapper.v" \
  "$out/netlist.v" "$out/cells.v" sim/fakeram_256x128.v sim/fakeram_256x64.v tests/power/rest_tb.sv > "$out/verilate.log" 2>&1 \
  || fail "build: verilator failed, log in $out/verilate.log"
echo "PASS verilate: $((SECONDS - started)) s"
started=$SECONDS
make -s -C "$out/obj" -f Vrest.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/make.log" 2>&1 \
  || fail "build: make failed, log in $out/make.log"
echo "$stamp" > "$out/stamp"
echo "PASS compile: $((SECONDS - started)) s, $out/obj/rest"
