#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

build=${XCHECK_BUILD:-build/own-checks/xcheck}
designs=${*:-rtr_top rtr_slice}

# Checked outputs
# Every output port is either checked or named as unchecked. Flit buses
# carry data only beside a valid, and apb_prdata is checked during the ID
# read at the end of the run.
top_checked="xp_out_valid xp_ready xm_out_valid xm_ready yp_out_valid yp_ready
  ym_out_valid ym_ready net_out_valid net_ready net_credit_out_valid net_credit_out_vc
  apb_pready apb_pslverr apb_irq scan_out"
top_unchecked="xp_out_flit xm_out_flit yp_out_flit ym_out_flit net_out_flit apb_prdata"
slice_checked="link_out_valid link_ready xbar_req_valid xbar_req_port xbar_req_vc
  xbar_cr_valid xbar_cr_vc xbar_link_up cfg_rd_data cfg_event scan_out"
slice_unchecked="link_out_flit xbar_req_flit"

replace=${XCHECK_REPLACE:-}

failed=0
for design in $designs; do
  case $design in
    rtr_top)
      checked=$top_checked
      unchecked=$top_unchecked
      extra="macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv tests/xcheck/rtr_phy_xstub.sv"
      ;;
    rtr_slice)
      checked=$slice_checked
      unchecked=$slice_unchecked
      extra="macros/fakeregfile_128x64.sv"
      ;;
    *)
      echo "reset_xcheck: unknown design $design"
      exit 1
      ;;
  esac
  out=$build/$design
  mkdir -p "$out"
  echo "reset_xcheck: $design, log in $out/sim.log"

  # Read the design's file list, with test cases in place of RTL modules
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    designs/$design.json)
  for case_file in $replace; do
    module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$case_file" | head -1)
    files=$(echo " $files " | sed "s# rtl/$module.sv # #")
    files="$files $case_file"
    echo "reset_xcheck: $module taken from $case_file"
  done

  # Match the lists against the output ports
  ports=$(sed -n "/^module $design\b/,/^);/p" rtl/$design.sv |
    sed -n 's/^ *output *logic *\(\[[^]]*\]\)\? *\([A-Za-z0-9_]*\).*/\2/p')
  for port in $ports; do
    if ! echo " $checked $unchecked " | tr '\n' ' ' | grep -q " $port "; then
      echo "reset_xcheck: output $port of $design is neither checked nor named as unchecked"
      exit 1
    fi
  done
  for name in $checked; do
    if ! echo " $ports " | tr '\n' ' ' | grep -q " $name "; then
      echo "reset_xcheck: $name is not an output of $design"
      exit 1
    fi
  done
  echo "reset_xcheck: checking" $checked

  # Write the check of the named outputs
  index=0
  {
    echo "// Written by scripts/reset_xcheck.sh"
    echo "task automatic check_outputs();"
    for name in $checked; do
      echo "  check($index, \"$name\", \$isunknown($name), \$sformatf(\"%b\", $name));"
      index=$((index + 1))
    done
    echo "endtask"
  } > "$out/outputs.svh"

  # Compile
  # Icarus reports constant selects in always_* blocks as a sorry and
  # simulates them with a wider sensitivity, which is harmless here.
  if ! iverilog -g2012 -I "$out" -s ${design}_xcheck_tb -o "$out/sim.vvp" \
      $files $extra tests/xcheck/icg_model.v tests/xcheck/${design}_xcheck_tb.sv \
      > "$out/compile.log" 2>&1; then
    grep -v 'constant selects in always_\* processes' "$out/compile.log" | head -20
    echo "reset_xcheck: $design does not compile"
    exit 1
  fi

  # Simulate
  status=0
  timeout 120 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
  grep '^XCHECK' "$out/sim.log" || true
  if [ $status -ne 0 ]; then
    echo "reset_xcheck: $design simulation stopped with status $status"
    failed=1
  elif ! grep -q "^XCHECK PASS" "$out/sim.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "reset_xcheck: FAIL"
  exit 1
fi
echo "reset_xcheck: PASS"
