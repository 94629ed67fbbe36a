// Command unit
`default_nettype none

module pto_cmd_unit #(
    parameter NUM_BANKS = 8
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     scan_en,
    input  wire                     open,

    input  wire                     cmd_valid,
    output wire                     cmd_ready,
    input  wire [1:0]               cmd_op,
    input  wire [10:0]              cmd_conn,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]             cmd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire                     cmd_rsp_valid,
    input  wire                     cmd_rsp_ready,
    output wire [1:0]               cmd_rsp_status,
    output wire [10:0]              cmd_rsp_conn,
    output wire [127:0]             cmd_rsp_data,

    output wire                     cm_valid,
    output wire [10:0]              cm_conn,
    output wire [1:0]               cm_op,
    input  wire                     cm_taken,

    output wire [103:0]             cmd_ctx,
    input  wire [21:0]              now_tick,
    input  wire [NUM_BANKS-1:0]     rsp_valid,
    input  wire [NUM_BANKS*2-1:0]   rsp_status,
    input  wire [NUM_BANKS*104-1:0] rsp_ctx,

    output wire                     cnt_cmd
);

    localparam IDLE = 3'd0;
    localparam CHECK = 3'd1;
    localparam MARK = 3'd2;
    localparam WAIT = 3'd3;
    localparam ANSWER = 3'd4;

    reg [2:0]   state;
    reg         ready_q;
    reg         mark_q;
    reg         answer_q;
    reg         count_q;
    reg [1:0]   op_q;
    reg [10:0]  conn_q;
    reg [103:0] context_q;
    reg [21:0]  accept_tick_q;
    reg         old_q;
    reg         absent_q;
    reg [1:0]   status_q;
    reg [103:0] answer_data_q;

    wire        accept = cmd_valid & cmd_ready;
    wire        taken = answer_q & cmd_rsp_ready;
    wire [2:0]  bank = conn_q[2:0];
    wire        built = {29'd0, bank} < NUM_BANKS;

    // Select the response of the lane that holds the connection
    wire [106:0] lane_pad [0:7];

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane
            if (k < NUM_BANKS) begin : g_built
                assign lane_pad[k] = {rsp_valid[k], rsp_status[k*2 +: 2], rsp_ctx[k*104 +: 104]};
            end else begin : g_absent
                assign lane_pad[k] = 107'd0;
            end
        end
    endgenerate

    wire [106:0] lane_pair0 = bank[0] ? lane_pad[1] : lane_pad[0];
    wire [106:0] lane_pair1 = bank[0] ? lane_pad[3] : lane_pad[2];
    wire [106:0] lane_pair2 = bank[0] ? lane_pad[5] : lane_pad[4];
    wire [106:0] lane_pair3 = bank[0] ? lane_pad[7] : lane_pad[6];
    wire [106:0] lane_half0 = bank[1] ? lane_pair1 : lane_pair0;
    wire [106:0] lane_half1 = bank[1] ? lane_pair3 : lane_pair2;
    wire [106:0] lane_select = bank[2] ? lane_half1 : lane_half0;
    wire         lane_valid = lane_select[106];
    wire [1:0]   lane_status = lane_select[105:104];
    wire [103:0] lane_ctx = lane_select[103:0];

    wire lane_answer = (state == WAIT) & lane_valid;

    // Step through one command at a time
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            ready_q <= 1'b0;
            mark_q <= 1'b0;
            answer_q <= 1'b0;
            absent_q <= 1'b0;
            count_q <= 1'b0;
        end else begin
            count_q <= taken;
            answer_q <= (answer_q & ~taken) | lane_answer | absent_q;
            absent_q <= (state == CHECK) & ~built;
            case (state)
                IDLE: begin
                    ready_q <= open & ~accept;
                    if (accept) begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (built) begin
                        mark_q <= 1'b1;
                        state <= MARK;
                    end else begin
                        state <= ANSWER;
                    end
                end
                MARK: begin
                    if (cm_taken) begin
                        mark_q <= 1'b0;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (lane_answer) begin
                        state <= ANSWER;
                    end
                end
                default: begin
                    if (taken) begin
                        ready_q <= open;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Capture the command at the port
    wire capture_clk;

    pto_clock_gate u_capture_gate (
        .clock       (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clock (capture_clk)
    );

    always @(posedge capture_clk) begin
        op_q <= cmd_op;
        conn_q <= cmd_conn;
        context_q <= cmd_data[103:0];
        accept_tick_q <= now_tick;
    end

    // Flag a loaded deadline tick 2^20 ticks or more past at the accepting edge
    // The load then carries the accepting edge's now_tick in its place, so that
    // a deadline about to leave the due window is still due when the sweep
    // meets it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] load_age = accept_tick_q - context_q[85:64];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        old_q <= ~load_age[21] & load_age[20];
    end

    // Load the answer, status 2 and zero data for a bank that is not built
    // The zero answer loads in the cycle after the check, from a register, so
    // every path from conn_q to the answer has two periods at any bank count.
    // A bank that is not built selects an all-zero lane word.
    wire absent_answer = absent_q;
    wire answer_clk;

    pto_clock_gate u_answer_gate (
        .clock       (clk),
        .enable      (lane_answer | absent_answer),
        .test_enable (scan_en),
        .gated_clock (answer_clk)
    );

    always @(posedge answer_clk) begin
        status_q <= {lane_status[1] | absent_answer, lane_status[0]};
        answer_data_q <= lane_ctx;
    end

    assign cmd_ready = ready_q & ~rst;
    assign cmd_rsp_valid = answer_q & ~rst;
    assign cmd_rsp_status = status_q;
    assign cmd_rsp_conn = conn_q;
    assign cmd_rsp_data = {24'd0, answer_data_q};
    assign cm_valid = mark_q;
    assign cm_conn = conn_q;
    assign cm_op = op_q;
    assign cmd_ctx = {context_q[103:86], old_q ? accept_tick_q : context_q[85:64], context_q[63:0]};
    assign cnt_cmd = count_q;

endmodule

`default_nettype wire
