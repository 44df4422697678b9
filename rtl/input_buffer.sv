// Slice input buffer

module input_buffer
  import rtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Stage 2 result
  input  logic                          arrival_valid,
  input  logic                          arrival_crc_error,
  input  logic                          arrival_discard,
  input  logic [2:0]                    arrival_vc,
  input  logic [2:0]                    arrival_port,
  input  logic [2:0]                    arrival_out_vc,
  input  logic [FLIT_BITS-1:0]          arrival_flit,

  // Receiver state
  input  logic                          receiver_open,
  input  logic                          flush,
  input  logic                          output_dropped,

  // Read port and request state from vc_select
  input  logic                          read_enable,
  input  logic [6:0]                    read_slot,
  output logic [FLIT_BITS-1:0]          read_flit,
  input  logic [2:0]                    request_vc,
  input  logic                          pop_valid,
  input  logic                          pop_stale,
  input  logic [2:0]                    pop_vc,
  input  logic [6:0]                    pop_slot,

  // First three entries of each VC, entry k of VC v at index 3v+k
  output logic [NUM_VCS*3-1:0]          window_valid,
  output logic [NUM_VCS*3*13-1:0]       window_entry,

  // Credit returns
  output logic                          release_valid,
  output logic [2:0]                    release_vc,
  output logic                          discard_credit_valid,
  output logic [2:0]                    discard_credit_vc,

  // Events
  output logic                          crc_discard,
  output logic                          route_discard,
  output logic                          flushed
);

  localparam int SLOTS = BUFFER_SLOTS;
  localparam int ENTRY_BITS = 13;

  logic [NUM_VCS*8-1:0]    count;
  logic [NUM_VCS*7-1:0]    tail;
  logic [7:0]              total;
  logic [6:0]              pool_used;
  logic [SLOTS-1:0]        free_map;
  logic [6:0]              alloc_slot;
  logic [6:0]              refill_slot;
  logic [8:0]              flush_backlog;
  logic [SLOTS*ENTRY_BITS-1:0] link_entry;

  logic                    live;
  logic                    closed_drop;
  logic                    crc_drop;
  logic                    table_drop;
  logic                    fits;
  logic                    overflow;
  logic                    write;
  logic                    commit;
  logic [ENTRY_BITS-1:0]   new_entry;
  logic [ENTRY_BITS-1:0]   link_read;
  logic [NUM_VCS-1:0]      fits_vc;
  logic                    arrival_above_private;
  logic [7:0]              request_count;
  logic [7:0]              pop_count;

  // Look up the counts of the VCs in use this cycle
  assign arrival_above_private = |count[8*arrival_vc+2 +: 6];
  assign request_count = count[8*request_vc +: 8];
  assign pop_count = count[8*pop_vc +: 8];

  // Decide the fate of the arriving flit
  assign live = arrival_valid & receiver_open & ~flush;
  assign closed_drop = arrival_valid & ~(receiver_open & ~flush);
  assign crc_drop = live & arrival_crc_error;
  assign table_drop = live & ~arrival_crc_error & arrival_discard;
  assign fits = fits_vc[arrival_vc];
  assign write = live & ~arrival_crc_error & ~arrival_discard & fits;
  assign overflow = live & ~arrival_crc_error & ~arrival_discard & ~fits;
  assign new_entry = {alloc_slot, arrival_port, arrival_out_vc};

  // Apply the pop granted in the previous cycle
  assign commit = pop_valid & ~pop_stale;

  // Store flits in four macros
  for (genvar k = 0; k < 4; k++) begin : g_bank
    rtr_sram_128x64 u_bank (
      .wclk  (clk),
      .wen   (write),
      .waddr (alloc_slot),
      .wdata (arrival_flit[64*k +: 64]),
      .rclk  (clk),
      .ren   (read_enable),
      .raddr (read_slot),
      .rdata (read_flit[64*k +: 64])
    );
  end

  // Update the per-VC lists
  // A granted flit is popped one cycle after its grant, so the grant itself only steers
  // the request register.
  logic [NUM_VCS*8-1:0]            next_count;
  logic [NUM_VCS*3-1:0]            next_valid;
  logic [NUM_VCS*3*ENTRY_BITS-1:0] next_entry;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      logic pop;
      logic append;
      logic [7:0] remaining;
      logic [3*ENTRY_BITS-1:0] entries;
      pop = commit && pop_vc == 3'(v);
      append = write && arrival_vc == 3'(v);
      remaining = count[8*v +: 8] - 8'(pop);
      entries = window_entry[3*ENTRY_BITS*v +: 3*ENTRY_BITS];
      if (pop) begin
        entries = {link_read, entries[3*ENTRY_BITS-1:ENTRY_BITS]};
      end
      // Append at a decoded position
      // Yosys reads a write at a variable position as a shift by a negative offset, and Verilator
      // simulates that shift wrongly once written back as Verilog. Tails are decoded for the same reason.
      for (int k = 0; k < 3; k++) begin
        if (append && remaining == 8'(k)) begin
          entries[ENTRY_BITS*k +: ENTRY_BITS] = new_entry;
        end
      end
      next_entry[3*ENTRY_BITS*v +: 3*ENTRY_BITS] = entries;
      next_count[8*v +: 8] = remaining + 8'(append);
      for (int k = 0; k < 3; k++) begin
        next_valid[3*v + k] = remaining + 8'(append) > 8'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
      window_valid <= '0;
    end else begin
      count <= next_count;
      window_valid <= next_valid;
    end
  end

  // Record the tail of each VC
  always_ff @(posedge clk) begin
    window_entry <= next_entry;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (write && arrival_vc == 3'(v)) begin
        tail[7*v +: 7] <= alloc_slot;
      end
    end
  end

  // Link the new flit behind the tail
  logic             link_write;
  logic [SLOTS-1:0] link_select;

  logic [6:0]       arrival_tail;

  assign arrival_tail = tail[7*arrival_vc +: 7];
  assign link_write = write & window_valid[3*arrival_vc];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      link_select[s] = link_write && arrival_tail == 7'(s);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_link
    logic                  link_clk;
    logic [ENTRY_BITS-1:0] stored;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_select[s]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      stored <= new_entry;
    end

    assign link_entry[ENTRY_BITS*s +: ENTRY_BITS] = stored;
  end

  // Read the entry behind window position 2 of the requested VC
  assign link_read = link_entry[ENTRY_BITS*refill_slot +: ENTRY_BITS];

  // Track window position 2 of the requested VC for the next refill
  logic refill_from_link;
  logic append_at_two;

  assign refill_from_link = commit && pop_vc == request_vc && (|request_count[7:2]);
  assign append_at_two = write && arrival_vc == request_vc
                         && (request_count - 8'(commit && pop_vc == request_vc)) == 8'd2;

  always_ff @(posedge clk) begin
    if (refill_from_link) begin
      refill_slot <= link_read[12:6];
    end else if (append_at_two) begin
      refill_slot <= alloc_slot;
    end else begin
      refill_slot <= window_entry[ENTRY_BITS*(3*request_vc+2)+6 +: 7];
    end
  end

  // Count pool slots in use
  logic pool_add;
  logic pool_remove;
  logic pop_above_private;

  assign pop_above_private = (|pop_count[7:3]) | (pop_count[2] & (|pop_count[1:0]));
  assign pool_add = write && arrival_above_private && !(commit && pop_vc == arrival_vc);
  assign pool_remove = commit && pop_above_private && !(write && pop_vc == arrival_vc);

  logic [6:0] next_pool_used;

  assign next_pool_used = pool_used + 7'(pool_add) - 7'(pool_remove);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pool_used <= '0;
      total <= '0;
    end else begin
      pool_used <= next_pool_used;
      total <= total + 8'(write) - 8'(commit);
    end
  end

  // Apply the credit rule a cycle ahead for each VC
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fits_vc <= '1;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        fits_vc[v] <= ~(|next_count[8*v+2 +: 6]) | (next_pool_used < 7'(POOL_SLOTS));
      end
    end
  end

  // Allocate slots from the free map
  // Up to two free slots wait in a small queue, which is refilled from registered state only, so
  // the map never waits for the write decision of the same cycle.
  logic             any_free;
  logic [6:0]       first_free;
  logic [6:0]       spare_slot;
  logic [1:0]       queued_slots;
  logic             take;
  logic             recycle;
  logic             refill;
  logic [6:0]       fresh_slot;
  logic [SLOTS-1:0] free_next;

  assign any_free = |free_map;
  assign take = queued_slots != 2'd2 && any_free;
  assign recycle = queued_slots != 2'd2 && !any_free && commit;
  assign refill = take | recycle;
  assign fresh_slot = any_free ? first_free : pop_slot;

  // Find the lowest free slot with a binary tree
  always_comb begin
    logic [SLOTS-1:0]   found;
    logic [SLOTS*7-1:0] index;
    found = free_map;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int n = 0; n < SLOTS / 2; n++) begin
        if (n < (SLOTS >> (level + 1))) begin
          index[7*n +: 7] = found[2*n] ? index[14*n +: 7] : (index[14*n+7 +: 7] | (7'd1 << level));
          found[n] = found[2*n] | found[2*n+1];
        end
      end
    end
    first_free = index[6:0];
  end

  // Hand a freed slot straight to the queue when the map is empty
  always_comb begin
    free_next = free_map;
    if (take) begin
      free_next[first_free] = 1'b0;
    end
    if (commit && !recycle) begin
      free_next[pop_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_map <= {{(SLOTS-1){1'b1}}, 1'b0};
      queued_slots <= 2'd1;
    end else begin
      free_map <= free_next;
      queued_slots <= queued_slots - 2'(write) + 2'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      alloc_slot <= '0;
    end else if (write) begin
      alloc_slot <= (queued_slots == 2'd2) ? spare_slot : fresh_slot;
    end else if (queued_slots == 2'd0) begin
      alloc_slot <= fresh_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!write && queued_slots == 2'd1) begin
      spare_slot <= fresh_slot;
    end
  end

  // Return credits for freed slots and stage 2 discards
  assign release_valid = commit;
  assign release_vc = pop_vc;
  assign discard_credit_valid = crc_drop | table_drop;
  assign discard_credit_vc = arrival_vc;

  // Report flushed flits one per cycle
  // The count also takes the flits that the link output dropped while its link was not up. A flit
  // granted in the flush cycle has already left, so it is taken back out of the count.
  logic       correction;
  logic       drain;
  logic [8:0] dump;

  assign correction = pop_valid & pop_stale;
  assign drain = flush_backlog != 9'd0;
  assign dump = flush ? 9'(total - 8'(commit)) : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_backlog <= '0;
    end else begin
      flush_backlog <= flush_backlog + dump + 9'(closed_drop) + 9'(output_dropped) - 9'(drain);
    end
  end

  // Report events
  assign crc_discard = crc_drop;
  assign route_discard = table_drop | overflow;
  assign flushed = drain & ~correction;

endmodule
