#!/usr/bin/env bash
# Testbench on a netlist with the kit's cell models
# Usage: scripts/gate_sim.sh [netlist]   (default build/flow/final/idetx.v)
#        GATE_SIM_RUNS="test=slots test=vectors" picks runs by name, GATE_SIM_STARTS="ones seed1"
#        the start states, GATE_SIM_JOBS=4 the threads, GATE_SIM_TIMEOUT=7200 the seconds a run may
#        take, GATE_SIM_OUT the build folder, GATE_SIM_DESIGN the design file that names the bench
#        (default design.json).
set -uo pipefail
cd "$(dirname "$0")/.."
title=gate_sim
netlist=${1:-build/flow/final/idetx.v}
out=${GATE_SIM_OUT:-build/own/gate_sim}
jobs=${GATE_SIM_JOBS:-4}
starts=${GATE_SIM_STARTS:-ones seed1}
run_limit_s=${GATE_SIM_TIMEOUT:-7200}
design_file=${GATE_SIM_DESIGN:-design.json}
export design_file

fail() {
  echo "FAIL $1"
  echo "$title: FAIL"
  exit 1
}

# find the tools and the inputs
for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || fail "input: $tool not found"
done
kit=${FLOW_HOME:-/FLOW_HOME-not-set}/platforms/asap7/verilog/stdcell
[[ -d $kit ]] || fail "input: kit cell models not found at $kit"
[[ -f $netlist ]] || fail "input: netlist $netlist is missing"
bench_files=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ["design_file"]))["bench"]["files"]))') \
  || fail "input: $design_file cannot be read"
bench_dir=$(dirname "${bench_files%% *}")
for file in $bench_files sim/fakeram_256x128.v sim/fakeram_256x64.v tests/cases/model_vectors.vec scripts/gate_sim.py; do
  [[ -f $file ]] || fail "input: $file is missing"
done

# runs of the testbench, named as the sign-off simulation names them
mapfile -t plusargs < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["design_file"]))["bench"]["plusargs"]))')
(( ${#plusargs[@]} > 0 )) || fail "input: $design_file lists no bench runs"
period_ns=$(python3 -c 'import json, os; print(json.load(open(os.environ["design_file"]))["clocks"][0]["period_ns"])') \
  || fail "input: $design_file gives no clock period"
selected=()
for entry in "${plusargs[@]}"; do
  name=$(sed -e 's/^+//' -e 's/ +/,/g' <<< "$entry")
  if [[ -z ${GATE_SIM_RUNS:-} || " $GATE_SIM_RUNS " == *" $name "* ]]; then
    selected+=("$entry")
  fi
done
(( ${#selected[@]} > 0 )) || fail "input: no run matches GATE_SIM_RUNS=$GATE_SIM_RUNS"
for start in $starts; do
  [[ $start == ones || $start =~ ^seed[0-9]+$ ]] || fail "input: start '$start' is neither ones nor seedN"
done
echo "$title: netlist $netlist, bench of $design_file, ${#selected[@]} runs from $starts, $jobs threads"

# cell models, renamed netlist and port wrapper
rm -rf "$out"
mkdir -p "$out/runs"
started=$SECONDS
python3 scripts/gate_sim.py --netlist "$netlist" --kit "$kit" --out "$out" || fail "models: see the line above"

# build with Verilator, as the sign-off simulation does but with the kit's models
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module idetx_tb -o bench --x-initial unique --x-assign unique --output-groups "$jobs" \
    --output-split-cfuncs 1000 --verilate-jobs "$jobs" -I"$bench_dir" \
    "$out/wrapper.v" "$out/netlist.v" "$out/cells.v" sim/fakeram_256x128.v sim/fakeram_256x64.v \
    $bench_files > "$out/verilate.log" 2>&1; then
  grep -E "%Error" "$out/verilate.log" | head -20
  fail "build: verilator failed, log in $out/verilate.log"
fi
echo "PASS verilate: $((SECONDS - started)) s"
started=$SECONDS
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/make.log" 2>&1 \
  || fail "build: make failed, log in $out/make.log"
echo "PASS compile: $((SECONDS - started)) s, $out/obj/bench"

# one run: pass only with BENCH PASS as its verdict and a clean exit
run_one() {
  local entry=$1 start=$2 name=$3
  local log="$out/runs/$name.$start.log"
  local reset=(+verilator+rand+reset+1)
  if [[ $start != ones ]]; then
    reset=(+verilator+rand+reset+2 "+verilator+seed+${start#seed}")
  fi
  local begin=$SECONDS status
  # shellcheck disable=SC2086
  timeout "$run_limit_s" "$out/obj/bench" $entry "+period_ns=$period_ns" "${reset[@]}" > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - begin))
  local verdict
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
  if (( status == 0 )) && [[ $verdict == "BENCH PASS" ]] && ! grep -q "%Error" "$log"; then
    echo "PASS $name from $start: $seconds s"
  else
    local why
    why=$(grep -m 1 -E "ERROR|%Error|watchdog" "$log" | cut -c1-160)
    (( status == 124 )) && why="timeout after $run_limit_s s"
    echo "FAIL $name from $start: $seconds s, exit $status, ${verdict:-no verdict}${why:+: $why} (log $log)"
  fi
}

# runs, several at once, each reported as it ends
results=$out/results.txt
: > "$results"
running=0
for entry in "${selected[@]}"; do
  name=$(sed -e 's/^+//' -e 's/ +/,/g' <<< "$entry")
  for start in $starts; do
    if (( running >= jobs )); then
      wait -n
      running=$((running - 1))
    fi
    run_one "$entry" "$start" "$name" | tee -a "$results" &
    running=$((running + 1))
  done
done
wait

# summary
passed=$(grep -c "^PASS" "$results")
failed=$(grep -c "^FAIL" "$results")
expected=$(( ${#selected[@]} * $(wc -w <<< "$starts") ))
(( passed + failed == expected )) || fail "runs: $((passed + failed)) of $expected runs reported"
echo "$title: $passed passed, $failed failed"
(( failed == 0 )) || fail "runs: $failed of $expected runs fail on $netlist"
echo "$title: PASS"
