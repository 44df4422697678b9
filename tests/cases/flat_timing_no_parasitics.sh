#!/usr/bin/env bash
# Sign-off folder without parasitics

# Bad input for scripts/flat_timing.sh. Makes CASE_FOLDER a copy of the sign-off
# folder given first that keeps its netlist and drops its parasitics, so the
# flat run must stop on the missing file.
#   tests/cases/flat_timing_no_parasitics.sh build/signoff/rtr_top build/own-checks/flat-case/rtr_top
set -euo pipefail

source=$1
copy=$2
rm -rf "$copy"
mkdir -p "$copy/layout"
cp "$source/layout/final.v" "$copy/layout/final.v"
echo "flat_timing_no_parasitics: $copy holds the netlist of $source and no parasitics"
