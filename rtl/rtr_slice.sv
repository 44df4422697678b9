// Inner port slice

module rtr_slice
  import rtr_pkg::*;
#(
  parameter int TABLE_ENTRIES = 72
) (
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic [1:0]                   port_id,

  // Link
  input  logic                         link_in_valid,
  input  logic [FLIT_BITS-1:0]         link_in_flit,
  input  logic                         link_peer_ready,
  output logic                         link_out_valid,
  output logic [FLIT_BITS-1:0]         link_out_flit,
  output logic                         link_ready,

  // Crossbar
  output logic                         xbar_req_valid,
  output logic [2:0]                   xbar_req_port,
  output logic [2:0]                   xbar_req_vc,
  output logic [FLIT_BITS-1:0]         xbar_req_flit,
  output logic                         xbar_cr_valid,
  output logic [2:0]                   xbar_cr_vc,
  output logic                         xbar_link_up,
  input  logic                         xbar_grant,
  input  logic [NUM_PORTS*NUM_VCS-1:0] xbar_credit_ok,
  input  logic                         xbar_out_valid,
  input  logic [FLIT_BITS-1:0]         xbar_out_flit,
  input  logic [NUM_PORTS-1:0]         xbar_down,

  // Configuration
  input  logic                         cfg_wr_en,
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic [31:0]                  cfg_rd_data,
  output logic [4:0]                   cfg_event,
  input  logic                         cfg_link_init,

  // Scan
  input  logic                         scan_en,
  input  logic [1:0]                   scan_in,
  output logic [1:0]                   scan_out
);

  // Hold the configuration
  logic                       fatal_pending;
  region_cfg_t                region_cfg;
  logic [TABLE_ENTRIES*5-1:0] route_table;

  route_config #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_config (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_wr_en   (cfg_wr_en),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rd_data (cfg_rd_data),
    .link_fatal  (fatal_pending),
    .region_cfg  (region_cfg),
    .route_table (route_table)
  );

  // Track the link state
  logic link_init;
  logic receiver_open;
  logic flush;
  logic send_ack;
  logic link_up;
  logic peer_ready;
  logic rx_fatal;
  logic rx_ack;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_init <= 1'b0;
    end else begin
      link_init <= cfg_link_init;
    end
  end

  link_control u_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .fatal         (rx_fatal),
    .link_init     (link_init),
    .peer_ready    (peer_ready),
    .ack_received  (rx_ack),
    .receiver_open (receiver_open),
    .flush         (flush),
    .send_ack      (send_ack),
    .link_up       (link_up),
    .fatal_pending (fatal_pending)
  );

  assign link_ready = receiver_open;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      xbar_link_up <= 1'b0;
    end else begin
      xbar_link_up <= link_up;
    end
  end

  // Receive and route, stages 1 and 2
  logic [1:0]           dest_x;
  logic [1:0]           dest_y;
  logic [2:0]           dest_z;
  logic [6:0]           region;
  logic [2:0]           arrival_vc;
  logic [2:0]           route_port;
  logic [2:0]           route_vc;
  logic                 route_discard;
  logic                 rx_data_valid;
  logic                 rx_crc_error;
  logic                 rx_discard;
  logic [2:0]           rx_in_vc;
  logic [2:0]           rx_out_port;
  logic [2:0]           rx_out_vc;
  logic [FLIT_BITS-1:0] rx_flit;
  logic                 rx_corrected;

  link_rx u_rx (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .link_in_valid   (link_in_valid),
    .link_in_flit    (link_in_flit),
    .link_peer_ready (link_peer_ready),
    .receiver_open   (receiver_open),
    .dest_x          (dest_x),
    .dest_y          (dest_y),
    .dest_z          (dest_z),
    .region          (region),
    .arrival_vc      (arrival_vc),
    .route_port      (route_port),
    .route_vc        (route_vc),
    .route_discard   (route_discard),
    .data_valid      (rx_data_valid),
    .crc_error       (rx_crc_error),
    .discard         (rx_discard),
    .in_vc           (rx_in_vc),
    .out_port        (rx_out_port),
    .out_vc          (rx_out_vc),
    .flit            (rx_flit),
    .ack_received    (rx_ack),
    .fatal           (rx_fatal),
    .corrected       (rx_corrected),
    .credit_valid    (xbar_cr_valid),
    .credit_vc       (xbar_cr_vc),
    .peer_ready      (peer_ready)
  );

  route_compute #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_route (
    .in_port     ({1'b0, port_id}),
    .region_cfg  (region_cfg),
    .route_table (route_table),
    .dest_x      (dest_x),
    .dest_y      (dest_y),
    .dest_z      (dest_z),
    .region      (region),
    .in_vc       (arrival_vc),
    .out_port    (route_port),
    .out_vc      (route_vc),
    .discard     (route_discard)
  );

  // Store and request, stages 3 and 4
  logic                          read_enable;
  logic [6:0]                    read_slot;
  logic [2:0]                    request_vc;
  logic                          pop_valid;
  logic                          pop_stale;
  logic [2:0]                    pop_vc;
  logic [6:0]                    pop_slot;
  logic [NUM_VCS*3-1:0]          window_valid;
  logic [NUM_VCS*3*13-1:0]       window_entry;
  logic                          release_valid;
  logic [2:0]                    release_vc;
  logic                          discard_credit_valid;
  logic [2:0]                    discard_credit_vc;
  logic                          crc_discard;
  logic                          buffer_discard;
  logic                          flushed;
  logic                          output_dropped;

  input_buffer u_buffer (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .arrival_valid        (rx_data_valid),
    .arrival_crc_error    (rx_crc_error),
    .arrival_discard      (rx_discard),
    .arrival_vc           (rx_in_vc),
    .arrival_port         (rx_out_port),
    .arrival_out_vc       (rx_out_vc),
    .arrival_flit         (rx_flit),
    .receiver_open        (receiver_open),
    .flush                (flush),
    .output_dropped       (output_dropped),
    .read_enable          (read_enable),
    .read_slot            (read_slot),
    .read_flit            (xbar_req_flit),
    .request_vc           (request_vc),
    .pop_valid            (pop_valid),
    .pop_stale            (pop_stale),
    .pop_vc               (pop_vc),
    .pop_slot             (pop_slot),
    .window_valid         (window_valid),
    .window_entry         (window_entry),
    .release_valid        (release_valid),
    .release_vc           (release_vc),
    .discard_credit_valid (discard_credit_valid),
    .discard_credit_vc    (discard_credit_vc),
    .crc_discard          (crc_discard),
    .route_discard        (buffer_discard),
    .flushed              (flushed)
  );

  vc_select u_select (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .window_valid (window_valid),
    .window_entry (window_entry),
    .credit_ok    (xbar_credit_ok),
    .down         (xbar_down),
    .grant        (xbar_grant),
    .req_valid    (xbar_req_valid),
    .req_port     (xbar_req_port),
    .req_vc       (xbar_req_vc),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .request_vc   (request_vc),
    .pop_valid    (pop_valid),
    .pop_stale    (pop_stale),
    .pop_vc       (pop_vc),
    .pop_slot     (pop_slot)
  );

  // Send on the link, stages 6 and 7
  link_tx u_tx (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .xbar_out_valid       (xbar_out_valid),
    .xbar_out_flit        (xbar_out_flit),
    .link_up              (link_up),
    .receiver_open        (receiver_open),
    .send_ack             (send_ack),
    .flush                (flush),
    .release_valid        (release_valid),
    .release_vc           (release_vc),
    .discard_credit_valid (discard_credit_valid),
    .discard_credit_vc    (discard_credit_vc),
    .link_out_valid       (link_out_valid),
    .link_out_flit        (link_out_flit),
    .dropped              (output_dropped)
  );

  // Register the event pulses for the counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_event <= '0;
    end else begin
      cfg_event <= {flushed, buffer_discard, rx_fatal, rx_corrected, crc_discard};
    end
  end

  // Tie off scan until the flow stitches the chains
  assign scan_out = 2'b00;

endmodule
