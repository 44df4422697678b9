// Slice reset X check

`timescale 1ns / 1ps

module rtr_slice_xcheck_tb;

  localparam int HOLD_CYCLES = 8;
  localparam int IDLE_CYCLES = 48;

  // Clock and reset start unknown
  logic         core_clk;
  logic         rst_n;
  logic [1:0]   port_id;

  // Link
  logic         link_in_valid;
  logic [255:0] link_in_flit;
  logic         link_peer_ready;
  logic         link_out_valid;
  logic [255:0] link_out_flit;
  logic         link_ready;

  // Crossbar
  logic         xbar_req_valid;
  logic [2:0]   xbar_req_port;
  logic [2:0]   xbar_req_vc;
  logic [255:0] xbar_req_flit;
  logic         xbar_cr_valid;
  logic [2:0]   xbar_cr_vc;
  logic         xbar_link_up;
  logic         xbar_grant;
  logic [55:0]  xbar_credit_ok;
  logic         xbar_out_valid;
  logic [255:0] xbar_out_flit;
  logic [6:0]   xbar_down;

  // Configuration
  logic         cfg_wr_en;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rd_data;
  logic [4:0]   cfg_event;
  logic         cfg_link_init;

  // Scan
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  rtr_slice dut (.*);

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

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check_outputs();
    end
  end

  // Run the clock from 1 ns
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
    $display("XCHECK rtr_slice: all-X start, reset asserted at 1 ns");

    // Hold idle inputs, with unknown data beside every low valid
    #1.0;
    rst_n = 1'b0;
    port_id = 2'd0;
    link_in_valid = 1'b0;
    link_in_flit = 'x;
    link_peer_ready = 1'b1;
    xbar_grant = 1'b0;
    xbar_credit_ok = '0;
    xbar_out_valid = 1'b0;
    xbar_out_flit = 'x;
    xbar_down = '0;
    cfg_wr_en = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 'x;
    cfg_link_init = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // Hold the reset, then release it at a falling edge
    repeat (HOLD_CYCLES) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("XCHECK rst_n released at %0t ps", $realtime);

    // Idle for a few dozen cycles
    repeat (IDLE_CYCLES) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);

    if (unknown_outputs == 0) begin
      $display("XCHECK PASS rtr_slice: no checked output unknown in %0d samples after reset", samples);
    end else begin
      $display("XCHECK FAIL rtr_slice: %0d outputs unknown, %0d unknown readings in %0d samples", unknown_outputs, unknown_samples, samples);
    end
    $finish;
  end

endmodule
