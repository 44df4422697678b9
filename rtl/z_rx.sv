// Z link receiver

module z_rx
  import rtr_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic [127:0]         phy_rx_data,

  input  logic                 core_link_init,
  output logic                 core_receive_open,
  output logic                 core_link_up,
  output logic                 core_link_fatal,

  output logic                 core_head_new,
  output logic                 core_head_vc,
  output logic                 core_head_crc_ok,
  output logic [FLIT_BITS-1:0] core_head_flit,
  output logic                 core_other_nonempty,
  input  logic                 core_grant,
  input  logic                 core_pop_granted,
  input  logic                 core_pop_denied,
  input  logic                 core_head_switch,

  output logic [1:0]           core_credit_return,

  output logic                 core_event_corrected,
  output logic                 core_event_fatal,
  output logic                 core_event_flushed,
  output logic                 core_event_discard,

  output logic [13:0]          core_freed_gray,
  output logic                 core_send_quiet,
  output logic                 rx_open,
  output logic                 rx_peer_ready,
  input  logic                 tx_quiet,
  input  logic                 tx_busy
);

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [7:0] SETTLE_DONE = 8'd255;
  localparam logic [3:0] QUIET_DONE = 4'd8;

  // Correct every bit of the control word, check bits included
  function automatic logic [CTRL_BITS-1:0] control_fix(input logic [CTRL_BITS-1:0] word);
    logic [3:0]           syndrome;
    logic                 parity;
    logic [CTRL_BITS-1:0] fixed;
    syndrome = word[14:11] ^ secded_check(word[CTRL_DATA_BITS-1:0]);
    parity = ^word;
    fixed = word;
    for (int i = 0; i < CTRL_DATA_BITS; i++) begin
      if (parity && (syndrome == secded_position(i))) begin
        fixed[i] = !word[i];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (parity && (syndrome == 4'(1 << k))) begin
        fixed[11+k] = !word[11+k];
      end
    end
    if (parity && (syndrome == 4'd0)) begin
      fixed[15] = !word[15];
    end
    return fixed;
  endfunction

  function automatic logic [6:0] to_gray(input logic [6:0] count);
    return count ^ (count >> 1);
  endfunction

  logic [127:0]                word;
  logic [CTRL_DATA_BITS+1:0]   decoded;
  logic                        control_corrected;
  logic                        control_bad;
  ctrl_t                       control;
  logic [CTRL_BITS-1:0]        control_word;
  logic                        first_half_seen;
  logic                        phase;
  logic                        locked;
  logic                        header_valid;
  logic                        class_bad;
  logic                        control_good;
  logic                        fatal;
  logic                        slip;

  logic                        rx_queue_request;
  logic                        rx_queue_acknowledge;
  logic                        rx_queue_clear;
  logic                        rx_queue_open;
  logic                        rx_core_reset;
  logic                        core_rx_reset;
  logic                        core_queue_request;
  logic                        core_queue_acknowledge;

  logic [1:0][6:0]             write_count;
  logic [1:0][6:0]             write_gray;
  logic [1:0][6:0]             read_count_rx;
  logic [1:0]                  full;
  logic                        data_arrival;
  logic                        arrival_vc;
  logic                        receiving;
  logic                        store_first;
  logic                        arrival_flushed;
  logic                        arrival_discard;
  logic [5:0]                  arrival_count;
  logic [6:0]                  first_address;
  logic                        second_pending;
  logic                        second_vc;
  logic [6:0]                  second_address;
  logic                        store_second;

  logic [31:0]                 crc_first;
  logic [31:0]                 crc_next;
  logic [CTRL_BITS-1:0]        control_flip;
  logic [31:0]                 crc_fix;
  logic [31:0]                 crc_remainder;

  logic                        peer_ready;
  logic                        peer_ready_fall;
  logic                        rx_link_up;
  logic [1:0]                  credit_take;
  logic [1:0][6:0]             credit_count;
  logic [1:0][6:0]             credit_gray;
  logic                        link_init_rx;
  logic                        fatal_pending;
  logic                        core_flushed;
  logic                        core_flushed_seen;
  logic                        tx_quiet_seen;
  logic                        tx_busy_seen;
  logic                        close_event;
  logic [7:0]                  settle_count;
  logic                        ack_seen;

  logic                        arrival_flushed_core;
  logic                        core_queue_clear;
  logic                        core_queue_idle;
  logic                        core_queue_hold;
  logic                        core_queue_open;
  logic [1:0][6:0]             write_count_core;
  logic [1:0][6:0]             credit_count_core;
  logic                        rx_open_seen;
  logic                        peer_ready_seen;
  logic                        fatal_seen;
  logic [1:0][6:0]             read_count;
  logic [1:0][6:0]             read_gray;
  logic [1:0]                  nonempty;
  logic                        head_valid;
  logic                        head_read;
  logic [6:0]                  head_address;
  logic                        idle_vc;
  logic                        hold_vc;
  logic                        hold_read;
  logic [6:0]                  hold_address;
  logic [6:0]                  popped_count;
  logic [5:0]                  other_count;
  logic                        popped_nonempty;
  logic                        pop_vc;
  logic                        pop_read;
  logic [6:0]                  pop_address;
  logic                        granted_read;
  logic [6:0]                  granted_address;
  logic                        granted_valid;
  logic                        granted_vc;
  logic                        denied_read;
  logic [6:0]                  denied_address;
  logic                        denied_valid;
  logic                        denied_vc;
  logic                        drain_vc;
  logic                        drain;
  logic [1:0]                  granted_take;
  logic [1:0]                  denied_take;
  logic [1:0]                  read_take;
  logic [5:0]                  flushed_pending;
  logic [1:0][6:0]             credit_seen;
  logic [3:0]                  send_down_count;
  logic [3:0]                  receive_closed_count;

  // Register the PHY words with no logic in front
  always_ff @(posedge rx_clk) begin
    word <= phy_rx_data;
  end

  // Decode the control field of a first half
  assign decoded = secded_decode(word[CTRL_BITS-1:0]);
  assign control_corrected = decoded[CTRL_DATA_BITS+1];
  assign control_bad = decoded[CTRL_DATA_BITS];
  assign control = ctrl_unpack(decoded[CTRL_DATA_BITS-1:0]);
  assign control_word = control_fix(word[CTRL_BITS-1:0]);

  // Find the flit boundary from training flits
  assign first_half_seen = (word[127:32] == TRAIN_PATTERN_A) && !control_bad && (control.kind == TYPE_TRAIN);

  z_align u_align (
    .clk             (rx_clk),
    .rst_n           (rx_rst_n),
    .first_half_seen (first_half_seen),
    .unlock          (fatal || slip),
    .phase           (phase),
    .locked          (locked)
  );

  // Treat a DATA flit outside VCs 4 and 5 like an uncorrectable control field, since it has no queue
  assign header_valid = locked && !phase;
  assign class_bad = (control.kind == TYPE_DATA) && (control.vc[2:1] != 2'd2);
  assign control_good = header_valid && !control_bad && !class_bad;
  assign fatal = header_valid && (control_bad || class_bad);

  // Realign without an error when a training first half arrives as a second half
  // A transmitter reset restarts its word phase, which shows up here as a slip of one word.
  assign slip = locked && phase && first_half_seen;

  // Reset the queue from either side
  z_queue_reset #(
    .STAGES (2)
  ) u_rx_queue_reset (
    .clk              (rx_clk),
    .rst_n            (rx_rst_n),
    .peer_request     (core_queue_request),
    .peer_acknowledge (core_queue_acknowledge),
    .hold_acknowledge (1'b0),
    .request          (rx_queue_request),
    .acknowledge      (rx_queue_acknowledge),
    .clear            (rx_queue_clear),
    .idle             (),
    .open             (rx_queue_open),
    .peer_reset       (rx_core_reset)
  );

  // Bring the read counts over for the full test
  for (genvar v = 0; v < 2; v++) begin : g_read_sync
    gray_counter_sync #(
      .WIDTH  (7),
      .STAGES (2)
    ) u_sync (
      .clk   (rx_clk),
      .gray  (core_freed_gray[7*v +: 7]),
      .count (read_count_rx[v])
    );

    assign full[v] = (write_count[v][6] != read_count_rx[v][6]) && (write_count[v][5:0] == read_count_rx[v][5:0]);
  end

  // Sort a data flit into its queue
  assign data_arrival = control_good && (control.kind == TYPE_DATA);
  assign arrival_vc = control.vc[0];
  assign receiving = rx_open && rx_queue_open;
  assign store_first = data_arrival && receiving && !full[arrival_vc];
  assign arrival_flushed = data_arrival && !receiving;
  assign arrival_discard = data_arrival && receiving && full[arrival_vc];
  assign arrival_count = 6'(write_count[arrival_vc]);
  assign first_address = {arrival_vc, arrival_count};

  // Write the second half one cycle later at the same address
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= store_first;
    end
    second_vc <= arrival_vc;
    second_address <= first_address;
  end

  assign store_second = second_pending && rx_queue_open && !slip;

  // Count complete flits into the write pointers
  always_ff @(posedge rx_clk) begin
    for (int v = 0; v < 2; v++) begin
      if (rx_queue_clear) begin
        write_count[v] <= '0;
        write_gray[v] <= '0;
      end else if (store_second && (second_vc == 1'(v))) begin
        write_count[v] <= write_count[v] + 7'd1;
        write_gray[v] <= to_gray(write_count[v] + 7'd1);
      end
    end
  end

  // Run the CRC over both halves with one 128-bit step on the received bits
  crc32_step #(
    .DATA_BITS (128)
  ) u_crc (
    .state (phase ? crc_first : CRC_INIT),
    .data  (word),
    .next  (crc_next)
  );

  // Hold the first half's CRC and the bits the correction flipped
  always_ff @(posedge rx_clk) begin
    if (!phase) begin
      crc_first <= crc_next;
      control_flip <= control_word ^ word[CTRL_BITS-1:0];
    end
  end

  // Add the share of a corrected control bit in the second half
  // The CRC is linear, so the share of the flipped bit, carried over both halves, is added at the
  // end instead of placing the correction in front of the step. A corrected control error then
  // does not fail the CRC.
  crc32_step #(
    .DATA_BITS (256)
  ) u_crc_fix (
    .state (32'd0),
    .data  ({(256 - CTRL_BITS)'(0), control_flip}),
    .next  (crc_fix)
  );

  // Store the remainder in place of the CRC field, zero for a good flit
  // The core side tests it when the flit is read, which keeps the compare out of this cycle.
  assign crc_remainder = crc_next ^ crc_fix ^ CRC_RESIDUE;

  // Store both halves
  rtr_sram_128x64 u_buffer_0 (
    .wclk  (rx_clk),
    .wen   (store_first),
    .waddr (first_address),
    .wdata ({word[63:CTRL_BITS], control_word}),
    .rclk  (core_clk),
    .ren   (head_read),
    .raddr (head_address),
    .rdata (core_head_flit[63:0])
  );

  rtr_sram_128x64 u_buffer_1 (
    .wclk  (rx_clk),
    .wen   (store_first),
    .waddr (first_address),
    .wdata (word[127:64]),
    .rclk  (core_clk),
    .ren   (head_read),
    .raddr (head_address),
    .rdata (core_head_flit[127:64])
  );

  rtr_sram_128x64 u_buffer_2 (
    .wclk  (rx_clk),
    .wen   (store_second),
    .waddr (second_address),
    .wdata (word[63:0]),
    .rclk  (core_clk),
    .ren   (head_read),
    .raddr (head_address),
    .rdata (core_head_flit[191:128])
  );

  rtr_sram_128x64 u_buffer_3 (
    .wclk  (rx_clk),
    .wen   (store_second),
    .waddr (second_address),
    .wdata ({crc_remainder, word[95:64]}),
    .rclk  (core_clk),
    .ren   (head_read),
    .raddr (head_address),
    .rdata (core_head_flit[255:192])
  );

  // Follow the peer's ready bit
  assign peer_ready_fall = control_good && peer_ready && !control.ready;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !locked) begin
      peer_ready <= 1'b0;
    end else if (control_good) begin
      peer_ready <= control.ready;
    end
  end

  assign rx_peer_ready = peer_ready;
  assign rx_link_up = rx_open && peer_ready;

  // Count credits returned by the peer, one cycle after the decode
  always_ff @(posedge rx_clk) begin
    for (int v = 0; v < 2; v++) begin
      if (!rx_rst_n) begin
        credit_take[v] <= 1'b0;
      end else begin
        credit_take[v] <= control_good && rx_link_up && control.cr_valid && (control.cr_vc == {2'd2, 1'(v)});
      end
      if (rx_queue_clear) begin
        credit_count[v] <= '0;
        credit_gray[v] <= '0;
      end else if (credit_take[v]) begin
        credit_count[v] <= credit_count[v] + 7'd1;
        credit_gray[v] <= to_gray(credit_count[v] + 7'd1);
      end
    end
  end

  // Take the software re-init into the receive clock
  // Pulses are ignored while the core reset's queue request is seen here. That request leaves the
  // same reset edge as the cleared toggle and crosses through as many flops, and the closed queue
  // already does what a re-init would.
  pulse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_init_sync (
    .source_clk    (core_clk),
    .source_rst_n  (core_rst_n),
    .source_pulse  (core_link_init),
    .target_clk    (rx_clk),
    .target_rst_n  (rx_rst_n),
    .target_ignore (rx_core_reset),
    .target_pulse  (link_init_rx)
  );

  // Hold a fatal error until software re-inits the link or a domain of the link resets
  // A core reset reaches this side as the closed queue, and a transmit reset as the busy level.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !rx_queue_open || tx_busy_seen) begin
      fatal_pending <= 1'b0;
    end else if (fatal) begin
      fatal_pending <= 1'b1;
    end else if (link_init_rx) begin
      fatal_pending <= 1'b0;
    end
  end

  rtr_sync #(
    .STAGES (2),
    .WIDTH  (3)
  ) u_rx_level_sync (
    .clk (rx_clk),
    .d   ({tx_busy, tx_quiet, core_flushed}),
    .q   ({tx_busy_seen, tx_quiet_seen, core_flushed_seen})
  );

  // Open and close the receiver
  // After a close, the flush levels from the core and transmit clocks and the peer's ack are
  // trusted only after SETTLE_DONE cycles (291 ns). That is longer than the levels' round trip
  // through three synchronizers, and longer than the Z round trip with 100 ns outside the block,
  // so that neither a level nor an ack answering an earlier close can reopen the receiver.
  assign close_event = !locked || !rx_queue_open || tx_busy_seen || fatal || slip || link_init_rx || peer_ready_fall;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || close_event) begin
      rx_open <= 1'b0;
      settle_count <= '0;
      ack_seen <= 1'b0;
    end else if (!rx_open) begin
      if (settle_count != SETTLE_DONE) begin
        settle_count <= settle_count + 8'd1;
      end
      if (control_good && control.ack && (settle_count == SETTLE_DONE)) begin
        ack_seen <= 1'b1;
      end
      if ((settle_count == SETTLE_DONE) && !fatal_pending && core_flushed_seen && tx_quiet_seen && ack_seen) begin
        rx_open <= 1'b1;
      end
    end
  end

  // Report receive events to the core clock
  // Events are ignored while the receive reset's queue request is seen here, for the same reason
  // as the re-init above. The receiver is unaligned after that reset and closed until the request
  // ends, so only corrected and fatal TRAIN flits can fall in that window.
  pulse_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_event_sync (
    .source_clk    (rx_clk),
    .source_rst_n  (rx_rst_n),
    .source_pulse  ({arrival_discard, arrival_flushed, fatal, header_valid && control_corrected && !control_bad}),
    .target_clk    (core_clk),
    .target_rst_n  (core_rst_n),
    .target_ignore (core_rx_reset),
    .target_pulse  ({core_event_discard, arrival_flushed_core, core_event_fatal, core_event_corrected})
  );

  // Reset the queue from the core side
  // When the receive side asks first, its write pointer stays put until we answer, so the stored
  // flits are drained and counted as flushed before the answer goes back.
  z_queue_reset #(
    .STAGES (3)
  ) u_core_queue_reset (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .peer_request     (rx_queue_request),
    .peer_acknowledge (rx_queue_acknowledge),
    .hold_acknowledge (core_queue_hold),
    .request          (core_queue_request),
    .acknowledge      (core_queue_acknowledge),
    .clear            (core_queue_clear),
    .idle             (core_queue_idle),
    .open             (core_queue_open),
    .peer_reset       (core_rx_reset)
  );

  // Bring the write and credit counts into the core clock
  for (genvar v = 0; v < 2; v++) begin : g_core_sync
    gray_counter_sync #(
      .WIDTH  (7),
      .STAGES (3)
    ) u_write_sync (
      .clk   (core_clk),
      .gray  (write_gray[v]),
      .count (write_count_core[v])
    );

    gray_counter_sync #(
      .WIDTH  (7),
      .STAGES (3)
    ) u_credit_sync (
      .clk   (core_clk),
      .gray  (credit_gray[v]),
      .count (credit_count_core[v])
    );

    assign nonempty[v] = read_count[v] != write_count_core[v];
    assign core_freed_gray[7*v +: 7] = read_gray[v];
  end

  rtr_sync #(
    .STAGES (3),
    .WIDTH  (3)
  ) u_core_level_sync (
    .clk (core_clk),
    .d   ({fatal_pending, peer_ready, rx_open}),
    .q   ({fatal_seen, peer_ready_seen, rx_open_seen})
  );

  // Register the receiver and link state
  // The fatal latch is shown only while the queue is open, because a latch that a core reset
  // clears on the receive side takes that long to cross back.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_receive_open <= 1'b0;
      core_link_up <= 1'b0;
      core_link_fatal <= 1'b0;
    end else begin
      core_receive_open <= core_queue_open && rx_open_seen;
      core_link_up <= core_queue_open && rx_open_seen && peer_ready_seen;
      core_link_fatal <= core_queue_open && fatal_seen;
    end
  end

  // Choose the next head without a pop
  assign idle_vc = nonempty[!core_head_vc] ? !core_head_vc : core_head_vc;
  assign hold_vc = core_head_switch ? !core_head_vc : idle_vc;
  assign hold_read = core_receive_open && (!head_valid || core_head_switch) && nonempty[hold_vc];
  assign hold_address = {hold_vc, 6'(read_count[hold_vc])};

  // Choose the next head after a pop, taking the other VC first
  assign popped_count = read_count[core_head_vc] + 7'd1;
  assign popped_nonempty = popped_count != write_count_core[core_head_vc];
  assign pop_vc = nonempty[!core_head_vc] ? !core_head_vc : core_head_vc;
  assign pop_read = core_receive_open && (nonempty[!core_head_vc] || popped_nonempty);
  assign other_count = 6'(read_count[!core_head_vc]);
  assign pop_address = nonempty[!core_head_vc] ? {!core_head_vc, other_count} : {core_head_vc, popped_count[5:0]};

  // Prepare the read and the head state for either answer of the crossbar
  assign granted_read = core_pop_granted ? pop_read : hold_read;
  assign granted_address = core_pop_granted ? pop_address : hold_address;
  assign granted_valid = granted_read || (head_valid && !core_pop_granted && !core_head_switch);
  assign granted_vc = !granted_read ? core_head_vc : (core_pop_granted ? pop_vc : hold_vc);
  assign denied_read = core_pop_denied ? pop_read : hold_read;
  assign denied_address = core_pop_denied ? pop_address : hold_address;
  assign denied_valid = denied_read || (head_valid && !core_pop_denied && !core_head_switch);
  assign denied_vc = !denied_read ? core_head_vc : (core_pop_denied ? pop_vc : hold_vc);

  // Let the late grant pick one of the two prepared states
  assign head_read = core_grant ? granted_read : denied_read;
  assign head_address = core_grant ? granted_address : denied_address;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_receive_open) begin
      head_valid <= 1'b0;
      core_head_new <= 1'b0;
    end else begin
      head_valid <= core_grant ? granted_valid : denied_valid;
      core_head_new <= head_read;
    end
    if (!core_rst_n) begin
      core_head_vc <= 1'b0;
    end else begin
      core_head_vc <= core_grant ? granted_vc : denied_vc;
    end
  end

  assign core_head_crc_ok = core_head_flit[FLIT_BITS-1:CRC_LO] == '0;
  assign core_other_nonempty = nonempty[!core_head_vc];

  // Drain the queues while the receiver is closed and both pointers hold
  assign drain_vc = !nonempty[0];
  assign drain = !core_receive_open && core_queue_idle && !core_queue_acknowledge && nonempty[drain_vc];
  assign core_queue_hold = core_queue_idle && ((receive_closed_count != QUIET_DONE) || nonempty[0] || nonempty[1]);

  // Move the read pointers, the grant picking one of the two prepared steps
  for (genvar v = 0; v < 2; v++) begin : g_take
    assign granted_take[v] = (core_pop_granted && core_receive_open && (core_head_vc == 1'(v))) || (drain && (drain_vc == 1'(v)));
    assign denied_take[v] = (core_pop_denied && core_receive_open && (core_head_vc == 1'(v))) || (drain && (drain_vc == 1'(v)));
  end

  assign read_take = core_grant ? granted_take : denied_take;

  always_ff @(posedge core_clk) begin
    for (int v = 0; v < 2; v++) begin
      if (core_queue_clear) begin
        read_count[v] <= '0;
        read_gray[v] <= '0;
      end else if (read_take[v]) begin
        read_count[v] <= read_count[v] + 7'd1;
        read_gray[v] <= to_gray(read_count[v] + 7'd1);
      end
    end
  end

  // Merge drained flits and flits dropped at arrival into one flushed count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flushed_pending <= '0;
      core_event_flushed <= 1'b0;
    end else begin
      core_event_flushed <= drain || (flushed_pending != '0);
      if (arrival_flushed_core && (drain || (flushed_pending == '0))) begin
        flushed_pending <= flushed_pending + 6'd1;
      end else if (!arrival_flushed_core && !drain && (flushed_pending != '0)) begin
        flushed_pending <= flushed_pending - 6'd1;
      end
    end
  end

  // Pass returned credits on one at a time, and drop them while the link is down
  always_ff @(posedge core_clk) begin
    for (int v = 0; v < 2; v++) begin
      if (!core_rst_n || !core_link_up) begin
        credit_seen[v] <= credit_count_core[v];
        core_credit_return[v] <= 1'b0;
      end else if (credit_seen[v] != credit_count_core[v]) begin
        credit_seen[v] <= credit_seen[v] + 7'd1;
        core_credit_return[v] <= 1'b1;
      end else begin
        core_credit_return[v] <= 1'b0;
      end
    end
  end

  // Report quiet send and flushed receive states
  // Both wait QUIET_DONE cycles so that the last transmit write and the last receive pointer
  // update have crossed before the other clocks act on them.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      send_down_count <= '0;
      receive_closed_count <= '0;
      core_send_quiet <= 1'b0;
      core_flushed <= 1'b0;
    end else begin
      if (core_link_up) begin
        send_down_count <= '0;
      end else if (send_down_count != QUIET_DONE) begin
        send_down_count <= send_down_count + 4'd1;
      end
      if (core_receive_open) begin
        receive_closed_count <= '0;
      end else if (receive_closed_count != QUIET_DONE) begin
        receive_closed_count <= receive_closed_count + 4'd1;
      end
      core_send_quiet <= send_down_count == QUIET_DONE;
      core_flushed <= core_queue_open && (receive_closed_count == QUIET_DONE) && !nonempty[0] && !nonempty[1]
                      && (send_down_count == QUIET_DONE);
    end
  end

endmodule
