#!/bin/bash
# Release 1.4 reference copies
# Writes the release 1.4 units that the equivalence proofs compare against, with
# their module names suffixed _1_4 so that both releases elaborate together.
# Usage: tests/formal/release_1_4/copy.sh   (needs the repository's history)
set -eu

commit=ba64ad475bcace06413355480828d7363d40ecdd
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

for unit in idetx_sram_256x128 idetx_sram_256x64 idetx_txbuf idetx_descq; do
  echo "copy.sh: $unit from ${commit:0:7}"
  {
    echo "// Release 1.4 RTL, copied from commit ${commit:0:7} with module names suffixed _1_4 (regenerate with tests/formal/release_1_4/copy.sh)"
    git -C "$root" show "$commit:rtl/$unit.sv" | sed -E 's/\b(idetx_(sram_256x128|sram_256x64|txbuf|descq))\b/\1_1_4/g'
  } > "$here/$unit.sv"
done

# apply release 2.1's row copy to the descriptor queue, which changes its cycles, so that
# the proof still compares only the SRAM clock gate
echo "copy.sh: descq_row_copy.patch on idetx_descq"
sed -i '1s/$/, with descq_row_copy.patch applied/' "$here/idetx_descq.sv"
patch --quiet --no-backup-if-mismatch "$here/idetx_descq.sv" < "$here/descq_row_copy.patch"
