# Inner port slice sign-off configuration

include = "signoff/rtr_slice.limits.toml"
design = "designs/rtr_slice.json"

[files]
synth = "build/rtr_slice/1_synth.v"
odb = "build/rtr_slice/6_final.odb"
gds = "build/rtr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Port drive and load, as the top's port buffers and slice wiring give them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Slice budgets derived from the top and its four placements
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_req_valid"
modes = ["func"]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "xbar_req_port*"
modes = ["func"]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "xbar_req_vc*"
modes = ["func"]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "xbar_grant"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "xbar_req_flit*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_out_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_credit_ok*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_down*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_cr_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_link_up"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "port_id*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The rest of the router, simulated around the slice in the top bench
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "rtr_phy"
lef = "views/rtr_phy.lef"
lib = { slow = "views/rtr_phy_ss.lib", typical = "views/rtr_phy_tt.lib", fast = "views/rtr_phy_ff.lib" }
model = ["macros/rtr_phy.sv"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan shift: functional ports keep the largest functional budgets
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "port_id*"
modes = ["shift"]
input_ns = [0.0, 0.610]
