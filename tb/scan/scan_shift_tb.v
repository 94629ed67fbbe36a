// Scan shift testbench

`timescale 1ns/1ps
`default_nettype none

module scan_shift_tb;

    parameter integer      CYCLES  = 400;
    parameter [255:0]      LENGTHS = 256'd0;
    parameter [15:0]       INVERTS = 16'd0;

    localparam real PERIOD = 10.0;

    reg         clock;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    ganymede_pto dut (
        .clk            (clock),
        .rst_n          (1'b1),
        .ack0_valid     (1'b0),
        .ack0_ready     (),
        .ack0_data      (64'd0),
        .ack1_valid     (1'b0),
        .ack1_ready     (),
        .ack1_data      (64'd0),
        .cmd_valid      (1'b0),
        .cmd_ready      (),
        .cmd_op         (2'd0),
        .cmd_conn       (11'd0),
        .cmd_data       (128'd0),
        .cmd_rsp_valid  (),
        .cmd_rsp_ready  (1'b1),
        .cmd_rsp_status (),
        .cmd_rsp_conn   (),
        .cmd_rsp_data   (),
        .exp_valid      (),
        .exp_ready      (1'b1),
        .exp_conn       (),
        .exp_kind       (),
        .exp_space      (),
        .exp_count      (),
        .time_us        (32'd0),
        .ring_clk       (clock),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Pattern bit of a chain in a cycle
    // A walking one, a walking zero and alternating bits come first, then
    // bits from a hash that differs between chains.
    function pattern;
        input integer chain;
        input integer cycle;
        reg [31:0] hash;
        begin
            if (cycle < 24) begin
                pattern = (cycle == 8);
            end else if (cycle < 48) begin
                pattern = (cycle != 32);
            end else if (cycle < 80) begin
                pattern = cycle % 2;
            end else begin
                hash = cycle * 32'h9E3779B1 + chain * 32'h7F4A7C15;
                hash = hash ^ (hash >> 15);
                hash = hash * 32'h2C1B3C6D;
                hash = hash ^ (hash >> 12);
                pattern = hash[7];
            end
        end
    endfunction

    integer cycle;
    integer chain;
    integer length;
    integer compared   [0:15];
    integer mismatches [0:15];
    integer first      [0:15];
    reg     expected;
    integer failures;

    // Shift both clocks together
    // Chains 0 to 14 run on clk and 15 on ring_clk, and no chain mixes them,
    // so one 100 MHz waveform serves both.
    initial begin
        clock = 1'b0;
        scan_in = 16'd0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
            first[chain] = -1;
        end
        $display("shifting %0d cycles into 16 chains", CYCLES);

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            // Drive the next bit while the clock is low
            for (chain = 0; chain < 16; chain = chain + 1)
                scan_in[chain] = pattern(chain, cycle);
            #(PERIOD / 2) clock = 1'b1;
            #(PERIOD / 2 - 1.0);

            // Compare each output with the bit that entered its chain
            for (chain = 0; chain < 16; chain = chain + 1) begin
                length = LENGTHS[16 * chain +: 16];
                if (length > 0 && cycle >= length - 1) begin
                    expected = pattern(chain, cycle - length + 1) ^ INVERTS[chain];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first[chain] < 0)
                            first[chain] = cycle;
                    end
                end
            end
            #1.0 clock = 1'b0;
            if (cycle % 500 == 499)
                $display("cycle %0d", cycle + 1);
        end

        failures = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            $display("CHAIN %0d LENGTH %0d COMPARED %0d MISMATCHES %0d FIRST %0d",
                     chain, LENGTHS[16 * chain +: 16], compared[chain], mismatches[chain], first[chain]);
            if (mismatches[chain] != 0 || compared[chain] == 0)
                failures = failures + 1;
        end
        if (failures == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule

`default_nettype wire
