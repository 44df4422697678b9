// CRC-32 register step

module crc32_step #(
  parameter int DATA_BITS = 128
) (
  input  logic [31:0]          state,
  input  logic [DATA_BITS-1:0] data,
  output logic [31:0]          next
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // Shift the reflected register one bit at a time
  function automatic logic [31:0] advance(input logic [31:0] start, input logic [DATA_BITS-1:0] bits);
    logic [31:0] crc;
    crc = start;
    for (int i = 0; i < DATA_BITS; i++) begin
      crc = (crc >> 1) ^ ({32{crc[0] ^ bits[i]}} & POLY);
    end
    return crc;
  endfunction

  // List the data bits that reach each register bit
  function automatic logic [32*DATA_BITS-1:0] data_rows();
    logic [32*DATA_BITS-1:0] rows;
    logic [31:0]             column;
    for (int i = 0; i < DATA_BITS; i++) begin
      column = advance(32'd0, DATA_BITS'(1) << i);
      for (int j = 0; j < 32; j++) begin
        rows[j*DATA_BITS+i] = column[j];
      end
    end
    return rows;
  endfunction

  // List the old register bits that reach each register bit
  function automatic logic [32*32-1:0] state_rows();
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    for (int i = 0; i < 32; i++) begin
      column = advance(32'd1 << i, '0);
      for (int j = 0; j < 32; j++) begin
        rows[j*32+i] = column[j];
      end
    end
    return rows;
  endfunction

  localparam logic [32*DATA_BITS-1:0] DATA_ROWS = data_rows();
  localparam logic [32*32-1:0] STATE_ROWS = state_rows();

  // Reduce each register bit as one balanced XOR tree
  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign next[j] = (^(data & DATA_ROWS[j*DATA_BITS +: DATA_BITS])) ^ (^(state & STATE_ROWS[j*32 +: 32]));
  end

endmodule
