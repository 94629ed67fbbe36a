// Level-1 and due-list bucket heads
`default_nettype none

module pto_wheel_heads (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        write_a_valid,
    input  wire [6:0]  write_a_index,
    input  wire [11:0] write_a_link,
    input  wire        write_b_valid,
    input  wire [6:0]  write_b_index,
    input  wire [11:0] write_b_link,

    input  wire [6:0]  read_index,
    output wire [11:0] read_link,

    input  wire [5:0]  sweep_slot,
    output wire [11:0] sweep_link,
    output wire        sweep_occupied,
    output wire        due_occupied
);

    // index 64 is the due list, 0 to 63 the level-1 slots
    wire [12*65-1:0] head;
    wire [64:0]      occupied;

    genvar k;
    generate
        for (k = 0; k < 65; k = k + 1) begin : g_head
            reg  [11:0] link_q;
            reg         occupied_q;
            wire        hit_a = write_a_valid && (write_a_index == k);
            wire        hit_b = write_b_valid && (write_b_index == k);
            wire        head_clk;

            pto_clock_gate u_head_gate (
                .clock       (clk),
                .enable      (hit_a || hit_b),
                .test_enable (scan_en),
                .gated_clock (head_clk)
            );

            always @(posedge head_clk) begin
                if (hit_a) begin
                    link_q     <= write_a_link;
                    occupied_q <= |write_a_link;
                end else begin
                    link_q     <= write_b_link;
                    occupied_q <= |write_b_link;
                end
            end

            assign head[k*12 +: 12] = link_q;
            assign occupied[k]      = occupied_q;
        end
    endgenerate

    // read for filing
    assign read_link = head[read_index*12 +: 12];

    // read for the sweep, due list first
    assign sweep_link     = occupied[64] ? head[64*12 +: 12] : head[sweep_slot*12 +: 12];
    assign sweep_occupied = occupied[64] | occupied[{1'b0, sweep_slot}];
    assign due_occupied   = occupied[64];

endmodule

`default_nettype wire
