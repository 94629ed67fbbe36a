// Pending file requests
`default_nettype none

module pto_pending_set #(
    parameter NUM_BANKS = 8
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   clear_valid,
    input  wire [4:0]             clear_word,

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

    integer i;

    // Word entry[7:3] holds bit {entry[2:0], lane}, so one word serves every bank.
    reg  [NB*8-1:0]  set_entry_q;
    wire [2047:0]    pending;
    reg  [31:0]      summary;
    reg  [31:0]      pass_mask;

    reg              load_valid;
    reg  [4:0]       load_word;
    reg              load_flag;
    reg  [63:0]      work_bits;
    reg  [4:0]       work_word;
    reg              work_flag;

    // register the set requests
    always @(posedge clk) begin
        if (rst) begin
            set_seen <= {NB{1'b0}};
        end else begin
            set_seen <= set_valid;
        end
        set_entry_q <= set_entry;
    end

    // words touched by the registered and the incoming sets
    reg [31:0] set_words_q;
    reg [31:0] set_words_in;
    always @* begin
        set_words_q  = 32'd0;
        set_words_in = 32'd0;
        for (i = 0; i < NB; i = i + 1) begin
            if (set_seen[i]) begin
                set_words_q[set_entry_q[i*8+3 +: 5]] = 1'b1;
            end
            if (set_valid[i]) begin
                set_words_in[set_entry[i*8+3 +: 5]] = 1'b1;
            end
        end
    end

    wire        load_now  = load_valid;
    wire [31:0] clear_now = (load_now ? (32'd1 << load_word) : 32'd0) | (clear_valid ? (32'd1 << clear_word) : 32'd0);

    // decode each lane's set into a word and a bit group
    reg [NB*32-1:0] set_word_hot;
    reg [NB*8-1:0]  set_group_hot;
    integer word_index;
    integer group_index;
    always @* begin
        set_word_hot  = {NB*32{1'b0}};
        set_group_hot = {NB*8{1'b0}};
        for (i = 0; i < NB; i = i + 1) begin
            word_index  = {27'd0, set_entry_q[i*8+3 +: 5]};
            group_index = {29'd0, set_entry_q[i*8 +: 3]};
            if (set_seen[i]) begin
                set_word_hot[i*32 + word_index] = 1'b1;
            end
            set_group_hot[i*8 + group_index] = 1'b1;
        end
    end

    // keep the bits
    genvar w;
    genvar b;
    generate
        for (w = 0; w < 32; w = w + 1) begin : g_word
            for (b = 0; b < 64; b = b + 1) begin : g_bit
                if ((b % 8) < NB) begin : g_used
                    reg  bit_q;
                    wire set_here = set_word_hot[(b % 8)*32 + w] && set_group_hot[(b % 8)*8 + (b / 8)];
                    always @(posedge clk) begin
                        if (set_here) begin
                            bit_q <= 1'b1;
                        end else if (clear_now[w]) begin
                            bit_q <= 1'b0;
                        end
                    end
                    assign pending[w*64+b] = bit_q;
                end else begin : g_unused
                    assign pending[w*64+b] = 1'b0;
                end
            end
        end
    endgenerate

    // keep the word summary
    wire [31:0] summary_next = set_words_q | (summary & ~clear_now);
    always @(posedge clk) begin
        if (rst) begin
            summary <= 32'd0;
        end else begin
            summary <= summary_next;
        end
    end

    // choose the next word, snapshot words first
    wire [31:0] pass_ready  = pass_mask & summary;
    wire [31:0] choose_from = (|pass_ready) ? pass_ready : summary;
    wire [31:0] choose_one;
    reg  [4:0]  choose_word;
    always @* begin
        choose_word = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (choose_one[i]) begin
                choose_word = choose_word | i[4:0];
            end
        end
    end

    wire work_empty = ~|work_bits;
    wire choose     = !load_valid && work_empty && (|summary) && !clear_valid;

    // pick the lowest bit whose bank is free
    wire [63:0] free_mask   = {8{bank_free}};
    wire [63:0] pick_from   = work_bits & free_mask;
    wire [63:0] pick_one;
    reg  [5:0]  pick_bit;

    // keep only the lowest set bit, through a log-depth prefix OR
    reg [64*7-1:0] pick_prefix;
    reg [32*6-1:0] choose_prefix;
    integer level;
    integer bit_index;
    always @* begin
        pick_prefix[63:0] = pick_from;
        for (level = 0; level < 6; level = level + 1) begin
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                if (((bit_index >> level) & 1) == 1) begin
                    pick_prefix[(level+1)*64 + bit_index] = pick_prefix[level*64 + bit_index]
                                                          | pick_prefix[level*64 + ((bit_index >> level) << level) - 1];
                end else begin
                    pick_prefix[(level+1)*64 + bit_index] = pick_prefix[level*64 + bit_index];
                end
            end
        end
        choose_prefix[31:0] = choose_from;
        for (level = 0; level < 5; level = level + 1) begin
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                if (((bit_index >> level) & 1) == 1) begin
                    choose_prefix[(level+1)*32 + bit_index] = choose_prefix[level*32 + bit_index]
                                                            | choose_prefix[level*32 + ((bit_index >> level) << level) - 1];
                end else begin
                    choose_prefix[(level+1)*32 + bit_index] = choose_prefix[level*32 + bit_index];
                end
            end
        end
    end

    assign pick_one   = pick_from & ~{pick_prefix[6*64 +: 63], 1'b0};
    assign choose_one = choose_from & ~{choose_prefix[5*32 +: 31], 1'b0};

    always @* begin
        pick_bit = 6'd0;
        for (i = 0; i < 64; i = i + 1) begin
            if (pick_one[i]) begin
                pick_bit = pick_bit | i[5:0];
            end
        end
    end

    assign pick_valid = |pick_from;
    assign pick_conn  = {work_word, pick_bit[5:3], pick_bit[2:0]};
    assign pick_flag  = work_flag;

    // load a word into the work register
    always @(posedge clk) begin
        if (rst) begin
            load_valid <= 1'b0;
            load_flag  <= 1'b0;
            work_bits  <= 64'd0;
            work_flag  <= 1'b0;
            pass_mask  <= 32'd0;
        end else begin
            load_valid <= choose;
            if (choose) begin
                load_flag <= pass_start | (|pass_ready);
            end else if (pass_start) begin
                load_flag <= 1'b1;
            end
            if (load_now) begin
                work_bits <= pending[load_word*64 +: 64];
                work_flag <= load_flag | pass_start;
            end else begin
                if (pick_take) begin
                    work_bits[pick_bit] <= 1'b0;
                end
                if (pass_start) begin
                    work_flag <= 1'b1;
                end
            end
            if (pass_start) begin
                pass_mask <= (summary_next | set_words_in) & ~(choose ? choose_one : 32'd0);
            end else if (choose) begin
                pass_mask <= pass_mask & ~choose_one;
            end
        end
    end

    always @(posedge clk) begin
        if (choose) begin
            load_word <= choose_word;
        end
        if (load_now) begin
            work_word <= load_word;
        end
    end

    assign pass_busy = (|pass_mask) || (work_flag && !work_empty) || (load_valid && load_flag);

endmodule

`default_nettype wire
