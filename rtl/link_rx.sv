// Link receive

module link_rx
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Link input
  input  logic                 link_in_valid,
  input  logic [FLIT_BITS-1:0] link_in_flit,
  input  logic                 link_peer_ready,
  input  logic                 receiver_open,

  // Route compute, stage 2
  output logic [1:0]           dest_x,
  output logic [1:0]           dest_y,
  output logic [2:0]           dest_z,
  output logic [6:0]           region,
  output logic [2:0]           arrival_vc,
  input  logic [2:0]           route_port,
  input  logic [2:0]           route_vc,
  input  logic                 route_discard,

  // Register the stage 2 results
  output logic                 data_valid,
  output logic                 crc_error,
  output logic                 discard,
  output logic [2:0]           in_vc,
  output logic [2:0]           out_port,
  output logic [2:0]           out_vc,
  output logic [FLIT_BITS-1:0] flit,
  output logic                 ack_received,
  output logic                 fatal,
  output logic                 corrected,
  output logic                 credit_valid,
  output logic [2:0]           credit_vc,

  // Peer ready, registered beside the flit
  output logic                 peer_ready
);

  // Build the CRC change caused by each correctable control error
  // A single control error is corrected before the CRC check, so the check expects the CRC
  // difference of the flipped bit. The syndrome selects the bit, with 0 meaning the parity bit.
  function automatic logic [16*32-1:0] build_columns();
    logic [16*32-1:0] columns;
    logic [31:0] base;
    base = crc32_224('0);
    for (int syndrome = 0; syndrome < 16; syndrome++) begin
      int bit_index;
      int data_index;
      bit_index = 15;
      for (int k = 0; k < 4; k++) begin
        if (syndrome == (1 << k)) begin
          bit_index = 11 + k;
        end
      end
      data_index = 0;
      for (int position = 3; position < 16; position++) begin
        if ((position & (position - 1)) != 0) begin
          if (position == syndrome) begin
            bit_index = data_index;
          end
          data_index++;
        end
      end
      columns[32*syndrome +: 32] = crc32_224(CRC_LO'(1) << bit_index) ^ base;
    end
    return columns;
  endfunction

  localparam logic [16*32-1:0] CRC_COLUMNS = build_columns();

  // Register the link input
  logic                 valid_s1;
  logic [FLIT_BITS-1:0] flit_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      peer_ready <= 1'b0;
    end else begin
      valid_s1 <= link_in_valid;
      peer_ready <= link_peer_ready;
    end
  end

  always_ff @(posedge clk) begin
    flit_s1 <= link_in_flit;
  end

  // Correct the link control field
  logic [CTRL_DATA_BITS+1:0] decoded;
  logic                      control_corrected;
  logic                      control_bad;
  ctrl_t                     control;
  logic                      control_good;

  assign decoded = secded_decode(flit_s1[CTRL_BITS-1:0]);
  assign control_corrected = decoded[CTRL_DATA_BITS+1];
  assign control_bad = decoded[CTRL_DATA_BITS];
  assign control = ctrl_unpack(decoded[CTRL_DATA_BITS-1:0]);
  assign control_good = valid_s1 & ~control_bad;

  // Check the CRC over the corrected header
  logic [3:0]  syndrome;
  logic        parity;
  logic [31:0] crc_computed;
  logic [31:0] crc_difference;
  logic [31:0] crc_expected;

  crc32_flit u_crc (
    .data (flit_s1[CRC_LO-1:0]),
    .crc  (crc_computed)
  );

  assign syndrome = flit_s1[14:11] ^ secded_check(flit_s1[CTRL_DATA_BITS-1:0]);
  assign parity = ^flit_s1[CTRL_BITS-1:0];
  assign crc_difference = crc_computed ^ flit_s1[FLIT_BITS-1:CRC_LO];
  assign crc_expected = parity ? CRC_COLUMNS[32*syndrome +: 32] : 32'd0;

  // Hand the header to route compute
  assign dest_x = flit_s1[DEST_X_LO +: 2];
  assign dest_y = flit_s1[DEST_Y_LO +: 2];
  assign dest_z = flit_s1[DEST_Z_LO +: 3];
  assign region = flit_s1[REGION_LO +: 7];
  assign arrival_vc = control.vc;

  // Register the stage 2 results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      ack_received <= 1'b0;
      fatal <= 1'b0;
      corrected <= 1'b0;
      credit_valid <= 1'b0;
      credit_vc <= '0;
    end else begin
      data_valid <= control_good & (control.kind == TYPE_DATA);
      ack_received <= control_good & control.ack;
      fatal <= valid_s1 & control_bad;
      corrected <= control_good & control_corrected;
      credit_valid <= control_good & control.cr_valid & receiver_open & peer_ready;
      if (control_good && control.cr_valid) begin
        credit_vc <= control.cr_vc;
      end
    end
  end

  // Rewrite the header with the output VC as the flit is stored
  always_ff @(posedge clk) begin
    crc_error <= crc_difference != crc_expected;
    discard <= route_discard;
    in_vc <= control.vc;
    out_port <= route_port;
    out_vc <= route_vc;
    flit <= {flit_s1[FLIT_BITS-1:CD_CR_VALID], route_vc, TYPE_DATA};
  end

endmodule
