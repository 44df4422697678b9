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
  // The shape and link groups prove their facts for free slots and a free VC, and assume the
  // facts of the cycle before only at the slots that the cycle moves. The free map and request
  // groups assume the same facts for every slot and VC, which those proofs cover.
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
  `define LIST_FACT(name, condition) `FACT_SKIP(name, condition)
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
  `define LIST_FACT(name, condition) `FACT_SKIP(name, condition)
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
  `define LIST_FACT(name, condition) `FACT_SKIP(name, condition)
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
  `define LIST_FACT(name, condition) `FACT_SKIP(name, condition)
  `define GOOD_FACT(name, condition) `FACT_SKIP(name, condition)
`elsif SHAPE_GROUP
  `define ROUTE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_KEY_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define POOL_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define FREE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define FREE_KEY_FACT(name, condition) `FACT_HELD(name, condition)
  `define SHAPE_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define SHAPE_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define LINK_FACT(name, condition) `FACT_SKIP(name, condition)
  `define LIST_FACT(name, condition) `FACT_HELD(name, condition)
  `define GOOD_FACT(name, condition) `FACT_SKIP(name, condition)
`elsif LINK_GROUP
  `define ROUTE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SELECT_KEY_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define POOL_FACT(name, condition) `FACT_ASSUME(name, condition)
  `define FREE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define FREE_KEY_FACT(name, condition) `FACT_HELD(name, condition)
  `define SHAPE_FACT(name, condition) `FACT_SKIP(name, condition)
  `define SHAPE_KEY_FACT(name, condition) `FACT_SKIP(name, condition)
  `define LINK_FACT(name, condition) `FACT_ASSERT(name, condition)
  `define LIST_FACT(name, condition) `FACT_HELD(name, condition)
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
  `define LIST_FACT(name, condition) `FACT_SKIP(name, condition)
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
  logic [6:0]                              refill_slot;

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
  assign refill_slot = dut.u_buffer.refill_slot;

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

  // State each list fact for one slot, one VC or one pair of slots
`define SLOT_LAST(s) (slot_sequence[s] == next_sequence[slot_vc[s]] - 8'd1)
`define SLOT_NEXT(s) stored[s][12:6]
`define WINDOW_SLOT(v, k) window_entry[v][k][12:6]
`define LINKED_BEFORE_TAIL(s) (!used[s] || `SLOT_LAST(s) || linked[s])
`define LINK_FOLLOWS(s) (!used[s] || !linked[s] \
    || (used[`SLOT_NEXT(s)] && slot_vc[`SLOT_NEXT(s)] == slot_vc[s] \
        && slot_sequence[`SLOT_NEXT(s)] == slot_sequence[s] + 8'd1))
`define WINDOW_MATCHES(v, k) (!window_valid[v][k] \
    || (used[`WINDOW_SLOT(v, k)] && slot_vc[`WINDOW_SLOT(v, k)] == (v) \
        && slot_sequence[`WINDOW_SLOT(v, k)] == head_sequence[v] + 8'(k)))
`define TAIL_MATCHES(v) (count[v] == 8'd0 \
    || (used[tail[v]] && slot_vc[tail[v]] == (v) \
        && slot_sequence[tail[v]] == next_sequence[v] - 8'd1 && !linked[tail[v]]))

  // Check the list facts for a free slot, a second free slot, and a free VC and window place
  // The solver chooses these at the start and keeps them, so a proof covers every choice. The
  // same facts stated for every slot at once were not decided in 2,700 s, because each step
  // then has to follow 128 links and compare 8,128 pairs of slots.
  logic [7:0] watch_byte;
  logic [7:0] other_byte;
  logic [7:0] place_byte;
  logic [6:0] watch_slot;
  logic [6:0] other_slot;
  logic [2:0] watch_vc;
  logic [1:0] watch_place;

  free_constant u_watch (
    .value (watch_byte)
  );

  free_constant u_other (
    .value (other_byte)
  );

  free_constant u_place (
    .value (place_byte)
  );

  assign watch_slot = watch_byte[6:0];
  assign other_slot = other_byte[6:0];
  assign watch_vc = place_byte[2:0];
  assign watch_place = place_byte[4:3];

  always_comb begin
    assume (watch_place < 2'd3);
  end

  // Keep a copy of the tracking state of the two free slots
  // The facts below read the copies, which follow the same writes, pops and links as the
  // tables above. A table read at a free index is slow to prove, because the solver has to
  // split it into every slot.
  logic       watch_used;
  logic       watch_linked;
  logic [2:0] watch_slot_vc;
  logic [7:0] watch_sequence;
  logic [6:0] watch_next;
  logic       other_used;
  logic       other_linked;
  logic [2:0] other_slot_vc;
  logic [7:0] other_sequence;
  logic [6:0] other_next;

  slot_shadow u_watch_shadow (
    .clk              (clk),
    .restart          (restart),
    .slot             (watch_slot),
    .commit           (commit),
    .pop_slot         (pop_slot),
    .write            (write),
    .alloc_slot       (alloc_slot),
    .arrival_vc       (arrival_vc),
    .arrival_sequence (next_sequence[arrival_vc]),
    .link             (dut.u_buffer.link_select[watch_slot]),
    .new_slot         (alloc_slot),
    .used             (watch_used),
    .linked           (watch_linked),
    .vc               (watch_slot_vc),
    .order            (watch_sequence),
    .next_slot        (watch_next)
  );

  slot_shadow u_other_shadow (
    .clk              (clk),
    .restart          (restart),
    .slot             (other_slot),
    .commit           (commit),
    .pop_slot         (pop_slot),
    .write            (write),
    .alloc_slot       (alloc_slot),
    .arrival_vc       (arrival_vc),
    .arrival_sequence (next_sequence[arrival_vc]),
    .link             (dut.u_buffer.link_select[other_slot]),
    .new_slot         (alloc_slot),
    .used             (other_used),
    .linked           (other_linked),
    .vc               (other_slot_vc),
    .order            (other_sequence),
    .next_slot        (other_next)
  );

  // State the facts of one copied slot
`define COPY_LAST(p) (p``_sequence == next_sequence[p``_slot_vc] - 8'd1)
`define COPY_RANGE(p) (!p``_used || p``_sequence - head_sequence[p``_slot_vc] < count[p``_slot_vc])
`define COPY_TAIL(p) (!p``_used || !`COPY_LAST(p) || tail[p``_slot_vc] == p``_slot)
`define COPY_LINKED(p) (!p``_used || `COPY_LAST(p) || p``_linked)
`define COPY_TABLE(p) (used[p``_slot] == p``_used && (!p``_used || (linked[p``_slot] == p``_linked \
    && slot_vc[p``_slot] == p``_slot_vc && slot_sequence[p``_slot] == p``_sequence)) \
    && (!p``_used || !p``_linked || `SLOT_NEXT(p``_slot) == p``_next))
`define COPY_DISTINCT(p, s) (p``_slot == (s) || !p``_used || !used[s] \
    || p``_slot_vc != slot_vc[s] || p``_sequence != slot_sequence[s])
`define COPY_FREE(p) (queued == 2'd0 || alloc_slot != p``_slot || !p``_used)
`define COPY_WINDOW(p, v, k) (!window_valid[v][k] || `WINDOW_SLOT(v, k) != p``_slot \
    || (p``_used && p``_slot_vc == (v) && p``_sequence == head_sequence[v] + 8'(k)))
`define COPY_AT_TAIL(p, v) (count[v] == 8'd0 || tail[v] != p``_slot \
    || (p``_used && p``_slot_vc == (v) && p``_sequence == next_sequence[v] - 8'd1 && !p``_linked))

  `SHAPE_FACT(shape_distinct, !reset_done || watch_slot == other_slot || !watch_used || !other_used
                              || watch_slot_vc != other_slot_vc || watch_sequence != other_sequence)
  `SHAPE_FACT(shape_range, !reset_done || `COPY_RANGE(watch))
  `SHAPE_FACT(shape_tail, !reset_done || `COPY_TAIL(watch))
  `SHAPE_FACT(shape_linked, !reset_done || `COPY_LINKED(watch))
  `SHAPE_FACT(shape_window, !reset_done || `COPY_WINDOW(watch, watch_vc, watch_place))
  `SHAPE_FACT(shape_last, !reset_done || `COPY_AT_TAIL(watch, watch_vc))
  `LINK_FACT(link_next, !reset_done || !watch_used || !watch_linked || watch_next != other_slot
                        || (other_used && other_slot_vc == watch_slot_vc && other_sequence == watch_sequence + 8'd1))
  `LINK_FACT(link_table, !reset_done || `COPY_TABLE(watch))

  // Assume the list facts of the cycle before at the slots and VCs that this cycle moves
  // Each of them is one of the facts above at one choice of the free slots and VC, read from
  // the tables where the slot is not a free one, which the table fact allows. So these
  // assumptions rest on the shape and link tasks alone.
  `LIST_FACT(list_watch_table, !reset_done || `COPY_TABLE(watch))
  `LIST_FACT(list_other_table, !reset_done || `COPY_TABLE(other))
  `LIST_FACT(list_watch_range, !reset_done || `COPY_RANGE(watch))
  `LIST_FACT(list_other_range, !reset_done || `COPY_RANGE(other))
  `LIST_FACT(list_watch_tail, !reset_done || `COPY_TAIL(watch))
  `LIST_FACT(list_watch_linked, !reset_done || `COPY_LINKED(watch))
  `LIST_FACT(list_watch_free, !reset_done || `COPY_FREE(watch))
  `LIST_FACT(list_other_free, !reset_done || `COPY_FREE(other))
  `LIST_FACT(list_watch_pop, !reset_done || `COPY_DISTINCT(watch, pop_slot))
  `LIST_FACT(list_other_pop, !reset_done || `COPY_DISTINCT(other, pop_slot))
  `LIST_FACT(list_watch_arrival, !reset_done || `COPY_AT_TAIL(watch, arrival_vc))
  `LIST_FACT(list_watch_last, !reset_done || `COPY_AT_TAIL(watch, watch_vc))
  `LIST_FACT(list_pop_head, !reset_done || `WINDOW_MATCHES(pop_vc, 0))
  `LIST_FACT(list_refill_linked, !reset_done || `LINKED_BEFORE_TAIL(refill_slot))
  `LIST_FACT(list_refill_next, !reset_done || `LINK_FOLLOWS(refill_slot))
  `LIST_FACT(list_arrival_last, !reset_done || `TAIL_MATCHES(arrival_vc))
  `LIST_FACT(list_watch_pop_head, !reset_done || `COPY_WINDOW(watch, pop_vc, 0))
  `LIST_FACT(list_refill_window, !reset_done || count[pop_vc] < 8'd3
                                 || (used[refill_slot] && slot_vc[refill_slot] == pop_vc
                                     && slot_sequence[refill_slot] == head_sequence[pop_vc] + 8'd2))
  `LIST_FACT(list_refill_watch, !reset_done || !used[refill_slot] || !linked[refill_slot]
                                || `SLOT_NEXT(refill_slot) != watch_slot
                                || (watch_used && watch_slot_vc == slot_vc[refill_slot]
                                    && watch_sequence == slot_sequence[refill_slot] + 8'd1))

  for (genvar k = 0; k < 3; k++) begin : g_watch_window
    `LIST_FACT(list_window, !reset_done || `WINDOW_MATCHES(watch_vc, k))
    `LIST_FACT(list_watch_window, !reset_done || `COPY_WINDOW(watch, watch_vc, k))
  end

  // Check every slot against its list
  // shape_linked and shape_window are assumed here for every slot and VC. The shape task proves
  // them for a free slot through its copy, and the link task proves that the copy equals the
  // tables.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    `FREE_FACT(free_count, !reset_done || free_below[s+1] == free_below[s] + 8'(free_map[s]))
    `FREE_FACT(free_unused, !reset_done || !free_map[s] || !used[s])
    `SHAPE_KEY_FACT(shape_linked, !reset_done || `LINKED_BEFORE_TAIL(s))
    `GOOD_FACT(good_next, !reset_done || !used[s] || !linked[s] || !net_vc4(stored[s]))
  end

  // Check the window of every VC
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    for (genvar k = 0; k < 3; k++) begin : g_position
      `SHAPE_KEY_FACT(shape_window, !reset_done || `WINDOW_MATCHES(v, k))
      `GOOD_FACT(good_window, !reset_done || !window_valid[v][k] || !net_vc4(window_entry[v][k]))
    end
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

// Copy of one slot's list state

module slot_shadow (
  input  logic       clk,
  input  logic       restart,
  input  logic [6:0] slot,
  input  logic       commit,
  input  logic [6:0] pop_slot,
  input  logic       write,
  input  logic [6:0] alloc_slot,
  input  logic [2:0] arrival_vc,
  input  logic [7:0] arrival_sequence,
  input  logic       link,
  input  logic [6:0] new_slot,
  output logic       used,
  output logic       linked,
  output logic [2:0] vc,
  output logic [7:0] order,
  output logic [6:0] next_slot
);

  always_ff @(posedge clk) begin
    if (restart) begin
      used <= 1'b0;
    end else begin
      if (commit && pop_slot == slot) begin
        used <= 1'b0;
      end
      if (write && alloc_slot == slot) begin
        used <= 1'b1;
        linked <= 1'b0;
        vc <= arrival_vc;
        order <= arrival_sequence;
      end
      if (link) begin
        linked <= 1'b1;
        next_slot <= new_slot;
      end
    end
  end

endmodule
