#!/usr/bin/env bash
# Sign-off folder whose constraints name no reference pin

# Bad input for scripts/flat_timing.sh. Makes CASE_FOLDER a copy of the sign-off
# folder given first whose effective func constraints at SS have lost their
# reference pins, with empty parasitics files in place, so the flat run must
# stop before it times anything.
#   tests/cases/flat_timing_no_reference.sh build/signoff/rtr_top build/own-checks/flat-case/no-reference
set -euo pipefail

source=$1
copy=$2
rm -rf "$copy"
mkdir -p "$copy/layout" "$copy/parasitics" "$copy/timing/func/SS"
cp "$source/layout/final.v" "$copy/layout/final.v"
: > "$copy/parasitics/SS.spef"
sed 's/ -reference_pin \[get_pins {[^}]*}\]//' "$source/timing/func/SS/effective.sdc" \
  > "$copy/timing/func/SS/effective.sdc"
echo "flat_timing_no_reference: $copy holds the netlist of $source and constraints without reference pins"
