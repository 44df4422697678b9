// Flit CRC-32, parallel form

module crc32_flit
  import rtr_pkg::*;
(
  input  logic [CRC_LO-1:0] data,
  output logic [31:0]       crc
);

  // Derive each CRC bit's data mask from the serial definition
  // Each output is a plain XOR of its selected data bits, which synthesis builds as a
  // balanced tree. The serial loop form gives a chain of about seventy gates instead.
  function automatic logic [32*CRC_LO-1:0] build_masks();
    logic [32*CRC_LO-1:0] masks;
    logic [31:0] base;
    logic [31:0] column;
    base = crc32_224('0);
    for (int i = 0; i < CRC_LO; i++) begin
      column = crc32_224(CRC_LO'(1) << i) ^ base;
      for (int j = 0; j < 32; j++) begin
        masks[j*CRC_LO+i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [32*CRC_LO-1:0] MASKS = build_masks();
  localparam logic [31:0] BASE = crc32_224('0);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc[j] = (^(data & MASKS[j*CRC_LO +: CRC_LO])) ^ BASE[j];
    end
  end

endmodule
