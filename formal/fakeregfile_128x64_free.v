// 128x64 macro with free read data

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output wire [63:0] rdata_out
);

  assign rdata_out = $anyseq;

endmodule
