// Model of the library clock gate for the formal check only
// The latch holds the enable while the clock is high, as the cell does.
`default_nettype none

module ICGx2_ASAP7_75t_L (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_q;

    always @(*) begin
        if (!CLK)
            enable_q = ENA | SE;
    end

    assign GCLK = CLK & enable_q;

endmodule

`default_nettype wire
