// Configuration crossing, core side

`default_nettype none

module pto_cfg_crossing (
    input  wire        clk,
    input  wire        rst,
    input  wire        cfg_req,
    input  wire [34:0] cfg_hold,
    output wire        cfg_ack,
    output wire [15:0] cfg_gran_us,
    output wire [18:0] cfg_init_rtt_us
);

    localparam [15:0] GRAN_DEFAULT = 16'd1000;
    localparam [18:0] INIT_RTT_DEFAULT = 19'd333000;

    // Synchronize the request toggle
    wire req_sync;

    pto_sync2 #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .d   (cfg_req),
        .q   (req_sync)
    );

    // Echo the toggle as the acknowledge
    // The echo runs on in reset too, so a core reset never leaves a toggle
    // pending that could be taken later against a holding register that the
    // ring side has since reloaded.
    reg ack_q;

    always @(posedge clk) begin
        ack_q <= req_sync;
    end

    // Take the holding register on a toggle
    wire capture = ~rst & (req_sync ^ ack_q);

    // The registers stay on the free-running clock, so that the synchronized
    // toggle qualifies the foreign data at the flops themselves.
    reg [15:0] gran_q;
    reg [18:0] init_rtt_q;

    always @(posedge clk) begin
        if (rst) begin
            gran_q <= GRAN_DEFAULT;
            init_rtt_q <= INIT_RTT_DEFAULT;
        end else if (capture) begin
            gran_q <= cfg_hold[15:0];
            init_rtt_q <= cfg_hold[34:16];
        end
    end

    assign cfg_ack = ack_q;
    assign cfg_gran_us = gran_q;
    assign cfg_init_rtt_us = init_rtt_q;

endmodule

`default_nettype wire
