// Router reference model and scoreboard

`timescale 1ns/1ps

package rtr_ref_model;

  import rtr_tb_pkg::*;

  // Port codes
  localparam int P_XP = 0;
  localparam int P_XM = 1;
  localparam int P_YP = 2;
  localparam int P_YM = 3;
  localparam int P_NET = 4;
  localparam int P_ZP = 5;
  localparam int P_ZM = 6;

  // Route results
  localparam int R_OK = 0;
  localparam int R_ILLEGAL_CLASS = 1;
  localparam int R_CLASS3_Z = 2;
  localparam int R_CLASS3_TABLE = 3;
  localparam int R_TABLE_RANGE = 4;
  localparam int R_TABLE_INVALID = 5;
  localparam int R_PORT7 = 6;
  localparam int R_DOWN = 7;
  localparam int R_CRC = 8;
  localparam int R_FATAL = 9;
  localparam int R_CLOSED = 10;
  localparam int R_OVERFLOW = 11;

  // Scoreboard states
  localparam int S_EXPECT = 0;
  localparam int S_MAY_LOSE = 1;
  localparam int S_DROP = 2;
  localparam int S_ARRIVED = 3;
  localparam int S_SKIPPED = 4;

  // Configuration mirror
  int table_entries = 72;
  bit [1:0] my_x;
  bit [1:0] my_y;
  bit [2:0] my_z;
  bit [1:0] x_lo;
  bit [1:0] x_hi;
  bit [1:0] y_lo;
  bit [1:0] y_hi;
  bit wrap_x;
  bit wrap_y;
  bit [4:0] route_table [128];
  bit [6:0] link_down;

  // Error log
  int error_count = 0;
  string first_error = "";
  longint cycle = 0;

  function automatic void error(input string text);
    error_count++;
    if (error_count == 1) first_error = text;
    if (error_count <= 30) $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void config_reset();
    my_x = 0;
    my_y = 0;
    my_z = 0;
    x_lo = 0;
    x_hi = 3;
    y_lo = 0;
    y_hi = 3;
    wrap_x = 1;
    wrap_y = 1;
    link_down = 0;
    for (int i = 0; i < 128; i++) route_table[i] = 0;
  endfunction

  function automatic bit in_range(input bit [1:0] v, input bit [1:0] lo, input bit [1:0] hi);
    if (lo <= hi) return v >= lo && v <= hi;
    return v >= lo || v <= hi;
  endfunction

  // Pick the way inside the box in one dimension, 1 for +
  // Without wrap, compare offsets from the low edge of the box, because a box
  // that runs through 3 to 0 must not be left on the way to the destination.
  function automatic bit box_plus(input bit [1:0] dest, input bit [1:0] mine, input bit [1:0] lo, input bit wrap);
    bit [1:0] dest_offset;
    bit [1:0] mine_offset;
    if (wrap) return 2'(dest - mine) == 1 || 2'(dest - mine) == 2;
    dest_offset = dest - lo;
    mine_offset = mine - lo;
    return dest_offset > mine_offset;
  endfunction

  // Dateline crossing of one hop out of this die
  function automatic bit crosses(input int port);
    case (port)
      P_XP: return my_x == 3;
      P_XM: return my_x == 0;
      P_YP: return my_y == 3;
      P_YM: return my_y == 0;
      P_ZP: return my_z == 7;
      P_ZM: return my_z == 0;
      default: return 0;
    endcase
  endfunction

  // Hop continues the arrival dimension and direction. A Z pass-through is taken
  // to continue the ring like an inner hop, so it keeps a dateline of 1.
  function automatic bit continues(input int in_port, input int out_port);
    case (in_port)
      P_XM: return out_port == P_XP;
      P_XP: return out_port == P_XM;
      P_YM: return out_port == P_YP;
      P_YP: return out_port == P_YM;
      P_ZM: return out_port == P_ZP;
      P_ZP: return out_port == P_ZM;
      default: return 0;
    endcase
  endfunction

  // A Z flit that turns back or leaves the die's column before its board
  function automatic bit z_off_course(input int src, input bit [31:0] header);
    bit [2:0] d;
    if (src != P_ZP && src != P_ZM) return 0;
    if (header[22:20] == my_z) return 0;
    if (header[17:16] != my_x || header[19:18] != my_y) return 1;
    d = header[22:20] - my_z;
    return (src == P_ZM) ? (d > 4) : (d < 5);
  endfunction

  function automatic int z_direction(input bit [2:0] dz);
    bit [2:0] d;
    d = dz - my_z;
    return (d >= 1 && d <= 4) ? P_ZP : P_ZM;
  endfunction

  // Scoreboard entries
  typedef struct {
    bit [255:0] flit;
    int src;
    bit [2:0] src_vc;
    int port;
    bit [2:0] vc;
    int state;
    int reason;
    longint sent_cycle;
    longint arrive_cycle;
    bit down_risk;
    bit partner_drop;
    bit cut;
  } entry_t;

  entry_t entries [int];
  int outstanding [int];
  int order [int][$];
  int sent_count = 0;
  int arrived_count = 0;
  int dropped_count = 0;
  int lost_allowed = 0;
  int next_tag = 1;

  // Delivery times of flits from each Z partner by VC, while the partner checks
  // the order of its credits; a delivered flit has left its receive queue
  bit track_z_freed [2];
  real z_freed_times [2][2][$];

  // Expected counter values since the last clear, by port
  int expect_crc [7];
  int expect_corrected [7];
  int expect_fatal [7];
  int expect_discard [7];
  int expect_down_discards = 0;
  int down_risk_dropped = 0;

  function automatic void clear_expected();
    for (int p = 0; p < 7; p++) begin
      expect_crc[p] = 0;
      expect_corrected[p] = 0;
      expect_fatal[p] = 0;
      expect_discard[p] = 0;
    end
    expect_down_discards = 0;
    down_risk_dropped = 0;
  endfunction

  function automatic int new_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic int order_key(input int src, input bit [2:0] src_vc, input int port);
    return (src * 8 + int'(src_vc)) * 8 + port;
  endfunction

  // Flits of a source held in a buffer that a close must flush, but for the
  // oldest few of each VC, which may already have left the buffer
  function automatic int expect_flushed(input int src, input int keep);
    int held [$];
    int kept [8];
    for (int v = 0; v < 8; v++) kept[v] = 0;
    foreach (outstanding[tag]) begin
      if (entries[tag].src == src && entries[tag].state != S_ARRIVED) begin
        if (kept[entries[tag].src_vc] < keep) kept[entries[tag].src_vc]++;
        else held.push_back(tag);
      end
    end
    foreach (held[i]) begin
      entries[held[i]].state = S_DROP;
      entries[held[i]].reason = R_CLOSED;
      outstanding.delete(held[i]);
      dropped_count++;
    end
    return held.size();
  endfunction

  function automatic int outstanding_total();
    return outstanding.num();
  endfunction

  // Header fields of a flit
  function automatic bit [31:0] make_header(input bit [1:0] dx, input bit [1:0] dy, input bit [2:0] dz,
                                            input bit [6:0] region, input bit poison);
    bit [31:0] h;
    h = '0;
    h[17:16] = dx;
    h[19:18] = dy;
    h[22:20] = dz;
    h[29:23] = region;
    h[30] = poison;
    return h;
  endfunction

  // Shared routines as class methods, so that Verilator calls them instead of
  // copying them into every caller
  class model;

    // Route one flit
    static function automatic void route(input int in_port, input bit [2:0] in_vc, input bit [31:0] header,
                                         output int reason, output int out_port, output bit [2:0] out_vc);
      bit [1:0] cls;
      bit [1:0] out_cls;
      bit dateline;
      bit from_z;
      bit [1:0] dx;
      bit [1:0] dy;
      bit [2:0] dz;
      bit [6:0] region;
      cls = in_vc[2:1];
      dx = header[17:16];
      dy = header[19:18];
      dz = header[22:20];
      region = header[29:23];
      from_z = in_port == P_ZP || in_port == P_ZM;
      reason = R_OK;
      out_port = 7;
      out_vc = 0;
      out_cls = cls;
      dateline = 0;
      if ((!from_z && cls == 2) || (in_port == P_NET && cls == 3)) begin
        reason = R_ILLEGAL_CLASS;
        return;
      end
      if (from_z && dz != my_z) begin
        out_port = (in_port == P_ZM) ? P_ZP : P_ZM;
        out_cls = 2;
        dateline = crosses(out_port) || in_vc[0];
      end else if (dx == my_x && dy == my_y) begin
        if (dz == my_z) begin
          out_port = P_NET;
          out_cls = from_z ? 2'd3 : cls;
          dateline = 0;
        end else begin
          if (!from_z && cls == 3) begin
            reason = R_CLASS3_Z;
            return;
          end
          out_port = z_direction(dz);
          out_cls = 2;
          dateline = crosses(out_port) || (continues(in_port, out_port) && in_vc[0]);
        end
      end else if (in_range(dx, x_lo, x_hi) && in_range(dy, y_lo, y_hi)) begin
        if (dx != my_x) begin
          out_port = box_plus(dx, my_x, x_lo, wrap_x) ? P_XP : P_XM;
        end else begin
          out_port = box_plus(dy, my_y, y_lo, wrap_y) ? P_YP : P_YM;
        end
        out_cls = from_z ? 2'd3 : cls;
        dateline = crosses(out_port) || (continues(in_port, out_port) && in_vc[0]);
      end else begin
        bit [4:0] entry;
        if (from_z || cls == 3) begin
          reason = R_CLASS3_TABLE;
          return;
        end
        if (int'(region) >= table_entries) begin
          reason = R_TABLE_RANGE;
          return;
        end
        entry = route_table[region];
        if (!entry[4]) begin
          reason = R_TABLE_INVALID;
          return;
        end
        if (entry[2:0] == 3'd7) begin
          reason = R_PORT7;
          return;
        end
        out_port = int'(entry[2:0]);
        if (out_port == P_ZP || out_port == P_ZM) begin
          out_cls = 2;
          dateline = crosses(out_port);
        end else begin
          out_cls = (cls == 0 && entry[3]) ? 2'd1 : cls;
          dateline = crosses(out_port) || (continues(in_port, out_port) && in_vc[0]);
        end
      end
      out_vc = {out_cls, dateline};
    endfunction

    // Record a data flit put on a link toward the router
    static function automatic void sent(input bit [255:0] f, input int tag, input int src, input bit [2:0] src_vc,
                                        input int forced);
      entry_t e;
      if (entries.exists(tag)) begin
        error($sformatf("bench: tag %0d sent twice", tag));
        return;
      end
      e.flit = f;
      e.src = src;
      e.src_vc = src_vc;
      e.sent_cycle = cycle;
      e.arrive_cycle = -1;
      e.down_risk = 0;
      e.partner_drop = 0;
      e.cut = 0;
      e.port = 7;
      e.vc = 0;
      if (forced != R_OK) begin
        e.reason = forced;
        e.state = S_DROP;
      end else begin
        route(src, src_vc, f[31:0], e.reason, e.port, e.vc);
        if (e.reason != R_OK) begin
          e.state = S_DROP;
          expect_discard[src]++;
        end else if (link_down[e.port]) begin
          e.reason = R_DOWN;
          e.state = S_DROP;
          expect_down_discards++;
        end else begin
          e.state = S_EXPECT;
        end
      end
      entries[tag] = e;
      sent_count++;
      if (e.state == S_EXPECT) begin
        outstanding[tag] = 1;
        order[order_key(src, src_vc, e.port)].push_back(tag);
      end else begin
        dropped_count++;
      end
    endfunction

    // Check a data flit leaving the router
    static function automatic void arrive(input int port, input bit [255:0] f);
      int tag;
      int key;
      entry_t e;
      bit [2:0] vc;
      tag = int'(tag_of(f));
      vc = f[4:2];
      if (!tag_consistent(f) || !entries.exists(tag)) begin
        error($sformatf("%s: unknown or corrupt flit tag %0d arrived (header %h)", port_name(port), tag, f[31:0]));
        return;
      end
      e = entries[tag];
      if (e.state == S_ARRIVED) begin
        error($sformatf("%s: flit %0d duplicated (first at cycle %0d)", port_name(port), tag, e.arrive_cycle));
        return;
      end
      if (e.state == S_DROP) begin
        error($sformatf("%s: flit %0d from %s should have been dropped (%s) but arrived", port_name(port), tag,
                        port_name(e.src), reason_name(e.reason)));
        entries[tag].state = S_ARRIVED;
        return;
      end
      if (e.state == S_SKIPPED) begin
        error($sformatf("%s: flit %0d from %s vc %0d arrived after a later flit of its stream", port_name(port), tag,
                        port_name(e.src), e.src_vc));
        entries[tag].state = S_ARRIVED;
        return;
      end
      if (port != e.port) begin
        error($sformatf("flit %0d from %s vc %0d header %h left on %s, expected %s", tag, port_name(e.src), e.src_vc,
                        e.flit[31:16], port_name(port), port_name(e.port)));
      end else if (vc != e.vc) begin
        error($sformatf("flit %0d from %s vc %0d header %h left on %s with vc %0d, expected vc %0d", tag,
                        port_name(e.src), e.src_vc, e.flit[31:16], port_name(port), vc, e.vc));
      end
      if (f[223:16] != e.flit[223:16]) begin
        error($sformatf("%s: flit %0d corrupted (header %h sent %h)", port_name(port), tag, f[31:16], e.flit[31:16]));
      end
      key = order_key(e.src, e.src_vc, e.port);
      while (order[key].size() > 0 && order[key][0] != tag) begin
        int older;
        older = order[key].pop_front();
        if (entries[older].state == S_EXPECT) begin
          error($sformatf("%s: flit %0d from %s vc %0d overtaken by flit %0d (lost or reordered)", port_name(port),
                          older, port_name(e.src), e.src_vc, tag));
        end
        if (entries[older].state == S_EXPECT || entries[older].state == S_MAY_LOSE) begin
          entries[older].state = S_SKIPPED;
          if (entries[older].down_risk) down_risk_dropped++;
          outstanding.delete(older);
          lost_allowed++;
        end
      end
      if (order[key].size() > 0) void'(order[key].pop_front());
      if ((e.src == P_ZP || e.src == P_ZM) && track_z_freed[e.src - P_ZP] && e.src_vc[2:1] == 2'd2) begin
        z_freed_times[e.src - P_ZP][e.src_vc[0]].push_back($realtime);
      end
      entries[tag].state = S_ARRIVED;
      entries[tag].arrive_cycle = cycle;
      outstanding.delete(tag);
      arrived_count++;
    endfunction

    // A flit that a closed partner dropped
    static function automatic void partner_dropped(input int port, input bit [255:0] f);
      int tag;
      tag = int'(tag_of(f));
      if (!entries.exists(tag)) begin
        error($sformatf("%s: unknown flit %0d sent to a closed receiver", port_name(port), tag));
        return;
      end
      if (entries[tag].state == S_EXPECT || entries[tag].state == S_MAY_LOSE) begin
        entries[tag].state = S_SKIPPED;
        entries[tag].partner_drop = 1;
        if (entries[tag].down_risk) down_risk_dropped++;
        outstanding.delete(tag);
        lost_allowed++;
      end
    endfunction

    // A flit whose first half reached a Z partner, cut off by a transmit reset
    static function automatic void partner_cut(input bit [255:0] f);
      int tag;
      tag = int'(tag_of(f));
      if (tag_consistent(f) && entries.exists(tag)) entries[tag].cut = 1;
    endfunction

    // Flits for one output, among the tags first to last, that never left the router. Those
    // the router counts as flushed at that output when no other link closed. A flit cut off
    // on a Z link is counted apart, because it left the router only in part.
    static function automatic void lost_toward(input int port, input int first, input int last, output int lost,
                                               output int cut);
      lost = 0;
      cut = 0;
      for (int tag = first; tag <= last; tag++) begin
        if (!entries.exists(tag) || entries[tag].port != port) continue;
        if (entries[tag].state == S_ARRIVED || entries[tag].state == S_DROP || entries[tag].partner_drop) continue;
        if (entries[tag].cut) cut++;
        else lost++;
      end
    endfunction

    // Outstanding flits that a link or reset event may drop
    static function automatic int mark_may_lose(input bit [6:0] sources, input bit [6:0] outputs, input bit down);
      int marked;
      marked = 0;
      foreach (outstanding[tag]) begin
        if (entries[tag].state == S_EXPECT && (sources[entries[tag].src] || outputs[entries[tag].port])) begin
          entries[tag].state = S_MAY_LOSE;
          entries[tag].down_risk = down;
          marked++;
        end
      end
      return marked;
    endfunction

    static function automatic int outstanding_count();
      int n;
      n = 0;
      foreach (outstanding[tag]) begin
        if (entries[tag].state == S_EXPECT) n++;
      end
      return n;
    endfunction

    // Give up on may-lose flits and report lost ones
    static function automatic void final_check();
      int reported;
      reported = 0;
      foreach (outstanding[tag]) begin
        if (entries[tag].state == S_EXPECT) begin
          if (reported < 8) begin
            error($sformatf("flit %0d from %s vc %0d header %h to %s vc %0d lost (sent cycle %0d)", tag,
                            port_name(entries[tag].src), entries[tag].src_vc, entries[tag].flit[31:16],
                            port_name(entries[tag].port), entries[tag].vc, entries[tag].sent_cycle));
          end
          reported++;
        end else begin
          if (entries[tag].down_risk) down_risk_dropped++;
          lost_allowed++;
        end
      end
      if (reported > 8) error($sformatf("%0d flits lost in all", reported));
      outstanding.delete();
    endfunction

    // Data flit body with a fresh tag and random payload
    static function automatic bit [255:0] make_body(input bit [31:0] header);
      bit [255:0] f;
      int tag;
      tag = new_tag();
      f = '0;
      f[31:16] = header[31:16];
      f[63:32] = tag;
      f[95:64] = ~tag;
      for (int w = 3; w < 7; w++) f[32*w +: 32] = $urandom;
      return f;
    endfunction

    // Pick a header that routes from a port to an output
    static function automatic bit find_header(input int src, input bit [2:0] vc, input int want_port,
                                              input int want_reason, output bit [31:0] header);
      int reason;
      int port;
      bit [2:0] out_vc;
      for (int tries = 0; tries < 1000; tries++) begin
        bit [31:0] h;
        int region;
        case ($urandom % 4)
          0: region = int'($urandom % 128);
          1: region = int'($urandom % table_entries);
          default: region = int'($urandom % 16);
        endcase
        h = make_header(2'($urandom), 2'($urandom), 3'($urandom), 7'(region), ($urandom % 16) == 0);
        if (z_off_course(src, h)) continue;
        route(src, vc, h, reason, port, out_vc);
        if (reason == want_reason && (want_reason != R_OK || want_port < 0 || port == want_port)) begin
          header = h;
          return 1;
        end
      end
      header = '0;
      return 0;
    endfunction

    static function automatic string port_name(input int p);
      case (p)
        P_XP: return "X+";
        P_XM: return "X-";
        P_YP: return "Y+";
        P_YM: return "Y-";
        P_NET: return "net";
        P_ZP: return "Z+";
        P_ZM: return "Z-";
        default: return "none";
      endcase
    endfunction

    static function automatic string reason_name(input int r);
      case (r)
        R_OK: return "ok";
        R_ILLEGAL_CLASS: return "illegal class on an inner input";
        R_CLASS3_Z: return "class 3 to Z";
        R_CLASS3_TABLE: return "class 3 needing the table";
        R_TABLE_RANGE: return "region index beyond the table";
        R_TABLE_INVALID: return "invalid table entry";
        R_PORT7: return "table port 7";
        R_DOWN: return "output down";
        R_CRC: return "CRC error";
        R_FATAL: return "uncorrectable control";
        R_CLOSED: return "receiver closed";
        R_OVERFLOW: return "sent beyond the credits";
        default: return "?";
      endcase
    endfunction

  endclass

  function automatic void route(input int in_port, input bit [2:0] in_vc, input bit [31:0] header,
                                output int reason, output int out_port, output bit [2:0] out_vc);
    model::route(in_port, in_vc, header, reason, out_port, out_vc);
  endfunction

  function automatic void sent(input bit [255:0] f, input int tag, input int src, input bit [2:0] src_vc,
                               input int forced);
    model::sent(f, tag, src, src_vc, forced);
  endfunction

  function automatic void arrive(input int port, input bit [255:0] f);
    model::arrive(port, f);
  endfunction

  function automatic void partner_dropped(input int port, input bit [255:0] f);
    model::partner_dropped(port, f);
  endfunction

  function automatic void partner_cut(input bit [255:0] f);
    model::partner_cut(f);
  endfunction

  function automatic void lost_toward(input int port, input int first, input int last, output int lost,
                                      output int cut);
    model::lost_toward(port, first, last, lost, cut);
  endfunction

  function automatic int mark_may_lose(input bit [6:0] sources, input bit [6:0] outputs, input bit down);
    return model::mark_may_lose(sources, outputs, down);
  endfunction

  function automatic int outstanding_count();
    return model::outstanding_count();
  endfunction

  function automatic void final_check();
    model::final_check();
  endfunction

  function automatic bit [255:0] make_body(input bit [31:0] header);
    return model::make_body(header);
  endfunction

  function automatic bit find_header(input int src, input bit [2:0] vc, input int want_port, input int want_reason,
                                     output bit [31:0] header);
    return model::find_header(src, vc, want_port, want_reason, header);
  endfunction

  function automatic string port_name(input int p);
    return model::port_name(p);
  endfunction

  function automatic string reason_name(input int r);
    return model::reason_name(r);
  endfunction

endpackage
