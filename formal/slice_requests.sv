// Slice request check

module slice_requests
  import rtr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   port_id,
  input  logic                         link_in_valid,
  input  logic [FLIT_BITS-1:0]         link_in_flit,
  input  logic                         link_peer_ready,
  input  logic                         xbar_grant,
  input  logic [NUM_PORTS*NUM_VCS-1:0] xbar_credit_ok,
  input  logic                         xbar_out_valid,
  input  logic [FLIT_BITS-1:0]         xbar_out_flit,
  input  logic [NUM_PORTS-1:0]         xbar_down,
  input  logic                         cfg_wr_en,
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  input  logic                         cfg_link_init,
  input  logic                         scan_en,
  input  logic [1:0]                   scan_in
);

  localparam int SLOTS = BUFFER_SLOTS;
  localparam int ENTRY_BITS = 13;

  logic       req_valid;
  logic [2:0] req_port;
  logic [2:0] req_vc;

  rtr_slice dut (
    .core_clk        (clk),
    .rst_n           (rst_n),
    .port_id         (port_id),
    .link_in_valid   (link_in_valid),
    .link_in_flit    (link_in_flit),
    .link_peer_ready (link_peer_ready),
    .link_out_valid  (),
    .link_out_flit   (),
    .link_ready      (),
    .xbar_req_valid  (req_valid),
    .xbar_req_port   (req_port),
    .xbar_req_vc     (req_vc),
    .xbar_req_flit   (),
    .xbar_cr_valid   (),
    .xbar_cr_vc      (),
    .xbar_link_up    (),
    .xbar_grant      (xbar_grant),
    .xbar_credit_ok  (xbar_credit_ok),
    .xbar_out_valid  (xbar_out_valid),
    .xbar_out_flit   (xbar_out_flit),
    .xbar_down       (xbar_down),
    .cfg_wr_en       (cfg_wr_en),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rd_data     (),
    .cfg_event       (),
    .cfg_link_init   (cfg_link_init),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  // Start in reset
  `include "request_reset.svh"

  // Choose what each task does with each group of facts
  // The route group is proved on the whole slice. The other groups are proved with the receive
  // stage and the link control cut free, so they hold for any arrival that the route group
  // allows. The pool and list groups also cut the VC select off the buffer's pop ports. A task
  // assumes a group in the same cycle only where that group never depends on the task's own
  // group. Otherwise it assumes the group's facts as they were one cycle earlier, which stays
  // sound because every group is proved at each cycle from all groups in the cycle before.
`define FACT_ASSERT(name, condition) always_comb begin : name assert (condition); end
`define FACT_ASSUME(name, condition) always_comb begin : name assume (condition); end
`define FACT_HELD(name, condition) held_fact name (.clk (clk), .check (condition));
`define FACT_SKIP(name, condition)

`ifdef ROUTE_GROUP
  `define ROUTE_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define SELECT_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define POOL_FACT(name, condition) `FACT_SKIP(name, condition)
  `define FREE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define FREE_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define LINK_FACT(name, condition) `FACT_SKIP(name, condition)
  `define GOOD_FACT(name, condition) `FACT_SKIP(name, condition)
`elsif SELECT_GROUP
  `define ROUTE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define SELECT_KEY_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define POOL_FACT(name, condition) `FACT_HELD(name, condition)
  `define FREE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define FREE_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define LINK_FACT(name, condition) `FACT_SKIP(name, condition)
  `define GOOD_FACT(name, condition) `FACT_SKIP(name, condition)
`elsif POOL_GROUP
  `define ROUTE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_FACT(name, condition) `FACT_HELD(name, condition)
  `define SELECT_KEY_FACT(name, condition) `FACT_HELD(name, condition)
  `define POOL_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define FREE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define FREE_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define LINK_FACT(name, condition) `FACT_SKIP(name, condition)
  `define GOOD_FACT(name, condition) `FACT_SKIP(name, condition)
`elsif FREE_GROUP
  `define ROUTE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_KEY_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define POOL_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define FREE_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define FREE_KEY_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define SHAPE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_KEY_FACT(name, condition) `FACT_HELD(name, condition)
  `define LINK_FACT(name, condition) `FACT_SKIP(name, condition)
  `define GOOD_FACT(name, condition) `FACT_SKIP(name, condition)
`elsif SHAPE_GROUP
  `define ROUTE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_KEY_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define POOL_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define FREE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define FREE_KEY_FACT(name, condition) `FACT_HELD(name, condition)
  `define SHAPE_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define SHAPE_KEY_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define LINK_FACT(name, condition) `FACT_HELD(name, condition)
  `define GOOD_FACT(name, condition) `FACT_SKIP(name, condition)
`elsif LINK_GROUP
  `define ROUTE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_KEY_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define POOL_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define FREE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define FREE_KEY_FACT(name, condition) `FACT_HELD(name, condition)
  `define SHAPE_FACT(name, condition) `FACT_HELD(name, condition)
  `define SHAPE_KEY_FACT(name, condition) `FACT_HELD(name, condition)
  `define LINK_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define GOOD_FACT(name, condition) `FACT_SKIP(name, condition)
`elsif GOOD_GROUP
  `define ROUTE_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define SELECT_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define SELECT_KEY_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define POOL_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define FREE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define FREE_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_KEY_FACT(name, condition) `FACT_HELD(name, condition)
  `define LINK_FACT(name, condition) `FACT_SKIP(name, condition)
  `define GOOD_FACT(name, condition) `FACT_ASSERT(name, condition)
`endif

  // Run in the functional mode
  // Scan shift opens every clock gate, and the design is reset before it carries traffic again.
  always_comb begin
    assume (!scan_en);
  end

  // Test an entry for the network port on VC 4
  function automatic logic net_vc4(input logic [ENTRY_BITS-1:0] entry);
    return entry[5:3] == PORT_NET && entry[2:0] == 3'd4;
  endfunction

  // Name the buffer state
  // The buffer side of the VC select ports is used, because the pool and list groups cut them.
  logic [NUM_VCS-1:0][7:0]                 count;
  logic [NUM_VCS-1:0][6:0]                 tail;
  logic [NUM_VCS-1:0][2:0]                 window_valid;
  logic [NUM_VCS-1:0][2:0][ENTRY_BITS-1:0] window_entry;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]        stored;
  logic                                    restart;
  logic                                    commit;
  logic [2:0]                              pop_vc;
  logic [6:0]                              pop_slot;
  logic                                    write;
  logic [2:0]                              arrival_vc;
  logic [1:0]                              queued;
  logic [6:0]                              alloc_slot;
  logic [6:0]                              spare_slot;
  logic [SLOTS-1:0]                        free_map;

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_name_vc
    assign count[v] = dut.u_buffer.count[8*v +: 8];
    assign tail[v] = dut.u_buffer.tail[7*v +: 7];
    for (genvar k = 0; k < 3; k++) begin : g_position
      assign window_valid[v][k] = dut.u_buffer.window_valid[3*v+k];
      assign window_entry[v][k] = dut.u_buffer.window_entry[ENTRY_BITS*(3*v+k) +: ENTRY_BITS];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_name_slot
    assign stored[s] = dut.u_buffer.g_link[s].stored;
  end

  assign restart = !rst_n || dut.u_buffer.flush;
  assign commit = dut.u_buffer.commit;
  assign pop_vc = dut.u_buffer.pop_vc;
  assign pop_slot = dut.u_buffer.pop_slot;
  assign write = dut.u_buffer.write;
  assign arrival_vc = dut.u_buffer.arrival_vc;
  assign queued = dut.u_buffer.queued_slots;
  assign alloc_slot = dut.u_buffer.alloc_slot;
  assign spare_slot = dut.u_buffer.spare_slot;
  assign free_map = dut.u_buffer.free_map;

  // Count flits and pool slots below each VC and free slots below each slot
  // These sums are kept as tracking state that moves with each write, pop and slot handover,
  // so that every fact about them compares neighbours only. The solver does not prove a sum
  // of many terms from its parts in reasonable time.
  logic [NUM_VCS:0][8:0] count_below;
  logic [NUM_VCS:0][8:0] pool_below;
  logic [SLOTS:0][7:0]   free_below;
  logic                  slot_freed;

  assign slot_freed = commit && !dut.u_buffer.recycle;

  always_ff @(posedge clk) begin
    for (int k = 0; k <= NUM_VCS; k++) begin
      if (restart) begin
        count_below[k] <= '0;
        pool_below[k] <= '0;
      end else begin
        count_below[k] <= count_below[k] + 9'(write && int'(arrival_vc) < k) - 9'(commit && int'(pop_vc) < k);
        pool_below[k] <= pool_below[k] + 9'(dut.u_buffer.pool_add && int'(arrival_vc) < k)
                         - 9'(dut.u_buffer.pool_remove && int'(pop_vc) < k);
      end
    end
    for (int i = 0; i <= SLOTS; i++) begin
      if (restart) begin
        free_below[i] <= (i == 0) ? 8'd0 : 8'(i - 1);
      end else begin
        free_below[i] <= free_below[i] + 8'(slot_freed && int'(pop_slot) < i)
                         - 8'(dut.u_buffer.take && int'(dut.u_buffer.first_free) < i);
      end
    end
  end

  // Track every stored flit by its VC and its place in that VC's list
  // A slot is in use from its write until its pop, and it is linked once a later flit of its
  // VC has been written behind it.
  logic [SLOTS-1:0]        used;
  logic [SLOTS-1:0]        linked;
  logic [SLOTS-1:0][2:0]   slot_vc;
  logic [SLOTS-1:0][7:0]   slot_sequence;
  logic [NUM_VCS-1:0][7:0] next_sequence;
  logic [NUM_VCS-1:0][7:0] head_sequence;

  always_ff @(posedge clk) begin
    if (restart) begin
      used <= '0;
    end else begin
      if (commit) begin
        used[pop_slot] <= 1'b0;
      end
      if (write) begin
        used[alloc_slot] <= 1'b1;
        linked[alloc_slot] <= 1'b0;
        slot_vc[alloc_slot] <= arrival_vc;
        slot_sequence[alloc_slot] <= next_sequence[arrival_vc];
        next_sequence[arrival_vc] <= next_sequence[arrival_vc] + 8'd1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (dut.u_buffer.link_select[s]) begin
          linked[s] <= 1'b1;
        end
      end
    end
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_head
    assign head_sequence[v] = next_sequence[v] - count[v];
  end

  // Check the routed arrival
  `ROUTE_FACT(route_arrival, !reset_done || dut.u_buffer.arrival_discard
              || !net_vc4({7'd0, dut.u_buffer.arrival_port, dut.u_buffer.arrival_out_vc}))

  // Check the request register against the window
  logic [2:0] request_vc;
  logic       request_second;

  assign request_vc = dut.u_select.request_vc;
  assign request_second = dut.u_select.pending[request_vc];

  `SELECT_KEY_FACT(select_pop_nonempty, !reset_done || !commit || count[pop_vc] != 8'd0)
  `SELECT_FACT(select_onehot, !reset_done || dut.u_select.request_onehot == NUM_VCS'(1) << request_vc)
  `SELECT_FACT(select_pending, !reset_done
               || dut.u_select.pending == (dut.u_select.pop_valid ? NUM_VCS'(1) << dut.u_select.pop_vc : '0))
  `SELECT_FACT(select_request_valid, !reset_done || !req_valid || window_valid[request_vc][request_second])
  `SELECT_FACT(select_request_entry, !reset_done || !req_valid
               || dut.u_select.req_entry == window_entry[request_vc][request_second])
  `SELECT_FACT(select_stale, !reset_done || !dut.u_select.pop_stale || (!req_valid && dut.u_buffer.count == '0))
  `SELECT_KEY_FACT(select_pop_slot, !reset_done || !commit || pop_slot == window_entry[pop_vc][0][12:6])
  `SELECT_KEY_FACT(select_refill, !reset_done || count[pop_vc] < 8'd3
               || dut.u_buffer.refill_slot == window_entry[pop_vc][2][12:6])

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_window_valid
    for (genvar k = 0; k < 3; k++) begin : g_position
      `SELECT_KEY_FACT(select_window_valid, !reset_done || window_valid[v][k] == (count[v] > 8'(k)))
    end
  end

  // Check the pool and the admission rule
  logic [NUM_VCS:0] some_private_free;

  always_comb begin
    some_private_free[0] = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      some_private_free[v+1] = some_private_free[v] || count[v] < 8'(PRIVATE_SLOTS);
    end
  end

  `POOL_FACT(pool_count_start, !reset_done || count_below[0] == '0)
  `POOL_FACT(pool_start, !reset_done || pool_below[0] == '0)
  `POOL_FACT(pool_total, !reset_done || pool_below[NUM_VCS] == 9'(dut.u_buffer.pool_used))

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_pool
    logic [8:0] excess;

    assign excess = count[v] > 8'(PRIVATE_SLOTS) ? 9'(count[v]) - 9'(PRIVATE_SLOTS) : 9'd0;

    `POOL_FACT(pool_count, !reset_done || count_below[v+1] == count_below[v] + 9'(count[v]))
    `POOL_FACT(pool_excess, !reset_done || pool_below[v+1] == pool_below[v] + excess)
    `POOL_FACT(pool_limit, !reset_done || pool_below[v+1] <= 9'(POOL_SLOTS))
    `POOL_FACT(pool_private, !reset_done || count_below[v+1] - pool_below[v+1] + 9'(some_private_free[v+1])
                             <= 9'(PRIVATE_SLOTS * (v + 1)))
    `POOL_FACT(pool_bound, !reset_done || count[v] <= 8'(PRIVATE_SLOTS + POOL_SLOTS))
    `POOL_FACT(pool_fits, !reset_done || dut.u_buffer.fits_vc[v]
                          == (count[v] < 8'(PRIVATE_SLOTS) || dut.u_buffer.pool_used < 7'(POOL_SLOTS)))
    `POOL_FACT(pool_room, !reset_done || !dut.u_buffer.fits_vc[v] || count_below[NUM_VCS] < 9'(SLOTS))
  end

  // Check the free map and the queue of free slots
  `FREE_FACT(free_start, !reset_done || free_below[0] == '0)
  `FREE_FACT(free_total, !reset_done || 9'(free_below[SLOTS]) + 9'(queued) + count_below[NUM_VCS] == 9'(SLOTS))
  `FREE_FACT(free_queued, !reset_done || queued <= 2'd2)
  `FREE_KEY_FACT(free_write, !reset_done || !write || queued != 2'd0)
  `FREE_FACT(free_empty, !reset_done || queued != 2'd0 || free_map == '0)
  `FREE_KEY_FACT(free_alloc, !reset_done || queued == 2'd0 || (!used[alloc_slot] && !free_map[alloc_slot]))
  `FREE_FACT(free_spare, !reset_done || queued != 2'd2
                         || (!used[spare_slot] && !free_map[spare_slot] && spare_slot != alloc_slot))

  // Find slots that share a VC and a place in its list with a later slot
  logic [SLOTS-1:0] duplicate;

  for (genvar s = 0; s < SLOTS; s++) begin : g_duplicate
    always_comb begin
      duplicate[s] = 1'b0;
      for (int t = s + 1; t < SLOTS; t++) begin
        duplicate[s] = duplicate[s] || (used[s] && used[t] && slot_vc[s] == slot_vc[t]
                                        && slot_sequence[s] == slot_sequence[t]);
      end
    end
  end

  // Check every slot against its list
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [2:0]            vc;
    logic [ENTRY_BITS-1:0] next_entry;
    logic [6:0]            next_slot;
    logic                  last;
    logic [7:0]            position;

    assign vc = slot_vc[s];
    assign position = slot_sequence[s] - head_sequence[vc];
    assign next_entry = stored[s];
    assign next_slot = next_entry[12:6];
    assign last = slot_sequence[s] == next_sequence[vc] - 8'd1;

    `FREE_FACT(free_count, !reset_done || free_below[s+1] == free_below[s] + 8'(free_map[s]))
    `FREE_FACT(free_unused, !reset_done || !free_map[s] || !used[s])
    `SHAPE_FACT(shape_distinct, !reset_done || !duplicate[s])
    `SHAPE_FACT(shape_range, !reset_done || !used[s] || position < count[vc])
    `SHAPE_FACT(shape_tail, !reset_done || !used[s] || !last || tail[vc] == 7'(s))
    `SHAPE_KEY_FACT(shape_linked, !reset_done || !used[s] || last || linked[s])
    `LINK_FACT(link_next, !reset_done || !used[s] || !linked[s]
                          || (used[next_slot] && slot_vc[next_slot] == vc
                              && slot_sequence[next_slot] == slot_sequence[s] + 8'd1))
    `GOOD_FACT(good_next, !reset_done || !used[s] || !linked[s] || !net_vc4(next_entry))
  end

  // Check the window and the tail of every VC
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    for (genvar k = 0; k < 3; k++) begin : g_position
      logic [6:0] slot;

      assign slot = window_entry[v][k][12:6];

      `SHAPE_KEY_FACT(shape_window, !reset_done || !window_valid[v][k]
                                || (used[slot] && slot_vc[slot] == 3'(v)
                                    && slot_sequence[slot] == head_sequence[v] + 8'(k)))
      `GOOD_FACT(good_window, !reset_done || !window_valid[v][k] || !net_vc4(window_entry[v][k]))
    end

    `SHAPE_FACT(shape_last, !reset_done || count[v] == 8'd0
                            || (used[tail[v]] && slot_vc[tail[v]] == 3'(v)
                                && slot_sequence[tail[v]] == next_sequence[v] - 8'd1 && !linked[tail[v]]))
  end

  // Keep VC 4 off the network port
  `GOOD_FACT(good_request, !reset_done || !req_valid || !(req_port == PORT_NET && req_vc == 3'd4))

endmodule

// Fact assumed as it was one cycle earlier

module held_fact (
  input logic clk,
  input logic check
);

  logic last;

  always_ff @(posedge clk) begin
    last <= check;
  end

  always_comb begin
    assume (last);
  end

endmodule
