// Input buffer and VC select unit test

`timescale 1ns / 1ps

module input_buffer_tb;

  import rtr_pkg::*;

  localparam int RANDOM_CYCLES = 60000;
  localparam int BACKLOG_FLITS = 100;
  localparam int STREAM_CYCLES = 2000;
  localparam int CREDIT_DELAY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Stimulus
  logic                          arrival_valid = 1'b0;
  logic                          arrival_crc_error = 1'b0;
  logic                          arrival_discard = 1'b0;
  logic [2:0]                    arrival_vc = '0;
  logic [2:0]                    arrival_port = '0;
  logic [2:0]                    arrival_out_vc = '0;
  logic [FLIT_BITS-1:0]          arrival_flit = '0;
  logic                          receiver_open = 1'b1;
  logic                          flush = 1'b0;
  logic [NUM_PORTS*NUM_VCS-1:0]  credit_ok = '1;
  logic [NUM_PORTS-1:0]          down = '0;
  logic                          grant = 1'b0;

  // Design outputs
  logic                          read_enable;
  logic [6:0]                    read_slot;
  logic [FLIT_BITS-1:0]          read_flit;
  logic [2:0]                    request_vc;
  logic                          pop_valid;
  logic                          pop_stale;
  logic [2:0]                    pop_vc;
  logic [6:0]                    pop_slot;
  logic [NUM_VCS*3-1:0]          window_valid;
  logic [NUM_VCS*3*13-1:0]       window_entry;
  logic                          release_valid;
  logic [2:0]                    release_vc;
  logic                          discard_credit_valid;
  logic [2:0]                    discard_credit_vc;
  logic                          crc_discard;
  logic                          route_discard;
  logic                          flushed;
  logic                          req_valid;
  logic [2:0]                    req_port;
  logic [2:0]                    req_vc;

  input_buffer u_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .arrival_valid        (arrival_valid),
    .arrival_crc_error    (arrival_crc_error),
    .arrival_discard      (arrival_discard),
    .arrival_vc           (arrival_vc),
    .arrival_port         (arrival_port),
    .arrival_out_vc       (arrival_out_vc),
    .arrival_flit         (arrival_flit),
    .receiver_open        (receiver_open),
    .flush                (flush),
    .output_dropped       (1'b0),
    .read_enable          (read_enable),
    .read_slot            (read_slot),
    .read_flit            (read_flit),
    .request_vc           (request_vc),
    .pop_valid            (pop_valid),
    .pop_stale            (pop_stale),
    .pop_vc               (pop_vc),
    .pop_slot             (pop_slot),
    .window_valid         (window_valid),
    .window_entry         (window_entry),
    .release_valid        (release_valid),
    .release_vc           (release_vc),
    .discard_credit_valid (discard_credit_valid),
    .discard_credit_vc    (discard_credit_vc),
    .crc_discard          (crc_discard),
    .route_discard        (route_discard),
    .flushed              (flushed)
  );

  vc_select u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .window_valid (window_valid),
    .window_entry (window_entry),
    .credit_ok    (credit_ok),
    .down         (down),
    .grant        (grant),
    .req_valid    (req_valid),
    .req_port     (req_port),
    .req_vc       (req_vc),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .request_vc   (request_vc),
    .pop_valid    (pop_valid),
    .pop_stale    (pop_stale),
    .pop_vc       (pop_vc),
    .pop_slot     (pop_slot)
  );

  // Reference queues per input VC
  logic [FLIT_BITS-1:0] expected [NUM_VCS][$];
  int sender_occupancy [NUM_VCS];
  int credit_pipe [CREDIT_DELAY][$];
  int errors = 0;
  int flit_id = 0;
  int stored_total = 0;
  int granted_total = 0;
  int expected_crc = 0;
  int expected_route = 0;
  int expected_flushed = 0;
  int seen_crc = 0;
  int seen_route = 0;
  int seen_flushed = 0;
  int grant_cycles = 0;

  // Mode of the grant process
  int grant_percent = 70;
  int arrival_percent = 60;
  int fixed_vc = -1;
  int bad_percent = 8;
  int flush_permille = 3;
  int overflow_permille = 0;
  int fixed_port = -1;
  int fixed_out_vc = -1;
  bit grant_by_credit = 1'b0;
  logic [NUM_PORTS*NUM_VCS-1:0] fixed_credit = '1;
  int most_stored = 0;
  int overflow_sent = 0;
  int closed_left = 0;

  function automatic bit sender_may_send(int vc);
    int pool;
    pool = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (sender_occupancy[v] > PRIVATE_SLOTS) begin
        pool += sender_occupancy[v] - PRIVATE_SLOTS;
      end
    end
    return sender_occupancy[vc] < PRIVATE_SLOTS || pool < POOL_SLOTS;
  endfunction

  // Apply the rule to the buffer's own counts, which lag the sender's
  function automatic bit buffer_may_take(int vc);
    int pool;
    pool = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (int'(u_buffer.count[8*v +: 8]) > PRIVATE_SLOTS) begin
        pool += int'(u_buffer.count[8*v +: 8]) - PRIVATE_SLOTS;
      end
    end
    return int'(u_buffer.count[8*vc +: 8]) < PRIVATE_SLOTS || pool < POOL_SLOTS;
  endfunction

  function automatic logic [FLIT_BITS-1:0] make_flit(int id, int vc, int port, int out_vc);
    logic [FLIT_BITS-1:0] flit;
    for (int w = 0; w < FLIT_BITS / 32; w++) begin
      flit[32*w +: 32] = $urandom();
    end
    flit[63:32] = 32'(id);
    flit[4:2] = 3'(out_vc);
    flit[7:5] = 3'(vc);
    flit[10:8] = 3'(port);
    return flit;
  endfunction

  // Collect credits and events at each clock edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (!flush) begin
        if (release_valid) begin
          credit_pipe[CREDIT_DELAY-1].push_back(int'(release_vc));
        end
        if (discard_credit_valid) begin
          credit_pipe[CREDIT_DELAY-1].push_back(int'(discard_credit_vc));
        end
      end
      if (crc_discard) begin
        seen_crc++;
      end
      if (route_discard) begin
        seen_route++;
      end
      if (flushed) begin
        seen_flushed++;
      end
    end
  end

  // Drive one cycle of traffic, decided at the falling edge
  task automatic drive_cycle();
    int vc;
    bit did_grant;
    @(negedge clk);

    // Deliver delayed credits to the sender
    foreach (credit_pipe[0][i]) begin
      sender_occupancy[credit_pipe[0][i]]--;
      if (sender_occupancy[credit_pipe[0][i]] < 0) begin
        $display("ERROR: sender occupancy below zero on vc %0d", credit_pipe[0][i]);
        errors++;
      end
    end
    for (int d = 0; d < CREDIT_DELAY - 1; d++) begin
      credit_pipe[d] = credit_pipe[d+1];
    end
    credit_pipe[CREDIT_DELAY-1] = {};

    // Check the presented request against the reference
    did_grant = 1'b0;
    if (req_valid) begin
      if (expected[request_vc].size() == 0) begin
        $display("ERROR: request on empty vc %0d", request_vc);
        errors++;
      end else begin
        logic [FLIT_BITS-1:0] head;
        head = expected[request_vc][0];
        if (read_flit !== head) begin
          $display("ERROR: vc %0d presents id %0d, expected id %0d", request_vc, read_flit[63:32], head[63:32]);
          errors++;
        end
        if (req_port !== head[10:8] || req_vc !== head[4:2]) begin
          $display("ERROR: vc %0d request route %0d/%0d, expected %0d/%0d", request_vc, req_port, req_vc, head[10:8], head[4:2]);
          errors++;
        end
      end
      if (grant_by_credit) begin
        did_grant = credit_ok[8*req_port + req_vc];
      end else begin
        did_grant = ($urandom_range(99) < grant_percent);
      end
    end
    grant = did_grant;
    grant_cycles += int'(did_grant);
    if (did_grant && expected[request_vc].size() != 0) begin
      void'(expected[request_vc].pop_front());
      granted_total++;
    end

    // Random hints and down outputs
    if (fixed_vc < 0) begin
      for (int i = 0; i < NUM_PORTS * NUM_VCS; i++) begin
        credit_ok[i] = ($urandom_range(99) < 80);
      end
      down = ($urandom_range(99) < 5) ? NUM_PORTS'($urandom()) : '0;
    end else begin
      credit_ok = fixed_credit;
      down = '0;
    end

    // Close the receiver now and then
    flush = 1'b0;
    if (closed_left > 0) begin
      closed_left--;
      receiver_open = (closed_left == 0);
    end else if (fixed_vc < 0 && $urandom_range(999) < flush_permille) begin
      flush = 1'b1;
      receiver_open = 1'b0;
      closed_left = $urandom_range(12, 1);
    end

    // Offer a flit when the sender's credit allows it
    arrival_valid = 1'b0;
    arrival_crc_error = 1'b0;
    arrival_discard = 1'b0;
    vc = (fixed_vc < 0) ? $urandom_range(NUM_VCS - 1) : fixed_vc;
    if ($urandom_range(99) < arrival_percent && receiver_open && !flush && !buffer_may_take(vc)
        && $urandom_range(999) < overflow_permille) begin
      arrival_valid = 1'b1;
      arrival_vc = 3'(vc);
      arrival_flit = make_flit(flit_id, vc, 0, 0);
      flit_id++;
      expected_route++;
      overflow_sent++;
    end else if ($urandom_range(99) < arrival_percent && (sender_may_send(vc) || !receiver_open || flush)) begin
      int port;
      int out_vc;
      port = (fixed_port < 0) ? $urandom_range(NUM_PORTS - 1) : fixed_port;
      out_vc = (fixed_out_vc < 0) ? $urandom_range(NUM_VCS - 1) : fixed_out_vc;
      arrival_valid = 1'b1;
      arrival_vc = 3'(vc);
      arrival_port = 3'(port);
      arrival_out_vc = 3'(out_vc);
      arrival_flit = make_flit(flit_id, vc, port, out_vc);
      flit_id++;
      if (!receiver_open || flush) begin
        expected_flushed++;
      end else begin
        if ($urandom_range(99) < bad_percent) begin
          if ($urandom_range(1) == 0) begin
            arrival_crc_error = 1'b1;
            expected_crc++;
          end else begin
            arrival_discard = 1'b1;
            expected_route++;
          end
        end else begin
          expected[vc].push_back(arrival_flit);
          stored_total++;
        end
        sender_occupancy[vc]++;
      end
    end

    // Empty the reference on a flush; the link restarts with full credits
    if (flush) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        expected_flushed += expected[v].size();
        expected[v] = {};
        sender_occupancy[v] = 0;
      end
      for (int d = 0; d < CREDIT_DELAY; d++) begin
        credit_pipe[d] = {};
      end
    end
  endtask

  task automatic run_cycles(int cycles);
    for (int c = 0; c < cycles; c++) begin
      drive_cycle();
      if (int'(u_buffer.total) > most_stored) begin
        most_stored = int'(u_buffer.total);
      end
    end
  endtask

  // Wait until every queue has drained
  task automatic drain(int limit);
    int left;
    left = limit;
    arrival_percent = 0;
    flush_permille = 0;
    grant_percent = 100;
    while (left > 0) begin
      int stored;
      stored = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        stored += expected[v].size();
      end
      if (stored == 0 && closed_left == 0) begin
        break;
      end
      drive_cycle();
      left--;
    end
    run_cycles(200);
  endtask

  initial begin
    for (int v = 0; v < NUM_VCS; v++) begin
      sender_occupancy[v] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Random traffic with grants, discards and flushes
    $display("phase 1: random traffic for %0d cycles", RANDOM_CYCLES);
    run_cycles(RANDOM_CYCLES);
    drain(5000);
    $display("phase 1: %0d flits stored, %0d granted, %0d errors", stored_total, granted_total, errors);
    for (int v = 0; v < NUM_VCS; v++) begin
      if (sender_occupancy[v] != 0) begin
        $display("ERROR: %0d credits missing on vc %0d after phase 1", sender_occupancy[v], v);
        errors++;
      end
    end

    // Slow grants fill the shared pool; a few flits break the credit rule
    $display("phase 2: slow grants for %0d cycles", RANDOM_CYCLES / 2);
    grant_percent = 25;
    arrival_percent = 90;
    flush_permille = 1;
    overflow_permille = 20;
    run_cycles(RANDOM_CYCLES / 2);
    overflow_permille = 0;
    drain(5000);
    $display("phase 2: largest occupancy %0d, %0d flits beyond the credit rule, %0d errors",
             most_stored, overflow_sent, errors);
    if (most_stored != BUFFER_SLOTS) begin
      $display("ERROR: buffer never filled");
      errors++;
    end

    // Fill one VC without grants, then drain it back to back
    $display("phase 3: backlog of %0d flits on vc 3", BACKLOG_FLITS);
    fixed_vc = 3;
    bad_percent = 0;
    grant_percent = 0;
    arrival_percent = 100;
    for (int c = 0; c < BACKLOG_FLITS; c++) begin
      drive_cycle();
      if (!arrival_valid) begin
        c--;
      end
    end
    arrival_percent = 0;
    run_cycles(4);
    $display("phase 3: %0d flits queued", expected[3].size());
    grant_percent = 100;
    begin
      int start;
      int cycles;
      start = grant_cycles;
      cycles = 0;
      while (expected[3].size() > 0 && cycles < 1000) begin
        drive_cycle();
        cycles++;
      end
      $display("phase 3: %0d flits drained in %0d cycles", grant_cycles - start, cycles);
      if (cycles != BACKLOG_FLITS || grant_cycles - start != BACKLOG_FLITS) begin
        $display("ERROR: backlog drained at less than one flit per cycle");
        errors++;
      end
    end

    // Stream one VC through at full rate
    $display("phase 4: one vc streamed for %0d cycles", STREAM_CYCLES);
    arrival_percent = 100;
    run_cycles(50);
    begin
      int start;
      start = grant_cycles;
      run_cycles(STREAM_CYCLES);
      $display("phase 4: %0d grants in %0d cycles", grant_cycles - start, STREAM_CYCLES);
      if (grant_cycles - start != STREAM_CYCLES) begin
        $display("ERROR: stream below one flit per cycle");
        errors++;
      end
    end

    // Stream one VC past a VC whose head has no credit
    $display("phase 5: vc 3 streamed beside a blocked vc 5 for %0d cycles", STREAM_CYCLES);
    drain(2000);
    fixed_credit = '1;
    fixed_credit[8*2 + 0] = 1'b0;
    grant_by_credit = 1'b1;
    fixed_vc = 5;
    fixed_port = 2;
    fixed_out_vc = 0;
    arrival_percent = 100;
    run_cycles(4);
    fixed_vc = 3;
    fixed_port = 0;
    run_cycles(50);
    begin
      int start;
      start = grant_cycles;
      run_cycles(STREAM_CYCLES);
      $display("phase 5: %0d grants in %0d cycles, %0d flits waiting on vc 5", grant_cycles - start,
               STREAM_CYCLES, expected[5].size());
      if (grant_cycles - start != STREAM_CYCLES || expected[5].size() != 4) begin
        $display("ERROR: stream slowed by the blocked vc");
        errors++;
      end
    end
    fixed_credit = '1;
    grant_by_credit = 1'b0;
    fixed_port = -1;
    fixed_out_vc = -1;
    fixed_vc = -1;
    drain(2000);

    // Compare totals
    $display("events: crc %0d/%0d route %0d/%0d flushed %0d/%0d",
             seen_crc, expected_crc, seen_route, expected_route, seen_flushed, expected_flushed);
    if (seen_crc != expected_crc || seen_route != expected_route || seen_flushed != expected_flushed) begin
      $display("ERROR: event counts differ");
      errors++;
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      if (sender_occupancy[v] != 0) begin
        $display("ERROR: %0d credits missing on vc %0d", sender_occupancy[v], v);
        errors++;
      end
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      if (expected[v].size() != 0) begin
        $display("ERROR: %0d flits left on vc %0d", expected[v].size(), v);
        errors++;
      end
    end
    if (u_buffer.total != 8'd0) begin
      $display("ERROR: buffer still counts %0d flits", u_buffer.total);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS input_buffer_tb");
    end else begin
      $display("FAIL input_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
