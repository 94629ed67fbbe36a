// Reset synchronizer

`default_nettype none

module pto_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_out
);

    wire rst_n_sync;

    // Pass assertion and release through two flops
    pto_sync2 #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .d   (rst_n_in),
        .q   (rst_n_sync)
    );

    // Bypass the flops for scan
    assign rst_out = test_mode ? ~rst_n_in : ~rst_n_sync;

endmodule

`default_nettype wire
