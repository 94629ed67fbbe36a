// Counter crossing, core side

`default_nettype none

module pto_cnt_crossing (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         core_open,
    input  wire [191:0] cnt_snapshot,
    input  wire         cnt_ack,
    output wire         cnt_req,
    output wire [191:0] cnt_hold
);

    // Synchronize the acknowledge toggle
    wire ack_sync;

    pto_sync2 #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (clk),
        .d   (cnt_ack),
        .q   (ack_sync)
    );

    // Load a new snapshot once the last one is acknowledged
    // Loads wait for the clear pass as well as the reset. The reset forces the
    // request low, and the ring side needs about 20 ns to follow that edge
    // and echo it, far longer than the shortest core reset.
    reg req_q;
    reg [191:0] hold_q;

    wire load = ~rst & core_open & ~(ack_sync ^ req_q);

    always @(posedge clk) begin
        if (rst)
            req_q <= 1'b0;
        else if (load)
            req_q <= ~req_q;
    end

    // Hold the snapshot for the ring
    wire hold_clk;

    pto_clock_gate u_hold_gate (
        .clock       (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clock (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_q <= cnt_snapshot;
    end

    assign cnt_req = req_q;
    assign cnt_hold = hold_q;

endmodule

`default_nettype wire
