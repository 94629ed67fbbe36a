// Event counters

`default_nettype none

module pto_counters #(
    parameter NUM_BANKS = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [1:0]           cnt_ack_accept,
    input  wire [1:0]           cnt_ack_nobank,
    input  wire [NUM_BANKS-1:0] cnt_ack_idle,
    input  wire                 cnt_loss,
    input  wire                 cnt_probe,
    input  wire                 cnt_cmd,
    input  wire [NUM_BANKS-1:0] cnt_pending_set,
    output wire [191:0]         cnt_snapshot
);

    // Register the pulses from across the block
    reg [1:0]           accept_q;
    reg [1:0]           nobank_q;
    reg [NUM_BANKS-1:0] idle_q;
    reg                 loss_q;
    reg                 probe_q;
    reg                 cmd_q;
    reg [NUM_BANKS-1:0] pending_set_q;

    always @(posedge clk) begin
        if (rst) begin
            accept_q <= 2'd0;
            nobank_q <= 2'd0;
            idle_q <= {NUM_BANKS{1'b0}};
            loss_q <= 1'b0;
            probe_q <= 1'b0;
            cmd_q <= 1'b0;
            pending_set_q <= {NUM_BANKS{1'b0}};
        end else begin
            accept_q <= cnt_ack_accept;
            nobank_q <= cnt_ack_nobank;
            idle_q <= cnt_ack_idle;
            loss_q <= cnt_loss;
            probe_q <= cnt_probe;
            cmd_q <= cnt_cmd;
            pending_set_q <= cnt_pending_set;
        end
    end

    // Count dropped events and pending-set requests of this cycle
    reg [3:0] dropped_sum;
    reg [3:0] pending_set_sum;
    integer   bank;

    always @* begin
        dropped_sum = {2'd0, nobank_q};
        pending_set_sum = 4'd0;
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
            dropped_sum = dropped_sum + {3'd0, idle_q[bank]};
            pending_set_sum = pending_set_sum + {3'd0, pending_set_q[bank]};
        end
    end

    // Stage the increments ahead of the wide adds
    reg [1:0] acks_step_q;
    reg [3:0] dropped_step_q;
    reg       loss_step_q;
    reg       probe_step_q;
    reg       cmd_step_q;
    reg [3:0] pending_set_step_q;

    always @(posedge clk) begin
        if (rst) begin
            acks_step_q <= 2'd0;
            dropped_step_q <= 4'd0;
            loss_step_q <= 1'b0;
            probe_step_q <= 1'b0;
            cmd_step_q <= 1'b0;
            pending_set_step_q <= 4'd0;
        end else begin
            acks_step_q <= accept_q;
            dropped_step_q <= dropped_sum;
            loss_step_q <= loss_q;
            probe_step_q <= probe_q;
            cmd_step_q <= cmd_q;
            pending_set_step_q <= pending_set_sum;
        end
    end

    // Accumulate, wrapping at 32 bits
    reg [31:0] acks_q;
    reg [31:0] acks_dropped_q;
    reg [31:0] loss_reports_q;
    reg [31:0] probe_reports_q;
    reg [31:0] commands_q;
    reg [31:0] pending_sets_q;

    always @(posedge clk) begin
        if (rst) begin
            acks_q <= 32'd0;
            acks_dropped_q <= 32'd0;
            loss_reports_q <= 32'd0;
            probe_reports_q <= 32'd0;
            commands_q <= 32'd0;
            pending_sets_q <= 32'd0;
        end else begin
            acks_q <= acks_q + {30'd0, acks_step_q};
            acks_dropped_q <= acks_dropped_q + {28'd0, dropped_step_q};
            loss_reports_q <= loss_reports_q + {31'd0, loss_step_q};
            probe_reports_q <= probe_reports_q + {31'd0, probe_step_q};
            commands_q <= commands_q + {31'd0, cmd_step_q};
            pending_sets_q <= pending_sets_q + {28'd0, pending_set_step_q};
        end
    end

    // Order the snapshot by register address 0x10 to 0x15
    assign cnt_snapshot = {
        pending_sets_q,
        commands_q,
        probe_reports_q,
        loss_reports_q,
        acks_dropped_q,
        acks_q
    };

endmodule

`default_nettype wire
