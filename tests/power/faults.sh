#!/usr/bin/env bash
# Power report on planted faults
# Usage: tests/power/faults.sh [output folder of a passing power report, default build/power]
# Every case must end in FAIL with its own reason. The cases on the tables and the VCD reuse the
# passing run's files, so run make power-report first.
set -uo pipefail
cd "$(dirname "$0")/../.."
title=power_faults
good=${1:-build/power}
work=$good/faults
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# run one case and require a FAIL line with the expected reason
expect_fail() {
  local name=$1 reason=$2
  shift 2
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if (( status != 0 )) && grep -q "^FAIL .*$reason" "$log"; then
    echo "PASS $name: $(grep -m 1 '^FAIL' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no FAIL line with '$reason', log in $log"
    failed=$((failed + 1))
  fi
}

for file in "$good/tables/instances.tsv" "$good/rest.vcd" "$good/bench/run.log" "$good/bench/rest.vcd"; do
  [[ -f $file ]] || { echo "FAIL input: $file is missing, run make power-report first"; echo "$title: FAIL"; exit 1; }
done
database=${POWER_DB:-build/flow/final/idetx.odb}
netlist=${POWER_NETLIST:-build/flow/final/idetx.v}
parasitics=${POWER_SPEF:-build/flow/eco/idetx.spef}

# a SPEF of another design
sed -e '2s/.*/*DESIGN "gcd"/' -e '40q' "$parasitics" > "$work/other.spef"
expect_fail other_spef "SPEF of design 'gcd'" env POWER_DB="$database" POWER_NETLIST="$netlist" \
  POWER_SPEF="$work/other.spef" POWER_OUT="$work/out" scripts/power_report.sh

# a netlist that is missing
expect_fail no_netlist "is missing" env POWER_DB="$database" POWER_NETLIST="$work/none.v" \
  POWER_SPEF="$parasitics" POWER_OUT="$work/out" scripts/power_report.sh

# a VCD with its initial values and no toggle
awk '/^#/ { times++ } times < 2 { print }' "$good/bench/rest.vcd" > "$work/flat.vcd"
expect_fail flat_vcd "no toggle" python3 tests/power/rest_vcd.py --vcd "$work/flat.vcd" \
  --log "$good/bench/run.log" --out "$work/flat_window.vcd" --scope idetx_rest_tb/dut/gates

# a bench that did not reach the rest window
grep -v -E "^(power_bench: rest window|POWER_BENCH)" "$good/bench/run.log" > "$work/short_run.log"
echo "POWER_BENCH PASS" >> "$work/short_run.log"
expect_fail no_window "rest window was not reached" python3 tests/power/rest_vcd.py --vcd "$good/bench/rest.vcd" \
  --log "$work/short_run.log" --out "$work/short_window.vcd" --scope idetx_rest_tb/dut/gates

# report on altered tables
report_on() {
  python3 scripts/power_report.py --tables "$1" --signoff "${POWER_SIGNOFF:-build/signoff/idetx/report.json}" \
    --limits signoff/idetx.limits.toml --window "$good/bench/run.log" --inputs "$good/tables/inputs.txt" \
    --out "$1/power.rpt" --rest-limit-mw "${2:-${POWER_REST_LIMIT_MW:-10.791}}"
}

# a power at rest over its target: the passing tables against a target of 1 uW
cp -r "$good/tables" "$work/over_target"
expect_fail over_target "over the target" report_on "$work/over_target" 0.001

# an unparsed line in the activity annotation
cp -r "$good/tables" "$work/unparsed"
echo "activity annotation interrupted" >> "$work/unparsed/activity.txt"
expect_fail unparsed_line "unparsed line" report_on "$work/unparsed"

# no register clocked at rest, an empty section
cp -r "$good/tables" "$work/empty"
awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $3 == "flop" { $6 = 0 } { print }' "$good/tables/instances.tsv" \
  > "$work/empty/instances.tsv"
expect_fail empty_section "no register is clocked" report_on "$work/empty"

# a window whose pins were not annotated from the VCD
cp -r "$good/tables" "$work/unannotated"
printf 'vcd         1000\nunannotated 250000\n' > "$work/unannotated/activity.txt"
expect_fail unannotated "annotated from the VCD, at least" report_on "$work/unannotated"

echo "$title: $passed cases fail as planted, $failed do not"
(( failed == 0 )) || { echo "$title: FAIL"; exit 1; }
echo "$title: PASS"
