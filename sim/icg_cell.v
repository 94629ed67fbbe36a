// Clock gate cell for four-bank simulation

module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_q;

    // Latch the enable while the clock is low
    always_latch begin
        if (!CLK)
            enable_q = ENA | SE;
    end

    assign GCLK = CLK & enable_q;

endmodule
