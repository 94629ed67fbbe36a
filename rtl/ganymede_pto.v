// Ganymede-PTO top level

`default_nettype none

module ganymede_pto #(
    parameter NUM_BANKS = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         ack0_valid,
    output wire         ack0_ready,
    input  wire [63:0]  ack0_data,
    input  wire         ack1_valid,
    output wire         ack1_ready,
    input  wire [63:0]  ack1_data,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [1:0]   cmd_op,
    input  wire [10:0]  cmd_conn,
    input  wire [127:0] cmd_data,
    output wire         cmd_rsp_valid,
    input  wire         cmd_rsp_ready,
    output wire [1:0]   cmd_rsp_status,
    output wire [10:0]  cmd_rsp_conn,
    output wire [127:0] cmd_rsp_data,

    output wire         exp_valid,
    input  wire         exp_ready,
    output wire [10:0]  exp_conn,
    output wire         exp_kind,
    output wire [1:0]   exp_space,
    output wire [3:0]   exp_count,

    input  wire [31:0]  time_us,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,

    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // Synchronize both resets
    wire rst;
    wire ring_rst;

    pto_reset_sync u_core_rst (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_out   (rst)
    );

    pto_reset_sync u_ring_rst (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out   (ring_rst)
    );

    // Register the time base
    wire [31:0] now_us;
    wire [21:0] now_tick;

    pto_timebase u_timebase (
        .clk      (clk),
        .time_us  (time_us),
        .now_us   (now_us),
        .now_tick (now_tick)
    );

    // Open the ports once every SRAM is clear
    wire [NUM_BANKS-1:0] lane_clear_done;
    wire [NUM_BANKS-1:0] port_clear_done;
    wire                 wheel_clear_done;
    reg                  open_q;

    always @(posedge clk) begin
        if (rst)
            open_q <= 1'b0;
        else
            open_q <= (&lane_clear_done) & (&port_clear_done) & wheel_clear_done;
    end

    // ACK intake
    wire        p0_head_valid;
    wire        p0_head_fresh;
    wire [63:0] p0_head_data;
    wire [1:0]  p0_head_older;
    wire [2:0]  p0_ent_valid;
    wire [32:0] p0_ent_conn;
    wire        p0_fresh;
    wire        p0_pop;
    wire [1:0]  p0_fresh_older;
    wire        p0_dec_valid;
    wire [2:0]  p0_dec_bank;

    wire        p1_head_valid;
    wire        p1_head_fresh;
    wire [63:0] p1_head_data;
    wire [1:0]  p1_head_older;
    wire [2:0]  p1_ent_valid;
    wire [32:0] p1_ent_conn;
    wire        p1_fresh;
    wire        p1_pop;
    wire [1:0]  p1_fresh_older;
    wire        p1_dec_valid;
    wire [2:0]  p1_dec_bank;

    pto_intake u_intake0 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .open        (open_q),
        .ack_valid   (ack0_valid),
        .ack_ready   (ack0_ready),
        .ack_data    (ack0_data),
        .head_valid  (p0_head_valid),
        .head_fresh  (p0_head_fresh),
        .head_data   (p0_head_data),
        .head_older  (p0_head_older),
        .ent_valid   (p0_ent_valid),
        .ent_conn    (p0_ent_conn),
        .fresh       (p0_fresh),
        .pop         (p0_pop),
        .fresh_older (p0_fresh_older),
        .dec_valid   (p0_dec_valid),
        .dec_bank    (p0_dec_bank)
    );

    pto_intake u_intake1 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .open        (open_q),
        .ack_valid   (ack1_valid),
        .ack_ready   (ack1_ready),
        .ack_data    (ack1_data),
        .head_valid  (p1_head_valid),
        .head_fresh  (p1_head_fresh),
        .head_data   (p1_head_data),
        .head_older  (p1_head_older),
        .ent_valid   (p1_ent_valid),
        .ent_conn    (p1_ent_conn),
        .fresh       (p1_fresh),
        .pop         (p1_pop),
        .fresh_older (p1_fresh_older),
        .dec_valid   (p1_dec_valid),
        .dec_bank    (p1_dec_bank)
    );

    // Dispatch to the bank queues
    wire                   cm_valid;
    wire [10:0]            cm_conn;
    wire [1:0]             cm_op;
    wire                   cm_taken;
    wire [NUM_BANKS*4-1:0] q_free;
    wire [NUM_BANKS-1:0]   wra_valid;
    wire [NUM_BANKS-1:0]   wrb_valid;
    wire [61:0]            wra_data;
    wire [61:0]            wrb_data;
    wire [NUM_BANKS-1:0]   mark_valid;
    wire [7:0]             mark_entry;
    wire [1:0]             mark_op;
    wire [1:0]             cnt_ack_accept;
    wire [1:0]             cnt_ack_nobank;

    pto_dispatch #(
        .NUM_BANKS (NUM_BANKS)
    ) u_dispatch (
        .clk            (clk),
        .rst            (rst),
        .p0_head_valid  (p0_head_valid),
        .p0_head_fresh  (p0_head_fresh),
        .p0_head_data   (p0_head_data),
        .p0_head_older  (p0_head_older),
        .p0_ent_valid   (p0_ent_valid),
        .p0_ent_conn    (p0_ent_conn),
        .p0_fresh       (p0_fresh),
        .p0_pop         (p0_pop),
        .p0_fresh_older (p0_fresh_older),
        .p0_dec_valid   (p0_dec_valid),
        .p0_dec_bank    (p0_dec_bank),
        .p1_head_valid  (p1_head_valid),
        .p1_head_fresh  (p1_head_fresh),
        .p1_head_data   (p1_head_data),
        .p1_head_older  (p1_head_older),
        .p1_ent_valid   (p1_ent_valid),
        .p1_ent_conn    (p1_ent_conn),
        .p1_fresh       (p1_fresh),
        .p1_pop         (p1_pop),
        .p1_fresh_older (p1_fresh_older),
        .p1_dec_valid   (p1_dec_valid),
        .p1_dec_bank    (p1_dec_bank),
        .cm_valid       (cm_valid),
        .cm_conn        (cm_conn),
        .cm_op          (cm_op),
        .cm_taken       (cm_taken),
        .q_free         (q_free),
        .wra_valid      (wra_valid),
        .wrb_valid      (wrb_valid),
        .wra_data       (wra_data),
        .wrb_data       (wrb_data),
        .mark_valid     (mark_valid),
        .mark_entry     (mark_entry),
        .mark_op        (mark_op),
        .cnt_ack_accept (cnt_ack_accept),
        .cnt_ack_nobank (cnt_ack_nobank)
    );

    // Per-bank buses
    wire [15:0]              cfg_gran_us;
    wire [18:0]              cfg_init_rtt_us;
    wire [103:0]             cmd_ctx;
    wire [NUM_BANKS-1:0]     rsp_valid;
    wire [NUM_BANKS*2-1:0]   rsp_status;
    wire [NUM_BANKS*104-1:0] rsp_ctx;
    wire [NUM_BANKS-1:0]     cnt_ack_idle;

    wire [NUM_BANKS-1:0]     fr_valid;
    wire [NUM_BANKS*8-1:0]   fr_entry;
    wire [NUM_BANKS-1:0]     wx_valid;
    wire [NUM_BANKS*8-1:0]   wx_entry;
    wire [NUM_BANKS-1:0]     wx_ready;

    wire [NUM_BANKS-1:0]     wq_valid;
    wire [NUM_BANKS*2-1:0]   wq_op;
    wire [NUM_BANKS*8-1:0]   wq_entry;
    wire [NUM_BANKS*12-1:0]  wq_link;
    wire [NUM_BANKS*2-1:0]   wq_tag;
    wire [NUM_BANKS-1:0]     wq_credit;
    wire [NUM_BANKS-1:0]     wc_valid;
    wire [NUM_BANKS-1:0]     wc_abort;
    wire [NUM_BANKS*8-1:0]   wc_entry;
    wire [NUM_BANKS*64-1:0]  wc_data;
    wire [NUM_BANKS-1:0]     wr_valid;
    wire [NUM_BANKS*2-1:0]   wr_tag;
    wire [NUM_BANKS*64-1:0]  wr_data;

    wire [NUM_BANKS-1:0]     xr_valid;
    wire [NUM_BANKS*15-1:0]  xr_data;
    wire [NUM_BANKS-1:0]     xr_ready;
    wire [NUM_BANKS-1:0]     xr_taken;

    // Banks
    genvar k;

    generate
        for (k = 0; k < NUM_BANKS; k = k + 1) begin : g_bank
            wire        q_valid;
            wire [61:0] q_data;
            wire        q_pop;
            wire        dl_rd_req;
            wire [7:0]  dl_rd_entry;
            wire        dl_rd_grant;
            wire [63:0] dl_rd_data;
            wire        dl_wr_valid;
            wire [7:0]  dl_wr_entry;
            wire [63:0] dl_wr_data;
            reg  [15:0] gran_q;
            reg  [18:0] init_rtt_q;

            // Copy the configuration beside each lane
            // Both values are quasi-static, and one register driving all
            // eight lanes set the slowest placed paths. The copies hold equal
            // values, so keep stops synthesis from merging them into one.
            (* keep *)
            always @(posedge clk) begin
                gran_q     <= cfg_gran_us;
                init_rtt_q <= cfg_init_rtt_us;
            end

            pto_bank_queue u_queue (
                .clk        (clk),
                .rst        (rst),
                .scan_en    (scan_en),
                .wra_valid  (wra_valid[k]),
                .wrb_valid  (wrb_valid[k]),
                .wra_data   (wra_data),
                .wrb_data   (wrb_data),
                .mark_valid (mark_valid[k]),
                .mark_entry (mark_entry),
                .mark_op    (mark_op),
                .free       (q_free[k*4 +: 4]),
                .q_valid    (q_valid),
                .q_data     (q_data),
                .q_pop      (q_pop)
            );

            pto_lane #(
                .BANK (k)
            ) u_lane (
                .clk             (clk),
                .rst             (rst),
                .scan_en         (scan_en),
                .cfg_gran_us     (gran_q),
                .cfg_init_rtt_us (init_rtt_q),
                .now_us          (now_us),
                .now_tick        (now_tick),
                .q_valid         (q_valid),
                .q_data          (q_data),
                .q_pop           (q_pop),
                .wx_valid        (wx_valid[k]),
                .wx_entry        (wx_entry[k*8 +: 8]),
                .wx_ready        (wx_ready[k]),
                .dl_rd_req       (dl_rd_req),
                .dl_rd_entry     (dl_rd_entry),
                .dl_rd_grant     (dl_rd_grant),
                .dl_rd_data      (dl_rd_data),
                .dl_wr_valid     (dl_wr_valid),
                .dl_wr_entry     (dl_wr_entry),
                .dl_wr_data      (dl_wr_data),
                .fr_valid        (fr_valid[k]),
                .fr_entry        (fr_entry[k*8 +: 8]),
                .xr_valid        (xr_valid[k]),
                .xr_data         (xr_data[k*15 +: 15]),
                .xr_ready        (xr_ready[k]),
                .xr_taken        (xr_taken[k]),
                .cmd_ctx         (cmd_ctx),
                .rsp_valid       (rsp_valid[k]),
                .rsp_status      (rsp_status[k*2 +: 2]),
                .rsp_ctx         (rsp_ctx[k*104 +: 104]),
                .cnt_ack_idle    (cnt_ack_idle[k]),
                .clear_done      (lane_clear_done[k])
            );

            pto_bank_port u_port (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .dl_rd_req   (dl_rd_req),
                .dl_rd_entry (dl_rd_entry),
                .dl_rd_grant (dl_rd_grant),
                .dl_rd_data  (dl_rd_data),
                .dl_wr_valid (dl_wr_valid),
                .dl_wr_entry (dl_wr_entry),
                .dl_wr_data  (dl_wr_data),
                .wq_valid    (wq_valid[k]),
                .wq_op       (wq_op[k*2 +: 2]),
                .wq_entry    (wq_entry[k*8 +: 8]),
                .wq_link     (wq_link[k*12 +: 12]),
                .wq_tag      (wq_tag[k*2 +: 2]),
                .wq_credit   (wq_credit[k]),
                .wc_valid    (wc_valid[k]),
                .wc_abort    (wc_abort[k]),
                .wc_entry    (wc_entry[k*8 +: 8]),
                .wc_data     (wc_data[k*64 +: 64]),
                .wr_valid    (wr_valid[k]),
                .wr_tag      (wr_tag[k*2 +: 2]),
                .wr_data     (wr_data[k*64 +: 64]),
                .clear_done  (port_clear_done[k])
            );
        end
    endgenerate

    // Timing wheel
    wire [NUM_BANKS-1:0] cnt_pending_set;

    pto_wheel #(
        .NUM_BANKS (NUM_BANKS)
    ) u_wheel (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .now_tick        (now_tick),
        .fr_valid        (fr_valid),
        .fr_entry        (fr_entry),
        .wq_valid        (wq_valid),
        .wq_op           (wq_op),
        .wq_entry        (wq_entry),
        .wq_link         (wq_link),
        .wq_tag          (wq_tag),
        .wq_credit       (wq_credit),
        .wc_valid        (wc_valid),
        .wc_abort        (wc_abort),
        .wc_entry        (wc_entry),
        .wc_data         (wc_data),
        .wr_valid        (wr_valid),
        .wr_tag          (wr_tag),
        .wr_data         (wr_data),
        .wx_valid        (wx_valid),
        .wx_entry        (wx_entry),
        .wx_ready        (wx_ready),
        .cnt_pending_set (cnt_pending_set),
        .clear_done      (wheel_clear_done)
    );

    // Expiry records
    wire cnt_loss;
    wire cnt_probe;

    pto_expiry_collector #(
        .NUM_BANKS (NUM_BANKS)
    ) u_collector (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .xr_valid  (xr_valid),
        .xr_data   (xr_data),
        .xr_ready  (xr_ready),
        .xr_taken  (xr_taken),
        .exp_valid (exp_valid),
        .exp_ready (exp_ready),
        .exp_conn  (exp_conn),
        .exp_kind  (exp_kind),
        .exp_space (exp_space),
        .exp_count (exp_count),
        .cnt_loss  (cnt_loss),
        .cnt_probe (cnt_probe)
    );

    // Commands
    wire cnt_cmd;

    pto_cmd_unit #(
        .NUM_BANKS (NUM_BANKS)
    ) u_cmd (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .open           (open_q),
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
        .cm_valid       (cm_valid),
        .cm_conn        (cm_conn),
        .cm_op          (cm_op),
        .cm_taken       (cm_taken),
        .cmd_ctx        (cmd_ctx),
        .now_tick       (now_tick),
        .rsp_valid      (rsp_valid),
        .rsp_status     (rsp_status),
        .rsp_ctx        (rsp_ctx),
        .cnt_cmd        (cnt_cmd)
    );

    // Event counters
    wire [191:0] cnt_snapshot;

    pto_counters #(
        .NUM_BANKS (NUM_BANKS)
    ) u_counters (
        .clk             (clk),
        .rst             (rst),
        .cnt_ack_accept  (cnt_ack_accept),
        .cnt_ack_nobank  (cnt_ack_nobank),
        .cnt_ack_idle    (cnt_ack_idle),
        .cnt_loss        (cnt_loss),
        .cnt_probe       (cnt_probe),
        .cnt_cmd         (cnt_cmd),
        .cnt_pending_set (cnt_pending_set),
        .cnt_snapshot    (cnt_snapshot)
    );

    // Register ring
    pto_ring_node #(
        .NUM_BANKS (NUM_BANKS)
    ) u_ring (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .core_open       (open_q),
        .cnt_snapshot    (cnt_snapshot),
        .cfg_gran_us     (cfg_gran_us),
        .cfg_init_rtt_us (cfg_init_rtt_us),
        .ring_clk        (ring_clk),
        .ring_rst        (ring_rst),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data)
    );

    // Leave the chains to scan insertion
    assign scan_out = 16'd0;

endmodule

`default_nettype wire
