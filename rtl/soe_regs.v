module soe_regs #(
    parameter LANES = 2
) (
    input  wire        clk_ring,
    input  wire        ring_rst_n,
    input  wire        rg_in_valid,
    input  wire [7:0]  rg_in_data,
    output wire        rg_out_valid,
    output wire [7:0]  rg_out_data,

    input  wire        clk_core,
    input  wire        core_ring_rst_n,
    output reg         enable,
    output reg  [8:0]  frame_words,
    output reg  [7:0]  stop_mask,
    output reg  [7:0]  vc_mask,
    output reg         clear_counts,
    input  wire [15:0] frame_number,
    input  wire        force_shadow_full,
    input  wire [8:0]  force_active_count,
    input  wire [31:0] swap_count,
    input  wire [15:0] stamp_errors,
    input  wire [15:0] force_drops
);

    localparam ADDR_ID = 8'h00;
    localparam ADDR_CTRL = 8'h01;
    localparam ADDR_FRAME = 8'h02;
    localparam ADDR_STOP_MASK = 8'h03;
    localparam ADDR_VC_MASK = 8'h04;
    localparam ADDR_REVISION = 8'h05;
    localparam ADDR_STATUS = 8'h10;
    localparam ADDR_SWAPS = 8'h11;
    localparam ADDR_STAMP_ERRORS = 8'h12;
    localparam ADDR_FORCE_DROPS = 8'h13;

    localparam [31:0] ID_VALUE = {24'h50E001, LANES[7:0]};
    localparam [31:0] REVISION = 32'd1;

    localparam CONFIG_BITS = 27;
    localparam STATUS_BITS = 90;

    wire        wr_en;
    wire [7:0]  wr_addr;
    wire [31:0] wr_data;
    wire [7:0]  rd_addr;
    reg  [31:0] rd_data;

    soe_ring_node u_ring_node (
        .clk(clk_ring),
        .rst_n(ring_rst_n),
        .rg_in_valid(rg_in_valid),
        .rg_in_data(rg_in_data),
        .rg_out_valid(rg_out_valid),
        .rg_out_data(rg_out_data),
        .wr_en(wr_en),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .rd_addr(rd_addr),
        .rd_data(rd_data)
    );

    // ring side registers
    reg        ring_enable;
    reg [8:0]  ring_frame_words;
    reg [7:0]  ring_stop_mask;
    reg [7:0]  ring_vc_mask;

    always @(posedge clk_ring) begin
        if (!ring_rst_n) begin
            ring_enable <= 1'b1;
            ring_frame_words <= 9'h100;
            ring_stop_mask <= 8'hFF;
            ring_vc_mask <= 8'hFF;
        end else if (wr_en) begin
            case (wr_addr)
                ADDR_CTRL: ring_enable <= wr_data[0];
                ADDR_FRAME: ring_frame_words <= wr_data[8:0];
                ADDR_STOP_MASK: ring_stop_mask <= wr_data[7:0];
                ADDR_VC_MASK: ring_vc_mask <= wr_data[7:0];
                default: ;
            endcase
        end
    end

    // status copies held on the ring side
    reg [15:0] ring_frame_number;
    reg        ring_shadow_full;
    reg [8:0]  ring_active_count;
    reg [31:0] ring_swap_count;
    reg [15:0] ring_stamp_errors;
    reg [15:0] ring_force_drops;

    always @(*) begin
        case (rd_addr)
            ADDR_ID: rd_data = ID_VALUE;
            ADDR_CTRL: rd_data = {31'd0, ring_enable};
            ADDR_FRAME: rd_data = {23'd0, ring_frame_words};
            ADDR_STOP_MASK: rd_data = {24'd0, ring_stop_mask};
            ADDR_VC_MASK: rd_data = {24'd0, ring_vc_mask};
            ADDR_REVISION: rd_data = REVISION;
            ADDR_STATUS: rd_data = {6'd0, ring_active_count, ring_shadow_full, ring_frame_number};
            ADDR_SWAPS: rd_data = ring_swap_count;
            ADDR_STAMP_ERRORS: rd_data = {16'd0, ring_stamp_errors};
            ADDR_FORCE_DROPS: rd_data = {16'd0, ring_force_drops};
            default: rd_data = 32'd0;
        endcase
    end

    // copy handshake, ring side
    // A round starts when the core has acknowledged the previous one. The
    // configuration is held in config_hold for the whole round, and the core
    // status held by the core side is taken when its acknowledgment arrives.
    // The first round after a ring reset carries no status yet.
    reg                    request;
    reg                    running;
    reg [CONFIG_BITS-1:0]  config_hold;
    wire                   acknowledge_at_ring;
    wire                   acknowledge;
    reg  [STATUS_BITS-1:0] status_hold;

    soe_sync #(.WIDTH(1)) u_ack_sync (
        .clk(clk_ring),
        .d(acknowledge),
        .q(acknowledge_at_ring)
    );

    wire round_done = (acknowledge_at_ring == request);

    // counter clear
    // A clear written at the edge that ends a round goes with the next round, as the RW
    // fields written at that edge do.
    reg ring_clear;

    always @(posedge clk_ring) begin
        if (!ring_rst_n) begin
            ring_clear <= 1'b0;
        end else if (wr_en && wr_addr == ADDR_CTRL && wr_data[1]) begin
            ring_clear <= 1'b1;
        end else if (round_done) begin
            ring_clear <= 1'b0;
        end
    end

    always @(posedge clk_ring) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
            running <= 1'b0;
        end else if (round_done) begin
            request <= ~request;
            running <= 1'b1;
        end
    end

    // FRAME_WORDS goes to the core clamped to 1..256
    wire [8:0] ring_frame_limit = (ring_frame_words == 9'd0) ? 9'd1 : (ring_frame_words[8] ? 9'h100 : ring_frame_words);

    always @(posedge clk_ring) begin
        if (round_done) begin
            config_hold <= {ring_clear, ring_enable, ring_frame_limit, ring_stop_mask, ring_vc_mask};
        end
    end

    always @(posedge clk_ring) begin
        if (!ring_rst_n) begin
            ring_frame_number <= 16'd0;
            ring_shadow_full <= 1'b0;
            ring_active_count <= 9'd0;
            ring_swap_count <= 32'd0;
            ring_stamp_errors <= 16'd0;
            ring_force_drops <= 16'd0;
        end else if (round_done && running) begin
            {ring_frame_number, ring_shadow_full, ring_active_count, ring_swap_count, ring_stamp_errors, ring_force_drops} <= status_hold;
        end
    end

    // copy handshake, core side
    // only the ring reset, synchronized to clk_core, clears this side. the copy
    // keeps running through a core reset, which leaves the configuration current
    // in the first core cycle after release.
    wire request_at_core;
    reg  acknowledge_core;

    soe_sync #(.WIDTH(1)) u_req_sync (
        .clk(clk_core),
        .d(request),
        .q(request_at_core)
    );

    wire copy = (request_at_core != acknowledge_core);

    always @(posedge clk_core) begin
        if (!core_ring_rst_n) begin
            acknowledge_core <= 1'b0;
            enable <= 1'b1;
            frame_words <= 9'h100;
            stop_mask <= 8'hFF;
            vc_mask <= 8'hFF;
        end else if (copy) begin
            acknowledge_core <= request_at_core;
            {enable, frame_words, stop_mask, vc_mask} <= config_hold[CONFIG_BITS-2:0];
        end
    end

    // The clear is registered at the copy edge, so that the counters see neither the copy
    // logic nor the reset of this side.
    always @(posedge clk_core) begin
        if (!core_ring_rst_n) begin
            clear_counts <= 1'b0;
        end else begin
            clear_counts <= copy & config_hold[CONFIG_BITS-1];
        end
    end

    always @(posedge clk_core) begin
        if (copy) begin
            status_hold <= {frame_number, force_shadow_full, force_active_count, swap_count, stamp_errors, force_drops};
        end
    end

    assign acknowledge = acknowledge_core;

endmodule
