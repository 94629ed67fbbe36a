// Register ring node

`default_nettype none

module pto_ring_node #(
    parameter NUM_BANKS = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         core_open,
    input  wire [191:0] cnt_snapshot,
    output wire [15:0]  cfg_gran_us,
    output wire [18:0]  cfg_init_rtt_us,
    input  wire         ring_clk,
    input  wire         ring_rst,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data
);

    localparam [5:0]  NODE = 6'd1;
    localparam [1:0]  OP_READ = 2'd1;
    localparam [1:0]  OP_WRITE = 2'd2;
    localparam [1:0]  OP_REPLY = 2'd3;
    localparam [31:0] ID_VALUE = 32'h5054_4F01;
    localparam [31:0] BANKS_VALUE = NUM_BANKS;
    localparam [15:0] GRAN_DEFAULT = 16'd1000;
    localparam [18:0] INIT_RTT_DEFAULT = 19'd333000;

    // Register the ring input
    reg        in_valid_q;
    reg [47:0] in_data_q;

    always @(posedge ring_clk) begin
        if (ring_rst)
            in_valid_q <= 1'b0;
        else
            in_valid_q <= ring_in_valid;
    end

    always @(posedge ring_clk) begin
        in_data_q <= ring_in_data;
    end

    // Decode frames for this node
    wire [1:0]  in_op = in_data_q[47:46];
    wire [5:0]  in_node = in_data_q[45:40];
    wire [7:0]  in_addr = in_data_q[39:32];
    wire [18:0] in_value = in_data_q[18:0];

    wire for_node = in_valid_q & (in_node == NODE) & ((in_op == OP_READ) | (in_op == OP_WRITE));
    wire write_gran = for_node & (in_op == OP_WRITE) & (in_addr == 8'h01);
    wire write_init_rtt = for_node & (in_op == OP_WRITE) & (in_addr == 8'h02);

    // Configuration registers
    reg [15:0] gran_q;
    reg [18:0] init_rtt_q;
    wire       config_clk;

    pto_clock_gate u_config_gate (
        .clock       (ring_clk),
        .enable      (ring_rst | write_gran | write_init_rtt),
        .test_enable (scan_en),
        .gated_clock (config_clk)
    );

    always @(posedge config_clk) begin
        if (ring_rst) begin
            gran_q <= GRAN_DEFAULT;
            init_rtt_q <= INIT_RTT_DEFAULT;
        end else begin
            if (write_gran)
                gran_q <= in_value[15:0];
            if (write_init_rtt)
                init_rtt_q <= in_value[18:0];
        end
    end

    // Read the register as it stands after this frame
    reg [191:0] shadow_q;
    reg [31:0]  read_value;

    always @* begin
        case (in_addr)
            8'h00: read_value = ID_VALUE;
            8'h01: read_value = {16'd0, write_gran ? in_value[15:0] : gran_q};
            8'h02: read_value = {13'd0, write_init_rtt ? in_value[18:0] : init_rtt_q};
            8'h03: read_value = BANKS_VALUE;
            8'h10: read_value = shadow_q[31:0];
            8'h11: read_value = shadow_q[63:32];
            8'h12: read_value = shadow_q[95:64];
            8'h13: read_value = shadow_q[127:96];
            8'h14: read_value = shadow_q[159:128];
            8'h15: read_value = shadow_q[191:160];
            default: read_value = 32'd0;
        endcase
    end

    // Register the ring output
    reg        out_valid_q;
    reg [47:0] out_data_q;

    always @(posedge ring_clk) begin
        if (ring_rst)
            out_valid_q <= 1'b0;
        else
            out_valid_q <= in_valid_q;
    end

    always @(posedge ring_clk) begin
        if (for_node)
            out_data_q <= {OP_REPLY, in_data_q[45:32], read_value};
        else
            out_data_q <= in_data_q;
    end

    assign ring_out_valid = out_valid_q & ~ring_rst;
    assign ring_out_data = out_data_q;

    // Send the configuration to the core
    wire        cfg_ack;
    wire        cfg_ack_sync;
    reg         cfg_req_q;
    reg  [34:0] cfg_hold_q;

    pto_sync2 #(
        .WIDTH (1)
    ) u_cfg_ack_sync (
        .clk (ring_clk),
        .d   (cfg_ack),
        .q   (cfg_ack_sync)
    );

    wire cfg_load = ~ring_rst & ~(cfg_ack_sync ^ cfg_req_q);

    always @(posedge ring_clk) begin
        if (ring_rst)
            cfg_req_q <= 1'b0;
        else if (cfg_load)
            cfg_req_q <= ~cfg_req_q;
    end

    // Hold the configuration for the core
    wire cfg_hold_clk;

    pto_clock_gate u_cfg_hold_gate (
        .clock       (ring_clk),
        .enable      (cfg_load),
        .test_enable (scan_en),
        .gated_clock (cfg_hold_clk)
    );

    always @(posedge cfg_hold_clk) begin
        cfg_hold_q <= {init_rtt_q, gran_q};
    end

    pto_cfg_crossing u_cfg_core (
        .clk             (clk),
        .rst             (rst),
        .cfg_req         (cfg_req_q),
        .cfg_hold        (cfg_hold_q),
        .cfg_ack         (cfg_ack),
        .cfg_gran_us     (cfg_gran_us),
        .cfg_init_rtt_us (cfg_init_rtt_us)
    );

    // Copy the counters from the core
    wire         cnt_req;
    wire [191:0] cnt_hold;
    wire         cnt_req_sync;
    reg          cnt_ack_q;

    pto_cnt_crossing u_cnt_core (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .core_open    (core_open),
        .cnt_snapshot (cnt_snapshot),
        .cnt_ack      (cnt_ack_q),
        .cnt_req      (cnt_req),
        .cnt_hold     (cnt_hold)
    );

    pto_sync2 #(
        .WIDTH (1)
    ) u_cnt_req_sync (
        .clk (ring_clk),
        .d   (cnt_req),
        .q   (cnt_req_sync)
    );

    // Echo the toggle in reset too, so a ring reset leaves no toggle pending
    always @(posedge ring_clk) begin
        cnt_ack_q <= cnt_req_sync;
    end

    wire cnt_capture = ~ring_rst & (cnt_req_sync ^ cnt_ack_q);

    // Take the counters into the shadows
    // The shadows stay on the free-running clock, so that the synchronized
    // toggle qualifies the foreign data at the flops themselves.
    always @(posedge ring_clk) begin
        if (ring_rst)
            shadow_q <= 192'd0;
        else if (cnt_capture)
            shadow_q <= cnt_hold;
    end

endmodule

`default_nettype wire
