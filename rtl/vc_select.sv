// Slice VC select and request register

module vc_select
  import rtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,

  // First three entries of each VC, entry k of VC v at index 3v+k
  input  logic [NUM_VCS*3-1:0]          window_valid,
  input  logic [NUM_VCS*3*13-1:0]       window_entry,

  // Allocator interface
  input  logic [NUM_PORTS*NUM_VCS-1:0]  credit_ok,
  input  logic [NUM_PORTS-1:0]          down,
  input  logic                          grant,
  output logic                          req_valid,
  output logic [2:0]                    req_port,
  output logic [2:0]                    req_vc,

  // Buffer read and pop
  output logic                          read_enable,
  output logic [6:0]                    read_slot,
  output logic [2:0]                    request_vc,
  output logic                          pop_valid,
  output logic                          pop_stale,
  output logic [2:0]                    pop_vc,
  output logic [6:0]                    pop_slot
);

  localparam int ENTRY_BITS = 13;

  logic [ENTRY_BITS-1:0] req_entry;
  logic [NUM_VCS-1:0]    request_onehot;
  logic [NUM_VCS-1:0]    request_upper;
  logic [NUM_VCS-1:0]    pending;
  logic [NUM_VCS-1:0]    head_hint_last;
  logic                  second_hint_last;

  // Check the registered credit hint for a route
  function automatic logic hint(input logic [5:0] route,
                                input logic [NUM_PORTS*NUM_VCS-1:0] credit,
                                input logic [NUM_PORTS-1:0] port_down);
    logic [63:0] credit_wide;
    logic [7:0] down_wide;
    credit_wide = 64'(credit);
    down_wide = 8'(port_down);
    return credit_wide[route] | down_wide[route[5:3]];
  endfunction

  // Keep the lowest set bit
  function automatic logic [NUM_VCS-1:0] lowest(input logic [NUM_VCS-1:0] bits);
    logic [NUM_VCS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < NUM_VCS; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // Pick one VC, preferring hinted ones, round robin from the upper mask
  function automatic logic [NUM_VCS-1:0] pick(input logic [NUM_VCS-1:0] ready,
                                              input logic [NUM_VCS-1:0] nonempty,
                                              input logic [NUM_VCS-1:0] upper);
    if (|(ready & upper)) begin
      return lowest(ready & upper);
    end else if (|ready) begin
      return lowest(ready);
    end else if (|(nonempty & upper)) begin
      return lowest(nonempty & upper);
    end
    return lowest(nonempty);
  endfunction

  // Mark every VC at or above the chosen one
  function automatic logic [NUM_VCS-1:0] at_or_above(input logic [NUM_VCS-1:0] onehot);
    logic [NUM_VCS-1:0] upper;
    upper[0] = onehot[0];
    for (int i = 1; i < NUM_VCS; i++) begin
      upper[i] = upper[i-1] | onehot[i];
    end
    return upper;
  endfunction

  function automatic logic [2:0] encode(input logic [NUM_VCS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < NUM_VCS; i++) begin
      index = index | ({3{onehot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // Apply the pop still pending from the previous grant
  logic [NUM_VCS-1:0]            head_valid;
  logic [NUM_VCS*ENTRY_BITS-1:0] head_entry;
  logic [NUM_VCS-1:0]            next_valid;
  logic [NUM_VCS*ENTRY_BITS-1:0] next_entry;
  logic [NUM_VCS-1:0]            head_hint;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (pending[v]) begin
        head_valid[v] = window_valid[3*v+1];
        head_entry[ENTRY_BITS*v +: ENTRY_BITS] = window_entry[ENTRY_BITS*(3*v+1) +: ENTRY_BITS];
        next_valid[v] = window_valid[3*v+2];
        next_entry[ENTRY_BITS*v +: ENTRY_BITS] = window_entry[ENTRY_BITS*(3*v+2) +: ENTRY_BITS];
        head_hint[v] = second_hint_last;
      end else begin
        head_valid[v] = window_valid[3*v];
        head_entry[ENTRY_BITS*v +: ENTRY_BITS] = window_entry[ENTRY_BITS*3*v +: ENTRY_BITS];
        next_valid[v] = window_valid[3*v+1];
        next_entry[ENTRY_BITS*v +: ENTRY_BITS] = window_entry[ENTRY_BITS*(3*v+1) +: ENTRY_BITS];
        head_hint[v] = head_hint_last[v];
      end
    end
  end

  // Look up the hints one cycle ahead
  // The hints are a preference only, so using them a cycle late keeps the credit lookup out of
  // the request loop. The second entry of the requested VC is assumed to go where its head goes.
  logic [ENTRY_BITS-1:0] second_entry;

  always_comb begin
    second_entry = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      second_entry = second_entry | ({ENTRY_BITS{request_onehot[v]}} & next_entry[ENTRY_BITS*v +: ENTRY_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      head_hint_last[v] <= hint(head_entry[ENTRY_BITS*v +: 6], credit_ok, down);
    end
    second_hint_last <= hint(second_entry[5:0], credit_ok, down);
  end

  // Prepare the outcome without a grant
  logic [NUM_VCS-1:0]    stay_onehot;
  logic                  stay_valid;
  logic [ENTRY_BITS-1:0] stay_entry;

  assign stay_onehot = pick(head_valid & head_hint, head_valid, request_upper);
  assign stay_valid = |head_valid;

  always_comb begin
    stay_entry = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      stay_entry = stay_entry | ({ENTRY_BITS{stay_onehot[v]}} & head_entry[ENTRY_BITS*v +: ENTRY_BITS]);
    end
  end

  // Prepare the outcome with a grant
  logic [NUM_VCS-1:0]    move_nonempty;
  logic [NUM_VCS-1:0]    move_onehot;
  logic                  move_valid;
  logic [ENTRY_BITS-1:0] move_entry;

  assign move_nonempty = (head_valid & ~request_onehot) | (next_valid & request_onehot);
  assign move_onehot = pick(move_nonempty & head_hint, move_nonempty, request_upper & ~request_onehot);
  assign move_valid = |move_nonempty;

  always_comb begin
    move_entry = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (request_onehot[v]) begin
        move_entry = move_entry | ({ENTRY_BITS{move_onehot[v]}} & next_entry[ENTRY_BITS*v +: ENTRY_BITS]);
      end else begin
        move_entry = move_entry | ({ENTRY_BITS{move_onehot[v]}} & head_entry[ENTRY_BITS*v +: ENTRY_BITS]);
      end
    end
  end

  // Read the next flit without waiting for the grant
  // The grant arrives late in the cycle, so it steers only registers and never the macros'
  // read address. With a request out, the flit read next assumes the grant. When the grant
  // does not come and that flit is the requested VC's second entry, the request lapses for one
  // cycle and the VC's head is read again. A hinted request with no hinted flit to follow reads
  // its own head again instead and stays out until granted, because a denial would otherwise
  // hand its turn to a VC without credit for the same output.
  logic granted;
  logic self_next;
  logic repeat_head;

  assign granted = grant & req_valid;
  assign self_next = |(move_onehot & request_onehot);
  assign repeat_head = req_valid && !(|(move_nonempty & head_hint)) && |(request_onehot & head_hint);
  assign read_enable = (req_valid && !repeat_head) ? move_valid : stay_valid;
  assign read_slot = (req_valid && !repeat_head) ? move_entry[12:6] : stay_entry[12:6];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      req_valid <= 1'b0;
    end else if (req_valid) begin
      req_valid <= repeat_head ? ~grant : move_valid & (grant | ~self_next);
    end else begin
      req_valid <= stay_valid;
    end
  end

  // Keep the request pointer when no VC has a flit
  logic [NUM_VCS-1:0] stay_keep;
  logic [NUM_VCS-1:0] move_keep;

  assign stay_keep = stay_valid ? stay_onehot : request_onehot;
  assign move_keep = move_valid ? move_onehot : request_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_onehot <= NUM_VCS'(1);
      request_upper <= '1;
      request_vc <= '0;
      req_entry <= '0;
    end else if (req_valid) begin
      if (!repeat_head && (grant || !self_next)) begin
        request_onehot <= move_keep;
        request_upper <= at_or_above(move_keep);
        request_vc <= encode(move_keep);
        req_entry <= move_entry;
      end
    end else begin
      request_onehot <= stay_keep;
      request_upper <= at_or_above(stay_keep);
      request_vc <= encode(stay_keep);
      req_entry <= stay_entry;
    end
  end

  assign req_port = req_entry[5:3];
  assign req_vc = req_entry[2:0];

  // Hand the granted flit to the buffer one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_stale <= 1'b0;
      pending <= '0;
    end else begin
      pop_valid <= granted;
      pop_stale <= flush;
      pending <= granted ? request_onehot : '0;
    end
  end

  always_ff @(posedge clk) begin
    pop_vc <= request_vc;
    pop_slot <= req_entry[12:6];
  end

endmodule
