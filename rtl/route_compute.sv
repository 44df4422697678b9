// Inner route compute

module route_compute
  import rtr_pkg::*;
#(
  parameter int TABLE_ENTRIES = 72
) (
  input  logic [2:0]                 in_port,
  input  region_cfg_t                region_cfg,
  input  logic [TABLE_ENTRIES*5-1:0] route_table,
  input  logic [1:0]                 dest_x,
  input  logic [1:0]                 dest_y,
  input  logic [2:0]                 dest_z,
  input  logic [6:0]                 region,
  input  logic [2:0]                 in_vc,
  output logic [2:0]                 out_port,
  output logic [2:0]                 out_vc,
  output logic                       discard
);

  logic [1:0] in_class;
  logic       in_dateline;

  assign in_class = in_vc[2:1];
  assign in_dateline = in_vc[0];

  // Test for a dateline hop in the ring of four
  function automatic logic crosses(input logic [2:0] port, input logic [1:0] x, input logic [1:0] y);
    return (port == PORT_XP && x == 2'd3) || (port == PORT_XM && x == 2'd0)
        || (port == PORT_YP && y == 2'd3) || (port == PORT_YM && y == 2'd0);
  endfunction

  // Test whether the hop keeps the arrival dimension and direction
  function automatic logic continues(input logic [2:0] port, input logic [2:0] arrival);
    return (arrival == PORT_XM && port == PORT_XP) || (arrival == PORT_XP && port == PORT_XM)
        || (arrival == PORT_YM && port == PORT_YP) || (arrival == PORT_YP && port == PORT_YM);
  endfunction

  // Test a coordinate against a box range that may wrap through 3 to 0
  function automatic logic in_range(input logic [1:0] value, input logic [1:0] low, input logic [1:0] high);
    if (low <= high) begin
      return value >= low && value <= high;
    end
    return value >= low || value <= high;
  endfunction

  // Choose a direction in one dimension
  // Without wrap the box may still run through 3 to 0, so both coordinates
  // are taken as offsets from its low edge to keep the flit inside the box.
  function automatic logic plus_way(input logic [1:0] dest, input logic [1:0] mine, input logic [1:0] low,
                                    input logic wrap);
    logic [1:0] distance;
    logic [1:0] dest_offset;
    logic [1:0] mine_offset;
    distance = dest - mine;
    dest_offset = dest - low;
    mine_offset = mine - low;
    if (wrap) begin
      return distance == 2'd1 || distance == 2'd2;
    end
    return dest_offset > mine_offset;
  endfunction

  // Locate the destination
  logic here_xy;
  logic here_z;
  logic in_box;

  assign here_xy = dest_x == region_cfg.my_x && dest_y == region_cfg.my_y;
  assign here_z = dest_z == region_cfg.my_z;
  assign in_box = in_range(dest_x, region_cfg.x_lo, region_cfg.x_hi)
                  && in_range(dest_y, region_cfg.y_lo, region_cfg.y_hi);

  // Leave for the Z ring
  logic [2:0] z_distance;
  logic       z_plus;
  logic [2:0] z_port;
  logic       z_dateline;

  assign z_distance = dest_z - region_cfg.my_z;
  assign z_plus = z_distance != 3'd0 && z_distance <= 3'd4;
  assign z_port = z_plus ? 3'(PORT_ZP) : 3'(PORT_ZM);
  assign z_dateline = z_plus ? (region_cfg.my_z == 3'd7) : (region_cfg.my_z == 3'd0);

  // Route in dimension order inside the region
  logic [2:0] box_port;
  logic       box_dateline;

  always_comb begin
    if (dest_x != region_cfg.my_x) begin
      box_port = plus_way(dest_x, region_cfg.my_x, region_cfg.x_lo, region_cfg.wrap_x) ? PORT_XP : PORT_XM;
    end else begin
      box_port = plus_way(dest_y, region_cfg.my_y, region_cfg.y_lo, region_cfg.wrap_y) ? PORT_YP : PORT_YM;
    end
  end

  assign box_dateline = crosses(box_port, region_cfg.my_x, region_cfg.my_y)
                        || (continues(box_port, in_port) && in_dateline);

  // Read the route table at the region index
  logic       table_present;
  logic [4:0] table_entry;
  logic       table_valid;
  logic       table_descend;
  logic [2:0] table_port;
  logic       table_to_z;
  logic       table_dateline;
  logic [1:0] table_class;

  assign table_present = 32'(region) < TABLE_ENTRIES;
  assign table_entry = route_table[5*region +: 5];
  assign table_valid = table_entry[4];
  assign table_descend = table_entry[3];
  assign table_port = table_entry[2:0];
  assign table_to_z = table_port == 3'(PORT_ZP) || table_port == 3'(PORT_ZM);

  always_comb begin
    if (table_to_z) begin
      table_class = 2'd2;
      if (table_port == 3'(PORT_ZP)) begin
        table_dateline = region_cfg.my_z == 3'd7;
      end else begin
        table_dateline = region_cfg.my_z == 3'd0;
      end
    end else begin
      table_class = (in_class == 2'd0 && table_descend) ? 2'd1 : in_class;
      table_dateline = crosses(table_port, region_cfg.my_x, region_cfg.my_y)
                       || (continues(table_port, in_port) && in_dateline);
    end
  end

  // Pick the rule
  logic class_illegal;

  assign class_illegal = in_class == 2'd2 || (in_class == 2'd3 && in_port == PORT_NET);

  always_comb begin
    if (here_xy && here_z) begin
      out_port = PORT_NET;
      out_vc = {in_class, 1'b0};
      discard = class_illegal;
    end else if (here_xy) begin
      out_port = z_port;
      out_vc = {2'd2, z_dateline};
      discard = class_illegal || in_class == 2'd3;
    end else if (in_box) begin
      out_port = box_port;
      out_vc = {in_class, box_dateline};
      discard = class_illegal;
    end else begin
      out_port = table_port;
      out_vc = {table_class, table_dateline};
      discard = class_illegal || in_class == 2'd3 || !table_present || !table_valid
                || table_port == PORT_NONE;
    end
  end

endmodule
