#!/usr/bin/env bash
# Spare cell check on planted faults
# Usage: scripts/check_spares_faults.sh   (CHECK_DB chooses the database, by default the final one)
# Each fault is planted in a copy of the database, and the check must fail on
# it with the item named.
set -uo pipefail
cd "$(dirname "$0")/.."
database=${CHECK_DB:-build/flow/final/idetx.odb}
[[ -f $database ]] || { echo "FAIL input: $database is missing"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# fault name, item the check must fail, odb commands on the copy
faults=(
  "flavor|masters|[\$block findInst spare_0_nand20] swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]"
  "barred|masters|[\$block findInst spare_0_xor20] swapMaster [[ord::get_db] findMaster XOR2x1_ASAP7_75t_R]"
  "removed|mix|odb::dbInst_destroy [\$block findInst spare_0_xor20]"
  "untied|ties|[[\$block findInst spare_0_nor20] findITerm A] disconnect"
  "loaded|open_outputs|set net [odb::dbNet_create \$block planted]; [[\$block findInst spare_0_inv0] findITerm Y] connect \$net; [[\$block findInst spare_0_inv1] findITerm A] disconnect; [[\$block findInst spare_0_inv1] findITerm A] connect \$net"
  "released|dont_touch|[\$block findInst spare_0_buf20] setDoNotTouch 0"
  "unclocked|flops|[[\$block findInst spare_0_flop0] findITerm CLK] disconnect"
)
failed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name item commands <<< "$entry"
  # The database refuses edits of dont_touch cells, so group 0 is released
  # first, and held again after the edit unless the fault is the release.
  release='foreach inst [$block getInsts] { if {[string match spare_0_* [$inst getName]]} { $inst setDoNotTouch 0 } }
[$block findNet spare_0_tie] setDoNotTouch 0'
  hold='foreach inst [$block getInsts] { if {[string match spare_0_* [$inst getName]] && [$inst getName] ne "spare_0_buf20"} { $inst setDoNotTouch 1 } }
[$block findNet spare_0_tie] setDoNotTouch 1'
  printf 'read_db %s\nset block [ord::get_db_block]\n%s\n%s\n%s\nwrite_db %s\n' "$database" "$release" "$commands" "$hold" \
    "$work/$name.odb" > "$work/$name.tcl"
  if ! openroad -exit -no_init "$work/$name.tcl" > "$work/$name.plant.log" 2>&1 || [[ ! -f $work/$name.odb ]]; then
    echo "FAIL $name: the fault could not be planted"
    failed=$((failed + 1))
    continue
  fi
  CHECK_DB=$work/$name.odb openroad -exit -no_init scripts/check_spares.tcl > "$work/$name.log" 2>&1
  status=$?
  if (( status != 0 )) && grep -q "^FAIL $item:" "$work/$name.log"; then
    echo "PASS $name: the check failed on $item"
  else
    echo "FAIL $name: the check did not fail on $item (exit $status)"
    failed=$((failed + 1))
  fi
  rm -f "$work/$name.odb"
done
if (( failed )); then
  echo "check_spares_faults: FAIL ($failed of ${#faults[@]} faults missed)"
  exit 1
fi
echo "check_spares_faults: PASS (${#faults[@]} faults caught)"
