# Setup margin no layout can meet

# Bad input for scripts/flat_timing.sh (FLAT_CASE_SDC), read after the mode's
# own constraints. A setup uncertainty of twice the slowest period on every
# clock must leave negative setup slack in both modes.

set_clock_uncertainty -setup 20000 [all_clocks]
