// Bench flit helpers

`timescale 1ns/1ps

package rtr_tb_pkg;

  // Link control types
  localparam bit [1:0] KIND_NULL = 2'd0;
  localparam bit [1:0] KIND_DATA = 2'd1;
  localparam bit [1:0] KIND_TRAIN = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  // Training patterns
  localparam bit [95:0] PATTERN_A = {12{8'hA5}};
  localparam bit [95:0] PATTERN_B = {12{8'h5A}};

  // Hamming positions of d[0] .. d[10]
  localparam int POSITION [11] = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15};

  typedef struct packed {
    bit ack;
    bit ready;
    bit [2:0] cr_vc;
    bit cr_valid;
    bit [2:0] vc;
    bit [1:0] kind;
  } control_t;

  typedef struct packed {
    bit corrected;
    bit uncorrectable;
    bit [10:0] data;
  } decoded_t;

  // Compute the four check bits
  function automatic bit [3:0] hamming_check(input bit [10:0] d);
    bit [3:0] c;
    c = 4'b0;
    for (int i = 0; i < 11; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (((POSITION[i] >> k) & 1) == 1) c[k] ^= d[i];
      end
    end
    return c;
  endfunction

  function automatic bit [15:0] secded_encode(input bit [10:0] d);
    bit [14:0] low;
    low = {hamming_check(d), d};
    return {^low, low};
  endfunction

  // Decode with single-error correction
  function automatic decoded_t secded_decode(input bit [15:0] w);
    decoded_t r;
    bit [3:0] s;
    bit p;
    s = w[14:11] ^ hamming_check(w[10:0]);
    p = ^w;
    r.data = w[10:0];
    r.corrected = 1'b0;
    r.uncorrectable = 1'b0;
    if (p == 1'b0 && s != 4'd0) begin
      r.uncorrectable = 1'b1;
    end else if (p == 1'b1) begin
      r.corrected = 1'b1;
      for (int i = 0; i < 11; i++) begin
        if (POSITION[i] == int'(s)) r.data[i] = ~r.data[i];
      end
    end
    if (!r.uncorrectable && r.data[1:0] == KIND_RESERVED) r.uncorrectable = 1'b1;
    return r;
  endfunction

  // Byte table for the reflected CRC-32
  bit [31:0] crc_table [256];
  bit crc_table_ready = 1'b0;

  function automatic void crc_build_table();
    for (int b = 0; b < 256; b++) begin
      bit [31:0] c;
      c = 32'(b);
      for (int i = 0; i < 8; i++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      end
      crc_table[b] = c;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic bit [31:0] crc32_bytes(input bit [223:0] data, input int count);
    bit [31:0] c;
    if (!crc_table_ready) crc_build_table();
    c = 32'hFFFFFFFF;
    for (int k = 0; k < count; k++) begin
      c = (c >> 8) ^ crc_table[(c[7:0] ^ data[8*k +: 8])];
    end
    return ~c;
  endfunction

  function automatic bit [31:0] crc32_224(input bit [223:0] data);
    return crc32_bytes(data, 28);
  endfunction

  // Build a flit with control check bits and CRC
  function automatic bit [255:0] seal(input bit [255:0] f, input control_t c);
    bit [255:0] r;
    r = f;
    r[15:0] = secded_encode(c);
    r[255:224] = crc32_224(r[223:0]);
    return r;
  endfunction

  function automatic bit crc_good(input bit [255:0] f);
    return crc32_224(f[223:0]) == f[255:224];
  endfunction

  function automatic control_t make_control(input bit [1:0] kind, input bit [2:0] vc, input bit cr_valid,
                                            input bit [2:0] cr_vc, input bit ready, input bit ack);
    control_t c;
    c.kind = kind;
    c.vc = vc;
    c.cr_valid = cr_valid;
    c.cr_vc = cr_valid ? cr_vc : 3'd0;
    c.ready = ready;
    c.ack = ack;
    return c;
  endfunction

  // Training flit body
  function automatic bit [255:0] train_body();
    bit [255:0] f;
    f = '0;
    f[127:32] = PATTERN_A;
    f[223:128] = PATTERN_B;
    return f;
  endfunction

  // Payload tag and its check
  function automatic bit [31:0] tag_of(input bit [255:0] f);
    return f[63:32];
  endfunction

  function automatic bit tag_consistent(input bit [255:0] f);
    return f[95:64] == ~f[63:32];
  endfunction

  // Occupancy rule shared by sender and receiver
  function automatic bit may_send(input int occupancy [8], input int vc);
    int pool;
    pool = 0;
    for (int v = 0; v < 8; v++) begin
      if (occupancy[v] > 4) pool += occupancy[v] - 4;
    end
    return occupancy[vc] < 4 || pool < 96;
  endfunction

  // Self-test of the checkers against the published vectors
  function automatic int self_test();
    bit [223:0] counting;
    int errors;
    errors = 0;
    for (int k = 0; k < 28; k++) counting[8*k +: 8] = 8'(k);
    if (crc32_224('0) != 32'h807077e9) errors++;
    if (crc32_224(counting) != 32'hd708085d) errors++;
    if (crc32_bytes(224'h393837363534333231, 9) != 32'hcbf43926) errors++;
    for (int v = 0; v < 2048; v++) begin
      bit [15:0] w;
      decoded_t r;
      w = secded_encode(11'(v));
      if (^w != 1'b0) errors++;
      for (int b = -1; b < 16; b++) begin
        bit [15:0] e;
        e = w;
        if (b >= 0) e[b] = ~e[b];
        r = secded_decode(e);
        if (v[1:0] != 2'd3) begin
          if (r.uncorrectable || r.data != 11'(v) || r.corrected != (b >= 0)) errors++;
        end else if (!r.uncorrectable) begin
          errors++;
        end
      end
      for (int b = 1; b < 16; b += 5) begin
        bit [15:0] e;
        e = w;
        e[0] = ~e[0];
        e[b] = ~e[b];
        r = secded_decode(e);
        if (!r.uncorrectable) errors++;
      end
    end
    return errors;
  endfunction

endpackage
