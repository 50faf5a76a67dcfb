module soe_force_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        swap_fire,

    input  wire        wr_en,
    input  wire        wr_half,
    input  wire [7:0]  wr_addr,
    input  wire [63:0] wr_value,
    input  wire [63:0] wr_mask,

    input  wire        commit_en,
    input  wire        commit_half,
    input  wire [8:0]  commit_count,

    input  wire        rd_en,
    input  wire        rd_half,
    input  wire [8:0]  rd_index,
    output reg         rd_valid,
    output wire [63:0] rd_value,
    output wire [63:0] rd_mask,

    output wire        shadow_full,
    output wire [8:0]  active_count
);

    // table counts and full flags
    (* keep *) reg active_half;
    reg [8:0] count_a;
    reg [8:0] count_b;
    reg       full_a;
    reg       full_b;

    wire clear_a = swap_fire & ~active_half;
    wire clear_b = swap_fire & active_half;
    wire commit_a = commit_en & ~commit_half;
    wire commit_b = commit_en & commit_half;

    always @(posedge clk) begin
        if (!rst_n) begin
            active_half <= 1'b0;
            count_a <= 9'd0;
            count_b <= 9'd0;
            full_a <= 1'b0;
            full_b <= 1'b0;
        end else begin
            active_half <= active_half ^ swap_fire;
            if (clear_a) begin
                count_a <= 9'd0;
                full_a <= 1'b0;
            end else if (commit_a) begin
                count_a <= commit_count;
                full_a <= 1'b1;
            end
            if (clear_b) begin
                count_b <= 9'd0;
                full_b <= 1'b0;
            end else if (commit_b) begin
                count_b <= commit_count;
                full_b <= 1'b1;
            end
        end
    end

    assign shadow_full = active_half ? full_a : full_b;
    assign active_count = active_half ? count_b : count_a;

    // write channel registers
    reg        write_a;
    reg        write_b;
    reg [7:0]  write_addr;
    reg [63:0] write_value;
    reg [63:0] write_mask;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_a <= 1'b0;
            write_b <= 1'b0;
        end else begin
            write_a <= wr_en & ~wr_half;
            write_b <= wr_en & wr_half;
        end
    end

    always @(posedge clk) begin
        write_addr <= wr_addr;
        write_value <= wr_value;
        write_mask <= wr_mask;
    end

    // the read port is driven straight from the force bus strobe and pointer registers
    wire       read_a = rd_en & ~rd_half;
    wire       read_b = rd_en & rd_half;
    wire       ce_a = write_a | read_a;
    wire       ce_b = write_b | read_b;
    wire [7:0] addr_a = write_a ? write_addr : rd_index[7:0];
    wire [7:0] addr_b = write_b ? write_addr : rd_index[7:0];

    wire [63:0] macro_va;
    wire [63:0] macro_ma;
    wire [63:0] macro_vb;
    wire [63:0] macro_mb;

    soe_sram_256x64 u_va (
        .clk   (clk),
        .ce    (ce_a),
        .we    (write_a),
        .addr  (addr_a),
        .wdata (write_value),
        .rdata (macro_va)
    );

    soe_sram_256x64 u_ma (
        .clk   (clk),
        .ce    (ce_a),
        .we    (write_a),
        .addr  (addr_a),
        .wdata (write_mask),
        .rdata (macro_ma)
    );

    soe_sram_256x64 u_vb (
        .clk   (clk),
        .ce    (ce_b),
        .we    (write_b),
        .addr  (addr_b),
        .wdata (write_value),
        .rdata (macro_vb)
    );

    soe_sram_256x64 u_mb (
        .clk   (clk),
        .ce    (ce_b),
        .we    (write_b),
        .addr  (addr_b),
        .wdata (write_mask),
        .rdata (macro_mb)
    );

    // range check against the count of the half the read was issued to
    wire [8:0] read_count = rd_half ? count_b : count_a;
    wire       in_range = rd_index < read_count;

    reg        read_valid;
    reg        capture_a;
    reg        capture_b;
    reg        select_a;
    reg        select_b;
    reg [63:0] value_a;
    reg [63:0] mask_a;
    reg [63:0] value_b;
    reg [63:0] mask_b;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            capture_a <= 1'b0;
            capture_b <= 1'b0;
            rd_valid <= 1'b0;
            select_a <= 1'b0;
            select_b <= 1'b0;
        end else begin
            read_valid <= rd_en;
            capture_a <= read_a & in_range;
            capture_b <= read_b & in_range;
            rd_valid <= read_valid;
            select_a <= capture_a;
            select_b <= capture_b;
        end
    end

    // read registers beside the macros
    always @(posedge clk) begin
        if (capture_a) begin
            value_a <= macro_va;
            mask_a <= macro_ma;
        end
        if (capture_b) begin
            value_b <= macro_vb;
            mask_b <= macro_mb;
        end
    end

    // out-of-range and idle reads give zero
    assign rd_value = ({64{select_a}} & value_a) | ({64{select_b}} & value_b);
    assign rd_mask = ({64{select_a}} & mask_a) | ({64{select_b}} & mask_b);

endmodule
