// Router package

package rtr_pkg;

  // Flit and header layout
  localparam int FLIT_BITS = 256;
  localparam int CTRL_DATA_BITS = 11;
  localparam int CTRL_BITS = 16;
  localparam int CRC_LO = 224;
  localparam int DEST_X_LO = 16;
  localparam int DEST_Y_LO = 18;
  localparam int DEST_Z_LO = 20;
  localparam int REGION_LO = 23;
  localparam int POISON_BIT = 30;

  // Link control data fields
  localparam int CD_TYPE_LO = 0;
  localparam int CD_VC_LO = 2;
  localparam int CD_CR_VALID = 5;
  localparam int CD_CR_VC_LO = 6;
  localparam int CD_READY = 9;
  localparam int CD_ACK = 10;

  localparam logic [1:0] TYPE_NULL = 2'd0;
  localparam logic [1:0] TYPE_DATA = 2'd1;
  localparam logic [1:0] TYPE_TRAIN = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // Port codes
  localparam logic [2:0] PORT_XP = 3'd0;
  localparam logic [2:0] PORT_XM = 3'd1;
  localparam logic [2:0] PORT_YP = 3'd2;
  localparam logic [2:0] PORT_YM = 3'd3;
  localparam logic [2:0] PORT_NET = 3'd4;
  localparam int PORT_ZP = 5;
  localparam int PORT_ZM = 6;
  localparam logic [2:0] PORT_NONE = 3'd7;
  localparam int NUM_PORTS = 7;
  localparam int NUM_XBAR = 6;
  localparam int NUM_VCS = 8;

  // Buffer accounting shared by sender and receiver
  localparam int BUFFER_SLOTS = 128;
  localparam int PRIVATE_SLOTS = 4;
  localparam int POOL_SLOTS = BUFFER_SLOTS - NUM_VCS * PRIVATE_SLOTS;
  localparam int STAGING_SLOTS = 2;
  localparam int NET_FIFO_SLOTS = 8;
  localparam int Z_QUEUE_SLOTS = 64;
  localparam int Z_TX_FLITS = 32;

  // Configuration bus word addresses
  localparam logic [7:0] CFG_COORD = 8'h00;
  localparam logic [7:0] CFG_REGION = 8'h01;
  localparam logic [7:0] CFG_LINK = 8'h02;
  localparam logic [7:0] CFG_TABLE = 8'h40;

  // Training flit patterns for Z alignment
  localparam logic [95:0] TRAIN_PATTERN_A = {12{8'hA5}};
  localparam logic [95:0] TRAIN_PATTERN_B = {12{8'h5A}};

  typedef struct packed {
    logic ack;
    logic ready;
    logic [2:0] cr_vc;
    logic cr_valid;
    logic [2:0] vc;
    logic [1:0] kind;
  } ctrl_t;

  typedef struct packed {
    logic [1:0] my_x;
    logic [1:0] my_y;
    logic [2:0] my_z;
    logic [1:0] x_lo;
    logic [1:0] x_hi;
    logic [1:0] y_lo;
    logic [1:0] y_hi;
    logic wrap_x;
    logic wrap_y;
  } region_cfg_t;

  // Hamming position of each data bit
  function automatic logic [3:0] secded_position(input int index);
    logic [3:0] positions [CTRL_DATA_BITS];
    positions = '{4'd3, 4'd5, 4'd6, 4'd7, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    return positions[index];
  endfunction

  function automatic logic [3:0] secded_check(input logic [CTRL_DATA_BITS-1:0] data);
    logic [3:0] check;
    logic [3:0] position;
    check = '0;
    for (int i = 0; i < CTRL_DATA_BITS; i++) begin
      position = secded_position(i);
      for (int k = 0; k < 4; k++) begin
        if (position[k]) begin
          check[k] = check[k] ^ data[i];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [CTRL_BITS-1:0] secded_encode(input logic [CTRL_DATA_BITS-1:0] data);
    logic [14:0] body;
    body = {secded_check(data), data};
    return {^body, body};
  endfunction

  // Decode returns {corrected, uncorrectable, data}
  function automatic logic [CTRL_DATA_BITS+1:0] secded_decode(input logic [CTRL_BITS-1:0] word);
    logic [3:0] syndrome;
    logic parity;
    logic [CTRL_DATA_BITS-1:0] data;
    logic corrected;
    logic uncorrectable;
    data = word[CTRL_DATA_BITS-1:0];
    syndrome = word[14:11] ^ secded_check(data);
    parity = ^word;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      corrected = 1'b1;
      for (int i = 0; i < CTRL_DATA_BITS; i++) begin
        if (syndrome == secded_position(i)) begin
          data[i] = ~data[i];
        end
      end
    end else if (syndrome != 4'd0) begin
      uncorrectable = 1'b1;
    end
    if (data[1:0] == TYPE_RESERVED) begin
      uncorrectable = 1'b1;
    end
    return {corrected, uncorrectable, data};
  endfunction

  // CRC-32 (IEEE 802.3, reflected, as zlib) over flit bits [223:0], least significant bit first
  function automatic logic [31:0] crc32_224(input logic [CRC_LO-1:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < CRC_LO; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ 32'hEDB8_8320;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic ctrl_t ctrl_unpack(input logic [CTRL_DATA_BITS-1:0] data);
    return ctrl_t'(data);
  endfunction

  function automatic logic [CTRL_DATA_BITS-1:0] ctrl_pack(input ctrl_t ctrl);
    return CTRL_DATA_BITS'(ctrl);
  endfunction

  // Shared-pool admission: true when a flit for this VC fits
  function automatic logic pool_admit(input logic [NUM_VCS*8-1:0] occupancy, input int vc);
    int pool_used;
    pool_used = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (occupancy[v*8 +: 8] > PRIVATE_SLOTS) begin
        pool_used = pool_used + int'(occupancy[v*8 +: 8]) - PRIVATE_SLOTS;
      end
    end
    return (occupancy[vc*8 +: 8] < PRIVATE_SLOTS) || (pool_used < POOL_SLOTS);
  endfunction

endpackage
