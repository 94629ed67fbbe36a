// Ganymede-PTO testbench arithmetic

`timescale 1ns/1ps

package ganymede_pto_tb_pkg;

  localparam int unsigned PROBE_CAP_US = 32_000_000;

  localparam logic [31:0] ID_VALUE = 32'h5054_4F01;
  localparam int unsigned GRAN_DEFAULT = 1_000;
  localparam int unsigned INIT_DEFAULT = 333_000;

  typedef struct packed {
    logic [18:0] min_rtt;
    logic [18:0] smoothed;
    logic [18:0] rttvar;
    logic        sampled;
  } rtt_t;

  // ACK event fields
  typedef struct packed {
    logic [13:0] age;
    logic [13:0] ack_delay;
    logic [18:0] latest;
    logic        confirmed;
    logic        loss;
    logic        in_flight;
    logic        sample;
    logic [1:0]  space;
    logic [10:0] conn;
  } ack_t;

  // Context, bits 103:0 of cmd_data and cmd_rsp_data
  typedef struct packed {
    logic [13:0] mad;
    logic [1:0]  space;
    logic [1:0]  kind;
    logic [21:0] deadline;
    logic [1:0]  zero;
    logic        sampled;
    logic [3:0]  count;
    logic [18:0] rttvar;
    logic [18:0] smoothed;
    logic [18:0] min_rtt;
  } ctx_t;

  function automatic logic [21:0] tick_of(logic [31:0] us);
    logic [31:0] rounded;
    rounded = us + 32'd15;
    return rounded[25:4];
  endfunction

  function automatic logic [21:0] now_tick_of(logic [31:0] us);
    return us[25:4];
  endfunction

  // Signed distance a - b between two ticks
  function automatic int tick_diff(logic [21:0] a, logic [21:0] b);
    logic [21:0] d;
    d = a - b;
    return d[21] ? int'(d) - 32'sh0040_0000 : int'(d);
  endfunction

  function automatic bit is_due(logic [21:0] now_tick, logic [21:0] d);
    logic [21:0] diff;
    diff = now_tick - d;
    return diff[21] == 1'b0;
  endfunction

  function automatic logic [31:0] smoothed_eff(rtt_t s, logic [18:0] init_rtt);
    return s.sampled ? 32'(s.smoothed) : 32'(init_rtt);
  endfunction

  function automatic logic [31:0] rttvar_eff(rtt_t s, logic [18:0] init_rtt);
    return s.sampled ? 32'(s.rttvar) : 32'(init_rtt >> 1);
  endfunction

  function automatic rtt_t rtt_update(rtt_t s, ack_t a, logic [13:0] mad);
    rtt_t n;
    logic [31:0] delay;
    logic [31:0] adjusted;
    logic [31:0] diff;
    n = s;
    if (!a.sample)
      return n;
    if (!s.sampled) begin
      n.min_rtt = a.latest;
      n.smoothed = a.latest;
      n.rttvar = a.latest >> 1;
      n.sampled = 1'b1;
      return n;
    end
    if (a.latest < s.min_rtt)
      n.min_rtt = a.latest;
    delay = 32'(a.ack_delay);
    if (a.confirmed && 32'(mad) * 1000 < delay)
      delay = 32'(mad) * 1000;
    if (32'(a.latest) >= 32'(n.min_rtt) + delay)
      adjusted = 32'(a.latest) - delay;
    else
      adjusted = 32'(a.latest);
    diff = (32'(s.smoothed) > adjusted) ? 32'(s.smoothed) - adjusted : adjusted - 32'(s.smoothed);
    n.rttvar = 19'((3 * 32'(s.rttvar) + diff) >> 2);
    n.smoothed = 19'((7 * 32'(s.smoothed) + adjusted) >> 3);
    return n;
  endfunction

  function automatic longint pto_us(rtt_t s, logic [1:0] space, logic [13:0] mad,
                                    logic [15:0] gran, logic [18:0] init_rtt);
    longint var4;
    longint p;
    var4 = 4 * longint'(rttvar_eff(s, init_rtt));
    p = longint'(smoothed_eff(s, init_rtt)) + ((var4 > longint'(gran)) ? var4 : longint'(gran));
    if (space == 2'd2)
      p = p + longint'(mad) * 1000;
    return p;
  endfunction

  function automatic longint probe_delay(longint pto, logic [3:0] count);
    longint d;
    d = pto << count;
    return (d > PROBE_CAP_US) ? longint'(PROBE_CAP_US) : d;
  endfunction

  function automatic longint loss_delay(rtt_t s, logic [18:0] latest, logic [15:0] gran,
                                        logic [18:0] init_rtt);
    longint r;
    longint d;
    r = longint'(smoothed_eff(s, init_rtt));
    if (longint'(latest) > r)
      r = longint'(latest);
    d = r + (r >> 3);
    return (d < longint'(gran)) ? longint'(gran) : d;
  endfunction

  // Deadline offset from now of the timer armed by an ACK; kind 0 none, 1 loss, 2 probe
  function automatic longint ack_offset(rtt_t s_new, ack_t a, logic [13:0] mad,
                                        logic [15:0] gran, logic [18:0] init_rtt,
                                        output logic [1:0] kind);
    longint delay;
    if (a.loss) begin
      kind = 2'd1;
      delay = loss_delay(s_new, a.latest, gran, init_rtt);
    end else if (a.in_flight) begin
      kind = 2'd2;
      delay = probe_delay(pto_us(s_new, a.space, mad, gran, init_rtt), 4'd0);
    end else begin
      kind = 2'd0;
      delay = 0;
    end
    return delay - 16 * longint'(a.age);
  endfunction

  function automatic logic [21:0] deadline_tick(logic [31:0] now, longint offset);
    logic [31:0] us;
    us = now + 32'(offset);
    return tick_of(us);
  endfunction

  // Tick of the probe re-armed by a report at now
  function automatic logic [21:0] rearm_tick(logic [31:0] now, longint delay);
    logic [21:0] t;
    t = tick_of(now + 32'(delay));
    if (t == now_tick_of(now))
      t = t + 22'd1;
    return t;
  endfunction

  function automatic logic [3:0] count_after_probe(logic [3:0] c);
    return (c == 4'd15) ? 4'd15 : c + 4'd1;
  endfunction

  function automatic logic [47:0] ring_frame(logic [1:0] op, logic [5:0] node, logic [7:0] addr,
                                             logic [31:0] data);
    return {op, node, addr, data};
  endfunction

endpackage
