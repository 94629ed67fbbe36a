// Four-state reset testbench

`timescale 1ns/1ps
`default_nettype none

module reset_xsim_tb;

    parameter integer CORE_RESET_CYCLES = 4;
    parameter integer RING_RESET_CYCLES = 4;
    parameter integer OPEN_LIMIT        = 512;
    parameter integer WINDOW            = 512;

    localparam integer OUTPUTS = 6;

    reg          clk;
    reg          ring_clk;
    reg          rst_n;
    reg          ring_rst_n;
    reg  [31:0]  time_us;
    reg  [63:0]  ack_data;
    reg  [127:0] cmd_data;
    reg  [10:0]  cmd_conn;
    reg  [1:0]   cmd_op;
    reg  [47:0]  ring_data;

    wire        ack0_ready;
    wire        ack1_ready;
    wire        cmd_ready;
    wire        cmd_rsp_valid;
    wire [1:0]  cmd_rsp_status;
    wire        exp_valid;
    wire        ring_out_valid;

    ganymede_pto dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ack0_valid     (1'b0),
        .ack0_ready     (ack0_ready),
        .ack0_data      (ack_data),
        .ack1_valid     (1'b0),
        .ack1_ready     (ack1_ready),
        .ack1_data      (ack_data),
        .cmd_valid      (1'b0),
        .cmd_ready      (cmd_ready),
        .cmd_op         (cmd_op),
        .cmd_conn       (cmd_conn),
        .cmd_data       (cmd_data),
        .cmd_rsp_valid  (cmd_rsp_valid),
        .cmd_rsp_ready  (1'b1),
        .cmd_rsp_status (cmd_rsp_status),
        .cmd_rsp_conn   (),
        .cmd_rsp_data   (),
        .exp_valid      (exp_valid),
        .exp_ready      (1'b1),
        .exp_conn       (),
        .exp_kind       (),
        .exp_space      (),
        .exp_count      (),
        .time_us        (time_us),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (ring_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       ()
    );

    // Run both clocks, the ring clock out of phase
    initial begin
        clk = 1'b0;
        forever #0.625 clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #0.37;
        forever #2.5 ring_clk = ~ring_clk;
    end

    // Count microseconds at 800 cycles a microsecond
    integer cycle;

    initial begin
        cycle = 0;
        time_us = 32'd1000;
        forever begin
            @(posedge clk);
            cycle = cycle + 1;
            if (cycle % 800 == 0)
                time_us <= time_us + 32'd1;
        end
    end

    // Hold idle data inputs at zero, or at X with +x_data
    initial begin
        if ($test$plusargs("x_data")) begin
            ack_data = {64{1'bx}};
            cmd_data = {128{1'bx}};
            cmd_conn = {11{1'bx}};
            cmd_op = 2'bxx;
            ring_data = {48{1'bx}};
        end else begin
            ack_data = 64'd0;
            cmd_data = 128'd0;
            cmd_conn = 11'd0;
            cmd_op = 2'd0;
            ring_data = 48'd0;
        end
    end

    // Assert each reset for its minimum length, or skip it with +skip_reset
    integer release_cycle;
    reg     skip;

    initial begin
        skip = $test$plusargs("skip_reset");
        release_cycle = 0;
        rst_n = skip;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
    end

    initial begin
        ring_rst_n = $test$plusargs("skip_reset");
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
    end

    // Watch every control output
    // cmd_rsp_status is response data like cmd_rsp_conn, held without reset and
    // read only with cmd_rsp_valid, so it is X until the first response.
    reg [OUTPUTS-1:0] unknown;
    reg [OUTPUTS-1:0] value;
    integer           known_from [0:OUTPUTS-1];
    integer           x_cycles   [0:OUTPUTS-1];
    integer           index;
    reg               window;

    always @(*) begin
        unknown = {^ack0_ready === 1'bx, ^ack1_ready === 1'bx, ^cmd_ready === 1'bx, ^cmd_rsp_valid === 1'bx,
                   ^exp_valid === 1'bx, ^ring_out_valid === 1'bx};
        value = {ack0_ready, ack1_ready, cmd_ready, cmd_rsp_valid, exp_valid, ring_out_valid};
    end

    initial begin
        window = 1'b0;
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            known_from[index] = -1;
            x_cycles[index] = 0;
        end
    end

    // Note when each output became known for good, and count X in the window
    always @(negedge clk) begin
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (unknown[OUTPUTS - 1 - index])
                known_from[index] = -1;
            else if (known_from[index] < 0)
                known_from[index] = cycle;
            if (window && unknown[OUTPUTS - 1 - index])
                x_cycles[index] = x_cycles[index] + 1;
        end
    end

    function [8*20-1:0] label;
        input integer number;
        begin
            case (number)
                0: label = "ack0_ready";
                1: label = "ack1_ready";
                2: label = "cmd_ready";
                3: label = "cmd_rsp_valid";
                4: label = "exp_valid";
                default: label = "ring_out_valid";
            endcase
        end
    endfunction

    // Wait for the ports to open after the clear, then check a window
    integer opened;
    integer failures;

    initial begin
        opened = -1;
        wait (release_cycle > 0);
        if (skip)
            $display("resets never asserted");
        else
            $display("rst_n released at cycle %0d after %0d cycles, ring_rst_n after %0d ring cycles",
                     release_cycle, CORE_RESET_CYCLES, RING_RESET_CYCLES);
        while (opened < 0 && cycle < release_cycle + OPEN_LIMIT) begin
            @(negedge clk);
            if (ack0_ready === 1'b1)
                opened = cycle;
        end
        if (opened >= 0)
            $display("ports opened at cycle %0d, %0d cycles after release", opened, opened - release_cycle);
        else
            $display("ports not open %0d cycles after release", OPEN_LIMIT);
        window = 1'b1;
        repeat (WINDOW) @(negedge clk);
        window = 1'b0;

        failures = (opened < 0);
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            $display("OUTPUT %0s VALUE %b KNOWN_FROM %0d X_CYCLES %0d", label(index),
                     value[OUTPUTS - 1 - index],
                     known_from[index], x_cycles[index]);
            if (x_cycles[index] != 0)
                failures = failures + 1;
        end
        if (failures == 0)
            $display("RESET XSIM PASS");
        else
            $display("RESET XSIM FAIL");
        $finish;
    end

endmodule

`default_nettype wire
