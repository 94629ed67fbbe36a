// 64x28 SRAM simulation model

`default_nettype none

module fakeram7_64x28 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [5:0]  addr_in,
    input  wire [27:0] wd_in,
    output reg  [27:0] rd_out
);

    reg [27:0] mem [0:63];

    // Read the old word, then write
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end
    end

endmodule

`default_nettype wire
