// Route compute for flits from a Z link

module outer_route
  import rtr_pkg::*;
(
  input  region_cfg_t config_region,
  input  logic        arrival_direction,
  input  logic        arrival_dateline,
  input  logic [6:0]  destination,
  output logic        to_z,
  output logic        to_inner,
  output logic [2:0]  out_port,
  output logic [2:0]  out_vc
);

  logic [1:0] dest_x;
  logic [1:0] dest_y;
  logic [2:0] dest_z;
  logic       inside_x;
  logic       inside_y;
  logic       z_direction;
  logic       z_crossing;
  logic       plus;
  logic       crossing;

  assign dest_x = destination[1:0];
  assign dest_y = destination[3:2];
  assign dest_z = destination[6:4];

  // Test the region box, which may wrap through 3 to 0
  assign inside_x = (config_region.x_lo <= config_region.x_hi)
                    ? ((dest_x >= config_region.x_lo) && (dest_x <= config_region.x_hi))
                    : ((dest_x >= config_region.x_lo) || (dest_x <= config_region.x_hi));
  assign inside_y = (config_region.y_lo <= config_region.y_hi)
                    ? ((dest_y >= config_region.y_lo) && (dest_y <= config_region.y_hi))
                    : ((dest_y >= config_region.y_lo) || (dest_y <= config_region.y_hi));

  // Keep going around the ring; the dateline bit stays set once crossed
  // A flit from Z+ travels towards lower z, so it leaves on Z-, and the reverse.
  assign z_direction = !arrival_direction;
  assign z_crossing = z_direction ? (config_region.my_z == 3'd0) : (config_region.my_z == 3'd7);

  // Pick the inner direction in dimension order, X first
  // Without wrap, offsets from the box's low edge keep the flit inside a box
  // that runs through 3 to 0.
  always_comb begin
    if (dest_x != config_region.my_x) begin
      plus = config_region.wrap_x ? ((2'(dest_x - config_region.my_x) == 2'd1) || (2'(dest_x - config_region.my_x) == 2'd2))
                                  : (2'(dest_x - config_region.x_lo) > 2'(config_region.my_x - config_region.x_lo));
      crossing = plus ? (config_region.my_x == 2'd3) : (config_region.my_x == 2'd0);
    end else begin
      plus = config_region.wrap_y ? ((2'(dest_y - config_region.my_y) == 2'd1) || (2'(dest_y - config_region.my_y) == 2'd2))
                                  : (2'(dest_y - config_region.y_lo) > 2'(config_region.my_y - config_region.y_lo));
      crossing = plus ? (config_region.my_y == 2'd3) : (config_region.my_y == 2'd0);
    end
  end

  // Leave the ring at the destination board as class 3; a class-3 flit outside the region is dropped
  always_comb begin
    to_z = 1'b0;
    to_inner = 1'b0;
    out_port = PORT_NONE;
    out_vc = 3'd0;
    if (dest_z != config_region.my_z) begin
      to_z = 1'b1;
      out_port = z_direction ? 3'(PORT_ZM) : 3'(PORT_ZP);
      out_vc = {2'd2, arrival_dateline || z_crossing};
    end else if ((dest_x == config_region.my_x) && (dest_y == config_region.my_y)) begin
      to_inner = 1'b1;
      out_port = PORT_NET;
      out_vc = {2'd3, 1'b0};
    end else if (inside_x && inside_y) begin
      to_inner = 1'b1;
      out_port = (dest_x != config_region.my_x) ? {2'd0, !plus} : {2'd1, !plus};
      out_vc = {2'd3, crossing};
    end
  end

endmodule
