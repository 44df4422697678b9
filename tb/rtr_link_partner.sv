// Inner and network link partner

`timescale 1ns/1ps

module rtr_link_partner #(
  parameter int PORT = 0,
  parameter bit NET = 1'b0
) (
  input  logic         clk,
  output logic         in_valid,
  output logic [255:0] in_flit,
  input  logic         out_valid,
  input  logic [255:0] out_flit,
  input  logic         ready,
  output logic         peer_ready,
  input  logic         credit_out_valid,
  input  logic [2:0]   credit_out_vc,
  output logic         credit_in_valid,
  output logic [2:0]   credit_in_vc
);

  import rtr_tb_pkg::*;
  import rtr_ref_model::*;
  import rtr_bench_pkg::*;

  bit ready_before = 0;
  bit ready_earlier = 0;
  bit ready_announce = 0;
  int ready_low_cycles = 0;
  int drain_next = 0;
  int credit_next = 0;
  int vc_next = 0;

  initial begin
    in_valid = 0;
    in_flit = '0;
    peer_ready = 0;
    credit_in_valid = 0;
    credit_in_vc = 0;
  end

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // Wire toward the router and back, wire_delay cycles each way
  typedef struct {
    bit valid;
    bit [255:0] flit;
    bit ready;
  } wire_t;

  wire_t to_router [$];
  wire_t from_router [$];
  wire_t seen;
  wire_t next;

  // Check one flit from the router
  function automatic void receive();
    decoded_t d;
    control_t c;
    d = secded_decode(seen.flit[15:0]);
    if (d.corrected || d.uncorrectable) begin
      error($sformatf("%s: router sent a bad control field %h", port_name(PORT), seen.flit[15:0]));
      return;
    end
    if (!crc_good(seen.flit)) error($sformatf("%s: router sent a bad CRC", port_name(PORT)));
    c = control_t'(d.data);
    if (c.ready != seen.ready && c.ready != ready_earlier) begin
      error($sformatf("%s: ready bit %0d in the header, ready port %0d", port_name(PORT), c.ready, seen.ready));
    end
    if (c.kind != KIND_NULL && c.kind != KIND_DATA) begin
      error($sformatf("%s: router sent flit type %0d", port_name(PORT), c.kind));
      return;
    end
    if (NET && c.cr_valid) error("net: router sent a credit field on the egress");
    if (!NET && c.cr_valid && link_is_up(PORT)) begin
      if (send_occupancy[PORT][c.cr_vc] == 0) begin
        error($sformatf("%s: credit for vc %0d with no flit outstanding", port_name(PORT), c.cr_vc));
      end else begin
        send_occupancy[PORT][c.cr_vc]--;
      end
    end
    if (c.kind == KIND_DATA) begin
      if (c.ack) error($sformatf("%s: router sent a data flit with ack", port_name(PORT)));
      if (link_is_up(PORT)) begin
        if (!may_send(receive_occupancy[PORT], int'(c.vc))) begin
          error($sformatf("%s: router overflowed vc %0d (occupancy %0d)", port_name(PORT), c.vc,
                          receive_occupancy[PORT][c.vc]));
        end
        receive_occupancy[PORT][c.vc]++;
        data_received[PORT]++;
        arrive(PORT, seen.flit);
      end else begin
        if (!partner_open[PORT] && got_ack[PORT]) begin
          error($sformatf("%s: router sent data after its ack", port_name(PORT)));
        end else if (ready_low_cycles > 3) begin
          error($sformatf("%s: router sent data with its ready low", port_name(PORT)));
        end
        partner_dropped(PORT, seen.flit);
      end
    end
    if (c.ack && !partner_open[PORT]) got_ack[PORT] = 1;
  endfunction

  // Free receive slots and queue their credits
  function automatic void drain();
    if (hold_drain[PORT] || !chance(drain_pct[PORT])) return;
    for (int i = 0; i < 8; i++) begin
      int v;
      v = (drain_next + i) % 8;
      if (receive_occupancy[PORT][v] > 0) begin
        receive_occupancy[PORT][v]--;
        if (NET) begin
          credit_in_valid <= 1;
          credit_in_vc <= 3'(v);
        end else begin
          pending_credits[PORT][v]++;
        end
        drain_next = v + 1;
        return;
      end
    end
  endfunction

  // Choose and drive the next flit
  function automatic void send();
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
    if (!NET && up) begin
      for (int i = 0; i < 8; i++) begin
        int v;
        v = (credit_next + i) % 8;
        if (pending_credits[PORT][v] > 0) begin
          cr_valid = 1;
          cr_vc = 3'(v);
          break;
        end
      end
    end
    if (NET && garbage_credit[PORT]) begin
      cr_valid = chance(50);
      cr_vc = 3'($urandom);
    end
    next.valid = 0;
    if (rogue[PORT] && rogue_queue[PORT].size() > 0) begin
      item_t it;
      it = rogue_queue[PORT].pop_front();
      c = make_control(KIND_DATA, it.vc, 0, 0, partner_open[PORT], ack_bit(PORT));
      f = seal(it.body, c);
      sent(f, int'(tag_of(it.body)), PORT, it.vc, R_CLOSED);
      next.valid = 1;
      next.flit = f;
      return;
    end
    if (up && enable_tx[PORT] && null_inject[PORT].size() == 0 && chance(send_pct[PORT])) begin
      for (int i = 0; i < 8; i++) begin
        int v;
        v = (vc_next + i) % 8;
        if (send_queue[PORT][v].size() > 0) begin
          if (NET ? (send_total[PORT] < 8) : may_send(send_occupancy[PORT], v)) begin
            pick = v;
            break;
          end
        end
      end
    end
    if (!NET && cr_valid && pick >= 0) begin
      pending_credits[PORT][cr_vc]--;
      credit_next = int'(cr_vc) + 1;
      last_credit_ns[PORT] = $realtime;
    end
    if (pick >= 0) begin
      item_t it;
      it = send_queue[PORT][pick].pop_front();
      c = make_control(KIND_DATA, 3'(pick), cr_valid, cr_vc, partner_open[PORT], ack_bit(PORT));
      f = build_data(PORT, it, c, forced);
      sent(f, int'(tag_of(it.body)), PORT, 3'(pick), forced);
      if (NET) send_total[PORT]++;
      else send_occupancy[PORT][pick]++;
      data_sent[PORT]++;
      vc_next = pick + 1;
      next.valid = 1;
      next.flit = f;
    end else if ((cr_valid && !NET) || (ack_flag[PORT] && !router_ready[PORT]) || null_inject[PORT].size() > 0 ||
                 chance(null_pct[PORT])) begin
      if (!NET && cr_valid) begin
        pending_credits[PORT][cr_vc]--;
        credit_next = int'(cr_vc) + 1;
        last_credit_ns[PORT] = $realtime;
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
      next.valid = 1;
      next.flit = f;
    end
  endfunction

  always @(posedge clk) begin
    bit r;
    bit changed;
    wire_t w;
    w.valid = out_valid;
    w.flit = out_flit;
    w.ready = ready;
    from_router.push_back(w);
    seen = '{default: 0};
    while (from_router.size() > wire_delay[PORT]) seen = from_router.pop_front();
    r = seen.ready;
    changed = r != ready_before;
    credit_in_valid <= 0;

    // Follow the router's ready
    if (ready_before && !r) begin
      if (partner_open[PORT]) partner_close(PORT);
      else void'(mark_may_lose(7'(1 << PORT), 7'(1 << PORT), 0));
    end
    follow_ready(PORT, r);
    ready_low_cycles = r ? 0 : ready_low_cycles + 1;
    ready_earlier = ready_before;
    ready_before = r;
    if (request_close[PORT]) begin
      partner_close(PORT);
      request_close[PORT] = 0;
    end

    // Expect each change of the ready port in the header of the next flit, as ready travels with the flits
    // A reset of the core domain clears the link output register as it lowers ready.
    if (ready_announce && watch_outputs && cycle - core_reset_cycle > longint'(wire_delay[PORT] + 5)) begin
      decoded_t d;
      control_t c;
      d = secded_decode(seen.flit[15:0]);
      c = control_t'(d.data);
      if (!seen.valid || c.ready != ready_earlier) begin
        error($sformatf("%s: router ready went to %0d with no flit that carries it", port_name(PORT), ready_earlier));
      end
    end
    ready_announce = changed;

    // Take the router's flit and credits
    if (seen.valid && watch_outputs) receive();
    if (NET && credit_out_valid && watch_outputs) begin
      if (link_is_up(PORT)) begin
        if (send_total[PORT] == net_credit_returns.size()) begin
          error("net: ingress credit returned with no flit outstanding");
        end else begin
          net_credit_returns.push_back(cycle + longint'(net_resend_cycles) - 1);
        end
      end
    end

    // Take returned credits into use, so that the next flit leaves net_resend_cycles after its credit
    while (NET && net_credit_returns.size() > 0 && net_credit_returns[0] <= cycle) begin
      void'(net_credit_returns.pop_front());
      send_total[PORT]--;
    end

    // Open after the router's ack
    if (!partner_open[PORT] && got_ack[PORT] && !hold_closed[PORT]) partner_open[PORT] = 1;
    if (partner_open[PORT] && r) ack_flag[PORT] = 0;

    drain();
    send();
    next.ready = partner_open[PORT];
    to_router.push_back(next);
    w = '{default: 0};
    while (to_router.size() > wire_delay[PORT]) w = to_router.pop_front();
    in_valid <= w.valid;
    in_flit <= w.flit;
    peer_ready <= w.ready;
  end

endmodule
