// Network port

module net_port
  import rtr_pkg::*;
#(
  parameter int TABLE_ENTRIES = 72
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Die network link
  input  logic                 in_valid,
  input  logic [FLIT_BITS-1:0] in_flit,
  input  logic                 peer_ready,
  output logic                 ready,
  output logic                 out_valid,
  output logic [FLIT_BITS-1:0] out_flit,
  output logic                 credit_out_valid,
  output logic [2:0]           credit_out_vc,
  input  logic                 credit_in_valid,
  input  logic [2:0]           credit_in_vc,

  // Configuration
  input  logic                 cfg_wr_en,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  input  logic                 cfg_link_init,
  output logic [4:0]           cfg_event,
  output logic                 link_fatal,

  // Crossbar
  output logic                 xbar_req_valid,
  output logic [2:0]           xbar_req_port,
  output logic [2:0]           xbar_req_vc,
  output logic [FLIT_BITS-1:0] xbar_req_flit,
  input  logic                 xbar_grant,
  input  logic                 xbar_out_valid,
  input  logic [FLIT_BITS-1:0] xbar_out_flit,
  output logic                 xbar_cr_valid,
  output logic [2:0]           xbar_cr_vc,
  output logic                 xbar_link_up
);

  localparam int QUEUE_SLOTS = NET_FIFO_SLOTS - 1;

  // Route configuration and table
  region_cfg_t                region_cfg;
  logic [TABLE_ENTRIES*5-1:0] route_table;

  route_config #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_wr_en   (cfg_wr_en),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rd_data (),
    .link_fatal  (link_fatal),
    .region_cfg  (region_cfg),
    .route_table (route_table)
  );

  // Link input, check and route compute, stages 1 and 2
  logic [1:0]           dest_x;
  logic [1:0]           dest_y;
  logic [2:0]           dest_z;
  logic [6:0]           region;
  logic [2:0]           arrival_vc;
  logic [2:0]           route_port;
  logic [2:0]           route_vc;
  logic                 route_discard;
  logic                 data_valid;
  logic                 crc_error;
  logic                 discard;
  logic [2:0]           in_vc;
  logic [2:0]           out_port;
  logic [2:0]           out_vc;
  logic [FLIT_BITS-1:0] flit;
  logic                 ack_received;
  logic                 fatal;
  logic                 corrected;
  logic                 peer_ready_s2;
  logic                 receiver_open;
  logic                 flush;
  logic                 send_ack;
  logic                 link_up;

  link_rx u_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_in_valid   (in_valid),
    .link_in_flit    (in_flit),
    .link_peer_ready (peer_ready),
    .receiver_open   (receiver_open),
    .dest_x          (dest_x),
    .dest_y          (dest_y),
    .dest_z          (dest_z),
    .region          (region),
    .arrival_vc      (arrival_vc),
    .route_port      (route_port),
    .route_vc        (route_vc),
    .route_discard   (route_discard),
    .data_valid      (data_valid),
    .crc_error       (crc_error),
    .discard         (discard),
    .in_vc           (in_vc),
    .out_port        (out_port),
    .out_vc          (out_vc),
    .flit            (flit),
    .ack_received    (ack_received),
    .fatal           (fatal),
    .corrected       (corrected),
    .credit_valid    (),
    .credit_vc       (),
    .peer_ready      (peer_ready_s2)
  );

  route_compute #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_route (
    .in_port     (3'(PORT_NET)),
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

  // Ready and acknowledge handshake
  link_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .fatal         (fatal),
    .link_init     (cfg_link_init),
    .peer_ready    (peer_ready_s2),
    .ack_received  (ack_received),
    .receiver_open (receiver_open),
    .flush         (flush),
    .send_ack      (send_ack),
    .link_up       (link_up),
    .fatal_pending (link_fatal)
  );

  assign ready = receiver_open;
  assign xbar_link_up = link_up;

  // Decide the fate of the arriving flit, stage 3
  logic [2:0] queue_count;
  logic       head_valid;
  logic       live;
  logic       closed_drop;
  logic       crc_drop;
  logic       table_drop;
  logic       full;
  logic       write;
  logic       overflow;

  assign live = data_valid & receiver_open & ~flush;
  assign closed_drop = data_valid & ~(receiver_open & ~flush);
  assign crc_drop = live & crc_error;
  assign table_drop = live & ~crc_error & discard;
  assign full = head_valid & (queue_count == 3'(QUEUE_SLOTS));
  assign write = live & ~crc_error & ~discard & ~full;
  assign overflow = live & ~crc_error & ~discard & full;

  // Head register in front of a queue of seven
  // The head feeds the allocator from flops; the grant only picks the next head.
  logic [2:0]           head_port;
  logic [2:0]           head_vc;
  logic [2:0]           head_in_vc;
  logic [FLIT_BITS-1:0] head_flit;
  logic [2:0]           read_pointer;
  logic [2:0]           write_pointer;
  logic                 queue_empty;
  logic                 granted;
  logic                 push;
  logic                 pop;
  logic [QUEUE_SLOTS-1:0][8:0]           queue_route;
  logic [QUEUE_SLOTS-1:0][FLIT_BITS-1:0] queue_flit;

  assign queue_empty = queue_count == 3'd0;
  assign granted = xbar_grant & head_valid;
  assign push = write & head_valid & ~(granted & queue_empty);
  assign pop = granted & ~queue_empty;

  // Step a queue pointer round the seven slots
  function automatic logic [2:0] step(input logic [2:0] pointer);
    return (pointer == 3'(QUEUE_SLOTS - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      queue_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (granted) begin
        head_valid <= !queue_empty || write;
      end else if (!head_valid) begin
        head_valid <= write;
      end
      if (push) begin
        write_pointer <= step(write_pointer);
      end
      if (pop) begin
        read_pointer <= step(read_pointer);
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // Store arrivals behind a valid head
  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : g_slot
    logic                 slot_clk;
    logic [8:0]           slot_route;
    logic [FLIT_BITS-1:0] slot_flit;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && head_valid && write_pointer == 3'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_route <= {in_vc, out_port, out_vc};
      slot_flit <= flit;
    end

    assign queue_route[s] = slot_route;
    assign queue_flit[s] = slot_flit;
  end

  // Load the head from the queue, or from the arrival when the queue is empty
  logic                 head_clk;
  logic [8:0]           moved_route;
  logic [FLIT_BITS-1:0] moved_flit;

  assign moved_route = queue_empty ? {in_vc, out_port, out_vc} : queue_route[read_pointer];
  assign moved_flit = queue_empty ? flit : queue_flit[read_pointer];

  rtr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (granted || !head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_valid) begin
      {head_in_vc, head_port, head_vc} <= moved_route;
      head_flit <= moved_flit;
    end else begin
      {head_in_vc, head_port, head_vc} <= {in_vc, out_port, out_vc};
      head_flit <= flit;
    end
  end

  assign xbar_req_valid = head_valid;
  assign xbar_req_port = head_port;
  assign xbar_req_vc = head_vc;
  assign xbar_req_flit = head_flit;

  // Return one credit per cycle for flits that left or were discarded
  logic [NUM_VCS-1:0][3:0] pending;
  logic [NUM_VCS-1:0]      has_credit;
  logic                    any_credit;
  logic [NUM_VCS-1:0]      queue_grant;
  logic [NUM_VCS-1:0]      upper;
  logic [2:0]              next_vc;
  logic                    discard_credit;

  assign discard_credit = crc_drop | table_drop;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      has_credit[v] = pending[v] != 4'd0;
    end
  end

  assign any_credit = |has_credit;

  // Queue a granted head's credit only behind others
  // With nothing pending, the grant sets the credit output directly, which keeps the ingress
  // loop at four cycles. The late grant meets only the final gate of each path.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      queue_grant[v] = head_valid && any_credit && (head_in_vc == 3'(v));
    end
  end

  // Pick the next VC after the last one returned
  assign upper = has_credit & ~((NUM_VCS'(2) << credit_out_vc) - NUM_VCS'(1));

  always_comb begin
    next_vc = '0;
    for (int v = NUM_VCS - 1; v >= 0; v--) begin
      if (has_credit[v]) begin
        next_vc = 3'(v);
      end
    end
    for (int v = NUM_VCS - 1; v >= 0; v--) begin
      if (upper[v]) begin
        next_vc = 3'(v);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending <= '0;
      credit_out_valid <= 1'b0;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        pending[v] <= pending[v]
                      + 4'(xbar_grant && queue_grant[v])
                      + 4'(discard_credit && in_vc == 3'(v))
                      - 4'(has_credit[v] && next_vc == 3'(v));
      end
      credit_out_valid <= any_credit || granted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_out_vc <= '0;
    end else if (any_credit) begin
      credit_out_vc <= next_vc;
    end else if (head_valid) begin
      credit_out_vc <= head_in_vc;
    end
  end

  // Register credits from the die network for the allocator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_cr_valid <= 1'b0;
    end else begin
      xbar_cr_valid <= credit_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    xbar_cr_vc <= credit_in_vc;
  end

  // Report flushed flits one per cycle
  // The count also takes the egress flits dropped while the link was not up. A head granted in
  // the flush cycle has left, so it is not counted.
  logic [4:0] flush_backlog;
  logic [4:0] dump;
  logic       drain;
  logic       output_dropped;

  assign drain = flush_backlog != 5'd0;
  assign dump = flush ? 5'(head_valid) + 5'(queue_count) - 5'(granted) : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_backlog <= '0;
    end else begin
      flush_backlog <= flush_backlog + dump + 5'(closed_drop) + 5'(output_dropped) - 5'(drain);
    end
  end

  // Register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_event <= '0;
    end else begin
      cfg_event <= {drain, table_drop | overflow, fatal, corrected, crc_drop};
    end
  end

  // Link output with header, check bits and CRC, stages 6 and 7
  link_tx u_tx (
    .clk                  (clk),
    .rst_n                (rst_n),
    .xbar_out_valid       (xbar_out_valid),
    .xbar_out_flit        (xbar_out_flit),
    .link_up              (link_up),
    .receiver_open        (receiver_open),
    .send_ack             (send_ack),
    .flush                (flush),
    .release_valid        (1'b0),
    .release_vc           (3'd0),
    .discard_credit_valid (1'b0),
    .discard_credit_vc    (3'd0),
    .link_out_valid       (out_valid),
    .link_out_flit        (out_flit),
    .dropped              (output_dropped)
  );

endmodule
