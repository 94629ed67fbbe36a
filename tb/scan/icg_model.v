// ASAP7 clock gate model

`default_nettype none

module asap7_icg (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_q;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_q = ENA | SE;
    end

    assign GCLK = CLK & enable_q;

endmodule

`default_nettype wire
