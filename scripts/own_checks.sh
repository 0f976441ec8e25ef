#!/usr/bin/env bash
# Own checks on the final layout
# Usage: scripts/own_checks.sh   (OWN_DB, OWN_NETLIST, OWN_GRT_REPORT, OWN_SPEF (the SRAM path check), OWN_DESIGN (design file of the
#        four-state run) and the SPEF variables of check_clock.tcl choose other inputs, OWN_OUT the
#        folder of the logs, SPARE_MODE=eco judges a database whose spares an ECO has taken)
set -uo pipefail
cd "$(dirname "$0")/.."
out=${OWN_OUT:-build/own}
logs=$out/checks
mkdir -p "$logs"

database=${OWN_DB:-build/flow/final/idetx.odb}
netlist=${OWN_NETLIST:-build/flow/final/idetx.v}
grt_report=${OWN_GRT_REPORT:-build/flow/groute/overflow.rpt}
openroad_command=(openroad -exit -no_init -threads "${THREADS:-4}")
results=()
failed=0

# run one check, show its progress and keep its log
run() {
  local name=$1
  shift
  echo "== $name"
  "$@" 2>&1 | tee "$logs/$name.log" | grep -E "^(PASS|FAIL|note:|check|four_state|scan_shift)"
  local status=${PIPESTATUS[0]}
  if (( status == 0 )); then
    results+=("PASS  $name")
  else
    results+=("FAIL  $name (exit $status, log $logs/$name.log)")
    failed=$((failed + 1))
  fi
}

command -v openroad > /dev/null || { echo "FAIL input: openroad not found"; exit 1; }

run slvt env CHECK_DB="$database" "${openroad_command[@]}" scripts/check_slvt.tcl
run hold_buffers env CHECK_DB="$database" "${openroad_command[@]}" scripts/check_hold_buffers.tcl
run overflow env -u CHECK_DB CHECK_GRT_REPORT="$grt_report" "${openroad_command[@]}" scripts/check_overflow.tcl
run utilization env CHECK_DB="$database" "${openroad_command[@]}" scripts/check_utilization.tcl
run clock env CHECK_DB="$database" "${openroad_command[@]}" scripts/check_clock.tcl
run macro_paths env CHECK_DB="$database" CHECK_SPEF="${OWN_SPEF:-build/flow/eco/idetx.spef}" \
  "${openroad_command[@]}" scripts/check_macro_paths.tcl
run spares env CHECK_DB="$database" "${openroad_command[@]}" scripts/check_spares.tcl
run four_state env FOUR_STATE_DESIGN="${OWN_DESIGN:-design.json}" FOUR_STATE_OUT="$out/four_state" \
  scripts/four_state.sh
run scan_shift env SCAN_NETLIST="$netlist" SCAN_OUT="$out/scan_shift" scripts/scan_shift.sh

# summary
echo "== summary"
printf '%s\n' "${results[@]}"
if (( failed )); then
  echo "own checks: FAIL ($failed of ${#results[@]})"
  exit 1
fi
echo "own checks: PASS (${#results[@]})"
