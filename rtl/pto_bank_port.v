// Deadline SRAM bank port
`default_nettype none

module pto_bank_port (
    input  wire        clk,
    input  wire        rst,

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

    localparam OWNER_NONE  = 2'd0;
    localparam OWNER_LANE  = 2'd1;
    localparam OWNER_WHEEL = 2'd2;
    localparam OWNER_LINK  = 2'd3;

    localparam LINK_IDLE = 2'd0;
    localparam LINK_READ = 2'd1;
    localparam LINK_HELD = 2'd2;

    integer i;

    // clear pass
    reg  [7:0]  clear_addr;

    // in-order queue
    reg  [1:0]  queue_op    [0:7];
    reg  [7:0]  queue_entry [0:7];
    reg  [11:0] queue_link  [0:7];
    reg  [1:0]  queue_tag   [0:7];
    reg  [2:0]  queue_rd_ptr;
    reg  [2:0]  queue_wr_ptr;
    reg  [3:0]  queue_count;

    // close channel
    reg         close_abort [0:3];
    reg  [7:0]  close_entry [0:3];
    reg  [63:0] close_data  [0:3];
    reg  [1:0]  close_rd_ptr;
    reg  [1:0]  close_wr_ptr;
    reg  [2:0]  close_count;

    // entry locks
    reg  [2:0]  lane_lock_valid;
    reg  [7:0]  lane_lock_entry [0:2];
    reg  [3:0]  wheel_lock_valid;
    reg  [7:0]  wheel_lock_entry [0:3];

    // link update in progress
    reg  [1:0]  link_state;
    reg  [7:0]  link_entry;
    reg         link_prev;
    reg  [11:0] link_value;
    reg  [63:0] link_word;

    // read return
    reg  [1:0]  read_owner;
    reg  [1:0]  read_tag;
    reg  [63:0] read_word;
    reg         lane_last;

    wire [63:0] sram_rdata;

    // queue and close heads
    wire [1:0]  head_op    = queue_op[queue_rd_ptr];
    wire [7:0]  head_entry = queue_entry[queue_rd_ptr];
    wire [11:0] head_link  = queue_link[queue_rd_ptr];
    wire [1:0]  head_tag   = queue_tag[queue_rd_ptr];
    wire        head_read  = (head_op == 2'd0);
    wire        queue_any  = (queue_count != 4'd0);

    wire        close_any       = (close_count != 3'd0);
    wire        close_head_abort = close_abort[close_rd_ptr];
    wire [7:0]  close_head_entry = close_entry[close_rd_ptr];
    wire [63:0] close_head_data  = close_data[close_rd_ptr];

    // check both requesters against every lock
    reg         lane_entry_locked;
    reg         head_entry_locked;
    always @* begin
        lane_entry_locked = (link_state != LINK_IDLE) && (link_entry == dl_rd_entry);
        head_entry_locked = (link_state != LINK_IDLE) && (link_entry == head_entry);
        for (i = 0; i < 3; i = i + 1) begin
            lane_entry_locked = lane_entry_locked | (lane_lock_valid[i] && (lane_lock_entry[i] == dl_rd_entry));
            head_entry_locked = head_entry_locked | (lane_lock_valid[i] && (lane_lock_entry[i] == head_entry));
        end
        for (i = 0; i < 4; i = i + 1) begin
            lane_entry_locked = lane_entry_locked | (wheel_lock_valid[i] && (wheel_lock_entry[i] == dl_rd_entry));
            head_entry_locked = head_entry_locked | (wheel_lock_valid[i] && (wheel_lock_entry[i] == head_entry));
        end
    end

    // arbitrate the port
    wire lane_lock_free  = ~&lane_lock_valid;
    wire wheel_lock_free = ~&wheel_lock_valid;
    wire port_free       = clear_done && !dl_wr_valid;

    wire lane_wants  = dl_rd_req && lane_lock_free && !lane_entry_locked;
    wire close_wants = close_any && !close_head_abort;
    wire link_wants  = (link_state == LINK_HELD);
    wire queue_wants = queue_any && !head_entry_locked && (head_read ? wheel_lock_free : (link_state == LINK_IDLE));
    wire wheel_wants = close_wants || link_wants || queue_wants;

    wire lane_grant  = port_free && lane_wants && (!wheel_wants || !lane_last);
    wire wheel_grant = port_free && wheel_wants && !lane_grant;
    wire do_close    = wheel_grant && close_wants;
    wire do_link     = wheel_grant && !close_wants && link_wants;
    wire do_queue    = wheel_grant && !close_wants && !link_wants;
    wire do_abort    = clear_done && close_any && close_head_abort;
    wire close_pop   = do_close || do_abort;

    assign dl_rd_grant = lane_grant;
    assign dl_rd_data  = read_word;
    assign wr_data     = read_word;

    // drive the macro
    reg         sram_ce;
    reg         sram_we;
    reg  [7:0]  sram_addr;
    reg  [63:0] sram_wdata;
    always @* begin
        sram_ce    = 1'b0;
        sram_we    = 1'b0;
        sram_addr  = head_entry;
        sram_wdata = dl_wr_data;
        if (!clear_done) begin
            sram_ce    = 1'b1;
            sram_we    = 1'b1;
            sram_addr  = clear_addr;
            sram_wdata = 64'd0;
        end else if (dl_wr_valid) begin
            sram_ce    = 1'b1;
            sram_we    = 1'b1;
            sram_addr  = dl_wr_entry;
        end else if (lane_grant) begin
            sram_ce    = 1'b1;
            sram_addr  = dl_rd_entry;
        end else if (do_close) begin
            sram_ce    = 1'b1;
            sram_we    = 1'b1;
            sram_addr  = close_head_entry;
            sram_wdata = close_head_data;
        end else if (do_link) begin
            sram_ce    = 1'b1;
            sram_we    = 1'b1;
            sram_addr  = link_entry;
            if (link_prev) begin
                sram_wdata = {link_value, link_word[51:0]};
            end else begin
                sram_wdata = {link_word[63:52], link_value, link_word[39:0]};
            end
        end else if (do_queue) begin
            sram_ce    = 1'b1;
            sram_addr  = head_entry;
        end
    end

    pto_sram_256x64 u_dl_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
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
    always @(posedge clk) begin
        if (wq_valid) begin
            queue_op[queue_wr_ptr]    <= wq_op;
            queue_entry[queue_wr_ptr] <= wq_entry;
            queue_link[queue_wr_ptr]  <= wq_link;
            queue_tag[queue_wr_ptr]   <= wq_tag;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_rd_ptr <= 3'd0;
            queue_wr_ptr <= 3'd0;
            queue_count  <= 4'd0;
            wq_credit    <= 1'b0;
        end else begin
            if (wq_valid) begin
                queue_wr_ptr <= queue_wr_ptr + 3'd1;
            end
            if (do_queue) begin
                queue_rd_ptr <= queue_rd_ptr + 3'd1;
            end
            queue_count <= queue_count + {3'd0, wq_valid} - {3'd0, do_queue};
            wq_credit   <= do_queue;
        end
    end

    // push and pop the close channel
    always @(posedge clk) begin
        if (wc_valid) begin
            close_abort[close_wr_ptr] <= wc_abort;
            close_entry[close_wr_ptr] <= wc_entry;
            close_data[close_wr_ptr]  <= wc_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            close_rd_ptr <= 2'd0;
            close_wr_ptr <= 2'd0;
            close_count  <= 3'd0;
        end else begin
            if (wc_valid) begin
                close_wr_ptr <= close_wr_ptr + 2'd1;
            end
            if (close_pop) begin
                close_rd_ptr <= close_rd_ptr + 2'd1;
            end
            close_count <= close_count + {2'd0, wc_valid} - {2'd0, close_pop};
        end
    end

    // take the lowest free lock of each side
    reg [1:0] lane_free_index;
    reg [1:0] wheel_free_index;
    always @* begin
        lane_free_index = 2'd0;
        for (i = 2; i >= 0; i = i - 1) begin
            if (!lane_lock_valid[i]) begin
                lane_free_index = i[1:0];
            end
        end
        wheel_free_index = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (!wheel_lock_valid[i]) begin
                wheel_free_index = i[1:0];
            end
        end
    end

    // lock on a granted read, unlock on its write or close
    always @(posedge clk) begin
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

    always @(posedge clk) begin
        if (lane_grant) begin
            lane_lock_entry[lane_free_index] <= dl_rd_entry;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            wheel_lock_valid <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (close_pop && wheel_lock_valid[i] && (wheel_lock_entry[i] == close_head_entry)) begin
                    wheel_lock_valid[i] <= 1'b0;
                end
            end
            if (do_queue && head_read) begin
                wheel_lock_valid[wheel_free_index] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (do_queue && head_read) begin
            wheel_lock_entry[wheel_free_index] <= head_entry;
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
        end else if (do_link) begin
            link_state <= LINK_IDLE;
        end
    end

    always @(posedge clk) begin
        if (do_queue && !head_read) begin
            link_entry <= head_entry;
            link_prev  <= head_op[1];
            link_value <= head_link;
        end
        if (read_owner == OWNER_LINK) begin
            link_word <= sram_rdata;
        end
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
        read_tag <= head_tag;
        if ((read_owner == OWNER_LANE) || (read_owner == OWNER_WHEEL)) begin
            read_word <= sram_rdata;
        end
        wr_tag <= read_tag;
    end

endmodule

`default_nettype wire
