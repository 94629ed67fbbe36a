// Timing wheel
`default_nettype none

module pto_wheel #(
    parameter NUM_BANKS = 8
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,

    input  wire [21:0]             now_tick,

    input  wire [NUM_BANKS-1:0]    fr_valid,
    input  wire [NUM_BANKS*8-1:0]  fr_entry,

    output reg  [NUM_BANKS-1:0]    wq_valid,
    output wire [NUM_BANKS*2-1:0]  wq_op,
    output wire [NUM_BANKS*8-1:0]  wq_entry,
    output wire [NUM_BANKS*12-1:0] wq_link,
    output wire [NUM_BANKS*2-1:0]  wq_tag,
    input  wire [NUM_BANKS-1:0]    wq_credit,

    output reg  [NUM_BANKS-1:0]    wc_valid,
    output wire [NUM_BANKS-1:0]    wc_abort,
    output wire [NUM_BANKS*8-1:0]  wc_entry,
    output wire [NUM_BANKS*64-1:0] wc_data,

    input  wire [NUM_BANKS-1:0]    wr_valid,
    input  wire [NUM_BANKS*2-1:0]  wr_tag,
    input  wire [NUM_BANKS*64-1:0] wr_data,

    output reg  [NUM_BANKS-1:0]    wx_valid,
    output wire [NUM_BANKS*8-1:0]  wx_entry,
    input  wire [NUM_BANKS-1:0]    wx_ready,

    output wire [NUM_BANKS-1:0]    cnt_pending_set,
    output wire                    clear_done
);

    localparam NB = NUM_BANKS;

    localparam ST_IDLE  = 3'd0;
    localparam ST_ISSUE = 3'd1;
    localparam ST_WAIT  = 3'd2;
    localparam ST_HAVE  = 3'd3;
    localparam ST_PIPE  = 3'd4;

    localparam ACT_FILE   = 2'd0;
    localparam ACT_UNLINK = 2'd1;
    localparam ACT_EXPIRE = 2'd2;

    localparam OP_READ     = 2'd0;
    localparam OP_SET_NEXT = 2'd1;
    localparam OP_SET_PREV = 2'd2;

    localparam SW_INIT    = 2'd0;
    localparam SW_CASCADE = 2'd1;
    localparam SW_WAIT    = 2'd2;
    localparam SW_SWEEP   = 2'd3;

    localparam SRC_CHAIN = 2'd0;
    localparam SRC_SLOT  = 2'd1;
    localparam SRC_PICK  = 2'd2;
    localparam SRC_TAKE  = 2'd3;

    localparam [11:0] DUE_CODE = 12'h1c0;

    // Each bank port's in-order queue holds this many requests.
    localparam [2:0] BANK_CREDITS = 3'd4;

    // Expiry events are not sent to a lane for this many cycles after the last one, so that its registered
    // wx_ready has fallen before it is looked at again.
    localparam [2:0] WX_HOLD = 3'd5;
    genvar  g;

    // input registers
    reg  [NB-1:0]    fr_valid_q;
    reg  [NB*8-1:0]  fr_entry_q;
    reg  [NB-1:0]    credit_back;
    reg  [NB-1:0]    wr_valid_q;
    reg  [NB*2-1:0]  wr_tag_q;
    reg  [NB*64-1:0] wr_data_q;
    reg  [NB-1:0]    wx_ready_q;

    always @(posedge clk) begin
        if (rst) begin
            fr_valid_q  <= {NB{1'b0}};
            credit_back <= {NB{1'b0}};
            wr_valid_q  <= {NB{1'b0}};
            wx_ready_q  <= {NB{1'b0}};
        end else begin
            fr_valid_q  <= fr_valid;
            credit_back <= wq_credit;
            wr_valid_q  <= wr_valid;
            wx_ready_q  <= wx_ready;
        end
        fr_entry_q <= fr_entry;
        wr_tag_q   <= wr_tag;
    end

    // hold each bank's read data until that bank returns again
    generate
        for (g = 0; g < NB; g = g + 1) begin : g_read_hold
            wire hold_clk;

            pto_clock_gate u_hold_gate (
                .clock       (clk),
                .enable      (wr_valid[g]),
                .test_enable (scan_en),
                .gated_clock (hold_clk)
            );

            always @(posedge hold_clk) begin
                wr_data_q[g*64 +: 64] <= wr_data[g*64 +: 64];
            end
        end
    endgenerate

    // widen per-bank signals to eight banks
    wire [511:0] bank_word;
    wire [7:0]   bank_return;
    wire [15:0]  bank_return_tag;
    wire [7:0]   lane_ready;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_widen
            if (g < NB) begin : g_built
                assign bank_word[g*64 +: 64]      = wr_data_q[g*64 +: 64];
                assign bank_return[g]             = wr_valid_q[g];
                assign bank_return_tag[g*2 +: 2]  = wr_tag_q[g*2 +: 2];
                assign lane_ready[g]              = wx_ready_q[g];
            end else begin : g_absent
                assign bank_word[g*64 +: 64]      = 64'd0;
                assign bank_return[g]             = 1'b0;
                assign bank_return_tag[g*2 +: 2]  = 2'd0;
                assign lane_ready[g]              = 1'b0;
            end
        end
    endgenerate

    // clear pass
    reg  [5:0]  clear_count;
    reg         clear_q;
    wire        clearing = !clear_q;

    assign clear_done = clear_q;

    always @(posedge clk) begin
        if (rst) begin
            clear_count <= 6'd0;
            clear_q     <= 1'b0;
        end else if (clearing) begin
            clear_count <= clear_count + 6'd1;
            if (clear_count == 6'd63) begin
                clear_q <= 1'b1;
            end
        end
    end

    // state declarations

    // list operations
    reg  [2:0]  op_state [0:3];
    reg  [10:0] op_conn  [0:3];
    reg  [3:0]  op_sweep;
    reg  [3:0]  op_flag;
    reg  [3:0]  op_prev_set;
    reg  [3:0]  op_next_set;
    reg  [11:0] op_prev  [0:3];
    reg  [11:0] op_next  [0:3];

    // request slots
    reg  [NB-1:0]   slot_valid;
    reg  [NB*8-1:0] slot_entry;
    reg  [2:0]      slot_pointer;
    reg  [NB-1:0]   snap_slots;

    // sweep
    reg  [1:0]  sweep_state;
    reg  [21:0] base;
    reg         cascade_top;
    reg         probe_want;
    reg         probe_busy;
    reg         take_valid;
    reg  [10:0] take_link;
    reg         chain_valid;
    reg  [10:0] chain_link;
    reg         tail_valid;
    reg  [1:0]  tail_slot;
    reg  [11:0] chain_code;
    reg  [10:0] chain_prev;
    reg         chain_prev_valid;
    reg  [7:0]  block_lanes;
    reg         head_moved;
    reg         sweep_progress;

    // pipeline
    reg         s0_valid;
    reg         s0_probe;
    reg  [1:0]  s0_slot;
    reg  [11:0] s0_code;

    reg         s1_valid;
    reg         s1_probe;
    reg  [1:0]  s1_slot;
    reg  [11:0] s1_code;
    reg         s1_armed;
    reg         s1_due;
    reg  [21:6] s1_dist;
    reg  [17:0] s1_deadline;

    reg         s2_valid;
    reg         s2_probe;
    reg  [1:0]  s2_slot;
    reg  [1:0]  s2_act;
    reg  [11:0] s2_code;
    reg         s2_seen;
    reg  [11:0] s2_snoop;

    reg         s3_valid;
    reg         s3_probe;
    reg  [1:0]  s3_slot;
    reg  [1:0]  s3_act;
    reg  [11:0] s3_code;
    reg         s3_seen;
    reg  [11:0] s3_snoop;

    reg         s4_valid;
    reg         s4_probe;
    reg  [1:0]  s4_slot;
    reg  [1:0]  s4_act;
    reg  [11:0] s4_code;
    reg         s4_seen;
    reg  [11:0] s4_snoop;
    reg         s4_fresh;
    reg  [11:0] s4_flop;
    reg  [11:0] s4_held;

    reg         cooldown;

    // head writes of the last commit
    reg         hw_a_valid;
    reg  [11:0] hw_a_code;
    reg  [11:0] hw_a_link;
    reg         hw_b_valid;
    reg  [11:0] hw_b_code;
    reg  [11:0] hw_b_link;

    // head SRAM read data, registered beside the macros
    reg         read2_last;
    reg         read3_last;
    reg  [11:0] head2_q;
    reg  [11:0] head3_q;
    // Bits 27:12 of a head word are written zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] head2_rdata;
    wire [27:0] head3_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // posted link updates
    reg  [2:0]  post_valid;
    reg  [2:0]  post_bank  [0:2];
    reg  [1:0]  post_op    [0:2];
    reg  [7:0]  post_entry [0:2];
    reg  [11:0] post_link  [0:2];

    reg  [2:0]  credit [0:7];

    // close and expiry output registers
    reg         wc_abort_q;
    reg  [7:0]  wc_entry_q;
    reg  [63:0] wc_data_q;
    reg  [7:0]  wx_entry_q;
    reg  [2:0]  wx_hold [0:7];

    // operation bookkeeping
    reg  [3:0]  op_active;
    reg  [7:0]  bank_busy;
    reg  [1:0]  free_index;
    reg  [2:0]  free_count;
    always @* begin : b_loop1
        integer i;
        bank_busy  = 8'd0;
        free_index = 2'd0;
        free_count = 3'd0;
        for (i = 0; i < 4; i = i + 1) begin
            op_active[i] = (op_state[i] != ST_IDLE);
            if (op_active[i]) begin
                bank_busy[op_conn[i][2:0]] = 1'b1;
            end else begin
                free_count = free_count + 3'd1;
            end
        end
        for (i = 3; i >= 0; i = i - 1) begin
            if (!op_active[i]) begin
                free_index = i[1:0];
            end
        end
    end

    wire        any_free = (free_count != 3'd0);

    reg  [7:0]  wx_ok;
    always @* begin : b_loop2
        integer i;
        for (i = 0; i < 8; i = i + 1) begin
            wx_ok[i] = lane_ready[i] && (wx_hold[i] == 3'd0);
        end
    end

    // level-1 and due-list heads
    wire [11:0] flop_read_link;
    // Bit 11 of an occupied head is always set.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] sweep_link;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        sweep_occupied;
    wire        due_occupied;

    wire [1:0]  hw_a_level = hw_a_code[7:6];
    wire [1:0]  hw_b_level = hw_b_code[7:6];
    wire        hw_a_sram  = (hw_a_level == 2'd1) || (hw_a_level == 2'd2);
    wire        hw_b_sram  = (hw_b_level == 2'd1) || (hw_b_level == 2'd2);
    wire        hw_b_now   = hw_b_valid && !(hw_a_valid && hw_a_sram && (hw_a_level == hw_b_level));

    wire        write2_now = (hw_a_valid && (hw_a_level == 2'd1)) || (hw_b_now && (hw_b_level == 2'd1));
    wire        write3_now = (hw_a_valid && (hw_a_level == 2'd2)) || (hw_b_now && (hw_b_level == 2'd2));

    wire [6:0]  hw_a_index = (hw_a_level == 2'd3) ? 7'd64 : {1'b0, hw_a_code[5:0]};
    wire [6:0]  hw_b_index = (hw_b_level == 2'd3) ? 7'd64 : {1'b0, hw_b_code[5:0]};
    wire [6:0]  s3_index   = (s3_code[7:6] == 2'd3) ? 7'd64 : {1'b0, s3_code[5:0]};

    pto_wheel_heads u_heads (
        .clk            (clk),
        .scan_en        (scan_en),
        .write_a_valid  (clearing || (hw_a_valid && !hw_a_sram)),
        .write_a_index  (clearing ? {1'b0, clear_count} : hw_a_index),
        .write_a_link   (clearing ? 12'd0 : hw_a_link),
        .write_b_valid  (clearing ? (clear_count == 6'd0) : (hw_b_now && !hw_b_sram)),
        .write_b_index  (clearing ? 7'd64 : hw_b_index),
        .write_b_link   (clearing ? 12'd0 : hw_b_link),
        .read_index     (s3_index),
        .read_link      (flop_read_link),
        .sweep_slot     (base[5:0]),
        .sweep_link     (sweep_link),
        .sweep_occupied (sweep_occupied),
        .due_occupied   (due_occupied)
    );

    // pending set
    reg  [NB-1:0] pending_set_valid;
    wire [NB-1:0] pending_seen;
    wire          pass_busy;
    wire          pick_valid;
    wire [10:0]   pick_conn;
    wire          pick_flag;
    reg           pick_take;
    reg           snap_now;

    pto_pending_set #(
        .NUM_BANKS (NB)
    ) u_pending (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .clear       (clearing && !clear_count[5]),
        .set_valid   (pending_set_valid),
        .set_entry   (fr_entry_q),
        .set_seen    (pending_seen),
        .pass_start  (snap_now),
        .pass_busy   (pass_busy),
        .bank_free   (~bank_busy),
        .pick_take   (pick_take),
        .pick_valid  (pick_valid),
        .pick_conn   (pick_conn),
        .pick_flag   (pick_flag)
    );

    // report every request that went to the pending set
    assign cnt_pending_set = pending_seen;

    // sweep conditions
    // Only the sign of a modulo difference is used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] now_minus_base = now_tick - base;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        base_due       = !now_minus_base[21];
    wire        sweep_active   = (sweep_state == SW_CASCADE) || (sweep_state == SW_SWEEP);
    wire        sweep_ops_busy = chain_valid || take_valid || (|(op_active & op_sweep));
    // Wait for the refusing lanes only after a pass over the slot that changed nothing, so that entries of other
    // lanes behind a refused head are still reached. Any of those lanes freeing, or a new head in the swept
    // bucket or the due list, starts another pass.
    wire        blocked        = (|block_lanes) && !(|(block_lanes & wx_ok)) && !sweep_progress && !head_moved;
    wire        head_a_watched = hw_a_valid && ((hw_a_code == chain_code) || (hw_a_code == DUE_CODE));
    wire        head_b_watched = hw_b_valid && ((hw_b_code == chain_code) || (hw_b_code == DUE_CODE));
    wire        take_capture   = (sweep_state == SW_SWEEP) && !sweep_ops_busy && !blocked && sweep_occupied;
    wire        flagged_busy   = |(op_active & op_flag);
    wire        pipe_empty     = !s0_valid && !s1_valid && !s2_valid && !s3_valid && !s4_valid;
    wire        adv_want       = (sweep_state == SW_SWEEP) && !sweep_ops_busy && !blocked && !sweep_occupied
                                 && (snap_slots == {NB{1'b0}}) && !pass_busy && !flagged_busy;
    wire        adv_go         = adv_want && pipe_empty && !hw_a_valid && !hw_b_valid;
    wire [21:0] base_next      = base + 22'd1;

    always @* begin
        snap_now = (sweep_state == SW_WAIT) && base_due;
    end

    // start list operations
    reg  [7:0]  slot_ok;
    reg  [7:0]  slot_flag_ok;
    reg  [2:0]  slot_pick;
    reg  [2:0]  slot_flag_pick;
    reg         slot_any;
    reg         slot_flag_any;
    reg  [7:0]  slot_after;
    always @* begin : b_loop4
        integer i;
        slot_ok = 8'd0;
        for (i = 0; i < NB; i = i + 1) begin
            slot_ok[i] = slot_valid[i] && !bank_busy[i];
        end
        slot_flag_ok = 8'd0;
        for (i = 0; i < NB; i = i + 1) begin
            slot_flag_ok[i] = slot_ok[i] && snap_slots[i];
        end
        slot_any      = |slot_ok;
        slot_flag_any = |slot_flag_ok;
        slot_flag_pick = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (slot_flag_ok[i]) begin
                slot_flag_pick = i[2:0];
            end
        end
        for (i = 0; i < 8; i = i + 1) begin
            slot_after[i] = slot_ok[i] && (i[2:0] >= slot_pointer);
        end
        slot_pick = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (slot_ok[i]) begin
                slot_pick = i[2:0];
            end
        end
        for (i = 7; i >= 0; i = i - 1) begin
            if (slot_after[i]) begin
                slot_pick = i[2:0];
            end
        end
    end

    reg [3:0] arrive;
    always @* begin : b_loop5
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            arrive[i] = (op_state[i] == ST_WAIT) && bank_return[op_conn[i][2:0]]
                        && (bank_return_tag[op_conn[i][2:0]*2 +: 2] == i[1:0]);
        end
    end

    wire [11:0] tail_next = op_next_set[tail_slot] ? op_next[tail_slot]
                            : bank_word[op_conn[tail_slot][2:0]*64 + 40 +: 12];
    wire [11:0] tail_prev = op_prev_set[tail_slot] ? op_prev[tail_slot]
                            : bank_word[op_conn[tail_slot][2:0]*64 + 52 +: 12];

    // Follow a next link only from an entry still on the swept list: its previous link must name the list's
    // bucket or the last entry of the chain. An entry moved away meanwhile would lead the chain into another list.
    wire        tail_on_list = (tail_prev == chain_code) || (chain_prev_valid && (tail_prev == {1'b1, chain_prev}));

    // start the next chain step in the cycle its link returns, or later from the held link
    wire chain_now  = tail_valid && arrive[tail_slot] && tail_next[11] && tail_on_list && !bank_busy[tail_next[2:0]];
    wire chain_ok   = chain_now || (chain_valid && !bank_busy[chain_link[2:0]]);
    wire take_ok    = take_valid && !bank_busy[take_link[2:0]];
    wire reserve_ok = !sweep_active || (free_count >= 3'd2);
    wire start_open = clear_q && (sweep_state != SW_INIT) && any_free;

    reg         start_go;
    reg  [1:0]  start_src;
    reg  [2:0]  start_slot;
    reg  [10:0] start_conn;
    reg         start_sweep;
    reg         start_flag;
    always @* begin
        start_go    = 1'b0;
        start_src   = SRC_CHAIN;
        start_slot  = slot_pick;
        start_conn  = chain_link;
        start_sweep = 1'b0;
        start_flag  = 1'b0;
        if (chain_ok) begin
            start_go    = 1'b1;
            start_src   = SRC_CHAIN;
            start_conn  = chain_now ? tail_next[10:0] : chain_link;
            start_sweep = 1'b1;
        end else if (slot_flag_any) begin
            start_go    = 1'b1;
            start_src   = SRC_SLOT;
            start_slot  = slot_flag_pick;
            start_conn  = {slot_entry[slot_flag_pick*8 +: 8], slot_flag_pick};
            start_flag  = 1'b1;
        end else if (pick_valid && pick_flag) begin
            start_go    = 1'b1;
            start_src   = SRC_PICK;
            start_conn  = pick_conn;
            start_flag  = 1'b1;
        end else if (take_ok) begin
            start_go    = 1'b1;
            start_src   = SRC_TAKE;
            start_conn  = take_link;
            start_sweep = 1'b1;
        end else if (reserve_ok && slot_any) begin
            start_go    = 1'b1;
            start_src   = SRC_SLOT;
            start_slot  = slot_pick;
            start_conn  = {slot_entry[slot_pick*8 +: 8], slot_pick};
            start_flag  = snap_now;
        end else if (reserve_ok && pick_valid) begin
            start_go    = 1'b1;
            start_src   = SRC_PICK;
            start_conn  = pick_conn;
            start_flag  = snap_now;
        end
        start_go  = start_go && start_open;
        pick_take = start_go && (start_src == SRC_PICK);
    end

    wire [7:0] slot_taken = (start_go && (start_src == SRC_SLOT)) ? (8'd1 << start_slot) : 8'd0;

    // request slots
    reg [NB-1:0] slot_valid_next;
    always @* begin : b_loop6
        integer i;
        for (i = 0; i < NB; i = i + 1) begin
            slot_valid_next[i]   = (fr_valid_q[i] && !slot_valid[i]) || (slot_valid[i] && !slot_taken[i]);
            pending_set_valid[i] = fr_valid_q[i] && slot_valid[i];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot_valid   <= {NB{1'b0}};
            slot_pointer <= 3'd0;
            snap_slots   <= {NB{1'b0}};
        end else begin
            slot_valid <= slot_valid_next;
            if (start_go && (start_src == SRC_SLOT)) begin
                slot_pointer <= start_slot + 3'd1;
            end
            if (snap_now) begin
                snap_slots <= slot_valid_next;
            end else begin
                snap_slots <= snap_slots & ~slot_taken[NB-1:0];
            end
        end
    end

    always @(posedge clk) begin : b_loop7
        integer i;
        for (i = 0; i < NB; i = i + 1) begin
            if (fr_valid_q[i] && !slot_valid[i]) begin
                slot_entry[i*8 +: 8] <= fr_entry_q[i*8 +: 8];
            end
        end
    end

    // post buffer and read issue
    reg  [2:0]  post_first;
    reg  [2:0]  post_go;
    reg  [7:0]  credit_ok;
    reg  [7:0]  bank_has_post;
    reg         post_clear;
    always @* begin : b_loop8
        integer i;
        integer j;
        for (i = 0; i < 8; i = i + 1) begin
            credit_ok[i] = (credit[i] != 3'd0);
        end
        bank_has_post = 8'd0;
        for (i = 0; i < 3; i = i + 1) begin
            post_first[i] = post_valid[i];
            for (j = 0; j < i; j = j + 1) begin
                if (post_valid[j] && (post_bank[j] == post_bank[i])) begin
                    post_first[i] = 1'b0;
                end
            end
            post_go[i] = post_first[i] && credit_ok[post_bank[i]];
            if (post_valid[i]) begin
                bank_has_post[post_bank[i]] = 1'b1;
            end
        end
        post_clear = &(~post_valid | post_go);
    end

    reg [3:0] read_go;
    always @* begin : b_loop9
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            read_go[i] = (op_state[i] == ST_ISSUE) && !bank_has_post[op_conn[i][2:0]] && credit_ok[op_conn[i][2:0]];
        end
    end

    // load the in-order request registers
    reg [7:0] bank_sent;
    always @(posedge clk) begin : b_loop10
        integer i;
        if (rst) begin
            wq_valid <= {NB{1'b0}};
        end else begin
            for (i = 0; i < NB; i = i + 1) begin
                wq_valid[i] <= bank_sent[i];
            end
        end
    end

    always @* begin : b_loop11
        integer i;
        bank_sent = 8'd0;
        for (i = 0; i < 3; i = i + 1) begin
            if (post_go[i]) begin
                bank_sent[post_bank[i]] = 1'b1;
            end
        end
        for (i = 0; i < 4; i = i + 1) begin
            if (read_go[i]) begin
                bank_sent[op_conn[i][2:0]] = 1'b1;
            end
        end
    end

    // Each bank's request register is written with a constant index, so a
    // link update and a read never race on one dynamically indexed slice.
    generate
        for (g = 0; g < NB; g = g + 1) begin : g_request
            reg  [1:0]  op_q;
            reg  [7:0]  entry_q;
            reg  [11:0] link_q;
            reg  [1:0]  tag_q;
            wire        request_clk;

            pto_clock_gate u_request_gate (
                .clock       (clk),
                .enable      (bank_sent[g]),
                .test_enable (scan_en),
                .gated_clock (request_clk)
            );

            always @(posedge request_clk) begin : b_loop12
                integer i;
                for (i = 0; i < 4; i = i + 1) begin
                    if (read_go[i] && (op_conn[i][2:0] == g)) begin
                        op_q    <= OP_READ;
                        entry_q <= op_conn[i][10:3];
                        link_q  <= 12'd0;
                        tag_q   <= i[1:0];
                    end
                end
                for (i = 0; i < 3; i = i + 1) begin
                    if (post_go[i] && (post_bank[i] == g)) begin
                        op_q    <= post_op[i];
                        entry_q <= post_entry[i];
                        link_q  <= post_link[i];
                        tag_q   <= 2'd0;
                    end
                end
            end

            assign wq_op[g*2 +: 2]     = op_q;
            assign wq_entry[g*8 +: 8]  = entry_q;
            assign wq_link[g*12 +: 12] = link_q;
            assign wq_tag[g*2 +: 2]    = tag_q;
        end
    endgenerate

    // count credits
    always @(posedge clk) begin : b_loop13
        integer i;
        for (i = 0; i < 8; i = i + 1) begin
            if (rst || (i >= NB)) begin
                credit[i] <= (i < NB) ? BANK_CREDITS : 3'd0;
            end else begin
                credit[i] <= credit[i] - {2'd0, bank_sent[i]} + {2'd0, credit_back[i]};
            end
        end
    end

    // pipeline select and P0: distance to the base and lateness
    reg         select_valid;
    reg         select_probe;
    reg  [1:0]  select_slot;
    reg  [11:0] select_code;
    wire [11:0] probe_code = cascade_top ? {4'b0001, 2'b10, base[17:12]} : {4'b0001, 2'b01, base[11:6]};

    wire        commit_ok;
    wire        stall_a;
    wire        stall_b;
    wire        front_move = !stall_a && !stall_b;

    always @* begin : b_loop14
        integer i;
        select_valid = 1'b0;
        select_probe = 1'b0;
        select_slot  = 2'd0;
        select_code  = probe_code;
        if (front_move && !adv_want && clear_q) begin
            if (probe_want && !probe_busy) begin
                select_valid = 1'b1;
                select_probe = 1'b1;
            end else begin
                for (i = 3; i >= 0; i = i - 1) begin
                    if (op_state[i] == ST_HAVE) begin
                        select_valid = 1'b1;
                        select_slot  = i[1:0];
                    end
                end
            end
        end
    end

    wire [2:0]  s0_bank     = op_conn[s0_slot][2:0];
    wire [23:0] s0_word     = bank_word[s0_bank*64 +: 24];
    wire [21:0] s0_deadline = s0_word[21:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] s0_dist     = s0_deadline - base;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] s0_late     = now_tick - s0_deadline;
    /* verilator lint_on UNUSEDSIGNAL */

    // P1: bucket by distance. Only a due entry behind the base joins the due list: an entry that is not
    // due lies 0 to 2^21 + lag ticks ahead of the base, so its distance counts as unsigned, and one
    // beyond level 3 takes the far slot.
    wire        s1_behind = s1_dist[21] && s1_due;
    wire        s1_in_l1  = ~|s1_dist[21:6];
    wire        s1_in_l2  = ~|s1_dist[21:12];
    wire        s1_in_l3  = ~|s1_dist[21:18];
    wire [5:0]  far_slot  = base[17:12] - 6'd1;
    reg  [11:0] s1_target;
    reg  [1:0]  s1_act;
    always @* begin
        if (s1_probe) begin
            s1_target = s1_code;
        end else if (s1_behind) begin
            s1_target = DUE_CODE;
        end else if (s1_in_l1) begin
            s1_target = {4'b0001, 2'b00, s1_deadline[5:0]};
        end else if (s1_in_l2) begin
            s1_target = {4'b0001, 2'b01, s1_deadline[11:6]};
        end else if (s1_in_l3) begin
            s1_target = {4'b0001, 2'b10, s1_deadline[17:12]};
        end else begin
            s1_target = {4'b0001, 2'b10, far_slot};
        end
        if (!s1_armed) begin
            s1_act = ACT_UNLINK;
        end else if (op_sweep[s1_slot] && s1_due) begin
            s1_act = ACT_EXPIRE;
        end else begin
            s1_act = ACT_FILE;
        end
    end

    // P2: head SRAM read for levels 2 and 3
    wire [1:0]  s2_level = s2_code[7:6];
    wire        s2_read  = s2_valid && (s2_probe || (s2_act == ACT_FILE)) && ((s2_level == 2'd1) || (s2_level == 2'd2));
    assign stall_b = s2_read && (((s2_level == 2'd1) && write2_now) || ((s2_level == 2'd2) && write3_now));
    wire        read2_now = s2_read && front_move && (s2_level == 2'd1);
    wire        read3_now = s2_read && front_move && (s2_level == 2'd2);

    // snoop head writes committed after a stage read its head
    wire        s2_hit_a = hw_a_valid && (hw_a_code == s2_code);
    wire        s2_hit_b = hw_b_valid && (hw_b_code == s2_code);
    wire        s3_hit_a = hw_a_valid && (hw_a_code == s3_code);
    wire        s3_hit_b = hw_b_valid && (hw_b_code == s3_code);
    wire        s4_hit_a = hw_a_valid && (hw_a_code == s4_code);
    wire        s4_hit_b = hw_b_valid && (hw_b_code == s4_code);
    wire        s2_seen_next  = s2_seen | s2_hit_a | s2_hit_b;
    wire [11:0] s2_snoop_next = s2_hit_b ? hw_b_link : (s2_hit_a ? hw_a_link : s2_snoop);
    wire        s3_seen_next  = s3_seen | s3_hit_a | s3_hit_b;
    wire [11:0] s3_snoop_next = s3_hit_b ? hw_b_link : (s3_hit_a ? hw_a_link : s3_snoop);
    wire        s4_seen_next  = s4_seen | s4_hit_a | s4_hit_b;
    wire [11:0] s4_snoop_next = s4_hit_b ? hw_b_link : (s4_hit_a ? hw_a_link : s4_snoop);

    // P4: head of the target bucket
    wire [1:0]  s4_level   = s4_code[7:6];
    wire [11:0] s4_fetched = (s4_level == 2'd1) ? head2_q : ((s4_level == 2'd2) ? head3_q : s4_flop);
    wire [11:0] s4_base    = s4_fresh ? s4_fetched : s4_held;
    wire [11:0] s4_head    = s4_seen ? s4_snoop : s4_base;

    // P4: commit
    wire [10:0] c_conn     = op_conn[s4_slot];
    wire [2:0]  c_bank     = c_conn[2:0];
    wire [63:0] c_word     = bank_word[c_bank*64 +: 64];
    wire [11:0] c_prev     = op_prev_set[s4_slot] ? op_prev[s4_slot] : c_word[63:52];
    wire [11:0] c_next     = op_next_set[s4_slot] ? op_next[s4_slot] : c_word[51:40];
    wire [11:0] c_self     = {1'b1, c_conn};
    wire        c_linked   = |c_prev;
    wire        c_already  = (c_prev == s4_code);
    wire        c_sweep    = op_sweep[s4_slot];
    wire        c_prev_entry  = c_prev[11];
    wire        c_prev_bucket = !c_prev[11] && c_prev[8];
    wire        c_next_entry  = c_next[11];

    reg         c_unlink;
    reg         c_insert;
    reg         c_send;
    reg         c_refused;
    always @* begin
        c_unlink  = 1'b0;
        c_insert  = 1'b0;
        c_send    = 1'b0;
        c_refused = 1'b0;
        case (s4_act)
            ACT_UNLINK: begin
                c_unlink = c_linked;
            end
            ACT_EXPIRE: begin
                if (c_linked) begin
                    if (wx_ok[c_bank]) begin
                        c_unlink = 1'b1;
                        c_send   = 1'b1;
                    end else begin
                        c_refused = 1'b1;
                    end
                end
            end
            default: begin
                if (c_linked || !c_sweep) begin
                    c_unlink = c_linked && !c_already;
                    c_insert = !c_already;
                end
            end
        endcase
    end

    assign commit_ok = !cooldown && post_clear;
    assign stall_a   = s4_valid && !s4_probe && !commit_ok;
    wire   commit    = s4_valid && !s4_probe && commit_ok;
    wire   probe_done = s4_valid && s4_probe;

    // link updates of this commit
    wire        post_a_valid = c_unlink && c_prev_entry;
    wire [10:0] post_a_conn  = c_prev[10:0];
    wire [11:0] post_a_link  = c_next;
    wire        post_b_valid = c_unlink && c_next_entry;
    wire [10:0] post_b_conn  = c_next[10:0];
    wire [11:0] post_b_link  = c_prev;
    wire        post_c_valid = c_insert && s4_head[11];
    wire [10:0] post_c_conn  = s4_head[10:0];
    wire [11:0] post_c_link  = c_self;

    // forward updates to an operation that holds the entry
    reg  [3:0]  forward_a;
    reg  [3:0]  forward_b;
    reg  [3:0]  forward_c;
    always @* begin : b_loop15
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            forward_a[i] = post_a_valid && op_active[i] && (i[1:0] != s4_slot) && (op_conn[i] == post_a_conn);
            forward_b[i] = post_b_valid && op_active[i] && (i[1:0] != s4_slot) && (op_conn[i] == post_b_conn);
            forward_c[i] = post_c_valid && op_active[i] && (i[1:0] != s4_slot) && (op_conn[i] == post_c_conn);
        end
    end

    wire [11:0] c_new_prev = c_insert ? s4_code : (c_unlink ? 12'd0 : c_prev);
    wire [11:0] c_new_next = c_insert ? s4_head : (c_unlink ? 12'd0 : c_next);
    wire        c_changed  = c_unlink || c_insert || op_prev_set[s4_slot] || op_next_set[s4_slot];

    // pipeline registers
    always @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            cooldown <= 1'b0;
        end else begin
            cooldown <= commit;
            if (front_move) begin
                s0_valid <= select_valid;
                s1_valid <= s0_valid;
                s2_valid <= s1_valid;
            end
            if (!stall_a) begin
                s3_valid <= s2_valid && !stall_b;
                s4_valid <= s3_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (front_move) begin
            s0_probe    <= select_probe;
            s0_slot     <= select_slot;
            s0_code     <= select_code;
            s1_probe    <= s0_probe;
            s1_slot     <= s0_slot;
            s1_code     <= s0_code;
            s1_armed    <= (s0_word[23:22] != 2'd0);
            s1_due      <= !s0_late[21];
            s1_dist     <= s0_dist[21:6];
            s1_deadline <= s0_deadline[17:0];
            s2_probe    <= s1_probe;
            s2_slot     <= s1_slot;
            s2_act      <= s1_act;
            s2_code     <= s1_target;
            s2_seen     <= 1'b0;
        end else begin
            s2_seen     <= s2_seen_next;
            s2_snoop    <= s2_snoop_next;
        end
        if (!stall_a) begin
            s3_probe <= s2_probe;
            s3_slot  <= s2_slot;
            s3_act   <= s2_act;
            s3_code  <= s2_code;
            s3_seen  <= s2_seen_next;
            s3_snoop <= s2_snoop_next;
            s4_probe <= s3_probe;
            s4_slot  <= s3_slot;
            s4_act   <= s3_act;
            s4_code  <= s3_code;
            s4_seen  <= s3_seen_next;
            s4_snoop <= s3_snoop_next;
            s4_flop  <= flop_read_link;
            s4_fresh <= 1'b1;
        end else begin
            s3_seen  <= s3_seen_next;
            s3_snoop <= s3_snoop_next;
            s4_seen  <= s4_seen_next;
            s4_snoop <= s4_snoop_next;
            s4_fresh <= 1'b0;
        end
        s4_held <= s4_base;
    end

    // head SRAMs for levels 2 and 3
    reg  [5:0]  head2_addr;
    reg  [11:0] head2_wdata;
    reg  [5:0]  head3_addr;
    reg  [11:0] head3_wdata;
    always @* begin
        head2_addr  = s2_code[5:0];
        head2_wdata = 12'd0;
        if (clearing) begin
            head2_addr = clear_count;
        end else if (hw_a_valid && (hw_a_level == 2'd1)) begin
            head2_addr  = hw_a_code[5:0];
            head2_wdata = hw_a_link;
        end else if (hw_b_now && (hw_b_level == 2'd1)) begin
            head2_addr  = hw_b_code[5:0];
            head2_wdata = hw_b_link;
        end
        head3_addr  = s2_code[5:0];
        head3_wdata = 12'd0;
        if (clearing) begin
            head3_addr = clear_count;
        end else if (hw_a_valid && (hw_a_level == 2'd2)) begin
            head3_addr  = hw_a_code[5:0];
            head3_wdata = hw_a_link;
        end else if (hw_b_now && (hw_b_level == 2'd2)) begin
            head3_addr  = hw_b_code[5:0];
            head3_wdata = hw_b_link;
        end
    end

    pto_sram_64x28 u_head2_sram (
        .clk   (clk),
        .ce    (clearing || write2_now || read2_now),
        .addr  (head2_addr),
        .we    (clearing || write2_now),
        .wdata ({16'd0, head2_wdata}),
        .rdata (head2_rdata)
    );

    pto_sram_64x28 u_head3_sram (
        .clk   (clk),
        .ce    (clearing || write3_now || read3_now),
        .addr  (head3_addr),
        .we    (clearing || write3_now),
        .wdata ({16'd0, head3_wdata}),
        .rdata (head3_rdata)
    );

    always @(posedge clk) begin
        if (rst) begin
            read2_last <= 1'b0;
            read3_last <= 1'b0;
        end else begin
            read2_last <= read2_now;
            read3_last <= read3_now;
        end
        if (read2_last) begin
            head2_q <= head2_rdata[11:0];
        end
        if (read3_last) begin
            head3_q <= head3_rdata[11:0];
        end
    end

    // record the head writes of a commit; the second waits a cycle when both go to one SRAM
    always @(posedge clk) begin
        if (rst) begin
            hw_a_valid <= 1'b0;
            hw_b_valid <= 1'b0;
        end else if (commit) begin
            hw_a_valid <= c_unlink && c_prev_bucket;
            hw_b_valid <= c_insert;
        end else begin
            hw_a_valid <= 1'b0;
            hw_b_valid <= hw_b_valid && !hw_b_now;
        end
    end

    // hold what a commit writes
    wire commit_clk;

    pto_clock_gate u_commit_gate (
        .clock       (clk),
        .enable      (commit),
        .test_enable (scan_en),
        .gated_clock (commit_clk)
    );

    always @(posedge commit_clk) begin
        hw_a_code <= c_prev;
        hw_a_link <= c_next;
        hw_b_code <= s4_code;
        hw_b_link <= c_self;
    end

    // post buffer
    always @(posedge clk) begin
        if (rst) begin
            post_valid <= 3'd0;
        end else if (commit) begin
            post_valid[0] <= post_a_valid && !(|forward_a);
            post_valid[1] <= post_b_valid && !(|forward_b);
            post_valid[2] <= post_c_valid && !(|forward_c);
        end else begin
            post_valid <= post_valid & ~post_go;
        end
    end

    always @(posedge commit_clk) begin
        post_bank[0]  <= post_a_conn[2:0];
        post_op[0]    <= OP_SET_NEXT;
        post_entry[0] <= post_a_conn[10:3];
        post_link[0]  <= post_a_link;
        post_bank[1]  <= post_b_conn[2:0];
        post_op[1]    <= OP_SET_PREV;
        post_entry[1] <= post_b_conn[10:3];
        post_link[1]  <= post_b_link;
        post_bank[2]  <= post_c_conn[2:0];
        post_op[2]    <= OP_SET_PREV;
        post_entry[2] <= post_c_conn[10:3];
        post_link[2]  <= post_c_link;
    end

    // close channel and expiry events
    always @(posedge clk) begin : b_loop16
        integer i;
        if (rst) begin
            wc_valid <= {NB{1'b0}};
            wx_valid <= {NB{1'b0}};
        end else begin
            for (i = 0; i < NB; i = i + 1) begin
                wc_valid[i] <= commit && (c_bank == i[2:0]);
                wx_valid[i] <= commit && c_send && (c_bank == i[2:0]);
            end
        end
    end

    always @(posedge commit_clk) begin
        wc_abort_q <= !c_changed;
        wc_entry_q <= c_conn[10:3];
        wc_data_q  <= {c_new_prev, c_new_next, c_word[39:0]};
        wx_entry_q <= c_conn[10:3];
    end

    generate
        for (g = 0; g < NB; g = g + 1) begin : g_broadcast
            assign wc_abort[g]          = wc_abort_q;
            assign wc_entry[g*8 +: 8]   = wc_entry_q;
            assign wc_data[g*64 +: 64]  = wc_data_q;
            assign wx_entry[g*8 +: 8]   = wx_entry_q;
        end
    endgenerate

    always @(posedge clk) begin : b_loop17
        integer i;
        for (i = 0; i < 8; i = i + 1) begin
            if (rst) begin
                wx_hold[i] <= 3'd0;
            end else if (commit && c_send && (c_bank == i[2:0])) begin
                wx_hold[i] <= WX_HOLD;
            end else if (wx_hold[i] != 3'd0) begin
                wx_hold[i] <= wx_hold[i] - 3'd1;
            end
        end
    end

    // list operation slots
    always @(posedge clk) begin : b_loop18
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            if (rst) begin
                op_state[i] <= ST_IDLE;
            end else begin
                case (op_state[i])
                    ST_IDLE: begin
                        if (start_go && (free_index == i[1:0])) begin
                            op_state[i] <= ST_ISSUE;
                        end
                    end
                    ST_ISSUE: begin
                        if (read_go[i]) begin
                            op_state[i] <= ST_WAIT;
                        end
                    end
                    ST_WAIT: begin
                        if (arrive[i]) begin
                            op_state[i] <= ST_HAVE;
                        end
                    end
                    ST_HAVE: begin
                        if (select_valid && !select_probe && (select_slot == i[1:0])) begin
                            op_state[i] <= ST_PIPE;
                        end
                    end
                    default: begin
                        if (commit && (s4_slot == i[1:0])) begin
                            op_state[i] <= ST_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin : b_loop19
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            // A request taken from its slot before the tick became due is still waiting for the sweep, so the
            // advance must hold for it as well.
            if (snap_now && op_active[i] && !op_sweep[i]) begin
                op_flag[i] <= 1'b1;
            end
            if (start_go && (free_index == i[1:0])) begin
                op_conn[i]     <= start_conn;
                op_sweep[i]    <= start_sweep;
                op_flag[i]     <= start_flag;
                op_prev_set[i] <= 1'b0;
                op_next_set[i] <= 1'b0;
            end
            if (commit && forward_a[i]) begin
                op_next_set[i] <= 1'b1;
                op_next[i]     <= post_a_link;
            end
            if (commit && forward_b[i]) begin
                op_prev_set[i] <= 1'b1;
                op_prev[i]     <= post_b_link;
            end
            if (commit && forward_c[i]) begin
                op_prev_set[i] <= 1'b1;
                op_prev[i]     <= post_c_link;
            end
        end
    end

    // sweep

    always @(posedge clk) begin
        if (rst) begin
            sweep_state <= SW_INIT;
            cascade_top <= 1'b0;
            probe_want  <= 1'b0;
            probe_busy  <= 1'b0;
            take_valid  <= 1'b0;
            chain_valid <= 1'b0;
            tail_valid  <= 1'b0;
            block_lanes <= 8'd0;
            head_moved  <= 1'b0;
            chain_prev_valid <= 1'b0;
            sweep_progress <= 1'b0;
        end else begin
            // follow the chain from the read that just returned
            if (start_go && ((start_src == SRC_CHAIN) || (start_src == SRC_TAKE))) begin
                tail_valid <= 1'b1;
                tail_slot  <= free_index;
            end else if (tail_valid && arrive[tail_slot]) begin
                tail_valid <= 1'b0;
            end
            if (start_go && (start_src == SRC_CHAIN)) begin
                chain_valid <= 1'b0;
            end else if (tail_valid && arrive[tail_slot]) begin
                chain_valid <= tail_next[11] && tail_on_list;
                chain_link  <= tail_next[10:0];
            end
            if (start_go && (start_src == SRC_TAKE)) begin
                chain_prev_valid <= 1'b0;
            end else if (tail_valid && arrive[tail_slot]) begin
                chain_prev_valid <= 1'b1;
                chain_prev       <= op_conn[tail_slot];
            end

            // collect the lanes that refused an expiry event in this pass
            if ((start_go && (start_src == SRC_TAKE)) || adv_go || (probe_done && !s4_head[11])) begin
                block_lanes <= 8'd0;
            end else if (commit && c_refused) begin
                block_lanes <= block_lanes | (8'd1 << c_bank);
            end

            // note a head change that the sweep has not yet read
            if (head_a_watched || head_b_watched) begin
                head_moved <= 1'b1;
            end else if (take_capture || (select_valid && select_probe)) begin
                head_moved <= 1'b0;
            end

            if (select_valid && select_probe) begin
                probe_want <= 1'b0;
                probe_busy <= 1'b1;
            end

            if (start_go && (start_src == SRC_TAKE)) begin
                take_valid     <= 1'b0;
                sweep_progress <= 1'b0;
            end else if (commit && c_sweep && (c_unlink || c_insert)) begin
                sweep_progress <= 1'b1;
            end

            case (sweep_state)
                SW_INIT: begin
                    if (clear_q) begin
                        base        <= now_tick;
                        sweep_state <= SW_WAIT;
                    end
                end
                SW_CASCADE: begin
                    if (probe_done) begin
                        probe_busy <= 1'b0;
                        if (s4_head[11]) begin
                            take_valid <= 1'b1;
                            take_link  <= s4_head[10:0];
                            chain_code <= s4_code;
                        end else if (cascade_top) begin
                            cascade_top <= 1'b0;
                        end else begin
                            sweep_state <= SW_WAIT;
                        end
                    end else if (!probe_want && !probe_busy && !sweep_ops_busy && !blocked) begin
                        probe_want <= 1'b1;
                    end
                end
                SW_WAIT: begin
                    if (base_due) begin
                        sweep_state <= SW_SWEEP;
                    end
                end
                default: begin
                    if (adv_go) begin
                        base <= base_next;
                        if (base_next[11:0] == 12'd0) begin
                            sweep_state <= SW_CASCADE;
                            cascade_top <= 1'b1;
                        end else if (base_next[5:0] == 6'd0) begin
                            sweep_state <= SW_CASCADE;
                            cascade_top <= 1'b0;
                        end else begin
                            sweep_state <= SW_WAIT;
                        end
                    end else if (take_capture) begin
                        take_valid <= 1'b1;
                        take_link  <= sweep_link[10:0];
                        chain_code <= due_occupied ? DUE_CODE : {4'b0001, 2'b00, base[5:0]};
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
