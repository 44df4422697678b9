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
  bit hold_ack [7];

  // Cycles from a network credit to the die network's next flit on net_in_valid
  int net_resend_cycles = 1;
  longint net_credit_returns [$];

  // Wire cycles each way on an X or Y link, set before bring-up
  int wire_delay [7] = '{0, 0, 0, 0, 0, 0, 0};
  real core_period_ns = 0.8888;

  // Z credit order check: credits received and slots known to be free, by VC
  real z_tx_resumed_ns = 0.0;
  int order_credits [7][2];
  int order_freed [7][2];
  bit order_owed [7];
  int order_owed_vc [7];
  int order_checked [7];

  // Router outputs are judged only once reset has acted on them
  bit watch_outputs = 0;
  longint core_reset_cycle = 0;

  // Acks that answer the router's present close, and acks still on the wire from an earlier one
  bit fresh_ack_sent [7];
  real fresh_ack_ns [7];
  real ack_times [8][$];
  real last_credit_ns [7];
  real ready_fall_ns [7];
  real ready_rise_ns [7];
  int late_stale_acks [7];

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
      hold_ack[p] = 0;
    end
    net_resend_cycles = 1;
  endfunction

  function automatic bit link_is_up(input int p);
    return partner_open[p] && router_ready[p];
  endfunction

  // Ack only while the router's ready is seen low, and note when
  // Every call builds a flit that goes on the wire.
  function automatic bit ack_bit(input int p);
    bit a;
    a = ack_flag[p] && !router_ready[p] && !hold_ack[p];
    if (a) begin
      ack_times[p].push_back($realtime);
      while ($realtime - ack_times[p][0] > 1000.0) void'(ack_times[p].pop_front());
      if (!fresh_ack_sent[p]) fresh_ack_ns[p] = $realtime;
      fresh_ack_sent[p] = 1;
    end
    return a;
  endfunction

  // Shortest time from a partner's flit to the router's answer as the partner sees it, outside the router
  // The PHY model's queues may pass a Z word up to three cycles early.
  function automatic real wire_round_trip_ns(input int p);
    if (p == P_ZP || p == P_ZM) return real'(delay_rx_words[p] + delay_tx_words[p] - 3) * 1.1420;
    return 2.0 * real'(wire_delay[p]) * core_period_ns;
  endfunction

  // Follow the router's ready as the partner sees it, one wire round trip after the router
  // An ack that answers a close can only be sent once the partner has seen the ready fall, and
  // reaches the router one round trip before the partner can see the ready rise again. A rise
  // seen sooner means the router opened on an ack that answered an earlier close.
  function automatic void follow_ready(input int p, input bit r);
    real round_trip_ns;
    round_trip_ns = wire_round_trip_ns(p);
    if (router_ready[p] && !r) begin
      ready_fall_ns[p] = $realtime;
      foreach (ack_times[p][i]) begin
        if (ack_times[p][i] > $realtime - round_trip_ns + 2.0) late_stale_acks[p]++;
      end
      fresh_ack_sent[p] = 0;
    end else if (!router_ready[p] && r) begin
      ready_rise_ns[p] = $realtime;
      if (watch_outputs && !fresh_ack_sent[p]) begin
        error($sformatf("%s: router opened with no ack sent since its close", port_name(p)));
      end else if (watch_outputs && $realtime - fresh_ack_ns[p] < round_trip_ns) begin
        error($sformatf("%s: router opened %0.1f ns after the first ack that answers its close, %s %0.1f ns",
                        port_name(p), $realtime - fresh_ack_ns[p], "so on an older ack, as the wire round trip is",
                        round_trip_ns));
      end
    end
    router_ready[p] = r;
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
      fresh_ack_sent[p] = 0;
      fresh_ack_ns[p] = 0.0;
      ack_times[p].delete();
      ready_fall_ns[p] = 0.0;
      ready_rise_ns[p] = 0.0;
      last_credit_ns[p] = -1.0e6;
      late_stale_acks[p] = 0;
      net_credit_returns.delete();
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
      if (p == P_NET) net_credit_returns.delete();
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
