// Z link partner die

`timescale 1ns/1ps

module rtr_z_partner #(
  parameter int PORT = 5
) (
  input logic rx_clk,
  input logic tx_clk
);

  import rtr_tb_pkg::*;
  import rtr_ref_model::*;
  import rtr_bench_pkg::*;
  import rtr_phy_link_pkg::*;

  // Transmit side state, on the receive clock of the router
  bit send_phase = 0;
  bit [255:0] current = '0;
  int credit_next = 0;
  int vc_next = 0;

  // Receive side state, on the transmit clock of the router
  bit receive_phase = 0;
  int train_count = 0;
  bit [127:0] first_half = '0;
  int drain_next = 0;
  bit trace_words = 0;

  initial trace_words = $test$plusargs("trace_z");

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // Compose the next flit toward the router
  function automatic bit [255:0] compose();
    control_t c;
    bit [255:0] f;
    int forced;
    bit up;
    bit cr_valid;
    bit [2:0] cr_vc;
    int pick;
    up = link_is_up(PORT);
    cr_valid = 0;
    cr_vc = 0;
    pick = -1;
    if (rogue[PORT] && rogue_queue[PORT].size() > 0) begin
      item_t it;
      it = rogue_queue[PORT].pop_front();
      c = make_control(KIND_DATA, it.vc, 0, 0, partner_open[PORT], ack_bit(PORT));
      f = seal(it.body, c);
      sent(f, int'(tag_of(it.body)), PORT, it.vc, rogue_reason[PORT]);
      if (rogue_reason[PORT] == R_OVERFLOW) expect_discard[PORT]++;
      if (rogue_reason[PORT] == R_FATAL) expect_fatal[PORT]++;
      return f;
    end
    if (!up) begin
      c = make_control(KIND_TRAIN, 3'd0, 0, 0, partner_open[PORT], ack_bit(PORT));
      return seal(train_body(), c);
    end
    for (int i = 0; i < 2; i++) begin
      int v;
      v = 4 + (credit_next + i) % 2;
      if (pending_credits[PORT][v] > 0) begin
        cr_valid = 1;
        cr_vc = 3'(v);
        pending_credits[PORT][v]--;
        credit_next = v + 1;
        last_credit_ns[PORT] = $realtime;
        break;
      end
    end
    if (enable_tx[PORT] && null_inject[PORT].size() == 0 && chance(send_pct[PORT])) begin
      for (int i = 0; i < 2; i++) begin
        int v;
        v = 4 + (vc_next + i) % 2;
        if (send_queue[PORT][v].size() > 0 && send_occupancy[PORT][v] < 64) begin
          pick = v;
          break;
        end
      end
    end
    if (pick >= 0) begin
      item_t it;
      it = send_queue[PORT][pick].pop_front();
      c = make_control(KIND_DATA, 3'(pick), cr_valid, cr_vc, partner_open[PORT], ack_bit(PORT));
      f = build_data(PORT, it, c, forced);
      sent(f, int'(tag_of(it.body)), PORT, 3'(pick), forced);
      send_occupancy[PORT][pick]++;
      data_sent[PORT]++;
      sent_by_vc[PORT][pick]++;
      vc_next = pick + 1;
      return f;
    end
    c = make_control(KIND_NULL, 3'd0, cr_valid, cr_vc, partner_open[PORT], ack_bit(PORT));
    f = seal('0, c);
    if (null_inject[PORT].size() > 0) begin
      bit [15:0] mask;
      mask = null_inject[PORT].pop_front();
      f[15:0] = f[15:0] ^ mask;
      if ($countones(mask) == 1) expect_corrected[PORT]++;
      else expect_fatal[PORT]++;
    end
    return f;
  endfunction

  function automatic bit [127:0] next_word();
    if (!send_phase) begin
      current = compose();
      send_phase = 1;
      return current[127:0];
    end
    send_phase = 0;
    return current[255:128];
  endfunction

  // Keep the receive delay line filled
  always @(posedge rx_clk) begin
    if (PORT == P_ZP) begin
      while (rx_words_p.size() < delay_rx_words[PORT]) rx_words_p.push_back(next_word());
    end else begin
      while (rx_words_m.size() < delay_rx_words[PORT]) rx_words_m.push_back(next_word());
    end
  end

  function automatic bit train_first_half(input bit [127:0] w);
    decoded_t d;
    d = secded_decode(w[15:0]);
    return w[127:32] == PATTERN_A && !d.uncorrectable && d.data[1:0] == KIND_TRAIN;
  endfunction

  // Check that credits of the two VCs take turns while both are owed
  // A slot counts as free once its flit was delivered longer ago than the credit
  // loop takes: the freed count crossing, one credit slot and the PHY delay line.
  function automatic void credit_order(input bit [2:0] cr_vc);
    real cutoff;
    int a;
    int b;
    cutoff = $realtime - real'(delay_tx_words[PORT] + 16) * 1.1428;
    for (int v = 0; v < 2; v++) begin
      while (z_freed_times[PORT - P_ZP][v].size() > 0 && z_freed_times[PORT - P_ZP][v][0] <= cutoff) begin
        void'(z_freed_times[PORT - P_ZP][v].pop_front());
        order_freed[PORT][v]++;
      end
    end
    a = int'(cr_vc[0]);
    b = 1 - a;
    if (order_owed[PORT] && a != order_owed_vc[PORT]) begin
      error($sformatf("%s: credit for vc %0d while vc %0d had its turn (%0d of its flits delivered, %0d credited)",
                      port_name(PORT), 4 + a, 4 + b, order_freed[PORT][b], order_credits[PORT][b]));
    end
    order_credits[PORT][a]++;
    order_checked[PORT]++;
    order_owed[PORT] = order_freed[PORT][b] > order_credits[PORT][b] && cutoff >= z_tx_resumed_ns;
    order_owed_vc[PORT] = b;
  endfunction

  // Lose alignment after a fault of the router's transmitter
  function automatic void unlock(input string why);
    if (!disturb_ok[PORT]) error($sformatf("%s: %s", port_name(PORT), why));
    locked[PORT] = 0;
    train_count = 0;
    receive_phase = 0;
    if (partner_open[PORT]) partner_close(PORT);
  endfunction

  // Check one flit from the router
  function automatic void take_flit(input bit [255:0] f);
    decoded_t d;
    control_t c;
    bit r;
    d = secded_decode(f[15:0]);
    if (d.corrected) begin
      unlock($sformatf("router sent a corrected control field %h", f[15:0]));
      return;
    end
    if (!crc_good(f)) begin
      if (!d.uncorrectable && d.data[1:0] == KIND_DATA) partner_cut(f);
      unlock("router sent a bad CRC");
      return;
    end
    c = control_t'(d.data);
    r = c.ready;
    if (router_ready[PORT] && !r) begin
      if (partner_open[PORT]) partner_close(PORT);
      else void'(mark_may_lose(7'(1 << PORT), 7'(1 << PORT), 0));
    end
    follow_ready(PORT, r);
    if (!r && c.kind != KIND_TRAIN) error($sformatf("%s: router sent type %0d with its receiver closed",
                                                   port_name(PORT), c.kind));
    if (c.kind == KIND_TRAIN) begin
      bit [255:0] expected;
      expected = train_body();
      if (f[223:16] != expected[223:16]) error($sformatf("%s: training flit body wrong", port_name(PORT)));
    end
    if (c.cr_valid && link_is_up(PORT)) begin
      if (c.cr_vc != 3'd4 && c.cr_vc != 3'd5) begin
        error($sformatf("%s: credit for vc %0d", port_name(PORT), c.cr_vc));
      end else if (send_occupancy[PORT][c.cr_vc] == 0) begin
        error($sformatf("%s: credit for vc %0d with no flit outstanding", port_name(PORT), c.cr_vc));
      end else begin
        send_occupancy[PORT][c.cr_vc]--;
        if (credit_order_check[PORT]) credit_order(c.cr_vc);
      end
    end
    if (c.kind == KIND_DATA) begin
      if (c.ack) error($sformatf("%s: router sent a data flit with ack", port_name(PORT)));
      if (link_is_up(PORT)) begin
        if (c.vc != 3'd4 && c.vc != 3'd5) begin
          error($sformatf("%s: router sent data on vc %0d", port_name(PORT), c.vc));
        end else if (receive_occupancy[PORT][c.vc] >= 64) begin
          error($sformatf("%s: router overflowed vc %0d", port_name(PORT), c.vc));
        end else begin
          receive_occupancy[PORT][c.vc]++;
        end
        data_received[PORT]++;
        arrive(PORT, f);
      end else begin
        if (!partner_open[PORT] && got_ack[PORT]) begin
          error($sformatf("%s: router sent data after its ack", port_name(PORT)));
        end
        partner_dropped(PORT, f);
      end
    end
    if (c.ack && !partner_open[PORT]) got_ack[PORT] = 1;
    if (!partner_open[PORT] && got_ack[PORT] && locked[PORT] && !hold_closed[PORT]) partner_open[PORT] = 1;
    if (partner_open[PORT] && router_ready[PORT]) ack_flag[PORT] = 0;
  endfunction

  // Align to the router's words and decode flits
  function automatic void take_word(input bit [127:0] w);
    if (trace_words) $display("%0.1f ns %s word %h locked %0d phase %0d", $realtime, port_name(PORT), w, locked[PORT],
                              receive_phase);
    if (!locked[PORT]) begin
      if (!receive_phase) begin
        if (train_first_half(w)) begin
          train_count++;
          first_half = w;
          receive_phase = 1;
          if (train_count == 4) locked[PORT] = 1;
        end else begin
          train_count = 0;
        end
      end else begin
        receive_phase = 0;
      end
      return;
    end
    if (!receive_phase) begin
      decoded_t d;
      d = secded_decode(w[15:0]);
      if (d.uncorrectable) begin
        unlock($sformatf("router sent an uncorrectable control field %h", w[15:0]));
        return;
      end
      first_half = w;
      receive_phase = 1;
    end else begin
      receive_phase = 0;
      take_flit({w, first_half});
    end
  endfunction

  always @(posedge tx_clk) begin
    if (request_unlock[PORT]) begin
      locked[PORT] = 0;
      train_count = 0;
      receive_phase = 0;
      request_unlock[PORT] = 0;
    end
    if (request_close[PORT]) begin
      partner_close(PORT);
      request_close[PORT] = 0;
    end
    if (PORT == P_ZP) begin
      while (tx_words_p.size() > delay_tx_words[PORT]) begin
        bit [127:0] w;
        w = tx_words_p.pop_front();
        if (watch_outputs) take_word(w);
      end
    end else begin
      while (tx_words_m.size() > delay_tx_words[PORT]) begin
        bit [127:0] w;
        w = tx_words_m.pop_front();
        if (watch_outputs) take_word(w);
      end
    end
    if (!partner_open[PORT] && got_ack[PORT] && locked[PORT] && !hold_closed[PORT]) partner_open[PORT] = 1;

    // Free receive slots
    if (!hold_drain[PORT] && chance(drain_pct[PORT])) begin
      for (int i = 0; i < 2; i++) begin
        int v;
        v = 4 + (drain_next + i) % 2;
        if (receive_occupancy[PORT][v] > 0) begin
          receive_occupancy[PORT][v]--;
          pending_credits[PORT][v]++;
          drain_next = v + 1;
          break;
        end
      end
    end
  end

endmodule
