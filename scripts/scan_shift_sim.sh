#!/usr/bin/env bash
# Scan shift simulation of a placed netlist
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-rtr_slice}
db=${SCAN_DB:-build/$design/3_place.odb}
build=${SCAN_BUILD:-build/own-checks/scan}
slice_db=${SCAN_SLICE_DB:-build/rtr_slice/3_place.odb}
out=$build/$design
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$out"
rm -rf "$out/obj"
echo "scan_shift: $design from $db, logs in $out"

if [ ! -f "$db" ]; then
  echo "scan_shift: FAIL, $db is missing"
  exit 1
fi

# The top's chains pass through the slices, which need their own trace
block_chains=""
netlists="$out/netlist.v"
if [ "$design" = rtr_top ]; then
  SCAN_DB=$slice_db SCAN_BUILD=$build SCAN_EDIT= "$0" rtr_slice --trace-only
  block_chains=$build/rtr_slice/chains.txt
  netlists="$netlists $build/rtr_slice/netlist.v"
fi

# Trace the chains and write the netlist
if ! env SCAN_BLOCK=$design SCAN_DB=$db SCAN_OUT=$out SCAN_BLOCK_CHAINS=$block_chains \
    SCAN_EDIT=${SCAN_EDIT:-} openroad -no_init -exit -threads 2 scripts/scan_shift_sim.tcl \
    > "$out/trace.log" 2>&1; then
  grep -E '^scan_shift:|Error' "$out/trace.log" || tail -20 "$out/trace.log"
  echo "scan_shift: FAIL, chain trace of $design stopped"
  exit 1
fi
grep '^scan_shift:' "$out/trace.log"
if [ "${2:-}" = --trace-only ]; then
  exit 0
fi

# Read cell models from the kit's typical Liberty, every threshold voltage
# The kit's Verilog models took 2 minutes to build and 35 s to run on the
# slice in Verilator, and over 4 minutes to run in Icarus. These build and
# run in under a minute.
libs=""
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE; do
    libs="$libs $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz"
  done
  libs="$libs $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
  libs="$libs $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
done
TMPDIR=/tmp yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func -ignore_miss_dir $libs; write_verilog -noattr $out/cells.v"

# Add models for the masters that Liberty leaves out
# The clock gate has no function there and the physical cells no view, so
# they get models of their own. Macros are on no chain and take the
# project's models.
models="$out/cells.v"
: > "$out/extra_cells.v"
for master in $(cat $out/masters.txt $([ "$design" = rtr_top ] && echo $build/rtr_slice/masters.txt) | sort -u); do
  if grep -q "^module $master(" "$out/cells.v"; then
    continue
  fi
  case $master in
    ICG*)
      sed "s/ICGx1_ASAP7_75t_R/$master/" tests/xcheck/icg_model.v >> "$out/extra_cells.v"
      ;;
    TAPCELL* | FILLER* | DECAP*)
      echo "module $master; endmodule" >> "$out/extra_cells.v"
      ;;
    fakeregfile_128x64 | fakeregfile_64x64)
      models="$models macros/$master.sv"
      ;;
    rtr_phy)
      models="$models tests/xcheck/rtr_phy_xstub.sv"
      ;;
    rtr_slice)
      ;;
    *)
      echo "scan_shift: FAIL, no model for $master"
      exit 1
      ;;
  esac
done
models="$models $out/extra_cells.v"

# Build the simulation
# The C++ is compiled without optimization, because the build takes most
# of the time and the shifts themselves take under a second. The models
# have no delays: a flop that took its neighbour's new bit on the same edge
# would shorten its chain, which the testbench reports as a failure.
echo "scan_shift: building with Verilator, log in $out/build.log"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" -o simulation \
    tests/scan/scan_shift_tb.sv "$out/scan_dut.sv" $netlists $models > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "scan_shift: FAIL, Verilator build of $design stopped"
  exit 1
fi
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# Shift from a random start
status=0
timeout 120 "$out/obj/simulation" +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1 || status=$?
grep '^SCAN' "$out/sim.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/sim.log"; then
  echo "scan_shift: FAIL, $design"
  exit 1
fi
echo "scan_shift: PASS, $design"
