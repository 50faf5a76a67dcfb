module soe_clock_gate #(
    parameter SLVT = 0
) (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    generate
        if (SLVT) begin : g_cell
            ICGx1_ASAP7_75t_SL u_icg (
                .CLK(clk),
                .ENA(enable),
                .SE(test_enable),
                .GCLK(gated_clk)
            );
        end else begin : g_cell
            ICGx1_ASAP7_75t_R u_icg (
                .CLK(clk),
                .ENA(enable),
                .SE(test_enable),
                .GCLK(gated_clk)
            );
        end
    endgenerate

endmodule
