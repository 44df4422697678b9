// Router top

module rtr_top
  import rtr_pkg::*;
#(
  parameter int TABLE_ENTRIES = 72
) (
  // Clocks and resets
  input  logic                 core_clk,
  input  logic                 zp_rx_clk,
  input  logic                 zm_rx_clk,
  input  logic                 z_tx_clk,
  input  logic                 apb_clk,
  input  logic                 core_rst_n,
  input  logic                 zp_rx_rst_n,
  input  logic                 zm_rx_rst_n,
  input  logic                 z_tx_rst_n,
  input  logic                 apb_rst_n,

  // X+ link
  input  logic                 xp_in_valid,
  input  logic [FLIT_BITS-1:0] xp_in_flit,
  output logic                 xp_out_valid,
  output logic [FLIT_BITS-1:0] xp_out_flit,
  output logic                 xp_ready,
  input  logic                 xp_peer_ready,

  // X- link
  input  logic                 xm_in_valid,
  input  logic [FLIT_BITS-1:0] xm_in_flit,
  output logic                 xm_out_valid,
  output logic [FLIT_BITS-1:0] xm_out_flit,
  output logic                 xm_ready,
  input  logic                 xm_peer_ready,

  // Y+ link
  input  logic                 yp_in_valid,
  input  logic [FLIT_BITS-1:0] yp_in_flit,
  output logic                 yp_out_valid,
  output logic [FLIT_BITS-1:0] yp_out_flit,
  output logic                 yp_ready,
  input  logic                 yp_peer_ready,

  // Y- link
  input  logic                 ym_in_valid,
  input  logic [FLIT_BITS-1:0] ym_in_flit,
  output logic                 ym_out_valid,
  output logic [FLIT_BITS-1:0] ym_out_flit,
  output logic                 ym_ready,
  input  logic                 ym_peer_ready,

  // Network port
  input  logic                 net_in_valid,
  input  logic [FLIT_BITS-1:0] net_in_flit,
  output logic                 net_out_valid,
  output logic [FLIT_BITS-1:0] net_out_flit,
  output logic                 net_ready,
  input  logic                 net_peer_ready,
  output logic                 net_credit_out_valid,
  output logic [2:0]           net_credit_out_vc,
  input  logic                 net_credit_in_valid,
  input  logic [2:0]           net_credit_in_vc,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [15:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 apb_irq,

  // Scan
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // Reset synchronizers
  logic core_rst_sync_n;
  logic zp_rx_rst_sync_n;
  logic zm_rx_rst_sync_n;
  logic z_tx_rst_sync_n;
  logic apb_rst_sync_n;

  rtr_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  rtr_reset_sync #(
    .STAGES (2)
  ) u_zp_rx_reset (
    .clk         (zp_rx_clk),
    .async_rst_n (zp_rx_rst_n),
    .sync_rst_n  (zp_rx_rst_sync_n)
  );

  rtr_reset_sync #(
    .STAGES (2)
  ) u_zm_rx_reset (
    .clk         (zm_rx_clk),
    .async_rst_n (zm_rx_rst_n),
    .sync_rst_n  (zm_rx_rst_sync_n)
  );

  rtr_reset_sync #(
    .STAGES (2)
  ) u_z_tx_reset (
    .clk         (z_tx_clk),
    .async_rst_n (z_tx_rst_n),
    .sync_rst_n  (z_tx_rst_sync_n)
  );

  rtr_reset_sync #(
    .STAGES (2)
  ) u_apb_reset (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .sync_rst_n  (apb_rst_sync_n)
  );

  // Crossbar inputs, outputs and allocation
  logic [NUM_XBAR-1:0]                req_valid;
  logic [NUM_XBAR-1:0][2:0]           req_port;
  logic [NUM_XBAR-1:0][2:0]           req_vc;
  logic [NUM_XBAR-1:0][FLIT_BITS-1:0] req_flit;
  logic [NUM_XBAR-1:0]                grant;
  logic [NUM_XBAR-1:0][NUM_XBAR-1:0]  select;
  logic [NUM_XBAR-1:0]                load;
  logic [NUM_XBAR-1:0]                out_valid;
  logic [NUM_XBAR-1:0][FLIT_BITS-1:0] out_flit;
  logic                               out_z_direction;
  logic [2:0]                         out_z_vc;
  logic [3:0]                         slice_cr_valid;
  logic [3:0][2:0]                    slice_cr_vc;
  logic                               net_cr_valid;
  logic [2:0]                         net_cr_vc;
  logic [1:0]                         stage_release_valid;
  logic [1:0]                         stage_release_dateline;
  logic [NUM_PORTS*NUM_VCS-1:0]       credit_ok;
  logic [NUM_PORTS-1:0]               drop_event;

  // Configuration and status
  logic                               cfg_wr_en;
  logic [7:0]                         cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic [31:0]                        cfg_rd_data;
  logic [3:1][31:0]                   slice_rd_data;
  logic [NUM_PORTS-1:0]               link_fatal;
  logic [NUM_PORTS-1:0]               link_down;
  logic [NUM_PORTS-1:0]               link_init;
  logic [NUM_PORTS-1:0]               link_up;
  logic [NUM_PORTS-1:0][4:0]          port_event;

  // Tie the constant bits of the X and Y link outputs
  // Type bit 1 (no TRAIN flit on X or Y) and the reserved bit 31 are always 0.
  // The slice's timing view has no arc for a constant pin, so the top drives
  // these port bits itself and every other bit comes from the slice.
  logic [3:0][FLIT_BITS-1:0] slice_link_flit;

  assign xp_out_flit = {slice_link_flit[0][FLIT_BITS-1:32], 1'b0, slice_link_flit[0][30:2], 1'b0, slice_link_flit[0][0]};
  assign xm_out_flit = {slice_link_flit[1][FLIT_BITS-1:32], 1'b0, slice_link_flit[1][30:2], 1'b0, slice_link_flit[1][0]};
  assign yp_out_flit = {slice_link_flit[2][FLIT_BITS-1:32], 1'b0, slice_link_flit[2][30:2], 1'b0, slice_link_flit[2][0]};
  assign ym_out_flit = {slice_link_flit[3][FLIT_BITS-1:32], 1'b0, slice_link_flit[3][30:2], 1'b0, slice_link_flit[3][0]};

  // Inner port slices
  rtr_slice u_slice_xp (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .port_id         (2'd0),
    .link_in_valid   (xp_in_valid),
    .link_in_flit    (xp_in_flit),
    .link_peer_ready (xp_peer_ready),
    .link_out_valid  (xp_out_valid),
    .link_out_flit   (slice_link_flit[0]),
    .link_ready      (xp_ready),
    .xbar_req_valid  (req_valid[0]),
    .xbar_req_port   (req_port[0]),
    .xbar_req_vc     (req_vc[0]),
    .xbar_req_flit   (req_flit[0]),
    .xbar_cr_valid   (slice_cr_valid[0]),
    .xbar_cr_vc      (slice_cr_vc[0]),
    .xbar_link_up    (link_up[0]),
    .xbar_grant      (grant[0]),
    .xbar_credit_ok  (credit_ok),
    .xbar_out_valid  (out_valid[0]),
    .xbar_out_flit   (out_flit[0]),
    .xbar_down       (link_down),
    .cfg_wr_en       (cfg_wr_en),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rd_data     (cfg_rd_data),
    .cfg_event       (port_event[0]),
    .cfg_link_init   (link_init[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  rtr_slice u_slice_xm (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .port_id         (2'd1),
    .link_in_valid   (xm_in_valid),
    .link_in_flit    (xm_in_flit),
    .link_peer_ready (xm_peer_ready),
    .link_out_valid  (xm_out_valid),
    .link_out_flit   (slice_link_flit[1]),
    .link_ready      (xm_ready),
    .xbar_req_valid  (req_valid[1]),
    .xbar_req_port   (req_port[1]),
    .xbar_req_vc     (req_vc[1]),
    .xbar_req_flit   (req_flit[1]),
    .xbar_cr_valid   (slice_cr_valid[1]),
    .xbar_cr_vc      (slice_cr_vc[1]),
    .xbar_link_up    (link_up[1]),
    .xbar_grant      (grant[1]),
    .xbar_credit_ok  (credit_ok),
    .xbar_out_valid  (out_valid[1]),
    .xbar_out_flit   (out_flit[1]),
    .xbar_down       (link_down),
    .cfg_wr_en       (cfg_wr_en),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rd_data     (slice_rd_data[1]),
    .cfg_event       (port_event[1]),
    .cfg_link_init   (link_init[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  rtr_slice u_slice_yp (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .port_id         (2'd2),
    .link_in_valid   (yp_in_valid),
    .link_in_flit    (yp_in_flit),
    .link_peer_ready (yp_peer_ready),
    .link_out_valid  (yp_out_valid),
    .link_out_flit   (slice_link_flit[2]),
    .link_ready      (yp_ready),
    .xbar_req_valid  (req_valid[2]),
    .xbar_req_port   (req_port[2]),
    .xbar_req_vc     (req_vc[2]),
    .xbar_req_flit   (req_flit[2]),
    .xbar_cr_valid   (slice_cr_valid[2]),
    .xbar_cr_vc      (slice_cr_vc[2]),
    .xbar_link_up    (link_up[2]),
    .xbar_grant      (grant[2]),
    .xbar_credit_ok  (credit_ok),
    .xbar_out_valid  (out_valid[2]),
    .xbar_out_flit   (out_flit[2]),
    .xbar_down       (link_down),
    .cfg_wr_en       (cfg_wr_en),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rd_data     (slice_rd_data[2]),
    .cfg_event       (port_event[2]),
    .cfg_link_init   (link_init[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  rtr_slice u_slice_ym (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .port_id         (2'd3),
    .link_in_valid   (ym_in_valid),
    .link_in_flit    (ym_in_flit),
    .link_peer_ready (ym_peer_ready),
    .link_out_valid  (ym_out_valid),
    .link_out_flit   (slice_link_flit[3]),
    .link_ready      (ym_ready),
    .xbar_req_valid  (req_valid[3]),
    .xbar_req_port   (req_port[3]),
    .xbar_req_vc     (req_vc[3]),
    .xbar_req_flit   (req_flit[3]),
    .xbar_cr_valid   (slice_cr_valid[3]),
    .xbar_cr_vc      (slice_cr_vc[3]),
    .xbar_link_up    (link_up[3]),
    .xbar_grant      (grant[3]),
    .xbar_credit_ok  (credit_ok),
    .xbar_out_valid  (out_valid[3]),
    .xbar_out_flit   (out_flit[3]),
    .xbar_down       (link_down),
    .cfg_wr_en       (cfg_wr_en),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rd_data     (slice_rd_data[3]),
    .cfg_event       (port_event[3]),
    .cfg_link_init   (link_init[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // Network port
  net_port #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_net_port (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .in_valid         (net_in_valid),
    .in_flit          (net_in_flit),
    .peer_ready       (net_peer_ready),
    .ready            (net_ready),
    .out_valid        (net_out_valid),
    .out_flit         (net_out_flit),
    .credit_out_valid (net_credit_out_valid),
    .credit_out_vc    (net_credit_out_vc),
    .credit_in_valid  (net_credit_in_valid),
    .credit_in_vc     (net_credit_in_vc),
    .cfg_wr_en        (cfg_wr_en),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_link_init    (link_init[PORT_NET]),
    .cfg_event        (port_event[PORT_NET]),
    .link_fatal       (link_fatal[PORT_NET]),
    .xbar_req_valid   (req_valid[4]),
    .xbar_req_port    (req_port[4]),
    .xbar_req_vc      (req_vc[4]),
    .xbar_req_flit    (req_flit[4]),
    .xbar_grant       (grant[4]),
    .xbar_out_valid   (out_valid[4]),
    .xbar_out_flit    (out_flit[4]),
    .xbar_cr_valid    (net_cr_valid),
    .xbar_cr_vc       (net_cr_vc),
    .xbar_link_up     (link_up[PORT_NET])
  );

  // Inner allocator and crossbar
  inner_alloc u_inner_alloc (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .req_valid          (req_valid),
    .req_port           (req_port),
    .req_vc             (req_vc),
    .grant              (grant),
    .select             (select),
    .load               (load),
    .slice_cr_valid     (slice_cr_valid),
    .slice_cr_vc        (slice_cr_vc),
    .net_cr_valid       (net_cr_valid),
    .net_cr_vc          (net_cr_vc),
    .z_release_valid    (stage_release_valid),
    .z_release_dateline (stage_release_dateline),
    .link_up            (link_up[4:0]),
    .down               (link_down),
    .credit_ok_hint     (credit_ok),
    .drop_event         (drop_event)
  );

  inner_xbar u_inner_xbar (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (req_valid),
    .in_flit     (req_flit),
    .in_port     (req_port),
    .in_vc       (req_vc),
    .select      (select),
    .load        (load),
    .out_valid   (out_valid),
    .out_flit    (out_flit),
    .z_direction (out_z_direction),
    .z_vc        (out_z_vc)
  );

  // Z receive and transmit wires
  logic                 zp_receive_open;
  logic                 zp_head_new;
  logic                 zp_head_vc;
  logic                 zp_head_crc_ok;
  logic [FLIT_BITS-1:0] zp_head_flit;
  logic                 zp_other_nonempty;
  logic                 zp_pop_granted;
  logic                 zp_pop_denied;
  logic                 zp_head_switch;
  logic [1:0]           zp_credit_return;
  logic                 zp_event_corrected;
  logic                 zp_event_fatal;
  logic                 zp_event_flushed;
  logic                 zp_event_discard;
  logic [13:0]          zp_freed_gray;
  logic                 zp_send_quiet;
  logic                 zp_rx_open;
  logic                 zp_rx_peer_ready;
  logic                 zp_tx_quiet;
  logic                 zp_tx_busy;
  logic                 zp_write_valid;
  logic [FLIT_BITS-1:0] zp_write_flit;
  logic                 zp_write_ready;
  logic                 zp_tx_flushed;
  logic [127:0]         zp_phy_rx_data;
  logic [127:0]         zp_phy_tx_data;

  logic                 zm_receive_open;
  logic                 zm_head_new;
  logic                 zm_head_vc;
  logic                 zm_head_crc_ok;
  logic [FLIT_BITS-1:0] zm_head_flit;
  logic                 zm_other_nonempty;
  logic                 zm_pop_granted;
  logic                 zm_pop_denied;
  logic                 zm_head_switch;
  logic [1:0]           zm_credit_return;
  logic                 zm_event_corrected;
  logic                 zm_event_fatal;
  logic                 zm_event_flushed;
  logic                 zm_event_discard;
  logic [13:0]          zm_freed_gray;
  logic                 zm_send_quiet;
  logic                 zm_rx_open;
  logic                 zm_rx_peer_ready;
  logic                 zm_tx_quiet;
  logic                 zm_tx_busy;
  logic                 zm_write_valid;
  logic [FLIT_BITS-1:0] zm_write_flit;
  logic                 zm_write_ready;
  logic                 zm_tx_flushed;
  logic [127:0]         zm_phy_rx_data;
  logic [127:0]         zm_phy_tx_data;

  // Outer stage
  outer_stage u_outer_stage (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .cfg_wr_en              (cfg_wr_en),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .link_down              (link_down),
    .xbar_credit_ok         (credit_ok),
    .xbar_req_valid         (req_valid[5]),
    .xbar_req_port          (req_port[5]),
    .xbar_req_vc            (req_vc[5]),
    .xbar_req_flit          (req_flit[5]),
    .xbar_grant             (grant[5]),
    .xbar_out_valid         (out_valid[5]),
    .xbar_out_flit          (out_flit[5]),
    .xbar_out_direction     (out_z_direction),
    .xbar_out_vc            (out_z_vc),
    .stage_release_valid    (stage_release_valid),
    .stage_release_dateline (stage_release_dateline),
    .zp_rx_receive_open     (zp_receive_open),
    .zp_rx_link_up          (link_up[PORT_ZP]),
    .zp_rx_head_new         (zp_head_new),
    .zp_rx_head_vc          (zp_head_vc),
    .zp_rx_head_crc_ok      (zp_head_crc_ok),
    .zp_rx_head_flit        (zp_head_flit),
    .zp_rx_other_nonempty   (zp_other_nonempty),
    .zp_rx_pop_granted      (zp_pop_granted),
    .zp_rx_pop_denied       (zp_pop_denied),
    .zp_rx_head_switch      (zp_head_switch),
    .zp_rx_credit_return    (zp_credit_return),
    .zp_rx_event_corrected  (zp_event_corrected),
    .zp_rx_event_fatal      (zp_event_fatal),
    .zp_rx_event_flushed    (zp_event_flushed),
    .zp_rx_event_discard    (zp_event_discard),
    .zm_rx_receive_open     (zm_receive_open),
    .zm_rx_link_up          (link_up[PORT_ZM]),
    .zm_rx_head_new         (zm_head_new),
    .zm_rx_head_vc          (zm_head_vc),
    .zm_rx_head_crc_ok      (zm_head_crc_ok),
    .zm_rx_head_flit        (zm_head_flit),
    .zm_rx_other_nonempty   (zm_other_nonempty),
    .zm_rx_pop_granted      (zm_pop_granted),
    .zm_rx_pop_denied       (zm_pop_denied),
    .zm_rx_head_switch      (zm_head_switch),
    .zm_rx_credit_return    (zm_credit_return),
    .zm_rx_event_corrected  (zm_event_corrected),
    .zm_rx_event_fatal      (zm_event_fatal),
    .zm_rx_event_flushed    (zm_event_flushed),
    .zm_rx_event_discard    (zm_event_discard),
    .zp_tx_write_valid      (zp_write_valid),
    .zp_tx_write_flit       (zp_write_flit),
    .zp_tx_write_ready      (zp_write_ready),
    .zp_tx_event_flushed    (zp_tx_flushed),
    .zm_tx_write_valid      (zm_write_valid),
    .zm_tx_write_flit       (zm_write_flit),
    .zm_tx_write_ready      (zm_write_ready),
    .zm_tx_event_flushed    (zm_tx_flushed),
    .zp_event               (port_event[PORT_ZP]),
    .zm_event               (port_event[PORT_ZM])
  );

  // Z+ link
  z_rx u_z_rx_p (
    .rx_clk               (zp_rx_clk),
    .rx_rst_n             (zp_rx_rst_sync_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .phy_rx_data          (zp_phy_rx_data),
    .core_link_init       (link_init[PORT_ZP]),
    .core_receive_open    (zp_receive_open),
    .core_link_up         (link_up[PORT_ZP]),
    .core_link_fatal      (link_fatal[PORT_ZP]),
    .core_head_new        (zp_head_new),
    .core_head_vc         (zp_head_vc),
    .core_head_crc_ok     (zp_head_crc_ok),
    .core_head_flit       (zp_head_flit),
    .core_other_nonempty  (zp_other_nonempty),
    .core_grant           (grant[5]),
    .core_pop_granted     (zp_pop_granted),
    .core_pop_denied      (zp_pop_denied),
    .core_head_switch     (zp_head_switch),
    .core_credit_return   (zp_credit_return),
    .core_event_corrected (zp_event_corrected),
    .core_event_fatal     (zp_event_fatal),
    .core_event_flushed   (zp_event_flushed),
    .core_event_discard   (zp_event_discard),
    .core_freed_gray      (zp_freed_gray),
    .core_send_quiet      (zp_send_quiet),
    .rx_open              (zp_rx_open),
    .rx_peer_ready        (zp_rx_peer_ready),
    .tx_quiet             (zp_tx_quiet),
    .tx_busy              (zp_tx_busy)
  );

  z_tx u_z_tx_p (
    .tx_clk           (z_tx_clk),
    .tx_rst_n         (z_tx_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .core_write_valid (zp_write_valid),
    .core_write_flit  (zp_write_flit),
    .core_write_ready (zp_write_ready),
    .core_freed_gray  (zp_freed_gray),
    .core_send_quiet  (zp_send_quiet),
    .rx_open          (zp_rx_open),
    .rx_peer_ready    (zp_rx_peer_ready),
    .tx_quiet         (zp_tx_quiet),
    .tx_busy          (zp_tx_busy),
    .core_flushed     (zp_tx_flushed),
    .phy_tx_data      (zp_phy_tx_data)
  );

  // Z- link
  z_rx u_z_rx_m (
    .rx_clk               (zm_rx_clk),
    .rx_rst_n             (zm_rx_rst_sync_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .phy_rx_data          (zm_phy_rx_data),
    .core_link_init       (link_init[PORT_ZM]),
    .core_receive_open    (zm_receive_open),
    .core_link_up         (link_up[PORT_ZM]),
    .core_link_fatal      (link_fatal[PORT_ZM]),
    .core_head_new        (zm_head_new),
    .core_head_vc         (zm_head_vc),
    .core_head_crc_ok     (zm_head_crc_ok),
    .core_head_flit       (zm_head_flit),
    .core_other_nonempty  (zm_other_nonempty),
    .core_grant           (grant[5]),
    .core_pop_granted     (zm_pop_granted),
    .core_pop_denied      (zm_pop_denied),
    .core_head_switch     (zm_head_switch),
    .core_credit_return   (zm_credit_return),
    .core_event_corrected (zm_event_corrected),
    .core_event_fatal     (zm_event_fatal),
    .core_event_flushed   (zm_event_flushed),
    .core_event_discard   (zm_event_discard),
    .core_freed_gray      (zm_freed_gray),
    .core_send_quiet      (zm_send_quiet),
    .rx_open              (zm_rx_open),
    .rx_peer_ready        (zm_rx_peer_ready),
    .tx_quiet             (zm_tx_quiet),
    .tx_busy              (zm_tx_busy)
  );

  z_tx u_z_tx_m (
    .tx_clk           (z_tx_clk),
    .tx_rst_n         (z_tx_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .core_write_valid (zm_write_valid),
    .core_write_flit  (zm_write_flit),
    .core_write_ready (zm_write_ready),
    .core_freed_gray  (zm_freed_gray),
    .core_send_quiet  (zm_send_quiet),
    .rx_open          (zm_rx_open),
    .rx_peer_ready    (zm_rx_peer_ready),
    .tx_quiet         (zm_tx_quiet),
    .tx_busy          (zm_tx_busy),
    .core_flushed     (zm_tx_flushed),
    .phy_tx_data      (zm_phy_tx_data)
  );

  // PHY
  rtr_phy u_phy (
    .rx_clk_p  (zp_rx_clk),
    .rx_clk_m  (zm_rx_clk),
    .tx_clk    (z_tx_clk),
    .rx_data_p (zp_phy_rx_data),
    .rx_data_m (zm_phy_rx_data),
    .tx_data_p (zp_phy_tx_data),
    .tx_data_m (zm_phy_tx_data)
  );

  // Registers
  // Each slice returns its fatal latch in bit 0 of the configuration read data.
  assign link_fatal[3:0] = {slice_rd_data[3][0], slice_rd_data[2][0], slice_rd_data[1][0], cfg_rd_data[0]};

  apb_regs #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_sync_n),
    .core_rst_async_n (core_rst_n),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .cfg_wr_en        (cfg_wr_en),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rd_data      (cfg_rd_data),
    .link_down        (link_down),
    .link_init        (link_init),
    .link_up          (link_up),
    .link_fatal       (link_fatal),
    .port_event       (port_event),
    .drop_event       (drop_event)
  );

  // Top scan chains are stitched by the flow
  assign scan_out[15:8] = 8'd0;

endmodule
