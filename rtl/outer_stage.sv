// Outer stage

module outer_stage
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 cfg_wr_en,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  input  logic [NUM_PORTS-1:0] link_down,
  input  logic [55:0]          xbar_credit_ok,

  output logic                 xbar_req_valid,
  output logic [2:0]           xbar_req_port,
  output logic [2:0]           xbar_req_vc,
  output logic [FLIT_BITS-1:0] xbar_req_flit,
  input  logic                 xbar_grant,

  input  logic                 xbar_out_valid,
  input  logic [FLIT_BITS-1:0] xbar_out_flit,
  input  logic                 xbar_out_direction,
  input  logic [2:0]           xbar_out_vc,
  output logic [1:0]           stage_release_valid,
  output logic [1:0]           stage_release_dateline,

  input  logic                 zp_rx_receive_open,
  input  logic                 zp_rx_link_up,
  input  logic                 zp_rx_head_new,
  input  logic                 zp_rx_head_vc,
  input  logic                 zp_rx_head_crc_ok,
  input  logic [FLIT_BITS-1:0] zp_rx_head_flit,
  input  logic                 zp_rx_other_nonempty,
  output logic                 zp_rx_pop_granted,
  output logic                 zp_rx_pop_denied,
  output logic                 zp_rx_head_switch,
  input  logic [1:0]           zp_rx_credit_return,
  input  logic                 zp_rx_event_corrected,
  input  logic                 zp_rx_event_fatal,
  input  logic                 zp_rx_event_flushed,
  input  logic                 zp_rx_event_discard,

  input  logic                 zm_rx_receive_open,
  input  logic                 zm_rx_link_up,
  input  logic                 zm_rx_head_new,
  input  logic                 zm_rx_head_vc,
  input  logic                 zm_rx_head_crc_ok,
  input  logic [FLIT_BITS-1:0] zm_rx_head_flit,
  input  logic                 zm_rx_other_nonempty,
  output logic                 zm_rx_pop_granted,
  output logic                 zm_rx_pop_denied,
  output logic                 zm_rx_head_switch,
  input  logic [1:0]           zm_rx_credit_return,
  input  logic                 zm_rx_event_corrected,
  input  logic                 zm_rx_event_fatal,
  input  logic                 zm_rx_event_flushed,
  input  logic                 zm_rx_event_discard,

  output logic                 zp_tx_write_valid,
  output logic [FLIT_BITS-1:0] zp_tx_write_flit,
  input  logic                 zp_tx_write_ready,
  input  logic                 zp_tx_event_flushed,

  output logic                 zm_tx_write_valid,
  output logic [FLIT_BITS-1:0] zm_tx_write_flit,
  input  logic                 zm_tx_write_ready,
  input  logic                 zm_tx_event_flushed,

  output logic [4:0]           zp_event,
  output logic [4:0]           zm_event
);

  localparam logic [6:0] Z_CREDITS = 7'(Z_QUEUE_SLOTS);
  localparam logic [3:0] PENDING_MAX = 4'd15;

  region_cfg_t                       config_region;

  logic [1:0]                        rx_receive_open;
  logic [1:0]                        rx_link_up;
  logic [1:0]                        rx_head_new;
  logic [1:0]                        rx_head_vc;
  logic [1:0]                        rx_head_crc_ok;
  logic [1:0][FLIT_BITS-1:0]         rx_head_flit;
  logic [1:0]                        rx_other_nonempty;
  logic [1:0][1:0]                   rx_credit_return;
  logic [1:0]                        rx_event_corrected;
  logic [1:0]                        rx_event_fatal;
  logic [1:0]                        rx_event_flushed;
  logic [1:0]                        rx_event_discard;
  logic [1:0]                        tx_write_ready;
  logic [1:0]                        tx_event_flushed;
  logic [1:0]                        z_down;

  logic [1:0]                        new_to_z;
  logic [1:0]                        new_to_inner;
  logic [1:0][2:0]                   new_port;
  logic [1:0][2:0]                   new_vc;

  logic [1:0]                        route_valid;
  logic [1:0]                        route_crc_bad;
  logic [1:0]                        route_to_z;
  logic [1:0]                        route_to_inner;
  logic [1:0][2:0]                   route_port;
  logic [1:0][2:0]                   route_vc;
  logic [1:0]                        switch_pending;
  logic [1:0]                        present;
  logic [1:0]                        route_discard;
  logic [1:0]                        hint_ok;
  logic [1:0]                        blocked;
  logic [1:0]                        pop;
  logic [1:0]                        pop_granted;
  logic [1:0]                        pop_denied;
  logic [1:0]                        switch_vc;
  logic [1:0]                        next_inner;
  logic                              inner_select;

  logic [1:0][1:0]                   stage_valid;
  logic [1:0][1:0][FLIT_BITS-1:0]    stage_flit;
  logic [1:0][1:0]                   stage_pop;

  logic [1:0][1:0][6:0]              occupancy;
  logic [1:0][1:0]                   credit_ok;
  logic [1:0]                        send_ok;
  logic [1:0][2:0]                   eligible;
  logic [1:0][2:0]                   priority_onehot;
  logic [1:0][2:0]                   grant;
  logic [1:0]                        load;
  logic [1:0]                        load_dateline;
  logic [1:0]                        down_drop;
  logic [1:0][FLIT_BITS-1:0]         load_flit;
  logic [1:0]                        tx_valid;
  logic [1:0][FLIT_BITS-1:0]         tx_flit;

  logic [1:0][4:0]                   event_out;

  // Gather the two Z receivers
  assign rx_receive_open = {zm_rx_receive_open, zp_rx_receive_open};
  assign rx_link_up = {zm_rx_link_up, zp_rx_link_up};
  assign rx_head_new = {zm_rx_head_new, zp_rx_head_new};
  assign rx_head_vc = {zm_rx_head_vc, zp_rx_head_vc};
  assign rx_head_crc_ok = {zm_rx_head_crc_ok, zp_rx_head_crc_ok};
  assign rx_head_flit = {zm_rx_head_flit, zp_rx_head_flit};
  assign rx_other_nonempty = {zm_rx_other_nonempty, zp_rx_other_nonempty};
  assign rx_credit_return = {zm_rx_credit_return, zp_rx_credit_return};
  assign rx_event_corrected = {zm_rx_event_corrected, zp_rx_event_corrected};
  assign rx_event_fatal = {zm_rx_event_fatal, zp_rx_event_fatal};
  assign rx_event_flushed = {zm_rx_event_flushed, zp_rx_event_flushed};
  assign rx_event_discard = {zm_rx_event_discard, zp_rx_event_discard};
  assign tx_write_ready = {zm_tx_write_ready, zp_tx_write_ready};
  assign tx_event_flushed = {zm_tx_event_flushed, zp_tx_event_flushed};
  assign z_down = link_down[PORT_ZM:PORT_ZP];

  // Take coordinates and region from configuration writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_region.my_x <= 2'd0;
      config_region.my_y <= 2'd0;
      config_region.my_z <= 3'd0;
      config_region.x_lo <= 2'd0;
      config_region.x_hi <= 2'd3;
      config_region.y_lo <= 2'd0;
      config_region.y_hi <= 2'd3;
      config_region.wrap_x <= 1'b1;
      config_region.wrap_y <= 1'b1;
    end else if (cfg_wr_en && (cfg_addr == CFG_COORD)) begin
      config_region.my_x <= cfg_wdata[1:0];
      config_region.my_y <= cfg_wdata[9:8];
      config_region.my_z <= cfg_wdata[18:16];
    end else if (cfg_wr_en && (cfg_addr == CFG_REGION)) begin
      config_region.x_lo <= cfg_wdata[1:0];
      config_region.x_hi <= cfg_wdata[5:4];
      config_region.y_lo <= cfg_wdata[9:8];
      config_region.y_hi <= cfg_wdata[13:12];
      config_region.wrap_x <= cfg_wdata[16];
      config_region.wrap_y <= cfg_wdata[17];
    end
  end

  // Present one inner request, the flit straight from the receive buffer
  assign xbar_req_valid = inner_select ? (present[1] && route_to_inner[1]) : (present[0] && route_to_inner[0]);
  assign xbar_req_port = inner_select ? route_port[1] : route_port[0];
  assign xbar_req_vc = inner_select ? route_vc[1] : route_vc[0];
  assign xbar_req_flit = {(inner_select ? rx_head_flit[1][FLIT_BITS-1:5] : rx_head_flit[0][FLIT_BITS-1:5]), xbar_req_vc, TYPE_DATA};

  // Alternate the inner request between the receivers that have one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_select <= 1'b0;
    end else if (inner_select ? next_inner[0] : next_inner[1]) begin
      inner_select <= !inner_select;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_receive
    logic [5:0] hint_index;
    logic       out_credit_ok;

    // Route each new head from its Z receiver
    outer_route u_route (
      .config_region     (config_region),
      .arrival_direction (1'(d)),
      .arrival_dateline  (rx_head_vc[d]),
      .destination       (rx_head_flit[d][DEST_Z_LO+2:DEST_X_LO]),
      .to_z              (new_to_z[d]),
      .to_inner          (new_to_inner[d]),
      .out_port          (new_port[d]),
      .out_vc            (new_vc[d])
    );

    // Classify the registered head
    assign hint_index = {route_port[d], route_vc[d]};
    assign present[d] = route_valid[d] && rx_receive_open[d] && !switch_pending[d];
    assign route_discard[d] = route_valid[d] && rx_receive_open[d] && !route_to_z[d] && !route_to_inner[d];
    assign hint_ok[d] = xbar_credit_ok[hint_index];
    assign out_credit_ok = route_vc[d][0] ? credit_ok[1-d][1] : credit_ok[1-d][0];

    // Release the head when it leaves or is dropped
    // Both answers of the crossbar are prepared, so that its late grant only picks one of them.
    assign pop_denied[d] = route_discard[d] || grant[1-d][2];
    assign pop_granted[d] = pop_denied[d] || (present[d] && route_to_inner[d] && (inner_select == 1'(d)));
    assign pop[d] = xbar_grant ? pop_granted[d] : pop_denied[d];
    assign switch_vc[d] = route_valid[d] && rx_receive_open[d] && switch_pending[d] && rx_other_nonempty[d];

    // Give up a blocked head when the other VC waits behind it
    // The head is first withdrawn for one cycle, so that it cannot be granted while it is swapped.
    always_comb begin
      blocked[d] = 1'b0;
      if (route_valid[d] && rx_receive_open[d] && rx_other_nonempty[d]) begin
        if (route_to_inner[d]) begin
          blocked[d] = !hint_ok[d] && !link_down[route_port[d]];
        end else if (route_to_z[d]) begin
          blocked[d] = !z_down[1-d] && !(rx_link_up[1-d] && out_credit_ok);
        end
      end
    end

    // Hold the route of the presented head
    always_ff @(posedge clk) begin
      if (!rst_n || !rx_receive_open[d]) begin
        route_valid[d] <= 1'b0;
        switch_pending[d] <= 1'b0;
      end else if (rx_head_new[d]) begin
        route_valid[d] <= 1'b1;
        switch_pending[d] <= 1'b0;
      end else begin
        if (pop[d] || switch_vc[d]) begin
          route_valid[d] <= 1'b0;
        end
        switch_pending[d] <= blocked[d] && !pop[d] && !switch_vc[d];
      end
      if (rx_head_new[d]) begin
        route_crc_bad[d] <= !rx_head_crc_ok[d];
        route_to_z[d] <= new_to_z[d] && rx_head_crc_ok[d];
        route_to_inner[d] <= new_to_inner[d] && rx_head_crc_ok[d];
        route_port[d] <= new_port[d];
        route_vc[d] <= new_vc[d];
      end
    end

    // Find whether an inner request follows in the next cycle
    always_comb begin
      if (!rx_receive_open[d]) begin
        next_inner[d] = 1'b0;
      end else if (rx_head_new[d]) begin
        next_inner[d] = new_to_inner[d] && rx_head_crc_ok[d];
      end else begin
        next_inner[d] = route_valid[d] && route_to_inner[d] && !pop[d] && !switch_vc[d];
      end
    end
  end

  outer_staging u_staging (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (xbar_out_valid),
    .write_direction (xbar_out_direction),
    .write_dateline  (xbar_out_vc[0]),
    .write_flit      (xbar_out_flit),
    .pop             (stage_pop),
    .head_valid      (stage_valid),
    .head_flit       (stage_flit)
  );

  for (genvar o = 0; o < 2; o++) begin : g_output
    logic                 pass_credit_ok;
    logic [1:0]           start;
    logic                 gated_clk;

    // Offer the two staging queues and the passing flit to the Z output
    // A granted flit is held for two cycles while the transmit queue writes its halves, so an
    // output takes no grant in the cycle after one.
    assign credit_ok[o][0] = occupancy[o][0] < Z_CREDITS;
    assign credit_ok[o][1] = occupancy[o][1] < Z_CREDITS;
    assign send_ok[o] = rx_link_up[o] && tx_write_ready[o];
    assign pass_credit_ok = route_vc[1-o][0] ? credit_ok[o][1] : credit_ok[o][0];
    assign eligible[o][0] = !tx_valid[o] && stage_valid[o][0] && (z_down[o] || (send_ok[o] && credit_ok[o][0]));
    assign eligible[o][1] = !tx_valid[o] && stage_valid[o][1] && (z_down[o] || (send_ok[o] && credit_ok[o][1]));
    assign eligible[o][2] = !tx_valid[o] && present[1-o] && route_to_z[1-o] && (z_down[o] || (send_ok[o] && pass_credit_ok));

    // Grant round robin from the priority source
    assign start = priority_onehot[o][1] ? 2'd1 : (priority_onehot[o][2] ? 2'd2 : 2'd0);

    always_comb begin
      case (start)
        2'd1: grant[o] = eligible[o][1] ? 3'b010 : (eligible[o][2] ? 3'b100 : (eligible[o][0] ? 3'b001 : 3'b000));
        2'd2: grant[o] = eligible[o][2] ? 3'b100 : (eligible[o][0] ? 3'b001 : (eligible[o][1] ? 3'b010 : 3'b000));
        default: grant[o] = eligible[o][0] ? 3'b001 : (eligible[o][1] ? 3'b010 : (eligible[o][2] ? 3'b100 : 3'b000));
      endcase
    end

    assign load[o] = (|grant[o]) && !z_down[o];
    assign down_drop[o] = (|grant[o]) && z_down[o];
    assign load_dateline[o] = grant[o][1] || (grant[o][2] && route_vc[1-o][0]);
    assign stage_pop[o] = grant[o][1:0];

    // Move the priority past the winner
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_onehot[o] <= 3'b001;
      end else if (|grant[o]) begin
        priority_onehot[o] <= {grant[o][1:0], grant[o][2]};
      end
    end

    // Load the Z transmit register and rewrite the control field
    always_comb begin
      case (grant[o])
        3'b001: load_flit[o] = stage_flit[o][0];
        3'b010: load_flit[o] = stage_flit[o][1];
        default: load_flit[o] = rx_head_flit[1-o];
      endcase
    end

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[o]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tx_flit[o] <= {load_flit[o][FLIT_BITS-1:5], 2'd2, load_dateline[o], TYPE_DATA};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tx_valid[o] <= 1'b0;
      end else begin
        tx_valid[o] <= load[o];
      end
    end

    // Count the peer's receive slots per VC
    for (genvar b = 0; b < 2; b++) begin : g_credit
      logic take;

      assign take = load[o] && (load_dateline[o] == 1'(b));

      always_ff @(posedge clk) begin
        if (!rst_n || !rx_link_up[o]) begin
          occupancy[o][b] <= '0;
        end else if (take && !rx_credit_return[o][b]) begin
          occupancy[o][b] <= occupancy[o][b] + 7'd1;
        end else if (!take && rx_credit_return[o][b]) begin
          occupancy[o][b] <= occupancy[o][b] - 7'd1;
        end
      end
    end

    // Return staging slots to the inner allocator
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_release_valid[o] <= 1'b0;
        stage_release_dateline[o] <= 1'b0;
      end else begin
        stage_release_valid[o] <= |grant[o][1:0];
        stage_release_dateline[o] <= grant[o][1];
      end
    end
  end

  assign zp_tx_write_valid = tx_valid[0];
  assign zp_tx_write_flit = tx_flit[0];
  assign zm_tx_write_valid = tx_valid[1];
  assign zm_tx_write_flit = tx_flit[1];

  // Count events per Z port
  // Up to three discards can meet in one cycle, so they queue in a small counter. Route and CRC
  // discards count at the receiving port, drops for a down output at that output. Flushes from
  // the receive and the transmit side queue likewise.
  for (genvar p = 0; p < 2; p++) begin : g_event
    logic [2:0] discard_sources;
    logic [3:0] discard_pending;
    logic [4:0] discard_total;
    logic [6:0] flushed_pending;
    logic [7:0] flushed_total;

    assign discard_sources = {down_drop[p], rx_event_discard[p], route_discard[p] && !route_crc_bad[p]};
    assign discard_total = 5'(discard_pending) + 5'(discard_sources[0]) + 5'(discard_sources[1]) + 5'(discard_sources[2]);
    assign flushed_total = 8'(flushed_pending) + 8'(rx_event_flushed[p]) + 8'(tx_event_flushed[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        discard_pending <= '0;
        flushed_pending <= '0;
        event_out[p] <= '0;
      end else begin
        if (flushed_total != 8'd0) begin
          flushed_pending <= 7'(flushed_total - 8'd1);
        end
        if (discard_total == 5'd0) begin
          discard_pending <= '0;
        end else if (discard_total > 5'(PENDING_MAX)) begin
          discard_pending <= PENDING_MAX;
        end else begin
          discard_pending <= 4'(discard_total - 5'd1);
        end
        event_out[p][0] <= route_discard[p] && route_crc_bad[p];
        event_out[p][1] <= rx_event_corrected[p];
        event_out[p][2] <= rx_event_fatal[p];
        event_out[p][3] <= discard_total != 5'd0;
        event_out[p][4] <= flushed_total != 8'd0;
      end
    end
  end

  assign zp_event = event_out[0];
  assign zm_event = event_out[1];
  assign zp_rx_pop_granted = pop_granted[0];
  assign zp_rx_pop_denied = pop_denied[0];
  assign zm_rx_pop_granted = pop_granted[1];
  assign zm_rx_pop_denied = pop_denied[1];
  assign zp_rx_head_switch = switch_vc[0];
  assign zm_rx_head_switch = switch_vc[1];

endmodule
