// Router top reset X check

`timescale 1ns / 1ps

module rtr_top_xcheck_tb;

  localparam int IDLE_APB_CYCLES = 48;
  localparam int READ_TIMEOUT = 64;

  // Clocks and resets start unknown
  logic core_clk;
  logic zp_rx_clk;
  logic zm_rx_clk;
  logic z_tx_clk;
  logic apb_clk;
  logic core_rst_n;
  logic zp_rx_rst_n;
  logic zm_rx_rst_n;
  logic z_tx_rst_n;
  logic apb_rst_n;

  // Links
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
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // Scan
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rtr_top dut (.*);

  // Count unknown outputs, reporting each one once
  bit checking;
  int samples;
  int unknown_samples;
  int unknown_outputs;
  bit seen [64];

  task automatic check(input int index, input string name, input bit unknown, input string value);
    if (unknown) begin
      unknown_samples++;
      if (!seen[index]) begin
        seen[index] = 1'b1;
        unknown_outputs++;
        $display("XCHECK unknown %s = %s at %0t ps", name, value, $realtime);
      end
    end
  endtask

  // Named outputs, written by the check script
  `include "outputs.svh"

  always @(negedge core_clk or negedge apb_clk) begin
    if (checking) begin
      samples++;
      check_outputs();
    end
  end

  // Run every clock from 1 ns with its own phase
  initial begin
    #1.0;
    forever begin
      core_clk = 1'b0;
      #0.4444;
      core_clk = 1'b1;
      #0.4444;
    end
  end

  initial begin
    #1.13;
    forever begin
      zp_rx_clk = 1'b0;
      #0.5714;
      zp_rx_clk = 1'b1;
      #0.5714;
    end
  end

  initial begin
    #1.37;
    forever begin
      zm_rx_clk = 1'b0;
      #0.5714;
      zm_rx_clk = 1'b1;
      #0.5714;
    end
  end

  initial begin
    #1.21;
    forever begin
      z_tx_clk = 1'b0;
      #0.5714;
      z_tx_clk = 1'b1;
      #0.5714;
    end
  end

  initial begin
    #1.05;
    forever begin
      apb_clk = 1'b0;
      #5.0;
      apb_clk = 1'b1;
      #5.0;
    end
  end

  initial begin
    $display("XCHECK rtr_top: all-X start, resets asserted at 1 ns");

    // Assert the resets and hold the inputs idle
    // Data beside a low valid or a low APB select stays unknown, because its
    // value is free there.
    #1.0;
    {core_rst_n, zp_rx_rst_n, zm_rx_rst_n, z_tx_rst_n, apb_rst_n} = '0;
    {xp_in_valid, xm_in_valid, yp_in_valid, ym_in_valid, net_in_valid} = '0;
    {xp_peer_ready, xm_peer_ready, yp_peer_ready, ym_peer_ready, net_peer_ready} = '1;
    {xp_in_flit, xm_in_flit, yp_in_flit, ym_in_flit, net_in_flit} = 'x;
    net_credit_in_valid = 1'b0;
    net_credit_in_vc = 'x;
    {apb_psel, apb_penable, apb_pwrite} = '0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    // Check from the eighth APB cycle of reset on
    #77.0;
    checking = 1'b1;

    // Release the resets one by one at falling edges of their own clocks
    #1.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("XCHECK core_rst_n released at %0t ps", $realtime);
    #3.0;
    @(negedge zp_rx_clk);
    zp_rx_rst_n = 1'b1;
    $display("XCHECK zp_rx_rst_n released at %0t ps", $realtime);
    #3.0;
    @(negedge zm_rx_clk);
    zm_rx_rst_n = 1'b1;
    $display("XCHECK zm_rx_rst_n released at %0t ps", $realtime);
    #3.0;
    @(negedge z_tx_clk);
    z_tx_rst_n = 1'b1;
    $display("XCHECK z_tx_rst_n released at %0t ps", $realtime);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    $display("XCHECK apb_rst_n released at %0t ps", $realtime);

    // Idle for a few dozen APB cycles
    repeat (IDLE_APB_CYCLES) begin
      @(posedge apb_clk);
    end
    $display("XCHECK idle window done at %0t ps", $realtime);

    // Read the ID register, whose data must be known with pready
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 16'h0000;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    begin : read
      repeat (READ_TIMEOUT) begin
        @(posedge apb_clk);
        #0.1;
        if (apb_pready === 1'b1) begin
          check(62, "apb_prdata", $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
          $display("XCHECK ID read %h, pslverr %b", apb_prdata, apb_pslverr);
          disable read;
        end
      end
      check(63, "apb_pready", 1'b1, "low for the whole read");
    end
    @(negedge apb_clk);
    {apb_psel, apb_penable} = '0;
    apb_paddr = 'x;
    repeat (4) begin
      @(posedge apb_clk);
    end

    if (unknown_outputs == 0) begin
      $display("XCHECK PASS rtr_top: no checked output unknown in %0d samples after reset", samples);
    end else begin
      $display("XCHECK FAIL rtr_top: %0d outputs unknown, %0d unknown readings in %0d samples", unknown_outputs, unknown_samples, samples);
    end
    $finish;
  end

endmodule
