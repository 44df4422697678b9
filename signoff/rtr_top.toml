# Router top sign-off configuration

include = "signoff/rtr_top.limits.toml"
design = "designs/rtr_top.json"
patience = 4

# Build folders
# A partial run can point at another build or stage, for example
# -D top_build=build/top-be -D top_stage=4_cts for the logic checks alone.
[vars]
top_build = "build/rtr_top"
top_stage = "6_final"
slice_views = "build/rtr_slice"
slice_gds = "build/rtr_slice/6_final.gds"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/$top_stage.odb"
gds = "$top_build/$top_stage.gds"

# Supply feed
# The bumps are M9 block pins of VDD and VSS in the database, so the grid
# is fed there and no other source points are named.

[[mode]]
name = "func"
sdc = ["constraints/rtr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_top.shift.sdc"]

[[macro]]
name = "rtr_slice"
lef = "$slice_views/rtr_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/rtr_slice_ss.lib", typical = "$slice_views/rtr_slice_tt.lib", fast = "$slice_views/rtr_slice_ff.lib" }

[[macro]]
name = "rtr_phy"
lef = "views/rtr_phy.lef"
lib = { slow = "views/rtr_phy_ss.lib", typical = "views/rtr_phy_tt.lib", fast = "views/rtr_phy_ff.lib" }
model = ["macros/rtr_phy.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Clock-domain crossings
# Every synchronizer stage comes from rtr_sync. Gray pointers and counts
# cross the Z queues both ways; a count's top bit stands for its Gray top
# bit, which synthesis merged with it.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.irq_pending", "u_apb_regs.request", "u_z_rx_m.core_flushed",
  "u_z_rx_m.core_freed_gray", "u_z_rx_m.core_queue_acknowledge", "u_z_rx_m.core_queue_request",
  "u_z_rx_m.core_send_quiet", "u_z_rx_m.fatal_pending", "u_z_rx_m.credit_count[6]", "u_z_rx_m.credit_count[13]", "u_z_rx_m.credit_gray",
  "u_z_rx_m.g_core_sync[*].u_write_sync.gray", "u_z_rx_m.peer_ready", "u_z_rx_m.rx_open",
  "u_z_rx_m.rx_queue_acknowledge", "u_z_rx_m.rx_queue_request", "u_z_rx_m.tx_busy", "u_z_rx_m.tx_quiet",
  "u_z_rx_m.u_event_sync.toggle", "u_z_rx_m.u_init_sync.toggle", "u_z_rx_p.core_flushed",
  "u_z_rx_p.core_freed_gray", "u_z_rx_p.core_queue_acknowledge", "u_z_rx_p.core_queue_request",
  "u_z_rx_p.core_send_quiet", "u_z_rx_p.fatal_pending", "u_z_rx_p.credit_count[6]", "u_z_rx_p.credit_count[13]", "u_z_rx_p.credit_gray",
  "u_z_rx_p.g_core_sync[*].u_write_sync.gray", "u_z_rx_p.peer_ready", "u_z_rx_p.rx_open",
  "u_z_rx_p.rx_queue_acknowledge", "u_z_rx_p.rx_queue_request", "u_z_rx_p.tx_busy", "u_z_rx_p.tx_quiet",
  "u_z_rx_p.u_event_sync.toggle", "u_z_rx_p.u_init_sync.toggle", "u_z_tx_m.core_queue_acknowledge",
  "u_z_tx_m.core_queue_request", "u_z_tx_m.drop_count[5]", "u_z_tx_m.drop_gray", "u_z_tx_m.read_count[5]",
  "u_z_tx_m.read_gray", "u_z_tx_m.tx_queue_acknowledge", "u_z_tx_m.tx_queue_request", "u_z_tx_m.u_write_sync.gray",
  "u_z_tx_p.core_queue_acknowledge", "u_z_tx_p.core_queue_request", "u_z_tx_p.drop_count[5]", "u_z_tx_p.drop_gray",
  "u_z_tx_p.read_count[5]", "u_z_tx_p.read_gray", "u_z_tx_p.tx_queue_acknowledge", "u_z_tx_p.tx_queue_request",
  "u_z_tx_p.u_write_sync.gray"]
reason = "Gray queue pointers, drop counts and credit counts, queue reset request and acknowledge levels, link state levels and fatal latches, event toggles and the APB request, acknowledge and interrupt levels, each into its own rtr_sync"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_rst_sync_n", "u_apb_regs.core_alive", "u_apb_regs.u_core_alive.stage", "u_core_reset.stage"]
reason = "the core reset is asserted asynchronously and released through its three-stage synchronizer, and the APB side sees it through its own"

[[crossing]]
scheme = "reset"
from = ["zp_rx_rst_n"]
to = ["u_z_rx_p.rx_rst_n", "u_zp_rx_reset.stage"]
reason = "the Z+ receive reset is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["zm_rx_rst_n"]
to = ["u_z_rx_m.rx_rst_n", "u_zm_rx_reset.stage"]
reason = "the Z- receive reset is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["z_tx_rst_n"]
to = ["u_z_tx_m.tx_rst_n", "u_z_tx_reset.stage"]
reason = "the Z transmit reset is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["apb_rst_sync_n", "u_apb_reset.stage"]
reason = "the APB reset is released through its own synchronizer"

# Held APB words
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_word"]
to = ["u_apb_regs.write", "u_apb_regs.wdata", "u_apb_regs.count_kind", "u_apb_regs.count_port", "u_apb_regs.word"]
reason = "the APB side holds the access fields while its request is up, and the core takes them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data"]
to = ["apb_prdata"]
reason = "the core holds the read data while its acknowledge is up, and the APB side takes it when the synchronized acknowledge rises"

# Slice read data
# The search takes the slice's outputs as asynchronous, because it does not
# trace the clock through the slice's timing view.
[[crossing]]
scheme = "other"
from = ["u_slice_xp.cfg_rd_data"]
to = ["u_apb_regs.read_data"]
reason = "the X+ slice registers its configuration read data on core_clk, which also clocks read_data, so this is no crossing"

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Flit bits that synthesis ties high
[[retimed]]
registers = ["u_net_port.g_slot[*].slot_flit[0]", "req_flit[1024]", "u_inner_xbar.g_input[4].flit_q[0]",
  "u_inner_xbar.g_input[5].flit_q[0]", "u_outer_stage.tx_flit[0]", "u_outer_stage.tx_flit[4]",
  "u_outer_stage.tx_flit[256]", "u_outer_stage.tx_flit[260]"]
reason = "these flit registers have no reset and every load writes 1 into them (the DATA type bit, and the Z class bit of a transmitted flit), so synthesis replaces them with the constant and they have no partner in the netlist"

# Header bits that the link outputs always send low
[[allow]]
what = "constant_output"
names = ["xp_out_flit[1]", "xp_out_flit[31]", "xm_out_flit[1]", "xm_out_flit[31]", "yp_out_flit[1]",
  "yp_out_flit[31]", "ym_out_flit[1]", "ym_out_flit[31]", "net_out_flit[1]", "net_out_flit[31]"]
reason = "the inner links and the network port send only NULL and DATA flits, so the high type bit is 0, and header bit 31 is reserved and sent as 0"

# APB enable
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access on psel and answers with a registered pready, which can first rise in the access phase, so the enable carries nothing that the slave needs"

# Port drive and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan pins in the functional mode: no outside register samples them at speed
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]

# Scan shift: functional ports keep their functional budgets, scan ports half the shift period
[[timing.port]]
name = "xp_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "xm_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "yp_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ym_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "net_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_irq"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Coverage exclusions: code that no input can reach
[[coverage.exclude]]
module = "input_buffer"
text = ["end else if (queued_slots == 2'd0) begin"]
reason = "the slot queue empties only when all 128 slots are taken, but the admission rule stops at 120 flits, because VCs 4 and 5 are discarded at an inner input and never stored"

[[coverage.exclude]]
module = "route_config"
text = ["end else if (table_hit) begin"]
reason = "the top drives cfg_addr only with COORD, REGION or a table entry below TABLE_ENTRIES, since APB rejects every other address, so a read always hits one of the three"
