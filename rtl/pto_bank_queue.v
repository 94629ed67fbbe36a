// Bank event queue
`default_nettype none

module pto_bank_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        wra_valid,
    input  wire        wrb_valid,
    input  wire [61:0] wra_data,
    input  wire [61:0] wrb_data,
    input  wire        mark_valid,
    input  wire [7:0]  mark_entry,
    input  wire [1:0]  mark_op,
    output wire [3:0]  free,

    output wire        q_valid,
    output wire [61:0] q_data,
    input  wire        q_pop
);

    // The head is a register of its own and the other seven entries form a ring
    reg        head_valid;
    reg [61:0] head_data;
    wire [61:0] body [0:6];
    reg [2:0]  body_count;
    reg [2:0]  read_index;
    reg [2:0]  write_index;
    reg [3:0]  free_count;

    wire [61:0] mark_data = {1'b1, mark_entry, 51'd0, mark_op};

    // Order the writes: port A, port B, then the marker
    wire [61:0] first_data = wra_valid ? wra_data : wrb_valid ? wrb_data : mark_data;
    wire [61:0] second_data = (wra_valid & wrb_valid) ? wrb_data : mark_data;
    wire [1:0]  writes = {1'b0, wra_valid} + {1'b0, wrb_valid} + {1'b0, mark_valid};
    wire        has_first = writes != 2'd0;
    wire        has_second = writes[1];

    // Refill the head from the ring, or from the first write when the ring is empty
    wire        pop = q_pop & head_valid;
    wire        head_free = ~head_valid | pop;
    wire        body_empty = body_count == 3'd0;
    wire        refill = head_free & ~body_empty;
    wire        to_head = head_free & body_empty;
    wire [1:0]  to_body = writes - {1'b0, to_head & has_first};

    // Place the writes in the ring
    wire [2:0]  write_next = (write_index == 3'd6) ? 3'd0 : write_index + 3'd1;
    wire [2:0]  write_after = (to_body == 2'd2) ? ((write_next == 3'd6) ? 3'd0 : write_next + 3'd1) :
                              (to_body == 2'd1) ? write_next :
                              write_index;
    wire        first_body = has_first & ~to_head;
    wire [2:0]  second_index = to_head ? write_index : write_next;

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            body_count <= 3'd0;
            read_index <= 3'd0;
            write_index <= 3'd0;
            free_count <= 4'd8;
        end else begin
            head_valid <= (head_valid & ~pop) | ~body_empty | has_first;
            body_count <= body_count - {2'b0, refill} + {1'b0, to_body};
            write_index <= write_after;
            free_count <= free_count + {3'b0, pop} - {2'b0, writes};
            if (refill) begin
                read_index <= (read_index == 3'd6) ? 3'd0 : read_index + 3'd1;
            end
        end
    end

    // Read the oldest ring entry through a mux tree on the index bits
    wire [61:0] read_pair0 = read_index[0] ? body[1] : body[0];
    wire [61:0] read_pair1 = read_index[0] ? body[3] : body[2];
    wire [61:0] read_pair2 = read_index[0] ? body[5] : body[4];
    wire [61:0] read_half0 = read_index[1] ? read_pair1 : read_pair0;
    wire [61:0] read_half1 = read_index[1] ? body[6] : read_pair2;
    wire [61:0] read_data = read_index[2] ? read_half1 : read_half0;

    // Load the head
    wire head_load = refill | (to_head & has_first);
    wire head_clk;

    pto_clock_gate u_head_gate (
        .clock       (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clock (head_clk)
    );

    always @(posedge head_clk) begin
        if (refill) begin
            head_data <= read_data;
        end else begin
            head_data <= first_data;
        end
    end

    genvar k;

    generate
        for (k = 0; k < 7; k = k + 1) begin : g_body
            reg [61:0] entry;

            wire take_first = first_body & (write_index == k);
            wire take_second = has_second & (second_index == k);
            wire entry_clk;

            pto_clock_gate u_entry_gate (
                .clock       (clk),
                .enable      (take_first | take_second),
                .test_enable (scan_en),
                .gated_clock (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (take_second) begin
                    entry <= second_data;
                end else begin
                    entry <= first_data;
                end
            end

            assign body[k] = entry;
        end
    endgenerate

    assign free = free_count;
    assign q_valid = head_valid;
    assign q_data = head_data;

endmodule

`default_nettype wire
