#!/usr/bin/env bash
# Power report at rest
# Usage: scripts/power_report.sh, with POWER_DB, POWER_NETLIST, POWER_SPEF, POWER_SIGNOFF and POWER_OUT
#        naming the final database, its netlist, its parasitics, a sign-off report and the output folder.
set -uo pipefail
cd "$(dirname "$0")/.."
title=power_report
database=${POWER_DB:-build/flow/final/idetx.odb}
netlist=${POWER_NETLIST:-build/flow/final/idetx.v}
parasitics=${POWER_SPEF:-build/flow/eco/idetx.spef}
signoff_report=${POWER_SIGNOFF:-build/signoff/idetx/report.json}
out=${POWER_OUT:-build/power}
threads=${POWER_THREADS:-2}
jobs=${POWER_JOBS:-3}
settle_cycles=${POWER_SETTLE_CYCLES:-1000}
window_cycles=${POWER_WINDOW_CYCLES:-500}
scope=idetx_rest_tb/dut/gates

fail() {
  echo "FAIL $1"
  echo "$title: FAIL"
  exit 1
}

# find the tools and the inputs
for tool in openroad verilator make python3 timeout sha256sum; do
  command -v $tool > /dev/null || fail "input: $tool not found"
done
[[ -d ${FLOW_HOME:-/FLOW_HOME-not-set}/platforms/asap7 ]] || fail "input: FLOW_HOME does not hold the ASAP7 platform"
export FLOW_HOME
for file in "$database" "$netlist" "$parasitics" constraints/func.sdc signoff/idetx.limits.toml \
    scripts/power_report.tcl scripts/power_report.py tests/power/rest_tb.sv tests/power/rest_vcd.py; do
  [[ -f $file ]] || fail "input: $file is missing"
done
spef_design=$(grep -m 1 -E '^\*DESIGN ' "$parasitics" | sed -E 's/^\*DESIGN +"?([^" ]*)"?.*/\1/')
[[ $spef_design == idetx ]] || fail "input: $parasitics is a SPEF of design '${spef_design:-none}', not idetx"
grep -q -E '^module idetx *\(' "$netlist" || fail "input: $netlist has no module idetx"
flavors=$(grep -o -E '_ASAP7_75t_(SL|L|R) ' "$netlist" | sort -u | sed -E 's/_ASAP7_75t_([A-Z]+) /\1/' | tr '\n' ' ')
[[ -n $flavors ]] || fail "input: $netlist has no ASAP7 cells"
if [[ -f $signoff_report ]]; then
  echo "$title: sign-off figures from $signoff_report"
else
  echo "$title: no sign-off report at $signoff_report, its figures are not available"
fi
echo "$title: database $database, netlist $netlist, parasitics $parasitics, flavors $flavors"
rm -rf "$out/tables" "$out/power.rpt" "$out/rest.vcd"
mkdir -p "$out/tables"
printf 'database=%s\nnetlist=%s\nparasitics=%s\n' "$database" "$netlist" "$parasitics" > "$out/tables/inputs.txt"

# build and run the power bench on the netlist
tests/power/build_bench.sh "$netlist" "$out/bench" "$jobs" || fail "bench: build failed"
started=$SECONDS
timeout 1800 "$out/bench/obj/rest" +verilator+rand+reset+2 +verilator+seed+1 "+vcd=$out/bench/rest.vcd" \
  "+settle_cycles=$settle_cycles" "+window_cycles=$window_cycles" > "$out/bench/run.log" 2>&1
status=$?
grep -E "^(power_bench|ERROR)" "$out/bench/run.log"
(( status == 0 )) || fail "bench: exit $status, log in $out/bench/run.log"
grep -q "^POWER_BENCH PASS$" "$out/bench/run.log" || fail "bench: no POWER_BENCH PASS, log in $out/bench/run.log"
echo "PASS bench: $((SECONDS - started)) s"
python3 tests/power/rest_vcd.py --vcd "$out/bench/rest.vcd" --log "$out/bench/run.log" --out "$out/rest.vcd" \
  --scope "$scope" || fail "activity: the rest window cannot be taken from the VCD"

# power with OpenSTA
started=$SECONDS
POWER_DB=$database POWER_SPEF=$parasitics POWER_VCD=$out/rest.vcd POWER_SCOPE=$scope POWER_OUT=$out/tables \
  POWER_FLAVORS=$flavors timeout 3600 openroad -exit -no_init -threads "$threads" scripts/power_report.tcl \
  > "$out/power.log" 2>&1
status=$?
grep -E "^(power_report|Annotated)" "$out/power.log"
if (( status != 0 )) || ! grep -q "^power_report: SCRIPT DONE" "$out/power.log"; then
  grep -m 5 -E "^\[?ERROR|^Error" "$out/power.log"
  fail "power: openroad ended with status $status, log in $out/power.log"
fi
echo "PASS power: $((SECONDS - started)) s"

# the report
# The target of release 2.0: at most 40% of release 1.4's 26.978 mW at rest
# (run r25, runs/power_1.4_baseline.txt).
python3 scripts/power_report.py --tables "$out/tables" --signoff "$signoff_report" --limits signoff/idetx.limits.toml \
  --window "$out/bench/run.log" --inputs "$out/tables/inputs.txt" --out "$out/power.rpt" \
  --rest-limit-mw "${POWER_REST_LIMIT_MW:-10.791}" > "$out/report.log" \
  || { cat "$out/report.log"; fail "report: see the line above"; }
grep "^PASS target" "$out/report.log"
echo "$title: PASS, $out/power.rpt"
