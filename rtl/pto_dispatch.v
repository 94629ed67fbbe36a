// ACK and command dispatch to the bank queues
`default_nettype none

module pto_dispatch #(
    parameter NUM_BANKS = 8
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   p0_head_valid,
    input  wire                   p0_head_fresh,
    input  wire [63:0]            p0_head_data,
    input  wire [1:0]             p0_head_older,
    input  wire [2:0]             p0_ent_valid,
    input  wire [32:0]            p0_ent_conn,
    input  wire                   p0_fresh,
    output wire                   p0_pop,
    output wire [1:0]             p0_fresh_older,
    output wire                   p0_dec_valid,
    output wire [2:0]             p0_dec_bank,

    input  wire                   p1_head_valid,
    input  wire                   p1_head_fresh,
    input  wire [63:0]            p1_head_data,
    input  wire [1:0]             p1_head_older,
    input  wire [2:0]             p1_ent_valid,
    input  wire [32:0]            p1_ent_conn,
    input  wire                   p1_fresh,
    output wire                   p1_pop,
    output wire [1:0]             p1_fresh_older,
    output wire                   p1_dec_valid,
    output wire [2:0]             p1_dec_bank,

    input  wire                   cm_valid,
    input  wire [10:0]            cm_conn,
    input  wire [1:0]             cm_op,
    output wire                   cm_taken,

    input  wire [NUM_BANKS*4-1:0] q_free,
    output wire [NUM_BANKS-1:0]   wra_valid,
    output wire [NUM_BANKS-1:0]   wrb_valid,
    output wire [61:0]            wra_data,
    output wire [61:0]            wrb_data,
    output wire [NUM_BANKS-1:0]   mark_valid,
    output wire [7:0]             mark_entry,
    output wire [1:0]             mark_op,

    output wire [1:0]             cnt_ack_accept,
    output wire [1:0]             cnt_ack_nobank
);

    genvar k;

    // Decode queue room, none for banks that are not built
    wire [7:0] room_one;
    wire [7:0] room_two;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_room
            if (k < NUM_BANKS) begin : g_built
                assign room_one[k] = q_free[k*4 +: 4] != 4'd0;
                assign room_two[k] = q_free[k*4 +: 4] >= 4'd2;
            end else begin : g_absent
                assign room_one[k] = 1'b0;
                assign room_two[k] = 1'b0;
            end
        end
    endgenerate

    // Count older entries of the other port for a fresh port register
    wire [2:0] p0_port_bank = p0_ent_conn[24:22];
    wire [2:0] p1_port_bank = p1_ent_conn[24:22];

    wire p0_older_skid0 = p1_ent_valid[0] & (p1_ent_conn[2:0] == p0_port_bank);
    wire p0_older_skid1 = p1_ent_valid[1] & (p1_ent_conn[13:11] == p0_port_bank);
    wire p0_older_port = p1_ent_valid[2] & ~p1_fresh & (p1_ent_conn[24:22] == p0_port_bank);
    wire p1_older_skid0 = p0_ent_valid[0] & (p0_ent_conn[2:0] == p1_port_bank);
    wire p1_older_skid1 = p0_ent_valid[1] & (p0_ent_conn[13:11] == p1_port_bank);
    wire p1_older_port = p0_ent_valid[2] & (p0_ent_conn[24:22] == p1_port_bank);

    assign p0_fresh_older = {1'b0, p0_older_skid0} + {1'b0, p0_older_skid1} + {1'b0, p0_older_port};
    assign p1_fresh_older = {1'b0, p1_older_skid0} + {1'b0, p1_older_skid1} + {1'b0, p1_older_port};

    // Hold the marker behind the intake entries of its connection that it found on arrival
    reg [1:0] ahead0;
    reg [1:0] ahead1;
    reg [2:0] wait_count;

    wire [1:0] port_place0 = {1'b0, p0_ent_valid[0]} + {1'b0, p0_ent_valid[1]};
    wire [1:0] port_place1 = {1'b0, p1_ent_valid[0]} + {1'b0, p1_ent_valid[1]};
    wire [5:0] match;

    assign match[0] = p0_ent_valid[0] & (ahead0 != 2'd0) & (p0_ent_conn[10:0] == cm_conn);
    assign match[1] = p0_ent_valid[1] & (ahead0 >= 2'd2) & (p0_ent_conn[21:11] == cm_conn);
    assign match[2] = p0_ent_valid[2] & (port_place0 < ahead0) & (p0_ent_conn[32:22] == cm_conn);
    assign match[3] = p1_ent_valid[0] & (ahead1 != 2'd0) & (p1_ent_conn[10:0] == cm_conn);
    assign match[4] = p1_ent_valid[1] & (ahead1 >= 2'd2) & (p1_ent_conn[21:11] == cm_conn);
    assign match[5] = p1_ent_valid[2] & (port_place1 < ahead1) & (p1_ent_conn[32:22] == cm_conn);

    // Hold the ACK events of the marker's bank once a clear marker has waited eight cycles
    wire [2:0] mark_bank = cm_conn[2:0];
    wire       mark_clear = cm_valid & ~(|match);
    wire       urgent = cm_valid & (wait_count == 3'd7);

    // Classify both heads
    wire [2:0] bank0 = p0_head_data[2:0];
    wire [2:0] bank1 = p1_head_data[2:0];
    wire       built0 = {29'd0, bank0} < NUM_BANKS;
    wire       built1 = {29'd0, bank1} < NUM_BANKS;
    wire       send0 = p0_head_valid & built0;
    wire       send1 = p1_head_valid & built1;
    wire       drop0 = p0_head_valid & ~built0;
    wire       drop1 = p1_head_valid & ~built1;
    wire [1:0] older0 = p0_head_fresh ? p0_fresh_older : p0_head_older;
    wire [1:0] older1 = p1_head_fresh ? p1_fresh_older : p1_head_older;
    wire       clear0 = older0 == 2'd0;
    wire       clear1 = older1 == 2'd0;
    wire       single0 = older0 == 2'd1;
    wire       single1 = older1 == 2'd1;
    wire       same = send0 & send1 & (bank0 == bank1);

    // Send the older head first and let the younger follow it into the same queue
    wire       go0_same = clear0 ? room_one[bank0] : (single0 & clear1 & room_two[bank0]);
    wire       go1_same = (clear1 & ~clear0) ? room_one[bank1] : (single1 & clear0 & room_two[bank1]);
    wire       yield0 = urgent & (bank0 == mark_bank);
    wire       yield1 = urgent & (bank1 == mark_bank);
    wire       go0 = send0 & ~yield0 & (same ? go0_same : (clear0 & room_one[bank0]));
    wire       go1 = send1 & ~yield1 & (same ? go1_same : (clear1 & room_one[bank1]));

    assign p0_pop = go0 | drop0;
    assign p1_pop = go1 | drop1;
    assign p0_dec_valid = go1;
    assign p0_dec_bank = bank1;
    assign p1_dec_valid = go0;
    assign p1_dec_bank = bank0;

    // Put the older head on write port A when both heads share a bank
    wire        swap = same & ~clear0;
    wire [61:0] word0 = {1'b0, p0_head_data[10:3], p0_head_data[63:11]};
    wire [61:0] word1 = {1'b0, p1_head_data[10:3], p1_head_data[63:11]};

    assign wra_data = swap ? word1 : word0;
    assign wrb_data = swap ? word0 : word1;

    // Give the marker a write place left over by the ACK events
    wire       ack0_here = go0 & (bank0 == mark_bank);
    wire       ack1_here = go1 & (bank1 == mark_bank);
    wire       mark_room = (ack0_here | ack1_here) ? (~(ack0_here & ack1_here) & room_two[mark_bank]) : room_one[mark_bank];
    wire       mark_go = mark_clear & mark_room;

    // Count the entries that were in the intakes when the marker arrived, and age a clear marker.
    // Without a waiting marker each count follows the entries that stay in its intake, so an
    // event that enters after the marker arrived is never taken as older than the command.
    wire [1:0] held0 = {1'b0, p0_ent_valid[0]} + {1'b0, p0_ent_valid[1]} + {1'b0, p0_ent_valid[2]} - {1'b0, p0_pop};
    wire [1:0] held1 = {1'b0, p1_ent_valid[0]} + {1'b0, p1_ent_valid[1]} + {1'b0, p1_ent_valid[2]} - {1'b0, p1_pop};

    always @(posedge clk) begin
        if (rst) begin
            ahead0 <= 2'd0;
            ahead1 <= 2'd0;
            wait_count <= 3'd0;
        end else if (cm_valid & ~mark_go) begin
            ahead0 <= ahead0 - {1'b0, p0_pop & (ahead0 != 2'd0)};
            ahead1 <= ahead1 - {1'b0, p1_pop & (ahead1 != 2'd0)};
            if (mark_clear & (wait_count != 3'd7)) begin
                wait_count <= wait_count + 3'd1;
            end
        end else begin
            ahead0 <= held0;
            ahead1 <= held1;
            wait_count <= 3'd0;
        end
    end

    assign cm_taken = mark_go;
    assign mark_entry = cm_conn[10:3];
    assign mark_op = cm_op;

    // Route the writes to their banks
    generate
        for (k = 0; k < NUM_BANKS; k = k + 1) begin : g_write
            assign wra_valid[k] = swap ? (go1 & (bank1 == k)) : (go0 & (bank0 == k));
            assign wrb_valid[k] = swap ? (go0 & (bank0 == k)) : (go1 & (bank1 == k));
            assign mark_valid[k] = mark_go & (mark_bank == k);
        end
    endgenerate

    // Register the counter pulses
    reg [1:0] accept_q;
    reg [1:0] nobank_q;

    always @(posedge clk) begin
        if (rst) begin
            accept_q <= 2'd0;
            nobank_q <= 2'd0;
        end else begin
            accept_q <= {1'b0, p0_fresh} + {1'b0, p1_fresh};
            nobank_q <= {1'b0, drop0} + {1'b0, drop1};
        end
    end

    assign cnt_ack_accept = accept_q;
    assign cnt_ack_nobank = nobank_q;

endmodule

`default_nettype wire
