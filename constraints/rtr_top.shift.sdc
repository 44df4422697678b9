# Router top, scan shift mode

# Clocks
# Every clock shifts at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name zp_rx_clk -period 10000 [get_ports zp_rx_clk]
create_clock -name zm_rx_clk -period 10000 [get_ports zm_rx_clk]
create_clock -name z_tx_clk -period 10000 [get_ports z_tx_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register files by 10% because they have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Derate the PHY by 10% as well: its views carry the same figures at every
# corner, so they count as a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */rtr_phy]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */rtr_phy]

# Hold scan enable high, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Drive the clock ports too, except when the timing views are written
# The timing model would otherwise count the driving cell into every arc.
if {![info exists ::views_sdc]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk zp_rx_clk zm_rx_clk z_tx_clk apb_clk}]
}
set_load 4.0 [all_outputs]

# Mean register arrival of each clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set zp_rx [at_mean_arrival zp_rx_clk]
set zm_rx [at_mean_arrival zm_rx_clk]
set z_tx [at_mean_arrival z_tx_clk]
set apb [at_mean_arrival apb_clk]

# X and Y links
set link_inputs [get_ports {xp_in_* xp_peer_ready xm_in_* xm_peer_ready yp_in_* yp_peer_ready ym_in_* ym_peer_ready}]
set link_outputs [get_ports {xp_out_* xp_ready xm_out_* xm_ready yp_out_* yp_ready ym_out_* ym_ready}]
set_input_delay {*}$core -max 355 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 400 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Network port
set net_inputs [get_ports {net_in_* net_peer_ready net_credit_in_*}]
set net_outputs [get_ports {net_out_* net_ready net_credit_out_*}]
set_input_delay {*}$core -max 445 $net_inputs
set_input_delay {*}$core -min 0 $net_inputs
set_output_delay {*}$core -max 445 $net_outputs
set_output_delay {*}$core -min 0 $net_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan enable
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains
# Chains 0 to 11 are on core_clk, then one each on zp_rx_clk, zm_rx_clk,
# z_tx_clk and apb_clk; each port gets half of the shift period.
foreach {clock budget chains} [list $core 5000 {0 11} $zp_rx 5000 {12 12} $zm_rx 5000 {13 13} \
    $z_tx 5000 {14 14} $apb 5000 {15 15}] {
  lassign $chains first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# Resets
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain. A zero delay at its own clock leaves no input without
# one; the bounds below take the place of that timing.
foreach {clock port} [list $core core_rst_n $zp_rx zp_rx_rst_n $zm_rx zm_rx_rst_n $z_tx z_tx_rst_n $apb apb_rst_n] {
  set_input_delay {*}$clock 0 [get_ports $port]
}
# Asynchronous reset input bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 10000
# The synchronizer takes the release, so the input has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# Asynchronous reset input bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_ports zp_rx_rst_n] 10000
# The synchronizer takes the release, so the input has no hold check.
set_false_path -hold -from [get_ports zp_rx_rst_n]
# Asynchronous reset input bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_ports zm_rx_rst_n] 10000
# The synchronizer takes the release, so the input has no hold check.
set_false_path -hold -from [get_ports zm_rx_rst_n]
# Asynchronous reset input bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_ports z_tx_rst_n] 10000
# The synchronizer takes the release, so the input has no hold check.
set_false_path -hold -from [get_ports z_tx_rst_n]
# Asynchronous reset input bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] 10000
# The synchronizer takes the release, so the input has no hold check.
set_false_path -hold -from [get_ports apb_rst_n]

# Z receive into core
# Gray write pointers, Gray credit counts and synchronizer first stages:
# every bit must land within one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks zp_rx_clk] -to [get_clocks core_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks zp_rx_clk] -to [get_clocks core_clk]
# Gray pointers and synchronized levels, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks zm_rx_clk] -to [get_clocks core_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks zm_rx_clk] -to [get_clocks core_clk]

# Core into Z receive
# Freed-slot Gray counts and queue reset handshakes, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks zp_rx_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks zp_rx_clk]
# Freed-slot Gray counts and queue reset handshakes, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks zm_rx_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks zm_rx_clk]

# Core and Z transmit
# Gray write pointers and freed-slot counts into z_tx_clk, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks z_tx_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks z_tx_clk]
# Gray read pointers back into core_clk, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks z_tx_clk] -to [get_clocks core_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks z_tx_clk] -to [get_clocks core_clk]

# Z receive and Z transmit
# Receiver state levels into the transmitter, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks zp_rx_clk] -to [get_clocks z_tx_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks zp_rx_clk] -to [get_clocks z_tx_clk]
# Receiver state levels into the transmitter, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks zm_rx_clk] -to [get_clocks z_tx_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks zm_rx_clk] -to [get_clocks z_tx_clk]
# Transmitter state levels back into the receiver, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks z_tx_clk] -to [get_clocks zp_rx_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks z_tx_clk] -to [get_clocks zp_rx_clk]
# Transmitter state levels back into the receiver, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks z_tx_clk] -to [get_clocks zm_rx_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks z_tx_clk] -to [get_clocks zm_rx_clk]

# APB and core
# Request and acknowledge handshake with held data, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Acknowledge and held read data, bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 10000
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
