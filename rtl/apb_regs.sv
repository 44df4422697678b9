// APB registers and counters

module apb_regs
  import rtr_pkg::*;
#(
  parameter int TABLE_ENTRIES = 72
) (
  input  logic                         apb_clk,
  input  logic                         apb_rst_n,
  input  logic                         core_rst_async_n,
  input  logic                         apb_psel,
  input  logic                         apb_pwrite,
  input  logic [15:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
  output logic                         apb_irq,

  input  logic                         core_clk,
  input  logic                         core_rst_n,
  output logic                         cfg_wr_en,
  output logic [7:0]                   cfg_addr,
  output logic [31:0]                  cfg_wdata,
  input  logic [31:0]                  cfg_rd_data,
  output logic [NUM_PORTS-1:0]         link_down,
  output logic [NUM_PORTS-1:0]         link_init,
  input  logic [NUM_PORTS-1:0]         link_up,
  input  logic [NUM_PORTS-1:0]         link_fatal,
  input  logic [NUM_PORTS-1:0][4:0]    port_event,
  input  logic [NUM_PORTS-1:0]         drop_event
);

  localparam logic [31:0] ID_VALUE = 32'h5254_0100;
  localparam int COUNT_KINDS = 5;
  localparam int READ_WAIT = 3;

  localparam logic [13:0] WORD_ID = 14'h000;
  localparam logic [13:0] WORD_COORD = 14'h001;
  localparam logic [13:0] WORD_REGION = 14'h002;
  localparam logic [13:0] WORD_LINK_DOWN = 14'h003;
  localparam logic [13:0] WORD_LINK_INIT = 14'h004;
  localparam logic [13:0] WORD_LINK_STATUS = 14'h005;
  localparam logic [13:0] WORD_IRQ_STATUS = 14'h006;
  localparam logic [13:0] WORD_IRQ_ENABLE = 14'h007;
  localparam logic [13:0] WORD_ROUTE = 14'h040;
  localparam logic [7:0]  WORD_COUNT_PAGE = 8'h04;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  // APB side
  logic        core_alive;
  logic        request;
  logic        acknowledge_sync;
  logic        irq_sync;
  logic [13:0] request_word;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        address_valid;
  logic [13:0] apb_word;

  // Core side
  logic                                        request_sync;
  logic                                        request_seen;
  core_state_t                                 core_state;
  logic                                        acknowledge;
  logic [13:0]                                 word;
  logic                                        write;
  logic [31:0]                                 wdata;
  logic [31:0]                                 read_data;
  logic [1:0]                                  wait_count;
  logic                                        slice_read;
  logic [NUM_PORTS-1:0]                        irq_status;
  logic [NUM_PORTS-1:0]                        irq_enable;
  logic                                        irq_pending;
  logic [NUM_PORTS-1:0][COUNT_KINDS-1:0][15:0] count;
  logic                                        is_route;
  logic                                        is_count;
  logic [2:0]                                  count_port;
  logic [2:0]                                  count_kind;
  logic [COUNT_KINDS-1:0][15:0]                count_row;
  logic [15:0]                                 count_value;
  logic [NUM_PORTS-1:0]                        fatal_event;

  // See the core reset in the APB clock, asserted at once and released late
  rtr_reset_sync #(
    .STAGES (2)
  ) u_core_alive (
    .clk         (apb_clk),
    .async_rst_n (core_rst_async_n),
    .sync_rst_n  (core_alive)
  );

  rtr_sync #(
    .STAGES (2),
    .WIDTH  (2)
  ) u_apb_sync (
    .clk (apb_clk),
    .d   ({acknowledge, irq_pending}),
    .q   ({acknowledge_sync, irq_sync})
  );

  // Decode the address
  assign apb_word = apb_paddr[15:2];

  always_comb begin
    address_valid = 1'b0;
    if (apb_paddr[1:0] == 2'd0) begin
      if (apb_word <= WORD_IRQ_ENABLE) begin
        address_valid = 1'b1;
      end
      if ((apb_word >= WORD_ROUTE) && (apb_word < WORD_ROUTE + 14'(TABLE_ENTRIES))) begin
        address_valid = 1'b1;
      end
      if ((apb_word[13:6] == WORD_COUNT_PAGE) && (apb_word[5:3] < 3'(NUM_PORTS)) && (apb_word[2:0] < 3'(COUNT_KINDS))) begin
        address_valid = 1'b1;
      end
    end
  end

  // Answer at once on a bad address or a core in reset, else hand the access to the core
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (request) begin
        if (!core_alive) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (acknowledge_sync) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_prdata <= request_write ? '0 : read_data;
        end
      end else if (apb_psel && !apb_pready) begin
        if (!address_valid || !core_alive) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (!acknowledge_sync) begin
          request <= 1'b1;
        end
      end
    end
  end

  // Hold the access while the request is up
  always_ff @(posedge apb_clk) begin
    if (!request) begin
      request_word <= apb_word;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // Register the interrupt
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_sync;
    end
  end

  // Bring the request into the core clock
  rtr_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_core_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Decode the captured access
  assign is_route = (word >= WORD_ROUTE) && (word < WORD_ROUTE + 14'(TABLE_ENTRIES));
  assign is_count = word[13:6] == WORD_COUNT_PAGE;
  assign count_port = word[5:3];
  assign count_kind = word[2:0];
  assign slice_read = is_route || (word == WORD_COORD) || (word == WORD_REGION) || (word == WORD_LINK_STATUS);

  // Run one access at a time; a request still high after reset is ignored until it falls
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b1;
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync && !request_seen) begin
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (!write && slice_read) begin
            core_state <= CORE_WAIT;
          end else begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if (wait_count == 2'd0) begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the access fields, held stable by the APB side
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_sync && !request_seen) begin
      word <= request_word;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // Wait for the slice to return the configuration word
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_EXECUTE) begin
      wait_count <= 2'(READ_WAIT - 1);
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  // Drive the configuration bus
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_wr_en <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_wr_en <= 1'b0;
      if (core_state == CORE_EXECUTE && slice_read) begin
        cfg_wr_en <= write;
        cfg_wdata <= wdata;
        if (is_route) begin
          cfg_addr <= CFG_TABLE + 8'(word - WORD_ROUTE);
        end else if (word == WORD_COORD) begin
          cfg_addr <= CFG_COORD;
        end else if (word == WORD_LINK_STATUS) begin
          cfg_addr <= CFG_LINK;
        end else begin
          cfg_addr <= CFG_REGION;
        end
      end
    end
  end

  // Update control registers and link pulses
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_fatal
    assign fatal_event[p] = port_event[p][2];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_down <= '0;
      link_init <= '0;
      irq_enable <= '0;
      irq_status <= '0;
      irq_pending <= 1'b0;
    end else begin
      link_init <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (fatal_event[p]) begin
          irq_status[p] <= 1'b1;
        end else if (core_state == CORE_EXECUTE && write && word == WORD_IRQ_STATUS && wdata[p]) begin
          irq_status[p] <= 1'b0;
        end
      end
      if (core_state == CORE_EXECUTE && write) begin
        case (word)
          WORD_LINK_DOWN: link_down <= wdata[NUM_PORTS-1:0];
          WORD_LINK_INIT: link_init <= wdata[NUM_PORTS-1:0];
          WORD_IRQ_ENABLE: irq_enable <= wdata[NUM_PORTS-1:0];
          default: ;
        endcase
      end
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // Count events, saturating; a clearing write keeps the events of its own cycle
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar k = 0; k < COUNT_KINDS; k++) begin : g_kind
      logic clear;

      assign clear = core_state == CORE_EXECUTE && write && is_count && count_port == 3'(p) && count_kind == 3'(k);

      if (k == 3) begin : g_two
        // Discards arrive from the port's own input and from the allocator, up to two per cycle
        logic [1:0]  increment;
        logic [16:0] sum;

        assign increment = 2'(port_event[p][k]) + 2'(drop_event[p]);
        assign sum = 17'(count[p][k]) + 17'(increment);

        always_ff @(posedge core_clk) begin
          if (!core_rst_n) begin
            count[p][k] <= '0;
          end else if (clear) begin
            count[p][k] <= 16'(increment);
          end else if (sum[16]) begin
            count[p][k] <= 16'hFFFF;
          end else begin
            count[p][k] <= sum[15:0];
          end
        end
      end else begin : g_one
        logic full;

        assign full = &count[p][k];

        always_ff @(posedge core_clk) begin
          if (!core_rst_n) begin
            count[p][k] <= '0;
          end else if (clear) begin
            count[p][k] <= 16'(port_event[p][k]);
          end else if (port_event[p][k] && !full) begin
            count[p][k] <= count[p][k] + 16'd1;
          end
        end
      end
    end
  end

  // Select the read value
  always_comb begin
    count_row = '0;
    count_value = '0;
    if (count_port < 3'(NUM_PORTS)) begin
      count_row = count[count_port];
    end
    if (count_kind < 3'(COUNT_KINDS)) begin
      count_value = count_row[count_kind];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_EXECUTE) begin
      read_data <= '0;
      case (word)
        WORD_ID: read_data <= ID_VALUE;
        WORD_LINK_DOWN: read_data <= 32'(link_down);
        WORD_IRQ_STATUS: read_data <= 32'(irq_status);
        WORD_IRQ_ENABLE: read_data <= 32'(irq_enable);
        default: begin
          if (is_count) begin
            read_data <= 32'(count_value);
          end
        end
      endcase
    end else if (core_state == CORE_WAIT && wait_count == 2'd0) begin
      // Read LINK_STATUS after the slices have put their fatal latches on the configuration bus
      if (word == WORD_LINK_STATUS) begin
        read_data <= {17'd0, link_fatal, 1'b0, link_up};
      end else begin
        read_data <= cfg_rd_data;
      end
    end
  end

endmodule
