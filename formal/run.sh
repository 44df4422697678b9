#!/usr/bin/env bash
# Formal checks of surviving mutants
set -uo pipefail
cd "$(dirname "$0")/.."

export FORMAL_WORK=${FORMAL_WORK:-$PWD/build/formal}
limit=${FORMAL_TIMEOUT:-1200}
mkdir -p "$FORMAL_WORK/src"
failed=0

z_rx_sources="rtl/rtr_pkg.sv rtl/crc32_step.sv rtl/rtr_sync.sv rtl/gray_counter_sync.sv rtl/pulse_sync.sv
  rtl/z_align.sv rtl/z_queue_reset.sv rtl/rtr_sram_128x64.sv rtl/z_rx.sv"

# Write the mutants from the current RTL
python3 formal/mutate.py pool_up rtl/inner_alloc.sv "$FORMAL_WORK/src/inner_alloc_pool_up.sv" \
  --output 4 --vc 4 --value 1 || failed=1
python3 formal/mutate.py pool_up rtl/inner_alloc.sv "$FORMAL_WORK/src/inner_alloc_expected_fail.sv" \
  --output 4 --vc 0 --value 0 || failed=1
python3 formal/mutate.py flip_phase rtl/z_rx.sv "$FORMAL_WORK/src/z_rx_control_flip.sv" --value 0 || failed=1
python3 formal/mutate.py header_phase rtl/z_rx.sv "$FORMAL_WORK/src/z_rx_expected_fail.sv" --value 0 || failed=1
python3 formal/mutate.py seen_invert rtl/pulse_sync.sv "$FORMAL_WORK/src/pulse_sync_seen_invert.sv" --value 1 || failed=1
python3 formal/mutate.py last_invert rtl/pulse_sync.sv "$FORMAL_WORK/src/pulse_sync_expected_fail.sv" --value 1 || failed=1

# Write the bad copies for the request checks, each under its module's own name
python3 formal/mutate.py class_two rtl/route_compute.sv "$FORMAL_WORK/src/route_compute_expected_fail.sv" \
  --value 0 --name route_compute || failed=1
python3 formal/mutate.py landing_class rtl/outer_route.sv "$FORMAL_WORK/src/outer_route_expected_fail.sv" \
  --value 0 --name outer_route || failed=1
python3 formal/mutate.py second_valid rtl/vc_select.sv "$FORMAL_WORK/src/vc_select_expected_fail.sv" \
  --value 1 --name vc_select || failed=1
python3 formal/mutate.py pool_grow rtl/input_buffer.sv "$FORMAL_WORK/src/input_buffer_pool_fail.sv" \
  --value 0 --name input_buffer || failed=1
python3 formal/mutate.py slot_return rtl/input_buffer.sv "$FORMAL_WORK/src/input_buffer_free_fail.sv" \
  --value 0 --name input_buffer || failed=1
python3 formal/mutate.py write_discard rtl/input_buffer.sv "$FORMAL_WORK/src/input_buffer_good_fail.sv" \
  --value 1 --name input_buffer || failed=1
python3 formal/mutate.py tail_write rtl/input_buffer.sv "$FORMAL_WORK/src/input_buffer_shape_fail.sv" \
  --value 0 --name input_buffer || failed=1
python3 formal/mutate.py link_empty rtl/input_buffer.sv "$FORMAL_WORK/src/input_buffer_link_fail.sv" \
  --value 1 --name input_buffer || failed=1

# Write the state pairs from the current RTL
python3 formal/state_pairs.py --top inner_alloc --output "$FORMAL_WORK/src/inner_alloc_pairs.svh" \
  rtl/rtr_pkg.sv rtl/inner_alloc.sv || failed=1
python3 formal/state_pairs.py --top z_rx --verilog formal/fakeregfile_128x64_free.v \
  --output "$FORMAL_WORK/src/z_rx_control_flip_pairs.svh" --skip control_flip $z_rx_sources || failed=1
python3 formal/state_pairs.py --top z_rx --verilog formal/fakeregfile_128x64_free.v \
  --output "$FORMAL_WORK/src/z_rx_expected_fail_pairs.svh" $z_rx_sources || failed=1

if [ $failed -ne 0 ]; then
  echo "formal: FAIL, the mutants, bad copies or state pairs could not be written"
  exit 1
fi

# Run one task and compare its status with the expected one
run_task() {
  local design=$1 task=$2 expected=$3
  local name=${design}_${task}
  local log=$FORMAL_WORK/$name.log
  echo "formal: $name running, expecting $expected, log in $log"
  local start=$SECONDS
  (cd formal && timeout "$limit" sby -f -j 2 -d "$FORMAL_WORK/$name" "$design.sby" "$task") > "$log" 2>&1
  local status
  status=$(cut -d ' ' -f 1 "$FORMAL_WORK/$name/status" 2>/dev/null || echo NONE)
  grep -E "summary: (engine|successful|  failed)|DONE" "$log" | sed 's/^.*\] /  /'
  if [ "$status" = "$expected" ]; then
    echo "formal: $name $status as expected in $((SECONDS - start)) s"
  else
    echo "formal: $name MISS, status $status, expected $expected ($((SECONDS - start)) s)"
    failed=1
  fi
}

run_task inner_alloc pool_up PASS
run_task inner_alloc expected_fail FAIL
run_task z_rx control_flip PASS
run_task z_rx expected_fail FAIL
run_task init_sync seen_invert PASS
run_task init_sync no_reset FAIL
run_task init_sync expected_fail FAIL

# Check that no request asks for the network port on VC 4
for task in slice_route slice_select slice_pool slice_free slice_shape slice_link slice_good net_port outer_stage; do
  run_task request_vc "$task" PASS
  run_task request_vc "${task}_expected_fail" FAIL
done

if [ $failed -ne 0 ]; then
  echo "formal: FAIL"
  exit 1
fi
echo "formal: PASS, the three mutants proven equivalent, the request checks proven, and every bad copy caught"
