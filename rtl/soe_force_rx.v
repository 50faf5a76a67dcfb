module soe_force_rx (
    input  wire         clk_link,
    input  wire         link_rst_n,
    input  wire         link_joint_rst_n,

    input  wire         lk_rx_valid,
    output wire         lk_rx_ready,
    input  wire         lk_rx_last,
    input  wire [127:0] lk_rx_data,

    output wire         fifo_wr_en,
    output wire [128:0] fifo_wr_data,
    input  wire         fifo_wr_full,

    input  wire         clk,
    input  wire         rst_n,
    input  wire         joint_rst_n,
    input  wire         swap_fire,
    input  wire         force_hold,
    input  wire         shadow_full,
    input  wire         clear_counts,
    output wire         force_idle,
    output reg  [15:0]  force_drops,

    output wire         fifo_rd_en,
    input  wire [128:0] fifo_rd_data,
    input  wire         fifo_rd_empty,

    output wire         wr_en,
    output wire         wr_half,
    output wire [7:0]   wr_addr,
    output wire [63:0]  wr_value,
    output wire [63:0]  wr_mask,

    output wire         commit_en,
    output wire         commit_half,
    output wire [8:0]   commit_count
);

    // link side
    wire core_side_running;

    soe_sync #(
        .WIDTH (1)
    ) u_joint_sync (
        .clk (clk_link),
        .d   (joint_rst_n),
        .q   (core_side_running)
    );

    // open_packet and discard survive a core reset, only a link reset clears them
    reg open_packet;
    reg discard;

    wire accept = lk_rx_valid & lk_rx_ready;

    assign lk_rx_ready = link_joint_rst_n & core_side_running & ~fifo_wr_full;
    assign fifo_wr_en = accept & ~discard;
    assign fifo_wr_data = {lk_rx_last, lk_rx_data};

    always @(posedge clk_link) begin
        if (!link_rst_n) begin
            open_packet <= 1'b0;
            discard <= 1'b0;
        end else begin
            if (accept) begin
                open_packet <= ~lk_rx_last;
            end
            if (!link_joint_rst_n) begin
                discard <= open_packet;
            end else if (accept && lk_rx_last) begin
                discard <= 1'b0;
            end
        end
    end

    // core side flit register
    (* keep *) reg active_half;
    reg         expect_header;
    reg         flit_valid;
    reg         flit_header;
    reg         flit_last;
    reg [127:0] flit_data;

    // a header waits until the previous table has landed in the shadow flags
    wire header_blocked = flit_valid | shadow_full | force_hold;
    wire pop = ~fifo_rd_empty & (~expect_header | ~header_blocked);

    assign fifo_rd_en = pop;

    // idle also requires that no header is taken in this cycle, so a request raised on it never meets a new table
    assign force_idle = expect_header & ~flit_valid & (fifo_rd_empty | shadow_full | force_hold);

    always @(posedge clk) begin
        if (!rst_n) begin
            active_half <= 1'b0;
        end else begin
            active_half <= active_half ^ swap_fire;
        end
    end

    always @(posedge clk) begin
        if (!joint_rst_n) begin
            expect_header <= 1'b1;
            flit_valid <= 1'b0;
        end else begin
            if (pop) begin
                expect_header <= fifo_rd_data[128];
            end
            flit_valid <= pop;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            flit_header <= expect_header;
            flit_last <= fifo_rd_data[128];
            flit_data <= fifo_rd_data[127:0];
        end
    end

    // header check
    wire [8:0] header_count = flit_data[16:8];
    wire       header_type_ok = flit_data[7:0] == 8'hf0;
    wire       header_count_ok = (header_count != 9'd0) & ~(header_count[8] & (header_count[7:0] != 8'd0));

    // entries
    reg       table_ok;
    reg [8:0] table_count;
    reg [8:0] remaining;
    reg [7:0] entry_addr;

    wire entry = flit_valid & ~flit_header;
    wire entry_write = entry & table_ok & (remaining != 9'd0);
    wire table_complete = table_ok & (remaining[8:1] == 8'd0);
    wire table_end = flit_valid & flit_last;
    wire table_drop = table_end & (flit_header | ~table_complete);

    always @(posedge clk) begin
        if (!joint_rst_n) begin
            table_ok <= 1'b0;
        end else if (flit_valid && flit_header) begin
            table_ok <= header_type_ok & header_count_ok;
        end
    end

    always @(posedge clk) begin
        if (!joint_rst_n) begin
            table_count <= 9'd0;
            remaining <= 9'd0;
            entry_addr <= 8'd0;
        end else if (flit_valid && flit_header) begin
            table_count <= header_count;
            remaining <= header_count;
            entry_addr <= 8'd0;
        end else if (entry_write) begin
            remaining <= remaining - 9'd1;
            entry_addr <= entry_addr + 8'd1;
        end
    end

    assign wr_en = entry_write;
    assign wr_half = ~active_half;
    assign wr_addr = entry_addr;
    assign wr_value = flit_data[63:0];
    assign wr_mask = flit_data[127:64];

    assign commit_en = table_end & ~flit_header & table_complete;
    assign commit_half = ~active_half;
    assign commit_count = table_count;

    // drop count is status and is kept across a link reset
    always @(posedge clk) begin
        if (!rst_n) begin
            force_drops <= 16'd0;
        end else if (clear_counts) begin
            force_drops <= 16'd0;
        end else if (table_drop && force_drops != 16'hffff) begin
            force_drops <= force_drops + 16'd1;
        end
    end

endmodule
