// Router top testbench

`timescale 1ns/1ps

module rtr_top_tb;

  import rtr_tb_pkg::*;
  import rtr_ref_model::*;
  import rtr_bench_pkg::*;
  import rtr_phy_link_pkg::*;

  // Z transmit queue and staging sizes of the specification, in flits
  localparam int Z_TX_FLITS = 32;
  localparam int Z_STAGING_SLOTS = 2;

  // Clock periods in ns. The partner dies' clocks run a little faster than our
  // transmit clock, so that pass-through traffic can fill every transmit slot.
  real core_period = 0.8888;
  localparam real ZP_RX_PERIOD = 1.1420;
  localparam real ZM_RX_PERIOD = 1.1424;
  localparam real Z_TX_PERIOD = 1.1428;
  localparam real APB_PERIOD = 10.0;

  logic core_clk = 0;
  logic zp_rx_clk = 0;
  logic zm_rx_clk = 0;
  logic z_tx_clk = 0;
  logic apb_clk = 0;

  logic core_rst_n = 0;
  logic zp_rx_rst_n = 0;
  logic zm_rx_rst_n = 0;
  logic z_tx_rst_n = 0;
  logic apb_rst_n = 0;

  // Inner links
  logic         xp_in_valid;
  logic [255:0] xp_in_flit;
  logic         xp_out_valid;
  logic [255:0] xp_out_flit;
  logic         xp_ready;
  logic         xp_peer_ready;
  logic         xm_in_valid;
  logic [255:0] xm_in_flit;
  logic         xm_out_valid;
  logic [255:0] xm_out_flit;
  logic         xm_ready;
  logic         xm_peer_ready;
  logic         yp_in_valid;
  logic [255:0] yp_in_flit;
  logic         yp_out_valid;
  logic [255:0] yp_out_flit;
  logic         yp_ready;
  logic         yp_peer_ready;
  logic         ym_in_valid;
  logic [255:0] ym_in_flit;
  logic         ym_out_valid;
  logic [255:0] ym_out_flit;
  logic         ym_ready;
  logic         ym_peer_ready;

  // Network port
  logic         net_in_valid;
  logic [255:0] net_in_flit;
  logic         net_out_valid;
  logic [255:0] net_out_flit;
  logic         net_ready;
  logic         net_peer_ready;
  logic         net_credit_out_valid;
  logic [2:0]   net_credit_out_vc;
  logic         net_credit_in_valid;
  logic [2:0]   net_credit_in_vc;

  // APB
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [15:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // Scan held off
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  rtr_top dut (
    .core_clk            (core_clk),
    .zp_rx_clk           (zp_rx_clk),
    .zm_rx_clk           (zm_rx_clk),
    .z_tx_clk            (z_tx_clk),
    .apb_clk             (apb_clk),
    .core_rst_n          (core_rst_n),
    .zp_rx_rst_n         (zp_rx_rst_n),
    .zm_rx_rst_n         (zm_rx_rst_n),
    .z_tx_rst_n          (z_tx_rst_n),
    .apb_rst_n           (apb_rst_n),
    .xp_in_valid         (xp_in_valid),
    .xp_in_flit          (xp_in_flit),
    .xp_out_valid        (xp_out_valid),
    .xp_out_flit         (xp_out_flit),
    .xp_ready            (xp_ready),
    .xp_peer_ready       (xp_peer_ready),
    .xm_in_valid         (xm_in_valid),
    .xm_in_flit          (xm_in_flit),
    .xm_out_valid        (xm_out_valid),
    .xm_out_flit         (xm_out_flit),
    .xm_ready            (xm_ready),
    .xm_peer_ready       (xm_peer_ready),
    .yp_in_valid         (yp_in_valid),
    .yp_in_flit          (yp_in_flit),
    .yp_out_valid        (yp_out_valid),
    .yp_out_flit         (yp_out_flit),
    .yp_ready            (yp_ready),
    .yp_peer_ready       (yp_peer_ready),
    .ym_in_valid         (ym_in_valid),
    .ym_in_flit          (ym_in_flit),
    .ym_out_valid        (ym_out_valid),
    .ym_out_flit         (ym_out_flit),
    .ym_ready            (ym_ready),
    .ym_peer_ready       (ym_peer_ready),
    .net_in_valid        (net_in_valid),
    .net_in_flit         (net_in_flit),
    .net_out_valid       (net_out_valid),
    .net_out_flit        (net_out_flit),
    .net_ready           (net_ready),
    .net_peer_ready      (net_peer_ready),
    .net_credit_out_valid(net_credit_out_valid),
    .net_credit_out_vc   (net_credit_out_vc),
    .net_credit_in_valid (net_credit_in_valid),
    .net_credit_in_vc    (net_credit_in_vc),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Link partners
  rtr_link_partner #(.PORT(0)) u_xp (
    .clk(core_clk), .in_valid(xp_in_valid), .in_flit(xp_in_flit), .out_valid(xp_out_valid),
    .out_flit(xp_out_flit), .ready(xp_ready), .peer_ready(xp_peer_ready), .credit_out_valid(1'b0),
    .credit_out_vc(3'd0), .credit_in_valid(), .credit_in_vc()
  );

  rtr_link_partner #(.PORT(1)) u_xm (
    .clk(core_clk), .in_valid(xm_in_valid), .in_flit(xm_in_flit), .out_valid(xm_out_valid),
    .out_flit(xm_out_flit), .ready(xm_ready), .peer_ready(xm_peer_ready), .credit_out_valid(1'b0),
    .credit_out_vc(3'd0), .credit_in_valid(), .credit_in_vc()
  );

  rtr_link_partner #(.PORT(2)) u_yp (
    .clk(core_clk), .in_valid(yp_in_valid), .in_flit(yp_in_flit), .out_valid(yp_out_valid),
    .out_flit(yp_out_flit), .ready(yp_ready), .peer_ready(yp_peer_ready), .credit_out_valid(1'b0),
    .credit_out_vc(3'd0), .credit_in_valid(), .credit_in_vc()
  );

  rtr_link_partner #(.PORT(3)) u_ym (
    .clk(core_clk), .in_valid(ym_in_valid), .in_flit(ym_in_flit), .out_valid(ym_out_valid),
    .out_flit(ym_out_flit), .ready(ym_ready), .peer_ready(ym_peer_ready), .credit_out_valid(1'b0),
    .credit_out_vc(3'd0), .credit_in_valid(), .credit_in_vc()
  );

  rtr_link_partner #(.PORT(4), .NET(1'b1)) u_net (
    .clk(core_clk), .in_valid(net_in_valid), .in_flit(net_in_flit), .out_valid(net_out_valid),
    .out_flit(net_out_flit), .ready(net_ready), .peer_ready(net_peer_ready),
    .credit_out_valid(net_credit_out_valid), .credit_out_vc(net_credit_out_vc),
    .credit_in_valid(net_credit_in_valid), .credit_in_vc(net_credit_in_vc)
  );

  rtr_z_partner #(.PORT(5)) u_zp (.rx_clk(zp_rx_clk), .tx_clk(z_tx_clk));
  rtr_z_partner #(.PORT(6)) u_zm (.rx_clk(zm_rx_clk), .tx_clk(z_tx_clk));

  // Timed loops start from a variable so that Verilator keeps them rolled
  int loop_start = 0;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real watchdog_us = 60.0;
  bit finished = 0;

  // Clocks with unrelated phases
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_ns = core_period;
    half = core_period / 2.0;
    #0.137;
    forever #(half) core_clk = ~core_clk;
  end

  initial begin
    #0.391;
    forever #(ZP_RX_PERIOD / 2.0) zp_rx_clk = ~zp_rx_clk;
  end

  initial begin
    #0.053;
    forever #(ZM_RX_PERIOD / 2.0) zm_rx_clk = ~zm_rx_clk;
  end

  // The transmit clock can be held low to stall the Z transmit side
  bit z_tx_hold = 0;

  initial begin
    #0.277;
    forever begin
      #(Z_TX_PERIOD / 2.0);
      if (z_tx_clk || !z_tx_hold) z_tx_clk = ~z_tx_clk;
    end
  end

  initial begin
    #1.713;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Note the core reset, also a pulse that no clock edge samples
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_reset_cycle <= cycle;
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    if (!finished) begin
      $display("watchdog expired at %0.1f ns", $realtime);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Progress
  function automatic void note(input string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic wait_core(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic finish_run();
    finished = 1;
    if (error_count == 0) begin
      note($sformatf("%0d flits sent, %0d delivered, %0d dropped as expected, %0d lost in allowed windows",
                     sent_count, arrived_count, dropped_count, lost_allowed));
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic abort_on_errors();
    if (error_count > 200) begin
      note("too many errors, stopping");
      finish_run();
    end
  endtask

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  // APB master process, one access at a time
  int apb_requests = 0;
  int apb_completed = 0;
  bit apb_req_write;
  bit [15:0] apb_req_addr;
  bit [31:0] apb_req_wdata;
  bit apb_req_at_edge;
  bit [31:0] apb_rsp_rdata;
  bit apb_rsp_err;

  initial begin
    forever begin
      int waited;
      wait (apb_requests != apb_completed);
      // Drive and sample just after the edge, because Verilator runs these
      // assignments as blocking ones and the netlist's flops would race them.
      if (!apb_req_at_edge) begin
        @(posedge apb_clk);
        #0.1;
      end
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= apb_req_write;
      apb_paddr <= apb_req_addr;
      apb_pwdata <= apb_req_wdata;
      @(posedge apb_clk);
      #0.1;
      apb_penable <= 1;
      waited = 0;
      do begin
        @(posedge apb_clk);
        #0.1;
        waited++;
      end while (apb_pready !== 1'b1 && waited <= 300);
      if (waited > 300) begin
        error($sformatf("APB access to %h never completed", apb_req_addr));
        apb_rsp_rdata = 0;
        apb_rsp_err = 1;
      end else begin
        apb_rsp_rdata = apb_prdata;
        apb_rsp_err = apb_pslverr;
      end
      apb_psel <= 0;
      apb_penable <= 0;
      apb_completed++;
    end
  end

  task automatic apb_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, input bit at_edge = 0);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_at_edge = at_edge;
    apb_requests++;
    wait (apb_completed == apb_requests);
    rdata = apb_rsp_rdata;
    err = apb_rsp_err;
  endtask

  function automatic bit [31:0] coord_value();
    return {13'd0, my_z, 6'd0, my_y, 6'd0, my_x};
  endfunction

  function automatic bit [31:0] region_value();
    return {14'd0, wrap_y, wrap_x, 2'd0, y_hi, 2'd0, y_lo, 2'd0, x_hi, 2'd0, x_lo};
  endfunction

  // Mirror a completed register write
  function automatic void mirror_write(input bit [15:0] addr, input bit [31:0] data);
    if (addr == 16'h004) begin
      my_x = data[1:0];
      my_y = data[9:8];
      my_z = data[18:16];
    end else if (addr == 16'h008) begin
      x_lo = data[1:0];
      x_hi = data[5:4];
      y_lo = data[9:8];
      y_hi = data[13:12];
      wrap_x = data[16];
      wrap_y = data[17];
    end else if (addr == 16'h00C) begin
      link_down = data[6:0];
    end else if (addr >= 16'h100 && addr < 16'h100 + 16'(4 * table_entries) && addr[1:0] == 0) begin
      route_table[7'((addr - 16'h100) >> 2)] = data[4:0];
    end
  endfunction

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] rd;
    bit err;
    apb_access(1, addr, data, rd, err);
    if (err) error($sformatf("APB write %h to %h failed with pslverr", data, addr));
    else mirror_write(addr, data);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    bit err;
    apb_access(0, addr, 0, data, err);
    if (err) error($sformatf("APB read of %h failed with pslverr", addr));
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected) error($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic program_place(input bit [1:0] x, input bit [1:0] y, input bit [2:0] z, input bit [1:0] xl,
                               input bit [1:0] xh, input bit [1:0] yl, input bit [1:0] yh, input bit wx,
                               input bit wy);
    reg_write(16'h004, {13'd0, z, 6'd0, y, 6'd0, x});
    reg_write(16'h008, {14'd0, wy, wx, 2'd0, yh, 2'd0, yl, 2'd0, xh, 2'd0, xl});
    note($sformatf("die (%0d,%0d,%0d), region x %0d..%0d y %0d..%0d, wrap %0d%0d", x, y, z, xl, xh, yl, yh, wx, wy));
  endtask

  task automatic program_entry(input int i, input bit valid, input bit descend, input bit [2:0] port);
    reg_write(16'(16'h100 + 4 * i), {27'd0, valid, descend, port});
  endtask

  task automatic read_count(input int p, input int k, output int value);
    bit [31:0] data;
    reg_read(16'(32'h400 + 32 * p + 4 * k), data);
    value = int'(data);
  endtask

  // Compare the error counters of some ports with the expectations
  task automatic check_counts(input bit [6:0] ports, input bit with_discards);
    int value;
    for (int p = loop_start; p < 7; p++) begin
      if (!ports[p]) continue;
      read_count(p, 0, value);
      if (value != expect_crc[p]) error($sformatf("%s: CRC error count %0d, expected %0d", port_name(p), value,
                                                  expect_crc[p]));
      read_count(p, 1, value);
      if (value != expect_corrected[p]) error($sformatf("%s: corrected count %0d, expected %0d", port_name(p),
                                                        value, expect_corrected[p]));
      read_count(p, 2, value);
      if (value != expect_fatal[p]) error($sformatf("%s: fatal count %0d, expected %0d", port_name(p), value,
                                                    expect_fatal[p]));
      if (with_discards) begin
        read_count(p, 3, value);
        if (value != expect_discard[p]) error($sformatf("%s: discard count %0d, expected %0d", port_name(p),
                                                        value, expect_discard[p]));
      end
    end
    note($sformatf("counters read for ports %b", ports));
  endtask

  //--------------------------------------------------------------------------
  // Resets and links
  //--------------------------------------------------------------------------

  task automatic release_all();
    @(posedge apb_clk);
    apb_rst_n <= 1;
    #3.1;
    @(posedge z_tx_clk);
    z_tx_rst_n <= 1;
    #1.7;
    @(posedge zp_rx_clk);
    zp_rx_rst_n <= 1;
    #2.3;
    @(posedge zm_rx_clk);
    zm_rx_rst_n <= 1;
    #1.1;
    @(posedge core_clk);
    core_rst_n <= 1;
  endtask

  function automatic bit links_up(input bit [6:0] ports);
    for (int p = 0; p < 7; p++) begin
      if (ports[p] && !link_is_up(p)) return 0;
    end
    return 1;
  endfunction

  task automatic wait_links_up(input bit [6:0] ports, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (!links_up(ports)) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        string s;
        s = "";
        for (int p = 0; p < 7; p++) begin
          if (ports[p]) s = {s, $sformatf(" %s:open%0d,ready%0d,ack%0d,lock%0d", port_name(p), partner_open[p],
                                          router_ready[p], got_ack[p], locked[p])};
        end
        error($sformatf("%s: links not up after %0d cycles:%s", what, timeout_cycles, s));
        return;
      end
    end
    note($sformatf("%s: links %b up after %0d cycles", what, ports, waited));
  endtask

  task automatic bring_up(input int z_delay_rx, input int z_delay_tx);
    knobs_reset();
    status_reset();
    config_reset();
    clear_expected();
    for (int p = 5; p < 7; p++) begin
      delay_rx_words[p] = z_delay_rx;
      delay_tx_words[p] = z_delay_tx;
    end
    disturb_ok[P_ZP] = 1;
    disturb_ok[P_ZM] = 1;
    #15;
    watch_outputs = 1;
    #5;
    release_all();
    wait_links_up(7'h7F, 4000, "bring-up");
    disturb_ok[P_ZP] = 0;
    disturb_ok[P_ZM] = 0;
    if (error_count > 0) finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Traffic
  //--------------------------------------------------------------------------

  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_LEGAL = 3;

  int generator [7];
  int generator_depth = 10;
  int random_to_z = 30;

  // Header for one workload flit: each input feeds one output
  function automatic void workload_flit(input int src, output bit [2:0] vc, output bit [31:0] header);
    bit [2:0] dz;
    vc = {1'b0, 1'($urandom), 1'($urandom)};
    case (src)
      P_XP: header = make_header(my_x - 2'd1, my_y, 3'($urandom), 7'($urandom % 8), 0);
      P_XM: header = make_header(my_x + 2'd1, my_y, 3'($urandom), 7'($urandom % 8), 0);
      P_YP: header = make_header(my_x, my_y - 2'd1, 3'($urandom), 7'($urandom % 8), 0);
      P_YM: header = make_header(my_x, my_y + 2'd1, 3'($urandom), 7'($urandom % 8), 0);
      P_NET: header = make_header(my_x, my_y, my_z, 7'($urandom % 8), 0);
      P_ZP: begin
        vc = 3'd4;
        dz = my_z + 3'(5 + $urandom % 3);
        header = make_header(my_x, my_y, dz, 7'($urandom % 8), 0);
      end
      default: begin
        vc = 3'd4;
        dz = my_z + 3'(1 + $urandom % 4);
        header = make_header(my_x, my_y, dz, 7'($urandom % 8), 0);
      end
    endcase
  endfunction

  // Header for one random flit, with a share of illegal and Z-bound ones
  function automatic void random_flit(input int src, input bit legal, output bit [2:0] vc,
                                      output bit [31:0] header);
    int r;
    int region;
    bit [1:0] cls;
    bit [2:0] dz;
    r = int'($urandom % 100);
    region = ($urandom % 8 == 0) ? int'($urandom % 128) : int'($urandom % 16);
    // Z flits keep their direction of travel and stay on the die's column until
    // their board, as route software arranges; directed cases cover the rest
    if (src == P_ZP || src == P_ZM) begin
      vc = 3'(4 + $urandom % 2);
      dz = (src == P_ZM) ? my_z + 3'(1 + $urandom % 3) : my_z - 3'(1 + $urandom % 3);
      if (r < 60) header = make_header(my_x, my_y, dz, 7'(region), ($urandom % 8) == 0);
      else if (r < 80 || legal) header = make_header(my_x, my_y, my_z, 7'(region), 0);
      else header = make_header(2'($urandom), 2'($urandom), my_z, 7'(region), 0);
      return;
    end
    cls = ($urandom % 10 < 5) ? 2'd0 : (($urandom % 10 < 6) ? 2'd1 : 2'd3);
    if (!legal && $urandom % 40 == 0) cls = 2'd2;
    vc = {cls, 1'($urandom)};
    if (r < random_to_z) begin
      dz = my_z + 3'(1 + $urandom % 4);
      if ($urandom % 4 == 0) dz = my_z + 3'(5 + $urandom % 3);
      header = make_header(my_x, my_y, dz, 7'(region), 0);
    end else if (r < random_to_z + 10) begin
      header = make_header(my_x, my_y, my_z, 7'(region), 0);
    end else begin
      header = make_header(2'($urandom), 2'($urandom), 3'($urandom), 7'(region), ($urandom % 16) == 0);
    end
    if (legal) begin
      int reason;
      int port;
      bit [2:0] out_vc;
      route(src, vc, header, reason, port, out_vc);
      if (reason != R_OK || link_down[port]) begin
        vc = 3'd0;
        header = make_header(my_x, my_y, my_z, 7'(region), 0);
      end
    end
  endfunction

  // Keep partner queues topped up
  always @(posedge core_clk) begin
    for (int p = 0; p < 7; p++) begin
      if (generator[p] == GEN_OFF) continue;
      while (queued(p) < generator_depth) begin
        bit [2:0] vc;
        bit [31:0] header;
        if (generator[p] == GEN_WORKLOAD) workload_flit(p, vc, header);
        else random_flit(p, generator[p] == GEN_LEGAL, vc, header);
        push(p, vc, header, INJ_NONE, 0, 0);
      end
    end
  end

  function automatic void generators(input int mode, input bit [6:0] ports);
    for (int p = 0; p < 7; p++) if (ports[p]) generator[p] = mode;
  endfunction

  // Queue one flit for a given output, return its tag
  function automatic int push_to(input int src, input bit [2:0] vc, input int want_port);
    bit [31:0] header;
    if (!find_header(src, vc, want_port, R_OK, header)) begin
      error($sformatf("bench: no header routes from %s vc %0d to %s", port_name(src), vc, port_name(want_port)));
      return 0;
    end
    push(src, vc, header, INJ_NONE, 0, 0);
    return next_tag;
  endfunction

  // Stop traffic and wait for every expected flit
  task automatic drain(input int timeout_cycles, input string what);
    int waited;
    generators(GEN_OFF, 7'h7F);
    waited = 0;
    while (queued_all() > 0 || outstanding_count() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        string s;
        s = "";
        for (int p = 0; p < 7; p++) begin
          s = {s, $sformatf(" %s:q%0d", port_name(p), queued(p))};
        end
        error($sformatf("%s: drain timed out with %0d flits outstanding, queued%s", what, outstanding_count(), s));
        return;
      end
    end
    wait_core(200);
    note($sformatf("%s: drained after %0d cycles (%0d delivered so far)", what, waited, arrived_count));
  endtask

  // Every credit of the partners back home
  task automatic check_credits_home(input bit [6:0] ports, input string what);
    int waited;
    bit home;
    waited = 0;
    do begin
      home = 1;
      for (int p = 0; p < 7; p++) begin
        if (!ports[p]) continue;
        if (send_total[p] != 0) home = 0;
        for (int v = 0; v < 8; v++) if (send_occupancy[p][v] != 0) home = 0;
      end
      if (!home) begin
        @(posedge core_clk);
        waited++;
      end
    end while (!home && waited < 1000);
    if (!home) begin
      for (int p = 0; p < 7; p++) begin
        if (!ports[p]) continue;
        for (int v = 0; v < 8; v++) begin
          if (send_occupancy[p][v] != 0) error($sformatf("%s: %s vc %0d holds %0d credits that never came back",
                                                         what, port_name(p), v, send_occupancy[p][v]));
        end
        if (send_total[p] != 0) error($sformatf("%s: net ingress holds %0d credits that never came back", what,
                                                send_total[p]));
      end
    end else begin
      note($sformatf("%s: every partner credit back", what));
    end
  endtask

  // The router's credits toward one partner, counted by filling the partner
  task automatic check_router_credits(input int port, input int src, input int per_vc, input string what);
    check_router_credits_from(port, 7'(1 << src), per_vc, what);
  endtask

  // Queue flits for one output from some inputs and count them by output VC. Each input VC
  // keeps one output VC, so that no flit waits behind another VC's flit. Class 3 is skipped
  // where it cannot reach the output.
  function automatic void push_fill(input int port, input bit [6:0] sources, input int per_vc, output int counts [8]);
    bit [2:0] classes [4];
    int class_vc [7][4];
    bit class_ok [7][4];
    classes = '{3'd0, 3'd2, 3'd1, 3'd6};
    for (int v = 0; v < 8; v++) counts[v] = 0;
    for (int src = 0; src < 7; src++) begin
      for (int c = 0; c < 4; c++) begin
        class_vc[src][c] = -1;
        class_ok[src][c] = 1;
      end
    end
    for (int n = 0; n < per_vc; n++) begin
      for (int src = 0; src < 7; src++) begin
        if (!sources[src]) continue;
        for (int c = 0; c < 4; c++) begin
          bit [31:0] header;
          int reason;
          int out_port;
          bit [2:0] out_vc;
          for (int tries = 0; tries < 50 && class_ok[src][c]; tries++) begin
            if (!find_header(src, classes[c], port, R_OK, header)) begin
              class_ok[src][c] = 0;
              break;
            end
            route(src, classes[c], header, reason, out_port, out_vc);
            if (class_vc[src][c] < 0) class_vc[src][c] = int'(out_vc);
            if (int'(out_vc) == class_vc[src][c]) begin
              counts[out_vc]++;
              push(src, classes[c], header, INJ_NONE, 0, 0);
              break;
            end
          end
        end
      end
    end
  endfunction

  // The router's credits toward one partner, counted by filling the partner from some inputs
  task automatic check_router_credits_from(input int port, input bit [6:0] sources, input int per_vc,
                                           input string what);
    int counts [8];
    int expected;
    int pool;
    int first_count;
    int last;
    int still;
    int saved_pct;
    int waited;
    int held;

    // Load the partner on several VCs while it drains slowly, so that credits of one VC
    // return while the others are held
    saved_pct = drain_pct[port];
    drain_pct[port] = 25;
    push_fill(port, sources, per_vc, counts);
    drain(6000, $sformatf("%s, slow draining", what));
    drain_pct[port] = saved_pct;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      held = 0;
      for (int v = 0; v < 8; v++) held += receive_occupancy[port][v];
    end while (held > 0 && waited < 2000);

    // Stall the partner and count what the router sends
    wait_core(100);
    hold_drain[port] = 1;
    first_count = int'(data_received[port]);
    push_fill(port, sources, per_vc, counts);
    expected = 0;
    pool = 0;
    for (int v = 0; v < 8; v++) begin
      if (port == P_ZP || port == P_ZM) begin
        expected += (counts[v] < 64) ? counts[v] : 64;
      end else begin
        expected += (counts[v] < 4) ? counts[v] : 4;
        pool += (counts[v] > 4) ? counts[v] - 4 : 0;
      end
    end
    expected += (pool < 96) ? pool : 96;
    last = first_count;
    still = 0;
    while (still < 300) begin
      @(posedge core_clk);
      if (int'(data_received[port]) == last) still++;
      else still = 0;
      last = int'(data_received[port]);
    end
    if (last - first_count != expected) begin
      string s;
      s = "";
      for (int v = 0; v < 8; v++) s = {s, $sformatf(" %0d/%0d", receive_occupancy[port][v], counts[v])};
      error($sformatf("%s: router sent %0d flits into a stalled %s partner, its credits allow %0d (held/sent by vc:%s)",
                      what, last - first_count, port_name(port), expected, s));
    end else begin
      note($sformatf("%s: router filled the %s partner with exactly %0d flits", what, port_name(port), expected));
    end
    hold_drain[port] = 0;
  endtask

  //--------------------------------------------------------------------------
  // Test workload: sustained traffic and figures
  //--------------------------------------------------------------------------

  task automatic test_workload();
    int worst;
    int inner_before [4];
    int inner_after [4];
    real inner_rate;
    real z_rate;
    int z_start [7];
    int z_end [7];
    int z_edges;
    bring_up(28, 28);
    note($sformatf("Z round trip outside the block %0.1f ns", (28 + 28) * Z_TX_PERIOD));
    program_place(1, 2, 3, 0, 3, 0, 3, 1, 1);

    // Measure single flits in a quiet router
    worst = 0;
    for (int i = loop_start; i < 4; i++) begin
      for (int o = loop_start; o < 4; o++) begin
        int tag;
        int waited;
        int latency;
        tag = push_to(i, 3'd0, o);
        waited = 0;
        while (tag != 0 && entries.exists(tag) == 0) @(posedge core_clk);
        while (tag != 0 && entries[tag].state != S_ARRIVED && waited < 300) begin
          @(posedge core_clk);
          waited++;
        end
        if (tag == 0 || entries[tag].state != S_ARRIVED) begin
          error($sformatf("latency flit %s to %s never arrived", port_name(i), port_name(o)));
        end else begin
          latency = int'(entries[tag].arrive_cycle - entries[tag].sent_cycle) - 1;
          note($sformatf("latency %s to %s: %0d cycles", port_name(i), port_name(o), latency));
          if (latency > worst) worst = latency;
        end
        wait_core(4);
      end
    end

    // Load every input, each with its own output
    generator_depth = 16;
    generators(GEN_WORKLOAD, 7'h7F);
    wait_core(1500);

    // Sample the counts between clock edges, where no partner updates them
    fork
      begin
        @(negedge core_clk);
        for (int p = 0; p < 4; p++) inner_before[p] = int'(data_received[p]);
        repeat (1600) @(negedge core_clk);
        for (int p = 0; p < 4; p++) inner_after[p] = int'(data_received[p]);
      end
      begin
        @(negedge z_tx_clk);
        z_edges = 0;
        for (int p = 5; p < 7; p++) z_start[p] = int'(data_received[p]);
        repeat (1400) begin
          @(negedge z_tx_clk);
          z_edges++;
        end
        for (int p = 5; p < 7; p++) z_end[p] = int'(data_received[p]);
      end
    join
    inner_rate = 2.0;
    for (int p = 0; p < 4; p++) begin
      real r;
      r = real'(inner_after[p] - inner_before[p]) / 1600.0;
      note($sformatf("%s output: %0d flits in 1600 cycles", port_name(p), inner_after[p] - inner_before[p]));
      if (r < inner_rate) inner_rate = r;
    end
    z_rate = 2.0;
    for (int p = 5; p < 7; p++) begin
      real r;
      r = real'(z_end[p] - z_start[p]) / real'(z_edges);
      note($sformatf("%s output: %0d flits in %0d transmit cycles", port_name(p), z_end[p] - z_start[p], z_edges));
      if (r < z_rate) z_rate = r;
    end
    // An inner port moves one flit per cycle and a Z link one flit per two PHY cycles
    for (int p = 0; p < 4; p++) begin
      if (inner_after[p] - inner_before[p] < 1600 - 2) begin
        error($sformatf("%s output moved %0d flits in 1600 cycles, below one per cycle", port_name(p),
                        inner_after[p] - inner_before[p]));
      end
    end
    for (int p = 5; p < 7; p++) begin
      if (z_end[p] - z_start[p] < z_edges / 2 - 2) begin
        error($sformatf("%s output moved %0d flits in %0d transmit cycles, below one per two cycles", port_name(p),
                        z_end[p] - z_start[p], z_edges));
      end
    end
    $display("FIGURE inner_flits_per_cycle %0.4f", inner_rate);
    $display("FIGURE z_flits_per_cycle %0.4f", z_rate);
    $display("FIGURE inner_latency_cycles %0d", worst);
    drain(6000, "workload");
    final_check();
    check_credits_home(7'h7F, "workload");
    net_credit_case();
  endtask

  //--------------------------------------------------------------------------
  // Test random: contended traffic
  //--------------------------------------------------------------------------

  task automatic random_place();
    bit [1:0] x;
    bit [1:0] y;
    bit [2:0] z;
    x = 2'($urandom);
    y = 2'($urandom);
    z = ($urandom % 3 == 0) ? 3'd7 : 3'($urandom);
    if ($urandom % 2 == 0) begin
      program_place(x, y, z, 0, 3, 0, 3, 1'($urandom), 1'($urandom));
    end else begin
      program_place(x, y, z, 2'($urandom), 2'($urandom), 2'($urandom), 2'($urandom), 1'($urandom), 1'($urandom));
    end
    for (int i = loop_start; i < 16; i++) begin
      bit [2:0] port;
      port = 3'($urandom % 7);
      if ($urandom % 20 == 0) port = 3'd7;
      program_entry(i, ($urandom % 8) != 0, 1'($urandom), port);
    end
  endtask

  task automatic test_random();
    bring_up(12, 12);
    random_place();
    for (int p = 0; p < 7; p++) begin
      drain_pct[p] = 40 + int'($urandom % 61);
      send_pct[p] = 50 + int'($urandom % 51);
      null_pct[p] = 20;
    end
    garbage_credit[P_NET] = 1;
    random_to_z = 35;
    generators(GEN_RANDOM, 7'h7F);
    for (int phase = loop_start; phase < 4; phase++) begin
      wait_core(900);
      note($sformatf("phase %0d: %0d sent, %0d delivered, %0d dropped", phase, sent_count, arrived_count,
                     dropped_count));
      abort_on_errors();
      for (int p = 0; p < 7; p++) drain_pct[p] = (phase == 1) ? 100 : 30 + int'($urandom % 71);
    end
    drain(8000, "random");
    final_check();
    check_credits_home(7'h7F, "random");
    check_counts(7'h7F, 1);
  endtask

  //--------------------------------------------------------------------------
  // Test errors: link errors
  //--------------------------------------------------------------------------

  // One fatal control error, then software re-initialisation
  task automatic fatal_case(input int p, input int kind, input int bit_a, input int bit_b);
    int waited;
    bit [31:0] status;
    bit [31:0] header;
    if (kind == INJ_CTRL2 && bit_a < 0) begin
      null_inject[p].push_back(16'(1 << bit_b) | 16'(1 << (-bit_a)));
    end else begin
      bit [2:0] vc;
      vc = (p >= 5) ? 3'd4 : 3'd0;
      void'(find_header(p, vc, -1, R_OK, header));
      push(p, vc, header, kind, bit_a, bit_b);
    end
    waited = 0;
    while (router_ready[p] && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (router_ready[p]) begin
      error($sformatf("%s: fatal control error did not close the link", port_name(p)));
      return;
    end
    void'(mark_may_lose(7'(1 << p), 7'(1 << p), 0));
    wait_core(400);
    if (router_ready[p]) error($sformatf("%s: link reopened before LINK_INIT", port_name(p)));
    reg_read(16'h014, status);
    if (status[p] || !status[8 + p]) begin
      error($sformatf("%s: LINK_STATUS %h after a fatal error", port_name(p), status));
    end
    reg_read(16'h018, status);
    if (!status[p]) error($sformatf("%s: IRQ_STATUS %h after a fatal error", port_name(p), status));
    if (apb_irq !== 1'b1) error($sformatf("%s: apb_irq low with the fatal interrupt enabled", port_name(p)));
    reg_write(16'h018, 32'(1 << p));
    reg_read(16'h018, status);
    if (status[p]) error($sformatf("%s: IRQ_STATUS bit not cleared by writing 1", port_name(p)));
    @(posedge apb_clk);
    @(posedge apb_clk);
    if (apb_irq !== 1'b0) error($sformatf("%s: apb_irq still high after clearing", port_name(p)));
    reg_write(16'h010, 32'(1 << p));
    wait_links_up(7'(1 << p), 4000, $sformatf("%s after LINK_INIT", port_name(p)));
    reg_read(16'h014, status);
    if (!status[p] || status[8 + p]) begin
      error($sformatf("%s: LINK_STATUS %h after LINK_INIT", port_name(p), status));
    end
  endtask

  // Read the counters again: reads must leave them as they were
  task automatic check_reads_keep_counts();
    int first;
    int value;
    check_counts(7'h7F, 1);
    for (int p = loop_start; p < 7; p++) begin
      read_count(p, 4, first);
      read_count(p, 4, value);
      if (value != first) error($sformatf("%s: flushed count read %0d, then %0d", port_name(p), first, value));
    end
  endtask

  task automatic test_errors();
    bring_up(10, 10);
    program_place(2, 1, 5, 0, 3, 0, 3, 1, 1);
    program_entry(0, 1, 0, 3'd0);
    program_entry(1, 1, 1, 3'd3);
    reg_write(16'h01C, 32'h7F);
    for (int p = 0; p < 7; p++) send_pct[p] = 40;
    generator_depth = 4;
    generators(GEN_LEGAL, 7'h7F);

    // Correctable control errors, payload and CRC errors
    for (int p = 0; p < 7; p++) begin
      for (int b = 0; b < 16; b++) begin
        bit [2:0] vc;
        bit [31:0] header;
        vc = (p >= 5) ? 3'd4 : 3'(2 * (b % 2));
        void'(find_header(p, vc, -1, R_OK, header));
        push(p, vc, header, INJ_CTRL1, b, 0);
        if (b % 3 == 0) null_inject[p].push_back(16'(1 << b));
      end
      for (int k = 0; k < 4; k++) begin
        bit [2:0] vc;
        bit [31:0] header;
        vc = (p >= 5) ? 3'd5 : 3'd2;
        void'(find_header(p, vc, -1, R_OK, header));
        case (k)
          0: push(p, vc, header, INJ_PAYLOAD, 0, 0);
          1: push(p, vc, header, INJ_PAYLOAD, 4, 0);
          2: push(p, vc, header, INJ_PAYLOAD, 150, 0);
          default: push(p, vc, header, INJ_CRC, 31, 0);
        endcase
      end
    end
    wait_core(1500);
    drain(6000, "correctable errors");
    check_counts(7'h7F, 1);
    check_credits_home(7'h7F, "correctable errors");

    // Uncorrectable control errors on every kind of link
    generators(GEN_LEGAL, 7'h7F);
    fatal_case(P_XM, INJ_CTRL2, 2, 9);
    fatal_case(P_YP, INJ_TYPE3, 0, 0);
    fatal_case(P_NET, INJ_CTRL2, 4, 15);
    fatal_case(P_ZP, INJ_CTRL2, 0, 12);
    fatal_case(P_ZM, INJ_CTRL2, -3, 10);
    fatal_case(P_XP, INJ_CTRL2, -11, 6);
    wait_core(500);
    drain(6000, "fatal errors");
    final_check();
    check_counts(7'h7F, 1);
    check_reads_keep_counts();
    check_credits_home(7'h7F, "fatal errors");
    check_router_credits(P_XP, P_XM, 40, "X+ credits");
    check_router_credits(P_NET, P_YP, 40, "net credits");
    check_router_credits(P_ZP, P_XM, 30, "Z+ credits");
    drain(6000, "credit fill");

    // LINK_INIT meeting a fatal error, and Z flits on VCs without a queue
    init_fatal_sweep();
    for (int v = loop_start; v < 8; v++) begin
      if (v != 4 && v != 5) z_vc_case(P_ZP, 3'(v));
    end
    z_vc_case(P_ZM, 3'd1);
    drain(6000, "fatal latch cases");
    final_check();
  endtask

  //--------------------------------------------------------------------------
  // Test resets: each reset alone in mid-traffic
  //--------------------------------------------------------------------------

  bit [1:0] saved_x;
  bit [1:0] saved_y;
  bit [2:0] saved_z;

  task automatic restore_place();
    program_place(saved_x, saved_y, saved_z, 0, 3, 0, 3, 1, 1);
    program_entry(0, 1, 0, 3'd1);
    program_entry(1, 1, 1, 3'd2);
    program_entry(2, 1, 0, 3'd5);
    program_entry(3, 1, 1, 3'd4);
  endtask

  function automatic void traffic_enable(input bit on);
    for (int p = 0; p < 7; p++) enable_tx[p] = on;
  endfunction

  // Check the link ports while the core is in reset
  task automatic watch_core_reset(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge core_clk);
      if (n < 4) continue;
      if (xp_ready || xm_ready || yp_ready || ym_ready || net_ready) begin
        error($sformatf("ready high during core reset (%b%b%b%b%b)", xp_ready, xm_ready, yp_ready, ym_ready,
                        net_ready));
      end
      if (net_credit_out_valid) error("network credit returned during core reset");
    end
  endtask

  task automatic core_reset_case();
    bit [31:0] data;
    bit err;
    bit [31:0] header;
    int closes_core [7];
    note("core reset in mid-traffic");
    for (int p = 0; p < 7; p++) closes_core[p] = closes[p];
    traffic_enable(0);

    // Assert the reset while an APB write waits for the core, which must end it in the next cycle
    // The write repeats the present coordinates, because the core may apply it before the reset.
    fork
      begin
        real fell;
        wait (apb_penable === 1'b1);
        #3.0;
        core_rst_n = 0;
        fell = $realtime;
        wait (apb_pready === 1'b1);
        if (apb_pslverr !== 1'b1) error("APB write waiting for the core when its reset fell ended without pslverr");
        if ($realtime - fell > APB_PERIOD) error("APB write waiting for the core did not end in the cycle after its reset");
      end
      apb_access(1, 16'h004, coord_value(), data, err);
    join
    void'(mark_may_lose(7'h7F, 7'h7F, 0));
    wait_core(8);
    void'(find_header(P_XP, 3'd0, -1, R_OK, header));
    push_rogue(P_XP, 3'd0, header);
    push_rogue(P_NET, 3'd0, header);
    rogue[P_XP] = 1;
    rogue[P_NET] = 1;
    fork
      watch_core_reset(120);
      begin
        repeat (2) @(posedge apb_clk);
        apb_access(0, 16'h004, 0, data, err);
        if (!err) error("APB read during core reset ended without pslverr");
        apb_access(1, 16'h004, 32'h0003_0101, data, err);
        if (!err) error("APB write during core reset ended without pslverr");
      end
    join
    rogue[P_XP] = 0;
    rogue[P_NET] = 0;
    for (int p = 5; p < 7; p++) begin
      if (closes[p] == closes_core[p]) error($sformatf("%s link not closed by the core reset", port_name(p)));
    end

    // Release with a flit and an APB access in the first cycle after
    void'(find_header(P_XM, 3'd0, -1, R_OK, header));
    push_rogue(P_XM, 3'd0, header);
    @(posedge core_clk);
    #0.1;
    rogue[P_XM] = 1;
    repeat (wire_delay[P_XM]) @(posedge core_clk);
    @(posedge core_clk);
    core_rst_n <= 1;
    config_reset();
    clear_expected();
    @(posedge core_clk);
    rogue[P_XM] = 0;
    @(posedge apb_clk);
    apb_access(1, 16'h004, 32'h0002_0302, data, err, 1);
    if (!err) mirror_write(16'h004, 32'h0002_0302);
    note($sformatf("first APB write after core reset: pslverr %0d", err));
    reg_expect(16'h004, coord_value(), "COORD after the core reset");
    reg_expect(16'h008, region_value(), "REGION after the core reset");
    reg_expect(16'h100, 32'd0, "ROUTE[0] after the core reset");
    restore_place();
    wait_links_up(7'h7F, 4000, "after core reset");
    traffic_enable(1);
  endtask

  // Z receive reset, released at a chosen receive clock parity
  longint zp_edges = 0;
  longint zm_edges = 0;
  always @(posedge zp_rx_clk) zp_edges++;
  always @(posedge zm_rx_clk) zm_edges++;

  task automatic z_rx_reset_case(input int p, input int parity, input int hold, input bit with_rogue);
    bit [31:0] header;
    int closes_before;
    closes_before = closes[p];
    note($sformatf("%s receive reset, release parity %0d", port_name(p), parity));
    if (p == P_ZP) begin
      @(posedge zp_rx_clk);
      #0.3;
      zp_rx_rst_n = 0;
    end else begin
      @(posedge zm_rx_clk);
      #0.3;
      zm_rx_rst_n = 0;
    end
    void'(mark_may_lose(7'(1 << p), 7'(1 << p), 0));
    if (with_rogue) begin
      void'(find_header(p, 3'd4, -1, R_OK, header));
      push_rogue(p, 3'd4, header);
      push_rogue(p, 3'd4, header);
      rogue[p] = 1;
    end
    repeat (hold) @(posedge z_tx_clk);
    rogue[p] = 0;
    if (p == P_ZP) begin
      do @(posedge zp_rx_clk); while (zp_edges % 2 != longint'(parity));
      zp_rx_rst_n <= 1;
    end else begin
      do @(posedge zm_rx_clk); while (zm_edges % 2 != longint'(parity));
      zm_rx_rst_n <= 1;
    end
    wait_links_up(7'(1 << p), 6000, $sformatf("%s after its receive reset", port_name(p)));
    if (closes[p] == closes_before) error($sformatf("%s: receive reset did not close the link", port_name(p)));
  endtask

  task automatic z_tx_reset_case(input int hold);
    int closes_zp;
    int closes_zm;
    closes_zp = closes[P_ZP];
    closes_zm = closes[P_ZM];
    note("Z transmit reset");
    disturb_ok[P_ZP] = 1;
    disturb_ok[P_ZM] = 1;
    @(posedge z_tx_clk);
    #0.4;
    z_tx_rst_n = 0;
    void'(mark_may_lose(7'h60, 7'h60, 0));
    repeat (hold) @(posedge z_tx_clk);
    @(posedge z_tx_clk);
    z_tx_rst_n <= 1;
    wait_links_up(7'h60, 6000, "Z links after the transmit reset");
    if (closes[P_ZP] == closes_zp || closes[P_ZM] == closes_zm) error("transmit reset did not close both Z links");
    disturb_ok[P_ZP] = 0;
    disturb_ok[P_ZM] = 0;
  endtask

  task automatic apb_reset_case();
    bit [31:0] data;
    bit err;
    bit [31:0] old_coord;
    note("APB reset in mid-traffic");
    old_coord = coord_value();
    @(posedge apb_clk);
    #1.3;
    apb_rst_n = 0;
    repeat (2) @(posedge apb_clk);
    apb_psel <= 1;
    apb_pwrite <= 1;
    apb_paddr <= 16'h004;
    apb_pwdata <= 32'h0001_0000;
    apb_penable <= 0;
    @(posedge apb_clk);
    apb_penable <= 1;
    repeat (6) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) error("APB completed a transfer while in reset");
    end
    apb_psel <= 0;
    apb_penable <= 0;
    repeat (3) @(posedge apb_clk);
    apb_rst_n <= 1;
    apb_access(0, 16'h000, 0, data, err, 1);
    if (err || data != 32'h5254_0100) error($sformatf("first APB read after the APB reset: %h pslverr %0d", data, err));
    reg_expect(16'h004, old_coord, "COORD after the APB reset");
  endtask

  //--------------------------------------------------------------------------
  // Fatal latch, core reset and ack rules
  //--------------------------------------------------------------------------

  // Watch for acks that no low peer ready has earned since the last core reset
  logic [4:0] peer_low_seen = '0;
  bit [4:0] early_ack_reported = '0;

  always @(negedge core_rst_n) begin
    peer_low_seen = '0;
    early_ack_reported = '0;
  end

  // Judge each flit against the peer ready sampled before it was launched
  always @(posedge core_clk) begin
    logic [4:0] valid;
    logic [4:0] peer;
    logic [15:0] control [5];
    valid = {net_out_valid, ym_out_valid, yp_out_valid, xm_out_valid, xp_out_valid};
    peer = {net_peer_ready, ym_peer_ready, yp_peer_ready, xm_peer_ready, xp_peer_ready};
    control = '{xp_out_flit[15:0], xm_out_flit[15:0], yp_out_flit[15:0], ym_out_flit[15:0], net_out_flit[15:0]};
    for (int p = 0; p < 5; p++) begin
      decoded_t d;
      d = secded_decode(control[p]);
      if (watch_outputs && valid[p] === 1'b1 && !d.uncorrectable && d.data[10] && !peer_low_seen[p] &&
          !early_ack_reported[p]) begin
        error($sformatf("%s: ack sent %0d cycles after core_rst_n fell, %s %s", port_name(p),
                        cycle - core_reset_cycle, "its peer_ready input not seen low since the reset",
                        "(specification, flit layout: ack means the sender has seen our ready low)"));
        early_ack_reported[p] = 1;
      end
      if (peer[p] === 1'b0) peer_low_seen[p] = 1;
    end
  end

  // Reset the core domain alone for a given time and restore the configuration
  task automatic pulse_core_reset(input real hold_ns);
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 0;
    #(hold_ns);
    core_rst_n = 1;
    void'(mark_may_lose(7'h7F, 7'h7F, 0));
    config_reset();
    clear_expected();
    repeat (4) @(posedge apb_clk);
    restore_place();
  endtask

  // A short core reset with the inner links and the network port up
  task automatic short_core_reset_case(input real hold_ns);
    int closes_before [5];
    note($sformatf("core reset for %0.1f ns, %0d cycles of wire each way", hold_ns, wire_delay[P_XP]));
    wait_links_up(7'h7F, 4000, "before the short core reset");
    for (int p = 0; p < 5; p++) closes_before[p] = closes[p];
    pulse_core_reset(hold_ns);
    wait_links_up(7'h7F, 6000, $sformatf("after a %0.1f ns core reset", hold_ns));
    for (int p = 0; p < 5; p++) begin
      if (closes[p] == closes_before[p]) error($sformatf("bench: %s partner did not see the short core reset",
                                                         port_name(p)));
    end
  endtask

  // A fatal error latched on Z-, then the core domain alone in reset
  task automatic z_fatal_core_reset_case(input real hold_ns);
    bit [31:0] status;
    int waited;
    note($sformatf("Z- fatal error latched, then a %0.1f ns core reset", hold_ns));
    null_inject[P_ZM].push_back(16'h0208);
    waited = 0;
    while (router_ready[P_ZM] && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    void'(mark_may_lose(7'h40, 7'h40, 0));
    wait_core(200);
    reg_read(16'h014, status);
    if (status[P_ZM] || !status[8 + P_ZM]) begin
      error($sformatf("bench: LINK_STATUS %h, Z- not latched fatal before the core reset", status));
    end

    // Expect Z- up through the handshake, as after any reset
    pulse_core_reset(hold_ns);
    wait_links_up(7'h3F, 6000, "other links after the core reset");
    waited = 0;
    while (!link_is_up(P_ZM) && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!link_is_up(P_ZM)) begin
      error($sformatf("Z-: still down %0d cycles after a %0.1f ns core reset that followed its fatal error %s",
                      waited, hold_ns,
                      "(specification, A reset of one domain alone: links come up through the handshake)"));
    end
    reg_read(16'h014, status);
    if (status != 32'h7F) error($sformatf("LINK_STATUS %h after the core reset, expected 0000007f", status));

    // Restart Z- by software if it stayed down
    if (!link_is_up(P_ZM)) begin
      reg_write(16'h010, 32'(1 << P_ZM));
      wait_links_up(7'(1 << P_ZM), 6000, "Z- after LINK_INIT");
    end
  endtask

  // LINK_INIT on Y+ with an uncorrectable NULL flit that the Y+ partner drives
  // a given number of core edges after the write's setup edge
  task automatic init_fatal_case(input int offset, inout int early, inout int late);
    bit [31:0] status;
    bit [31:0] data;
    bit err;
    wait_links_up(7'(1 << P_YP), 4000, "Y+ before LINK_INIT");
    void'(mark_may_lose(7'(1 << P_YP), 7'(1 << P_YP), 0));
    @(posedge apb_clk);
    fork
      begin
        apb_access(1, 16'h010, 32'(1 << P_YP), data, err, 1);
        if (err) error("Y+: LINK_INIT write failed with pslverr");
      end
      begin
        // Push at a falling edge, so that the partner drives the flit at the next rising edge
        repeat (offset - 1) @(posedge core_clk);
        @(negedge core_clk);
        null_inject[P_YP].push_back(16'h0208);
      end
    join
    wait_core(100);
    reg_read(16'h014, status);
    if (status[P_YP] && status[8 + P_YP]) begin
      error($sformatf("Y+: LINK_STATUS %h, link up with its fatal bit set, after LINK_INIT with a fatal flit %0d %s",
                      status, offset,
                      "core edges after the setup edge (interface, LINK_STATUS and Where requests meet)"));
    end else if (!status[P_YP] && !status[8 + P_YP]) begin
      error($sformatf("Y+: LINK_STATUS %h, link closed with no fatal error latched, fatal flit %0d core edges %s",
                      status, offset, "after the setup edge"));
    end else if (status[P_YP]) begin
      early++;
    end else begin
      late++;
    end

    // Clear the interrupt and restart the link
    reg_write(16'h018, 32'(1 << P_YP));
    if (!status[P_YP] || status[8 + P_YP]) begin
      reg_write(16'h010, 32'(1 << P_YP));
      wait_links_up(7'(1 << P_YP), 4000, "Y+ after the second LINK_INIT");
    end
  endtask

  // Count the core edges from a LINK_INIT write's setup edge to the Y+ ready port falling
  task automatic time_link_init(output int edges);
    bit [31:0] data;
    bit err;
    wait_links_up(7'(1 << P_YP), 4000, "Y+ before the timed LINK_INIT");
    void'(mark_may_lose(7'(1 << P_YP), 7'(1 << P_YP), 0));
    edges = 0;
    @(posedge apb_clk);
    fork
      apb_access(1, 16'h010, 32'(1 << P_YP), data, err, 1);
      begin
        do begin
          @(posedge core_clk);
          edges++;
        end while (yp_ready !== 1'b0 && edges < 200);
      end
    join
    wait_links_up(7'(1 << P_YP), 4000, "Y+ after the timed LINK_INIT");
  endtask

  task automatic init_fatal_sweep();
    int early;
    int late;
    int edges;
    early = 0;
    late = 0;
    time_link_init(edges);
    note($sformatf("LINK_INIT on Y+ lowers its ready %0d core edges after the setup edge", edges));
    note("LINK_INIT on Y+ with an uncorrectable NULL flit around the pulse");
    for (int offset = loop_start + edges - 1; offset <= edges + 10; offset++) init_fatal_case(offset, early, late);
    note($sformatf("Y+: %0d fatal flits before LINK_INIT took effect, %0d after", early, late));
    if (early == 0 || late == 0) error("bench: the fatal flits did not straddle the LINK_INIT pulse");
  endtask

  // A clean Z DATA flit on a VC that has no queue must count as fatal and close the link
  task automatic z_vc_case(input int p, input bit [2:0] vc);
    bit [31:0] header;
    bit [31:0] status;
    int fatal_before;
    int discard_before;
    int fatal_after;
    int discard_after;
    int waited;
    bit closed;
    string rule;
    rule = {"(specification, Receive and transmit: a Z DATA flit with a VC other than 4 or 5 ",
            "is treated like an uncorrectable control field)"};
    note($sformatf("%s: clean DATA flit on vc %0d", port_name(p), vc));
    wait_links_up(7'(1 << p), 6000, $sformatf("%s before the vc %0d flit", port_name(p), vc));
    read_count(p, 2, fatal_before);
    read_count(p, 3, discard_before);
    void'(find_header(p, 3'd4, -1, R_OK, header));
    push_rogue(p, vc, header);
    rogue_reason[p] = R_FATAL;
    rogue[p] = 1;
    waited = 0;
    while ((rogue_queue[p].size() > 0 || router_ready[p]) && waited < 250) begin
      @(posedge core_clk);
      waited++;
    end
    rogue[p] = 0;
    rogue_reason[p] = R_CLOSED;
    closed = !router_ready[p];
    if (!closed) error($sformatf("%s: vc %0d DATA flit did not close the link %s", port_name(p), vc, rule));
    void'(mark_may_lose(7'(1 << p), 7'(1 << p), 0));
    wait_core(200);
    if (closed && router_ready[p]) error($sformatf("%s: link reopened before LINK_INIT", port_name(p)));

    // Expect one fatal count, no discard, the latch and the interrupt
    read_count(p, 2, fatal_after);
    read_count(p, 3, discard_after);
    if (fatal_after - fatal_before != 1 || discard_after != discard_before) begin
      error($sformatf("%s: vc %0d DATA flit moved the fatal count by %0d and the discard count by %0d, %s %s",
                      port_name(p), vc, fatal_after - fatal_before, discard_after - discard_before,
                      "expected 1 and 0", rule));
    end
    reg_read(16'h014, status);
    if (status[p] || !status[8 + p]) begin
      error($sformatf("%s: LINK_STATUS %h after a vc %0d DATA flit, expected the link down and its fatal bit set",
                      port_name(p), status, vc));
    end
    reg_read(16'h018, status);
    if (!status[p]) error($sformatf("%s: IRQ_STATUS %h after a vc %0d DATA flit, expected bit %0d set", port_name(p),
                                    status, vc, p));

    // Clear the interrupt and restart the link
    reg_write(16'h018, 32'(1 << p));
    reg_write(16'h010, 32'(1 << p));
    wait_links_up(7'(1 << p), 6000, $sformatf("%s after LINK_INIT", port_name(p)));
  endtask

  task automatic test_resets();
    for (int p = 0; p < 5; p++) wire_delay[p] = 12;
    bring_up(10, 10);
    saved_x = 3;
    saved_y = 0;
    saved_z = 6;
    restore_place();
    for (int p = 0; p < 7; p++) begin
      send_pct[p] = 70;
      drain_pct[p] = 80;
    end
    generator_depth = 8;
    generators(GEN_LEGAL, 7'h7F);
    wait_core(400);
    core_reset_case();
    wait_core(300);
    z_rx_reset_case(P_ZP, 0, 40, 1);
    wait_core(300);
    z_rx_reset_case(P_ZM, 1, 40, 1);
    wait_core(300);
    z_tx_reset_case(40);
    wait_core(300);
    apb_reset_case();
    wait_core(300);
    drain(8000, "resets");
    final_check();
    check_credits_home(7'h7F, "resets");
    check_counts(7'h7F, 1);

    // Short core resets with the links up
    short_core_reset_case(0.1);
    short_core_reset_case(1.3);
    short_core_reset_case(3.0);
    final_check();
  endtask

  //--------------------------------------------------------------------------
  // Test ready: partner ready dropped and restored
  //--------------------------------------------------------------------------

  task automatic ready_drop(input int p, input int hold_cycles, input bit unlock);
    string extra;
    extra = unlock ? ", partner receiver restarted" : "";
    note($sformatf("%s partner ready low for %0d cycles%s", port_name(p), hold_cycles, extra));
    hold_closed[p] = 1;
    request_close[p] = 1;
    if (unlock) request_unlock[p] = 1;
    wait_core(hold_cycles);
    hold_closed[p] = 0;
    wait_links_up(7'(1 << p), 8000, $sformatf("%s after ready restored", port_name(p)));
  endtask

  // Flits held in an input buffer when the partner closes must be flushed and counted
  task automatic flush_case(input int src, input int out, input int count);
    int flushed_before;
    int flushed_after;
    int discards_before;
    int discards_after;
    int held;
    note($sformatf("%s input buffer holding flits when its partner closes", port_name(src)));

    // Forget flits lost in earlier link events, which the held count must not include
    final_check();
    read_count(src, 4, flushed_before);
    read_count(src, 3, discards_before);
    hold_drain[out] = 1;
    for (int n = 0; n < count; n++) void'(push_to(src, 3'(2 * (n % 2)), out));
    wait_core(600);
    read_count(src, 3, discards_after);
    if (discards_after != discards_before) begin
      error($sformatf("%s: %0d flits discarded while the partner kept to its credits", port_name(src),
                      discards_after - discards_before));
    end
    held = expect_flushed(src, 0);
    note($sformatf("%0d flits held in the %s input", held, port_name(src)));
    if (held == 0) error($sformatf("bench: nothing held in the %s input", port_name(src)));
    ready_drop(src, 30, 0);
    hold_drain[out] = 0;
    wait_core(400);
    read_count(src, 4, flushed_after);
    if (flushed_after - flushed_before != held) begin
      error($sformatf("%s: flushed count rose by %0d, %0d flits were held", port_name(src),
                      flushed_after - flushed_before, held));
    end
  endtask

  task automatic link_init(input int p);
    int waited;
    int closes_before;
    note($sformatf("%s re-initialised by software", port_name(p)));
    closes_before = closes[p];
    reg_write(16'h010, 32'(1 << p));
    waited = 0;
    while (closes[p] == closes_before && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (closes[p] == closes_before) error($sformatf("%s: LINK_INIT did not close the link", port_name(p)));
    wait_links_up(7'(1 << p), 8000, $sformatf("%s after LINK_INIT", port_name(p)));
  endtask

  //--------------------------------------------------------------------------
  // Stale ack after a quick second close, from the link message model
  //--------------------------------------------------------------------------

  // Close the link from the partner, which then opens and holds back its ack
  task automatic close_holding_ack(input int p, input int settle_cycles);
    int waited;
    hold_ack[p] = 1;
    hold_closed[p] = 1;
    request_close[p] = 1;
    waited = 0;
    while (router_ready[p] && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(settle_cycles);
    hold_closed[p] = 0;
    waited = 0;
    while (!partner_open[p] && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (router_ready[p] || !partner_open[p]) error($sformatf("%s: link not held closed for the stale ack case",
                                                             port_name(p)));
    wait_core(40);
  endtask

  // Write LINK_INIT from an APB clock edge and time the ready fall that the partner sees
  task automatic timed_link_init(input int p, output real latency);
    real start;
    bit [31:0] data;
    bit err;
    @(posedge apb_clk);
    start = $realtime;
    fork
      begin
        apb_access(1, 16'h010, 32'(1 << p), data, err, 1);
        if (err) error($sformatf("%s: LINK_INIT write failed with pslverr", port_name(p)));
      end
      begin
        int waited;
        waited = 0;
        while (ready_fall_ns[p] < start && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
      end
    join
    latency = ready_fall_ns[p] - start;
    if (latency < 0.0) error($sformatf("%s: LINK_INIT did not close the link", port_name(p)));
  endtask

  // The link opens on the partner's ack, and LINK_INIT closes it again while the acks that the
  // partner sent before it saw the ready rise are still on the wire. The partner also returns
  // the credit of a data flit that the router sent in that short opening. The router must stay
  // closed until an ack that answers the second close arrives, so the partner sees its ready
  // low and closes as well, and the late credit finds the link down.
  task automatic stale_ack_case(input int p, input int src, input bit [2:0] vc, input int settle_cycles,
                                input real gap_ns);
    real init_latency;
    real open_latency;
    real released;
    real edge_ns;
    real start_ns;
    real release_ns;
    int stale_before;
    int edges;
    int tag;
    bit late_credit;
    note($sformatf("%s: stale ack after a quick second close", port_name(p)));

    // Time LINK_INIT and an opening on the partner's ack
    timed_link_init(p, init_latency);
    wait_links_up(7'(1 << p), 8000, $sformatf("%s after LINK_INIT", port_name(p)));
    close_holding_ack(p, settle_cycles);
    released = $realtime;
    hold_ack[p] = 0;
    wait_links_up(7'(1 << p), 8000, $sformatf("%s after the held ack", port_name(p)));
    open_latency = ready_rise_ns[p] - released;
    note($sformatf("%s: the partner sees the ready fall %0.1f ns after a LINK_INIT write and rise %0.1f ns after an ack",
                   port_name(p), init_latency, open_latency));

    // Open on the ack, send one flit and close again a gap later
    close_holding_ack(p, settle_cycles);
    tag = push_to(src, vc, p);
    stale_before = late_stale_acks[p];
    @(posedge apb_clk);
    edge_ns = $realtime;
    edges = 1;
    while (edge_ns + real'(edges) * APB_PERIOD + init_latency - open_latency - gap_ns < $realtime + 1.0) edges++;
    start_ns = edge_ns + real'(edges) * APB_PERIOD;
    release_ns = start_ns + init_latency - open_latency - gap_ns;
    fork
      begin
        #(release_ns - $realtime);
        hold_ack[p] = 0;
      end
      begin
        bit [31:0] data;
        bit err;
        repeat (edges) @(posedge apb_clk);
        apb_access(1, 16'h010, 32'(1 << p), data, err, 1);
        if (err) error($sformatf("%s: LINK_INIT write failed with pslverr", port_name(p)));
      end
    join
    while (ready_fall_ns[p] < start_ns && $realtime < start_ns + 2.0 * init_latency + 100.0) @(posedge core_clk);
    if (ready_fall_ns[p] < start_ns) error($sformatf("%s: LINK_INIT did not close the link", port_name(p)));
    note($sformatf("%s: seen open for %0.1f ns, %0d acks from before the second close reached the router after it",
                   port_name(p), ready_fall_ns[p] - ready_rise_ns[p], late_stale_acks[p] - stale_before));
    late_credit = last_credit_ns[p] > ready_fall_ns[p] - wire_round_trip_ns(p) + 2.0;
    wait_links_up(7'(1 << p), 8000, $sformatf("%s after the second close", port_name(p)));
    if (tag != 0 && entries.exists(tag) && entries[tag].state == S_ARRIVED && late_credit) begin
      note($sformatf("%s: the data flit of the short opening was delivered, and its credit came after the close",
                     port_name(p)));
    end else if (tag != 0 && entries.exists(tag) && entries[tag].state == S_ARRIVED) begin
      note($sformatf("%s: the data flit of the short opening was delivered, and its credit came before the close",
                     port_name(p)));
    end else begin
      note($sformatf("%s: the data flit of the short opening was dropped at the close", port_name(p)));
    end
    if (late_stale_acks[p] == stale_before) begin
      error($sformatf("bench: LINK_INIT on %s missed the acks still on the wire", port_name(p)));
    end
  endtask

  task automatic test_ready();
    wire_delay[P_XP] = 10;
    bring_up(44, 44);
    note($sformatf("Z round trip outside the block %0.1f ns", (44 + 44) * Z_TX_PERIOD));
    program_place(0, 3, 7, 0, 3, 0, 3, 1, 1);
    for (int p = 0; p < 7; p++) send_pct[p] = 80;
    generator_depth = 12;
    random_to_z = 40;
    generators(GEN_LEGAL, 7'h7F);
    wait_core(500);
    for (int p = loop_start; p < 5; p++) begin
      ready_drop(p, 30, 0);
      wait_core(150);
    end
    ready_drop(P_ZP, 9, 0);
    wait_core(300);
    ready_drop(P_ZM, 300, 0);
    wait_core(300);
    ready_drop(P_ZM, 20, 1);
    wait_core(300);
    ready_drop(P_YM, 2, 0);
    wait_core(200);
    link_init(P_XP);
    wait_core(200);
    link_init(P_ZP);
    wait_core(300);
    abort_on_errors();
    drain(8000, "ready");
    stale_ack_case(P_XP, P_XM, 3'd0, 100, 12.0 * core_period);
    stale_ack_case(P_ZP, P_XM, 3'd0, 500, 40.0);
    drain(8000, "stale acks");
    flush_case(P_XP, P_YP, 200);
    flush_case(P_NET, P_YM, 125);
    drain(8000, "flushes");
    final_check();
    check_credits_home(7'h7F, "ready");
    check_router_credits(P_ZP, P_XM, 25, "Z+ credits");
    check_router_credits(P_ZM, P_YP, 25, "Z- credits");
    check_router_credits(P_YP, P_YM, 40, "Y+ credits");
    check_router_credits(P_XP, P_XM, 40, "X+ credits");
    drain(8000, "credit fill");

    // Close outputs under streams and check their flushed counts
    program_place(1, 1, 0, 0, 3, 0, 3, 1, 1);
    note("Y+ streaming to X+, X+ closed by LINK_INIT and then by its partner");
    output_flush_case(P_YP, P_XP, 1);
    output_flush_case(P_YP, P_XP, 0);
    program_place(1, 1, 2, 0, 3, 0, 3, 1, 1);
    z_flush_case();
    check_credits_home(7'h7F, "flushed outputs");
  endtask

  //--------------------------------------------------------------------------
  // Test discards: discards and outputs marked down
  //--------------------------------------------------------------------------

  task automatic push_reason(input int src, input bit [2:0] vc, input int reason, input int count);
    for (int n = 0; n < count; n++) begin
      bit [31:0] header;
      if (!find_header(src, vc, -1, reason, header)) begin
        error($sformatf("bench: no header from %s vc %0d gives %s", port_name(src), vc, reason_name(reason)));
        return;
      end
      push(src, vc, header, INJ_NONE, 0, 0);
      void'(push_to(src, (src < 5 && vc[2:1] == 2'd2) || (src == P_NET && vc[2:1] == 2'd3) ? 3'd0 : vc, -1));
    end
  endtask

  task automatic test_discards();
    int total;
    int value;
    int low;
    int high;
    bring_up(10, 10);
    program_place(2, 1, 4, 1, 2, 0, 1, 0, 0);
    program_entry(0, 1, 1, 3'd0);
    program_entry(1, 1, 0, 3'd3);
    program_entry(2, 1, 0, 3'd5);
    program_entry(3, 1, 1, 3'd6);
    program_entry(4, 1, 0, 3'd4);
    program_entry(5, 0, 1, 3'd1);
    program_entry(6, 1, 0, 3'd7);
    program_entry(7, 1, 1, 3'd1);

    // Each discard rule, with legal flits on the same VCs
    note("discard rules");
    push_reason(P_XP, 3'd4, R_ILLEGAL_CLASS, 3);
    push_reason(P_YM, 3'd5, R_ILLEGAL_CLASS, 3);
    push_reason(P_NET, 3'd4, R_ILLEGAL_CLASS, 3);
    push_reason(P_XM, 3'd6, R_CLASS3_Z, 4);
    push_reason(P_NET, 3'd7, R_ILLEGAL_CLASS, 2);
    push_reason(P_YP, 3'd6, R_CLASS3_TABLE, 4);
    push_reason(P_YM, 3'd7, R_CLASS3_TABLE, 2);
    push_reason(P_ZP, 3'd4, R_CLASS3_TABLE, 4);
    push_reason(P_ZM, 3'd5, R_CLASS3_TABLE, 4);
    for (int p = loop_start; p < 5; p++) begin
      push_reason(p, 3'd0, R_TABLE_RANGE, 3);
      push_reason(p, 3'd2, R_TABLE_INVALID, 3);
      push_reason(p, 3'd1, R_PORT7, 2);
    end
    wait_core(600);
    drain(6000, "discard rules");
    check_counts(7'h7F, 1);

    // Outputs marked down with flits already buffered for them
    note("X+ and Z+ marked down under load");
    generator_depth = 10;
    random_to_z = 40;
    generators(GEN_LEGAL, 7'h7F);
    hold_drain[P_XP] = 1;
    hold_drain[P_ZP] = 1;
    for (int n = 0; n < 150; n++) begin
      void'(push_to(P_XM, 3'd0, P_XP));
      void'(push_to(P_XM, 3'd0, P_YM));
    end
    wait_core(800);
    reg_write(16'h00C, 32'h21);
    void'(mark_may_lose(7'h00, 7'h21, 1));
    note($sformatf("LINK_DOWN set with %0d flits outstanding", outstanding_total()));
    wait_core(600);
    drain(6000, "outputs down");
    wait_core(200);
    total = 0;
    for (int p = 0; p < 7; p++) begin
      read_count(p, 3, value);
      total += value;
      value = value - expect_discard[p];
    end
    low = expect_down_discards;
    for (int p = 0; p < 7; p++) low += expect_discard[p];
    high = low + down_risk_dropped;
    foreach (outstanding[tag]) if (entries[tag].down_risk) high++;
    if (total < low || total > high) begin
      error($sformatf("discard counters sum to %0d, expected %0d to %0d", total, low, high));
    end else begin
      note($sformatf("discard counters sum to %0d (expected %0d to %0d)", total, low, high));
    end
    final_check();
    reg_write(16'h00C, 32'h0);
    hold_drain[P_XP] = 0;
    hold_drain[P_ZP] = 0;
    wait_core(300);
    generators(GEN_LEGAL, 7'h7F);
    wait_core(800);
    drain(6000, "outputs up again");
    final_check();
    check_credits_home(7'h7F, "discards");
    check_router_credits(P_XP, P_XM, 40, "X+ credits after down");
    check_router_credits(P_ZP, P_NET, 25, "Z+ credits after down");
    drain(6000, "credit fill");
    z_down_share_case(P_XM, P_ZP, P_YM);
    z_down_share_case(P_XM, P_ZM, P_YM);
    z_down_turns_case(P_ZM, 6);
    z_down_turns_case(P_ZP, 6);
    z_down_pair_case(3);
    check_router_credits(P_XM, P_XP, 40, "X- credits");
    check_router_credits(P_YM, P_YP, 40, "Y- credits");
    drain(6000, "credit fill");
    final_check();
  endtask

  // Flits of a partner that the router has taken from its input and credited
  function automatic int credited(input int p);
    int n;
    n = int'(data_sent[p]) - send_total[p];
    for (int v = 0; v < 8; v++) n -= send_occupancy[p][v];
    return n;
  endfunction

  // Flits from a Z input for an output that is down, with its link closed, compete with three
  // inner inputs for that output, while the Z input's other VC waits for a stalled output.
  // The arbiter serves the input it picked least recently, which gives the Z input turns like
  // theirs. It shares them with the blocked head of its other VC, so its flits must leave at a
  // quarter of their rate or more.
  task automatic z_down_share_case(input int out, input int z, input int stalled);
    int inner [3];
    int start [7];
    int stop [7];
    int z_start;
    int z_stop;
    int least;
    inner = '{P_XP, P_YP, P_NET};
    note($sformatf("%s down with its link closed, %s vc 4 and three inner inputs sending to it, %s vc 5 held by %s",
                   port_name(out), port_name(z), port_name(z), port_name(stalled)));
    hold_drain[stalled] = 1;
    for (int n = 0; n < 110; n++) void'(push_to(P_YP, 3'd6, stalled));
    wait_core(300);
    hold_closed[out] = 1;
    request_close[out] = 1;
    wait_core(60);
    reg_write(16'h00C, 32'(1 << out));
    for (int n = 0; n < 400; n++) begin
      foreach (inner[i]) void'(push_to(inner[i], 3'd0, out));
    end
    for (int n = 0; n < 250; n++) void'(push_to(z, 3'd4, out));
    for (int n = 0; n < 70; n++) void'(push_to(z, 3'd5, stalled));
    wait_core(500);
    @(negedge core_clk);
    for (int p = 0; p < 7; p++) start[p] = credited(p);
    z_start = sent_by_vc[z][4] - send_occupancy[z][4];
    repeat (900) @(negedge core_clk);
    for (int p = 0; p < 7; p++) stop[p] = credited(p);
    z_stop = sent_by_vc[z][4] - send_occupancy[z][4];
    least = 1000;
    foreach (inner[i]) begin
      if (stop[inner[i]] - start[inner[i]] < least) least = stop[inner[i]] - start[inner[i]];
    end
    note($sformatf("in 900 cycles %s freed %0d flits of vc 4, the inner inputs at least %0d each", port_name(z),
                   z_stop - z_start, least));
    if (4 * (z_stop - z_start) < least) begin
      error($sformatf("%s flits for down %s left at %0d in 900 cycles, inner inputs at %0d", port_name(z),
                      port_name(out), z_stop - z_start, least));
    end
    for (int p = 0; p < 7; p++) begin
      for (int v = 0; v < 8; v++) send_queue[p][v].delete();
    end
    hold_drain[stalled] = 0;
    drain(4000, "output down and closed");
    check_credits_home(7'h7F & ~7'(1 << out), "output down and closed");
    reg_write(16'h00C, 32'h0);
    hold_closed[out] = 0;
    wait_links_up(7'(1 << out), 4000, $sformatf("%s reopened", port_name(out)));
  endtask

  // Three slices and VC 4 of one Z input send to X-, down with its link closed, while VC 5 of
  // that Z input holds flits for a stalled Y-. A flit for a down output never waits for credit,
  // so the Z input must not give its round-robin turns to the waiting VC 5 head, and its flits
  // must leave at half the slices' mean rate or more. Each episode starts at another offset to
  // meet the slices' rotation at several phases.
  task automatic z_down_turns_case(input int z, input int episodes);
    int inner [3];
    int start [7];
    int stop [7];
    int z_start;
    int z_stop;
    int inner_total;
    int out;
    int stalled;
    inner = '{P_XP, P_YP, P_YM};
    out = P_XM;
    stalled = P_YM;
    note($sformatf("%s down with its link closed, %s vc 4 and three slices sending to it, %s vc 5 held by %s",
                   port_name(out), port_name(z), port_name(z), port_name(stalled)));

    // Stall Y- on VC 6, close X- and mark it down
    hold_drain[stalled] = 1;
    for (int n = 0; n < 110; n++) void'(push_to(P_YP, 3'd6, stalled));
    wait_core(300);
    hold_closed[out] = 1;
    request_close[out] = 1;
    wait_core(60);
    reg_write(16'h00C, 32'(1 << out));
    for (int n = 0; n < 70; n++) void'(push_to(z, 3'd5, stalled));

    for (int e = loop_start; e < episodes; e++) begin
      // Load the slices, then the Z input after an offset
      for (int n = 0; n < 200; n++) begin
        foreach (inner[i]) void'(push_to(inner[i], 3'(e % 2), out));
      end
      wait_core(40 + 7 * e);
      for (int n = 0; n < 100; n++) void'(push_to(z, 3'd4, out));
      wait_core(100);

      // Count the flits each input had taken over 200 cycles
      @(negedge core_clk);
      for (int p = 0; p < 7; p++) start[p] = credited(p);
      z_start = sent_by_vc[z][4] - send_occupancy[z][4];
      repeat (200) @(negedge core_clk);
      for (int p = 0; p < 7; p++) stop[p] = credited(p);
      z_stop = sent_by_vc[z][4] - send_occupancy[z][4];
      inner_total = 0;
      foreach (inner[i]) inner_total += stop[inner[i]] - start[inner[i]];
      note($sformatf("episode %0d: in 200 cycles %s freed %0d flits of vc 4, the slices %0d in all", e,
                     port_name(z), z_stop - z_start, inner_total));
      if (2 * $size(inner) * (z_stop - z_start) < inner_total) begin
        error($sformatf("%s flits for down %s left at %0d in 200 cycles, below half the slices' mean of %0d/%0d",
                        port_name(z), port_name(out), z_stop - z_start, inner_total, $size(inner)));
      end

      // Drop what is still queued before the next offset
      foreach (inner[i]) begin
        for (int v = 0; v < 8; v++) send_queue[inner[i]][v].delete();
      end
      send_queue[z][4].delete();
      wait_core(400);
    end

    // Release Y-, then X-
    for (int p = 0; p < 7; p++) begin
      for (int v = 0; v < 8; v++) send_queue[p][v].delete();
    end
    hold_drain[stalled] = 0;
    drain(4000, "output down and closed");
    check_credits_home(7'h7F & ~7'(1 << out), "output down and closed");
    reg_write(16'h00C, 32'h0);
    hold_closed[out] = 0;
    wait_links_up(7'(1 << out), 4000, $sformatf("%s reopened", port_name(out)));
  endtask

  //--------------------------------------------------------------------------
  // Test apb: registers
  //--------------------------------------------------------------------------

  task automatic expect_slverr(input bit write, input bit [15:0] addr);
    bit [31:0] data;
    bit err;
    string kind;
    kind = write ? "write" : "read";
    apb_access(write, addr, 32'hFFFF_FFFF, data, err);
    if (!err) error($sformatf("APB %s of %h ended without pslverr", kind, addr));
    if (!write && data != 0) error($sformatf("APB read of bad address %h returned %h", addr, data));
  endtask

  // Table entry of a sweep pattern: pattern 1 inverts the port and descend bits of pattern 0
  function automatic bit [4:0] table_pattern(input int i, input int pass);
    bit [2:0] port;
    bit descend;
    port = 3'(i % 8);
    descend = 1'((i / 8) % 2);
    if (pass == 1) return {1'b1, !descend, ~port};
    return {1'b1, descend, port};
  endfunction

  // Route one flit through every region index on each input that reads a table
  task automatic table_sweep(input string what);
    for (int i = loop_start; i < table_entries; i++) begin
      for (int p = 0; p < 5; p++) begin
        bit [1:0] dx;
        bit [1:0] dy;
        dx = my_x;
        dy = my_y;
        while (dx == my_x && dy == my_y) begin
          dx = 2'($urandom);
          dy = 2'($urandom);
        end
        push(p, 3'd0, make_header(dx, dy, 3'($urandom), 7'(i), 0), INJ_NONE, 0, 0);
      end
    end
    drain(4000, what);
    final_check();
  endtask

  // Both Z inputs and three slices send to X-, down with its link closed, while VC 5 of each Z input
  // waits for a stalled Y-. The outer stage presents one Z input's head at a time. The other input's
  // head for the down output must wait for its turn there, not give it away to its blocked VC 5,
  // so each Z input must free its VC 4 flits at a quarter of the slices' mean rate or more.
  task automatic z_down_pair_case(input int episodes);
    int inner [3];
    int start [7];
    int stop [7];
    int z_start [2];
    int z_stop [2];
    int inner_total;
    int out;
    int stalled;
    inner = '{P_XP, P_YP, P_YM};
    out = P_XM;
    stalled = P_YM;
    note($sformatf("%s down with its link closed, both Z inputs on vc 4 and three slices sending to it, vc 5 held by %s",
                   port_name(out), port_name(stalled)));

    // Stall Y- on VC 6, close X- and mark it down
    hold_drain[stalled] = 1;
    for (int n = 0; n < 110; n++) void'(push_to(P_YP, 3'd6, stalled));
    wait_core(300);
    hold_closed[out] = 1;
    request_close[out] = 1;
    wait_core(60);
    reg_write(16'h00C, 32'(1 << out));
    for (int n = 0; n < 70; n++) begin
      void'(push_to(P_ZP, 3'd5, stalled));
      void'(push_to(P_ZM, 3'd5, stalled));
    end

    for (int e = loop_start; e < episodes; e++) begin
      // Load the slices and both Z inputs
      for (int n = 0; n < 200; n++) begin
        foreach (inner[i]) void'(push_to(inner[i], 3'(e % 2), out));
      end
      for (int n = 0; n < 100; n++) begin
        void'(push_to(P_ZP, 3'd4, out));
        void'(push_to(P_ZM, 3'd4, out));
      end
      wait_core(100 + 7 * e);

      // Count the flits each input had taken over 200 cycles
      @(negedge core_clk);
      for (int p = 0; p < 7; p++) start[p] = credited(p);
      for (int z = 0; z < 2; z++) z_start[z] = sent_by_vc[P_ZP + z][4] - send_occupancy[P_ZP + z][4];
      repeat (200) @(negedge core_clk);
      for (int p = 0; p < 7; p++) stop[p] = credited(p);
      for (int z = 0; z < 2; z++) z_stop[z] = sent_by_vc[P_ZP + z][4] - send_occupancy[P_ZP + z][4];
      inner_total = 0;
      foreach (inner[i]) inner_total += stop[inner[i]] - start[inner[i]];
      note($sformatf("episode %0d: in 200 cycles Z+ freed %0d and Z- %0d flits of vc 4, the slices %0d in all", e,
                     z_stop[0] - z_start[0], z_stop[1] - z_start[1], inner_total));
      for (int z = 0; z < 2; z++) begin
        if (4 * $size(inner) * (z_stop[z] - z_start[z]) < inner_total) begin
          error($sformatf("%s flits for down %s left at %0d in 200 cycles, below a quarter of the slices' mean of %0d/%0d",
                          port_name(P_ZP + z), port_name(out), z_stop[z] - z_start[z], inner_total, $size(inner)));
        end
      end

      // Drop what is still queued before the next offset
      foreach (inner[i]) begin
        for (int v = 0; v < 8; v++) send_queue[inner[i]][v].delete();
      end
      send_queue[P_ZP][4].delete();
      send_queue[P_ZM][4].delete();
      wait_core(400);
    end

    // Release Y-, then X-
    for (int p = 0; p < 7; p++) begin
      for (int v = 0; v < 8; v++) send_queue[p][v].delete();
    end
    hold_drain[stalled] = 0;
    drain(4000, "output down and closed");
    check_credits_home(7'h7F & ~7'(1 << out), "output down and closed");
    reg_write(16'h00C, 32'h0);
    hold_closed[out] = 0;
    wait_links_up(7'(1 << out), 4000, $sformatf("%s reopened", port_name(out)));
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit [15:0] bad [12];
    int value;
    bring_up(10, 10);

    // Reset values
    note("reset values");
    reg_expect(16'h000, 32'h5254_0100, "ID");
    reg_expect(16'h004, 32'h0, "COORD");
    reg_expect(16'h008, 32'h0003_3030, "REGION");
    reg_expect(16'h00C, 32'h0, "LINK_DOWN");
    reg_expect(16'h014, 32'h7F, "LINK_STATUS");
    reg_expect(16'h018, 32'h0, "IRQ_STATUS");
    reg_expect(16'h01C, 32'h0, "IRQ_ENABLE");
    for (int i = 0; i < table_entries; i++) reg_expect(16'(16'h100 + 4 * i), 32'h0, $sformatf("ROUTE[%0d]", i));
    for (int p = loop_start; p < 7; p++) begin
      for (int k = loop_start; k < 5; k++) begin
        reg_expect(16'(32'h400 + 32 * p + 4 * k), 32'h0, $sformatf("COUNT[%0d][%0d]", p, k));
      end
    end

    // Read and write with unused bits set
    note("read and write");
    reg_write(16'h004, 32'hFFFF_FFFF);
    reg_expect(16'h004, 32'h0007_0303, "COORD all ones");
    reg_write(16'h008, 32'hFFFF_FFFF);
    reg_expect(16'h008, 32'h0003_3333, "REGION all ones");
    reg_write(16'h01C, 32'hFFFF_FFFF);
    reg_expect(16'h01C, 32'h0000_007F, "IRQ_ENABLE all ones");
    reg_write(16'h01C, 32'h0000_0000);
    reg_write(16'h000, 32'h1234_5678);
    reg_expect(16'h000, 32'h5254_0100, "ID after a write");

    // Every table entry in use, unprogrammed and then with two complementary patterns
    note("route tables");
    program_place(1, 2, 3, 1, 1, 2, 2, 0, 0);
    table_sweep("unprogrammed tables");
    for (int pass = loop_start; pass < 2; pass++) begin
      for (int i = 0; i < table_entries; i++) begin
        reg_write(16'(16'h100 + 4 * i), 32'hFFFF_FFE0 | 32'(table_pattern(i, pass)));
      end
      for (int i = 0; i < table_entries; i++) begin
        reg_expect(16'(16'h100 + 4 * i), 32'(table_pattern(i, pass)), $sformatf("ROUTE[%0d]", i));
      end
      table_sweep($sformatf("table pattern %0d", pass));
    end
    program_place(1, 2, 3, 0, 3, 0, 3, 1, 1);
    reg_expect(16'h004, 32'h0003_0201, "COORD");

    // Bad addresses
    note("bad addresses");
    bad = '{16'h0020, 16'h00FC, 16'h0220, 16'h02FC, 16'h03FC, 16'h0414, 16'h041C, 16'h04E0, 16'h0800, 16'hFFFC,
            16'h0002, 16'h0101};
    foreach (bad[i]) begin
      expect_slverr(0, bad[i]);
      expect_slverr(1, bad[i]);
    end
    reg_expect(16'h100, 32'(table_pattern(0, 1)), "ROUTE[0] after a write to ROUTE[72]");
    reg_expect(16'h004, 32'h0003_0201, "COORD after bad writes");

    // Link down bits, with traffic to the outputs
    reg_write(16'h00C, 32'hFFFF_FFFF);
    reg_expect(16'h00C, 32'h7F, "LINK_DOWN all ones");
    reg_write(16'h00C, 32'h0);
    reg_expect(16'h00C, 32'h0, "LINK_DOWN cleared");

    // Counters clear on write
    note("counters");
    for (int n = loop_start; n < 3; n++) begin
      bit [31:0] header;
      void'(find_header(P_XP, 3'd0, -1, R_OK, header));
      push(P_XP, 3'd0, header, INJ_PAYLOAD, 20 + n, 0);
      void'(find_header(P_YM, 3'd2, -1, R_OK, header));
      if (n < 2) push(P_YM, 3'd2, header, INJ_CTRL1, 5 + n, 0);
    end
    push_reason(P_NET, 3'd4, R_ILLEGAL_CLASS, 2);
    drain(3000, "counter events");
    check_counts(7'h1F, 1);
    reg_write(16'h400, 32'h1);
    reg_expect(16'h400, 32'h0, "COUNT[0][0] after a write");
    reg_write(16'h400 + 32 * 3 + 4, 32'h0);
    reg_expect(16'h400 + 32 * 3 + 4, 32'h0, "COUNT[3][1] after a write");
    reg_write(16'h400 + 32 * 4 + 12, 32'hFFFF);
    reg_expect(16'h400 + 32 * 4 + 12, 32'h0, "COUNT[4][3] after a write");
    expect_crc[0] = 0;
    expect_corrected[3] = 0;
    expect_discard[4] = 0;
    check_counts(7'h1F, 1);

    // Clear every counter with a write
    for (int p = loop_start; p < 7; p++) begin
      for (int k = loop_start; k < 5; k++) reg_write(16'(32'h400 + 32 * p + 4 * k), 32'hFFFF_FFFF);
    end
    clear_expected();
    for (int p = loop_start; p < 7; p++) begin
      for (int k = loop_start; k < 5; k++) begin
        reg_expect(16'(32'h400 + 32 * p + 4 * k), 32'h0, $sformatf("COUNT[%0d][%0d] after a write", p, k));
      end
    end

    // Interrupt status, enable and the irq output
    note("interrupts");
    reg_write(16'h01C, 32'h0);
    fatal_free_case();
    reg_expect(16'h018, 32'h2, "IRQ_STATUS after a fatal error");
    if (apb_irq !== 1'b0) error("apb_irq high with the interrupt disabled");
    reg_write(16'h01C, 32'h2);
    repeat (2) @(posedge apb_clk);
    if (apb_irq !== 1'b1) error("apb_irq low with the interrupt enabled");
    reg_write(16'h018, 32'h0);
    reg_expect(16'h018, 32'h2, "IRQ_STATUS after writing 0");
    reg_write(16'h018, 32'h7D);
    reg_expect(16'h018, 32'h2, "IRQ_STATUS after writing 1 to other bits");
    reg_write(16'h018, 32'h2);
    reg_expect(16'h018, 32'h0, "IRQ_STATUS after writing 1");
    repeat (2) @(posedge apb_clk);
    if (apb_irq !== 1'b0) error("apb_irq high after clearing");
    reg_expect(16'h014, 32'h0000_027D, "LINK_STATUS with X- failed");
    reg_write(16'h010, 32'h2);
    wait_links_up(7'h02, 3000, "X- after LINK_INIT");
    reg_expect(16'h014, 32'h7F, "LINK_STATUS after LINK_INIT");
    link_init(P_YP);
    reg_expect(16'h014, 32'h7F, "LINK_STATUS after a second LINK_INIT");

    // Configuration in use after the writes
    note("traffic after register writes");
    generators(GEN_RANDOM, 7'h7F);
    wait_core(600);
    drain(6000, "apb");
    final_check();
    check_credits_home(7'h7F, "apb");
    read_count(P_XM, 2, value);
    if (value != 1) error($sformatf("X- fatal count %0d, expected 1", value));
  endtask

  // A fatal error on X- with no other checks, for the interrupt test
  task automatic fatal_free_case();
    bit [31:0] header;
    int waited;
    void'(find_header(P_XM, 3'd0, -1, R_OK, header));
    push(P_XM, 3'd0, header, INJ_CTRL2, 1, 14);
    waited = 0;
    while (router_ready[P_XM] && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (router_ready[P_XM]) error("X-: fatal control error did not close the link");
    wait_core(100);
  endtask

  //--------------------------------------------------------------------------
  // Test zreset: Z alignment and two-clock queue resets
  //--------------------------------------------------------------------------

  task automatic test_zreset();
    int waited;
    bring_up(16, 16);
    saved_x = 1;
    saved_y = 1;
    saved_z = 2;
    restore_place();
    for (int p = 0; p < 7; p++) send_pct[p] = 80;
    random_to_z = 40;
    generator_depth = 10;
    generators(GEN_LEGAL, 7'h7F);
    wait_core(600);

    // Realign after receive resets released at both phases, partner still sending
    for (int parity = loop_start; parity < 2; parity++) begin
      z_rx_reset_case(P_ZP, parity, 30, 0);
      wait_core(300);
      z_rx_reset_case(P_ZM, parity, 30, 0);
      wait_core(300);
    end
    drain(8000, "receive resets");

    // Receive queue loaded when its receive side resets
    note("Z+ receive queue loaded, then its receive reset");
    hold_drain[P_XP] = 1;
    for (int n = 0; n < 120; n++) void'(push_to(P_ZP, 3'd4, P_XP));
    wait_core(700);
    note($sformatf("%0d flits held in the Z+ receive queue", expect_flushed(P_ZP, 2)));
    z_rx_reset_case(P_ZP, 0, 30, 0);
    hold_drain[P_XP] = 0;
    wait_core(300);
    drain(8000, "loaded receive queue");

    // Transmit queue loaded when its transmit side resets
    note("Z- transmit queue loaded, then the transmit reset");
    for (int n = 0; n < 80; n++) void'(push_to(P_XM, 3'd0, P_ZM));
    wait_core(400);
    drain(8000, "old flits through the transmit queue");
    hold_drain[P_ZM] = 1;
    for (int n = 0; n < 110; n++) void'(push_to(P_YP, 3'd0, P_ZM));
    wait_core(700);
    z_tx_reset_case(30);
    hold_drain[P_ZM] = 0;
    wait_core(300);
    drain(8000, "loaded transmit queue");

    // Transmit queue loaded when its core side resets
    note("Z+ transmit queue loaded, then the core reset");
    hold_drain[P_ZP] = 1;
    for (int n = 0; n < 110; n++) void'(push_to(P_XM, 3'd0, P_ZP));
    wait_core(700);
    core_reset_case();
    hold_drain[P_ZP] = 0;
    wait_core(400);
    drain(8000, "after the core reset");
    final_check();
    check_credits_home(7'h7F, "zreset");
    check_router_credits(P_ZP, P_XM, 25, "Z+ credits");
    check_router_credits(P_ZM, P_XP, 25, "Z- credits");
    drain(8000, "credit fill");

    // Core reset after a fatal error on Z-
    z_fatal_core_reset_case(5.5);
    z_fatal_core_reset_case(48.0);
    final_check();
  endtask

  //--------------------------------------------------------------------------
  // Test zroute: Z flits that turn back or leave the column early
  //--------------------------------------------------------------------------

  // Send one destination inside the box from every inner input and both Z inputs.
  // The expected port is written here from the routing rules, so that the
  // model's own answer is checked before it judges the router.
  task automatic box_case(input bit [1:0] dx, input bit [1:0] dy, input int expected);
    bit [2:0] vcs [5];
    int reason;
    int port;
    bit [2:0] out_vc;
    vcs = '{3'd0, 3'd3, 3'd6, 3'd1, 3'd2};
    route(P_XP, 3'd0, make_header(dx, dy, my_z, 7'd0, 0), reason, port, out_vc);
    if (reason != R_OK || port != expected) begin
      error($sformatf("bench: model routes (%0d,%0d) to %s, the box rule gives %s", dx, dy, port_name(port),
                      port_name(expected)));
    end

    // Inner inputs, to any board
    for (int p = loop_start; p < 5; p++) begin
      push(p, vcs[p], make_header(dx, dy, 3'($urandom), 7'($urandom % 16), 0), INJ_NONE, 0, 0);
    end

    // Z inputs, landing on this board
    push(P_ZP, 3'd4, make_header(dx, dy, my_z, 7'($urandom % 16), 0), INJ_NONE, 0, 0);
    push(P_ZM, 3'd5, make_header(dx, dy, my_z, 7'($urandom % 16), 0), INJ_NONE, 0, 0);
  endtask

  task automatic test_zroute();
    bring_up(8, 8);
    program_place(1, 2, 3, 1, 2, 1, 3, 0, 0);
    note("Z flits continue round the ring until their board, whatever their column");
    push(P_ZP, 3'd4, make_header(my_x, my_y, my_z + 3'd1, 7'd0, 0), INJ_NONE, 0, 0);
    push(P_ZP, 3'd5, make_header(my_x, my_y, my_z + 3'd4, 7'd0, 0), INJ_NONE, 0, 0);
    push(P_ZM, 3'd4, make_header(my_x, my_y, my_z - 3'd2, 7'd0, 0), INJ_NONE, 0, 0);
    push(P_ZM, 3'd4, make_header(my_x + 2'd1, my_y, my_z + 3'd2, 7'd0, 0), INJ_NONE, 0, 0);
    push(P_ZP, 3'd5, make_header(my_x, my_y + 2'd1, my_z - 3'd1, 7'd0, 0), INJ_NONE, 0, 0);
    push(P_ZM, 3'd4, make_header(my_x - 2'd1, my_y - 2'd1, my_z + 3'd1, 7'd0, 0), INJ_NONE, 0, 0);
    push(P_ZP, 3'd4, make_header(my_x, my_y - 2'd1, my_z - 3'd1, 7'd0, 0), INJ_NONE, 0, 0);
    wait_core(400);
    drain(3000, "zroute");
    final_check();
    check_counts(7'h60, 1);

    // Z flits that land on a board whose region wraps through x = 3 to 0
    program_place(1, 2, 3, 2, 1, 1, 3, 1, 0);
    for (int n = loop_start; n < 4; n++) begin
      void'(push_to(P_ZP, 3'd4, P_XP));
      void'(push_to(P_ZM, 3'd5, P_XM));
      void'(push_to(P_ZP, 3'd5, P_NET));
    end
    push_reason(P_ZM, 3'd4, R_CLASS3_TABLE, 2);
    drain(3000, "region wrapping in x");
    final_check();
    check_counts(7'h60, 1);

    // Boxes through 3 to 0 with wrap clear: the flit must stay inside the box
    note("region wrapping through x = 3 to 0 with wrap_x clear");
    program_place(0, 2, 3, 3, 1, 1, 3, 0, 0);
    box_case(2'd3, 2'd2, P_XM);
    box_case(2'd3, 2'd1, P_XM);
    box_case(2'd1, 2'd3, P_XP);
    drain(3000, "x box through 3 to 0, router at x = 0");
    program_place(3, 1, 3, 3, 1, 0, 2, 0, 0);
    box_case(2'd0, 2'd1, P_XP);
    box_case(2'd1, 2'd0, P_XP);
    drain(3000, "x box through 3 to 0, router at x = 3");
    note("region wrapping through y = 3 to 0 with wrap_y clear");
    program_place(1, 0, 3, 0, 3, 2, 0, 0, 0);
    box_case(2'd1, 2'd2, P_YM);
    box_case(2'd1, 2'd3, P_YM);
    drain(3000, "y box through 3 to 0, router at y = 0");
    program_place(1, 2, 3, 1, 2, 2, 0, 0, 0);
    box_case(2'd1, 2'd0, P_YP);
    box_case(2'd1, 2'd3, P_YP);
    drain(3000, "y box through 3 to 0, router at y = 2");
    final_check();
    program_place(1, 2, 3, 1, 2, 1, 3, 0, 0);

    // Receive queues filled to their credits, then a flit beyond them
    z_overflow_case();
    check_counts(7'h60, 1);
    check_credits_home(7'h7F, "Z overflow");

    // Transmit side stalled at four positions of the Z+ transmit read pointer
    for (int episode = loop_start; episode < 4; episode++) z_hold_case(episode);
    final_check();
    check_credits_home(7'h7F, "transmit clock held");

    // Staging slots of the crossing VCs, with the Z partners stalled
    program_place(1, 2, 0, 1, 2, 1, 3, 0, 0);
    check_router_credits_from(P_ZM, 7'h1F, 6, "Z- dateline VC");
    drain(3000, "Z- dateline VC");
    program_place(1, 2, 7, 1, 2, 1, 3, 0, 0);
    check_router_credits_from(P_ZP, 7'h1F, 6, "Z+ dateline VC");
    drain(3000, "Z+ dateline VC");

    // Inner flits and passing flits from Z- take turns on Z+, both on the dateline VC
    note("inner and passing flits contend for Z+ on the dateline VC");
    for (int n = loop_start; n < 24; n++) begin
      void'(push_to(P_XM, 3'd0, P_ZP));
      void'(push_to(P_YP, 3'd2, P_ZP));
      void'(push_to(P_ZM, 3'd5, P_ZP));
    end
    drain(3000, "inner and passing flits on Z+");
    final_check();
    check_credits_home(7'h7F, "zroute");
  endtask

  // A Z partner that sends beyond its credits must see the extra flit dropped and counted,
  // with no credit for it
  task automatic z_overflow_case();
    int waited;
    note("Z receive queues full, then one flit beyond the credits on each");
    hold_closed[P_XP] = 1;
    request_close[P_XP] = 1;
    wait_core(60);
    for (int n = 0; n < 64; n++) begin
      void'(push_to(P_ZP, 3'd4, P_XP));
      void'(push_to(P_ZM, 3'd4, P_XP));
    end
    waited = 0;
    while ((send_occupancy[P_ZP][4] < 64 || send_occupancy[P_ZM][4] < 64) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 3000) error("bench: Z partners did not fill the receive queues");
    wait_core(100);
    for (int p = P_ZP; p <= P_ZM; p++) begin
      bit [31:0] header;
      void'(find_header(p, 3'd4, P_XP, R_OK, header));
      push_rogue(p, 3'd4, header);
      rogue_reason[p] = R_OVERFLOW;
      rogue[p] = 1;
    end
    waited = 0;
    while ((rogue_queue[P_ZP].size() > 0 || rogue_queue[P_ZM].size() > 0) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(200);
    for (int p = P_ZP; p <= P_ZM; p++) begin
      rogue[p] = 0;
      rogue_reason[p] = R_CLOSED;
    end
    hold_closed[P_XP] = 0;
    wait_links_up(7'h01, 4000, "X+ reopened");
    drain(4000, "full receive queues");
    final_check();
  endtask

  // Hold the transmit clock while flits queue for Z+ and both Z partners send on both VCs.
  // The router must take exactly the transmit queue and the staging slots of flits for Z+,
  // and when the clock runs again the credits for the freed receive slots take turns by VC.
  task automatic z_hold_case(input int episode);
    int sent_before;
    int accepted;
    note($sformatf("transmit clock held, episode %0d", episode));
    for (int p = P_ZP; p <= P_ZM; p++) credit_order_start(p);
    @(negedge z_tx_clk);
    z_tx_hold = 1;
    wait_core(4);
    sent_before = int'(data_sent[P_XM]);
    for (int n = 0; n < 60; n++) void'(push_to(P_XM, 3'd0, P_ZP));
    for (int n = 0; n < 48; n++) begin
      void'(push_to(P_ZP, 3'd4, P_YP));
      void'(push_to(P_ZP, 3'd5, P_YP));
      void'(push_to(P_ZM, 3'd4, P_YM));
      void'(push_to(P_ZM, 3'd5, P_YM));
    end
    wait_core(500);
    accepted = int'(data_sent[P_XM]) - sent_before;
    for (int v = 0; v < 8; v++) accepted -= send_occupancy[P_XM][v];
    if (accepted != Z_TX_FLITS + Z_STAGING_SLOTS) begin
      error($sformatf("with the transmit clock held the router took %0d flits for Z+, expected %0d", accepted,
                      Z_TX_FLITS + Z_STAGING_SLOTS));
    end else begin
      note($sformatf("router took %0d flits for Z+ with the transmit clock held", accepted));
    end
    z_tx_resumed_ns = $realtime;
    z_tx_hold = 0;
    drain(4000, "transmit clock running again");
    void'(push_to(P_XM, 3'd0, P_ZP));
    drain(2000, "one flit to move the read pointer");
    for (int p = P_ZP; p <= P_ZM; p++) begin
      if (order_checked[p] < 90) error($sformatf("bench: only %0d %s credits checked for order", order_checked[p],
                                                 port_name(p)));
      credit_order_stop(p);
    end
  endtask

  //--------------------------------------------------------------------------
  // Test lapse: X+ requests picked afresh after an idle period or a lapse
  //--------------------------------------------------------------------------

  int lapse_counts [8];

  // Fill the X+ input on every VC behind a stalled output, so that each buffer
  // slot and window position of the slice has held a real flit
  task automatic lapse_fill();
    bit [2:0] vcs [6];
    vcs = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd6, 3'd7};
    note("X+ input filled on six VCs behind a stalled Y+ output");
    hold_drain[P_YP] = 1;
    for (int n = loop_start; n < 40; n++) begin
      foreach (vcs[i]) void'(push_to(P_XP, vcs[i], P_YP));
    end
    wait_core(500);
    hold_drain[P_YP] = 0;
    drain(4000, "filled X+ input");
  endtask

  // Send one VC 7 flit into an idle slice and, once it has left, one VC 6 flit.
  // The VC 6 request is then picked afresh with the request pointer on VC 7, where
  // the pick has to wrap round to a lower VC. The credit hint of a flit in its first
  // cycle is looked up from the entry that the empty VC held before, so the fill
  // leaves real routes there, which all have credit in a quiet router.
  task automatic lapse_idle_case(input int first, input int second);
    void'(push_to(P_XP, 3'd7, first));
    wait_core(40);
    void'(push_to(P_XP, 3'd6, second));
    wait_core(40);
  endtask

  // Stream X+ VC 7 flits to Y+ against X- traffic, so that lost arbitrations
  // make the X+ request lapse, while X+ VCs 0, 1 and 6 hold flits for Y-, whose
  // partner withholds its credits until some cycles into the stream
  task automatic lapse_contention_case(input int release_cycles);
    bit [2:0] held [3];
    held = '{3'd0, 3'd1, 3'd6};
    hold_drain[P_YM] = 1;
    push_fill(P_YM, 7'(1 << P_YP), 30, lapse_counts);
    wait_core(300);
    foreach (held[i]) begin
      for (int n = 0; n < 3; n++) void'(push_to(P_XP, held[i], P_YM));
    end
    wait_core(60);
    for (int n = loop_start; n < 24; n++) begin
      void'(push_to(P_XP, 3'd7, P_YP));
      void'(push_to(P_XM, 3'd7, P_YP));
      void'(push_to(P_NET, 3'd0, P_YP));
    end
    wait_core(release_cycles);
    hold_drain[P_YM] = 0;
    drain(4000, $sformatf("contention, Y- credits back after %0d cycles", release_cycles));
  endtask

  //--------------------------------------------------------------------------
  // Regression cases for a starved request, flushed counts and the network credit
  //--------------------------------------------------------------------------

  // Queue one flit from an input VC for an output, checking the VC it leaves on
  function automatic int push_out_vc(input int src, input bit [2:0] vc, input int port, input bit [2:0] out_vc);
    for (int tries = 0; tries < 50; tries++) begin
      bit [31:0] header;
      int reason;
      int out_port;
      bit [2:0] routed_vc;
      if (!find_header(src, vc, port, R_OK, header)) break;
      route(src, vc, header, reason, out_port, routed_vc);
      if (routed_vc == out_vc) begin
        push(src, vc, header, INJ_NONE, 0, 0);
        return next_tag;
      end
    end
    error($sformatf("bench: no header takes %s vc %0d to %s vc %0d", port_name(src), vc, port_name(port), out_vc));
    return 0;
  endfunction

  // Wait until a partner holds no flit and owes no credit
  task automatic wait_partner_empty(input int p);
    int waited;
    int held;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      held = 0;
      for (int v = 0; v < 8; v++) held += receive_occupancy[p][v] + pending_credits[p][v];
    end while (held > 0 && waited < 2000);
    wait_core(40);
  endtask

  // The X+ partner is held with the counts below, so that of the VCs in use only VC 3 and
  // VC 7 have a private slot. X+, Y+ and Y- then request X+ without credit, and two X- VC 7
  // flits arrive. The first of them must leave within 200 cycles. Each trial lets the X- flits
  // in one cycle later, to meet the lapses of the other requests at each phase.
  task automatic starved_request_case(input int offset);
    int fill [8];
    int tag;
    int waited;
    bit full;
    fill = '{44, 0, 37, 2, 0, 0, 27, 3};
    note($sformatf("X+ credits held, only VC 3 and VC 7 with a private slot, X- VC 7 requests after %0d cycles",
                   60 + offset));
    wait_partner_empty(P_XP);
    hold_drain[P_XP] = 1;

    // Fill the X+ partner from several inputs
    for (int n = 0; n < fill[0]; n++) void'(push_out_vc((n % 2 == 0) ? P_NET : P_YP, 3'd0, P_XP, 3'd0));
    for (int n = 0; n < fill[2]; n++) void'(push_out_vc((n % 2 == 0) ? P_YP : P_YM, 3'd2, P_XP, 3'd2));
    for (int n = 0; n < fill[3]; n++) void'(push_out_vc(P_XM, 3'd3, P_XP, 3'd3));
    for (int n = 0; n < fill[6]; n++) void'(push_out_vc((n % 2 == 0) ? P_YM : P_XP, 3'd6, P_XP, 3'd6));
    for (int n = 0; n < fill[7]; n++) void'(push_out_vc(P_XM, 3'd7, P_XP, 3'd7));
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      full = 1;
      for (int v = 0; v < 8; v++) if (receive_occupancy[P_XP][v] != fill[v]) full = 0;
    end while (!full && waited < 1000);
    if (!full) error("bench: the X+ partner did not fill to the counts of the starved request case");

    // Request X+ without credit from three slices
    for (int n = 0; n < 4; n++) begin
      void'(push_out_vc(P_XP, 3'd6, P_XP, 3'd6));
      void'(push_out_vc(P_YP, 3'd2, P_XP, 3'd2));
      void'(push_out_vc(P_YM, 3'd6, P_XP, 3'd6));
      void'(push_out_vc(P_YM, 3'd2, P_XP, 3'd2));
    end
    wait_core(60 + offset);

    // Send two X- VC 7 flits, the first with a free slot
    tag = push_out_vc(P_XM, 3'd7, P_XP, 3'd7);
    void'(push_out_vc(P_XM, 3'd7, P_XP, 3'd7));
    waited = 0;
    while (tag != 0 && !entries.exists(tag) && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    while (tag != 0 && entries.exists(tag) && entries[tag].state != S_ARRIVED && cycle - entries[tag].sent_cycle < 200)
      @(posedge core_clk);
    if (tag == 0 || !entries.exists(tag) || entries[tag].state != S_ARRIVED) begin
      error($sformatf("%s (trial %0d): X- VC 7 flit for X+ not granted within 200 cycles while X+ VC 7 has a free %s",
                      "Buffers and credits, a VC can always advance", offset, "private slot"));
    end else begin
      note($sformatf("X- VC 7 flit left on X+ after %0d cycles", entries[tag].arrive_cycle - entries[tag].sent_cycle));
    end
    hold_drain[P_XP] = 0;
    drain(4000, "starved request");
    final_check();
  endtask

  // Stream flits from one input to one output, close that output's link and compare the
  // flushed count of the output with the flits that never left the router
  task automatic output_flush_case(input int src, input int out, input bit by_init);
    int first;
    int lost;
    int cut;
    int flushed_before;
    int flushed_after;
    read_count(out, 4, flushed_before);
    first = next_tag + 1;
    for (int n = 0; n < 400; n++) void'(push_to(src, 3'(2 * (n % 2)), out));
    wait_core(100);
    if (by_init) link_init(out);
    else ready_drop(out, 30, 0);
    drain(8000, $sformatf("%s closed under a stream from %s", port_name(out), port_name(src)));
    final_check();
    lost_toward(out, first, next_tag, lost, cut);
    read_count(out, 4, flushed_after);
    if (flushed_after - flushed_before != lost) begin
      error($sformatf("%s: %s, flushed count COUNT[%0d][4] rose by %0d, %0d flits for it were lost in the router",
                      "Link bring-up and restart", port_name(out), out, flushed_after - flushed_before, lost));
    end else begin
      note($sformatf("%s: flushed count rose by %0d, the flits lost at its close", port_name(out), lost));
    end
  endtask

  // Decode the newest Z+ transmit words
  // A word pushed at a transmit clock edge was registered one edge earlier, so while the
  // router forms a word the newest one seen is two words older.
  function automatic bit z_data_first_half(input bit [127:0] w);
    decoded_t d;
    d = secded_decode(w[15:0]);
    return !d.uncorrectable && !d.corrected && d.data[1:0] == KIND_DATA && tag_consistent({128'd0, w});
  endfunction

  function automatic bit z_data_flit_sent();
    if (tx_words_p.size() < 2) return 0;
    return z_data_first_half(tx_words_p[$ - 1]) && crc_good({tx_words_p[$], tx_words_p[$ - 1]});
  endfunction

  // Wait for the transmit cycle that forms a half of a DATA flit on Z+
  // A second half is aimed at just after a whole DATA flit, and a first half one cycle later,
  // once the first half of a second DATA flit in a row shows that the queue is busy. Both
  // transmitters run on one clock and reset, so Z- is then in the same half.
  task automatic wait_z_data_half(input bit first_half, output bit found);
    found = 0;
    for (int edges = loop_start; edges < 2000 && !found; edges++) begin
      @(posedge z_tx_clk);
      #0.4;
      if (!z_data_flit_sent()) continue;
      if (!first_half) begin
        found = 1;
      end else begin
        @(posedge z_tx_clk);
        #0.4;
        found = z_data_first_half(tx_words_p[$]);
      end
    end
  endtask

  // Sum the flits toward Z+ and Z- cut off by transmit resets so far
  function automatic int z_cut_total(input int first);
    int total;
    total = 0;
    for (int p = P_ZP; p <= P_ZM; p++) begin
      int lost;
      int cut;
      lost_toward(p, first, next_tag, lost, cut);
      total += cut;
    end
    return total;
  endfunction

  // Stream X- to Z+ and Y- to Z- through four transmit resets, then compare each Z port's
  // flushed count with the flits for it that never left the router whole. The resets fall in
  // turn on the first and the second half of a DATA flit. One on a first half sends that half
  // alone, and the flit counts as flushed like those still queued.
  task automatic z_flush_case();
    int first;
    int holds [4];
    int closes_before [7];
    int waited;
    int flushed_before [7];
    int flushed_after [7];
    int cut_before;
    int cut_total;
    bit first_half;
    bit found;
    string half;
    holds = '{1, 8, 17, 33};
    note("Z transmit resets under streams to Z+ and Z-");
    for (int p = P_ZP; p <= P_ZM; p++) read_count(p, 4, flushed_before[p]);
    first = next_tag + 1;
    for (int i = loop_start; i < 4; i++) begin
      for (int n = 0; n < 150; n++) begin
        void'(push_to(P_XM, 3'(2 * (n % 2)), P_ZP));
        void'(push_to(P_YM, 3'(2 * (n % 2)), P_ZM));
      end
      wait_core(300);

      // Reset the transmit side in the cycle that forms a DATA half, then wait for both partners
      // to see the close and the links to return
      closes_before[P_ZP] = closes[P_ZP];
      closes_before[P_ZM] = closes[P_ZM];
      cut_before = z_cut_total(first);
      first_half = i % 2 == 0;
      disturb_ok[P_ZP] = 1;
      disturb_ok[P_ZM] = 1;
      wait_z_data_half(first_half, found);
      if (!found) error($sformatf("bench: no DATA flit on Z+ within 2000 cycles to time transmit reset %0d", i));
      z_tx_rst_n = 0;
      void'(mark_may_lose(7'h60, 7'h60, 0));
      repeat (holds[i]) @(posedge z_tx_clk);
      @(posedge z_tx_clk);
      z_tx_rst_n <= 1;
      waited = 0;
      while ((closes[P_ZP] == closes_before[P_ZP] || closes[P_ZM] == closes_before[P_ZM]) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000) error("transmit reset did not close both Z links");
      wait_links_up(7'h60, 6000, $sformatf("Z links after a transmit reset of %0d cycles", holds[i] + 1));
      disturb_ok[P_ZP] = 0;
      disturb_ok[P_ZM] = 0;
      half = first_half ? "first" : "second";
      note($sformatf("transmit reset %0d on a %s half cut off %0d flits", i, half, z_cut_total(first) - cut_before));
      wait_core(200);
    end
    drain(8000, "Z transmit resets under streams");
    final_check();

    // Check the flushed counts, and that some reset cut a flit
    cut_total = 0;
    for (int p = P_ZP; p <= P_ZM; p++) begin
      int lost;
      int cut;
      read_count(p, 4, flushed_after[p]);
      lost_toward(p, first, next_tag, lost, cut);
      cut_total += cut;
      if (flushed_after[p] - flushed_before[p] != lost + cut) begin
        error($sformatf("%s: %s, flushed count COUNT[%0d][4] rose by %0d, expected %0d: %0d flits for it %s, %0d %s",
                        "A reset of one domain alone", port_name(p), p, flushed_after[p] - flushed_before[p],
                        lost + cut, lost, "never left the router", cut, "cut off"));
      end else begin
        note($sformatf("%s: flushed count rose by %0d, %0d flits lost and %0d cut off", port_name(p),
                       flushed_after[p] - flushed_before[p], lost, cut));
      end
    end
    if (cut_total == 0) error("bench: no transmit reset cut off a DATA flit on Z+ or Z-");
  endtask

  // Data flits on net_in and credits on net_credit_out, by the cycle the router samples them
  bit net_watch = 0;
  longint net_in_first = -1;
  longint net_credit_first = -1;
  int net_in_flits = 0;

  always @(posedge core_clk) begin
    if (net_watch && net_in_valid && net_in_flit[1:0] == KIND_DATA) begin
      if (net_in_first < 0) net_in_first = cycle;
      net_in_flits++;
    end
    if (net_watch && net_credit_out_valid && net_credit_first < 0) net_credit_first = cycle;
  end

  // A lone network flit gets its credit four cycles after net_in_valid, and a die network that
  // sends each flit four cycles after a credit keeps one flit per cycle
  task automatic net_credit_case();
    int waited;
    int start;
    int stop;
    note("lone network flit for X+, then a stream resent four cycles after each credit");
    net_in_first = -1;
    net_credit_first = -1;
    net_watch = 1;
    void'(push_to(P_NET, 3'd0, P_XP));
    waited = 0;
    while (net_credit_first < 0 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (net_in_first < 0 || net_credit_first < 0) begin
      error("net: lone flit sent or credited not seen");
    end else if (net_credit_first - net_in_first != 4) begin
      error($sformatf("%s: net_credit_out_valid %0d cycles after net_in_valid of a lone flit, planned 4",
                      "Credit loops", net_credit_first - net_in_first));
    end else begin
      note("net_credit_out_valid 4 cycles after net_in_valid");
    end
    drain(2000, "lone network flit");

    // Stream with the die network's resend delay
    net_resend_cycles = 4;
    for (int n = 0; n < 1400; n++) void'(push_to(P_NET, 3'(2 * (n % 2)), P_XP));
    wait_core(200);
    @(negedge core_clk);
    start = net_in_flits;
    repeat (800) @(negedge core_clk);
    stop = net_in_flits;
    net_watch = 0;
    if (stop - start < 800 - 2) begin
      error($sformatf("%s: the network ingress took %0d flits in 800 cycles (%0.4f per cycle) %s", "Credit loops",
                      stop - start, real'(stop - start) / 800.0, "with the next flit 4 cycles after each credit"));
    end else begin
      note($sformatf("network ingress took %0d flits in 800 cycles", stop - start));
    end
    drain(4000, "network stream");
    net_resend_cycles = 1;
    final_check();
    check_credits_home(7'h7F, "network credits");
  endtask

  task automatic test_lapse();
    int outputs [4];
    bring_up(8, 8);
    program_place(1, 2, 3, 0, 3, 0, 3, 1, 1);
    lapse_fill();

    // Idle slice, VC 7 served last, then a lone VC 6 flit
    note("lone VC 6 flits after VC 7 into an idle X+ slice");
    outputs = '{P_YP, P_YM, P_NET, P_XM};
    for (int n = loop_start; n < 16; n++) lapse_idle_case(outputs[n % 4], outputs[(n / 4) % 4]);
    drain(2000, "idle slice");
    final_check();

    // Lost arbitrations with several VCs held
    note("X+ VC 7 stream losing arbitrations, VCs 0, 1 and 6 held for Y-");
    for (int n = loop_start; n < 6; n++) lapse_contention_case(20 + 7 * n);
    final_check();
    check_credits_home(7'h7F, "lapse");

    // Serve X- VC 7 among X+ requests without credit
    program_place(1, 1, 0, 0, 3, 0, 3, 1, 1);
    for (int offset = loop_start; offset < 4; offset++) starved_request_case(offset);
    check_credits_home(7'h7F, "starved request");
  endtask

  //--------------------------------------------------------------------------
  // Run selection
  //--------------------------------------------------------------------------

  initial begin
    int errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int p = 0; p < 7; p++) generator[p] = GEN_OFF;
    knobs_reset();
    status_reset();
    errors = self_test();
    if (errors != 0) error($sformatf("bench CRC and SECDED self-test: %0d errors", errors));
    note($sformatf("seed %0d, core period %0.4f ns", seed, core_period));
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "resets": test_resets();
      "ready": test_ready();
      "discards": test_discards();
      "apb": test_apb();
      "zreset": test_zreset();
      "zroute": test_zroute();
      "lapse": test_lapse();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    if (rx_underruns_p != 0 || rx_underruns_m != 0) error("bench: PHY receive words ran out");
    finish_run();
  end

endmodule
