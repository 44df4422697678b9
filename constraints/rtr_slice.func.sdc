# Slice functional constraints (ps, fF)

# Core clock
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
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
# A BUFx4 drives every data input. The slice's timing views (which set
# ::slice_input_budget) count a 100 ps transition at every data input for
# setup instead, the budget that they state as each input pin's
# max_transition, so that the top is held to it; hold keeps the BUFx4
# drive, whose sharper edge gives the shorter path. The top's wiring
# reached the slices' inputs at a median of 114 ps at SS on route 8.
if {[info exists ::slice_input_budget]} {
  set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_input_transition -max 100.0 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Drive the clock port too, except when the timing views are written
# The timing model would otherwise count the driving cell into every arc.
if {![info exists ::views_sdc]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 10.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Link ports
# The top gives its link ports 355 ps in and 400 ps out. Its port buffer and
# the few um of wire to the slice edge take about 50 ps more of the outside
# time, so the slice sees 405 ps in and 450 ps out.
set link_inputs [get_ports {link_in_valid link_in_flit[*] link_peer_ready}]
set link_outputs [get_ports {link_out_valid link_out_flit[*] link_ready}]
set_input_delay {*}$outside -max 405.0 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 450.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Request and grant loop
# One cycle runs from the request register through the top's allocator
# and back into the read address and request registers. It is split as
# 180 ps in the slice to its pins, 430 ps in the top (wire both ways and
# the arbiters with their credit check) and 252 ps from the grant pin to
# the registers, plus the 26.7 ps uncertainty.
set request_outputs [get_ports {xbar_req_valid xbar_req_port[*] xbar_req_vc[*]}]
set_output_delay {*}$outside -max 682.0 $request_outputs
set_output_delay {*}$outside -min 0.0 $request_outputs
set_input_delay {*}$outside -max 610.0 [get_ports xbar_grant]
set_input_delay {*}$outside -min 0.0 [get_ports xbar_grant]

# Head flit to the crossbar
# The flit leaves the macro about 240 ps after the clock and is muxed by
# the grant in the top, so the top needs only wire, mux and setup after
# the slice pin.
set flit_outputs [get_ports {xbar_req_flit[*]}]
set_output_delay {*}$outside -max 450.0 $flit_outputs
set_output_delay {*}$outside -min 0.0 $flit_outputs

# Crossbar output and credit hints
# These leave registers in the top and cross up to 150 um of its wiring.
set top_registered [get_ports {xbar_out_valid xbar_out_flit[*] xbar_credit_ok[*] xbar_down[*]}]
set_input_delay {*}$outside -max 450.0 $top_registered
set_input_delay {*}$outside -min 0.0 $top_registered

# Credits and link state to the top's counters
set counter_outputs [get_ports {xbar_cr_valid xbar_cr_vc[*] xbar_link_up}]
set_output_delay {*}$outside -max 450.0 $counter_outputs
set_output_delay {*}$outside -min 0.0 $counter_outputs

# Configuration bus
# The top's configuration block drives it from registers and broadcasts it
# to the four slices over up to 250 um, so it gets 300 ps.
set config_inputs [get_ports {cfg_wr_en cfg_addr[*] cfg_wdata[*] cfg_link_init}]
set_input_delay {*}$outside -max 300.0 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set config_outputs [get_ports {cfg_rd_data[*] cfg_event[*]}]
set_output_delay {*}$outside -max 400.0 $config_outputs
set_output_delay {*}$outside -min 0.0 $config_outputs

# Reset and port number
# The reset leaves the top's core reset synchronizer, which also feeds the
# top's own registers. The port number is tied in the top.
set_input_delay {*}$outside -max 400.0 [get_ports {rst_n port_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n port_id[*]}]

# Scan ports
# The scan enable is low in functional operation, so it is held there. From
# the clock tree on, the flow sets flow_scan_free to time it as an input
# instead, so that its net is buffered and hold repair covers the shift
# paths into the scan-enable and scan-in pins. The enable switches only at
# the shift rate, whose setup the shift constraints check, so the flow
# drops its setup here. The scan-in pins keep their setup and hold checks
# in either case.
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$outside -max 400.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
  # Shift-rate enable: setup belongs to the shift constraints
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Functional operation: scan enable held low
  set_case_analysis 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max 400.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
