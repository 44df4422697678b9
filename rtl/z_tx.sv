// Z link transmitter

module z_tx
  import rtr_pkg::*;
(
  input  logic                 tx_clk,
  input  logic                 tx_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 core_write_valid,
  input  logic [FLIT_BITS-1:0] core_write_flit,
  output logic                 core_write_ready,

  input  logic [13:0]          core_freed_gray,
  input  logic                 core_send_quiet,
  input  logic                 rx_open,
  input  logic                 rx_peer_ready,
  output logic                 tx_quiet,
  output logic                 tx_busy,
  output logic                 core_flushed,

  output logic [127:0]         phy_tx_data
);

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] NULL_CRC = crc32_224('0);
  localparam logic [31:0] TRAIN_CRC = crc32_224({TRAIN_PATTERN_B, TRAIN_PATTERN_A, 32'd0});
  localparam logic [3:0] QUIET_DONE = 4'd8;
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;
  localparam int HALF_BITS = 112;

  typedef enum logic [1:0] {
    SEND_NULL  = 2'd0,
    SEND_DATA  = 2'd1,
    SEND_TRAIN = 2'd2
  } send_t;

  // Give the CRC change caused by the control word in bits [15:0]
  function automatic logic [32*CTRL_BITS-1:0] control_rows();
    logic [32*CTRL_BITS-1:0] rows;
    logic [31:0]             column;
    for (int i = 0; i < CTRL_BITS; i++) begin
      column = crc32_224(CRC_LO'(1) << i) ^ crc32_224('0);
      for (int j = 0; j < 32; j++) begin
        rows[j*CTRL_BITS+i] = column[j];
      end
    end
    return rows;
  endfunction

  localparam logic [32*CTRL_BITS-1:0] CONTROL_ROWS = control_rows();

  function automatic logic [31:0] crc_control(input logic [CTRL_BITS-1:0] code);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(code & CONTROL_ROWS[j*CTRL_BITS +: CTRL_BITS]);
    end
    return crc;
  endfunction

  function automatic logic [5:0] to_gray(input logic [5:0] count);
    return count ^ (count >> 1);
  endfunction

  logic                 core_queue_request;
  logic                 core_queue_acknowledge;
  logic                 core_queue_clear;
  logic                 core_queue_idle;
  logic                 core_queue_open;
  logic                 core_queue_hold;
  logic                 tx_queue_request;
  logic                 tx_queue_acknowledge;
  logic                 tx_queue_clear;
  logic                 tx_queue_open;

  logic [5:0]           write_count;
  logic [5:0]           write_gray;
  logic [5:0]           read_count_core;
  logic                 accept;
  logic                 second_half;
  logic                 write_enable;
  logic [5:0]           write_address;
  logic [127:0]         write_data;
  logic [31:0]          crc_partial;
  logic [31:0]          crc_next;
  logic [5:0]           write_count_next;
  logic [5:0]           occupied;
  logic [1:0]           settle_count;
  logic [5:0]           drop_count_core;
  logic [5:0]           drop_counted;
  logic                 drop_step;
  logic                 write_lost;
  logic [5:0]           queue_lost;
  logic [6:0]           flushed_backlog;

  logic [5:0]           read_count;
  logic [5:0]           read_gray;
  logic [5:0]           write_count_tx;
  logic                 drop;
  logic [5:0]           drop_count;
  logic [5:0]           drop_gray;
  logic                 rx_open_seen;
  logic                 peer_ready_seen;
  logic                 send_quiet_seen;
  logic [1:0][6:0]      freed_count;
  logic [1:0][6:0]      credit_sent;
  logic [1:0]           credit_pending;
  logic                 credit_last_vc;
  logic                 credit_vc;
  logic                 nonempty;
  logic                 link_up;
  logic                 phase;
  send_t                send_kind;
  logic                 read_enable;
  logic [5:0]           read_address;
  logic [127:0]         read_data;
  logic                 ready_bit;
  logic                 ack_bit;
  logic                 credit_valid;
  logic                 credit_dateline;
  ctrl_t                control;
  logic [CTRL_BITS-1:0] code;
  logic [CTRL_BITS-1:0] code_sent;
  logic [31:0]          crc_base;
  logic [127:0]         word_next;
  logic [3:0]           quiet_count;

  // Reset the queue from the core side
  z_queue_reset #(
    .STAGES (3)
  ) u_core_queue_reset (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .peer_request     (tx_queue_request),
    .peer_acknowledge (tx_queue_acknowledge),
    .hold_acknowledge (core_queue_hold),
    .request          (core_queue_request),
    .acknowledge      (core_queue_acknowledge),
    .clear            (core_queue_clear),
    .idle             (core_queue_idle),
    .open             (core_queue_open),
    .peer_reset       ()
  );

  gray_counter_sync #(
    .WIDTH  (6),
    .STAGES (3)
  ) u_read_sync (
    .clk   (core_clk),
    .gray  (read_gray),
    .count (read_count_core)
  );

  gray_counter_sync #(
    .WIDTH  (6),
    .STAGES (3)
  ) u_drop_sync (
    .clk   (core_clk),
    .gray  (drop_gray),
    .count (drop_count_core)
  );

  // Write the first half at once and the second half in the next cycle
  // The sender holds the flit for both cycles. The payload CRC, with the control word taken
  // as zero, is built in two 112-bit steps and stored in place of the CRC field.
  assign accept = core_write_valid && core_queue_open;

  crc32_step #(
    .DATA_BITS (HALF_BITS)
  ) u_crc (
    .state (second_half ? crc_partial : CRC_INIT),
    .data  (second_half ? core_write_flit[CRC_LO-1:HALF_BITS] : {core_write_flit[HALF_BITS-1:CTRL_BITS], {CTRL_BITS{1'b0}}}),
    .next  (crc_next)
  );

  assign write_enable = accept || (second_half && core_queue_open);
  assign write_address = {write_count[4:0], second_half};
  assign write_data = second_half ? {~crc_next, core_write_flit[CRC_LO-1:128]} : core_write_flit[127:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= accept;
    end
    if (accept) begin
      crc_partial <= crc_next;
    end
  end

  // Count complete flits into the write pointer
  assign write_count_next = write_count + 6'(second_half && core_queue_open);

  always_ff @(posedge core_clk) begin
    if (core_queue_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
    end
  end

  // Offer space for one more flit beyond those accepted
  assign occupied = write_count_next + 6'(accept) - read_count_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_write_ready <= 1'b0;
    end else begin
      core_write_ready <= core_queue_open && (occupied < 6'(Z_TX_FLITS));
    end
  end

  // Hold our answer to a transmit-side reset until its counts have crossed
  // The read and drop counts stop before the transmit side asks, and it clears them only after
  // our answer, so they are settled in the cycle that we clear.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else if (core_queue_open || core_queue_acknowledge) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign core_queue_hold = settle_count != 2'd0;

  // Count the flits lost from the queue as flushed
  // A clear while we are idle answers a transmit-side reset, and it loses the flits not yet read
  // and the drops not yet counted. A flit whose first or second half meets a closed queue is
  // lost as well. A clear that our own reset starts loses nothing to count, because the reset
  // also clears the counters.
  assign drop_step = core_queue_open && (drop_count_core != drop_counted);
  assign write_lost = (core_write_valid || second_half) && !core_queue_open;
  assign queue_lost = (core_queue_clear && core_queue_idle)
                      ? (write_count - read_count_core) + (drop_count_core - drop_counted) : 6'd0;

  always_ff @(posedge core_clk) begin
    if (core_queue_clear) begin
      drop_counted <= '0;
    end else if (drop_step) begin
      drop_counted <= drop_counted + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flushed_backlog <= '0;
      core_flushed <= 1'b0;
    end else begin
      flushed_backlog <= flushed_backlog + 7'(queue_lost) + 7'(drop_step) + 7'(write_lost)
                         - 7'(flushed_backlog != 7'd0);
      core_flushed <= flushed_backlog != 7'd0;
    end
  end

  rtr_sram_64x64 u_queue_0 (
    .wclk  (core_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (tx_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data[63:0])
  );

  rtr_sram_64x64 u_queue_1 (
    .wclk  (core_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (tx_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data[127:64])
  );

  // Reset the queue from the transmit side
  z_queue_reset #(
    .STAGES (2)
  ) u_tx_queue_reset (
    .clk              (tx_clk),
    .rst_n            (tx_rst_n),
    .peer_request     (core_queue_request),
    .peer_acknowledge (core_queue_acknowledge),
    .hold_acknowledge (1'b0),
    .request          (tx_queue_request),
    .acknowledge      (tx_queue_acknowledge),
    .clear            (tx_queue_clear),
    .idle             (),
    .open             (tx_queue_open),
    .peer_reset       ()
  );

  gray_counter_sync #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_write_sync (
    .clk   (tx_clk),
    .gray  (write_gray),
    .count (write_count_tx)
  );

  for (genvar v = 0; v < 2; v++) begin : g_freed_sync
    gray_counter_sync #(
      .WIDTH  (7),
      .STAGES (2)
    ) u_sync (
      .clk   (tx_clk),
      .gray  (core_freed_gray[7*v +: 7]),
      .count (freed_count[v])
    );
  end

  rtr_sync #(
    .STAGES (2),
    .WIDTH  (3)
  ) u_level_sync (
    .clk (tx_clk),
    .d   ({core_send_quiet, rx_peer_ready, rx_open}),
    .q   ({send_quiet_seen, peer_ready_seen, rx_open_seen})
  );

  assign link_up = tx_queue_open && rx_open_seen && peer_ready_seen;
  assign nonempty = read_count != write_count_tx;

  // Alternate between the first and second half of a flit
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Choose the next flit at the end of a second half
  // While the link is down, queued flits are dropped at the same rate and pending credits are
  // forgotten, so nothing from before the restart is sent.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      send_kind <= SEND_TRAIN;
      credit_valid <= 1'b0;
      credit_dateline <= 1'b0;
      credit_last_vc <= 1'b0;
      ready_bit <= 1'b0;
      ack_bit <= 1'b0;
    end else if (phase) begin
      if (!link_up) begin
        send_kind <= SEND_TRAIN;
      end else if (nonempty) begin
        send_kind <= SEND_DATA;
      end else begin
        send_kind <= SEND_NULL;
      end
      credit_valid <= link_up && (|credit_pending);
      credit_dateline <= credit_vc;
      if (link_up && (|credit_pending)) begin
        credit_last_vc <= credit_vc;
      end
      ready_bit <= rx_open_seen && tx_queue_open;
      ack_bit <= tx_quiet && !peer_ready_seen;
    end
  end

  // Take turns between the two VCs' credits
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      credit_pending[v] = freed_count[v] != credit_sent[v];
    end
    credit_vc = credit_pending[!credit_last_vc] ? !credit_last_vc : credit_last_vc;
  end

  always_ff @(posedge tx_clk) begin
    for (int v = 0; v < 2; v++) begin
      if (!tx_rst_n || !link_up) begin
        credit_sent[v] <= freed_count[v];
      end else if (phase && credit_pending[v] && (credit_vc == 1'(v))) begin
        credit_sent[v] <= credit_sent[v] + 7'd1;
      end
    end
  end

  // Read both halves of a data flit, and drop flits while the link is down
  // A flit leaves the queue's count with the read of its second half, unless the reset stops
  // that half from being registered for the PHY: the flit then stays queued, and the clear
  // that answers the reset counts it as flushed.
  assign read_enable = phase ? (link_up && nonempty) : (send_kind == SEND_DATA);
  assign read_address = {read_count[4:0], !phase};
  assign drop = phase && !link_up && nonempty && tx_queue_open;

  always_ff @(posedge tx_clk) begin
    if (tx_queue_clear) begin
      read_count <= '0;
      read_gray <= '0;
    end else if ((!phase && (send_kind == SEND_DATA) && tx_rst_n) || drop) begin
      read_count <= read_count + 6'd1;
      read_gray <= to_gray(read_count + 6'd1);
    end
  end

  // Count the dropped flits for the core's flushed count
  always_ff @(posedge tx_clk) begin
    if (tx_queue_clear) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else if (drop) begin
      drop_count <= drop_count + 6'd1;
      drop_gray <= to_gray(drop_count + 6'd1);
    end
  end

  // Build the control word of the first half
  always_comb begin
    control.kind = send_kind;
    control.vc = (send_kind == SEND_DATA) ? read_data[4:2] : 3'd0;
    control.cr_valid = credit_valid;
    control.cr_vc = credit_valid ? {2'd2, credit_dateline} : 3'd0;
    control.ready = ready_bit;
    control.ack = ack_bit;
  end

  assign code = secded_encode(ctrl_pack(control));

  // Fold the control word into the stored or constant CRC
  always_comb begin
    case (send_kind)
      SEND_DATA: crc_base = read_data[127:96];
      SEND_TRAIN: crc_base = TRAIN_CRC;
      default: crc_base = NULL_CRC;
    endcase
  end

  // Build the next word
  always_comb begin
    if (!phase) begin
      case (send_kind)
        SEND_DATA: word_next = {read_data[127:CTRL_BITS], code};
        SEND_TRAIN: word_next = {TRAIN_PATTERN_A, 16'd0, code};
        default: word_next = {112'd0, code};
      endcase
    end else begin
      case (send_kind)
        SEND_DATA: word_next = {crc_base ^ crc_control(code_sent), read_data[95:0]};
        SEND_TRAIN: word_next = {crc_base ^ crc_control(code_sent), TRAIN_PATTERN_B};
        default: word_next = {crc_base ^ crc_control(code_sent), 96'd0};
      endcase
    end
  end

  // Drive the PHY straight from flops
  always_ff @(posedge tx_clk) begin
    phy_tx_data <= word_next;
    if (!phase) begin
      code_sent <= code;
    end
  end

  // Report a quiet transmitter and a busy one
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      quiet_count <= '0;
      tx_quiet <= 1'b0;
      tx_busy <= 1'b1;
    end else begin
      if (link_up || !send_quiet_seen || nonempty || !tx_queue_open) begin
        quiet_count <= '0;
      end else if (quiet_count != QUIET_DONE) begin
        quiet_count <= quiet_count + 4'd1;
      end
      tx_quiet <= quiet_count == QUIET_DONE;
      tx_busy <= !tx_queue_open;
    end
  end

endmodule
