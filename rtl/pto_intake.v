// ACK port intake
`default_nettype none

module pto_intake (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        open,

    input  wire        ack_valid,
    output wire        ack_ready,
    input  wire [63:0] ack_data,

    output wire        head_valid,
    output wire        head_fresh,
    output wire [63:0] head_data,
    output wire [1:0]  head_older,
    output wire [2:0]  ent_valid,
    output wire [32:0] ent_conn,
    output wire        fresh,
    input  wire        pop,
    input  wire [1:0]  fresh_older,
    input  wire        dec_valid,
    input  wire [2:0]  dec_bank
);

    reg        ready_q;
    reg        port_valid;
    reg        port_fresh;
    reg [63:0] port_data;
    reg [1:0]  port_older;
    reg [1:0]  skid_valid;
    reg [63:0] skid0_data;
    reg [63:0] skid1_data;
    reg [1:0]  skid0_older;
    reg [1:0]  skid1_older;

    // Hold the port register only when the skid is full
    wire       accept = ack_valid & ack_ready;
    wire       pop_skid = pop & skid_valid[0];
    wire       pop_port = pop & ~skid_valid[0];
    wire [1:0] skid_left = pop_skid ? {1'b0, skid_valid[1]} : skid_valid;
    wire       move = port_valid & ~pop_port & ~skid_left[1];
    wire       port_stays = port_valid & ~pop_port & ~move;

    // Count down older entries that the other port has sent
    wire       hit_port = dec_valid & (port_data[2:0] == dec_bank);
    wire       hit_skid0 = dec_valid & (skid0_data[2:0] == dec_bank);
    wire       hit_skid1 = dec_valid & (skid1_data[2:0] == dec_bank);
    wire [1:0] port_older_now = port_fresh ? fresh_older : port_older;
    wire [1:0] port_older_next = port_older_now - {1'b0, hit_port & (port_older_now != 2'd0)};
    wire [1:0] skid0_older_next = skid0_older - {1'b0, hit_skid0 & (skid0_older != 2'd0)};
    wire [1:0] skid1_older_next = skid1_older - {1'b0, hit_skid1 & (skid1_older != 2'd0)};

    // Allow a transfer only if three places remain after the worst case
    wire [1:0] occupancy = {1'b0, port_valid} + {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
    wire       room = (occupancy == 2'd3) ? (pop & ~ready_q) :
                      (occupancy == 2'd2) ? (pop | ~ready_q) :
                      1'b1;

    assign ack_ready = ready_q & ~rst;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            port_valid <= 1'b0;
            port_fresh <= 1'b0;
            skid_valid <= 2'b00;
        end else begin
            ready_q <= open & room;
            port_valid <= accept | port_stays;
            port_fresh <= accept;
            if (move) begin
                skid_valid <= {skid_left[0], 1'b1};
            end else begin
                skid_valid <= skid_left;
            end
        end
    end

    // Capture the port whenever ready, since the port register is then empty or leaving
    always @(posedge clk) begin
        if (ready_q) begin
            port_data <= ack_data;
        end
        port_older <= port_older_next;
    end

    // Shift the skid and append the port register
    wire skid_clk;

    pto_clock_gate u_skid_gate (
        .clock       (clk),
        .enable      (move | pop_skid),
        .test_enable (scan_en),
        .gated_clock (skid_clk)
    );

    always @(posedge skid_clk) begin
        if (move & ~skid_left[0]) begin
            skid0_data <= port_data;
        end else if (pop_skid) begin
            skid0_data <= skid1_data;
        end
        if (move & skid_left[0]) begin
            skid1_data <= port_data;
        end
    end

    // Count down the older entries in every cycle
    always @(posedge clk) begin
        if (move & ~skid_left[0]) begin
            skid0_older <= port_older_next;
        end else if (pop_skid) begin
            skid0_older <= skid1_older_next;
        end else begin
            skid0_older <= skid0_older_next;
        end
        if (move & skid_left[0]) begin
            skid1_older <= port_older_next;
        end else begin
            skid1_older <= skid1_older_next;
        end
    end

    assign head_valid = skid_valid[0] | port_valid;
    assign head_fresh = ~skid_valid[0];
    assign head_data = skid_valid[0] ? skid0_data : port_data;
    assign head_older = skid0_older;
    assign ent_valid = {port_valid, skid_valid[1], skid_valid[0]};
    assign ent_conn = {port_data[10:0], skid1_data[10:0], skid0_data[10:0]};
    assign fresh = port_fresh;

endmodule

`default_nettype wire
