// Deadline SRAM bank port
`default_nettype none

module pto_bank_port (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        dl_rd_req,
    input  wire [7:0]  dl_rd_entry,
    output wire        dl_rd_grant,
    output wire [63:0] dl_rd_data,
    input  wire        dl_wr_valid,
    input  wire [7:0]  dl_wr_entry,
    input  wire [63:0] dl_wr_data,

    input  wire        wq_valid,
    input  wire [1:0]  wq_op,
    input  wire [7:0]  wq_entry,
    input  wire [11:0] wq_link,
    input  wire [1:0]  wq_tag,
    output reg         wq_credit,

    input  wire        wc_valid,
    input  wire        wc_abort,
    input  wire [7:0]  wc_entry,
    input  wire [63:0] wc_data,

    output reg         wr_valid,
    output reg  [1:0]  wr_tag,
    output wire [63:0] wr_data,

    output reg         clear_done
);

    // Must match the credits that the wheel gives each bank.
    localparam QUEUE_DEPTH = 4;
    localparam QUEUE_BITS  = 2;

    localparam OWNER_NONE  = 2'd0;
    localparam OWNER_LANE  = 2'd1;
    localparam OWNER_WHEEL = 2'd2;
    localparam OWNER_LINK  = 2'd3;

    localparam LINK_IDLE = 2'd0;
    localparam LINK_READ = 2'd1;
    localparam LINK_HELD = 2'd2;

    // clear pass
    reg  [7:0]  clear_addr;

    // in-order queue, where a read keeps its tag in the low link bits
    wire [QUEUE_DEPTH-1:0]    queue_set;
    wire [QUEUE_DEPTH-1:0]    queue_prev;
    wire [QUEUE_DEPTH*8-1:0]  queue_entry;
    wire [QUEUE_DEPTH*12-1:0] queue_field;
    reg  [QUEUE_BITS:0] queue_rd_ptr;
    reg  [QUEUE_BITS:0] queue_wr_ptr;

    // close channel
    // The wheel keeps one list operation per bank and sends its read only after the previous close, so one
    // close entry and one wheel lock suffice.
    reg         close_valid;
    reg         close_abort;
    reg  [7:0]  close_entry;
    reg  [63:0] close_data;

    // entry locks
    reg  [2:0]  lane_lock_valid;
    reg  [7:0]  lane_lock_entry [0:2];
    reg         wheel_lock_valid;
    reg  [7:0]  wheel_lock_entry;

    // link update in progress, keeping only the fields it does not replace
    reg  [1:0]  link_state;
    reg  [7:0]  link_entry;
    reg         link_prev;
    reg  [11:0] link_value;
    reg  [11:0] link_other;
    reg  [39:0] link_low;

    // read return
    reg  [1:0]  read_owner;
    reg  [1:0]  read_tag;
    reg  [63:0] read_word;
    reg         lane_last;

    wire [63:0] sram_rdata;

    // queue head
    wire [QUEUE_BITS-1:0] head_index = queue_rd_ptr[QUEUE_BITS-1:0];
    wire        head_read  = !queue_set[head_index];
    wire        head_prev  = queue_prev[head_index];
    wire [7:0]  head_entry = queue_entry[head_index*8 +: 8];
    wire [11:0] head_field = queue_field[head_index*12 +: 12];
    wire        queue_any  = (queue_rd_ptr != queue_wr_ptr);
    wire        link_idle  = (link_state == LINK_IDLE);

    // compare the lane's entry against every lock
    reg         lane_entry_locked;
    always @* begin : b_lane_match
        integer i;
        lane_entry_locked = (!link_idle && (link_entry == dl_rd_entry))
                          || (wheel_lock_valid && (wheel_lock_entry == dl_rd_entry));
        for (i = 0; i < 3; i = i + 1) begin
            lane_entry_locked = lane_entry_locked || (lane_lock_valid[i] && (lane_lock_entry[i] == dl_rd_entry));
        end
    end

    // compare the queue head against every lock
    reg         head_entry_locked;
    always @* begin : b_head_match
        integer i;
        head_entry_locked = (!link_idle && (link_entry == head_entry))
                          || (wheel_lock_valid && (wheel_lock_entry == head_entry));
        for (i = 0; i < 3; i = i + 1) begin
            head_entry_locked = head_entry_locked || (lane_lock_valid[i] && (lane_lock_entry[i] == head_entry));
        end
    end

    wire do_abort        = clear_done && close_valid && close_abort;
    wire lane_lock_free  = ~&lane_lock_valid;
    wire port_free       = clear_done && !dl_wr_valid;

    // wheel requests, from registers only
    wire close_wants = close_valid && !close_abort;
    wire link_wants  = (link_state == LINK_HELD);
    wire queue_wants = queue_any && !head_entry_locked && (head_read ? !wheel_lock_valid : link_idle);
    wire wheel_wants = close_wants || link_wants || queue_wants;
    wire lane_turn   = port_free && (!wheel_wants || !lane_last);

    // arbitrate the port
    wire lane_wants  = dl_rd_req && lane_lock_free && !lane_entry_locked;
    wire lane_grant  = lane_turn && lane_wants;
    wire wheel_grant = port_free && wheel_wants && !lane_grant;
    wire do_close    = wheel_grant && close_wants;
    wire do_queue    = wheel_grant && !close_wants && !link_wants;
    wire close_pop   = do_close || do_abort;

    assign dl_rd_grant = lane_grant;
    assign dl_rd_data  = read_word;
    assign wr_data     = read_word;

    // pick the address without the late lane request, then let the grant override it
    reg  [7:0]  base_addr;
    reg  [63:0] base_wdata;
    always @* begin
        if (!clear_done) begin
            base_addr = clear_addr;
        end else if (dl_wr_valid) begin
            base_addr = dl_wr_entry;
        end else if (close_wants) begin
            base_addr = close_entry;
        end else if (link_wants) begin
            base_addr = link_entry;
        end else begin
            base_addr = head_entry;
        end
        if (!clear_done) begin
            base_wdata = 64'd0;
        end else if (dl_wr_valid) begin
            base_wdata = dl_wr_data;
        end else if (close_wants) begin
            base_wdata = close_data;
        end else if (link_prev) begin
            base_wdata = {link_value, link_other, link_low};
        end else begin
            base_wdata = {link_other, link_value, link_low};
        end
    end

    wire        sram_ce   = !clear_done || dl_wr_valid || lane_grant || wheel_grant;
    wire        sram_we   = !clear_done || dl_wr_valid || (wheel_grant && (close_wants || link_wants));
    wire [7:0]  sram_addr = lane_grant ? dl_rd_entry : base_addr;

    pto_sram_256x64 u_dl_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (base_wdata),
        .rdata (sram_rdata)
    );

    // run the clear pass
    always @(posedge clk) begin
        if (rst) begin
            clear_addr <= 8'd0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'hff) begin
                clear_done <= 1'b1;
            end
        end
    end

    // push and pop the in-order queue
    genvar q;

    generate
        for (q = 0; q < QUEUE_DEPTH; q = q + 1) begin : g_queue
            reg        set_q;
            reg        prev_q;
            reg [7:0]  entry_q;
            reg [11:0] field_q;
            wire       slot_clk;

            pto_clock_gate u_slot_gate (
                .clock       (clk),
                .enable      (wq_valid && (queue_wr_ptr[QUEUE_BITS-1:0] == q)),
                .test_enable (scan_en),
                .gated_clock (slot_clk)
            );

            always @(posedge slot_clk) begin
                set_q   <= (wq_op != 2'd0);
                prev_q  <= wq_op[1];
                entry_q <= wq_entry;
                field_q <= {wq_link[11:2], (wq_op != 2'd0) ? wq_link[1:0] : wq_tag};
            end

            assign queue_set[q]            = set_q;
            assign queue_prev[q]           = prev_q;
            assign queue_entry[q*8 +: 8]   = entry_q;
            assign queue_field[q*12 +: 12] = field_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            queue_rd_ptr <= {(QUEUE_BITS+1){1'b0}};
            queue_wr_ptr <= {(QUEUE_BITS+1){1'b0}};
            wq_credit    <= 1'b0;
        end else begin
            if (wq_valid) begin
                queue_wr_ptr <= queue_wr_ptr + {{QUEUE_BITS{1'b0}}, 1'b1};
            end
            if (do_queue) begin
                queue_rd_ptr <= queue_rd_ptr + {{QUEUE_BITS{1'b0}}, 1'b1};
            end
            wq_credit <= do_queue;
        end
    end

    // hold the close
    always @(posedge clk) begin
        if (rst) begin
            close_valid <= 1'b0;
        end else begin
            close_valid <= wc_valid || (close_valid && !close_pop);
        end
    end

    // hold the close entry
    wire close_clk;

    pto_clock_gate u_close_gate (
        .clock       (clk),
        .enable      (wc_valid),
        .test_enable (scan_en),
        .gated_clock (close_clk)
    );

    always @(posedge close_clk) begin
        close_abort <= wc_abort;
        close_entry <= wc_entry;
        close_data  <= wc_data;
    end

    // take the lowest free lane lock
    reg [1:0] lane_free_index;
    always @* begin : b_free_lock
        integer i;
        lane_free_index = 2'd0;
        for (i = 2; i >= 0; i = i - 1) begin
            if (!lane_lock_valid[i]) begin
                lane_free_index = i[1:0];
            end
        end
    end

    // lock on a granted read, unlock on its write or close
    always @(posedge clk) begin : b_lane_unlock
        integer i;
        if (rst) begin
            lane_lock_valid <= 3'd0;
        end else begin
            for (i = 0; i < 3; i = i + 1) begin
                if (clear_done && dl_wr_valid && lane_lock_valid[i] && (lane_lock_entry[i] == dl_wr_entry)) begin
                    lane_lock_valid[i] <= 1'b0;
                end
            end
            if (lane_grant) begin
                lane_lock_valid[lane_free_index] <= 1'b1;
            end
        end
    end

    // Free lock entries follow the requests, so that the late grant only sets a valid bit.
    always @(posedge clk) begin : b_lane_follow
        integer i;
        for (i = 0; i < 3; i = i + 1) begin
            if (!lane_lock_valid[i]) begin
                lane_lock_entry[i] <= dl_rd_entry;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            wheel_lock_valid <= 1'b0;
        end else if (do_queue && head_read) begin
            wheel_lock_valid <= 1'b1;
        end else if (close_pop) begin
            wheel_lock_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!wheel_lock_valid) begin
            wheel_lock_entry <= head_entry;
        end
    end

    // hold a link update between its read and its write
    always @(posedge clk) begin
        if (rst) begin
            link_state <= LINK_IDLE;
        end else if (do_queue && !head_read) begin
            link_state <= LINK_READ;
        end else if (link_state == LINK_READ) begin
            link_state <= LINK_HELD;
        end else if (link_wants && wheel_grant && !close_wants) begin
            link_state <= LINK_IDLE;
        end
    end

    always @(posedge clk) begin
        if (link_idle) begin
            link_entry <= head_entry;
            link_prev  <= head_prev;
            link_value <= head_field;
        end
    end

    // keep the fields that the link update leaves alone
    wire link_clk;

    pto_clock_gate u_link_gate (
        .clock       (clk),
        .enable      (read_owner == OWNER_LINK),
        .test_enable (scan_en),
        .gated_clock (link_clk)
    );

    always @(posedge link_clk) begin
        link_other <= link_prev ? sram_rdata[51:40] : sram_rdata[63:52];
        link_low   <= sram_rdata[39:0];
    end

    // register the macro output
    always @(posedge clk) begin
        if (rst) begin
            read_owner <= OWNER_NONE;
            wr_valid   <= 1'b0;
            lane_last  <= 1'b0;
        end else begin
            if (lane_grant) begin
                read_owner <= OWNER_LANE;
            end else if (do_queue) begin
                read_owner <= head_read ? OWNER_WHEEL : OWNER_LINK;
            end else begin
                read_owner <= OWNER_NONE;
            end
            wr_valid <= (read_owner == OWNER_WHEEL);
            if (port_free && lane_wants && wheel_wants) begin
                lane_last <= lane_grant;
            end
        end
    end

    always @(posedge clk) begin
        read_tag <= head_field[1:0];
        wr_tag <= read_tag;
    end

    // hold the read data for the lane or the wheel
    wire read_clk;

    pto_clock_gate u_read_gate (
        .clock       (clk),
        .enable      ((read_owner == OWNER_LANE) || (read_owner == OWNER_WHEEL)),
        .test_enable (scan_en),
        .gated_clock (read_clk)
    );

    always @(posedge read_clk) begin
        read_word <= sram_rdata;
    end

endmodule

`default_nettype wire
