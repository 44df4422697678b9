// Route configuration registers

module route_config
  import rtr_pkg::*;
#(
  parameter int TABLE_ENTRIES = 72
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       cfg_wr_en,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rd_data,
  input  logic                       link_fatal,

  output region_cfg_t                region_cfg,
  output logic [TABLE_ENTRIES*5-1:0] route_table
);

  localparam logic [8:0] TABLE_END = 9'(int'(CFG_TABLE) + TABLE_ENTRIES);

  logic       table_hit;
  logic [6:0] table_index;

  assign table_index = 7'(cfg_addr - CFG_TABLE);
  assign table_hit = cfg_addr >= CFG_TABLE && {1'b0, cfg_addr} < TABLE_END;

  // Hold coordinates and region box
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_cfg.my_x <= 2'd0;
      region_cfg.my_y <= 2'd0;
      region_cfg.my_z <= 3'd0;
      region_cfg.x_lo <= 2'd0;
      region_cfg.x_hi <= 2'd3;
      region_cfg.y_lo <= 2'd0;
      region_cfg.y_hi <= 2'd3;
      region_cfg.wrap_x <= 1'b1;
      region_cfg.wrap_y <= 1'b1;
    end else if (cfg_wr_en) begin
      if (cfg_addr == CFG_COORD) begin
        region_cfg.my_x <= cfg_wdata[1:0];
        region_cfg.my_y <= cfg_wdata[9:8];
        region_cfg.my_z <= cfg_wdata[18:16];
      end
      if (cfg_addr == CFG_REGION) begin
        region_cfg.x_lo <= cfg_wdata[1:0];
        region_cfg.x_hi <= cfg_wdata[5:4];
        region_cfg.y_lo <= cfg_wdata[9:8];
        region_cfg.y_hi <= cfg_wdata[13:12];
        region_cfg.wrap_x <= cfg_wdata[16];
        region_cfg.wrap_y <= cfg_wdata[17];
      end
    end
  end

  // Gate one clock per table entry
  // Reset opens every gate and loads zero through the shared data input.
  logic [4:0] entry_data;

  assign entry_data = rst_n ? cfg_wdata[4:0] : 5'd0;

  for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    logic       entry_load;
    logic [4:0] entry;

    assign entry_load = !rst_n || (cfg_wr_en && table_hit && table_index == 7'(i));

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_data;
    end

    assign route_table[5*i +: 5] = entry;
  end

  // Register the addressed value for reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rd_data <= '0;
    end else if (cfg_addr == CFG_COORD) begin
      cfg_rd_data <= {13'd0, region_cfg.my_z, 6'd0, region_cfg.my_y, 6'd0, region_cfg.my_x};
    end else if (cfg_addr == CFG_REGION) begin
      cfg_rd_data <= {14'd0, region_cfg.wrap_y, region_cfg.wrap_x, 2'd0, region_cfg.y_hi, 2'd0,
                      region_cfg.y_lo, 2'd0, region_cfg.x_hi, 2'd0, region_cfg.x_lo};
    end else if (cfg_addr == CFG_LINK) begin
      cfg_rd_data <= {31'd0, link_fatal};
    end else if (table_hit) begin
      cfg_rd_data <= {27'd0, route_table[5*table_index +: 5]};
    end else begin
      cfg_rd_data <= '0;
    end
  end

endmodule
