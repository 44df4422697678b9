// Link transmit

module link_tx
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Flits from the crossbar
  input  logic                 xbar_out_valid,
  input  logic [FLIT_BITS-1:0] xbar_out_flit,

  // Link state
  input  logic                 link_up,
  input  logic                 receiver_open,
  input  logic                 send_ack,
  input  logic                 flush,

  // Credit returns from the input buffer
  input  logic                 release_valid,
  input  logic [2:0]           release_vc,
  input  logic                 discard_credit_valid,
  input  logic [2:0]           discard_credit_vc,

  // Link output
  output logic                 link_out_valid,
  output logic [FLIT_BITS-1:0] link_out_flit,

  // Crossbar flit dropped because the link is not up
  output logic                 dropped
);

  // Register the crossbar output
  logic                 valid_s6;
  logic [FLIT_BITS-1:0] flit_s6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s6 <= 1'b0;
    end else begin
      valid_s6 <= xbar_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_s6 <= xbar_out_flit;
  end

  // Register the credit returns from the buffer
  logic       release_last;
  logic [2:0] release_vc_last;
  logic       discard_last;
  logic [2:0] discard_vc_last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      release_last <= 1'b0;
      discard_last <= 1'b0;
    end else begin
      release_last <= release_valid;
      discard_last <= discard_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_vc_last <= release_vc;
    discard_vc_last <= discard_credit_vc;
  end

  // Count pending credit returns per VC
  // One credit is chosen a cycle ahead and held in the offer register, so the header
  // does not wait for the round robin.
  logic [NUM_VCS*8-1:0]    pending;
  logic                    offer_valid;
  logic [2:0]              offer_vc;
  logic [NUM_VCS-1:0]      has_credit;
  logic [NUM_VCS-1:0]      upper;
  logic [2:0]              next_vc;
  logic                    sending;
  logic                    send_data;
  logic                    ready_sent;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      has_credit[v] = pending[8*v +: 8] != 8'd0;
    end
  end

  // Pick the next VC after the last one offered
  // The offer register reloads every cycle, because an offer is always sent.
  assign upper = has_credit & ~((NUM_VCS'(2) << offer_vc) - NUM_VCS'(1));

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
      offer_valid <= 1'b0;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        logic [1:0] added;
        logic       taken;
        added = 2'(release_last && release_vc_last == 3'(v)) + 2'(discard_last && discard_vc_last == 3'(v));
        taken = has_credit[v] && next_vc == 3'(v);
        pending[8*v +: 8] <= pending[8*v +: 8] + 8'(added) - 8'(taken);
      end
      offer_valid <= |has_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_vc <= '0;
    end else if (|has_credit) begin
      offer_vc <= next_vc;
    end
  end

  // Send data while the link is up, else a null flit when there is news for the peer
  assign send_data = valid_s6 & link_up;
  assign dropped = valid_s6 & ~link_up;
  assign sending = send_data | offer_valid | send_ack | (receiver_open != ready_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sent <= 1'b0;
    end else if (sending) begin
      ready_sent <= receiver_open;
    end
  end

  // Build the header, check bits and CRC
  localparam int RESERVED_BIT = POISON_BIT + 1;
  localparam logic [31:0] CRC_OF_ZERO = crc32_224('0);

  ctrl_t             control;
  logic [CRC_LO-1:0] body;
  logic [CRC_LO-1:0] data_bits;
  logic [CRC_LO-1:0] header_bits;
  logic [31:0]       data_crc;
  logic [31:0]       header_crc;
  logic [31:0]       crc;

  always_comb begin
    control.kind = send_data ? TYPE_DATA : TYPE_NULL;
    control.vc = send_data ? flit_s6[CD_VC_LO +: 3] : 3'd0;
    control.cr_valid = offer_valid;
    control.cr_vc = offer_vc;
    control.ready = receiver_open;
    control.ack = send_ack;
  end

  assign body[CRC_LO-1:RESERVED_BIT+1] = send_data ? flit_s6[CRC_LO-1:RESERVED_BIT+1] : '0;
  assign body[RESERVED_BIT] = 1'b0;
  assign body[RESERVED_BIT-1:CTRL_BITS] = send_data ? flit_s6[RESERVED_BIT-1:CTRL_BITS] : '0;
  assign body[CTRL_BITS-1:0] = secded_encode(ctrl_pack(control));

  // Take the CRC of the data bits ungated
  // The CRC is linear in the body, so the data bits' share is computed from
  // the registered flit and dropped after its XOR tree when no data is
  // sent. Gating each bit ahead of the tree put the send gate and its
  // fanout on the stage's longest path.
  assign data_bits = {flit_s6[CRC_LO-1:RESERVED_BIT+1], 1'b0, flit_s6[RESERVED_BIT-1:CTRL_BITS], CTRL_BITS'(0)};
  assign header_bits = {(CRC_LO - CTRL_BITS)'(0), body[CTRL_BITS-1:0]};

  crc32_flit u_data_crc (
    .data (data_bits),
    .crc  (data_crc)
  );

  crc32_flit u_header_crc (
    .data (header_bits),
    .crc  (header_crc)
  );

  assign crc = send_data ? data_crc ^ header_crc ^ CRC_OF_ZERO : header_crc;

  // Register the link output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_out_valid <= 1'b0;
    end else begin
      link_out_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    link_out_flit <= {crc, body};
  end

endmodule
