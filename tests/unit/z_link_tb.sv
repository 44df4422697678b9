// Z link unit testbench

`timescale 1ps / 1ps

module z_link_tb;

  import rtr_pkg::FLIT_BITS;

  localparam int ENDS = 2;
  localparam int MAX_DELAY = 64;
  localparam int Z_CREDITS = 64;

  // Clocks and resets of both link ends
  logic [ENDS-1:0] core_clk;
  logic [ENDS-1:0] tx_clk;
  logic [ENDS-1:0] rx_clk;
  logic [ENDS-1:0] core_rst_async;
  logic [ENDS-1:0] tx_rst_async;
  logic [ENDS-1:0] rx_rst_async;
  logic [ENDS-1:0] core_rst_n;
  logic [ENDS-1:0] tx_rst_n;
  logic [ENDS-1:0] rx_rst_n;

  int core_period [ENDS];
  int tx_period [ENDS];
  int rx_phase [ENDS];
  int word_delay [ENDS];

  // Link signals of both ends
  logic [ENDS-1:0][127:0]          phy_tx_data;
  logic [ENDS-1:0][127:0]          phy_rx_data;
  logic [ENDS-1:0]                 write_valid;
  logic [ENDS-1:0][FLIT_BITS-1:0]  write_flit;
  logic [ENDS-1:0]                 write_ready;
  logic [ENDS-1:0][13:0]           freed_gray;
  logic [ENDS-1:0]                 send_quiet;
  logic [ENDS-1:0]                 rx_open;
  logic [ENDS-1:0]                 rx_peer_ready;
  logic [ENDS-1:0]                 tx_quiet;
  logic [ENDS-1:0]                 tx_busy;
  logic [ENDS-1:0]                 link_init;
  logic [ENDS-1:0]                 receive_open;
  logic [ENDS-1:0]                 link_up;
  logic [ENDS-1:0]                 head_new;
  logic [ENDS-1:0]                 head_vc;
  logic [ENDS-1:0]                 head_crc_ok;
  logic [ENDS-1:0][FLIT_BITS-1:0]  head_flit;
  logic [ENDS-1:0]                 other_nonempty;
  logic [ENDS-1:0]                 head_pop;
  logic [ENDS-1:0]                 grant;
  logic [ENDS-1:0]                 pop_granted;
  logic [ENDS-1:0]                 pop_denied;
  logic [ENDS-1:0]                 head_switch;
  logic [ENDS-1:0][1:0]            credit_return;
  logic [ENDS-1:0]                 event_corrected;
  logic [ENDS-1:0]                 event_fatal;
  logic [ENDS-1:0]                 event_flushed;
  logic [ENDS-1:0]                 event_discard;

  // Scoreboard state
  logic [FLIT_BITS-1:0] sent [ENDS][2][$];
  int  sequence_next [ENDS][2];
  int  occupancy [ENDS][2];
  int  delivered [ENDS][2];
  int  lost [ENDS][2];
  int  flushed_count [ENDS];
  int  fatal_count [ENDS];
  int  discard_count [ENDS];
  int  corrected_count [ENDS];
  int  crc_error_count [ENDS];
  int  link_drops [ENDS];
  int  checked_flits [ENDS];
  bit  close_armed [ENDS];
  int  close_stored [ENDS];
  int  close_flushed [ENDS];
  int  errors;
  bit  traffic_on;
  bit  receive_fast;
  bit  inject_error;
  bit  control_errors;
  int  injected_control [ENDS];
  bit  inject_done;

  // Draw clock periods, phases and link delays

  initial begin
    for (int e = 0; e < ENDS; e++) begin
      core_period[e] = 888 + $urandom_range(0, 3);
      tx_period[e] = 1141 + $urandom_range(0, 3);
      rx_phase[e] = $urandom_range(50, 1000);
      word_delay[e] = $urandom_range(8, MAX_DELAY - 1);
    end
  end

  for (genvar e = 0; e < ENDS; e++) begin : g_clock
    initial begin
      core_clk[e] = 1'b0;
      #($urandom_range(0, 900));
      forever begin
        #(core_period[e] / 2) core_clk[e] = !core_clk[e];
      end
    end

    initial begin
      tx_clk[e] = 1'b0;
      #($urandom_range(0, 1100));
      forever begin
        #(tx_period[e] / 2) tx_clk[e] = !tx_clk[e];
      end
    end

    // The receive clock is the far transmit clock, shifted
    always @(tx_clk[1-e]) begin
      rx_clk[e] <= #(rx_phase[e]) tx_clk[1-e];
    end

    rtr_reset_sync #(.STAGES(3)) u_core_reset (.clk(core_clk[e]), .async_rst_n(!core_rst_async[e]), .sync_rst_n(core_rst_n[e]));
    rtr_reset_sync #(.STAGES(2)) u_tx_reset (.clk(tx_clk[e]), .async_rst_n(!tx_rst_async[e]), .sync_rst_n(tx_rst_n[e]));
    rtr_reset_sync #(.STAGES(2)) u_rx_reset (.clk(rx_clk[e]), .async_rst_n(!rx_rst_async[e]), .sync_rst_n(rx_rst_n[e]));

    // Count the flits sent by kind
    int kind_count [3];

    always @(posedge tx_clk[e]) begin
      if (!u_tx.phase) begin
        kind_count[int'(u_tx.send_kind)]++;
      end
    end

    // Check every sent flit's SECDED and CRC with the bench's own code
    logic [127:0] first_half;
    bit           first_seen;

    always @(posedge tx_clk[e]) begin
      if (!tx_rst_n[e]) begin
        first_seen = 1'b0;
      end else if (u_tx.phase) begin
        first_half = phy_tx_data[e];
        first_seen = 1'b1;
      end else if (first_seen) begin
        if (bench_crc({phy_tx_data[e][95:0], first_half}) != phy_tx_data[e][127:96]) begin
          $display("ERROR end %0d: flit sent with a wrong CRC", e);
          errors++;
        end
        if (bench_control_code(first_half[10:0]) != first_half[15:0]) begin
          $display("ERROR end %0d: flit sent with wrong check bits", e);
          errors++;
        end
        checked_flits[e]++;
      end
    end

    // Carry words to the far end through a delay line
    logic [127:0] line [MAX_DELAY];

    // A single-bit error may be put into the control field of a first half
    always @(posedge tx_clk[e]) begin
      logic [127:0] word;
      int           bit_index;
      word = phy_tx_data[e];
      bit_index = $urandom_range(0, 15);
      if (control_errors && tx_rst_n[e] && u_tx.phase && ($urandom_range(0, 49) == 0)) begin
        word[bit_index] = !word[bit_index];
        injected_control[e]++;
      end
      for (int i = MAX_DELAY - 1; i > 0; i--) begin
        line[i] <= line[i-1];
      end
      line[0] <= word;
    end

    always @(posedge rx_clk[1-e]) begin
      logic [127:0] word;
      word = line[word_delay[e]];
      if (inject_error && !inject_done && traffic_on && (e == 0) && (word[1:0] == 2'd1)) begin
        word[100] = !word[100];
        inject_done = 1'b1;
      end
      phy_rx_data[1-e] <= #500 word;
    end

    z_tx u_tx (
      .tx_clk           (tx_clk[e]),
      .tx_rst_n         (tx_rst_n[e]),
      .core_clk         (core_clk[e]),
      .core_rst_n       (core_rst_n[e]),
      .core_write_valid (write_valid[e]),
      .core_write_flit  (write_flit[e]),
      .core_write_ready (write_ready[e]),
      .core_freed_gray  (freed_gray[e]),
      .core_send_quiet  (send_quiet[e]),
      .rx_open          (rx_open[e]),
      .rx_peer_ready    (rx_peer_ready[e]),
      .tx_quiet         (tx_quiet[e]),
      .tx_busy          (tx_busy[e]),
      .core_flushed     (),
      .phy_tx_data      (phy_tx_data[e])
    );

    z_rx u_rx (
      .rx_clk               (rx_clk[e]),
      .rx_rst_n             (rx_rst_n[e]),
      .core_clk             (core_clk[e]),
      .core_rst_n           (core_rst_n[e]),
      .phy_rx_data          (phy_rx_data[e]),
      .core_link_init       (link_init[e]),
      .core_receive_open    (receive_open[e]),
      .core_link_up         (link_up[e]),
      .core_head_new        (head_new[e]),
      .core_head_vc         (head_vc[e]),
      .core_head_crc_ok     (head_crc_ok[e]),
      .core_head_flit       (head_flit[e]),
      .core_other_nonempty  (other_nonempty[e]),
      .core_grant           (grant[e]),
      .core_pop_granted     (pop_granted[e]),
      .core_pop_denied      (pop_denied[e]),
      .core_head_switch     (head_switch[e]),
      .core_credit_return   (credit_return[e]),
      .core_event_corrected (event_corrected[e]),
      .core_event_fatal     (event_fatal[e]),
      .core_event_flushed   (event_flushed[e]),
      .core_event_discard   (event_discard[e]),
      .core_freed_gray      (freed_gray[e]),
      .core_send_quiet      (send_quiet[e]),
      .rx_open              (rx_open[e]),
      .rx_peer_ready        (rx_peer_ready[e]),
      .tx_quiet             (tx_quiet[e]),
      .tx_busy              (tx_busy[e])
    );

    // Send flits while credit lasts
    int gap;

    always @(posedge core_clk[e]) begin
      int vc;
      logic [FLIT_BITS-1:0] flit;

      // Count returned credits
      for (int v = 0; v < 2; v++) begin
        if (credit_return[e][v]) begin
          occupancy[e][v]--;
          if (occupancy[e][v] < 0) begin
            $display("ERROR end %0d vc %0d: more credits returned than flits sent", e, v);
            errors++;
          end
        end
        if (!link_up[e]) begin
          occupancy[e][v] = 0;
        end
      end

      // Write one flit every two cycles at most, holding it for both
      write_valid[e] <= 1'b0;
      if (!write_valid[e] && traffic_on && link_up[e] && write_ready[e] && (gap == 0)) begin
        vc = $urandom_range(0, 1);
        if (occupancy[e][vc] < Z_CREDITS) begin
          flit = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          flit[1:0] = 2'd1;
          flit[4:2] = {2'd2, 1'(vc)};
          flit[63:32] = sequence_next[e][vc];
          flit[95:64] = {16'(e), 16'(vc)};
          flit[127:96] = link_drops[e];
          sequence_next[e][vc]++;
          occupancy[e][vc]++;
          sent[e][vc].push_back(flit);
          write_flit[e] <= flit;
          write_valid[e] <= 1'b1;
          gap = receive_fast ? 0 : $urandom_range(0, 3);
        end
      end else if (!write_valid[e] && (gap > 0)) begin
        gap--;
      end
    end

    // Take heads at a random rate, swapping VCs now and then
    bit                   present;
    logic [FLIT_BITS-1:0] got;
    int                   got_vc;

    logic pop_wish;
    logic switch_wish;

    assign head_pop[e] = pop_wish && receive_open[e];
    assign head_switch[e] = switch_wish && receive_open[e];

    // Offer the pop on the side that the grant picks, and noise on the other side
    logic grant_draw;
    logic noise_draw;

    always @(posedge core_clk[e]) begin
      grant_draw <= 1'($urandom_range(0, 1));
      noise_draw <= 1'($urandom_range(0, 1));
    end

    assign grant[e] = grant_draw;
    assign pop_granted[e] = grant_draw ? head_pop[e] : noise_draw;
    assign pop_denied[e] = grant_draw ? noise_draw : head_pop[e];

    always @(posedge core_clk[e]) begin
      pop_wish <= 1'b0;
      switch_wish <= 1'b0;
      if (event_flushed[e]) flushed_count[e]++;
      if (event_fatal[e]) fatal_count[e]++;
      if (event_discard[e]) discard_count[e]++;
      if (event_corrected[e]) corrected_count[e]++;
      if (!receive_open[e]) begin
        present = 1'b0;
      end else begin
        if (head_pop[e]) begin
          delivered[1-e][got_vc]++;
        end
        if (head_pop[e] || head_switch[e]) begin
          present = 1'b0;
        end
        if (head_new[e]) begin
          present = 1'b1;
          got = head_flit[e];
          got_vc = int'(head_vc[e]);
          check_flit(1 - e, got_vc, got, head_crc_ok[e]);
        end
        if (present && !head_pop[e] && !head_switch[e]) begin
          if (receive_fast || ($urandom_range(0, 99) < 60)) begin
            pop_wish <= 1'b1;
          end else if (other_nonempty[e] && ($urandom_range(0, 99) < 30)) begin
            switch_wish <= 1'b1;
          end
        end
      end
    end
  end

  // CRC-32 as zlib computes it, over flit bits [223:0]
  function automatic logic [31:0] bench_crc(input logic [223:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 224; i++) begin
      crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // SECDED(16,11) code word of the control data
  function automatic logic [15:0] bench_control_code(input logic [10:0] data);
    int          positions [11];
    logic [14:0] word;
    positions = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15};
    word = {4'd0, data};
    for (int i = 0; i < 11; i++) begin
      for (int k = 0; k < 4; k++) begin
        if ((positions[i] >> k) & 1) begin
          word[11+k] = word[11+k] ^ data[i];
        end
      end
    end
    return {^word, word};
  endfunction

  // Check a delivered head against the sender's list
  // A switched head is seen again when it is read back, so a flit that matches the last one checked
  // for its VC is accepted once more without being taken from the list.
  logic [FLIT_BITS-1:0] last_checked [ENDS][2];

  function automatic void check_flit(input int source, input int vc, input logic [FLIT_BITS-1:0] flit, input logic crc_ok);
    int number;
    logic [FLIT_BITS-1:0] expected;
    if (!crc_ok) begin
      crc_error_count[1-source]++;
      $display("ERROR from end %0d vc %0d: CRC failed on a delivered flit", source, vc);
      errors++;
      return;
    end
    if (flit[223:16] == last_checked[source][vc][223:16]) begin
      return;
    end
    number = int'(flit[63:32]);
    while ((sent[source][vc].size() > 0) && (int'(sent[source][vc][0][63:32]) < number)) begin
      if (int'(sent[source][vc][0][127:96]) == link_drops[source]) begin
        $display("%0t ERROR from end %0d vc %0d: flit %0d lost while the link stayed up (got %0d)", $time, source, vc, int'(sent[source][vc][0][63:32]), number);
        errors++;
      end
      lost[source][vc]++;
      void'(sent[source][vc].pop_front());
    end
    if (sent[source][vc].size() == 0) begin
      $display("ERROR from end %0d vc %0d: flit %0d duplicated or never sent", source, vc, number);
      errors++;
      return;
    end
    expected = sent[source][vc].pop_front();
    if ((flit[223:16] != expected[223:16]) || (flit[4:2] != expected[4:2]) || (flit[1:0] != 2'd1)) begin
      $display("ERROR from end %0d vc %0d: flit %0d differs", source, vc, number);
      errors++;
    end
    last_checked[source][vc] = flit;
  endfunction

  task automatic wait_link_up(input string label);
    int waited;
    waited = 0;
    while (!(link_up[0] && link_up[1] && receive_open[0] && receive_open[1])) begin
      #1000;
      waited++;
      if (waited > 40000) begin
        $display("ERROR link did not come up after %s", label);
        errors++;
        return;
      end
    end
    $display("%0t link up after %s", $time, label);
  endtask

  task automatic run_traffic(input int flits);
    int start;
    start = delivered[0][0] + delivered[0][1] + delivered[1][0] + delivered[1][1];
    while (delivered[0][0] + delivered[0][1] + delivered[1][0] + delivered[1][1] < start + flits) begin
      #1000;
    end
  endtask

  task automatic pulse_reset(input int which, input int side);
    int hold;
    hold = $urandom_range(20000, 300000);
    case (which)
      0: core_rst_async[side] = 1'b1;
      1: tx_rst_async[side] = 1'b1;
      default: rx_rst_async[side] = 1'b1;
    endcase
    #(hold);
    #($urandom_range(0, 1200));
    core_rst_async[side] = 1'b0;
    tx_rst_async[side] = 1'b0;
    rx_rst_async[side] = 1'b0;
  endtask

  // Count the flits held in a receive queue, as seen by its core side
  function automatic int stored_flits(input int side);
    int total;
    total = 0;
    for (int v = 0; v < 2; v++) begin
      if (side == 0) begin
        total += int'(7'(g_clock[0].u_rx.write_count_core[v] - g_clock[0].u_rx.read_count[v]));
      end else begin
        total += int'(7'(g_clock[1].u_rx.write_count_core[v] - g_clock[1].u_rx.read_count[v]));
      end
    end
    return total;
  endfunction

  // Count the sender's flits still waiting for credit
  function automatic int credits_out();
    return occupancy[0][0] + occupancy[0][1] + occupancy[1][0] + occupancy[1][1];
  endfunction

  initial begin
    string names [3];
    time   start_time;
    int    start_count;

    names = '{"core", "tx", "rx"};
    errors = 0;
    traffic_on = 1'b0;
    receive_fast = 1'b0;
    inject_error = $test$plusargs("inject_error");
    control_errors = $test$plusargs("control_errors");
    inject_done = 1'b0;
    link_init = '0;
    for (int e = 0; e < ENDS; e++) begin
      for (int v = 0; v < 2; v++) begin
        sequence_next[e][v] = 0;
        occupancy[e][v] = 0;
        delivered[e][v] = 0;
        lost[e][v] = 0;
        last_checked[e][v] = '1;
      end
      flushed_count[e] = 0;
      link_drops[e] = 0;
      checked_flits[e] = 0;
      injected_control[e] = 0;
      close_armed[e] = 1'b0;
      close_stored[e] = 0;
      close_flushed[e] = 0;
      fatal_count[e] = 0;
      discard_count[e] = 0;
      corrected_count[e] = 0;
      crc_error_count[e] = 0;
    end

    // Start both ends with every domain released at a random time
    core_rst_async = '1;
    tx_rst_async = '1;
    rx_rst_async = '1;
    for (int e = 0; e < ENDS; e++) begin
      $display("end %0d: core %0d ps, tx %0d ps, rx phase %0d ps, delay %0d words", e, core_period[e], tx_period[e], rx_phase[e], word_delay[e]);
    end
    #20000;
    fork
      begin #($urandom_range(0, 30000)); core_rst_async[0] = 1'b0; end
      begin #($urandom_range(0, 30000)); core_rst_async[1] = 1'b0; end
      begin #($urandom_range(0, 30000)); tx_rst_async[0] = 1'b0; end
      begin #($urandom_range(0, 30000)); tx_rst_async[1] = 1'b0; end
      begin #($urandom_range(0, 30000)); rx_rst_async[0] = 1'b0; end
      begin #($urandom_range(0, 30000)); rx_rst_async[1] = 1'b0; end
    join
    wait_link_up("power-up reset");

    // Run at full rate both ways and measure the transmit rate of end 0
    traffic_on = 1'b1;
    receive_fast = 1'b1;
    #1000000;
    start_time = $time;
    start_count = delivered[0][0] + delivered[0][1];
    for (int k = 0; k < 3; k++) g_clock[0].kind_count[k] = 0;

    #2000000;
    $display("end 0 sent %0d null, %0d data, %0d training flits in the window", g_clock[0].kind_count[0], g_clock[0].kind_count[1], g_clock[0].kind_count[2]);
    $display("FIGURE z_unit_flits_per_tx_cycle %0.3f",
             real'(delivered[0][0] + delivered[0][1] - start_count) * real'(tx_period[0]) / real'($time - start_time));
    receive_fast = 1'b0;
    run_traffic(2000);
    $display("%0t normal traffic done, %0d errors", $time, errors);

    // Reset each domain alone in mid-traffic
    for (int side = 0; side < ENDS; side++) begin
      for (int which = 0; which < 3; which++) begin
        $display("%0t reset end %0d %s", $time, side, names[which]);
        close_armed[side] = 1'b1;
        pulse_reset(which, side);
        wait_link_up($sformatf("reset of end %0d %s", side, names[which]));
        if ((which == 2) && (flushed_count[side] - close_flushed[side] < close_stored[side])) begin
          $display("ERROR end %0d: %0d flits stored when the receiver closed, only %0d counted as flushed", side,
                   close_stored[side], flushed_count[side] - close_flushed[side]);
          errors++;
        end
        run_traffic(600);
        $display("%0t traffic resumed, %0d errors", $time, errors);
      end
    end

    // Re-init one link from software in mid-traffic
    @(posedge core_clk[1]);
    link_init[1] <= 1'b1;
    @(posedge core_clk[1]);
    link_init[1] <= 1'b0;
    #100000;
    wait_link_up("software re-init");
    run_traffic(600);

    // Stop and wait for every credit to come home
    traffic_on = 1'b0;
    #3000000;
    if (credits_out() != 0) begin
      $display("ERROR %0d credits not returned", credits_out());
      errors++;
    end
    for (int e = 0; e < ENDS; e++) begin
      for (int v = 0; v < 2; v++) begin
        if (sent[e][v].size() != 0) begin
          $display("ERROR end %0d vc %0d: %0d flits sent but never delivered", e, v, sent[e][v].size());
          errors++;
        end
      end
      if (corrected_count[e] > injected_control[1-e]) begin
        $display("ERROR end %0d: %0d corrected control fields, only %0d errors put in", e, corrected_count[e], injected_control[1-e]);
        errors++;
      end
      if (control_errors && (corrected_count[e] == 0)) begin
        $display("ERROR end %0d: no control error was corrected", e);
        errors++;
      end
      if ((fatal_count[e] != 0) || (discard_count[e] != 0)) begin
        $display("ERROR end %0d: %0d fatal, %0d discard, %0d corrected events", e, fatal_count[e], discard_count[e], corrected_count[e]);
        errors++;
      end
    end
    for (int e = 0; e < ENDS; e++) begin
      $display("end %0d: %0d control errors put in, %0d corrected at the far end", e, injected_control[e], corrected_count[1-e]);
      $display("end %0d to %0d: sent %0d/%0d, delivered %0d/%0d, lost in restarts %0d/%0d, flushed events at receiver %0d",
               e, 1 - e, sequence_next[e][0], sequence_next[e][1], delivered[e][0], delivered[e][1],
               lost[e][0], lost[e][1], flushed_count[1-e]);
    end
    $display("sent flits checked for CRC and check bits: %0d and %0d", checked_flits[0], checked_flits[1]);
    if (errors == 0) begin
      $display("PASS z_link_tb");
    end else begin
      $display("FAIL z_link_tb with %0d errors", errors);
    end
    $finish;
  end

  // Report link state changes
  for (genvar e = 0; e < ENDS; e++) begin : g_watch
    always @(negedge link_up[e]) begin
      link_drops[e]++;
    end

    // Note what the receive queue holds when its core side closes
    always @(negedge receive_open[e]) begin
      if (close_armed[e]) begin
        close_stored[e] = stored_flits(e);
        close_flushed[e] = flushed_count[e];
        close_armed[e] = 1'b0;
      end
    end

    always @(link_up[e]) begin
      $display("%0t end %0d link %s", $time, e, link_up[e] ? "up" : "down");
    end
    always @(rx_open[e]) begin
      $display("%0t end %0d receiver %s (locked %0d)", $time, e, rx_open[e] ? "open" : "closed", g_clock[e].u_rx.locked);
    end
  end

  // Stop a hung run
  initial begin
    #200000000;
    $display("FAIL z_link_tb timed out");
    $finish;
  end

endmodule
