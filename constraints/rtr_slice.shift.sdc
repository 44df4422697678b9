# Slice scan shift constraints (ps, fF)

# Core clock at the shift rate
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The buffer macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan ports
# The top wires the scan ports straight to its own, so each side gets 40%
# of the shift period. The enable is timed as an input rather than held
# high, so that its spread to every flop and clock gate is checked at the
# shift rate.
set_input_delay {*}$outside -max 4000.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# They take the largest functional budgets, far inside this period.
set functional_inputs [get_ports {link_* xbar_* cfg_* rst_n port_id[*]} -filter "direction == input"]
set_input_delay {*}$outside -max 610.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs

set functional_outputs [get_ports {link_* xbar_* cfg_*} -filter "direction == output"]
set_output_delay {*}$outside -max 682.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
