// Reset synchronizer of the glitch-free mux: both stages are cleared by the pin, so the output
// falls with it. Each mux branch retimes the output on its own falling edge before any of its
// registers reads it.
module soe_rst_sync_async (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
