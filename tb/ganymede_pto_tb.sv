// Ganymede-PTO top-level testbench

`timescale 1ns/1ps

module ganymede_pto_tb;
  import ganymede_pto_tb_pkg::*;

  // Clocks and resets
  real period_ns = 1.25;
  localparam real RING_HALF_NS = 2.5;
  localparam real RING_PHASE_NS = 1.37;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Ports
  logic        ack0_valid = 1'b0;
  wire         ack0_ready;
  logic [63:0] ack0_data = '0;
  logic        ack1_valid = 1'b0;
  wire         ack1_ready;
  logic [63:0] ack1_data = '0;
  logic        cmd_valid = 1'b0;
  wire         cmd_ready;
  logic [1:0]  cmd_op = '0;
  logic [10:0] cmd_conn = '0;
  logic [127:0] cmd_data = '0;
  wire         cmd_rsp_valid;
  logic        cmd_rsp_ready = 1'b1;
  wire [1:0]   cmd_rsp_status;
  wire [10:0]  cmd_rsp_conn;
  wire [127:0] cmd_rsp_data;
  wire         exp_valid;
  logic        exp_ready = 1'b1;
  wire [10:0]  exp_conn;
  wire         exp_kind;
  wire [1:0]   exp_space;
  wire [3:0]   exp_count;
  logic [31:0] time_us = '0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  ganymede_pto dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ack0_valid     (ack0_valid),
    .ack0_ready     (ack0_ready),
    .ack0_data      (ack0_data),
    .ack1_valid     (ack1_valid),
    .ack1_ready     (ack1_ready),
    .ack1_data      (ack1_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_conn       (cmd_conn),
    .cmd_data       (cmd_data),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_ready  (cmd_rsp_ready),
    .cmd_rsp_status (cmd_rsp_status),
    .cmd_rsp_conn   (cmd_rsp_conn),
    .cmd_rsp_data   (cmd_rsp_data),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_conn       (exp_conn),
    .exp_kind       (exp_kind),
    .exp_space      (exp_space),
    .exp_count      (exp_count),
    .time_us        (time_us),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam int NCONN = 2048;
  localparam int CYCLES_PER_US = 800;
  localparam int CYCLES_PER_TICK = 12_800;

  // Run knobs
  string  test_name = "workload";
  int     seed = 1;
  longint max_cycles = 2_000_000;
  longint run_start_cyc = 0;
  int     sup_window = 24;
  longint last_stall_cyc = -1_000_000;
  longint last_lane_stall_cyc [8];
  int     late_ticks = 1;
  longint late_cycles = CYCLES_PER_TICK;
  int     cycles_per_tick_max = 8;
  bit     order_check = 1'b0;
  int     order_slack = 128;
  int     backpressure_drain = 4096;
  int     trace_conn = -1;
  int     bank_count = 8;
  string  order_msgs[$];

  // Errors and statistics
  int     errors = 0;
  longint cyc = 0;
  longint ring_edges = 0;

  function automatic void err(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR cyc %0d time_us %0d: %s", cyc, time_us, msg);
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard state
  //--------------------------------------------------------------------------

  typedef struct {
    int          uid;
    bit          kind;
    logic [1:0]  space;
    logic [3:0]  count;
    rtt_t        rtt;
    logic [13:0] mad;
    logic [21:0] dlo;
    logic [21:0] dhi;
    bit          hi_open;
    logic [31:0] now_lo;
    longint      off_hi;
    bit          sup;
    bit          sup_open;
    int          sup_by;
    logic [21:0] sup_tick;
    bit          sup_cmd;
    longint      arm_cyc;
    longint      due_cyc;
    bit          evidence;
    logic [21:0] sf_at_arm;
    bit          sf_valid_at_arm;
    bit          flagged;
    logic [21:0] arm_tick;
    longint      sup_expire;
    bit          maybe;
    int          alt_of;
    bit          load_now;
  } inst_t;

  typedef struct {
    int          conn;
    bit          kind;
    logic [1:0]  space;
    logic [3:0]  count;
    longint      first_cyc;
    logic [21:0] tick;
    logic [21:0] deadline;
    bit          matched;
  } rec_t;

  typedef struct {
    int     conn;
    int     uid;
    longint due;
  } open_t;

  typedef struct {
    logic [1:0]   op;
    logic [10:0]  conn;
    logic [127:0] data;
    int           id;
  } cmd_t;

  bit          c_loaded   [NCONN];
  bit          c_ever     [NCONN];
  rtt_t        c_rtt      [NCONN];
  logic [13:0] c_mad      [NCONN];
  logic [3:0]  c_count_idle [NCONN];
  bit          c_cmd_busy [NCONN];
  int          c_cmd_queued [NCONN];
  inst_t       c_inst     [NCONN][$];
  open_t       open_q[$];
  int          next_uid = 1;

  // Sweep floor: the highest deadline reported through the wheel
  logic [21:0] sweep_floor = '0;
  bit          sweep_floor_valid = 1'b0;
  logic [21:0] sf_hist [0:255];
  bit          sf_valid_hist [0:255];

  // Time history: value sampled by the design at each edge
  logic [31:0] time_hist [0:255];
  longint      backlog_until = 0;
  longint      stall_until = 0;

  // Configuration as the core may see it
  logic [15:0] cfg_gran_lo = GRAN_DEFAULT;
  logic [15:0] cfg_gran_hi = GRAN_DEFAULT;
  logic [18:0] cfg_init_lo = INIT_DEFAULT;
  logic [18:0] cfg_init_hi = INIT_DEFAULT;
  logic [15:0] ring_gran = GRAN_DEFAULT;
  logic [18:0] ring_init = INIT_DEFAULT;
  longint      cfg_settle_cyc = -1;

  // Counts since the last core reset
  longint n_acks = 0;
  longint n_dropped = 0;
  longint n_loss = 0;
  longint n_probe = 0;
  longint n_cmds = 0;
  longint n_dropped_free = 0;
  longint n_acc_window = 0;
  bit     measuring = 1'b0;
  int     max_late_ticks = -1000;
  longint n_reports_total = 0;
  int     reports_of [NCONN];

  // ACKs accepted while a command of their connection is in flight, when a run allows it
  bit          ack_meets_cmd = 1'b0;
  logic [63:0] held_acks[$];
  logic [31:0] held_now[$];

  // File requests that the accepted ACK events imply, counted while measuring
  longint wl_acks_seen = 0;
  longint wl_requests_seen = 0;

  function automatic logic [31:0] time_at(longint c);
    return time_hist[int'(c % 256)];
  endfunction

  function automatic logic [21:0] now_tick();
    return now_tick_of(time_us);
  endfunction

  // First microsecond of a tick near the current time
  function automatic logic [31:0] tick_start_us(logic [21:0] t);
    return {time_us[31:4], 4'b0000} + 32'(tick_diff(t, now_tick())) * 32'd16;
  endfunction

  function automatic int find_uid(int c, int uid);
    foreach (c_inst[c][i])
      if (c_inst[c][i].uid == uid)
        return i;
    return -1;
  endfunction

  function automatic int current_index(int c);
    for (int i = c_inst[c].size() - 1; i >= 0; i--)
      if (!c_inst[c][i].sup)
        return i;
    return -1;
  endfunction

  function automatic inst_t blank_inst();
    inst_t x;
    x.uid = 0;
    x.kind = 1'b0;
    x.space = '0;
    x.count = '0;
    x.rtt = '0;
    x.mad = '0;
    x.dlo = '0;
    x.dhi = '0;
    x.hi_open = 1'b0;
    x.now_lo = '0;
    x.off_hi = 0;
    x.sup = 1'b0;
    x.sup_open = 1'b0;
    x.sup_by = 0;
    x.sup_tick = '0;
    x.sup_cmd = 1'b0;
    x.arm_cyc = cyc;
    x.due_cyc = -1;
    x.evidence = 1'b0;
    x.sf_at_arm = sweep_floor;
    x.sf_valid_at_arm = sweep_floor_valid;
    x.flagged = 1'b0;
    x.arm_tick = now_tick_of(time_us);
    x.sup_expire = 0;
    x.maybe = 1'b0;
    x.alt_of = 0;
    x.load_now = 1'b0;
    return x;
  endfunction

  // Later of two times close to each other
  function automatic logic [31:0] later_us(logic [31:0] a, logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return d[31] ? b : a;
  endfunction

  // Clear every connection, as a core reset does
  function automatic void sb_core_reset();
    for (int c = 0; c < NCONN; c++) begin
      c_loaded[c] = 1'b0;
      c_ever[c] = 1'b0;
      c_rtt[c] = '0;
      c_mad[c] = '0;
      c_count_idle[c] = '0;
      c_cmd_busy[c] = 1'b0;
      c_inst[c].delete();
    end
    open_q.delete();
    sweep_floor_valid = 1'b0;
    n_acks = 0;
    n_dropped = 0;
    n_loss = 0;
    n_probe = 0;
    n_cmds = 0;
    n_dropped_free = 0;
    held_acks.delete();
    held_now.delete();
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard: ACK accepted
  //--------------------------------------------------------------------------

  function automatic void sb_ack(int port, logic [63:0] data);
    ack_t a;
    int c;
    a = ack_t'(data);
    c = a.conn;
    n_acks++;
    if (c == trace_conn)
      note($sformatf("trace: ACK port %0d conn %0d space %0d flags %b age %0d time %0d", port, c, a.space,
                     {a.confirmed, a.loss, a.in_flight, a.sample}, a.age, time_us));
    if (!c_loaded[c]) begin
      n_dropped++;
      return;
    end
    if (c_cmd_busy[c]) begin
      if (ack_meets_cmd) begin
        held_acks.push_back(data);
        held_now.push_back(time_at(cyc - 4));
        return;
      end
      err($sformatf("bench rule broken: ACK on port %0d for connection %0d while its command is in flight", port, c));
    end
    ack_apply(data, time_at(cyc - 4));
  endfunction

  function automatic void ack_apply(logic [63:0] data, logic [31:0] now_lo);
    ack_t a;
    int c;
    int ci;
    rtt_t s;
    longint off_lo;
    longint off_hi;
    logic [1:0] kind;
    logic [1:0] kind_hi;
    inst_t x;
    int uid;
    a = ack_t'(data);
    c = a.conn;
    ci = current_index(c);
    s = rtt_update(c_rtt[c], a, c_mad[c]);
    c_rtt[c] = s;
    uid = next_uid++;
    foreach (c_inst[c][i])
      if (!c_inst[c][i].sup) begin
        c_inst[c][i].sup = 1'b1;
        c_inst[c][i].sup_open = 1'b1;
        c_inst[c][i].sup_by = uid;
      end
    off_lo = ack_offset(s, a, c_mad[c], cfg_gran_lo, cfg_init_lo, kind);
    off_hi = ack_offset(s, a, c_mad[c], cfg_gran_hi, cfg_init_hi, kind_hi);
    if (kind == 2'd0) begin
      c_count_idle[c] = '0;
    end else begin
      x = blank_inst();
      x.uid = uid;
      x.kind = (kind == 2'd2);
      x.space = a.space;
      x.count = '0;
      x.rtt = s;
      x.mad = c_mad[c];
      x.now_lo = now_lo;
      x.dlo = deadline_tick(x.now_lo, off_lo);
      x.dhi = x.dlo;
      x.hi_open = 1'b1;
      x.off_hi = off_hi;
      c_inst[c].push_back(x);
    end

    // Count the requests that the new deadline files, for a re-arm or an earlier tick
    if (measuring) begin
      wl_acks_seen++;
      if (kind != 2'd0 && (ci < 0 || tick_diff(x.dlo, c_inst[c][ci].dlo) < 0))
        wl_requests_seen++;
    end
    open_q.push_back('{conn: c, uid: uid, due: cyc + sup_window});
  endfunction

  // Close the uncertainty of an ACK's timing once it has surely reached its lane
  function automatic void close_open(open_t o);
    int c;
    logic [21:0] t;
    c = o.conn;
    t = now_tick();
    for (int i = 0; i < c_inst[c].size(); i++) begin
      if (c_inst[c][i].uid == o.uid && c_inst[c][i].hi_open) begin
        c_inst[c][i].hi_open = 1'b0;
        c_inst[c][i].dhi = deadline_tick(time_us, c_inst[c][i].off_hi);
        c_inst[c][i].evidence = (tick_diff(c_inst[c][i].dlo, t) > 0);
        c_inst[c][i].sf_at_arm = sweep_floor;
        c_inst[c][i].sf_valid_at_arm = sweep_floor_valid;
      end
    end
    for (int i = 0; i < c_inst[c].size(); i++) begin
      if (c_inst[c][i].sup && c_inst[c][i].sup_open && c_inst[c][i].sup_by == o.uid) begin
        c_inst[c][i].sup_open = 1'b0;
        c_inst[c][i].sup_tick = t;
        c_inst[c][i].sup_expire = cyc + 1024;
        if (!c_inst[c][i].sup_cmd && !is_due(c_inst[c][i].sup_tick, c_inst[c][i].dlo)) begin
          c_inst[c].delete(i);
          i--;
        end
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard: commands
  //--------------------------------------------------------------------------

  bit           cmd_inflight = 1'b0;
  cmd_t         cmd_cur;
  bit           cmd_snap_has;
  inst_t        cmd_snap;
  bit           cmd_was_loaded;
  bit           cmd_was_ever;
  bit           cmd_done [int];
  bit           cmd_lost [int];
  logic [1:0]   cmd_status_of [int];
  logic [127:0] cmd_data_of [int];
  longint       cmd_acc_cyc [int];
  longint       cmd_rsp_cyc [int];

  function automatic void sb_cmd(cmd_t k);
    int c;
    int ci;
    ctx_t x;
    inst_t n;
    logic [21:0] past;
    c = k.conn;
    if (c == trace_conn)
      note($sformatf("trace: command op %0d conn %0d %h", k.op, c, k.data));
    if (cmd_inflight)
      err("command accepted while another is in flight");
    cmd_inflight = 1'b1;
    cmd_cur = k;
    cmd_acc_cyc[k.id] = cyc;
    c_cmd_busy[c] = 1'b1;
    cmd_was_loaded = c_loaded[c];
    cmd_was_ever = c_ever[c];
    ci = current_index(c);
    cmd_snap_has = (ci >= 0);
    if (ci >= 0)
      cmd_snap = c_inst[c][ci];
    if (k.op == 2'd0 || k.op == 2'd1 || k.op == 2'd2)
      foreach (c_inst[c][i])
        c_inst[c][i].sup_cmd = 1'b1;
    if (k.op == 2'd0) begin
      x = ctx_t'(k.data[103:0]);
      c_loaded[c] = 1'b1;
      c_ever[c] = 1'b1;
      c_rtt[c].min_rtt = x.min_rtt;
      c_rtt[c].smoothed = x.smoothed;
      c_rtt[c].rttvar = x.rttvar;
      c_rtt[c].sampled = x.sampled;
      c_mad[c] = x.mad;
      foreach (c_inst[c][i])
        c_inst[c][i].sup = 1'b1;
      if (x.kind == 2'd1 || x.kind == 2'd2) begin
        n = blank_inst();
        n.uid = next_uid++;
        n.kind = (x.kind == 2'd2);
        n.space = x.space;
        n.count = x.count;
        n.rtt = c_rtt[c];
        n.mad = x.mad;
        n.dlo = x.deadline;
        n.dhi = x.deadline;
        n.now_lo = time_at(cyc - 4);
        n.evidence = 1'b0;

        // Keep a deadline 2^20 to 2^21 - 1 ticks past as the now_tick of the
        // accepting edge, the upper end being set when the response is taken,
        // since the design registers time_us at its edge a cycle or two late.
        past = now_tick_of(time_us) - x.deadline;
        if (past[21:20] == 2'b01) begin
          n.dlo = now_tick_of(time_us);
          n.dhi = n.dlo;
          n.load_now = 1'b1;
        end
        c_inst[c].push_back(n);
      end else begin
        c_count_idle[c] = x.count;
      end
    end
  endfunction

  function automatic bit rtt_fits(int c, ctx_t got);
    return got.min_rtt == c_rtt[c].min_rtt && got.smoothed == c_rtt[c].smoothed && got.rttvar == c_rtt[c].rttvar &&
           got.sampled == c_rtt[c].sampled && got.mad == c_mad[c] && got.zero == 2'b00;
  endfunction

  function automatic bit timer_fits(inst_t x, ctx_t got);
    logic [21:0] hi;
    hi = x.hi_open ? deadline_tick(time_us, x.off_hi) : x.dhi;
    return got.kind == (x.kind ? 2'd2 : 2'd1) && got.count == x.count && got.space == x.space &&
           tick_diff(got.deadline, x.dlo) >= 0 && tick_diff(hi, got.deadline) >= 0;
  endfunction

  // Whole context against the connection's current state alone
  function automatic bit ctx_fits(int c, ctx_t got);
    int ci;
    ci = current_index(c);
    if (!rtt_fits(c, got))
      return 1'b0;
    if (ci >= 0)
      return timer_fits(c_inst[c][ci], got);
    return got.kind == 2'd0 && got.count == c_count_idle[c];
  endfunction

  function automatic void check_ctx(int c, ctx_t got, string what);
    int ci;
    bit has;
    inst_t cur;
    bit ok_cur;
    bit ok_snap;
    if (!rtt_fits(c, got))
      err($sformatf("%s conn %0d: RTT fields got min %0d srtt %0d var %0d sampled %0d mad %0d, want %0d %0d %0d %0d %0d",
                    what, c, got.min_rtt, got.smoothed, got.rttvar, got.sampled, got.mad,
                    c_rtt[c].min_rtt, c_rtt[c].smoothed, c_rtt[c].rttvar, c_rtt[c].sampled, c_mad[c]));
    ci = current_index(c);
    has = (ci >= 0);
    if (has)
      cur = c_inst[c][ci];
    if (has)
      ok_cur = timer_fits(cur, got);
    else
      ok_cur = (got.kind == 2'd0) && (got.count == c_count_idle[c]);
    if (!ok_cur && has && cur.alt_of != 0) begin
      ci = find_uid(c, cur.alt_of);
      if (ci >= 0) begin
        cur = c_inst[c][ci];
        ok_cur = timer_fits(cur, got);
      end
    end
    ok_snap = cmd_snap_has && timer_fits(cmd_snap, got);
    if (!ok_cur && !ok_snap)
      err($sformatf("%s conn %0d: timer got kind %0d count %0d space %0d deadline %0d, want kind %0d count %0d space %0d deadline %0d..%0d",
                    what, c, got.kind, got.count, got.space, got.deadline,
                    has ? (cur.kind ? 2 : 1) : 0, has ? cur.count : c_count_idle[c], has ? cur.space : 0,
                    has ? cur.dlo : 0, has ? (cur.hi_open ? deadline_tick(time_us, cur.off_hi) : cur.dhi) : 0));
  endfunction

  function automatic void sb_rsp(logic [1:0] status, logic [10:0] conn, logic [127:0] data);
    int c;
    logic [1:0] want_status;
    bit ack_first;
    if (!cmd_inflight) begin
      err("response with no command in flight");
      return;
    end
    c = cmd_cur.conn;
    n_cmds++;
    if (conn != cmd_cur.conn)
      err($sformatf("response names connection %0d, command was for %0d", conn, cmd_cur.conn));
    want_status = (cmd_cur.op == 2'd0 || cmd_was_loaded) ? 2'd0 : 2'd1;
    if (status != want_status)
      err($sformatf("op %0d conn %0d: status %0d, want %0d", cmd_cur.op, c, status, want_status));
    if (data[127:104] != '0)
      err($sformatf("op %0d conn %0d: response data bits 127:104 not zero", cmd_cur.op, c));
    for (int i = 0; i < c_inst[c].size(); i++)
      if (c_inst[c][i].hi_open) begin
        c_inst[c][i].hi_open = 1'b0;
        c_inst[c][i].dhi = deadline_tick(time_us, c_inst[c][i].off_hi);
      end

    // Apply held ACKs first when the returned context is not the state that
    // the command found
    ack_first = 1'b0;
    if (held_acks.size() > 0 && cmd_was_loaded && (cmd_cur.op == 2'd1 || cmd_cur.op == 2'd3))
      ack_first = !ctx_fits(c, ctx_t'(data[103:0]));
    if (ack_first) begin
      foreach (held_acks[i])
        ack_apply(held_acks[i], held_now[i]);
      held_acks.delete();
      held_now.delete();
      cmd_snap_has = 1'b0;
    end

    case (cmd_cur.op)
      2'd0: begin
        if (data != '0)
          err($sformatf("load conn %0d: response data not zero", c));
        for (int i = 0; i < c_inst[c].size(); i++)
          if (!c_inst[c][i].sup && c_inst[c][i].load_now)
            c_inst[c][i].dhi = now_tick();
        for (int i = 0; i < c_inst[c].size(); i++)
          if (!c_inst[c][i].sup) begin
            c_inst[c][i].evidence = (tick_diff(c_inst[c][i].dlo, now_tick()) > 0);
            c_inst[c][i].sf_at_arm = sweep_floor;
            c_inst[c][i].sf_valid_at_arm = sweep_floor_valid;
            c_inst[c][i].arm_cyc = cyc;
          end
        for (int i = 0; i < c_inst[c].size(); i++)
          if (c_inst[c][i].sup_cmd) begin
            c_inst[c].delete(i);
            i--;
          end
      end
      2'd1, 2'd3: begin
        if (cmd_was_loaded) begin
          for (int i = 0; i < c_inst[c].size(); i++)
            if (c_inst[c][i].sup) begin
              c_inst[c].delete(i);
              i--;
            end
          check_ctx(c, ctx_t'(data[103:0]), cmd_cur.op == 2'd1 ? "unload" : "read");
        end else begin
          if (data[87:86] != 2'd0 || data[60:57] != 4'd0)
            err($sformatf("op %0d idle conn %0d: kind or count not clear", cmd_cur.op, c));
          if (!cmd_was_ever && data != '0)
            err($sformatf("op %0d never-loaded conn %0d: context not zero", cmd_cur.op, c));
        end
        foreach (c_inst[c][i])
          c_inst[c][i].sup_cmd = 1'b0;
      end
      default: begin
        if (cmd_was_loaded && data != '0)
          err($sformatf("close conn %0d: response data not zero", c));
      end
    endcase
    if (cmd_cur.op == 2'd1 || cmd_cur.op == 2'd2) begin
      c_inst[c].delete();
      c_loaded[c] = 1'b0;
      c_count_idle[c] = '0;
    end

    // Apply the remaining held ACKs after the command. After an unload they
    // meet an idle connection and are dropped, and a close returns no context,
    // so the drop count may go either way.
    if (held_acks.size() > 0) begin
      case (cmd_cur.op)
        2'd3: begin
          foreach (held_acks[i])
            ack_apply(held_acks[i], held_now[i]);
        end
        2'd1: n_dropped += held_acks.size();
        2'd2: n_dropped_free += held_acks.size();
        default: err($sformatf("bench rule broken: ACK for connection %0d while its load is in flight", c));
      endcase
      held_acks.delete();
      held_now.delete();
    end
    c_cmd_busy[c] = 1'b0;
    c_cmd_queued[c]--;
    cmd_inflight = 1'b0;
    cmd_done[cmd_cur.id] = 1'b1;
    cmd_status_of[cmd_cur.id] = status;
    cmd_data_of[cmd_cur.id] = data;
    cmd_rsp_cyc[cmd_cur.id] = cyc;
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard: expiry record
  //--------------------------------------------------------------------------

  bit     log_records = 1'b0;
  rec_t   rec_log[$];
  logic [21:0] watch_tick = '1;
  int     watch_reports = 0;
  longint watch_last_cyc = 0;
  int     watch_max_late = 0;
  longint watch_armed_before = 0;
  int     watch_loaded_reports = 0;
  longint watch_loaded_last_cyc = 0;
  longint rec_first_cyc;
  logic [31:0] rec_time_hi;

  function automatic bit inst_fits(inst_t x, logic kind, logic [1:0] space, logic [3:0] count, logic [21:0] t);
    logic [3:0] want_count;
    want_count = x.kind ? count_after_probe(x.count) : x.count;
    if (x.kind != kind || x.space != space || want_count != count)
      return 1'b0;
    if (x.sup && !x.sup_open && !x.sup_cmd && !is_due(x.sup_tick, x.dlo))
      return 1'b0;
    return is_due(t, x.dlo);
  endfunction

  // Oldest armed deadline that a record can belong to
  function automatic int find_match(int c, logic kind, logic [1:0] space, logic [3:0] count, logic [21:0] t,
                                    output bit early_seen);
    inst_t x;
    early_seen = 1'b0;
    for (int i = 0; i < c_inst[c].size(); i++) begin
      x = c_inst[c][i];
      if (inst_fits(x, kind, space, count, t))
        return i;
      if (inst_fits(x, kind, space, count, now_tick_of(time_us) + 22'h0F_FFFF))
        early_seen = 1'b1;
    end
    return -1;
  endfunction

  // Probe re-armed one probe timeout after a report seen at t_hi
  function automatic inst_t rearm_of(inst_t x, logic [31:0] t_hi);
    inst_t r;
    logic [3:0] b_new;
    logic [31:0] due_us;
    logic [31:0] lo;
    longint d_lo;
    longint d_hi;
    b_new = x.kind ? count_after_probe(x.count) : x.count;
    due_us = {t_hi[31:26], x.dlo, 4'b0000};
    if (due_us - t_hi < 32'h8000_0000 && due_us != t_hi)
      due_us = due_us - 32'h0400_0000;
    lo = later_us(due_us, x.now_lo);
    if (x.hi_open)
      lo = x.now_lo;
    d_lo = probe_delay(pto_us(x.rtt, x.space, x.mad, cfg_gran_lo, cfg_init_lo), b_new);
    d_hi = probe_delay(pto_us(x.rtt, x.space, x.mad, cfg_gran_hi, cfg_init_hi), b_new);
    r = x;
    r.uid = next_uid++;
    r.kind = 1'b1;
    r.count = b_new;
    r.dlo = rearm_tick(lo, d_lo);
    r.dhi = rearm_tick(t_hi, d_hi);
    r.hi_open = 1'b0;
    r.now_lo = lo;
    r.arm_cyc = cyc;
    r.due_cyc = -1;
    r.evidence = 1'b1;
    r.sf_at_arm = sweep_floor;
    r.sf_valid_at_arm = sweep_floor_valid;
    r.flagged = 1'b0;
    r.arm_tick = now_tick_of(t_hi);
    r.maybe = 1'b0;
    r.alt_of = 0;
    return r;
  endfunction

  function automatic void sb_exp(logic [10:0] conn, logic kind, logic [1:0] space, logic [3:0] count,
                                 longint first_cyc, logic [31:0] t_hi);
    int c;
    int m;
    logic [21:0] t;
    int nfit;
    inst_t x;
    inst_t r;
    bit early_seen;
    int late;
    logic [21:0] sf_then;
    bit sf_then_valid;
    c = conn;
    t = now_tick_of(t_hi);
    m = -1;
    if (c == trace_conn)
      note($sformatf("trace: record conn %0d kind %0d space %0d count %0d first %0d", c, kind, space, count, first_cyc));
    early_seen = 1'b0;
    n_reports_total++;
    reports_of[c]++;
    if (kind)
      n_probe++;
    else
      n_loss++;
    m = find_match(c, kind, space, count, t, early_seen);
    nfit = 0;
    if (m >= 0)
      for (int i = m; i < c_inst[c].size(); i++)
        if (inst_fits(c_inst[c][i], kind, space, count, t))
          nfit++;
    if (m < 0) begin
      if (log_records)
        rec_log.push_back('{conn: c, kind: kind, space: space, count: count, first_cyc: first_cyc,
                            tick: t, deadline: '0, matched: 1'b0});
      err($sformatf("%s record conn %0d kind %0d space %0d count %0d at tick %0d matches no armed deadline (%0d candidates%s)",
                    early_seen ? "early" : "unexpected", c, kind, space, count, t, c_inst[c].size(),
                    c_loaded[c] ? "" : ", connection idle"));
      foreach (c_inst[c][i])
        if (errors <= 40)
          $display("        candidate kind %0d space %0d count %0d deadline %0d..%0d sup %0d/%0d/%0d",
                   c_inst[c][i].kind, c_inst[c][i].space, c_inst[c][i].count, c_inst[c][i].dlo,
                   c_inst[c][i].dhi, c_inst[c][i].sup, c_inst[c][i].sup_cmd, c_inst[c][i].sup_tick);
      return;
    end
    x = c_inst[c][m];
    if (c == trace_conn)
      foreach (c_inst[c][i])
        $display("        %s uid %0d kind %0d space %0d count %0d deadline %0d..%0d sup %0d/%0d/%0d/%0d", i == m ? "->" : "  ",
                 c_inst[c][i].uid, c_inst[c][i].kind, c_inst[c][i].space, c_inst[c][i].count, c_inst[c][i].dlo,
                 c_inst[c][i].dhi, c_inst[c][i].sup, c_inst[c][i].sup_open, c_inst[c][i].sup_cmd, c_inst[c][i].sup_tick);

    // Check lateness against the sweep's progress
    late = tick_diff(t, x.hi_open ? x.dlo : x.dhi);
    if (!x.sup && x.evidence && late > max_late_ticks)
      max_late_ticks = late;
    sf_then = sf_hist[int'((first_cyc - order_slack) % 256)];
    sf_then_valid = sf_valid_hist[int'((first_cyc - order_slack) % 256)];
    // A lane held by a command or by exp_ready may report out of sweep order
    if (order_check && !x.sup && !x.hi_open && sf_then_valid && cyc - first_cyc < 100 &&
        last_lane_stall_cyc[c & 7] < x.arm_cyc && last_stall_cyc < x.arm_cyc && first_cyc - order_slack > x.arm_cyc + order_slack &&
        tick_diff(sf_then, x.dhi) >= 2 &&
        (!x.sf_valid_at_arm || tick_diff(sf_then, x.sf_at_arm) > 0))
      order_msgs.push_back($sformatf("late record conn %0d deadline %0d: the sweep had already reported tick %0d",
                                     c, x.dhi, sf_then));
    // Only a deadline that surely went through the wheel shows the sweep's progress
    if (x.evidence && !x.hi_open && last_lane_stall_cyc[c & 7] < x.arm_cyc && last_stall_cyc < x.arm_cyc) begin
      if (!sweep_floor_valid || tick_diff(x.dlo, sweep_floor) > 0)
        sweep_floor = x.dlo;
      sweep_floor_valid = 1'b1;
    end

    // Re-arm one probe timeout after the report
    r = rearm_of(x, t_hi);
    if (log_records)
      rec_log.push_back('{conn: c, kind: kind, space: space, count: count, first_cyc: first_cyc,
                          tick: t, deadline: x.dlo, matched: 1'b1});
    if (x.dlo == watch_tick && !x.sup) begin
      watch_reports++;
      watch_last_cyc = first_cyc;
      if (x.arm_cyc < watch_armed_before) begin
        watch_loaded_reports++;
        watch_loaded_last_cyc = first_cyc;
      end
      if (tick_diff(t, watch_tick) > watch_max_late)
        watch_max_late = tick_diff(t, watch_tick);
    end
    for (int i = 0; i < m; i++)
      void'(c_inst[c].pop_front());
    if (nfit == 1) begin
      // Drop the alternatives of the deadline now known to be reported
      if (x.alt_of == 0)
        for (int i = 1; i < c_inst[c].size(); i++)
          if (c_inst[c][i].alt_of == x.uid) begin
            c_inst[c].delete(i);
            i--;
          end
      c_inst[c][0] = r;
    end else begin
      // Several deadlines fit: keep the newest few with their re-arms beside them until a later record decides
      nfit = 0;
      for (int i = c_inst[c].size() - 1; i >= 0 && nfit < 8; i--)
        if (inst_fits(c_inst[c][i], kind, space, count, t)) begin
          nfit++;
          r = rearm_of(c_inst[c][i], t_hi);
          r.alt_of = c_inst[c][i].uid;
          r.maybe = 1'b1;
          c_inst[c][i].maybe = 1'b1;
          c_inst[c].insert(i + 1, r);
        end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Lateness scan
  //--------------------------------------------------------------------------

  function automatic int overdue_scan(bit final_check);
    int n;
    int ci;
    logic [21:0] t;
    logic [21:0] ref_tick;
    n = 0;
    t = now_tick();
    for (int c = 0; c < NCONN; c++) begin
      for (int i = 0; i < c_inst[c].size(); i++)
        if (c_inst[c][i].sup && !c_inst[c][i].sup_open && !c_inst[c][i].sup_cmd &&
            cyc > c_inst[c][i].sup_expire && cyc > stall_until) begin
          c_inst[c].delete(i);
          i--;
        end
      ci = current_index(c);
      if (ci < 0)
        continue;
      if (c_inst[c][ci].hi_open || c_inst[c][ci].sup_cmd || c_inst[c][ci].maybe)
        continue;
      if (!is_due(t, c_inst[c][ci].dhi))
        continue;
      n++;
      if (c_inst[c][ci].due_cyc < 0)
        c_inst[c][ci].due_cyc = (backlog_until > cyc) ? backlog_until : cyc;
      if (c_inst[c][ci].due_cyc < stall_until)
        c_inst[c][ci].due_cyc = stall_until;
      ref_tick = (tick_diff(c_inst[c][ci].dhi, c_inst[c][ci].arm_tick) > 0) ? c_inst[c][ci].dhi : c_inst[c][ci].arm_tick;
      if (!c_inst[c][ci].flagged &&
          (final_check || (cyc - c_inst[c][ci].due_cyc > late_cycles &&
                           tick_diff(t, ref_tick) > late_ticks))) begin
        c_inst[c][ci].flagged = 1'b1;
        err($sformatf("deadline not reported: conn %0d kind %0d count %0d deadline %0d..%0d, now tick %0d",
                      c, c_inst[c][ci].kind, c_inst[c][ci].count, c_inst[c][ci].dlo, c_inst[c][ci].dhi, t));
      end
    end
    return n;
  endfunction

  //--------------------------------------------------------------------------
  // Core-domain monitor
  //--------------------------------------------------------------------------

  // rst_n is low from time zero, which counts as its first fall
  bit     core_fall_flag = 1'b1;
  bit     core_rise_flag = 1'b0;
  int     core_fall_edges = 0;
  int     core_rise_edges = -1;
  bit     core_open = 1'b0;
  bit     core_judged = 1'b0;

  always @(negedge rst_n) core_fall_flag = 1'b1;
  always @(posedge rst_n) core_rise_flag = 1'b1;

  bit     offer_taken [2] = '{1'b0, 1'b0};
  bit     cmd_taken = 1'b0;
  longint acc_cyc [2];
  longint first_ready_cyc [3];
  longint first_acc_cyc [3];
  bit     exp_pending = 1'b0;
  longint last_exp_cyc = 0;
  logic [17:0] exp_seen;
  bit     rsp_pending = 1'b0;
  logic [141:0] rsp_seen;

  always @(posedge clk) begin
    cyc = cyc + 1;
    time_hist[int'(cyc % 256)] = time_us;
    sf_hist[int'(cyc % 256)] = sweep_floor;
    sf_valid_hist[int'(cyc % 256)] = sweep_floor_valid;
    monitor_edge();
    if (cyc - run_start_cyc > max_cycles) begin
      err($sformatf("watchdog: %0d cycles", max_cycles));
      $display("        cmd valid %0d queued %0d in flight %0d, offers %0d %0d, reset edges %0d %0d, open %0d, exp %0d/%0d",
               cmd_valid, cq.size(), cmd_inflight, offer_valid[0], offer_valid[1], core_fall_edges,
               core_rise_edges, core_open, exp_valid, exp_ready);
      finish_run();
    end
  end

  function automatic void monitor_edge();
    bit closed;
    bit in_window;
    bit acc0;
    bit acc1;
    cmd_t k;
    open_t o;

    // Track the core reset window
    if (core_fall_flag) begin
      core_fall_flag = 1'b0;
      core_fall_edges = 1;
      core_rise_edges = -1;
      core_open = 1'b0;
      for (int p = 0; p < 3; p++) begin
        first_ready_cyc[p] = -1;
        first_acc_cyc[p] = -1;
      end
    end else if (core_fall_edges > 0) begin
      core_fall_edges++;
    end
    if (core_rise_flag) begin
      core_rise_flag = 1'b0;
      core_rise_edges = 1;
    end else if (core_rise_edges > 0) begin
      core_rise_edges++;
    end
    in_window = (core_fall_edges > 0);
    if (in_window && core_fall_edges >= 3)
      core_judged = 1'b1;

    // Judge no core port before rst_n has been low for two clk edges, because
    // the ports are promised closed only once the synchronizer has taken the
    // reset and its flops power up at random in gate-level runs
    if (!core_judged)
      return;
    closed = in_window && core_fall_edges >= 3 && (core_rise_edges < 0 || core_rise_edges <= 256);
    if (closed && (ack0_ready || ack1_ready || cmd_ready || exp_valid || cmd_rsp_valid))
      err($sformatf("port open in reset: edge %0d after rst_n fell, %0d after release (ready %b%b%b valid %b%b)",
                    core_fall_edges, core_rise_edges, ack0_ready, ack1_ready, cmd_ready, exp_valid, cmd_rsp_valid));
    if (in_window && core_fall_edges == 3) begin
      sb_core_reset();
      exp_pending = 1'b0;
      rsp_pending = 1'b0;
      if (cmd_inflight) begin
        cmd_lost[cmd_cur.id] = 1'b1;
        cmd_done[cmd_cur.id] = 1'b1;
        cmd_inflight = 1'b0;
        c_cmd_queued[cmd_cur.conn]--;
      end
    end
    if (core_rise_edges > 0 || !in_window) begin
      if (first_ready_cyc[0] < 0 && ack0_ready) first_ready_cyc[0] = cyc;
      if (first_ready_cyc[1] < 0 && ack1_ready) first_ready_cyc[1] = cyc;
      if (first_ready_cyc[2] < 0 && cmd_ready) first_ready_cyc[2] = cyc;
      if (first_acc_cyc[0] < 0 && ack0_valid && ack0_ready) first_acc_cyc[0] = cyc;
      if (first_acc_cyc[1] < 0 && ack1_valid && ack1_ready) first_acc_cyc[1] = cyc;
      if (first_acc_cyc[2] < 0 && cmd_valid && cmd_ready) first_acc_cyc[2] = cyc;
    end
    if (in_window && core_rise_edges > 256 && !core_open) begin
      if (ack0_ready && ack1_ready && cmd_ready) begin
        core_open = 1'b1;
        core_fall_edges = -1;
        note($sformatf("ports open %0d edges after rst_n release", core_rise_edges));
        core_rise_edges = -1;
      end else if (core_rise_edges > 256 + 200) begin
        err("ports did not open after the clear pass");
        core_fall_edges = -1;
      end
    end
    if (!in_window) begin
      assert (!$isunknown({ack0_ready, ack1_ready, cmd_ready, exp_valid, cmd_rsp_valid}))
        else err("ready or valid output unknown");
    end

    // Response
    if (cmd_rsp_valid && !(in_window && core_fall_edges >= 3)) begin
      if (rsp_pending && rsp_seen != {cmd_rsp_status, cmd_rsp_conn, cmd_rsp_data[127:0]})
        err("response changed while waiting for cmd_rsp_ready");
      rsp_pending = 1'b1;
      rsp_seen = {cmd_rsp_status, cmd_rsp_conn, cmd_rsp_data};
      if (cmd_rsp_ready) begin
        sb_rsp(cmd_rsp_status, cmd_rsp_conn, cmd_rsp_data);
        rsp_pending = 1'b0;
      end
    end else if (rsp_pending && !in_window) begin
      err("cmd_rsp_valid fell before the response was taken");
      rsp_pending = 1'b0;
    end

    // Expiry record
    if (exp_ready == 1'b0)
      stall_until = cyc + backpressure_drain;
    if (exp_valid && !(in_window && core_fall_edges >= 3)) begin
      if (exp_pending && exp_seen != {exp_conn, exp_kind, exp_space, exp_count})
        err("expiry record changed while waiting for exp_ready");
      if (!exp_pending) begin
        rec_first_cyc = cyc;
        rec_time_hi = time_at(cyc - 1);
      end
      exp_pending = 1'b1;
      exp_seen = {exp_conn, exp_kind, exp_space, exp_count};
      if (exp_ready) begin
        sb_exp(exp_conn, exp_kind, exp_space, exp_count, rec_first_cyc, rec_time_hi);
        exp_pending = 1'b0;
        last_exp_cyc = cyc;
      end
    end else if (exp_pending && !in_window) begin
      err("exp_valid fell before the record was taken");
      exp_pending = 1'b0;
    end

    // ACK ports, port 0 first
    acc0 = ack0_valid && ack0_ready;
    acc1 = ack1_valid && ack1_ready;
    if (acc0) begin
      if (closed)
        err("ACK accepted on port 0 in reset");
      sb_ack(0, ack0_data);
      offer_taken[0] = 1'b1;
      acc_cyc[0] = cyc;
    end
    if (acc1) begin
      if (closed)
        err("ACK accepted on port 1 in reset");
      sb_ack(1, ack1_data);
      offer_taken[1] = 1'b1;
      acc_cyc[1] = cyc;
    end
    if (measuring)
      n_acc_window += int'(acc0) + int'(acc1);

    // Command
    if (cmd_inflight && cmd_ready)
      err("cmd_ready high while a command is in flight");
    if (cmd_valid && cmd_ready) begin
      k.op = cmd_op;
      k.conn = cmd_conn;
      k.data = cmd_data;
      k.id = drv_cmd_id;
      sb_cmd(k);
      cmd_taken = 1'b1;
    end

    // Close settled uncertainty
    if ((ack0_valid && !ack0_ready) || (ack1_valid && !ack1_ready) || (exp_valid && !exp_ready))
      last_stall_cyc = cyc;
    for (int b = 0; b < 8; b++)
      if ((exp_valid && !exp_ready) || in_window || (cmd_inflight && cmd_cur.conn[2:0] == b))
        last_lane_stall_cyc[b] = cyc;
    while (open_q.size() > 0 && open_q[0].due <= cyc) begin
      o = open_q.pop_front();
      // Stretch the window while a port stalls, since events then wait in the queues
      if (last_stall_cyc > o.due - sup_window) begin
        o.due = (last_stall_cyc + sup_window > cyc) ? last_stall_cyc + sup_window : cyc + 1;
        open_q.push_back(o);
      end else begin
        close_open(o);
      end
    end
    if (cfg_settle_cyc >= 0 && cyc >= cfg_settle_cyc) begin
      cfg_gran_lo = ring_gran;
      cfg_gran_hi = ring_gran;
      cfg_init_lo = ring_init;
      cfg_init_hi = ring_init;
      cfg_settle_cyc = -1;
    end
    if (cyc % 128 == 0 && !in_window)
      void'(overdue_scan(1'b0));
  endfunction

  //--------------------------------------------------------------------------
  // Core-domain stimulus, applied at the falling edge
  //--------------------------------------------------------------------------

  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_POOL = 2;
  localparam int GEN_CROWD = 3;

  int     gen_mode = GEN_OFF;
  int     gen_duty = 100;
  int     gen_pool[$];
  int     gen_pct_loss = 20;
  int     gen_pct_none = 5;
  int     gen_pct_sample = 50;
  int     gen_target_min = 1;
  int     gen_target_max = 8;
  int     gen_pct_earlier = 3;
  int     gen_earlier_min = -2;
  int     gen_earlier_max = 1;
  int     gen_crowd_lo = 0;
  int     gen_crowd_hi = 0;
  int     gen_crowd_pct = 0;
  int     wl_bank [2];
  bit     gen_follow = 1'b0;
  int     gen_pct_idle = 0;
  int     first_cmd_id = 0;
  real    reset_fall_ns = 0.0;
  localparam int MARKER_BASE = 10;
  int     sweep_markers = 0;
  int     out_of_order = 0;
  longint wheel_sweep_cycles = 0;
  longint wheel_sweep_ticks = 0;

  // Workload shape: banks in strict rotation or connections uniformly at random,
  // and one request in wl_request_every events (0 keeps the generator's own mix)
  localparam int PICK_ROTATION = 0;
  localparam int PICK_UNIFORM = 1;
  int     wl_pick = PICK_ROTATION;
  int     wl_request_every = 0;
  int     wl_request_debt = 0;

  int     time_div = 0;
  int     time_step = 1;
  int     time_phase = 0;

  int     exp_mode = 0;
  int     exp_pct = 100;
  int     rsp_mode = 0;
  int     rsp_pct = 100;

  logic [63:0] dq [2][$];
  bit     offer_valid [2] = '{1'b0, 1'b0};
  logic [63:0] offer_data [2] = '{64'd0, 64'd0};
  cmd_t   cq[$];
  int     drv_cmd_id = 0;
  int     next_cmd_id = 1;

  event driven;

  always @(negedge clk) begin
    drive();
    ->driven;
  end

  // Wait for the next falling edge, after the stimulus has been applied
  task automatic tick();
    @(driven);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) tick();
  endtask

  function automatic void apply_time(logic [31:0] v);
    logic [31:0] step;
    int dt;
    step = v - time_us;
    if (step[31])
      err($sformatf("bench error: time_us would step backwards from %0d to %0d", time_us, v));
    if (step >= 32'h0200_0000)
      err("bench error: time_us step of 2^21 ticks or more");
    dt = tick_diff(now_tick_of(v), now_tick_of(time_us));
    if (dt > 0)
      backlog_until = ((backlog_until > cyc) ? backlog_until : cyc) + longint'(dt) * cycles_per_tick_max;
    time_us = v;
  endfunction

  function automatic int pick_conn(int p);
    int c;
    int other;
    other = offer_valid[1 - p] ? int'(offer_data[1 - p][10:0]) : -1;
    for (int tries = 0; tries < 16; tries++) begin
      if (gen_mode == GEN_WORKLOAD && wl_pick == PICK_UNIFORM) begin
        c = ($urandom_range(0, 255) << 3) | $urandom_range(0, bank_count - 1);
      end else if (gen_mode == GEN_WORKLOAD) begin
        c = ($urandom_range(0, 255) << 3) | ((wl_bank[p] + bank_count / 2 * p) % bank_count);
      end else if (gen_mode == GEN_CROWD && gen_crowd_pct > 0 && $urandom_range(0, 99) < gen_crowd_pct) begin
        c = $urandom_range(gen_crowd_lo, gen_crowd_hi);
      end else begin
        if (gen_pool.size() == 0)
          return -1;
        c = gen_pool[$urandom_range(0, gen_pool.size() - 1)];
      end
      if (c != other && c_cmd_queued[c] == 0 &&
          (c_loaded[c] || (gen_pct_idle > 0 && $urandom_range(0, 99) < gen_pct_idle)))
        return c;
    end
    return -1;
  endfunction

  // Build an ACK that puts the deadline near a tick relative to now
  function automatic logic [63:0] make_ack(int c, int kind, int target, bit sample);
    ack_t a;
    rtt_t s;
    longint off;
    longint age;
    longint excess;
    logic [1:0] k;
    longint base;
    a = '0;
    a.conn = c;
    a.space = $urandom_range(0, 2);
    a.sample = sample;
    a.confirmed = $urandom_range(0, 1);
    a.loss = (kind == 1);
    a.in_flight = (kind == 2) || (kind == 1 && $urandom_range(0, 1));
    base = c_rtt[c].sampled ? longint'(c_rtt[c].smoothed) : 40;
    base = base + $urandom_range(0, 8) - 4;
    if (base < 1)
      base = 1;
    if (base > 524287)
      base = 524287;
    a.latest = base;
    a.ack_delay = $urandom_range(0, 6);
    s = rtt_update(c_rtt[c], a, c_mad[c]);
    off = ack_offset(s, a, c_mad[c], cfg_gran_hi, cfg_init_hi, k);
    excess = longint'(time_us[3:0]) + off - longint'(target) * 16;
    age = (excess > 0) ? (excess + 15) / 16 : 0;
    if (age > 16383)
      age = 16383;
    a.age = age;
    return 64'(a);
  endfunction

  // Probe ACK whose deadline lands on an exact tick: one tick earlier than the
  // current one while a request is owed, which files a request, else the
  // latest tick that the event reaches at age 0, which the lane writes in place.
  // Each unit of age takes one tick off. The events carry no RTT sample, so a
  // connection's probe timeout stays fixed and that latest tick never moves back.
  function automatic logic [63:0] paced_ack(int c);
    ack_t a;
    rtt_t s;
    logic [1:0] k;
    longint off;
    int ci;
    int cur;
    int top;
    int want;
    logic [21:0] t;
    t = now_tick();
    a = '0;
    a.conn = c;
    a.space = $urandom_range(0, 1);
    a.confirmed = $urandom_range(0, 1);
    a.in_flight = 1'b1;
    a.latest = c_rtt[c].smoothed;
    a.ack_delay = $urandom_range(0, 6);
    s = rtt_update(c_rtt[c], a, c_mad[c]);
    off = ack_offset(s, a, c_mad[c], cfg_gran_hi, cfg_init_hi, k);
    top = tick_diff(deadline_tick(time_us, off), t);
    ci = current_index(c);
    cur = (ci >= 0) ? tick_diff(c_inst[c][ci].dlo, t) : -1;
    if ($urandom_range(0, wl_request_every - 1) == 0)
      wl_request_debt++;
    if (wl_request_debt > 0 && cur >= 2 && cur - 1 <= top)
      want = cur - 1;
    else
      want = top;

    // Let every move to an earlier tick pay one owed request
    if (want < cur && wl_request_debt > 0)
      wl_request_debt--;
    a.age = 14'(top - want);
    return 64'(a);
  endfunction

  function automatic logic [63:0] gen_ack(int p, output bit ok);
    int c;
    int kind;
    int target;
    int r;
    int ci;
    ok = 1'b0;
    c = pick_conn(p);
    if (c < 0)
      return '0;
    ok = 1'b1;
    if (gen_mode == GEN_WORKLOAD)
      wl_bank[p] = (wl_bank[p] + 1) % bank_count;
    if (gen_mode == GEN_WORKLOAD && wl_request_every > 0)
      return paced_ack(c);
    r = $urandom_range(0, 99);
    if (r < gen_pct_none)
      kind = 0;
    else if (r < gen_pct_none + gen_pct_loss)
      kind = 1;
    else
      kind = 2;
    if ($urandom_range(0, 99) < gen_pct_earlier ||
        (gen_mode == GEN_CROWD && c >= gen_crowd_lo && c <= gen_crowd_hi)) begin
      target = $urandom_range(0, gen_earlier_max - gen_earlier_min) + gen_earlier_min;
    end else begin
      target = $urandom_range(gen_target_min, gen_target_max);
      ci = current_index(c);
      if (gen_follow && ci >= 0 && tick_diff(c_inst[c][ci].dlo, now_tick()) + 1 > target)
        target = tick_diff(c_inst[c][ci].dlo, now_tick()) + $urandom_range(0, 1);
    end
    return make_ack(c, kind, target, $urandom_range(0, 99) < gen_pct_sample);
  endfunction

  function automatic void drive();
    bit ok;
    logic [63:0] d;
    bit conflict;

    // Time base
    if (time_div > 0) begin
      time_phase++;
      if (time_phase >= time_div) begin
        time_phase = 0;
        apply_time(time_us + time_step);
      end
    end

    // ACK ports
    for (int p = 0; p < 2; p++) begin
      if (offer_taken[p]) begin
        offer_valid[p] = 1'b0;
        offer_taken[p] = 1'b0;
      end
      if (!offer_valid[p]) begin
        if (dq[p].size() > 0) begin
          offer_data[p] = dq[p].pop_front();
          offer_valid[p] = 1'b1;
        end else if (gen_mode != GEN_OFF && $urandom_range(0, 99) < gen_duty) begin
          d = gen_ack(p, ok);
          if (ok) begin
            offer_data[p] = d;
            offer_valid[p] = 1'b1;
          end
        end
      end
    end
    ack0_valid = offer_valid[0];
    ack0_data = offer_valid[0] ? offer_data[0] : 64'(0);
    ack1_valid = offer_valid[1];
    ack1_data = offer_valid[1] ? offer_data[1] : 64'(0);

    // Command port
    if (cmd_taken) begin
      cmd_taken = 1'b0;
      cmd_valid = 1'b0;
    end
    if (!cmd_valid && cq.size() > 0) begin
      conflict = (offer_valid[0] && offer_data[0][10:0] == cq[0].conn) ||
                 (offer_valid[1] && offer_data[1][10:0] == cq[0].conn);
      if (!conflict) begin
        cmd_valid = 1'b1;
        cmd_op = cq[0].op;
        cmd_conn = cq[0].conn;
        cmd_data = cq[0].data;
        drv_cmd_id = cq[0].id;
        void'(cq.pop_front());
      end
    end

    // Output back-pressure
    case (exp_mode)
      0: exp_ready = 1'b1;
      1: exp_ready = 1'b0;
      default: exp_ready = ($urandom_range(0, 99) < exp_pct);
    endcase
    case (rsp_mode)
      0: cmd_rsp_ready = 1'b1;
      1: cmd_rsp_ready = 1'b0;
      default: cmd_rsp_ready = ($urandom_range(0, 99) < rsp_pct);
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Ring: driver and monitor
  //--------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    logic [47:0] frame;
    int          id;
  } ring_req_t;

  ring_req_t   rq[$];
  bit          ring_noise = 1'b0;
  int          ring_drv_id = -1;
  int          next_ring_id = 1;
  bit          ring_done [int];
  bit          ring_lost [int];
  logic [31:0] ring_reply [int];

  bit          rin_valid [0:7];
  logic [47:0] rin_data [0:7];
  int          rin_id [0:7];
  bit          rin_ok [0:7];
  bit          rexp_valid [0:7];
  logic [47:0] rexp_data [0:7];
  bit          rexp_any [0:7];
  logic [31:0] rexp_alt [0:7];

  bit          ring_fall_flag = 1'b1;
  bit          ring_rise_flag = 1'b0;
  int          ring_fall_edges = 0;
  int          ring_rise_edges = -1;
  longint      ring_frames_checked = 0;

  always @(negedge ring_rst_n) ring_fall_flag = 1'b1;
  always @(posedge ring_rst_n) ring_rise_flag = 1'b1;

  always @(negedge ring_clk) begin
    if (rq.size() > 0) begin
      ring_in_valid = rq[0].valid;
      ring_in_data = rq[0].frame;
      ring_drv_id = rq[0].id;
      void'(rq.pop_front());
    end else if (ring_noise && $urandom_range(0, 3) != 0) begin
      ring_in_valid = $urandom_range(0, 3) != 0;
      ring_in_data = {$urandom(), $urandom()};
      // Valid frames for this node go only through requests
      if (ring_in_valid && ring_in_data[45:40] == 6'd1 && (ring_in_data[47:46] == 2'd1 || ring_in_data[47:46] == 2'd2))
        ring_in_data[45:40] = 6'd2;
      ring_drv_id = -1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {$urandom(), $urandom()};
      ring_drv_id = -1;
    end
  end

  function automatic logic [31:0] ring_reg_value(logic [7:0] addr, output bit any);
    any = 1'b0;
    case (addr)
      8'h00: return ID_VALUE;
      8'h01: return 32'(ring_gran);
      8'h02: return 32'(ring_init);
      8'h03: return 32'(bank_count);
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: begin
        any = 1'b1;
        return '0;
      end
      default: return '0;
    endcase
  endfunction

  function automatic void cfg_widen(logic [15:0] g, logic [18:0] i);
    if (g < cfg_gran_lo) cfg_gran_lo = g;
    if (g > cfg_gran_hi) cfg_gran_hi = g;
    if (i < cfg_init_lo) cfg_init_lo = i;
    if (i > cfg_init_hi) cfg_init_hi = i;
    cfg_settle_cyc = -1;
  endfunction

  always @(posedge ring_clk) begin
    int j;
    int k;
    bit closed;
    bit any;
    logic [1:0] op;
    logic [7:0] addr;
    logic [31:0] value;
    ring_edges++;
    j = int'((ring_edges - 2) % 8);
    k = int'(ring_edges % 8);

    // Track the ring reset window
    if (ring_fall_flag) begin
      ring_fall_flag = 1'b0;
      ring_fall_edges = 1;
      ring_rise_edges = -1;
      ring_gran = GRAN_DEFAULT;
      ring_init = INIT_DEFAULT;
      cfg_widen(GRAN_DEFAULT, INIT_DEFAULT);
    end else if (ring_fall_edges > 0) begin
      ring_fall_edges++;
    end
    if (ring_rise_flag) begin
      ring_rise_flag = 1'b0;
      ring_rise_edges = 1;
    end else if (ring_rise_edges > 0) begin
      ring_rise_edges++;
    end
    if (ring_rise_edges == 16 + 3)
      cfg_settle_cyc = cyc + 128;
    closed = ring_fall_edges >= 3 && (ring_rise_edges < 0 || ring_rise_edges <= 2);

    // Check the frame that entered two edges ago, judging the port only once
    // ring_rst_n has been low for two edges since power-up
    if (ring_edges > 2) begin
      if (closed) begin
        if (ring_out_valid)
          err($sformatf("ring_out_valid high in ring reset (edge %0d after fall)", ring_fall_edges));
      end else if ((rin_ok[j] && !(ring_fall_edges > 0 && ring_fall_edges <= 2)) || ring_out_valid) begin
        if (ring_out_valid != rexp_valid[j] ||
            (rexp_any[j] ? ring_out_data[47:32] != rexp_data[j][47:32] :
             (ring_out_data != rexp_data[j] && !(rexp_alt[j] != rexp_data[j][31:0] &&
                                                 ring_out_data == {rexp_data[j][47:32], rexp_alt[j]}))))
          err($sformatf("ring frame in %0d %h: out %0d %h, want %0d %h", rin_valid[j], rin_data[j],
                        ring_out_valid, ring_out_data, rexp_valid[j], rexp_data[j]));
        else if (rin_ok[j])
          ring_frames_checked++;
        if (rin_id[j] > 0) begin
          if (rin_ok[j] && ring_out_valid) begin
            ring_reply[rin_id[j]] = ring_out_data[31:0];
            ring_done[rin_id[j]] = 1'b1;
            if (rin_data[j][47:46] == 2'd2 && (rin_data[j][39:32] == 8'h01 || rin_data[j][39:32] == 8'h02))
              cfg_settle_cyc = cyc + 64 + 128;
          end else begin
            ring_lost[rin_id[j]] = 1'b1;
            ring_done[rin_id[j]] = 1'b1;
          end
        end
      end else if (rin_id[j] > 0) begin
        ring_lost[rin_id[j]] = 1'b1;
        ring_done[rin_id[j]] = 1'b1;
      end
    end
    if (ring_rise_edges > 4)
      ring_fall_edges = -1;

    // Take the new input frame and work out its reply
    rin_valid[k] = ring_in_valid;
    rin_data[k] = ring_in_data;
    rin_id[k] = ring_drv_id;
    rin_ok[k] = !(ring_fall_edges > 0 && (ring_rise_edges < 0 || ring_rise_edges <= 2));
    rexp_valid[k] = ring_in_valid;
    rexp_data[k] = ring_in_data;
    rexp_any[k] = 1'b0;
    rexp_alt[k] = ring_in_data[31:0];
    op = ring_in_data[47:46];
    addr = ring_in_data[39:32];
    if (ring_in_valid && ring_in_data[45:40] == 6'd1 && (op == 2'd1 || op == 2'd2)) begin
      value = ring_reg_value(addr, any);
      if (op == 2'd2 && rin_ok[k] && addr == 8'h01) begin
        ring_gran = ring_in_data[15:0];
        cfg_widen(ring_gran, ring_init);
        value = ring_in_data[31:0];
        rexp_alt[k] = 32'(ring_gran);
      end else if (op == 2'd2 && rin_ok[k] && addr == 8'h02) begin
        ring_init = ring_in_data[18:0];
        cfg_widen(ring_gran, ring_init);
        value = ring_in_data[31:0];
        rexp_alt[k] = 32'(ring_init);
      end else begin
        rexp_alt[k] = value;
      end
      rexp_data[k] = {2'd3, 6'd1, addr, value};
      rexp_any[k] = any;
    end
  end

  task automatic ring_access(logic [1:0] op, logic [7:0] addr, logic [31:0] data,
                             output logic [31:0] reply, output bit lost);
    int id;
    int guard;
    id = next_ring_id++;
    ring_done[id] = 1'b0;
    ring_lost[id] = 1'b0;
    rq.push_back('{valid: 1'b1, frame: ring_frame(op, 6'd1, addr, data), id: id});
    guard = 0;
    while (!ring_done[id]) begin
      tick();
      guard++;
      if (guard > 4000) begin
        err("ring access timed out");
        break;
      end
    end
    reply = ring_reply.exists(id) ? ring_reply[id] : '0;
    lost = ring_lost[id];
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] value);
    bit lost;
    ring_access(2'd1, addr, '0, value, lost);
    if (lost)
      err($sformatf("ring read of 0x%02h lost", addr));
  endtask

  // Write a configuration register and let it settle in the core
  task automatic cfg_write(logic [7:0] addr, logic [31:0] value);
    logic [31:0] reply;
    bit lost;
    if (addr == 8'h01)
      cfg_widen(value[15:0], ring_init);
    else
      cfg_widen(ring_gran, value[18:0]);
    wait_cycles(64);
    ring_access(2'd2, addr, value, reply, lost);
    if (lost)
      err($sformatf("ring write of 0x%02h lost", addr));
    while (cfg_settle_cyc >= 0)
      tick();
  endtask

  //--------------------------------------------------------------------------
  // Command and record utilities
  //--------------------------------------------------------------------------

  function automatic int cmd_issue(logic [1:0] op, int c, logic [127:0] data);
    int id;
    id = next_cmd_id++;
    cmd_done[id] = 1'b0;
    cmd_lost[id] = 1'b0;
    c_cmd_queued[c]++;
    cq.push_back('{op: op, conn: 11'(c), data: data, id: id});
    return id;
  endfunction

  task automatic cmd_wait(int id);
    longint start;
    start = cyc;
    while (!cmd_done[id]) begin
      tick();
      if (cyc - start > 200_000) begin
        err($sformatf("command %0d got no response", id));
        break;
      end
    end
  endtask

  task automatic cmd_run(logic [1:0] op, int c, logic [127:0] data);
    int id;
    id = cmd_issue(op, c, data);
    cmd_wait(id);
  endtask

  function automatic logic [127:0] make_ctx(logic [18:0] srtt, logic [18:0] rvar, logic [3:0] count,
                                            logic sampled, logic [21:0] deadline, logic [1:0] kind,
                                            logic [1:0] space, logic [13:0] mad);
    ctx_t x;
    x = '0;
    x.min_rtt = (srtt > 2) ? srtt - 2 : srtt;
    x.smoothed = srtt;
    x.rttvar = rvar;
    x.count = count;
    x.sampled = sampled;
    x.deadline = deadline;
    x.kind = kind;
    x.space = space;
    x.mad = mad;
    return 128'(x);
  endfunction

  task automatic load(int c, logic [127:0] ctx);
    cmd_run(2'd0, c, ctx);
  endtask

  // Wait until no ACK is offered and no command is queued or in flight
  task automatic quiesce(int extra);
    longint start;
    start = cyc;
    while (offer_valid[0] || offer_valid[1] || dq[0].size() > 0 || dq[1].size() > 0 ||
           cq.size() > 0 || cmd_valid || cmd_inflight) begin
      tick();
      if (cyc - start > 200_000) begin
        err("traffic did not drain");
        break;
      end
    end
    wait_cycles(extra);
  endtask

  // Wait until every due deadline has been reported
  task automatic drain(int limit);
    longint start;
    int n;
    start = cyc;
    wait_cycles(sup_window + 8);
    n = overdue_scan(1'b0);
    while (n > 0 && cyc - start < limit) begin
      wait_cycles(64);
      n = overdue_scan(1'b0);
    end
    wait_cycles(64);
    void'(overdue_scan(1'b1));
  endtask

  task automatic check_counters();
    logic [31:0] v;
    int saved_div;
    int saved_gen;
    longint start;
    start = cyc;
    saved_div = time_div;
    saved_gen = gen_mode;
    gen_mode = GEN_OFF;
    time_div = 0;
    quiesce(64);

    // Wait for the reports already due to come out, so the counts stand still
    while (cyc - last_exp_cyc < 400 && cyc - start < 20_000)
      tick();
    wait_cycles(160);
    ring_read(8'h10, v);
    if (v != 32'(n_acks))
      err($sformatf("ACKS reads %0d, %0d accepted", v, n_acks));
    ring_read(8'h11, v);
    if (longint'(v) < n_dropped || longint'(v) > n_dropped + n_dropped_free)
      err($sformatf("ACKS_DROPPED reads %0d, want %0d to %0d", v, n_dropped, n_dropped + n_dropped_free));
    ring_read(8'h12, v);
    if (v != 32'(n_loss))
      err($sformatf("LOSS_REPORTS reads %0d, want %0d", v, n_loss));
    ring_read(8'h13, v);
    if (v != 32'(n_probe))
      err($sformatf("PROBE_REPORTS reads %0d, want %0d", v, n_probe));
    ring_read(8'h14, v);
    if (v != 32'(n_cmds))
      err($sformatf("COMMANDS reads %0d, want %0d", v, n_cmds));
    ring_read(8'h15, v);
    note($sformatf("counters: %0d ACKs, %0d dropped, %0d loss, %0d probe, %0d commands, %0d pending sets",
                   n_acks, n_dropped, n_loss, n_probe, n_cmds, v));
    time_div = saved_div;
    gen_mode = saved_gen;
  endtask

  task automatic wait_open();
    longint start;
    start = cyc;
    while (!core_open) begin
      tick();
      if (cyc - start > 2000) begin
        err("core ports never opened");
        break;
      end
    end
  endtask

  // Reset both domains and open the ports
  task automatic start_bench(logic [31:0] t0);
    time_us = t0;
    for (int i = 0; i < 256; i++)
      time_hist[i] = t0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    tick();
    wait_open();
  endtask

  task automatic finish_run();
    foreach (order_msgs[i])
      err(order_msgs[i]);
    $display("FIGURE cycles %0d", cyc);
    $display("reports %0d, ring frames checked %0d, latest report %0d ticks after its deadline",
             n_reports_total, ring_frames_checked, max_late_ticks);
    if (errors > 0)
      $display("BENCH FAIL %0s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Shared run steps
  //--------------------------------------------------------------------------

  // Load a range of connections with random RTT state and an armed deadline
  task automatic load_range(int lo, int hi, int srtt_min, int srtt_max, int var_min, int var_max,
                            int dl_min, int dl_max, int pct_loss, int mad_max);
    logic [18:0] srtt;
    logic [18:0] rvar;
    logic [1:0] kind;
    for (int c = lo; c <= hi; c++) begin
      srtt = $urandom_range(srtt_min, srtt_max);
      rvar = $urandom_range(var_min, var_max);
      kind = ($urandom_range(0, 99) < pct_loss) ? 2'd1 : 2'd2;
      load(c, make_ctx(srtt, rvar, 4'd0, 1'b1, now_tick() + 22'($urandom_range(dl_min, dl_max)), kind,
                       2'($urandom_range(0, 2)), 14'($urandom_range(0, mad_max))));
    end
  endtask

  task automatic pool_range(int lo, int hi);
    gen_pool.delete();
    for (int c = lo; c <= hi; c++)
      gen_pool.push_back(c);
  endtask

  task automatic stop_traffic();
    gen_mode = GEN_OFF;
    quiesce(32);
    time_div = 0;
  endtask

  // Offer one ACK on a port and wait until it is accepted
  task automatic send_ack(int p, logic [63:0] data, output longint accepted);
    longint start;
    dq[p].push_back(data);
    start = cyc;
    while (dq[p].size() > 0 || offer_valid[p]) begin
      tick();
      if (cyc - start > 20_000) begin
        err($sformatf("ACK on port %0d never accepted", p));
        break;
      end
    end
    accepted = acc_cyc[p];
  endtask

  function automatic int find_record(int c, longint after);
    foreach (rec_log[i])
      if (rec_log[i].conn == c && rec_log[i].first_cyc > after)
        return i;
    return -1;
  endfunction

  // Step time to a tick and wait for a marker deadline there to be reported
  task automatic sweep_to(logic [21:0] target, int chunk);
    logic [21:0] stop;
    longint start;
    logic [31:0] pending_before;
    logic [31:0] pending_after;
    while (tick_diff(target, now_tick()) > 0) begin
      stop = (tick_diff(target, now_tick()) > chunk) ? now_tick() + 22'(chunk) : target;

      // Spread deadlines over the step so that the sweep's progress is seen often
      ring_read(8'h15, pending_before);
      if (sweep_markers > 0) begin
        // Pace the markers so that no file request overflows into the pending set
        for (int k = 1; k < sweep_markers; k++) begin
          dq[k & 1].push_back(make_ack(MARKER_BASE + k, 2, k * tick_diff(stop, now_tick()) / sweep_markers, 1'b0));
          wait_cycles(4);
        end
        wait_cycles(64);
      end
      load(0, make_ctx(19'd500000, 19'd0, 4'd0, 1'b1, stop, 2'd1, 2'd0, 14'd0));
      watch_tick = stop;
      watch_reports = 0;
      tick();
      apply_time(tick_start_us(stop) + 32'd1);
      if (now_tick() != stop)
        err("bench error: sweep_to stepped to the wrong tick");
      start = cyc;
      while (watch_reports == 0) begin
        tick();
        if (cyc - start > longint'(chunk) * 40 + 20_000) begin
          err($sformatf("sweep did not reach tick %0d", stop));
          break;
        end
      end
      wheel_sweep_cycles += cyc - start;
      wheel_sweep_ticks += chunk;

      // A request that went to the pending set may be filed after the sweep has passed its tick
      wait_cycles(200);
      ring_read(8'h15, pending_after);
      if (order_msgs.size() > 0) begin
        if (pending_after == pending_before) begin
          foreach (order_msgs[i])
            err(order_msgs[i]);
        end else begin
          note($sformatf("%0d reports out of sweep order after %0d requests went to the pending set",
                         order_msgs.size(), pending_after - pending_before));
          out_of_order += order_msgs.size();
        end
        order_msgs.delete();
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // workload: both ports every cycle over all connections
  //--------------------------------------------------------------------------

  task automatic run_workload();
    longint w0;
    real rate;
    logic [31:0] v;
    string pick;
    max_cycles = 150_000;

    // Take the workload's shape from the plusargs
    pick = "rotation";
    void'($value$plusargs("pick=%s", pick));
    void'($value$plusargs("requests=%d", wl_request_every));
    if (pick == "uniform")
      wl_pick = PICK_UNIFORM;
    else if (pick != "rotation")
      err($sformatf("unknown pick %0s, use rotation or uniform", pick));
    if (wl_request_every < 0)
      err("requests must be one in a positive number of events");
    note($sformatf("workload: %0s over %0d banks, %0s", pick == "uniform" ? "connections uniformly at random" :
                   "banks in strict rotation", bank_count,
                   wl_request_every > 0 ? $sformatf("one request in %0d events", wl_request_every) : "the generator's own mix"));
    start_bench(32'h0001_0000 + $urandom_range(0, 4095));
    cfg_write(8'h01, 32'd8);

    // A build with fewer banks takes the workload over the banks it has
    if (bank_count != 8) begin
      ring_read(8'h03, v);
      if (v != 32'(bank_count))
        err($sformatf("BANKS reads %0d, the run asked for %0d", v, bank_count));
    end
    if (bank_count == 8) begin
      note("loading 2048 connections");
      load_range(0, NCONN - 1, 20, 40, 2, 6, 1, 4, 10, 1);
    end else begin
      note($sformatf("loading the %0d connections of %0d banks", NCONN / 8 * bank_count, bank_count));
      for (int c = 0; c < NCONN; c++)
        if (c % 8 < bank_count)
          load_range(c, c, 20, 40, 2, 6, 1, 4, 10, 1);
    end
    gen_mode = GEN_WORKLOAD;
    gen_duty = 100;
    gen_pct_loss = 10;
    gen_pct_none = 2;
    gen_pct_sample = 50;
    gen_target_min = 1;
    gen_target_max = 3;
    gen_follow = 1'b1;
    gen_pct_earlier = 3;
    gen_earlier_min = -1;
    gen_earlier_max = 1;
    time_div = CYCLES_PER_US;
    time_step = 1;
    wait_cycles(2000);
    note("measuring the accepted rate");
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    n_acc_window = 0;
    w0 = cyc;
    measuring = 1'b1;
    wait_cycles(16384);
    measuring = 1'b0;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    rate = real'(n_acc_window) / real'(cyc - w0);
    $display("FIGURE ack_per_cycle %0.3f", rate);
    note($sformatf("%0d of %0d ACK events moved a deadline earlier or re-armed it, one in %0.1f",
                   wl_requests_seen, wl_acks_seen, real'(wl_acks_seen) / real'(wl_requests_seen > 0 ? wl_requests_seen : 1)));
    stop_traffic();
    drain(40_000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // crowd: most connections in one slot under sustained traffic
  //--------------------------------------------------------------------------

  // Sweep budget: cycles a step, and cycles for the first read and the last
  // record's way to exp_*
  localparam int SWEEP_STEP_BUDGET = 10;
  localparam int SWEEP_START_CYCLES = 64;

  // Count the connections whose current deadline lies in a slot
  function automatic int slot_entries(logic [21:0] d);
    int n;
    int ci;
    n = 0;
    for (int c = 0; c < NCONN; c++) begin
      ci = current_index(c);
      if (ci >= 0 && c_inst[c][ci].dlo == d)
        n++;
    end
    return n;
  endfunction

  // Check that the deadlines armed before their tick began were swept within the budget
  function automatic longint check_sweep(string what, longint d0, int entries);
    longint took;
    took = watch_loaded_last_cyc - d0;
    note($sformatf("%s: %0d entries in the slot, %0d reports of deadlines armed before the tick, the last %0d cycles into it",
                   what, entries, watch_loaded_reports, took));
    if (took > longint'(entries) * SWEEP_STEP_BUDGET + SWEEP_START_CYCLES)
      err($sformatf("%s: %0d entries took %0d cycles, budget %0d a step and %0d to start", what,
                    entries, took, SWEEP_STEP_BUDGET, SWEEP_START_CYCLES));
    if (took >= 2 * CYCLES_PER_TICK)
      err($sformatf("%s: last deadline reported %0d cycles after its tick began, after the end of the next tick",
                    what, took));
    return took;
  endfunction

  task automatic run_crowd();
    logic [21:0] d;
    longint d0;
    int entries;
    max_cycles = 200_000;
    late_ticks = 2;
    start_bench(32'h0123_0000 + 32'd2);
    cfg_write(8'h01, 32'd8);
    d = now_tick() + 22'd2;
    note("loading 256 busy and 1792 crowded connections");
    load_range(0, 255, 30, 50, 2, 6, 2, 4, 10, 0);
    for (int c = 256; c < NCONN; c++)
      load(c, make_ctx(19'($urandom_range(600, 700)), 19'd100, 4'($urandom_range(0, 3)), 1'b1, d,
                       $urandom_range(0, 1) ? 2'd1 : 2'd2, 2'($urandom_range(0, 2)), 14'($urandom_range(0, 1))));
    watch_tick = d;
    watch_reports = 0;
    watch_max_late = 0;
    tick();
    apply_time(tick_start_us(d) - 32'd3);
    pool_range(0, 255);
    gen_mode = GEN_CROWD;
    gen_duty = 100;
    gen_pct_loss = 10;
    gen_pct_none = 2;
    gen_pct_sample = 50;
    gen_target_min = 1;
    gen_target_max = 3;
    gen_follow = 1'b1;
    gen_pct_earlier = 0;
    gen_earlier_min = -1;
    gen_earlier_max = 1;
    gen_crowd_lo = 256;
    gen_crowd_hi = NCONN - 1;
    gen_crowd_pct = 0;
    time_div = CYCLES_PER_US;
    while (now_tick() != d)
      tick();
    note("crowded slot due");
    d0 = cyc;
    watch_armed_before = d0;
    entries = slot_entries(d);
    gen_crowd_pct = 3;
    n_acc_window = 0;
    measuring = 1'b1;
    while (tick_diff(now_tick(), d) < 1)
      tick();
    measuring = 1'b0;
    $display("FIGURE crowd_ack_per_cycle %0.3f", real'(n_acc_window) / real'(cyc - d0));
    while (tick_diff(now_tick(), d) < 3)
      tick();
    stop_traffic();
    drain(60_000);
    $display("FIGURE crowd_reports %0d", watch_reports);
    $display("FIGURE crowd_latest_ticks %0d", watch_max_late);
    $display("FIGURE crowd_last_report_cycles %0d", watch_last_cyc - d0);
    if (watch_reports < 1000)
      err($sformatf("only %0d reports of the crowded slot", watch_reports));
    $display("FIGURE crowd_sweep_cycles %0d", check_sweep("crowded slot under full ACK load", d0, entries));
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // backpressure: exp_ready low for many ticks under sustained ACKs
  //--------------------------------------------------------------------------

  task automatic run_backpressure();
    longint n0;
    max_cycles = 200_000;
    order_check = 1'b0;
    backpressure_drain = 16_000;
    late_cycles = 4_000;
    start_bench(32'h0200_0000 + $urandom_range(0, 4095));
    cfg_write(8'h01, 32'd8);

    // Busy connections take ACKs that keep their deadlines far out, so a
    // superseded deadline never falls due while the queues are stalled
    load_range(0, 255, 9000, 11000, 200, 400, 300, 400, 20, 1);
    load_range(256, 511, 20, 40, 2, 6, 1, 30, 30, 0);
    pool_range(0, 255);
    gen_mode = GEN_POOL;
    gen_duty = 50;
    gen_pct_loss = 20;
    gen_pct_none = 5;
    gen_pct_sample = 0;
    gen_target_min = 300;
    gen_target_max = 400;
    gen_pct_earlier = 0;
    time_div = 16;
    wait_cycles(1000);
    note("exp_ready held low for 100 ticks");
    n0 = n_acks;
    exp_mode = 1;
    wait_cycles(25_600);
    note($sformatf("%0d ACKs accepted while exp_ready was low", n_acks - n0));
    exp_mode = 0;
    n0 = n_acks;
    wait_cycles(6_000);
    if (n_acks - n0 < 1000)
      err($sformatf("only %0d ACKs accepted after exp_ready was released", n_acks - n0));
    note("exp_ready at 25%");
    gen_mode = GEN_OFF;
    quiesce(16);
    load_range(256, 511, 20, 40, 2, 6, 1, 30, 30, 0);
    gen_mode = GEN_POOL;
    exp_mode = 2;
    exp_pct = 25;
    wait_cycles(10_000);
    exp_mode = 0;
    stop_traffic();
    drain(80_000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // resume: a free lane's entry becomes the head while the sweep waits
  //--------------------------------------------------------------------------

  // Lane 0 takes about eight expiry events into its pipeline, its buffer and
  // exp_* before it refuses, so twice that many keep the sweep in the slot
  localparam int RESUME_BASE = 320;
  localparam int RESUME_ENTRIES = 16;

  // Fill one slot with more entries of lane 0 than its records can hold, hold
  // exp_ready low until the sweep waits on lane 0, then load an entry of a free
  // lane at the head of the list that the sweep works on
  task automatic resume_case(int head_conn, int head_offset, string where);
    logic [21:0] d;
    int id;
    int idx;
    longint released;
    d = now_tick() + 22'd2;
    for (int i = 0; i < RESUME_ENTRIES; i++)
      load(RESUME_BASE + 8 * i, make_ctx(19'd500000, 19'd0, 4'd2, 1'b1, d, 2'd2, 2'd1, 14'd0));
    exp_mode = 1;
    tick();
    apply_time(tick_start_us(d) + 32'd1);
    wait_cycles(2000);
    if (!exp_valid)
      err("bench error: no record held at exp_* before the head was loaded");

    // Load the head and give the sweep one tick
    rec_log.delete();
    load(head_conn, make_ctx(19'd500000, 19'd0, 4'd2, 1'b1, d + 22'(head_offset), 2'd2, 2'd1, 14'd0));
    wait_cycles(CYCLES_PER_TICK);

    // A read waits for the head's record if its lane has already reported it
    id = cmd_issue(2'd3, head_conn, '0);
    wait_cycles(400);
    if (cmd_done[id])
      err($sformatf("sweep did not resume: conn %0d of free lane %0d, due at tick %0d at the head of the %s, unreported one tick after its load while lane 0 refused",
                    head_conn, head_conn & 7, d + 22'(head_offset), where));

    // Release exp_ready and check that the head's record comes out first
    exp_mode = 0;
    while (!exp_ready)
      tick();
    released = cyc + 1;
    cmd_wait(id);
    wait_cycles(2000);
    idx = find_record(head_conn, 0);
    if (idx < 0)
      err($sformatf("conn %0d at the head of the %s not reported after exp_ready rose", head_conn, where));
    else if (rec_log[idx].first_cyc - released > 16)
      err($sformatf("conn %0d at the head of the %s reached exp_valid %0d cycles after exp_ready rose, limit 16",
                    head_conn, where, rec_log[idx].first_cyc - released));
    else
      note($sformatf("conn %0d reached exp_valid %0d cycles after exp_ready rose", head_conn,
                     rec_log[idx].first_cyc - released));
    for (int i = 0; i < RESUME_ENTRIES; i++)
      if (find_record(RESUME_BASE + 8 * i, 0) < 0)
        err($sformatf("conn %0d of the slot at tick %0d not reported", RESUME_BASE + 8 * i, d));
  endtask

  task automatic run_resume();
    max_cycles = 150_000;
    start_bench(32'h0A00_0000 + $urandom_range(0, 4095));
    log_records = 1'b1;
    note("entry of a free lane at the head of the slot that the sweep waits in");
    resume_case(401, 0, "slot");
    note("entry of a free lane at the head of the due list");
    resume_case(410, -1, "due list");
    log_records = 1'b0;
    drain(20_000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // pending: file requests that overflow into the pending set, on every bit
  //--------------------------------------------------------------------------

  // A list operation holds its place for at least this many cycles, so four
  // places take at most one request from the lanes' slots this often each
  localparam int LIST_OP_MIN_CYCLES = 6;

  task automatic run_pending();
    logic [31:0] sets_before;
    logic [31:0] sets_after;
    longint first_cyc;
    longint last_cyc;
    longint n0;
    longint requests;
    longint span;
    longint taken_max;
    longint sets_min;
    int c;
    int rounds = 4;
    max_cycles = 60_000 + longint'(rounds) * 60_000;
    late_cycles = 100_000;
    start_bench(32'h0900_0000 + $urandom_range(0, 4095));
    cfg_write(8'h01, 32'd8);
    note("loading 2048 connections with deadlines far ahead");
    for (int k = 0; k < NCONN; k++)
      load(k, make_ctx(19'd40000, 19'd100, 4'd0, 1'b1, now_tick() + 22'd3000, 2'd2, 2'(k % 3), 14'd0));
    wait_cycles(2000);

    for (int r = 0; r < rounds; r++) begin
      note($sformatf("round %0d: every connection moved to a deadline a few ticks ahead", r));
      ring_read(8'h15, sets_before);
      wait_cycles(1 + 5 * r);
      n0 = n_acks;
      first_cyc = cyc;

      // Offer both ports every cycle, so that each lane files a request every
      // fourth cycle and walks the words of one bit group after the other
      for (int k = 0; k < NCONN; k++) begin
        c = ((((k / 8) + 7 * r) % 32) << 6) | ((k / 256) << 3) | (k % 8);
        dq[k & 1].push_back(make_ack(c, 1 + (((k / 8) + k) & 1), 4 + ((k / 8) & 3), 1'b0));
      end
      quiesce(200);
      last_cyc = (acc_cyc[0] > acc_cyc[1]) ? acc_cyc[0] : acc_cyc[1];
      ring_read(8'h15, sets_after);

      // Every ACK moves a linked deadline earlier, so it sends one request.
      // Requests reach the wheel from 7 cycles after the first acceptance to
      // at most 64 after the last, the lanes' slots hold 8 at the end, and the
      // rest found their slot full.
      requests = n_acks - n0;
      span = last_cyc - first_cyc + 64;
      taken_max = 4 * (span / LIST_OP_MIN_CYCLES + 1);
      sets_min = requests - taken_max - 8;
      note($sformatf("PENDING_SETS rose by %0d for %0d requests over %0d cycles, of which at least %0d found their slot full",
                     sets_after - sets_before, requests, span, sets_min));
      if (longint'(sets_after - sets_before) < sets_min)
        err($sformatf("PENDING_SETS rose by %0d, but at least %0d of %0d requests found their slot full",
                      sets_after - sets_before, sets_min, requests));
      if (longint'(sets_after - sets_before) > requests)
        err($sformatf("PENDING_SETS rose by %0d for %0d requests", sets_after - sets_before, requests));

      // A request lost in the pending set leaves its entry thousands of ticks away
      tick();
      apply_time(tick_start_us(now_tick() + 22'd8) + 32'd1);
      drain(80_000);
    end
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // commands: load, unload, close and read in mid-traffic
  //--------------------------------------------------------------------------

  task automatic expiry_held_command(int c, logic [1:0] op);
    int id;
    logic [21:0] d;
    d = now_tick() + 22'd2;
    load(c, make_ctx(19'd200, 19'd20, 4'd3, 1'b1, d, 2'd2, 2'd1, 14'd0));
    exp_mode = 1;
    tick();
    apply_time(tick_start_us(d) + 32'd20);
    wait_cycles(400);
    id = cmd_issue(op, c, op == 2'd0 ? make_ctx(19'd300, 19'd30, 4'd0, 1'b1, now_tick() + 22'd3, 2'd1, 2'd0, 14'd0) : '0);
    wait_cycles(300);
    if (cmd_done[id])
      err($sformatf("op %0d on conn %0d answered while its expiry record was held", op, c));
    if (!exp_valid)
      err("no expiry record held at exp_*");
    exp_mode = 0;
    cmd_wait(id);
    if (op != 2'd0) begin
      exp_mode = 1;
      id = cmd_issue(2'd0, c, make_ctx(19'd300, 19'd30, 4'd0, 1'b1, now_tick() + 22'd1, 2'd1, 2'd0, 14'd0));
      wait_cycles(50);
      exp_mode = 0;
      cmd_wait(id);
    end
    tick();
    apply_time(time_us + 32'd64);
    wait_cycles(400);
  endtask

  task automatic run_commands();
    int c;
    int r;
    int id;
    logic [1:0] op;
    logic [127:0] data;
    max_cycles = 200_000;
    start_bench(32'h0300_0000 + $urandom_range(0, 4095));
    cfg_write(8'h01, 32'd8);
    load_range(0, 255, 20, 60, 2, 8, 2, 10, 20, 1);
    pool_range(0, 511);
    gen_mode = GEN_POOL;
    gen_duty = 50;
    gen_pct_idle = 5;
    gen_pct_loss = 20;
    gen_pct_none = 5;
    gen_target_min = 1;
    gen_target_max = 6;
    gen_pct_earlier = 5;
    gen_earlier_min = -2;
    gen_earlier_max = 1;
    time_div = 8;
    rsp_mode = 2;
    rsp_pct = 60;
    note("random commands in mid-traffic");
    for (int i = 0; i < 300; i++) begin
      c = $urandom_range(0, 511);
      r = $urandom_range(0, 99);
      op = (r < 30) ? 2'd0 : (r < 50) ? 2'd1 : (r < 65) ? 2'd2 : 2'd3;
      data = '0;
      if (op == 2'd0)
        data = make_ctx(19'($urandom_range(10, 80)), 19'($urandom_range(1, 10)), 4'($urandom_range(0, 15)),
                        1'($urandom_range(0, 1)), now_tick() + 22'($urandom_range(0, 23)) - 22'd3,
                        2'($urandom_range(0, 2)), 2'($urandom_range(0, 2)), 14'($urandom_range(0, 3)));
      cmd_run(op, c, data);
    end
    rsp_mode = 0;
    note("response back-pressure");
    rsp_mode = 1;
    id = cmd_issue(2'd3, 17, '0);
    wait_cycles(200);
    if (cmd_done[id])
      err("response taken while cmd_rsp_ready was low");
    rsp_mode = 0;
    cmd_wait(id);
    stop_traffic();

    // Disarm every connection and let the sweep catch up first. Another lane filled while exp_ready is
    // low may legally hold the sweep in an earlier slot, and the held record would then never reach its lane.
    note("disarming every connection");
    for (int k = 0; k < NCONN; k++)
      if (c_loaded[k])
        dq[k & 1].push_back(make_ack(k, 0, 8, 1'b0));
    quiesce(64);
    sweep_to(now_tick() + 22'd1, 16);
    drain(20_000);

    note("unload, close and load with their expiry record held");
    expiry_held_command(600, 2'd1);
    expiry_held_command(601, 2'd2);
    expiry_held_command(602, 2'd0);
    drain(20_000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // order: same connection on both ports, ACK against command and report
  //--------------------------------------------------------------------------

  task automatic run_order();
    int c;
    longint a0;
    int same;
    logic [21:0] b;
    int id;
    int k;
    int idx;
    logic [63:0] ack;
    max_cycles = 200_000;
    sup_window = 16;
    start_bench(32'h0400_0000 + $urandom_range(0, 4095));
    cfg_write(8'h01, 32'd8);
    load_range(0, 63, 30, 60, 2, 8, 3, 8, 20, 1);

    note("both ports on one connection in one cycle");
    same = 0;
    for (int i = 0; i < 24; i++) begin
      c = $urandom_range(0, 63);
      dq[0].push_back(make_ack(c, $urandom_range(1, 2), $urandom_range(1, 6), 1'b1));
      dq[1].push_back(make_ack(c, $urandom_range(0, 2), $urandom_range(1, 6), 1'b1));
      dq[1][0][35:17] = dq[0][0][35:17] + 19'd25;
      while (dq[0].size() > 0 || dq[1].size() > 0 || offer_valid[0] || offer_valid[1])
        tick();
      same += int'(acc_cyc[0] == acc_cyc[1]);
      cmd_run(2'd3, c, '0);
    end
    note($sformatf("%0d of 24 pairs were accepted in one cycle", same));
    if (same < 12)
      err("too few same-cycle pairs");

    note("both ports on one connection in consecutive cycles");
    for (int i = 0; i < 16; i++) begin
      c = $urandom_range(0, 63);
      dq[1].push_back(make_ack(c, $urandom_range(1, 2), $urandom_range(1, 6), 1'b1));
      tick();
      dq[0].push_back(make_ack(c, $urandom_range(1, 2), $urandom_range(1, 6), 1'b1));
      for (int j = 0; j < 6; j++) begin
        tick();
        dq[j & 1].push_back(make_ack(c, $urandom_range(0, 2), $urandom_range(1, 6), 1'b1));
        dq[(j + 1) & 1].push_back(make_ack(c, $urandom_range(1, 2), $urandom_range(1, 6), 1'b1));
      end
      while (dq[0].size() > 0 || dq[1].size() > 0 || offer_valid[0] || offer_valid[1])
        tick();
      cmd_run(2'd3, c, '0);
    end

    note("ACK against command");
    for (int i = 0; i < 12; i++) begin
      c = $urandom_range(0, 63);
      if (!c_loaded[c])
        load(c, make_ctx(19'd40, 19'd4, 4'd0, 1'b1, now_tick() + 22'd4, 2'd2, 2'd0, 14'd0));
      dq[i & 1].push_back(make_ack(c, $urandom_range(1, 2), $urandom_range(1, 6), 1'b1));
      id = cmd_issue((i % 3 == 0) ? 2'd1 : 2'd3, c, '0);
      cmd_wait(id);
      dq[(i + 1) & 1].push_back(make_ack(c, 2, 3, 1'b1));
      tick();
      while (offer_valid[0] || offer_valid[1])
        tick();
      if (c_loaded[c])
        cmd_run(2'd3, c, '0);
      else
        load(c, make_ctx(19'd40, 19'd4, 4'd0, 1'b1, now_tick() + 22'd4, 2'd2, 2'd0, 14'd0));
    end

    note("ACK racing a wheel report");
    log_records = 1'b1;
    for (int i = 0; i < 13; i++) begin
      k = 24 - 4 * i;
      c = 64 + i;
      b = now_tick() + 22'd2;
      load(c, make_ctx(19'd100, 19'd10, 4'd2, 1'b1, b, 2'd2, 2'd1, 14'd0));
      tick();
      apply_time(tick_start_us(b) - 32'd1);
      wait_cycles(200);
      rec_log.delete();
      ack = make_ack(c, 2, 6, 1'b0);
      if (k > 0) begin
        send_ack(i & 1, ack, a0);
        wait_cycles(k - 1);
        apply_time(time_us + 32'd1);
      end else begin
        apply_time(time_us + 32'd1);
        wait_cycles(-k);
        send_ack(i & 1, ack, a0);
      end
      wait_cycles(300);
      idx = find_record(c, 0);
      note($sformatf("ACK %0d cycles before the tick: old deadline %s", k, idx >= 0 ? "reported" : "dropped"));
      cmd_run(2'd2, c, '0);
    end
    log_records = 1'b0;

    note("non-zero ages for both kinds");
    for (int i = 0; i < 8; i++) begin
      c = 80 + i;
      load(c, make_ctx(19'(300 + 50 * i), 19'(20 + i), 4'd0, 1'b1, now_tick() + 22'd200, 2'd2, 2'(i % 3), 14'd1));
      ack = make_ack(c, (i & 1) ? 1 : 2, 3 + i, 1'b1);
      if (ack[63:50] == 14'd0)
        err("bench error: age not used");
      send_ack(i & 1, ack, a0);
      wait_cycles(20);
      cmd_run(2'd3, c, '0);
    end
    time_div = 16;
    wait_cycles(16 * 16 * 14);
    time_div = 0;
    drain(20_000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // queue_full: a command, then an ACK of its connection, with the bank queue full
  //--------------------------------------------------------------------------

  // Answer bound of a command accepted while its bank queue is full. Up to 15
  // events leave the queue before the marker has passed it: the 6 places of
  // the two intakes (port register and skid buffer) that may hold older events
  // of the connection, one for the marker's own place and 7 ahead of it in the
  // 8-entry queue, then the marker. The lane starts an event of one entry only
  // once the last has left L5 and a list operation on it has closed (about 15
  // cycles), so each takes at most 16 cycles. The marker also waits up to 8
  // clear cycles before ACK events are held back, and needs cycles 2 to 9 of the
  // latency table and the response register once it leaves the queue.
  localparam int FULL_QUEUE_ANSWER_CYCLES = 15 * 16 + 8 + 10;
  localparam int FULL_QUEUE_WATCH_CYCLES = 4000;

  // ACKs of B and C every second cycle from E - 100. The lane takes two of
  // them in six cycles, so the queue and ack1's intake are full well before E.
  localparam int FULL_QUEUE_FILL_CYCLES = 100;

  function automatic logic [63:0] full_queue_ack(int c);
    ack_t a;
    a = '0;
    a.conn = 11'(c);
    a.sample = 1'b1;
    a.in_flight = 1'b1;
    a.latest = 19'd1000;
    return 64'(a);
  endfunction

  function automatic string edge_name(int offset);
    if (offset < 0)
      return $sformatf("E%0d", offset);
    return $sformatf("E+%0d", offset);
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      2'd0: return "load";
      2'd1: return "unload";
      2'd2: return "close";
      default: return "read";
    endcase
  endfunction

  // Reset the core after a hang, so that the next case starts clean
  task automatic reset_after_hang();
    note("core reset to clear the hang");
    dq[0].delete();
    dq[1].delete();
    cq.delete();
    core_reset_to(time_us);
    for (int i = 0; i < NCONN; i++)
      c_cmd_queued[i] = 0;
  endtask

  // Connections A, B and C of the last built bank: ACKs of B and C fill the
  // bank queue on the other port, a command for A is accepted at edge E, and
  // an ACK of A comes on port pa at E + offset.
  //
  // With behind set, an ACK of C follows A's on port pa in the next cycle and
  // only B fills the queue. The lane then takes one fill event in about 16
  // cycles, so A's ACK, accepted before E, still waits behind the older fill
  // events in pa's intake, with C's behind it, after the marker has been
  // clear for 8 cycles, and the marker must wait for it all the same. C's
  // number is odd, as every connection of the last bank is at 8 and 4 banks.
  //
  // With stream set, ACKs of A that sample no RTT follow on port pa in every
  // cycle that the port takes them, from E + 1 until the answer or
  // FULL_QUEUE_ANSWER_CYCLES after E. They arrive after the command and must
  // not hold its marker back (specification, Ordering). With time_us held
  // still they leave A's context as its first ACK left it.
  task automatic full_queue_case(logic [1:0] op, int offset, int pa = 0, bit behind = 1'b0, bit stream = 1'b0);
    int bank;
    int pf;
    longint acc_before;
    longint acc_a;
    bit a_sent;
    ack_t again;
    int conn_a;
    int conn_b;
    int conn_c;
    int id;
    int r;
    int k;
    int side;
    longint e;
    longint took;
    longint quiet;
    longint sent;
    longint acc0;
    longint acc1;
    logic [127:0] ctx;
    ctx_t prior_ctx;
    ctx_t acked_ctx;
    ctx_t got;
    rtt_t s;
    logic [1:0] kind;
    logic [63:0] ack_a;
    logic [31:0] dropped0;
    logic [31:0] dropped1;
    bit refused;
    string what;
    bank = bank_count - 1;
    conn_a = 40 + bank;
    conn_b = 336 + bank;
    conn_c = 632 + bank;
    pf = 1 - pa;
    what = $sformatf("%0s of conn %0d, ACK on ack%0d at %0s", op_name(op), conn_a, pa, edge_name(offset));
    if (behind)
      what = {what, $sformatf(", ACK of %0d behind it", conn_c)};
    if (stream)
      what = {what, ", ACKs of A in every cycle after E"};

    // Load the three connections with a probe deadline far ahead
    ctx = make_ctx(19'd1000, 19'd10, 4'd0, 1'b1, now_tick() + 22'd100_000, 2'd2, 2'd0, 14'd0);
    load(conn_a, ctx);
    load(conn_b, ctx);
    load(conn_c, ctx);

    // Work out A's context before and after its ACK, with time_us held still
    ack_a = full_queue_ack(conn_a);
    prior_ctx = ctx_t'(ctx[103:0]);
    s.min_rtt = prior_ctx.min_rtt;
    s.smoothed = prior_ctx.smoothed;
    s.rttvar = prior_ctx.rttvar;
    s.sampled = prior_ctx.sampled;
    s = rtt_update(s, ack_t'(ack_a), prior_ctx.mad);
    acked_ctx = prior_ctx;
    acked_ctx.min_rtt = s.min_rtt;
    acked_ctx.smoothed = s.smoothed;
    acked_ctx.rttvar = s.rttvar;
    acked_ctx.deadline = deadline_tick(time_us, ack_offset(s, ack_t'(ack_a), prior_ctx.mad, cfg_gran_hi, cfg_init_hi, kind));
    wait_cycles(32);
    ring_read(8'h11, dropped0);

    // Offer B and C on port pf every second cycle up to E + 40, the command
    // at E and A's ACK on port pa at E + offset. A push is offered from the
    // next falling edge, so it meets the second edge from now. The first ACK
    // that port pa takes after that is A's.
    again = ack_t'(ack_a);
    again.sample = 1'b0;
    e = cyc + 2 + FULL_QUEUE_FILL_CYCLES + 2;
    k = 0;
    id = 0;
    refused = 1'b0;
    a_sent = 1'b0;
    acc_before = acc_cyc[pa];
    acc_a = -1;
    while (cyc + 2 <= e + 40 || (stream && !cmd_done[id] && cyc + 2 <= e + FULL_QUEUE_ANSWER_CYCLES)) begin
      r = int'(cyc + 2 - e);
      if (r == 1 && !refused)
        err($sformatf("bench error: %s: ack%0d still accepting at E, so the bank queue is not full", what, pf));
      if (offer_valid[pf] && !(pf == 0 ? ack0_ready : ack1_ready))
        refused = 1'b1;
      if (r >= -FULL_QUEUE_FILL_CYCLES && r <= 40 && r % 2 == 0 && dq[pf].size() == 0) begin
        dq[pf].push_back(full_queue_ack((k & 1) && !behind ? conn_c : conn_b));
        k++;
      end
      if (r == 0)
        id = cmd_issue(op, conn_a, '0);
      if (r == offset) begin
        dq[pa].push_back(ack_a);
        a_sent = 1'b1;
      end
      if (behind && r == offset + 1)
        dq[pa].push_back(full_queue_ack(conn_c));
      if (stream && r >= 1 && !cmd_done[id] && dq[pa].size() == 0)
        dq[pa].push_back(64'(again));
      tick();
      if (a_sent && acc_a < 0 && acc_cyc[pa] != acc_before)
        acc_a = acc_cyc[pa];
    end
    while ((!cmd_done[id] || offer_valid[pa] || dq[pa].size() > 0) && cyc - e < FULL_QUEUE_WATCH_CYCLES) begin
      tick();
      if (a_sent && acc_a < 0 && acc_cyc[pa] != acc_before)
        acc_a = acc_cyc[pa];
    end
    if (!cmd_acc_cyc.exists(id) || cmd_acc_cyc[id] != e)
      err($sformatf("bench error: %s: command not accepted at edge E", what));
    if ((behind || stream) && acc_a >= e)
      err($sformatf("bench error: %s: A's first ACK accepted at %0s, not before the command", what,
                    edge_name(int'(acc_a - e))));

    // Check the answer against the bound
    if (!cmd_done[id]) begin
      err($sformatf("%s: no answer %0d cycles after E; ready ack0 %0d ack1 %0d cmd %0d", what,
                    cyc - e, ack0_ready, ack1_ready, cmd_ready));
      reset_after_hang();
      return;
    end
    took = cmd_rsp_cyc[id] - e;
    if (took > FULL_QUEUE_ANSWER_CYCLES)
      err($sformatf("%s: answered %0d cycles after E, bound %0d", what, took, FULL_QUEUE_ANSWER_CYCLES));
    if (offer_valid[pa] || acc_a < 0)
      err($sformatf("%s: ACK of A not accepted %0d cycles after E", what, cyc - e));

    // Check that the context is the state before A's ACK or after it, never a mix
    side = -1;
    if (op != 2'd2) begin
      got = ctx_t'(cmd_data_of[id][103:0]);
      side = (got == prior_ctx) ? 0 : (got == acked_ctx) ? 1 : -1;
      if (side < 0)
        err($sformatf("%s: context %h is neither the state before the ACK (%h) nor after it (%h)",
                      what, got, prior_ctx, acked_ctx));
      else if (acc_a < e && side != 1)
        err($sformatf("%s: ACK accepted before the command, but the context is the state before it", what));
      else if (acc_a >= cmd_rsp_cyc[id] && side != 0)
        err($sformatf("%s: ACK accepted after the response, but the context shows it", what));
    end
    note($sformatf("%s: ACK accepted at %0s, answered %0d cycles after E, context %0s", what,
                   edge_name(int'(acc_a - e)), took,
                   side == 0 ? "before the ACK" : side == 1 ? "after the ACK" : "not returned"));

    // Check that both ACK ports and the command port accept again
    quiet = cyc;
    while (!(ack0_ready && ack1_ready && cmd_ready) && cyc - quiet <= FULL_QUEUE_ANSWER_CYCLES)
      tick();
    if (!(ack0_ready && ack1_ready && cmd_ready))
      err($sformatf("%s: ports not ready %0d cycles after the traffic ended; ready ack0 %0d ack1 %0d cmd %0d",
                    what, cyc - quiet, ack0_ready, ack1_ready, cmd_ready));
    sent = cyc;
    dq[0].push_back(full_queue_ack(conn_b));
    dq[1].push_back(full_queue_ack(conn_c));
    while ((dq[0].size() > 0 || dq[1].size() > 0 || offer_valid[0] || offer_valid[1]) &&
           cyc - sent <= FULL_QUEUE_ANSWER_CYCLES)
      tick();
    acc0 = acc_cyc[0] - sent;
    acc1 = acc_cyc[1] - sent;
    if (offer_valid[0] || offer_valid[1] || acc0 <= 0 || acc1 <= 0)
      err($sformatf("%s: ACKs offered on both ports afterwards not accepted within %0d cycles", what,
                    FULL_QUEUE_ANSWER_CYCLES));

    // Read A to see that its ACK took effect, or that A is idle
    sent = cyc;
    id = cmd_issue(2'd3, conn_a, '0);
    while (!cmd_done[id] && cyc - sent < FULL_QUEUE_WATCH_CYCLES)
      tick();
    if (!cmd_done[id]) begin
      err($sformatf("%s: read afterwards not answered", what));
      reset_after_hang();
      return;
    end
    if (cmd_rsp_cyc[id] - cmd_acc_cyc[id] > FULL_QUEUE_ANSWER_CYCLES)
      err($sformatf("%s: read afterwards answered %0d cycles after acceptance", what,
                    cmd_rsp_cyc[id] - cmd_acc_cyc[id]));
    got = ctx_t'(cmd_data_of[id][103:0]);
    if (op == 2'd3 && got != acked_ctx)
      err($sformatf("%s: read afterwards returns %h, want the state after the ACK %h", what, got, acked_ctx));
    if (op != 2'd3 && (cmd_status_of[id] != 2'd1 || got.kind != 2'd0))
      err($sformatf("%s: read afterwards returns status %0d kind %0d, want an idle connection", what,
                    cmd_status_of[id], got.kind));

    // Count A's ACK as dropped when it came after the unload or close
    if (op != 2'd3) begin
      wait_cycles(200);
      ring_read(8'h11, dropped1);
      if (op == 2'd1 && dropped1 - dropped0 != 32'(side == 0))
        err($sformatf("%s: ACKS_DROPPED rose by %0d, but the unload returned the state %0s the ACK", what,
                      dropped1 - dropped0, side == 0 ? "before" : "after"));
      if (op == 2'd2 && dropped1 - dropped0 > 32'd1)
        err($sformatf("%s: ACKS_DROPPED rose by %0d for one ACK", what, dropped1 - dropped0));
      if (op == 2'd2)
        note($sformatf("%s: the ACK took effect %0s the close", what, dropped1 == dropped0 ? "before" : "after"));
    end
  endtask

  task automatic run_queue_full();
    logic [31:0] v;
    int offsets[14] = '{8, 9, -2, -1, 1, 2, 3, 4, 5, 6, 7, 10, 11, 12};
    logic [1:0] ops[3] = '{2'd3, 2'd1, 2'd2};
    max_cycles = 400_000;
    start_bench(32'h0C00_0000 + $urandom_range(0, 4095));
    ack_meets_cmd = 1'b1;
    if (bank_count != 8) begin
      ring_read(8'h03, v);
      if (v != 32'(bank_count))
        err($sformatf("BANKS reads %0d, the run asked for %0d", v, bank_count));
    end
    note($sformatf("command and ACK of one connection with bank %0d's queue full", bank_count - 1));
    foreach (ops[i])
      foreach (offsets[j])
        full_queue_case(ops[i], offsets[j]);
    note("read of A with A's ACK accepted before it: with an ACK of C behind A's, and with ACKs of A after it");
    for (int p = 0; p < 2; p++) begin
      full_queue_case(2'd3, -3, p, 1'b1, 1'b0);
      full_queue_case(2'd3, -2, p, 1'b0, 1'b1);
    end
    drain(20_000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // latency: already-due deadline and an earlier deadline one tick ahead
  //--------------------------------------------------------------------------

  task automatic run_latency();
    int c;
    int p;
    longint a0;
    longint b0;
    int idx;
    int lat;
    int max_lat;
    int max_sweep;
    int ks[8] = '{400, 100, 40, 24, 16, 8, 4, 1};
    max_cycles = 150_000;
    sup_window = 16;
    start_bench(32'h0500_0000 + 32'd5);
    cfg_write(8'h01, 32'd8);
    for (int i = 0; i < 32; i++)
      load(i, make_ctx(19'd100, 19'd10, 4'd0, 1'b1, now_tick() + 22'd5000, 2'd2, 2'd0, 14'd0));
    log_records = 1'b1;

    note("already-due deadline to exp_valid");
    max_lat = 0;
    for (int i = 0; i < 32; i++) begin
      c = i & 15;
      p = (i >> 4) ^ (i & 1);
      rec_log.delete();
      send_ack(p, make_ack(c, (i & 2) ? 1 : 2, -3, 1'b0), a0);
      wait_cycles(40);
      idx = find_record(c, a0);
      if (idx < 0) begin
        err($sformatf("already-due deadline of conn %0d not reported", c));
      end else begin
        lat = int'(rec_log[idx].first_cyc - a0);
        if (lat > max_lat)
          max_lat = lat;
        if (lat > 10)
          err($sformatf("already-due deadline of conn %0d at exp_valid %0d cycles after acceptance", c, lat));
      end
      load(c, make_ctx(19'd100, 19'd10, 4'd0, 1'b1, now_tick() + 22'd5000, 2'd2, 2'd0, 14'd0));
    end
    $display("FIGURE latency_due_cycles %0d", max_lat);

    note("load with a deadline already due");
    rec_log.delete();
    b0 = cyc;
    load(40, make_ctx(19'd100, 19'd10, 4'd1, 1'b1, now_tick() - 22'd2, 2'd2, 2'd0, 14'd0));
    tick();
    apply_time({time_us[31:4], 4'b0000} + 32'd16);
    wait_cycles(600);
    if (find_record(40, b0) < 0)
      err("loaded due deadline not reported within one tick");

    note("earlier deadline one tick ahead");
    max_sweep = 0;
    for (int i = 0; i < 8; i++) begin
      c = 16 + i;
      tick();
      apply_time({time_us[31:4], 4'b1111});
      rec_log.delete();
      send_ack(i & 1, make_ack(c, 2, 1, 1'b0), a0);
      wait_cycles(ks[i] - 1);
      apply_time(time_us + 32'd2);
      b0 = cyc + 1;
      wait_cycles(800);
      idx = find_record(c, a0);
      if (idx >= 0) begin
        lat = int'(rec_log[idx].first_cyc - b0);
        if (ks[i] >= 16 && lat > max_sweep)
          max_sweep = lat;
        note($sformatf("ACK %0d cycles before the tick: reported %0d cycles into it", ks[i], lat));
      end else if (ks[i] >= 16) begin
        err($sformatf("deadline one tick ahead, ACK %0d cycles before the tick, not reported in that tick", ks[i]));
      end
      tick();
      apply_time({time_us[31:4], 4'b0000} + 32'd17);
      wait_cycles(800);
      if (find_record(c, a0) < 0)
        err($sformatf("deadline one tick ahead, ACK %0d cycles before the tick, not reported by the next tick", ks[i]));
    end
    $display("FIGURE latency_tick_cycles %0d", max_sweep);

    note("already-due deadline over one far ahead, then its re-arm");
    for (int i = 0; i < 8; i++)
      load(48 + i, make_ctx(19'd40, 19'd4, 4'd0, 1'b1, now_tick() + 22'd3000, 2'd2, 2'd0, 14'd0));
    wait_cycles(200);
    rec_log.delete();
    b0 = cyc;
    for (int i = 0; i < 8; i++) begin
      send_ack(i & 1, make_ack(48 + i, (i & 2) ? 1 : 2, -3, 1'b0), a0);
      wait_cycles(40);
      if (find_record(48 + i, a0) < 0)
        err($sformatf("already-due deadline of conn %0d over a far deadline not reported", 48 + i));
    end

    // The re-arm is one or two probe timeouts (4 or 7 ticks) after the report
    time_div = 16;
    wait_cycles(12 * 256);
    time_div = 0;
    wait_cycles(800);
    for (int i = 0; i < 8; i++) begin
      idx = find_record(48 + i, b0);
      if (idx < 0 || find_record(48 + i, rec_log[idx].first_cyc) < 0)
        err($sformatf("re-arm of conn %0d after a due ACK over a far deadline not reported", 48 + i));
    end
    log_records = 1'b0;
    drain(20_000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // late_load: loads of deadlines long past, with time_us at its real rate
  //--------------------------------------------------------------------------

  // A tick whose sweep finds a few entries due reports the last of them within
  // the lateness budget: 64 cycles for the first read and the last record's way
  // to exp_*, and ten cycles a step
  localparam int LATE_LOAD_ENTRIES = 4;
  localparam int LATE_LOAD_REPORT_CYCLES = SWEEP_START_CYCLES + SWEEP_STEP_BUDGET * LATE_LOAD_ENTRIES;
  localparam int HALF_TICKS = 1 << 21;
  localparam int PORT_BOUND_CYCLES = 12;
  localparam int QUARTER_TICKS = 1 << 20;

  // Connections of banks 0 to 3, so that the run fits a four-bank build
  function automatic int late_conn(int i);
    return 1024 + 8 * i + (i % 4);
  endfunction

  task automatic next_tick_start();
    logic [21:0] t;
    t = now_tick();
    while (now_tick() == t)
      tick();
  endtask

  // Wait for the first half of a tick, well clear of its end
  task automatic early_in_tick();
    if (time_us[3:0] >= 4'd8)
      next_tick_start();
    wait_cycles(16);
  endtask

  function automatic logic [127:0] late_ctx(logic [21:0] deadline);
    return make_ctx(19'd1000, 19'd10, 4'd0, 1'b1, deadline, 2'd2, 2'd0, 14'd0);
  endfunction

  // Read a connection and check the deadline tick that its load left
  task automatic check_load_tick(int c, logic [21:0] want, string what);
    int id;
    ctx_t got;
    id = cmd_issue(2'd3, c, '0);
    cmd_wait(id);
    got = ctx_t'(cmd_data_of[id][103:0]);
    if (got.kind != 2'd2 || got.deadline != want)
      err($sformatf("%s: read returns kind %0d deadline tick %0d, want kind 2 tick %0d", what, got.kind,
                    got.deadline, want));
  endtask

  // Check that a connection has been reported since its load, and give the
  // report's cycle from a reference
  task automatic check_report(int c, longint loaded, longint from, string what);
    int idx;
    idx = find_record(c, loaded);
    if (idx < 0)
      err($sformatf("%s: not reported within %0d cycles", what, cyc - from));
    else
      note($sformatf("%s: reported after %0d cycles", what, rec_log[idx].first_cyc - from));
  endtask

  task automatic check_unreported(int c, longint loaded, string what);
    int idx;
    idx = find_record(c, loaded);
    if (idx >= 0)
      err($sformatf("%s: reported at tick %0d", what, rec_log[idx].tick));
  endtask

  task automatic run_late_load();
    int ages[LATE_LOAD_ENTRIES] = '{1, QUARTER_TICKS - 1, QUARTER_TICKS, HALF_TICKS - 2};
    int conn_a;
    int conn_b;
    int conn_z;
    int conn_lag_a;
    int conn_lag_z;
    int conn_d;
    int conn_e;
    int edge_gaps[6] = '{1, 2, 3, 12, 20, 40};
    longint limit;
    int id;
    ctx_t got;
    logic [21:0] n;
    logic [21:0] want;
    longint loaded;
    longint start;
    int idx;
    max_cycles = 600_000;
    sup_window = 16;
    start_bench(32'h0D00_0000 + $urandom_range(0, 4095));
    log_records = 1'b1;
    time_div = CYCLES_PER_US;
    time_step = 1;

    // Load deadlines 1 to 2^21 - 2 ticks past. One 2^20 ticks or more past keeps
    // now_tick, a nearer one its own tick.
    note("loads of deadlines 1 to 2^21 - 2 ticks past");
    early_in_tick();
    n = now_tick();
    loaded = cyc;
    foreach (ages[i])
      load(late_conn(i), late_ctx(n - 22'(ages[i])));
    foreach (ages[i]) begin
      want = (ages[i] >= QUARTER_TICKS && ages[i] < HALF_TICKS) ? n : n - 22'(ages[i]);
      check_load_tick(late_conn(i), want, $sformatf("load %0d ticks past at tick %0d", ages[i], n));
    end
    if (now_tick() != n)
      err("bench error: loads crossed a tick");
    next_tick_start();
    start = cyc;
    wait_cycles(LATE_LOAD_REPORT_CYCLES);
    foreach (ages[i])
      check_report(late_conn(i), loaded, start, $sformatf("load %0d ticks past, from the start of the next tick", ages[i]));

    note("load 2^21 - 1 ticks past, then loads 3 and 2^21 ticks ahead");
    conn_a = late_conn(4);
    conn_b = late_conn(5);
    conn_z = late_conn(6);
    early_in_tick();
    n = now_tick();
    loaded = cyc;
    load(conn_a, late_ctx(n - 22'(HALF_TICKS - 1)));
    load(conn_b, late_ctx(n + 22'd3));
    load(conn_z, late_ctx(n + 22'(HALF_TICKS)));
    check_load_tick(conn_a, n, "load 2^21 - 1 ticks past");
    check_load_tick(conn_z, n + 22'(HALF_TICKS), "load 2^21 ticks ahead");
    if (now_tick() != n)
      err("bench error: loads crossed a tick");
    next_tick_start();
    start = cyc;
    wait_cycles(LATE_LOAD_REPORT_CYCLES);
    check_report(conn_a, loaded, start, "load 2^21 - 1 ticks past, from the start of the next tick");

    // Check B at its own tick, not before
    while (now_tick() != n + 22'd3)
      tick();
    start = cyc;
    idx = find_record(conn_b, loaded);
    if (idx >= 0)
      err($sformatf("load 3 ticks ahead reported %0d cycles before its tick", start - rec_log[idx].first_cyc));
    wait_cycles(LATE_LOAD_REPORT_CYCLES);
    check_report(conn_b, loaded, start, "load 3 ticks ahead, from the start of its tick");
    cmd_run(2'd3, conn_a, '0);

    // Step time 40 ticks, so that the sweep's base lags behind now_tick, and load
    // once time_us has reached the lanes
    note("loads 2^21 ticks ahead and 2^21 - 1 past while the sweep lags 40 ticks");
    conn_lag_a = late_conn(7);
    conn_lag_z = late_conn(8);
    conn_d = late_conn(9);
    early_in_tick();
    apply_time(time_us + 32'd640);
    wait_cycles(8);
    n = now_tick();
    loaded = cyc;
    load(conn_lag_z, late_ctx(n + 22'(HALF_TICKS)));
    load(conn_lag_a, late_ctx(n - 22'(HALF_TICKS - 1)));
    load(conn_d, late_ctx(n + 22'd2));
    next_tick_start();
    wait_cycles(LATE_LOAD_REPORT_CYCLES);
    check_report(conn_lag_a, loaded, loaded, "load 2^21 - 1 ticks past while the sweep lags, from the load");
    while (now_tick() != n + 22'd2)
      tick();
    start = cyc;
    wait_cycles(LATE_LOAD_REPORT_CYCLES);
    check_report(conn_d, loaded, start, "load 2 ticks ahead after the lag, from the start of its tick");

    // Check that neither load 2^21 ticks ahead is reported, since the modulo
    // rule takes that deadline as not due
    while (tick_diff(now_tick(), n) < 6)
      tick();
    check_unreported(conn_z, 0, "load 2^21 ticks ahead");
    check_unreported(conn_lag_z, 0, "load 2^21 ticks ahead while the sweep lagged");
    check_load_tick(conn_lag_z, n + 22'(HALF_TICKS), "load 2^21 ticks ahead while the sweep lagged");

    // Load 2^21 - 1 ticks past a few cycles before a tick ends, so that its
    // lane takes it in the next tick, where the same deadline reads 2^21 past.
    // The load is judged at acceptance and keeps that edge's now_tick. Its file
    // request reaches the wheel after the next tick's sweep has begun, so the
    // report may wait for the tick after, unless the load is accepted at least
    // the 12 cycles before the tick that bound an ACK at the ports (interface,
    // Where requests meet).
    note("loads 2^21 - 1 ticks past, accepted 1 to 40 cycles before a tick ends");
    foreach (edge_gaps[j]) begin
      conn_e = late_conn(10 + j);
      next_tick_start();
      while (!(time_us[3:0] == 4'd15 && time_phase == CYCLES_PER_US - 1 - edge_gaps[j]))
        tick();
      n = now_tick();
      loaded = cyc;
      load(conn_e, late_ctx(n - 22'(HALF_TICKS - 1)));
      id = cmd_issue(2'd3, conn_e, '0);
      cmd_wait(id);
      got = ctx_t'(cmd_data_of[id][103:0]);
      if (got.kind != 2'd2 || got.deadline != n)
        err($sformatf("load 2^21 - 1 ticks past, %0d cycles before tick %0d ends: read returns kind %0d tick %0d",
                      edge_gaps[j], n, got.kind, got.deadline));
      if (edge_gaps[j] >= PORT_BOUND_CYCLES)
        limit = loaded + edge_gaps[j] + LATE_LOAD_REPORT_CYCLES;
      else
        limit = loaded + edge_gaps[j] + CYCLES_PER_TICK + LATE_LOAD_REPORT_CYCLES;
      while (cyc < limit)
        tick();
      idx = find_record(conn_e, loaded);
      if (idx < 0 || rec_log[idx].first_cyc > limit)
        err($sformatf("load 2^21 - 1 ticks past, %0d cycles before its tick ended: not reported within %0d cycles of the next tick",
                      edge_gaps[j], limit - loaded - edge_gaps[j]));
      else
        note($sformatf("load 2^21 - 1 ticks past, %0d cycles before its tick ended: reported %0d cycles into the next tick",
                       edge_gaps[j], rec_log[idx].first_cyc - loaded - edge_gaps[j]));
    end
    log_records = 1'b0;
    drain(20_000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // wheel: every level, cascades and their races, the horizon, backoff
  //--------------------------------------------------------------------------

  task automatic cascade_race(logic [21:0] f, int first_conn);
    int offs[10] = '{0, 1, 63, 64, 65, 4095, 4096, 4097, 262143, 262144};
    sweep_to(f - 22'd1, 2048);
    for (int i = 0; i < 10; i++)
      load(first_conn + i, make_ctx(19'd500000, 19'd0, 4'd0, 1'b1, f + 22'(offs[i]),
                                    (i & 1) ? 2'd1 : 2'd2, 2'(i % 3), 14'd0));
    wait_cycles(200);
    for (int i = 0; i < 10; i++)
      load(first_conn + 10 + i, make_ctx(19'd500000, 19'd0, 4'd1, 1'b1, f + 22'(offs[i]),
                                         (i & 1) ? 2'd2 : 2'd1, 2'(i % 3), 14'd0));
  endtask

  // The far end of the horizon test, in ticks from the start of the wheel run
  localparam int HORIZON_JUMP = 254_000;
  localparam int HORIZON_END = 272_000;

  task automatic run_wheel();
    logic [21:0] t0;
    logic [21:0] f;
    int span = 60_000;
    int offs[30] = '{-5, 0, 1, 2, 3, 62, 63, 64, 65, 127, 128, 1000, 4031, 4032, 4095, 4096, 4097,
                     5000, 8191, 8192, 65536, 99999, 100000, 100001, 200000, 262143, 262144, 262145,
                     266000, 270000};
    void'($value$plusargs("wheel_span=%d", span));
    max_cycles = 200_000 + longint'(span) * 4 + longint'(HORIZON_END) * 4;
    start_bench(32'h0 - 32'd480_000 + 32'd3);
    cfg_write(8'h01, 32'd1);
    order_check = 1'b1;
    order_slack = 48;
    sweep_markers = 64;
    for (int k = 1; k < sweep_markers; k++)
      load(MARKER_BASE + k, make_ctx(19'd40000, 19'd0, 4'd0, 1'b1, '0, 2'd0, 2'd0, 14'd0));
    t0 = now_tick();
    note("deadlines at every level and past the horizon");
    for (int i = 0; i < 30; i++)
      load(100 + i, make_ctx(19'd500000, 19'd0, 4'(i % 3), 1'b1, t0 + 22'(offs[i]),
                             (i & 1) ? 2'd1 : 2'd2, 2'(i % 3), 14'(i % 2)));
    load(1, make_ctx(19'd1, 19'd0, 4'd0, 1'b1, t0 + 22'd1, 2'd2, 2'd0, 14'd0));
    load(2, make_ctx(19'd268750, 19'd0, 4'd3, 1'b1, t0 + 22'd2, 2'd2, 2'd1, 14'd0));
    load(3, make_ctx(19'd500000, 19'd0, 4'd0, 1'b1, t0 + 22'd3, 2'd2, 2'd2, 14'd16383));
    load(4, make_ctx(19'd1000, 19'd0, 4'd2, 1'b1, t0 + 22'd4, 2'd1, 2'd0, 14'd0));
    sweep_to(t0 + 22'd6, 16);
    note("32 s cap and loss re-arm read back");
    cmd_run(2'd3, 3, '0);
    cmd_run(2'd3, 4, '0);
    f = (now_tick() + 22'd128) & ~22'd63;
    if (f[11:6] == 6'd0)
      f = f + 22'd64;
    note($sformatf("level-2 cascade race at tick %0d", f));
    cascade_race(f, 200);
    f = (now_tick() + 22'd8192) & ~22'd4095;
    note($sformatf("level-3 cascade race at tick %0d", f));
    cascade_race(f, 230);
    note($sformatf("sweeping %0d ticks", span));
    sweep_to(t0 + 22'(span), 2048);
    $display("FIGURE wheel_cycles_per_tick %0.2f", real'(wheel_sweep_cycles) / real'(wheel_sweep_ticks));
    $display("FIGURE wheel_out_of_order_reports %0d", out_of_order);

    // Step time to a few thousand ticks short of the horizon in one jump, then
    // sweep past it in chunks, so that the farthest level-3 slot is cascaded
    // before the deadlines filed there are due
    if (span < HORIZON_JUMP) begin
      note($sformatf("jumping to tick %0d, then sweeping to %0d", HORIZON_JUMP, HORIZON_END));
      sweep_to(t0 + 22'(HORIZON_JUMP), HORIZON_JUMP - span);
      sweep_to(t0 + 22'(HORIZON_END), 2048);
    end
    for (int i = 0; i < 30; i++)
      if (offs[i] >= 262_143 && tick_diff(now_tick(), t0 + 22'(offs[i])) >= 0 && reports_of[100 + i] == 0)
        err($sformatf("conn %0d with its deadline %0d ticks ahead, at or past the horizon, never reported", 100 + i, offs[i]));
    for (int i = 0; i < 30; i++)
      cmd_run(2'd3, 100 + i, '0);
    for (int c = 1; c <= 4; c++)
      cmd_run(2'd3, c, '0);
    drain(20_000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // arith: reference vectors
  //--------------------------------------------------------------------------

  logic [383:0] vecs [0:4095];

  function automatic void model_vector(int n, logic [383:0] v);
    ctx_t x;
    ctx_t want;
    ctx_t got;
    ack_t a;
    rtt_t s;
    longint off;
    logic [1:0] kind;
    logic [31:0] now;
    logic [15:0] gran;
    logic [18:0] init;
    logic [21:0] d;
    bit due;
    logic [3:0] b;
    x = ctx_t'(v[103:0]);
    a = ack_t'(v[167:104]);
    now = v[199:168];
    gran = v[215:200];
    init = v[234:216];
    got = ctx_t'(v[338:235]);
    s.min_rtt = x.min_rtt;
    s.smoothed = x.smoothed;
    s.rttvar = x.rttvar;
    s.sampled = x.sampled;
    s = rtt_update(s, a, x.mad);
    off = ack_offset(s, a, x.mad, gran, init, kind);
    want = x;
    want.min_rtt = s.min_rtt;
    want.smoothed = s.smoothed;
    want.rttvar = s.rttvar;
    want.sampled = s.sampled;
    want.count = '0;
    want.kind = kind;
    due = 1'b0;
    if (kind != 2'd0) begin
      want.space = a.space;
      d = deadline_tick(now, off);
      due = is_due(now_tick_of(now), d);
      if (due) begin
        b = (kind == 2'd2) ? 4'd1 : 4'd0;
        d = rearm_tick(now, probe_delay(pto_us(s, a.space, x.mad, gran, init), b));
        want.kind = 2'd2;
        want.count = b;
      end
      want.deadline = d;
    end else begin
      want.deadline = got.deadline;
      want.space = got.space;
    end
    if (want != got || due != v[339] || (due && (v[340] != (kind == 2'd2) || v[342:341] != a.space ||
                                                 v[346:343] != ((kind == 2'd2) ? 4'd1 : 4'd0))))
      err($sformatf("bench model disagrees with vector %0d: ctx %h, vector %h, report %0d/%0d", n, want, got, due, v[339]));
  endfunction

  // Restart the core so that time may move to any value
  task automatic core_reset_to(logic [31:0] t);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(0.1 * period_ns);
    time_us = t;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    tick();
    wait_open();
  endtask

  task automatic run_arith();
    int n;
    int c;
    int p;
    int idx;
    int resets;
    int max_lat;
    longint a0;
    logic [383:0] v;
    logic [31:0] now;
    logic [31:0] step;
    ctx_t got;
    ctx_t want;
    max_cycles = 2_000_000;
    sup_window = 16;
    for (int i = 0; i < 4096; i++)
      vecs[i] = '1;
    $readmemh("tests/cases/arith_vectors.hex", vecs);
    n = 0;
    while (n < 4096 && vecs[n] != '1)
      n++;
    note($sformatf("%0d arithmetic vectors", n));
    if (n < 300)
      err($sformatf("only %0d arithmetic vectors, at least 300 expected", n));
    if (n == 0)
      return;
    start_bench(vecs[0][199:168]);
    log_records = 1'b1;
    resets = 0;
    max_lat = 0;
    for (int i = 0; i < n; i++) begin
      v = vecs[i];
      model_vector(i, v);
      if (v[215:200] != ring_gran)
        cfg_write(8'h01, 32'(v[215:200]));
      if (v[234:216] != ring_init)
        cfg_write(8'h02, 32'(v[234:216]));
      now = v[199:168];
      step = now - time_us;
      if (step > 32'd512) begin
        core_reset_to(now);
        resets++;
      end else if (step != 0) begin
        tick();
        apply_time(now);
        wait_cycles(64);
      end
      c = v[114:104];
      p = i & 1;
      load(c, {24'd0, v[103:0]});
      rec_log.delete();
      send_ack(p, v[167:104], a0);
      wait_cycles(40);
      idx = find_record(c, a0);
      if (v[339]) begin
        if (idx >= 0 && rec_log[idx].first_cyc - a0 > max_lat)
          max_lat = int'(rec_log[idx].first_cyc - a0);
        if (idx < 0)
          err($sformatf("vector %0d: no expiry record", i));
        else if (rec_log[idx].kind != v[340] || rec_log[idx].space != v[342:341] || rec_log[idx].count != v[346:343])
          err($sformatf("vector %0d: record kind %0d space %0d count %0d, want %0d %0d %0d", i,
                        rec_log[idx].kind, rec_log[idx].space, rec_log[idx].count, v[340], v[342:341], v[346:343]));
      end
      cmd_run(2'd3, c, '0);
      got = ctx_t'(cmd_data_of[next_cmd_id - 1][103:0]);
      want = ctx_t'(v[338:235]);
      if (want.kind == 2'd0)
        got.deadline = want.deadline;
      if (got != want)
        err($sformatf("vector %0d conn %0d: read back %h, want %h", i, c, got, want));

      // Close the connection unless a core reset clears it anyway
      if (i + 1 < n && vecs[i + 1][199:168] - now <= 32'd512)
        cmd_run(2'd2, c, '0);
    end
    note($sformatf("%0d core resets to move time between vectors", resets));
    $display("FIGURE arith_report_cycles %0d", max_lat);
    log_records = 1'b0;
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // reset_core: rst_n alone, in mid-traffic, at several phases
  //--------------------------------------------------------------------------

  task automatic random_traffic_start(int cycles);
    load_range(0, 63, 20, 60, 2, 8, 1, 6, 30, 1);
    pool_range(0, 63);
    gen_mode = GEN_POOL;
    gen_duty = 80;
    gen_pct_loss = 20;
    gen_pct_none = 5;
    gen_target_min = 1;
    gen_target_max = 4;
    gen_pct_earlier = 5;
    time_div = 16;
    exp_mode = 2;
    exp_pct = 80;
    rsp_mode = 2;
    rsp_pct = 70;
    for (int i = 0; i < 6; i++)
      void'(cmd_issue(2'($urandom_range(0, 3)), $urandom_range(0, 127),
                      make_ctx(19'd40, 19'd4, 4'd0, 1'b1, now_tick() + 22'd3, 2'd2, 2'd0, 14'd0)));
    wait_cycles(cycles);
  endtask

  // Offer an ACK on each port and a load while the ports are closed
  task automatic first_cycle_offers(int c);
    gen_mode = GEN_OFF;
    while (core_fall_edges < 3)
      tick();
    exp_mode = 0;
    rsp_mode = 0;
    cq.delete();
    for (int i = 0; i < NCONN; i++)
      c_cmd_queued[i] = 0;
    if (cmd_valid && !cmd_taken)
      c_cmd_queued[cmd_conn]++;
    if (cmd_inflight)
      c_cmd_queued[cmd_cur.conn]++;
    dq[0].push_back(make_ack(c + 1, 2, 2, 1'b1));
    dq[1].push_back(make_ack(c + 2, 1, 2, 1'b1));
    first_cmd_id = cmd_issue(2'd0, c, make_ctx(19'd40, 19'd4, 4'd0, 1'b1, now_tick() - 22'd1, 2'd2, 2'd1, 14'd0));
  endtask

  task automatic check_first_cycle();
    cmd_wait(first_cmd_id);
    for (int p = 0; p < 3; p++)
      if (first_acc_cyc[p] < 0 || first_acc_cyc[p] != first_ready_cyc[p])
        err($sformatf("port %0d: first transfer at cycle %0d, first ready at %0d", p, first_acc_cyc[p], first_ready_cyc[p]));
  endtask

  task automatic run_reset_core();
    real phases[5] = '{0.05, 0.3, 0.55, 0.8, 0.95};
    logic [31:0] v;
    max_cycles = 200_000;
    start_bench(32'h0600_0000 + $urandom_range(0, 4095));
    ring_noise = 1'b1;
    cfg_write(8'h01, 32'd3000);
    for (int i = 0; i < 5; i++) begin
      note($sformatf("rst_n at %0.2f of the cycle in mid-traffic", phases[i]));
      random_traffic_start(1500 + 300 * i);
      reset_assert(phases[i]);
      first_cycle_offers(300 + i * 8);
      reset_release(4);
      if (i == 2) begin
        note("rst_n again during the clear pass");
        wait_cycles(100);
        reset_assert(0.5);
        reset_release(4);
      end
      wait_open();
      check_first_cycle();
      tick();
      apply_time(time_us + 32'd40);
      time_div = 16;
      wait_cycles(400);
      time_div = 0;
      ring_read(8'h01, v);
      if (v != 32'd3000)
        err($sformatf("GRANULARITY reads %0d after a core reset", v));
      check_counters();
      drain(10_000);
    end

    note("rst_n in test mode, which bypasses the synchronizer");
    random_traffic_start(1500);
    test_mode = 1'b1;
    reset_assert_bypassed();
    first_cycle_offers(340);
    reset_release(4);
    wait_open();
    check_first_cycle();
    tick();
    apply_time(time_us + 32'd40);
    time_div = 16;
    wait_cycles(400);
    time_div = 0;
    check_counters();
    drain(10_000);
    test_mode = 1'b0;
  endtask

  // Assert rst_n between two edges while both ACK ports are ready, and check
  // that every port has closed before the next edge
  task automatic reset_assert_bypassed();
    int tries;
    tries = 0;
    do begin
      @(posedge clk);
      #(0.3 * period_ns);
      tries++;
    end while (!(ack0_ready && ack1_ready) && tries < 1000);
    if (!(ack0_ready && ack1_ready))
      err("bench error: ACK ports never ready before the test-mode reset");
    rst_n = 1'b0;
    reset_fall_ns = $realtime;
    #(0.1 * period_ns);
    if (ack0_ready || ack1_ready || cmd_ready || exp_valid || cmd_rsp_valid)
      err($sformatf("test mode: ports open after rst_n fell, before the next edge (ready %b%b%b valid %b%b)",
                    ack0_ready, ack1_ready, cmd_ready, exp_valid, cmd_rsp_valid));
    @(driven);
  endtask

  // Assert rst_n at a phase of the cycle and release it a whole number of cycles later
  task automatic reset_assert(real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    reset_fall_ns = $realtime;
    @(driven);
  endtask

  task automatic reset_release(int cycles);
    #(reset_fall_ns + cycles * period_ns - $realtime);
    rst_n = 1'b1;
    tick();
  endtask

  //--------------------------------------------------------------------------
  // reset_ring: ring_rst_n alone across a configuration transfer, and both
  //--------------------------------------------------------------------------

  task automatic run_reset_ring();
    logic [31:0] v;
    logic [31:0] value;
    logic [7:0] addr;
    int id;
    max_cycles = 200_000;
    start_bench(32'h0700_0000 + $urandom_range(0, 4095));
    ring_noise = 1'b1;
    load_range(0, 63, 20, 60, 2, 8, 1, 6, 30, 1);
    pool_range(0, 63);
    gen_mode = GEN_POOL;
    gen_duty = 30;
    gen_pct_sample = 0;
    time_div = 16;
    for (int j = -1; j < 8; j++) begin
      addr = (j % 3 == 2) ? 8'h02 : 8'h01;
      value = (addr == 8'h02) ? 32'(100_000 + 1000 * j) : 32'(2000 + 37 * j);
      note($sformatf("ring_rst_n %0d ring cycles after a write of 0x%02h", j, addr));
      if (addr == 8'h01)
        cfg_widen(value[15:0], ring_init);
      else
        cfg_widen(ring_gran, value[18:0]);
      wait_cycles(64);
      id = next_ring_id++;
      ring_done[id] = 1'b0;
      ring_lost[id] = 1'b0;
      rq.push_back('{valid: 1'b1, frame: ring_frame(2'd2, 6'd1, addr, value), id: id});
      if (j < 0) begin
        while (rq.size() > 0)
          @(posedge ring_clk);
        @(posedge ring_clk);
      end else begin
        while (!ring_done[id])
          @(posedge ring_clk);
        repeat (j) @(posedge ring_clk);
      end
      #(0.9 + 0.37 * (j + 1));
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      #(0.9 + 0.37 * (j + 1));
      ring_rst_n = 1'b1;
      tick();
      wait_cycles(400);
      ring_read(8'h01, v);
      if (v != GRAN_DEFAULT)
        err($sformatf("GRANULARITY reads %0d after a ring reset", v));
      ring_read(8'h02, v);
      if (v != INIT_DEFAULT)
        err($sformatf("INITIAL_RTT reads %0d after a ring reset", v));
      wait_cycles(500);
      if (j % 3 == 0) begin
        gen_mode = GEN_OFF;
        check_counters();
        gen_mode = GEN_POOL;
      end
    end

    note("both resets together, each at its minimum");
    cfg_write(8'h01, 32'd2500);
    reset_both(0);
    note("both resets together, released together");
    cfg_write(8'h02, 32'd150_000);
    reset_both(1);

    note("ring_rst_n in test mode, which bypasses the synchronizer");
    cfg_write(8'h01, 32'd2200);
    test_mode = 1'b1;
    ring_noise = 1'b0;
    for (int i = 0; i < 16; i++)
      rq.push_back('{valid: 1'b1, frame: ring_frame(2'd1, 6'd2, 8'h00, 32'(i)), id: 0});
    repeat (4) @(posedge ring_clk);
    do begin
      @(posedge ring_clk);
      #(1.0);
    end while (!ring_out_valid && rq.size() > 0);
    if (!ring_out_valid)
      err("bench error: no frame at ring_out before the test-mode reset");
    ring_rst_n = 1'b0;
    #(0.5);
    if (ring_out_valid)
      err("test mode: ring_out_valid high after ring_rst_n fell, before the next ring_clk edge");
    repeat (4) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    ring_noise = 1'b1;
    tick();
    wait_cycles(400);
    ring_read(8'h01, v);
    if (v != GRAN_DEFAULT)
      err($sformatf("GRANULARITY reads %0d after a ring reset in test mode", v));
    test_mode = 1'b0;
    check_counters();
  endtask

  task automatic reset_both(bit together);
    logic [31:0] v;
    random_traffic_start(1000);
    @(posedge clk);
    #(0.45 * period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_fall_ns = $realtime;
    @(driven);
    first_cycle_offers(400);
    if (together) begin
      #(reset_fall_ns + 4 * 2 * RING_HALF_NS - $realtime);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      #(reset_fall_ns + 4 * period_ns - $realtime);
      rst_n = 1'b1;
      #(reset_fall_ns + 4 * 2 * RING_HALF_NS - $realtime);
      ring_rst_n = 1'b1;
    end
    for (int i = 0; i < 6; i++)
      rq.push_back('{valid: 1'b1, frame: ring_frame(2'd1, 6'd1, 8'h00, 32'd0), id: 0});
    tick();
    wait_open();
    check_first_cycle();
    tick();
    apply_time(time_us + 32'd40);
    wait_cycles(400);
    ring_read(8'h01, v);
    if (v != GRAN_DEFAULT)
      err($sformatf("GRANULARITY reads %0d after both resets", v));
    check_counters();
    drain(10_000);
  endtask

  //--------------------------------------------------------------------------
  // ring: registers, latency, pass-through, configuration effect
  //--------------------------------------------------------------------------

  task automatic ring_send(bit valid, logic [47:0] frame);
    rq.push_back('{valid: valid, frame: frame, id: 0});
  endtask

  task automatic run_ring();
    logic [31:0] v;
    logic [31:0] reply;
    bit lost;
    logic [7:0] regs[16] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15,
                            8'h04, 8'h0F, 8'h16, 8'h20, 8'h7F, 8'hFF};
    longint a0;
    max_cycles = 150_000;
    start_bench(32'h0800_0000 + $urandom_range(0, 4095));
    note("read every register");
    foreach (regs[i])
      ring_read(regs[i], v);
    ring_read(8'h00, v);
    if (v != ID_VALUE)
      err($sformatf("ID reads %h", v));
    ring_read(8'h03, v);
    if (v != 32'(bank_count))
      err($sformatf("BANKS reads %0d", v));

    note("write every register");
    ring_access(2'd2, 8'h01, 32'd1234, reply, lost);
    ring_access(2'd2, 8'h02, 32'd4567, reply, lost);
    ring_read(8'h01, v);
    ring_read(8'h02, v);
    ring_access(2'd2, 8'h01, 32'hFFFF_FFFF, reply, lost);
    ring_access(2'd2, 8'h02, 32'hFFFF_FFFF, reply, lost);
    ring_read(8'h01, v);
    if (v != 32'h0000_FFFF)
      err($sformatf("GRANULARITY written with all ones reads %h", v));
    ring_read(8'h02, v);
    if (v != 32'h0007_FFFF)
      err($sformatf("INITIAL_RTT written with all ones reads %h", v));
    foreach (regs[i])
      if (regs[i] != 8'h01 && regs[i] != 8'h02)
        ring_access(2'd2, regs[i], 32'h5A5A_0000 + 32'(i), reply, lost);
    foreach (regs[i])
      ring_read(regs[i], v);

    note("pass-through and invalid cycles");
    for (int i = 0; i < 64; i++)
      ring_send(1'b1, ring_frame(2'($urandom_range(0, 3)), (i % 3 == 0) ? 6'd0 : (i % 3 == 1) ? 6'd2 : 6'd63,
                                 8'($urandom_range(0, 3)), $urandom()));
    for (int i = 0; i < 16; i++) begin
      ring_send(1'b1, ring_frame((i & 1) ? 2'd0 : 2'd3, 6'd1, 8'h01, $urandom()));
      ring_send(1'b0, ring_frame(2'd2, 6'd1, 8'($urandom_range(1, 2)), $urandom()));
    end
    wait_cycles(600);
    ring_read(8'h01, v);
    if (v != 32'h0000_FFFF)
      err("GRANULARITY changed by a frame that was not valid or not addressed to this node");

    note("back-to-back frames");
    for (int i = 0; i < 32; i++) begin
      if (i % 4 == 0)
        ring_send(1'b1, ring_frame(2'd2, 6'd1, 8'h01, 32'(100 + i)));
      else if (i % 4 == 1)
        ring_send(1'b1, ring_frame(2'd1, 6'd1, 8'h01, 32'd0));
      else if (i % 4 == 2)
        ring_send(1'b1, ring_frame(2'd1, 6'd1, 8'($urandom_range(0, 3)), 32'd0));
      else
        ring_send($urandom_range(0, 1), ring_frame(2'd1, 6'd5, 8'h01, $urandom()));
    end
    wait_cycles(600);
    ring_noise = 1'b1;

    note("zero granularity and initial RTT: a probe every tick");
    cfg_write(8'h01, 32'd0);
    cfg_write(8'h02, 32'd0);
    load(5, make_ctx(19'd0, 19'd0, 4'd0, 1'b0, now_tick() + 22'd100, 2'd0, 2'd0, 14'd0));
    send_ack(0, 64'(ack_t'{age: 14'd1, ack_delay: 14'd0, latest: 19'd0, confirmed: 1'b0, loss: 1'b0,
                           in_flight: 1'b1, sample: 1'b0, space: 2'd0, conn: 11'd5}), a0);
    time_div = 16;
    wait_cycles(40 * 256);
    time_div = 0;
    if (n_probe < 30)
      err($sformatf("only %0d probes with a zero probe timeout over 40 ticks", n_probe));
    send_ack(1, 64'(ack_t'{age: 14'd0, ack_delay: 14'd0, latest: 19'd0, confirmed: 1'b0, loss: 1'b0,
                           in_flight: 1'b0, sample: 1'b0, space: 2'd0, conn: 11'd5}), a0);

    note("configuration changes taking effect");
    for (int k = 0; k < 3; k++) begin
      cfg_write(8'h01, (k == 0) ? 32'd5000 : (k == 1) ? 32'd20 : 32'd777);
      cfg_write(8'h02, (k == 0) ? 32'd200_000 : (k == 1) ? 32'd50 : 32'd9999);
      for (int c = 8; c < 24; c++) begin
        if (k == 0)
          load(c, make_ctx(19'd30, 19'd3, 4'd0, 1'(c & 1), now_tick() + 22'd20000, 2'd2, 2'(c % 3), 14'd1));
        send_ack(c & 1, make_ack(c, 1 + (c & 1), 3, 1'(c % 3 == 0)), a0);
        wait_cycles(16);
        cmd_run(2'd3, c, '0);
      end
    end
    drain(10_000);
    check_counters();
  endtask

  // Return every run knob to its initial value before the next run of a sequence
  task automatic restore_knobs();
    run_start_cyc = cyc;
    max_cycles = 2_000_000;
    sup_window = 24;
    late_ticks = 1;
    late_cycles = CYCLES_PER_TICK;
    cycles_per_tick_max = 8;
    order_check = 1'b0;
    order_slack = 128;
    backpressure_drain = 4096;
    gen_mode = GEN_OFF;
    gen_duty = 100;
    gen_pool.delete();
    gen_pct_loss = 20;
    gen_pct_none = 5;
    gen_pct_sample = 50;
    gen_target_min = 1;
    gen_target_max = 8;
    gen_pct_earlier = 3;
    gen_earlier_min = -2;
    gen_earlier_max = 1;
    gen_crowd_lo = 0;
    gen_crowd_hi = 0;
    gen_crowd_pct = 0;
    gen_follow = 1'b0;
    gen_pct_idle = 0;
    sweep_markers = 0;
    time_div = 0;
    time_step = 1;
    time_phase = 0;
    exp_mode = 0;
    exp_pct = 100;
    rsp_mode = 0;
    rsp_pct = 100;
    ring_noise = 1'b0;
    log_records = 1'b0;
    measuring = 1'b0;
    test_mode = 1'b0;
    ack_meets_cmd = 1'b0;
    wl_pick = PICK_ROTATION;
    wl_request_every = 0;
    wl_request_debt = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":     run_workload();
      "arith":        run_arith();
      "wheel":        run_wheel();
      "crowd":        run_crowd();
      "order":        run_order();
      "queue_full":   run_queue_full();
      "commands":     run_commands();
      "backpressure": run_backpressure();
      "latency":      run_latency();
      "late_load":    run_late_load();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "resets": begin
        run_reset_core();
        note("core reset run done, ring reset run follows");
        restore_knobs();
        run_reset_ring();
      end
      "ring":         run_ring();
      "pending":      run_pending();
      "resume":       run_resume();
      default:        err($sformatf("unknown test %0s", name));
    endcase
  endtask

  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_conn));
    void'($value$plusargs("banks=%d", bank_count));
    void'($urandom(seed));
    for (int c = 0; c < NCONN; c++) begin
      c_cmd_queued[c] = 0;
      reports_of[c] = 0;
    end
    for (int b = 0; b < 8; b++)
      last_lane_stall_cyc[b] = -1_000_000;
    wl_bank[0] = 0;
    wl_bank[1] = 0;
    $display("run %0s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);

    // Run a comma-separated list of tests one after the other. The core goes
    // into reset before the next test moves time_us, since time must not step
    // back while the core runs.
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        if (first > 0) begin
          note($sformatf("%0s done, %0s follows", test_name.substr(0, first - 2), test_name.substr(first, i - 1)));
          restore_knobs();
          rst_n = 1'b0;
          wait_cycles(4);
        end
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    finish_run();
  end

endmodule
