module soe_frame_store (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         wr_en,
    input  wire         wr_half,
    input  wire [7:0]   wr_addr,
    input  wire [255:0] wr_data,

    input  wire         rd_en,
    input  wire         rd_half,
    input  wire [7:0]   rd_addr,
    output reg          rd_valid,
    output wire [255:0] rd_data
);

    // channel registers
    reg         ce_a;
    reg         ce_b;
    reg         we_a;
    reg         we_b;
    reg         read_a;
    reg         read_b;
    reg [7:0]   addr_a;
    reg [7:0]   addr_b;
    reg [127:0] wdata_lo;
    reg [127:0] wdata_hi;

    wire write_a = wr_en & ~wr_half;
    wire write_b = wr_en & wr_half;

    always @(posedge clk) begin
        if (!rst_n) begin
            ce_a <= 1'b0;
            ce_b <= 1'b0;
            we_a <= 1'b0;
            we_b <= 1'b0;
            read_a <= 1'b0;
            read_b <= 1'b0;
        end else begin
            ce_a <= write_a | (rd_en & ~rd_half);
            ce_b <= write_b | (rd_en & rd_half);
            we_a <= write_a;
            we_b <= write_b;
            read_a <= rd_en & ~rd_half;
            read_b <= rd_en & rd_half;
        end
    end

    always @(posedge clk) begin
        addr_a <= write_a ? wr_addr : rd_addr;
        addr_b <= write_b ? wr_addr : rd_addr;
        wdata_lo <= wr_data[127:0];
        wdata_hi <= wr_data[255:128];
    end

    // macros
    wire [127:0] macro_a0;
    wire [127:0] macro_a1;
    wire [127:0] macro_b0;
    wire [127:0] macro_b1;

    soe_sram_256x128 u_a0 (
        .clk   (clk),
        .ce    (ce_a),
        .we    (we_a),
        .addr  (addr_a),
        .wdata (wdata_lo),
        .rdata (macro_a0)
    );

    soe_sram_256x128 u_a1 (
        .clk   (clk),
        .ce    (ce_a),
        .we    (we_a),
        .addr  (addr_a),
        .wdata (wdata_hi),
        .rdata (macro_a1)
    );

    soe_sram_256x128 u_b0 (
        .clk   (clk),
        .ce    (ce_b),
        .we    (we_b),
        .addr  (addr_b),
        .wdata (wdata_lo),
        .rdata (macro_b0)
    );

    soe_sram_256x128 u_b1 (
        .clk   (clk),
        .ce    (ce_b),
        .we    (we_b),
        .addr  (addr_b),
        .wdata (wdata_hi),
        .rdata (macro_b1)
    );

    // read registers beside the macros
    reg         capture_a;
    reg         capture_b;
    reg         out_half;
    reg [127:0] data_a0;
    reg [127:0] data_a1;
    reg [127:0] data_b0;
    reg [127:0] data_b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_a <= 1'b0;
            capture_b <= 1'b0;
            rd_valid <= 1'b0;
            out_half <= 1'b0;
        end else begin
            capture_a <= read_a;
            capture_b <= read_b;
            rd_valid <= capture_a | capture_b;
            out_half <= capture_b;
        end
    end

    always @(posedge clk) begin
        if (capture_a) begin
            data_a0 <= macro_a0;
            data_a1 <= macro_a1;
        end
        if (capture_b) begin
            data_b0 <= macro_b0;
            data_b1 <= macro_b1;
        end
    end

    // read mux on the half of the access that produced the data
    assign rd_data = out_half ? {data_b1, data_b0} : {data_a1, data_a0};

endmodule
