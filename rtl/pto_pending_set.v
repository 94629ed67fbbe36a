// Pending file requests
`default_nettype none

module pto_pending_set #(
    parameter NUM_BANKS = 8
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,

    input  wire                   clear,

    input  wire [NUM_BANKS-1:0]   set_valid,
    input  wire [NUM_BANKS*8-1:0] set_entry,
    output reg  [NUM_BANKS-1:0]   set_seen,

    input  wire                   pass_start,
    output wire                   pass_busy,

    input  wire [7:0]             bank_free,
    input  wire                   pick_take,
    output wire                   pick_valid,
    output wire [10:0]            pick_conn,
    output wire                   pick_flag
);

    localparam NB = NUM_BANKS;

    genvar  p;
    genvar  b;

    // The 32 words of 64 bits circulate one place a cycle, so the word at place 0 is read without a multiplexer.
    // Word w holds bit {entry[2:0], lane} of every entry with entry[7:3] = w, and head_word is the word at place 0.
    // Bits of banks that are not built are constant zero, and only those at place 0 are read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2047:0] ring;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [4:0]    head_word;
    reg           ring_used;
    reg  [4:0]    empty_run;
    reg           pass_round;
    reg  [4:0]    pass_count;
    reg  [31:0]   pass_mask;

    reg  [63:0]   work_bits;
    reg  [4:0]    work_word;
    reg           work_flag;
    reg           cand_valid;
    reg  [5:0]    cand_bit;

    wire [63:0]   head_bits  = ring[63:0];
    wire          head_any   = |head_bits;
    wire          set_any    = |set_valid;
    wire          work_empty = ~|work_bits;
    wire          pass_any   = |pass_mask;
    wire          pass_now   = pass_start || pass_round;
    wire          load       = !clear && work_empty && head_any && (pass_now || pass_mask[0] || !pass_any);
    wire          wipe       = clear || load;

    // count the sets for the wheel
    always @(posedge clk) begin
        if (rst) begin
            set_seen <= {NB{1'b0}};
        end else begin
            set_seen <= set_valid;
        end
    end

    // decode each lane's set into the place its word takes next cycle, and a bit group
    reg [NB*32-1:0] set_place_hot;
    reg [NB*8-1:0]  set_group_hot;
    reg [4:0]       set_place;
    always @* begin : b_set_decode
        integer i;
        integer place_index;
        integer group_index;
        set_place_hot = {NB*32{1'b0}};
        set_group_hot = {NB*8{1'b0}};
        for (i = 0; i < NB; i = i + 1) begin
            set_place   = set_entry[i*8+3 +: 5] + ~head_word;
            place_index = {27'd0, set_place};
            group_index = {29'd0, set_entry[i*8 +: 3]};
            if (set_valid[i]) begin
                set_place_hot[i*32 + place_index] = 1'b1;
            end
            set_group_hot[i*8 + group_index] = 1'b1;
        end
    end

    // The ring holds no bit while ring_used is low, so moving it then changes nothing, and every word's gate
    // closes until the next set.
    wire ring_move = ring_used || set_any;

    // move the ring, setting requested bits and emptying the word taken at place 0
    generate
        for (p = 0; p < 32; p = p + 1) begin : g_place
            wire word_clk;

            pto_clock_gate u_word_gate (
                .clock       (clk),
                .enable      (ring_move),
                .test_enable (scan_en),
                .gated_clock (word_clk)
            );

            for (b = 0; b < 64; b = b + 1) begin : g_bit
                if ((b % 8) < NB) begin : g_used
                    reg  bit_q;
                    wire set_here = set_place_hot[(b % 8)*32 + p] && set_group_hot[(b % 8)*8 + (b / 8)];
                    if (p < 31) begin : g_shift
                        always @(posedge word_clk) begin
                            if (set_here) begin
                                bit_q <= 1'b1;
                            end else begin
                                bit_q <= ring[(p+1)*64 + b];
                            end
                        end
                    end else begin : g_wrap
                        always @(posedge word_clk) begin
                            if (set_here) begin
                                bit_q <= 1'b1;
                            end else begin
                                bit_q <= ring[b] && !wipe;
                            end
                        end
                    end
                    assign ring[p*64 + b] = bit_q;
                end else begin : g_unused
                    assign ring[p*64 + b] = 1'b0;
                end
            end
        end
    endgenerate

    // The ring is known to be empty after 32 empty words in a row with no set.
    always @(posedge clk) begin
        if (rst) begin
            ring_used <= 1'b1;
            empty_run <= 5'd0;
        end else if (clear || set_any || head_any) begin
            ring_used <= ring_used || clear || set_any;
            empty_run <= 5'd0;
        end else if (empty_run == 5'd31) begin
            ring_used <= 1'b0;
        end else begin
            empty_run <= empty_run + 5'd1;
        end
    end

    // A pass visits every place once from its start, taking each word it meets or marking it when the work
    // register is busy, and then takes the marked words.
    always @(posedge clk) begin
        if (rst) begin
            head_word  <= 5'd0;
            pass_round <= 1'b0;
            pass_mask  <= 32'd0;
        end else begin
            head_word <= head_word + 5'd1;
            if (pass_start) begin
                pass_round <= ring_used || set_any;
            end else if (pass_count == 5'd0) begin
                pass_round <= 1'b0;
            end
            pass_mask <= {(pass_mask[0] || (pass_now && head_any)) && !load, pass_mask[31:1]};
        end
    end

    always @(posedge clk) begin
        if (pass_start) begin
            pass_count <= 5'd30;
        end else if (pass_round) begin
            pass_count <= pass_count - 5'd1;
        end
    end

    // Offer the lowest bit of a free bank, so that lanes take turns within a group and consecutive
    // requests are filed in different banks.
    wire        cand_ok   = cand_valid && bank_free[cand_bit[2:0]];
    wire [63:0] cand_hot  = 64'd1 << cand_bit;
    wire [63:0] free_bits = work_bits & {8{bank_free}};

    reg  [7:0]  group_any;
    reg  [2:0]  group_pick;
    reg  [7:0]  lane_bits;
    reg  [2:0]  lane_pick;
    always @* begin : b_pick
        integer i;
        for (i = 0; i < 8; i = i + 1) begin
            group_any[i] = |free_bits[i*8 +: 8];
        end
        group_pick = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (group_any[i]) begin
                group_pick = i[2:0];
            end
        end
        lane_bits = free_bits[group_pick*8 +: 8];
        lane_pick = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (lane_bits[i]) begin
                lane_pick = i[2:0];
            end
        end
    end

    assign pick_valid = cand_ok;
    assign pick_conn  = {work_word, cand_bit};
    assign pick_flag  = work_flag;

    // hold the taken word
    wire work_clk;

    pto_clock_gate u_work_gate (
        .clock       (clk),
        .enable      (rst || load || pick_take),
        .test_enable (scan_en),
        .gated_clock (work_clk)
    );

    always @(posedge work_clk) begin
        if (rst) begin
            work_bits <= 64'd0;
        end else if (load) begin
            work_bits <= head_bits;
        end else begin
            work_bits <= work_bits & ~cand_hot;
        end
        if (load) begin
            work_word <= head_word;
        end
    end

    // hold the bit on offer
    always @(posedge clk) begin
        if (rst) begin
            work_flag  <= 1'b0;
            cand_valid <= 1'b0;
        end else begin
            if (load) begin
                work_flag <= pass_now || pass_mask[0];
            end else if (pass_start) begin
                work_flag <= 1'b1;
            end
            // A taken bit leaves the word at the clock edge, so the next offer waits a cycle.
            if (pick_take) begin
                cand_valid <= 1'b0;
            end else if (!cand_ok) begin
                cand_valid <= |group_any;
            end
        end
    end

    always @(posedge clk) begin
        if (!cand_ok) begin
            cand_bit <= {group_pick, lane_pick};
        end
    end

    assign pass_busy = pass_round || pass_any || (work_flag && !work_empty);

endmodule

`default_nettype wire
