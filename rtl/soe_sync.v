module soe_sync #(
    parameter WIDTH = 1,
    parameter FALLING_EDGE = 0
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    generate
        if (FALLING_EDGE) begin : g_edge
            always @(negedge clk) begin
                stage1 <= d;
                stage2 <= stage1;
            end
        end else begin : g_edge
            always @(posedge clk) begin
                stage1 <= d;
                stage2 <= stage1;
            end
        end
    endgenerate

    assign q = stage2;

endmodule
