{
 "top": "rtr_slice",
 "files": [
  "rtl/rtr_pkg.sv",
  "rtl/crc32_flit.sv",
  "rtl/rtr_clock_gate.sv",
  "rtl/rtr_sram_128x64.sv",
  "rtl/route_config.sv",
  "rtl/route_compute.sv",
  "rtl/link_control.sv",
  "rtl/link_rx.sv",
  "rtl/link_tx.sv",
  "rtl/input_buffer.sv",
  "rtl/vc_select.sv",
  "rtl/rtr_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rtr_top_tb",
  "files": [
   "rtl/apb_regs.sv",
   "rtl/crc32_step.sv",
   "rtl/gray_counter_sync.sv",
   "rtl/inner_alloc.sv",
   "rtl/inner_xbar.sv",
   "rtl/net_port.sv",
   "rtl/outer_route.sv",
   "rtl/outer_stage.sv",
   "rtl/outer_staging.sv",
   "rtl/pulse_sync.sv",
   "rtl/rtr_reset_sync.sv",
   "rtl/rtr_sram_64x64.sv",
   "rtl/rtr_sync.sv",
   "rtl/rtr_top.sv",
   "rtl/z_align.sv",
   "rtl/z_queue_reset.sv",
   "rtl/z_rx.sv",
   "rtl/z_tx.sv",
   "tb/rtr_tb_pkg.sv",
   "tb/rtr_ref_model.sv",
   "tb/rtr_phy_link_pkg.sv",
   "tb/rtr_bench_pkg.sv",
   "tb/rtr_link_partner.sv",
   "tb/rtr_z_partner.sv",
   "tb/rtr_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice_xp",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=errors",
   "+test=resets",
   "+test=ready",
   "+test=discards",
   "+test=apb",
   "+test=zreset",
   "+test=zroute",
   "+test=lapse"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/rtr_ref_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rtr_slice.mk",
  "sdc": [
   "constraints/rtr_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_inner_flits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Defect-driven Locality-preserving Routing"
  ]
 }
}
