// Property of the command unit's answer multicycle path
//
// The SDC gives the paths from u_cmd.conn_q to the answer registers and to
// their clock gate's enable two periods. That holds when the gate's enable is
// never high in the cycle right after conn_q loads a new value. Bound into
// pto_cmd_unit by formal/cmd_answer.sby; the design is read unchanged.
module pto_cmd_answer_props (
    input wire        clk,
    input wire        rst,
    input wire        scan_en,
    input wire [2:0]  state,
    input wire        ready_q,
    input wire [10:0] conn_q,
    input wire        answer_enable
);
    reg        past_valid = 1'b0;
    reg [10:0] conn_past;

    always @(posedge clk) begin
        past_valid <= 1'b1;
        conn_past <= conn_q;
    end

    always @(*) begin
        // Start from reset
        if (!past_valid) begin
            assume (rst);
        end
        // Functional mode: the exception is in the functional SDC alone
        assume (!scan_en);
        // The multicycle path: a new connection is never captured on the edge
        // after it loads
        if (past_valid && conn_q != conn_past) begin
            assert (!answer_enable);
            assert (state == 3'd1);
        end
        // Commands are accepted only in the idle state, so the unit steps
        // through the check state after each load
        if (past_valid && ready_q) begin
            assert (state == 3'd0);
        end
    end
endmodule

bind pto_cmd_unit pto_cmd_answer_props u_answer_props (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .state         (state),
    .ready_q       (ready_q),
    .conn_q        (conn_q),
    .answer_enable (lane_answer | absent_answer)
);
