// Clock gate

`default_nettype none

module pto_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    // Latch the enable while the clock is low
    // Simulation takes the same library cell as synthesis, whose model is the
    // latch and the AND, so that every tool reads one description of the gate.
    ICGx2_ASAP7_75t_L u_cell (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clock)
    );

endmodule

`default_nettype wire
