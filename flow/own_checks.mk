# Project checks beside the sign-off command

OWN_CHECKS_BUILD := build/own-checks
OPENROAD_CHECK := openroad -no_init -threads 1 -exit

# Databases and sign-off folders
# Each level's final database once it is routed, its placed one until then,
# and the placed slice for its utilization. Flat timing reads the sign-off
# runs' netlists and parasitics.
OWN_SLICE_DB ?= $(firstword $(wildcard build/rtr_slice/6_final.odb) build/rtr_slice/3_place.odb)
OWN_SLICE_PLACED_DB ?= build/rtr_slice/3_place.odb
OWN_TOP_DB ?= $(firstword $(wildcard build/rtr_top/6_final.odb) build/rtr_top/3_place.odb)
OWN_SLICE_SIGNOFF ?= build/signoff/rtr_slice
OWN_TOP_SIGNOFF ?= build/signoff/rtr_top
OWN_TOP_FINAL_DB ?= build/rtr_top/6_final.odb
OWN_SLICE_LEF ?= build/rtr_slice/rtr_slice.lef

# Every check and every bad input
OWN_CHECKS := reset-xcheck scan-shift scan-flops slvt-share utilization-channels phy-halo flat-timing top-ir
OWN_CASES := reset-xcheck-case scan-shift-case scan-flops-case scan-chains-case slvt-share-case utilization-channels-case \
  phy-halo-case flat-timing-case top-ir-case

own-checks: $(OWN_CHECKS) $(OWN_CASES)

# Four-state reset simulation of the top and the slice (Icarus)
reset-xcheck:
	XCHECK_BUILD=$(OWN_CHECKS_BUILD)/xcheck scripts/reset_xcheck.sh rtr_top rtr_slice

# Scan shift simulation of the placed netlists (Verilator)
# The top's chains pass through the slices, so its run traces the slice
# database as well. A missing database fails.
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	SCAN_BUILD=$(OWN_CHECKS_BUILD)/scan scripts/scan_shift_sim.sh rtr_slice

scan-shift-top:
	SCAN_BUILD=$(OWN_CHECKS_BUILD)/scan scripts/scan_shift_sim.sh rtr_top

# Every top flop outside the synchronizer stages is a scan flop
scan-flops:
	env FLOORPLAN_DB=$(OWN_TOP_DB) FLOORPLAN_ITEMS="scan/*" $(OPENROAD_CHECK) scripts/check_floorplan_top.tcl

# SLVT share of each level's logic cells
slvt-share: slvt-share-slice slvt-share-top

slvt-share-slice:
	env CHECK_DB=$(OWN_SLICE_DB) $(OPENROAD_CHECK) scripts/check_slvt_share.tcl

slvt-share-top:
	env CHECK_DB=$(OWN_TOP_DB) $(OPENROAD_CHECK) scripts/check_slvt_share.tcl

# Slice utilization, and the top's channels
# The top's floorplan check already measures the channels beside the slices,
# the PHY halo and the Z macros, so only those items are judged here.
utilization-channels: utilization-slice channels-top

# The specification's 54% sizes the floorplan and is reached at placement
# (cells, taps and macros). The clock tree and hold repair add several
# points after it, so the placed database is judged.
utilization-slice:
	env CHECK_DB=$(OWN_SLICE_PLACED_DB) $(OPENROAD_CHECK) scripts/check_utilization.tcl

channels-top:
	env FLOORPLAN_DB=$(OWN_TOP_DB) FLOORPLAN_ITEMS="slices/* channels/*" \
	  $(OPENROAD_CHECK) scripts/check_floorplan_top.tcl

# PHY halo free of cells, and no metal of ours over the PHY
PHY_ITEMS := phy/halo phy/straps phy/wires phy/bumps

phy-halo:
	env FLOORPLAN_DB=$(OWN_TOP_DB) FLOORPLAN_ITEMS="$(PHY_ITEMS)" \
	  $(OPENROAD_CHECK) scripts/check_floorplan_top.tcl

# Flat timing of both levels from the sign-off runs' outputs
flat-timing:
	FLAT_BUILD=$(OWN_CHECKS_BUILD)/flat scripts/flat_timing.sh $(OWN_SLICE_SIGNOFF) $(OWN_TOP_SIGNOFF)

# Trial of the flat run on placed netlists with estimated parasitics
# A dry run signs nothing off and is no part of own-checks.
flat-timing-dry:
	env CHECK_DB=$(OWN_SLICE_DB) DRY_OUT=$(OWN_CHECKS_BUILD)/flat-dry/rtr_slice \
	  $(OPENROAD_CHECK) scripts/flat_timing_dry_inputs.tcl
	env CHECK_DB=$(OWN_TOP_DB) DRY_OUT=$(OWN_CHECKS_BUILD)/flat-dry/rtr_top \
	  $(OPENROAD_CHECK) scripts/flat_timing_dry_inputs.tcl
	FLAT_BUILD=$(OWN_CHECKS_BUILD)/flat-dry-run scripts/flat_timing.sh --dry \
	  $(OWN_CHECKS_BUILD)/flat-dry/rtr_slice $(OWN_CHECKS_BUILD)/flat-dry/rtr_top

# Static IR drop of the top with the slice supply pins cut under its vias
# The sign-off analysis draws a slice's current from one point of each whole
# M6 pin wire. Here each wire is cut into a pin under every via from the top's
# straps, with the sign-off run's power, supply and resistances.
TOP_IR_INPUTS := TOP_IR_DB=$(OWN_TOP_FINAL_DB) TOP_IR_SLICE_LEF=$(OWN_SLICE_LEF) \
  TOP_IR_SIGNOFF=$(OWN_TOP_SIGNOFF) TOP_IR_SLICE_SIGNOFF=$(OWN_SLICE_SIGNOFF)
OPENROAD_IR := openroad -no_init -threads 2 -exit

top-ir:
	env $(TOP_IR_INPUTS) TOP_IR_WORK=$(OWN_CHECKS_BUILD)/top-ir $(OPENROAD_IR) scripts/top_ir.tcl

# Bad inputs from tests/cases; each of these runs must fail
reset-xcheck-case:
	scripts/expect_failure.sh reset_sync_no_assert "XCHECK FAIL rtr_top" \
	  env XCHECK_BUILD=$(OWN_CHECKS_BUILD)/xcheck-case \
	  XCHECK_REPLACE=tests/cases/rtr_reset_sync_no_assert.sv scripts/reset_xcheck.sh rtr_top

scan-shift-case:
	scripts/expect_failure.sh scan_enable_cut "SCAN FAIL" \
	  env SCAN_BUILD=$(OWN_CHECKS_BUILD)/scan-case SCAN_EDIT=tests/cases/scan_enable_cut.tcl \
	  scripts/scan_shift_sim.sh rtr_slice

slvt-share-case:
	scripts/expect_failure.sh slvt_share_excess "FAIL slvt_share" \
	  env CHECK_DB=$(OWN_SLICE_DB) CHECK_CASE=tests/cases/slvt_share_excess.tcl \
	  $(OPENROAD_CHECK) scripts/check_slvt_share.tcl

scan-flops-case:
	scripts/expect_failure.sh scan_flop_plain "FAIL scan/flops" \
	  env FLOORPLAN_DB=$(OWN_TOP_DB) FLOORPLAN_ITEMS="scan/*" \
	  FLOORPLAN_CASE=tests/cases/scan_flop_plain.tcl $(OPENROAD_CHECK) scripts/check_floorplan_top.tcl

scan-chains-case:
	scripts/expect_failure.sh scan_chain_cut "FAIL scan/chains" \
	  env FLOORPLAN_DB=$(OWN_TOP_DB) FLOORPLAN_ITEMS="scan/*" \
	  FLOORPLAN_CASE=tests/cases/scan_chain_cut.tcl $(OPENROAD_CHECK) scripts/check_floorplan_top.tcl

utilization-channels-case: utilization-slice-case channels-top-case

utilization-slice-case:
	scripts/expect_failure.sh utilization_excess "FAIL utilization" \
	  env CHECK_DB=$(OWN_SLICE_PLACED_DB) CHECK_CASE=tests/cases/utilization_excess.tcl \
	  $(OPENROAD_CHECK) scripts/check_utilization.tcl

channels-top-case:
	scripts/expect_failure.sh top_channels_wide "FAIL channels/halo_east" \
	  env FLOORPLAN_DB=$(OWN_TOP_DB) FLOORPLAN_ITEMS="slices/* channels/*" \
	  FLOORPLAN_CASE=tests/cases/top_channels_wide.tcl $(OPENROAD_CHECK) scripts/check_floorplan_top.tcl
	grep "FAIL channels/slices_west" build/cases/top_channels_wide.log

# The broken floorplan puts a cell in the halo and a strap over the PHY, and
# the second case a signal wire.
phy-halo-case:
	scripts/expect_failure.sh phy_halo_cell "FAIL phy/halo" \
	  env FLOORPLAN_DB=$(OWN_TOP_DB) FLOORPLAN_ITEMS="$(PHY_ITEMS)" \
	  FLOORPLAN_CASE=tests/cases/floorplan_top_broken.tcl $(OPENROAD_CHECK) scripts/check_floorplan_top.tcl
	grep "FAIL phy/straps" build/cases/phy_halo_cell.log
	scripts/expect_failure.sh phy_outline_wire "FAIL phy/wires" \
	  env FLOORPLAN_DB=$(OWN_TOP_DB) FLOORPLAN_ITEMS="$(PHY_ITEMS)" \
	  FLOORPLAN_CASE=tests/cases/phy_outline_wire.tcl $(OPENROAD_CHECK) scripts/check_floorplan_top.tcl

# A top folder without parasitics, one whose constraints lost their reference
# pins, then constraints that no layout meets
flat-timing-case:
	tests/cases/flat_timing_no_parasitics.sh $(OWN_TOP_SIGNOFF) $(OWN_CHECKS_BUILD)/flat-case/rtr_top
	scripts/expect_failure.sh flat_timing_no_parasitics "FAIL missing: .*flat-case/rtr_top/parasitics/SS.spef" \
	  env FLAT_BUILD=$(OWN_CHECKS_BUILD)/flat-case/missing FLAT_RUNS=func:SS \
	  scripts/flat_timing.sh $(OWN_SLICE_SIGNOFF) $(OWN_CHECKS_BUILD)/flat-case/rtr_top
	tests/cases/flat_timing_no_reference.sh $(OWN_TOP_SIGNOFF) $(OWN_CHECKS_BUILD)/flat-case/no-reference
	scripts/expect_failure.sh flat_timing_no_reference "FAIL no reference pin for core_clk" \
	  env FLAT_BUILD=$(OWN_CHECKS_BUILD)/flat-case/reference FLAT_RUNS=func:SS \
	  scripts/flat_timing.sh $(OWN_SLICE_SIGNOFF) $(OWN_CHECKS_BUILD)/flat-case/no-reference
	scripts/expect_failure.sh flat_timing_tight "FAIL: negative slack" \
	  env FLAT_BUILD=$(OWN_CHECKS_BUILD)/flat-case/tight FLAT_RUNS=func:SS \
	  FLAT_CASE_SDC=tests/cases/flat_timing_tight.sdc \
	  scripts/flat_timing.sh $(OWN_SLICE_SIGNOFF) $(OWN_TOP_SIGNOFF)

# Slices back on their whole pin wires, VDD alone
top-ir-case:
	scripts/expect_failure.sh top_ir_unsplit "FAIL VDD: .* at u_slice_" \
	  env $(TOP_IR_INPUTS) TOP_IR_WORK=$(OWN_CHECKS_BUILD)/top-ir-case TOP_IR_NETS=VDD \
	  TOP_IR_CASE=tests/cases/top_ir_unsplit.tcl $(OPENROAD_IR) scripts/top_ir.tcl

.PHONY: own-checks reset-xcheck scan-shift scan-shift-slice scan-shift-top reset-xcheck-case \
  scan-shift-case slvt-share slvt-share-slice slvt-share-top utilization-channels \
  utilization-slice channels-top phy-halo flat-timing flat-timing-dry slvt-share-case \
  utilization-channels-case utilization-slice-case channels-top-case phy-halo-case flat-timing-case \
  top-ir top-ir-case scan-flops scan-flops-case scan-chains-case
