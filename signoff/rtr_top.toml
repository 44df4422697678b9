# Router top sign-off configuration

include = "signoff/rtr_top.limits.toml"
design = "designs/rtr_top.json"
patience = 4

[files]
synth = "build/rtr_top/1_synth.v"
odb = "build/rtr_top/6_final.odb"
gds = "build/rtr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_top.shift.sdc"]

[[macro]]
name = "rtr_slice"
lef = "build/rtr_slice/rtr_slice.lef"
gds = "build/rtr_slice/6_final.gds"
lib = { slow = "build/rtr_slice/rtr_slice_ss.lib", typical = "build/rtr_slice/rtr_slice_tt.lib", fast = "build/rtr_slice/rtr_slice_ff.lib" }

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

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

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
module = "link_tx"
text = ["if (load_offer) begin"]
reason = "load_offer is ~offer_valid | sending, and sending contains offer_valid, so load_offer is always 1 and the hold arm never runs"

[[coverage.exclude]]
module = "input_buffer"
text = ["end else if (queued_slots == 2'd0) begin"]
reason = "the slot queue empties only when all 128 slots are taken, but the admission rule stops at 120 flits, because VCs 4 and 5 are discarded at an inner input and never stored"

[[coverage.exclude]]
module = "route_config"
text = ["end else if (table_hit) begin"]
reason = "the top drives cfg_addr only with COORD, REGION or a table entry below TABLE_ENTRIES, since APB rejects every other address, so a read always hits one of the three"
