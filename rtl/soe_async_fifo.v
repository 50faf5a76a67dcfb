module soe_async_fifo #(
    parameter WIDTH = 132,
    parameter DEPTH = 8
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output reg              wr_full,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output reg              rd_empty
);

    // DEPTH must be a power of two from 4 to 32
    localparam ADDR_BITS = (DEPTH <= 4) ? 2 : (DEPTH <= 8) ? 3 : (DEPTH <= 16) ? 4 : 5;

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    reg  [ADDR_BITS:0] wr_binary;
    reg  [ADDR_BITS:0] wr_gray;
    wire [ADDR_BITS:0] rd_gray_at_wr;
    reg  [ADDR_BITS:0] rd_binary;
    reg  [ADDR_BITS:0] rd_gray;
    wire [ADDR_BITS:0] wr_gray_at_rd;

    // write side
    // the pointer after a write and both full flags are formed from registers,
    // so the late write enable only selects between them
    wire               write = wr_en && !wr_full;
    wire [ADDR_BITS:0] wr_binary_more = wr_binary + 1'b1;
    wire [ADDR_BITS:0] wr_gray_more = wr_binary_more ^ (wr_binary_more >> 1);

    soe_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
        .clk(wr_clk),
        .d(rd_gray),
        .q(rd_gray_at_wr)
    );

    // full when the write pointer is one lap ahead: the two top gray bits differ
    wire [ADDR_BITS:0] full_pattern = rd_gray_at_wr ^ {2'b11, {(ADDR_BITS - 1){1'b0}}};

    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            wr_binary <= {(ADDR_BITS + 1){1'b0}};
            wr_gray <= {(ADDR_BITS + 1){1'b0}};
            wr_full <= 1'b0;
        end else if (write) begin
            wr_binary <= wr_binary_more;
            wr_gray <= wr_gray_more;
            wr_full <= (wr_gray_more == full_pattern);
        end else begin
            wr_full <= (wr_gray == full_pattern);
        end
    end

    always @(posedge wr_clk) begin
        if (write) begin
            storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    // read side
    wire               read = rd_en && !rd_empty;
    wire [ADDR_BITS:0] rd_binary_more = rd_binary + 1'b1;
    wire [ADDR_BITS:0] rd_gray_more = rd_binary_more ^ (rd_binary_more >> 1);

    soe_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
        .clk(rd_clk),
        .d(wr_gray),
        .q(wr_gray_at_rd)
    );

    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            rd_binary <= {(ADDR_BITS + 1){1'b0}};
            rd_gray <= {(ADDR_BITS + 1){1'b0}};
            rd_empty <= 1'b1;
        end else if (read) begin
            rd_binary <= rd_binary_more;
            rd_gray <= rd_gray_more;
            rd_empty <= (rd_gray_more == wr_gray_at_rd);
        end else begin
            rd_empty <= (rd_gray == wr_gray_at_rd);
        end
    end

    // the entry under the read pointer was written at least two read edges ago
    assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

endmodule
