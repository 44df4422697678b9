{
 "top": "rtr_top",
 "files": [
  "rtl/rtr_pkg.sv",
  "rtl/apb_regs.sv",
  "rtl/crc32_flit.sv",
  "rtl/crc32_step.sv",
  "rtl/gray_counter_sync.sv",
  "rtl/inner_alloc.sv",
  "rtl/inner_xbar.sv",
  "rtl/input_buffer.sv",
  "rtl/link_control.sv",
  "rtl/link_rx.sv",
  "rtl/link_tx.sv",
  "rtl/net_port.sv",
  "rtl/outer_route.sv",
  "rtl/outer_stage.sv",
  "rtl/outer_staging.sv",
  "rtl/pulse_sync.sv",
  "rtl/route_compute.sv",
  "rtl/route_config.sv",
  "rtl/rtr_clock_gate.sv",
  "rtl/rtr_reset_sync.sv",
  "rtl/rtr_slice.sv",
  "rtl/rtr_sram_128x64.sv",
  "rtl/rtr_sram_64x64.sv",
  "rtl/rtr_sync.sv",
  "rtl/rtr_top.sv",
  "rtl/vc_select.sv",
  "rtl/z_align.sv",
  "rtl/z_queue_reset.sv",
  "rtl/z_rx.sv",
  "rtl/z_tx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "zp_rx_clk",
   "period_ns": 1.1428,
   "target_ns": 1.1428
  },
  {
   "port": "zm_rx_clk",
   "period_ns": 1.1428,
   "target_ns": 1.1428
  },
  {
   "port": "z_tx_clk",
   "period_ns": 1.1428,
   "target_ns": 1.1428
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "zp_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "zm_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "z_tx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rtr_top_tb",
  "files": [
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
  "rtr_slice",
  "rtr_phy",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rtr_top.mk",
  "sdc": [
   "constraints/rtr_top.func.sdc"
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
