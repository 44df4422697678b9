# Project checks beside the sign-off command

OWN_CHECKS_BUILD := build/own-checks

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

# Bad inputs from tests/cases; each of these runs must fail
reset-xcheck-case:
	XCHECK_BUILD=$(OWN_CHECKS_BUILD)/xcheck-case \
	  XCHECK_REPLACE=tests/cases/rtr_reset_sync_no_assert.sv scripts/reset_xcheck.sh rtr_top

scan-shift-case:
	SCAN_BUILD=$(OWN_CHECKS_BUILD)/scan-case SCAN_EDIT=tests/cases/scan_enable_cut.tcl \
	  scripts/scan_shift_sim.sh rtr_slice

.PHONY: reset-xcheck scan-shift scan-shift-slice scan-shift-top reset-xcheck-case scan-shift-case
