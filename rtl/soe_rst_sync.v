// Reset synchronizer. The first stage is cleared by the pin, so that a pulse shorter than a
// clock period is still taken; the second stage only samples the first on the clock. The output
// therefore falls and rises just after a clock edge, and every register and every logic term of
// the domain sees the assertion at the same edge. Only the second stage can see the first change
// inside its window, and it has the rest of the cycle to settle before a register reads it.
module soe_rst_sync (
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
        end else begin
            stage1 <= 1'b1;
        end
    end

    always @(posedge clk) begin
        stage2 <= stage1;
    end

    assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
