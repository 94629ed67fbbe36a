// Time base

`default_nettype none

module pto_timebase (
    input  wire        clk,
    input  wire [31:0] time_us,
    output wire [31:0] now_us,
    output wire [21:0] now_tick
);

    reg [31:0] time_q;
    reg [31:0] now_q;

    // Register the port, then distribute
    always @(posedge clk) begin
        time_q <= time_us;
        now_q <= time_q;
    end

    assign now_us = now_q;
    assign now_tick = now_q[25:4];

endmodule

`default_nettype wire
