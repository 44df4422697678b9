// Outer stage unit testbench

`timescale 1ps / 1ps

module outer_stage_tb;

  import rtr_pkg::FLIT_BITS;

  localparam int DELAY = 24;
  localparam int Z_CREDITS = 64;

  // Destinations of a flit
  localparam int TO_INNER = 0;
  localparam int TO_FAR = 1;
  localparam int TO_DISCARD = 3;

  typedef struct {
    int destination;
    int far_end;
    int port;
    int vc;
    bit delivered;
  } expect_t;

  // Clocks: ours, the two far boards' shared clocks, and the receive clocks
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic far_core_clk = 1'b0;
  logic far_tx_clk = 1'b0;
  logic [1:0] rx_clk;
  logic [1:0] far_rx_clk;

  always #444 core_clk = !core_clk;
  always #571 tx_clk = !tx_clk;
  always #445 far_core_clk = !far_core_clk;
  always #570 far_tx_clk = !far_tx_clk;

  for (genvar d = 0; d < 2; d++) begin : g_rx_clock
    always @(far_tx_clk) rx_clk[d] <= #(300 + 200 * d) far_tx_clk;
    always @(tx_clk) far_rx_clk[d] <= #(250 + 300 * d) tx_clk;
  end

  logic core_rst_async;
  logic core_rst_n;
  logic tx_rst_n;
  logic far_core_rst_n;
  logic far_tx_rst_n;
  logic [1:0] rx_rst_n;
  logic [1:0] far_rx_rst_n;

  rtr_reset_sync #(.STAGES(3)) u_core_reset (.clk(core_clk), .async_rst_n(!core_rst_async), .sync_rst_n(core_rst_n));
  rtr_reset_sync #(.STAGES(2)) u_tx_reset (.clk(tx_clk), .async_rst_n(!core_rst_async), .sync_rst_n(tx_rst_n));
  rtr_reset_sync #(.STAGES(3)) u_far_core_reset (.clk(far_core_clk), .async_rst_n(!core_rst_async), .sync_rst_n(far_core_rst_n));
  rtr_reset_sync #(.STAGES(2)) u_far_tx_reset (.clk(far_tx_clk), .async_rst_n(!core_rst_async), .sync_rst_n(far_tx_rst_n));

  // Our side of the two Z links
  logic [1:0]                 receive_open;
  logic [1:0]                 link_up;
  logic [1:0]                 head_new;
  logic [1:0]                 head_vc;
  logic [1:0]                 head_crc_ok;
  logic [1:0][FLIT_BITS-1:0]  head_flit;
  logic [1:0]                 other_nonempty;
  logic [1:0]                 pop_granted;
  logic [1:0]                 pop_denied;
  logic [1:0]                 head_switch;
  logic [1:0][1:0]            credit_return;
  logic [1:0]                 event_corrected;
  logic [1:0]                 event_fatal;
  logic [1:0]                 event_flushed;
  logic [1:0]                 event_discard;
  logic [1:0][13:0]           freed_gray;
  logic [1:0]                 send_quiet;
  logic [1:0]                 rx_open;
  logic [1:0]                 rx_peer_ready;
  logic [1:0]                 tx_quiet;
  logic [1:0]                 tx_busy;
  logic [1:0]                 tx_flushed;
  logic [1:0]                 write_valid;
  logic [1:0][FLIT_BITS-1:0]  write_flit;
  logic [1:0]                 write_ready;
  logic [1:0][127:0]          phy_tx;
  logic [1:0][127:0]          phy_rx;
  logic [1:0][4:0]            port_event;

  // The far boards' ends of the same links
  logic [1:0]                 far_receive_open;
  logic [1:0]                 far_link_up;
  logic [1:0]                 far_head_new;
  logic [1:0]                 far_head_vc;
  logic [1:0]                 far_head_crc_ok;
  logic [1:0][FLIT_BITS-1:0]  far_head_flit;
  logic [1:0]                 far_other_nonempty;
  logic [1:0]                 far_head_pop;
  logic [1:0][1:0]            far_credit_return;
  logic [1:0][13:0]           far_freed_gray;
  logic [1:0]                 far_send_quiet;
  logic [1:0]                 far_rx_open;
  logic [1:0]                 far_rx_peer_ready;
  logic [1:0]                 far_tx_quiet;
  logic [1:0]                 far_tx_busy;
  logic [1:0]                 far_write_valid;
  logic [1:0][FLIT_BITS-1:0]  far_write_flit;
  logic [1:0]                 far_write_ready;
  logic [1:0][127:0]          far_phy_tx;
  logic [1:0][127:0]          far_phy_rx;

  // Inner crossbar model
  logic                       cfg_wr_en;
  logic [7:0]                 cfg_addr;
  logic [31:0]                cfg_wdata;
  logic [6:0]                 link_down;
  logic [55:0]                credit_hint;
  logic                       req_valid;
  logic [2:0]                 req_port;
  logic [2:0]                 req_vc;
  logic [FLIT_BITS-1:0]       req_flit;
  logic                       grant;
  logic                       out_valid;
  logic [FLIT_BITS-1:0]       out_flit;
  logic                       out_direction;
  logic [2:0]                 out_vc;
  logic [1:0]                 release_valid;
  logic [1:0]                 release_dateline;

  // Scoreboard
  expect_t expected [int];
  int      next_id;
  int      stream_last [string];
  int      errors;
  int      my_z;
  int      injected [4];
  int      arrived [4];
  int      discards [2];
  bit      traffic_on;
  int      staging_used [2][2];
  int      far_occupancy [2][2];
  int      swaps [2];

  outer_stage u_outer (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .scan_en                (1'b0),
    .cfg_wr_en              (cfg_wr_en),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .link_down              (link_down),
    .xbar_credit_ok         (credit_hint),
    .xbar_req_valid         (req_valid),
    .xbar_req_port          (req_port),
    .xbar_req_vc            (req_vc),
    .xbar_req_flit          (req_flit),
    .xbar_grant             (grant),
    .xbar_out_valid         (out_valid),
    .xbar_out_flit          (out_flit),
    .xbar_out_direction     (out_direction),
    .xbar_out_vc            (out_vc),
    .stage_release_valid    (release_valid),
    .stage_release_dateline (release_dateline),
    .zp_rx_receive_open     (receive_open[0]),
    .zp_rx_link_up          (link_up[0]),
    .zp_rx_head_new         (head_new[0]),
    .zp_rx_head_vc          (head_vc[0]),
    .zp_rx_head_crc_ok      (head_crc_ok[0]),
    .zp_rx_head_flit        (head_flit[0]),
    .zp_rx_other_nonempty   (other_nonempty[0]),
    .zp_rx_pop_granted      (pop_granted[0]),
    .zp_rx_pop_denied       (pop_denied[0]),
    .zp_rx_head_switch      (head_switch[0]),
    .zp_rx_credit_return    (credit_return[0]),
    .zp_rx_event_corrected  (event_corrected[0]),
    .zp_rx_event_fatal      (event_fatal[0]),
    .zp_rx_event_flushed    (event_flushed[0]),
    .zp_rx_event_discard    (event_discard[0]),
    .zm_rx_receive_open     (receive_open[1]),
    .zm_rx_link_up          (link_up[1]),
    .zm_rx_head_new         (head_new[1]),
    .zm_rx_head_vc          (head_vc[1]),
    .zm_rx_head_crc_ok      (head_crc_ok[1]),
    .zm_rx_head_flit        (head_flit[1]),
    .zm_rx_other_nonempty   (other_nonempty[1]),
    .zm_rx_pop_granted      (pop_granted[1]),
    .zm_rx_pop_denied       (pop_denied[1]),
    .zm_rx_head_switch      (head_switch[1]),
    .zm_rx_credit_return    (credit_return[1]),
    .zm_rx_event_corrected  (event_corrected[1]),
    .zm_rx_event_fatal      (event_fatal[1]),
    .zm_rx_event_flushed    (event_flushed[1]),
    .zm_rx_event_discard    (event_discard[1]),
    .zp_tx_write_valid      (write_valid[0]),
    .zp_tx_write_flit       (write_flit[0]),
    .zp_tx_write_ready      (write_ready[0]),
    .zp_tx_event_flushed    (tx_flushed[0]),
    .zm_tx_write_valid      (write_valid[1]),
    .zm_tx_write_flit       (write_flit[1]),
    .zm_tx_write_ready      (write_ready[1]),
    .zm_tx_event_flushed    (tx_flushed[1]),
    .zp_event               (port_event[0]),
    .zm_event               (port_event[1])
  );

  for (genvar d = 0; d < 2; d++) begin : g_link
    z_rx u_rx (
      .rx_clk (rx_clk[d]), .rx_rst_n (rx_rst_n[d]), .core_clk (core_clk), .core_rst_n (core_rst_n),
      .phy_rx_data (phy_rx[d]), .core_link_init (1'b0),
      .core_receive_open (receive_open[d]), .core_link_up (link_up[d]),
      .core_head_new (head_new[d]), .core_head_vc (head_vc[d]), .core_head_crc_ok (head_crc_ok[d]),
      .core_head_flit (head_flit[d]), .core_other_nonempty (other_nonempty[d]),
      .core_grant (grant), .core_pop_granted (pop_granted[d]), .core_pop_denied (pop_denied[d]),
      .core_head_switch (head_switch[d]),
      .core_credit_return (credit_return[d]),
      .core_event_corrected (event_corrected[d]), .core_event_fatal (event_fatal[d]),
      .core_event_flushed (event_flushed[d]), .core_event_discard (event_discard[d]),
      .core_freed_gray (freed_gray[d]), .core_send_quiet (send_quiet[d]),
      .rx_open (rx_open[d]), .rx_peer_ready (rx_peer_ready[d]), .tx_quiet (tx_quiet[d]), .tx_busy (tx_busy[d])
    );

    z_tx u_tx (
      .tx_clk (tx_clk), .tx_rst_n (tx_rst_n), .core_clk (core_clk), .core_rst_n (core_rst_n),
      .core_write_valid (write_valid[d]), .core_write_flit (write_flit[d]), .core_write_ready (write_ready[d]),
      .core_freed_gray (freed_gray[d]), .core_send_quiet (send_quiet[d]),
      .rx_open (rx_open[d]), .rx_peer_ready (rx_peer_ready[d]), .tx_quiet (tx_quiet[d]), .tx_busy (tx_busy[d]),
      .core_flushed (tx_flushed[d]), .phy_tx_data (phy_tx[d])
    );

    z_rx u_far_rx (
      .rx_clk (far_rx_clk[d]), .rx_rst_n (far_rx_rst_n[d]), .core_clk (far_core_clk), .core_rst_n (far_core_rst_n),
      .phy_rx_data (far_phy_rx[d]), .core_link_init (1'b0),
      .core_receive_open (far_receive_open[d]), .core_link_up (far_link_up[d]),
      .core_head_new (far_head_new[d]), .core_head_vc (far_head_vc[d]), .core_head_crc_ok (far_head_crc_ok[d]),
      .core_head_flit (far_head_flit[d]), .core_other_nonempty (far_other_nonempty[d]),
      .core_grant (1'b0), .core_pop_granted (1'b0), .core_pop_denied (far_head_pop[d]), .core_head_switch (1'b0),
      .core_credit_return (far_credit_return[d]),
      .core_event_corrected (), .core_event_fatal (), .core_event_flushed (), .core_event_discard (),
      .core_freed_gray (far_freed_gray[d]), .core_send_quiet (far_send_quiet[d]),
      .rx_open (far_rx_open[d]), .rx_peer_ready (far_rx_peer_ready[d]), .tx_quiet (far_tx_quiet[d]), .tx_busy (far_tx_busy[d])
    );

    z_tx u_far_tx (
      .tx_clk (far_tx_clk), .tx_rst_n (far_tx_rst_n), .core_clk (far_core_clk), .core_rst_n (far_core_rst_n),
      .core_write_valid (far_write_valid[d]), .core_write_flit (far_write_flit[d]), .core_write_ready (far_write_ready[d]),
      .core_freed_gray (far_freed_gray[d]), .core_send_quiet (far_send_quiet[d]),
      .rx_open (far_rx_open[d]), .rx_peer_ready (far_rx_peer_ready[d]), .tx_quiet (far_tx_quiet[d]), .tx_busy (far_tx_busy[d]),
      .phy_tx_data (far_phy_tx[d])
    );

    rtr_reset_sync #(.STAGES(2)) u_rx_reset (.clk(rx_clk[d]), .async_rst_n(!core_rst_async), .sync_rst_n(rx_rst_n[d]));
    rtr_reset_sync #(.STAGES(2)) u_far_rx_reset (.clk(far_rx_clk[d]), .async_rst_n(!core_rst_async), .sync_rst_n(far_rx_rst_n[d]));

    // Delay lines both ways
    logic [127:0] out_line [DELAY];
    logic [127:0] in_line [DELAY];

    always @(posedge tx_clk) begin
      for (int i = DELAY - 1; i > 0; i--) out_line[i] <= out_line[i-1];
      out_line[0] <= phy_tx[d];
    end

    always @(posedge far_rx_clk[d]) far_phy_rx[d] <= #500 out_line[DELAY-1];

    always @(posedge far_tx_clk) begin
      for (int i = DELAY - 1; i > 0; i--) in_line[i] <= in_line[i-1];
      in_line[0] <= far_phy_tx[d];
    end

    always @(posedge rx_clk[d]) phy_rx[d] <= #500 in_line[DELAY-1 - 3 * d];

    // Far sender: flits for us, for the far side of us, or to be dropped
    always @(posedge far_core_clk) begin
      int vc;
      int kind;
      logic [FLIT_BITS-1:0] flit;
      for (int v = 0; v < 2; v++) begin
        if (far_credit_return[d][v]) far_occupancy[d][v]--;
        if (!far_link_up[d]) far_occupancy[d][v] = 0;
      end
      far_write_valid[d] <= 1'b0;
      if (!far_write_valid[d] && traffic_on && far_link_up[d] && far_write_ready[d] && ($urandom_range(0, 3) != 0)) begin
        vc = $urandom_range(0, 1);
        if (far_occupancy[d][vc] < Z_CREDITS) begin
          kind = $urandom_range(0, 9);
          flit = make_flit(2 + vc, kind < 5 ? my_z : (kind < 9 ? far_z(d) : my_z), kind == 9);
          flit[95:64] = d;
          flit[99:96] = 4'(vc);
          far_occupancy[d][vc]++;
          far_write_flit[d] <= flit;
          far_write_valid[d] <= 1'b1;
          expect_from_far(d, flit, kind == 9);
        end
      end
    end

    // Far receiver: pop every head and check it
    always @(posedge far_core_clk) begin
      far_head_pop[d] <= 1'b0;
      if (far_receive_open[d] && far_head_new[d]) begin
        if (!far_head_crc_ok[d]) begin
          $display("ERROR far end %0d: CRC failed", d);
          errors++;
        end
        arrive(TO_FAR, d, 0, int'(far_head_vc[d]) + 4, far_head_flit[d]);
        far_head_pop[d] <= 1'b1;
      end
    end
  end

  // Make a flit with a unique number
  // A dropped flit gets a destination outside the region set below, on our board.
  function automatic logic [FLIT_BITS-1:0] make_flit(input int vc_low, input int dest_z, input bit outside);
    logic [FLIT_BITS-1:0] flit;
    flit = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    flit[1:0] = 2'd1;
    flit[4:2] = 3'(vc_low + 2);
    flit[17:16] = outside ? 2'd3 : 2'($urandom_range(0, 2));
    flit[19:18] = outside ? 2'd3 : 2'($urandom_range(0, 2));
    flit[22:20] = 3'(dest_z);
    flit[63:32] = next_id;
    next_id++;
    return flit;
  endfunction

  // Pick a board beyond us as seen from far end d
  function automatic int far_z(input int d);
    int step;
    step = $urandom_range(1, 3);
    return d == 0 ? (my_z - step + 8) % 8 : (my_z + step) % 8;
  endfunction

  // Work out where a flit from far end d must go
  function automatic void expect_from_far(input int d, input logic [FLIT_BITS-1:0] flit, input bit outside);
    expect_t e;
    int dx;
    int dy;
    int dateline_in;
    dateline_in = int'(flit[2]);
    e.delivered = 1'b0;
    e.far_end = 1 - d;
    e.port = 0;
    if (int'(flit[22:20]) != my_z) begin
      e.destination = TO_FAR;
      e.vc = 4 + ((dateline_in == 1) || (d == 0 && my_z == 0) || (d == 1 && my_z == 7));
      injected[1 - d]++;
    end else if (outside) begin
      e.destination = TO_DISCARD;
      injected[3]++;
    end else begin
      e.destination = TO_INNER;
      injected[2]++;
      dx = int'(flit[17:16]);
      dy = int'(flit[19:18]);
      // Region x 0..2, y 0..2 without wrap; we sit at x 1, y 1
      if (dx == 1 && dy == 1) begin
        e.port = 4;
        e.vc = 6;
      end else if (dx != 1) begin
        e.port = dx > 1 ? 0 : 1;
        e.vc = 6;
      end else begin
        e.port = dy > 1 ? 2 : 3;
        e.vc = 6;
      end
    end
    expected[int'(flit[63:32])] = e;
  endfunction

  // Check an arrival against its expectation and its stream order
  function automatic void arrive(input int destination, input int far_end, input int port, input int vc, input logic [FLIT_BITS-1:0] flit);
    int id;
    string stream;
    id = int'(flit[63:32]);
    if (!expected.exists(id)) begin
      $display("ERROR unknown flit %0d arrived", id);
      errors++;
      return;
    end
    if (expected[id].delivered) begin
      $display("ERROR flit %0d delivered twice", id);
      errors++;
      return;
    end
    expected[id].delivered = 1'b1;
    if ((expected[id].destination != destination) || (destination == TO_FAR && expected[id].far_end != far_end)
        || (destination == TO_INNER && expected[id].port != port) || (expected[id].vc != vc) || (int'(flit[4:2]) != vc)) begin
      $display("ERROR flit %0d: went to %0d/%0d port %0d vc %0d (header vc %0d), expected %0d/%0d port %0d vc %0d", id,
               destination, far_end, port, vc, int'(flit[4:2]), expected[id].destination, expected[id].far_end,
               expected[id].port, expected[id].vc);
      errors++;
    end
    stream = $sformatf("%0d-%0d-%0d-%0d-%0d", destination, far_end, vc, int'(flit[95:64]), int'(flit[99:96]));
    if (stream_last.exists(stream) && (stream_last[stream] > id)) begin
      $display("ERROR flit %0d overtook flit %0d in stream %s", id, stream_last[stream], stream);
      errors++;
    end
    stream_last[stream] = id;
    if (destination == TO_FAR) arrived[far_end]++;
    else arrived[2]++;
  endfunction

  // Inner crossbar: grant requests with credit, inject flits into staging
  always @(posedge core_clk) begin
    int vc;
    int dir;
    logic [FLIT_BITS-1:0] flit;
    expect_t e;
    grant <= 1'b0;
    out_valid <= 1'b0;
    for (int o = 0; o < 2; o++) begin
      if (release_valid[o]) staging_used[o][release_dateline[o]]--;
    end
    if (head_switch[0]) swaps[0]++;
    if (head_switch[1]) swaps[1]++;
    if (port_event[0][3]) discards[0]++;
    if (port_event[1][3]) discards[1]++;
    if (traffic_on && ($urandom_range(0, 3) != 0)) begin
      dir = $urandom_range(0, 1);
      vc = $urandom_range(0, 1);
      if (staging_used[dir][vc] < 2) begin
        flit = make_flit(2 + vc, dir == 0 ? (my_z + 1) % 8 : (my_z + 7) % 8, 1'b0);
        flit[95:64] = 32'd7;
        flit[99:96] = 4'(vc);
        staging_used[dir][vc]++;
        e.destination = TO_FAR;
        e.far_end = dir;
        e.port = 5 + dir;
        e.vc = 4 + vc;
        e.delivered = 1'b0;
        expected[int'(flit[63:32])] = e;
        injected[dir]++;
        out_valid <= 1'b1;
        out_flit <= flit;
        out_direction <= 1'(dir);
        out_vc <= 3'(4 + vc);
      end
    end
  end

  // Grant in the same cycle, only with credit as the real allocator would
  always @(negedge core_clk) begin
    grant <= req_valid && credit_hint[{req_port, req_vc}] && ($urandom_range(0, 3) != 0);
  end

  always @(posedge core_clk) begin
    if (grant) begin
      arrive(TO_INNER, 0, int'(req_port), int'(req_vc), req_flit);
    end
  end

  // Drop and restore credit hints now and then
  always @(posedge core_clk) begin
    if ($urandom_range(0, 63) == 0) begin
      credit_hint[$urandom_range(0, 55)] <= 1'b0;
    end
    if ($urandom_range(0, 15) == 0) begin
      credit_hint <= '1;
    end
  end

  task automatic config_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge core_clk);
    cfg_wr_en <= 1'b1;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(posedge core_clk);
    cfg_wr_en <= 1'b0;
  endtask

  initial begin
    int missing [4];
    errors = 0;
    next_id = 0;
    traffic_on = 1'b0;
    my_z = $urandom_range(0, 2) == 0 ? 0 : ($urandom_range(0, 1) == 0 ? 7 : 3);
    if ($test$plusargs("wrong_z")) my_z = 3;
    for (int i = 0; i < 4; i++) begin
      injected[i] = 0;
      arrived[i] = 0;
    end
    discards = '{0, 0};
    swaps = '{0, 0};
    staging_used = '{'{0, 0}, '{0, 0}};
    far_occupancy = '{'{0, 0}, '{0, 0}};
    cfg_wr_en = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    link_down = '0;
    credit_hint = '1;
    out_valid = 1'b0;
    far_write_valid = '0;
    core_rst_async = 1'b1;
    $display("board z %0d", my_z);

    #30000;
    core_rst_async = 1'b0;
    #20000;
    config_write(8'h00, {13'd0, 3'($test$plusargs("wrong_z") ? 4 : my_z), 6'd0, 2'd1, 6'd0, 2'd1});
    config_write(8'h01, {14'd0, 2'b00, 2'd0, 2'd2, 2'd0, 2'd0, 2'd0, 2'd2, 2'd0, 2'd0});
    wait (link_up == 2'b11 && far_link_up == 2'b11);
    $display("%0t links up", $time);

    traffic_on = 1'b1;
    #8000000;
    $display("%0t marking Z- down", $time);
    link_down[6] = 1'b1;
    #1000000;
    link_down[6] = 1'b0;
    $display("%0t Z- up again", $time);
    #4000000;
    traffic_on = 1'b0;
    #3000000;

    missing = '{0, 0, 0, 0};
    foreach (expected[id]) begin
      if (!expected[id].delivered) begin
        if (expected[id].destination == TO_FAR) missing[expected[id].far_end]++;
        else missing[expected[id].destination == TO_INNER ? 2 : 3]++;
      end
    end
    $display("injected Z+ %0d, Z- %0d, inner %0d, dropped %0d", injected[0], injected[1], injected[2], injected[3]);
    $display("arrived  Z+ %0d, Z- %0d, inner %0d", arrived[0], arrived[1], arrived[2]);
    $display("missing  Z+ %0d, Z- %0d, inner %0d, dropped %0d; discard events Z+ %0d, Z- %0d",
             missing[0], missing[1], missing[2], missing[3], discards[0], discards[1]);
    $display("VC swaps at Z+ %0d, Z- %0d", swaps[0], swaps[1]);
    if ((missing[0] != 0) || (missing[2] != 0)) begin
      $display("ERROR flits lost");
      errors++;
    end
    if (discards[0] + discards[1] != missing[3] + missing[1]) begin
      $display("ERROR discard events %0d do not match dropped flits %0d", discards[0] + discards[1], missing[3] + missing[1]);
      errors++;
    end
    if (missing[1] == 0) begin
      $display("ERROR no flit was dropped while Z- was down");
      errors++;
    end
    if (errors == 0) $display("PASS outer_stage_tb");
    else $display("FAIL outer_stage_tb with %0d errors", errors);
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL outer_stage_tb timed out");
    $finish;
  end

endmodule
