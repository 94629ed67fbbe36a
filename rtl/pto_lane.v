// Bank lane

`default_nettype none

module pto_lane #(
    /* verilator lint_off UNUSEDPARAM */
    parameter BANK = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [15:0]  cfg_gran_us,
    input  wire [18:0]  cfg_init_rtt_us,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  now_us,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [21:0]  now_tick,

    input  wire         q_valid,
    input  wire [61:0]  q_data,
    output wire         q_pop,

    input  wire         wx_valid,
    input  wire [7:0]   wx_entry,
    output wire         wx_ready,

    output wire         dl_rd_req,
    output wire [7:0]   dl_rd_entry,
    input  wire         dl_rd_grant,
    input  wire [63:0]  dl_rd_data,
    output wire         dl_wr_valid,
    output wire [7:0]   dl_wr_entry,
    output wire [63:0]  dl_wr_data,

    output reg          fr_valid,
    output reg  [7:0]   fr_entry,

    output wire         xr_valid,
    output wire [14:0]  xr_data,
    input  wire         xr_ready,
    input  wire         xr_taken,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [103:0] cmd_ctx,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          rsp_valid,
    output wire [1:0]   rsp_status,
    output wire [103:0] rsp_ctx,

    output reg          cnt_ack_idle,
    output reg          clear_done
);

    localparam [1:0]  OP_LOAD = 2'd0;
    localparam [1:0]  OP_UNLOAD = 2'd1;
    localparam [1:0]  OP_CLOSE = 2'd2;
    localparam [1:0]  OP_READ = 2'd3;
    localparam [1:0]  KIND_LOSS = 2'd1;
    localparam [1:0]  KIND_PROBE = 2'd2;
    localparam [27:0] PROBE_CAP = 28'd32000000;
    localparam [21:0] CAP_TICKS = 22'd2000000;

    // Pipeline occupancy and lane state
    reg        valid1;
    reg        valid2;
    reg        valid3;
    reg        valid4;
    reg        valid5;
    reg        turn;
    reg        cmd_busy;
    reg        rsp_wait;
    reg        wx_free;
    reg [7:0]  wx_buf;
    reg [7:0]  clear_entry;
    reg [2:0]  xb_count;
    reg [1:0]  xb_head;
    reg [3:0]  out_count;
    reg [14:0] xb_mem [0:3];

    // Stage registers. Events start at least two cycles apart, so the
    // registers of L2 and L4 hold their event through L3 and L5 as well.
    reg [7:0]  e1;
    reg        cmd1;
    reg        wx1;

    reg [62:0] rtt23;
    reg [7:0]  e23;
    reg        cmd23;
    reg        wx23;
    reg [52:0] ev23;
    reg [19:0] lma23;
    reg [21:0] now_tick23;
    reg [3:0]  now_low23;

    reg [63:0] dl3;
    reg [19:0] diff3;
    reg [20:0] three_var3;
    reg        upd3;
    reg        first3;
    reg        ack_ld3;
    reg        armed3;
    reg        loss3;
    reg        old_ahead3;
    reg [1:0]  kind_n3;
    reg [1:0]  space_n3;
    reg [3:0]  bcur3;
    reg [3:0]  rs3;

    reg [7:0]  e45;
    reg        cmd45;
    reg        wx45;
    reg [1:0]  op45;
    reg        ack_ld45;
    reg        armed45;
    reg        loss45;
    reg        loaded45;
    reg        sampled45;
    reg        init45;
    reg        old_ahead45;
    reg [1:0]  kind_n45;
    reg [1:0]  space_n45;
    reg [3:0]  b45;
    reg [3:0]  bcur45;
    reg [3:0]  rs45;
    reg [18:0] m45;
    reg [18:0] s45;
    reg [18:0] var45;
    reg [18:0] lat45;
    reg [19:0] lat9_45;
    reg [23:0] mad_us45;
    reg [25:0] send45;
    reg [25:0] now45;
    reg [18:0] slack45;
    reg [21:0] tick_o45;
    reg [1:0]  kind_o45;
    reg [1:0]  space_o45;
    reg [13:0] mad45;
    reg [23:0] links45;

    reg [25:0] base5;
    reg [24:0] delay5;
    reg [27:0] pto5;
    reg        zero5;
    reg [21:0] cap_tick5;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] rtt_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // L0: pick an event and ask for both reads

    // Check each source against the entries in flight
    wire [7:0] q_entry = q_data[60:53];
    wire       busy23 = valid2 | valid3;
    wire       hit_q = (busy23 & (q_entry == e23)) | (valid4 & (q_entry == e45));
    wire       hit_w = (busy23 & (wx_buf == e23)) | (valid4 & (wx_buf == e45));

    // Keep a buffer place for every event that may still report
    wire [2:0] in_flight = {2'd0, busy23} + {2'd0, valid4};
    wire       room = ({1'b0, xb_count} + {1'b0, in_flight}) < 4'd4;

    // Start at most every second cycle and never beside an L5 write
    wire       open_slot = clear_done & ~valid1 & ~valid5 & ~cmd_busy & room;
    wire       take_q = q_valid & ~hit_q;
    wire       take_w = ~wx_free & ~hit_w;
    wire       pick_w = take_w & (~take_q | turn);
    wire       start = dl_rd_req & dl_rd_grant;

    assign dl_rd_req = open_slot & (take_q | take_w);
    assign dl_rd_entry = pick_w ? wx_buf : q_entry;

    always @(posedge clk) begin
        e1 <= dl_rd_entry;
        cmd1 <= ~pick_w & q_data[61];
        wx1 <= pick_w;
    end

    // Wheel expiry buffer, released in L1
    always @(posedge clk) begin
        if (rst) begin
            wx_free <= 1'b1;
        end else if (valid1 & wx1) begin
            wx_free <= 1'b1;
        end else if (wx_valid & wx_free) begin
            wx_free <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (wx_valid & wx_free) begin
            wx_buf <= wx_entry;
        end
    end

    assign wx_ready = wx_free;

    // L1: RTT word registered beside the macro; the queue head is taken

    // The head stays in the queue until L1, so its fields need no L1 copy
    assign q_pop = valid1 & ~wx1;

    wire [18:0] lat1 = q_data[24:6];
    wire [13:0] ack_delay1 = q_data[38:25];

    // Time of the event, with the rounding carry of now + 15 folded in
    wire [3:0]  now_low1 = now_us[3:0];
    wire        now_carry1 = (now_low1 != 4'd0);

    // Hold the event through L2 and L3
    wire        stage2_clk;

    pto_clock_gate u_stage2_gate (
        .clock       (clk),
        .enable      (valid1),
        .test_enable (scan_en),
        .gated_clock (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        rtt23 <= rtt_rdata[62:0];
        e23 <= e1;
        cmd23 <= cmd1;
        wx23 <= wx1;
        ev23 <= q_data[52:0];
        lma23 <= {1'b0, lat1} - {6'd0, ack_delay1};
        now_tick23 <= now_tick + {21'd0, now_carry1};
        now_low23 <= now_low1 - 4'd1;
    end

    // L2: ACK delay limit and smoothed - adjusted; kind and re-arm shift

    wire [18:0] m2 = rtt23[18:0];
    wire [18:0] s2 = rtt23[37:19];
    wire [18:0] var2 = rtt23[56:38];
    wire [3:0]  b2 = rtt23[60:57];
    wire        sampled2 = rtt23[61];
    wire        loaded2 = rtt23[62];
    wire [1:0]  space_ev2 = ev23[1:0];
    wire        sample2 = ev23[2];
    wire        flight2 = ev23[3];
    wire        lossp2 = ev23[4];
    wire        confirmed2 = ev23[5];
    wire [18:0] lat2 = ev23[24:6];
    wire [13:0] ack_delay2 = ev23[38:25];
    wire [21:0] tick_o2 = dl_rd_data[21:0];
    wire [1:0]  kind_o2 = dl_rd_data[23:22];
    wire [1:0]  space_o2 = dl_rd_data[25:24];
    wire [13:0] mad2 = dl_rd_data[39:26];
    wire        ack2 = ~cmd23 & ~wx23;
    wire        ack_ld2 = ack2 & loaded2;

    // max_ack_delay in us where it can be below the 14-bit ACK delay
    reg  [13:0] mad_small_us2;

    always @(*) begin
        case (mad2[3:0])
            4'd0: mad_small_us2 = mad2[4] ? 14'd16000 : 14'd0;
            4'd1: mad_small_us2 = 14'd1000;
            4'd2: mad_small_us2 = 14'd2000;
            4'd3: mad_small_us2 = 14'd3000;
            4'd4: mad_small_us2 = 14'd4000;
            4'd5: mad_small_us2 = 14'd5000;
            4'd6: mad_small_us2 = 14'd6000;
            4'd7: mad_small_us2 = 14'd7000;
            4'd8: mad_small_us2 = 14'd8000;
            4'd9: mad_small_us2 = 14'd9000;
            4'd10: mad_small_us2 = 14'd10000;
            4'd11: mad_small_us2 = 14'd11000;
            4'd12: mad_small_us2 = 14'd12000;
            4'd13: mad_small_us2 = 14'd13000;
            4'd14: mad_small_us2 = 14'd14000;
            default: mad_small_us2 = 14'd15000;
        endcase
    end

    wire        mad_small2 = (mad2 < 14'd17);
    wire        use_mad2 = confirmed2 & mad_small2 & (mad_small_us2 < ack_delay2);

    // Test latest - delay >= min_rtt for both limits at once
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] keep_b_diff2 = {2'd0, lat2} - {7'd0, mad_small_us2} - {2'd0, m2};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        keep_a2 = ~lma23[19] & (lma23[18:0] >= m2);
    wire        keep_b2 = ~keep_b_diff2[20];

    // smoothed - adjusted for each outcome
    wire [19:0] diff_plain2 = {1'b0, s2} - {1'b0, lat2};
    wire [19:0] diff_a2 = {1'b0, s2} - lma23;
    wire [19:0] diff_b2 = {1'b0, s2} - {1'b0, lat2} + {6'd0, mad_small_us2};
    wire [19:0] diff_pick_b2 = keep_b2 ? diff_b2 : diff_plain2;
    wire [19:0] diff_pick_a2 = keep_a2 ? diff_a2 : diff_plain2;

    // Old tick ahead of now; now_tick23 holds now_tick plus the carry
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] old_gap2 = now_tick23 + ~tick_o2 + {21'd0, ~(now_low23 != 4'hf)};
    /* verilator lint_on UNUSEDSIGNAL */

    // Pick the kind, the count and the re-arm shift
    wire [1:0]  kind_ack2 = lossp2 ? KIND_LOSS : (flight2 ? KIND_PROBE : 2'd0);
    wire [1:0]  kind_t2 = ack_ld2 ? kind_ack2 : kind_o2;
    wire        armed2 = loaded2 & (kind_t2 != 2'd0);
    wire        loss2 = (kind_t2 == KIND_LOSS);
    wire [3:0]  bcur2 = ack_ld2 ? 4'd0 : b2;
    wire [3:0]  bnext2 = (bcur2 == 4'd15) ? 4'd15 : bcur2 + 4'd1;

    always @(posedge clk) begin
        dl3 <= dl_rd_data;
        diff3 <= use_mad2 ? diff_pick_b2 : diff_pick_a2;
        three_var3 <= {2'd0, var2} + {1'd0, var2, 1'b0};
        upd3 <= ack_ld2 & sample2 & sampled2;
        first3 <= ack_ld2 & sample2 & ~sampled2;
        ack_ld3 <= ack_ld2;
        armed3 <= armed2;
        loss3 <= loss2;
        old_ahead3 <= old_gap2[21];
        kind_n3 <= kind_t2;
        space_n3 <= (ack_ld2 & armed2) ? space_ev2 : space_o2;
        bcur3 <= bcur2;
        rs3 <= loss2 ? bcur2 : bnext2;
    end

    // L3: smoothed RTT and variance, send time

    wire [18:0] m3 = rtt23[18:0];
    wire [18:0] s3 = rtt23[37:19];
    wire [18:0] var3 = rtt23[56:38];
    wire        sampled3 = rtt23[61];
    wire [18:0] lat3 = ev23[24:6];
    wire [13:0] age3 = ev23[52:39];
    wire [13:0] mad3 = dl3[39:26];

    // 8 * smoothed' and 4 * rttvar', with |d| as (d ^ sign) + sign
    wire        diff_neg3 = diff3[19];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] eight_s3 = {s3, 3'd0} - {{2{diff_neg3}}, diff3};
    wire [21:0] four_var3 = {1'b0, three_var3} + {2'd0, diff3 ^ {20{diff_neg3}}} + {21'd0, diff_neg3};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [18:0] m_upd3 = (lat3 < m3) ? lat3 : m3;

    wire [18:0] s_new3 = upd3 ? eight_s3[21:3] : (first3 ? lat3 : s3);
    wire [18:0] v_new3 = upd3 ? four_var3[20:2] : (first3 ? {1'b0, lat3[18:1]} : var3);
    wire [18:0] m_new3 = upd3 ? m_upd3 : (first3 ? lat3 : m3);

    // max_ack_delay in us, 1000 = 1024 - 32 + 8
    wire [23:0] mad_us3 = {mad3, 10'd0} - {5'd0, mad3, 5'd0} + {7'd0, mad3, 3'd0};

    // Send time + 15 and the slack 16 * age - now[3:0] of the due test
    wire        now_carry3 = (now_low23 != 4'hf);
    wire [21:0] send_tick3 = now_tick23 - {8'd0, age3};
    wire [14:0] age_left3 = {1'b0, age3} - {14'd0, now_carry3};

    // Hold the event through L4 and L5
    wire        stage4_clk;

    pto_clock_gate u_stage4_gate (
        .clock       (clk),
        .enable      (valid3),
        .test_enable (scan_en),
        .gated_clock (stage4_clk)
    );

    always @(posedge stage4_clk) begin
        e45 <= e23;
        cmd45 <= cmd23;
        wx45 <= wx23;
        op45 <= ev23[1:0];
        ack_ld45 <= ack_ld3;
        armed45 <= armed3;
        loss45 <= loss3;
        loaded45 <= rtt23[62];
        sampled45 <= sampled3 | first3;
        init45 <= ~sampled3 & ~first3;
        old_ahead45 <= old_ahead3;
        kind_n45 <= kind_n3;
        space_n45 <= space_n3;
        b45 <= rtt23[60:57];
        bcur45 <= bcur3;
        rs45 <= rs3;
        m45 <= m_new3;
        s45 <= s_new3;
        var45 <= v_new3;
        lat45 <= lat3;
        lat9_45 <= {1'b0, lat3} + {4'd0, lat3[18:3]};
        mad_us45 <= (space_n3 == 2'd2) ? mad_us3 : 24'd0;
        send45 <= {send_tick3, now_low23};
        now45 <= {now_tick23, now_low23};
        slack45 <= {age_left3, ~now_low23};
        tick_o45 <= dl3[21:0];
        kind_o45 <= dl3[23:22];
        space_o45 <= dl3[25:24];
        mad45 <= mad3;
        links45 <= dl3[63:40];
    end

    // L4: probe timeout, loss delay, deadline operands

    // Fall back on the initial RTT before the first sample
    wire [18:0] s4 = init45 ? cfg_init_rtt_us : s45;
    wire [18:0] var4 = init45 ? {1'b0, cfg_init_rtt_us[18:1]} : var45;
    wire [20:0] four_var4 = {var4, 2'd0};

    // Probe timeout for both sides of the granularity floor
    wire [24:0] pto_var4 = {6'd0, s4} + {4'd0, four_var4} + {1'd0, mad_us45};
    wire [24:0] pto_gran4 = {6'd0, s4} + {9'd0, cfg_gran_us} + {1'd0, mad_us45};
    wire        var_wins4 = (four_var4 >= {5'd0, cfg_gran_us});
    wire [24:0] pto4 = var_wins4 ? pto_var4 : pto_gran4;

    // Loss delay 9/8 max(smoothed, latest), floored at the granularity
    wire [19:0] s9_4 = {1'b0, s4} + {4'd0, s4[18:3]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] s9_gran4 = {2'd0, s4} + {5'd0, s4[18:3]} - {5'd0, cfg_gran_us};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        s9_wins4 = ~s9_gran4[20];
    wire        l9_wins4 = (lat9_45 >= {4'd0, cfg_gran_us});
    wire        s_wins4 = (s4 >= lat45);
    wire [19:0] loss_s4 = s9_wins4 ? s9_4 : {4'd0, cfg_gran_us};
    wire [19:0] loss_l4 = l9_wins4 ? lat9_45 : {4'd0, cfg_gran_us};
    wire [19:0] loss_delay4 = s_wins4 ? loss_s4 : loss_l4;

    // Base and delay of the new deadline; other events keep their tick
    wire        arm_ack4 = ack_ld45 & armed45;
    wire        load4 = cmd45 & (op45 == OP_LOAD);
    wire [25:0] base4 = arm_ack4 ? send45 : (load4 ? {cmd_ctx[85:64], 4'd0} : {tick_o45, 4'd0});
    wire [24:0] delay4 = arm_ack4 ? (loss45 ? {5'd0, loss_delay4} : pto4) : 25'd0;

    always @(posedge clk) begin
        base5 <= base4;
        delay5 <= delay4;
        pto5 <= {3'd0, pto4} << rs45[1:0];
        zero5 <= (pto4 == 25'd0);
        cap_tick5 <= now45[25:4] + CAP_TICKS;
    end

    // L5: due check, re-arm, writes, request, record and response

    // New deadline, whether it is due, and whether it moved earlier
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] sum5 = base5 + {1'b0, delay5};
    wire [25:0] behind5 = {{7{slack45[18]}}, slack45} - {1'b0, delay5};
    wire [25:0] ahead5 = base5 + {1'b0, delay5} - {tick_o45, 4'd0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        due_ack5 = ~behind5[25];
    wire        earlier5 = ahead5[25];

    // Finish the backoff shift and the 32 s cap of the re-arm
    reg  [24:0] shifted5;
    reg  [27:0] cap_limit5;

    always @(*) begin
        case (rs45[3:2])
            2'd0: begin
                shifted5 = pto5[24:0];
                cap_limit5 = PROBE_CAP;
            end
            2'd1: begin
                shifted5 = {pto5[20:0], 4'd0};
                cap_limit5 = PROBE_CAP >> 4;
            end
            2'd2: begin
                shifted5 = {pto5[16:0], 8'd0};
                cap_limit5 = PROBE_CAP >> 8;
            end
            default: begin
                shifted5 = {pto5[12:0], 12'd0};
                cap_limit5 = PROBE_CAP >> 12;
            end
        endcase
    end

    // A zero timeout still re-arms one tick ahead
    wire [24:0] rearm_delay5 = {shifted5[24:1], shifted5[0] | zero5};
    wire        capped5 = (pto5 > cap_limit5);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] rearm_sum5 = now45 + {1'b0, rearm_delay5};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [21:0] rearm_tick5 = capped5 ? cap_tick5 : rearm_sum5[25:4];

    // Outcome of an ACK or a wheel expiry
    wire        ack5 = ~cmd45 & ~wx45;
    wire        timed5 = (ack_ld45 | wx45) & armed45;
    wire        due5 = timed5 & (wx45 ? ~old_ahead45 : due_ack5);
    wire [3:0]  bnext5 = (bcur45 == 4'd15) ? 4'd15 : bcur45 + 4'd1;
    wire [3:0]  b_new5 = (due5 & ~loss45) ? bnext5 : bcur45;
    wire [1:0]  kind_new5 = due5 ? KIND_PROBE : kind_n45;
    wire [21:0] tick_new5 = due5 ? rearm_tick5 : sum5[25:4];

    // File when the entry is off the wheel or its deadline may have moved
    // earlier. A re-arm is filed whenever the old tick is still ahead.
    wire        moved5 = due5 ? old_ahead45 : earlier5;
    wire        unlinked5 = (links45[23:12] == 12'd0);
    wire        was_none5 = (kind_o45 == 2'd0);
    wire        refile5 = (ack_ld45 & (kind_new5 != 2'd0) & (unlinked5 | was_none5 | moved5)) | (wx45 & timed5);

    // Commands
    wire        load5 = cmd45 & (op45 == OP_LOAD);
    wire        drop5 = cmd45 & ((op45 == OP_UNLOAD) | (op45 == OP_CLOSE));
    wire [1:0]  ctx_kind5 = cmd_ctx[87:86];

    // Deadline word
    wire [13:0] mad_w5 = load5 ? cmd_ctx[103:90] : mad45;
    wire [1:0]  space_w5 = load5 ? cmd_ctx[89:88] : space_n45;
    wire [1:0]  kind_w5 = load5 ? ctx_kind5 : (drop5 ? 2'd0 : kind_new5);

    assign dl_wr_valid = valid5;
    assign dl_wr_entry = e45;
    assign dl_wr_data = {links45, mad_w5, space_w5, kind_w5, tick_new5};

    // RTT word
    wire [62:0] rtt_keep5 = {loaded45 & ~drop5, sampled45, drop5 ? 4'd0 : b_new5, var45, s45, m45};
    wire [62:0] rtt_wdata5 = load5 ? {1'b1, cmd_ctx[61:0]} : rtt_keep5;

    // Request and counter pulse
    always @(posedge clk) begin
        if (rst) begin
            fr_valid <= 1'b0;
            cnt_ack_idle <= 1'b0;
        end else begin
            fr_valid <= valid5 & (refile5 | (load5 & (ctx_kind5 != 2'd0)));
            cnt_ack_idle <= valid5 & ack5 & ~loaded45;
        end
    end

    always @(posedge clk) begin
        fr_entry <= e45;
    end

    // Expiry buffer
    wire        push = valid5 & due5;
    wire        pop = xr_valid & xr_ready;
    wire [1:0]  xb_tail = xb_head + xb_count[1:0];
    wire [3:0]  rec_count5 = loss45 ? bcur45 : bnext5;

    always @(posedge clk) begin
        if (rst) begin
            xb_count <= 3'd0;
            xb_head <= 2'd0;
            out_count <= 4'd0;
        end else begin
            xb_count <= xb_count + {2'd0, push} - {2'd0, pop};
            xb_head <= xb_head + {1'b0, pop};
            out_count <= out_count + {3'd0, push} - {3'd0, xr_taken};
        end
    end

    always @(posedge clk) begin
        if (push) begin
            xb_mem[xb_tail] <= {e45, ~loss45, space_n45, rec_count5};
        end
    end

    assign xr_valid = (xb_count != 3'd0);
    assign xr_data = xb_mem[xb_head];

    // Answer a command once every record emitted before it has been taken
    always @(posedge clk) begin
        if (rst) begin
            cmd_busy <= 1'b0;
            rsp_wait <= 1'b0;
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= rsp_wait & (out_count == 4'd0);
            if (rsp_wait & (out_count == 4'd0)) begin
                rsp_wait <= 1'b0;
                cmd_busy <= 1'b0;
            end
            if (valid5 & cmd45) begin
                rsp_wait <= 1'b1;
            end
            if (start & ~pick_w & q_data[61]) begin
                cmd_busy <= 1'b1;
            end
        end
    end

    // No event starts while the response waits, so the L4-L5 registers
    // still hold the state that the command found
    wire         give_ctx = (op45 == OP_UNLOAD) | (op45 == OP_READ) | ((op45 == OP_CLOSE) & ~loaded45);
    wire [103:0] ctx_old = {mad45, space_o45, kind_o45, tick_o45, 2'd0, sampled45, b45, var45, s45, m45};

    assign rsp_status = {1'b0, (op45 != OP_LOAD) & ~loaded45};
    assign rsp_ctx = give_ctx ? ctx_old : 104'd0;

    // Pipeline control, clear pass and the RTT SRAM

    always @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            turn <= 1'b0;
        end else begin
            valid1 <= start;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
            if (start) begin
                turn <= ~pick_w;
            end
        end
    end

    // Zero every RTT word after reset
    always @(posedge clk) begin
        if (rst) begin
            clear_entry <= 8'd0;
            clear_done <= 1'b0;
        end else if (~clear_done) begin
            clear_entry <= clear_entry + 8'd1;
            if (clear_entry == 8'd255) begin
                clear_done <= 1'b1;
            end
        end
    end

    wire        rtt_ce = ~clear_done | dl_rd_req | valid5;
    wire        rtt_we = ~clear_done | valid5;
    wire [7:0]  rtt_addr = ~clear_done ? clear_entry : (valid5 ? e45 : dl_rd_entry);
    wire [63:0] rtt_wdata = clear_done ? {1'b0, rtt_wdata5} : 64'd0;

    pto_sram_256x64 u_rtt_sram (
        .clk   (clk),
        .ce    (rtt_ce),
        .we    (rtt_we),
        .addr  (rtt_addr),
        .wdata (rtt_wdata),
        .rdata (rtt_rdata)
    );

endmodule

`default_nettype wire
