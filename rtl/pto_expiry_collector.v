// Expiry record collector
`default_nettype none

module pto_expiry_collector #(
    parameter NUM_BANKS = 8
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,

    input  wire [NUM_BANKS-1:0]    xr_valid,
    input  wire [NUM_BANKS*15-1:0] xr_data,
    output wire [NUM_BANKS-1:0]    xr_ready,
    output wire [NUM_BANKS-1:0]    xr_taken,

    output wire                    exp_valid,
    input  wire                    exp_ready,
    output wire [10:0]             exp_conn,
    output wire                    exp_kind,
    output wire [1:0]              exp_space,
    output wire [3:0]              exp_count,

    output wire                    cnt_loss,
    output wire                    cnt_probe
);

    reg [NUM_BANKS-1:0] grant;
    reg [NUM_BANKS-1:0] last;
    reg [1:0]           count;
    reg [17:0]          slot0;
    reg [17:0]          slot1;
    reg [17:0]          slot2;
    reg [NUM_BANKS-1:0] taken_q;
    reg                 loss_q;
    reg                 probe_q;

    // Take the granted lane's record with its lane number
    reg        arrive;
    reg [17:0] record;
    integer    i;

    always @(*) begin
        arrive = 1'b0;
        record = 18'd0;
        for (i = 0; i < NUM_BANKS; i = i + 1) begin
            if (grant[i] & xr_valid[i]) begin
                arrive = 1'b1;
                record = record | {i[2:0], xr_data[i*15 +: 15]};
            end
        end
    end

    // Pick the next lane after the last one granted
    reg [NUM_BANKS-1:0] pick;
    reg [NUM_BANKS-1:0] above;
    reg                 found;
    integer             j;

    always @(*) begin
        above = {NUM_BANKS{1'b0}};
        for (j = 1; j < NUM_BANKS; j = j + 1) begin
            above[j] = above[j-1] | last[j-1];
        end
        pick = {NUM_BANKS{1'b0}};
        found = 1'b0;
        for (j = 0; j < NUM_BANKS; j = j + 1) begin
            if (~found & xr_valid[j] & above[j]) begin
                pick[j] = 1'b1;
                found = 1'b1;
            end
        end
        for (j = 0; j < NUM_BANKS; j = j + 1) begin
            if (~found & xr_valid[j]) begin
                pick[j] = 1'b1;
                found = 1'b1;
            end
        end
    end

    // Grant only while three places cover the record in flight and the next one
    wire       leave = (count != 2'd0) & exp_ready;
    wire       space = ({1'b0, count} + {2'b0, arrive}) <= 3'd2;
    wire [1:0] count_left = count - {1'b0, leave};

    always @(posedge clk) begin
        if (rst) begin
            grant <= {NUM_BANKS{1'b0}};
            last <= {{(NUM_BANKS-1){1'b0}}, 1'b1};
            count <= 2'd0;
            taken_q <= {NUM_BANKS{1'b0}};
            loss_q <= 1'b0;
            probe_q <= 1'b0;
        end else begin
            grant <= space ? pick : {NUM_BANKS{1'b0}};
            if (space & found) begin
                last <= pick;
            end
            count <= count_left + {1'b0, arrive};
            for (i = 0; i < NUM_BANKS; i = i + 1) begin
                taken_q[i] <= leave & (slot0[17:15] == i[2:0]);
            end
            loss_q <= leave & ~slot0[6];
            probe_q <= leave & slot0[6];
        end
    end

    // Shift the output slots and append the arriving record
    wire slot_clk;

    pto_clock_gate u_slot_gate (
        .clock       (clk),
        .enable      (arrive | leave),
        .test_enable (scan_en),
        .gated_clock (slot_clk)
    );

    always @(posedge slot_clk) begin
        if (arrive & (count_left == 2'd0)) begin
            slot0 <= record;
        end else if (leave) begin
            slot0 <= slot1;
        end
        if (arrive & (count_left == 2'd1)) begin
            slot1 <= record;
        end else if (leave) begin
            slot1 <= slot2;
        end
        if (arrive & (count_left == 2'd2)) begin
            slot2 <= record;
        end
    end

    assign xr_ready = grant;
    assign xr_taken = taken_q;
    assign cnt_loss = loss_q;
    assign cnt_probe = probe_q;
    assign exp_valid = (count != 2'd0) & ~rst;
    assign exp_conn = {slot0[14:7], slot0[17:15]};
    assign exp_kind = slot0[6];
    assign exp_space = slot0[5:4];
    assign exp_count = slot0[3:0];

endmodule

`default_nettype wire
