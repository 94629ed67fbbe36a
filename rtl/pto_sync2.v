// Two-flop synchronizer

`default_nettype none

module pto_sync2 #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1_q;
    reg [WIDTH-1:0] stage2_q;

    always @(posedge clk) begin
        stage1_q <= d;
        stage2_q <= stage1_q;
    end

    assign q = stage2_q;

endmodule

`default_nettype wire
