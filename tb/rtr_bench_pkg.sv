// Link partner controls and status

`timescale 1ns/1ps

package rtr_bench_pkg;

  import rtr_tb_pkg::*;
  import rtr_ref_model::*;

  // Error injection kinds
  localparam int INJ_NONE = 0;
  localparam int INJ_CTRL1 = 1;
  localparam int INJ_CTRL2 = 2;
  localparam int INJ_PAYLOAD = 3;
  localparam int INJ_CRC = 4;
  localparam int INJ_TYPE3 = 5;

  typedef struct {
    bit [255:0] body;
    bit [2:0] vc;
    int inject;
    int bit_a;
    int bit_b;
  } item_t;

  // Flits waiting in each partner, by VC. Verilator 5.046 loses pushes to
  // queues in arrays whose size is not a power of two, so these have eight ports.
  item_t send_queue [8][8][$];
  item_t rogue_queue [8][$];
  bit [15:0] null_inject [8][$];

  // Partner knobs
  bit enable_tx [7];
  int send_pct [7];
  int drain_pct [7];
  bit hold_drain [7];
  int null_pct [7];
  bit request_close [7];
  bit hold_closed [7];
  bit rogue [7];
  bit request_unlock [7];
  bit disturb_ok [7];
  bit garbage_credit [7];
  int delay_rx_words [7];
  int delay_tx_words [7];
  int rogue_reason [7];
  bit credit_order_check [7];

  // Z credit order check: credits received and slots known to be free, by VC
  real z_tx_resumed_ns = 0.0;
  int order_credits [7][2];
  int order_freed [7][2];
  bit order_owed [7];
  int order_owed_vc [7];
  int order_checked [7];

  // Router outputs are judged only once reset has acted on them
  bit watch_outputs = 0;

  // Partner status
  bit partner_open [7];
  bit router_ready [7];
  bit got_ack [7];
  bit ack_flag [7];
  bit locked [7];
  int send_occupancy [7][8];
  int receive_occupancy [7][8];
  int send_total [7];
  longint data_received [7];
  longint data_sent [7];
  int sent_by_vc [7][8];
  int closes [7];
  int pending_credits [7][8];

  function automatic void knobs_reset();
    for (int p = 0; p < 7; p++) begin
      enable_tx[p] = 1;
      send_pct[p] = 100;
      drain_pct[p] = 100;
      hold_drain[p] = 0;
      null_pct[p] = 0;
      request_close[p] = 0;
      hold_closed[p] = 0;
      rogue[p] = 0;
      request_unlock[p] = 0;
      disturb_ok[p] = 0;
      garbage_credit[p] = 0;
      delay_rx_words[p] = 8;
      delay_tx_words[p] = 8;
      rogue_reason[p] = R_CLOSED;
      credit_order_check[p] = 0;
    end
  endfunction

  function automatic bit link_is_up(input int p);
    return partner_open[p] && router_ready[p];
  endfunction

  // Ack only while the router's ready is seen low
  function automatic bit ack_bit(input int p);
    return ack_flag[p] && !router_ready[p];
  endfunction

  function automatic void status_reset();
    for (int p = 0; p < 7; p++) begin
      partner_open[p] = 0;
      router_ready[p] = 0;
      got_ack[p] = 0;
      ack_flag[p] = 1;
      locked[p] = 0;
      send_total[p] = 0;
      data_received[p] = 0;
      data_sent[p] = 0;
      closes[p] = 0;
      for (int v = 0; v < 8; v++) begin
        send_occupancy[p][v] = 0;
        receive_occupancy[p][v] = 0;
        pending_credits[p][v] = 0;
        sent_by_vc[p][v] = 0;
      end
    end
  endfunction

  // Shared routines as class methods, so that Verilator calls them instead of
  // copying them into every caller
  class partner;

    static function automatic int queued(input int p);
      int n;
      n = 0;
      for (int v = 0; v < 8; v++) n += send_queue[p][v].size();
      return n;
    endfunction

    static function automatic int queued_all();
      int n;
      n = 0;
      for (int p = 0; p < 7; p++) n += queued(p);
      return n;
    endfunction

    // Queue a data flit at a partner
    static function automatic void push(input int p, input bit [2:0] vc, input bit [31:0] header, input int inject,
                                        input int bit_a, input int bit_b);
      item_t it;
      it.body = make_body(header);
      it.vc = vc;
      it.inject = inject;
      it.bit_a = bit_a;
      it.bit_b = bit_b;
      send_queue[p][vc].push_back(it);
    endfunction

    static function automatic void push_rogue(input int p, input bit [2:0] vc, input bit [31:0] header);
      item_t it;
      it.body = make_body(header);
      it.vc = vc;
      it.inject = INJ_NONE;
      it.bit_a = 0;
      it.bit_b = 0;
      rogue_queue[p].push_back(it);
    endfunction

    // Seal a data flit and apply its injection
    static function automatic bit [255:0] build_data(input int p, input item_t it, input control_t c,
                                                     output int forced);
      bit [255:0] f;
      control_t k;
      k = c;
      forced = R_OK;
      if (it.inject == INJ_TYPE3) k.kind = KIND_RESERVED;
      f = seal(it.body, k);
      case (it.inject)
        INJ_CTRL1: begin
          f[it.bit_a] = ~f[it.bit_a];
          expect_corrected[p]++;
        end
        INJ_CTRL2: begin
          f[it.bit_a] = ~f[it.bit_a];
          f[it.bit_b] = ~f[it.bit_b];
          expect_fatal[p]++;
          forced = R_FATAL;
        end
        INJ_TYPE3: begin
          expect_fatal[p]++;
          forced = R_FATAL;
        end
        INJ_PAYLOAD: begin
          f[16 + it.bit_a] = ~f[16 + it.bit_a];
          expect_crc[p]++;
          forced = R_CRC;
        end
        INJ_CRC: begin
          f[224 + it.bit_a] = ~f[224 + it.bit_a];
          expect_crc[p]++;
          forced = R_CRC;
        end
        default: ;
      endcase
      return f;
    endfunction

    // Close a partner receiver
    static function automatic void partner_close(input int p);
      partner_open[p] = 0;
      got_ack[p] = 0;
      ack_flag[p] = 1;
      send_total[p] = 0;
      for (int v = 0; v < 8; v++) begin
        send_occupancy[p][v] = 0;
        receive_occupancy[p][v] = 0;
        pending_credits[p][v] = 0;
      end
      closes[p]++;
      credit_order_check[p] = 0;
      void'(mark_may_lose(7'(1 << p), 7'(1 << p), 0));
    endfunction

  endclass

  // Start checking the order of the credits from one Z link, with every credit home
  function automatic void credit_order_start(input int p);
    for (int b = 0; b < 2; b++) begin
      order_credits[p][b] = 0;
      order_freed[p][b] = 0;
      z_freed_times[p - P_ZP][b].delete();
    end
    order_owed[p] = 0;
    order_checked[p] = 0;
    track_z_freed[p - P_ZP] = 1;
    credit_order_check[p] = 1;
  endfunction

  function automatic void credit_order_stop(input int p);
    credit_order_check[p] = 0;
    track_z_freed[p - P_ZP] = 0;
  endfunction

  function automatic int queued(input int p);
    return partner::queued(p);
  endfunction

  function automatic int queued_all();
    return partner::queued_all();
  endfunction

  function automatic void push(input int p, input bit [2:0] vc, input bit [31:0] header, input int inject,
                               input int bit_a, input int bit_b);
    partner::push(p, vc, header, inject, bit_a, bit_b);
  endfunction

  function automatic void push_rogue(input int p, input bit [2:0] vc, input bit [31:0] header);
    partner::push_rogue(p, vc, header);
  endfunction

  function automatic bit [255:0] build_data(input int p, input item_t it, input control_t c, output int forced);
    return partner::build_data(p, it, c, forced);
  endfunction

  function automatic void partner_close(input int p);
    partner::partner_close(p);
  endfunction

endpackage
