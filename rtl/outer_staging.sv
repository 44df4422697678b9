// Outer stage staging buffer

module outer_staging
  import rtr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               write_valid,
  input  logic                               write_direction,
  input  logic                               write_dateline,
  input  logic [FLIT_BITS-1:0]               write_flit,

  input  logic [1:0][1:0]                    pop,
  output logic [1:0][1:0]                    head_valid,
  output logic [1:0][1:0][FLIT_BITS-1:0]     head_flit
);

  // One two-slot queue per Z direction and class-2 VC
  for (genvar d = 0; d < 2; d++) begin : g_direction
    for (genvar b = 0; b < 2; b++) begin : g_dateline
      logic                       write;
      logic                       write_slot;
      logic                       read_slot;
      logic [1:0]                 count;
      logic [1:0][FLIT_BITS-1:0]  slot_flit;

      assign write = write_valid && (write_direction == 1'(d)) && (write_dateline == 1'(b));

      // Track the slots
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_slot <= 1'b0;
          read_slot <= 1'b0;
          count <= '0;
        end else begin
          if (write) begin
            write_slot <= !write_slot;
          end
          if (pop[d][b]) begin
            read_slot <= !read_slot;
          end
          if (write && !pop[d][b]) begin
            count <= count + 2'd1;
          end else if (pop[d][b] && !write) begin
            count <= count - 2'd1;
          end
        end
      end

      // Store each slot on its own gated clock
      for (genvar s = 0; s < STAGING_SLOTS; s++) begin : g_slot
        logic                 gated_clk;
        logic [FLIT_BITS-1:0] flit_q;

        rtr_clock_gate u_gate (
          .clk         (clk),
          .enable      (write && (write_slot == 1'(s))),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          flit_q <= write_flit;
        end

        assign slot_flit[s] = flit_q;
      end

      assign head_valid[d][b] = count != 2'd0;
      assign head_flit[d][b] = slot_flit[read_slot];
    end
  end

endmodule
