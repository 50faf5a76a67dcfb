module soe_force_bus (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        swap_fire,

    input  wire        fb_capture,
    output reg         fb_valid,
    output reg  [63:0] fb_value,
    output reg  [63:0] fb_mask,

    output wire        rd_en,
    output wire        rd_half,
    output wire [8:0]  rd_index,
    input  wire        rd_valid,
    input  wire [63:0] rd_value,
    input  wire [63:0] rd_mask
);

    (* keep *) reg active_half;
    reg       capture;
    reg [8:0] pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            active_half <= 1'b0;
            capture <= 1'b0;
            pointer <= 9'd0;
        end else begin
            active_half <= active_half ^ swap_fire;
            capture <= fb_capture;
            if (swap_fire) begin
                pointer <= 9'd0;
            end else if (capture && !pointer[8]) begin
                pointer <= pointer + 9'd1;
            end
        end
    end

    // the registered strobe is the macro chip enable
    assign rd_en = capture;
    assign rd_half = active_half;
    assign rd_index = pointer;

    // transport and port registers
    reg        transport_valid;
    reg [63:0] transport_value;
    reg [63:0] transport_mask;

    always @(posedge clk) begin
        if (!rst_n) begin
            transport_valid <= 1'b0;
        end else begin
            transport_valid <= rd_valid;
        end
    end

    always @(posedge clk) begin
        transport_value <= rd_value;
        transport_mask <= rd_mask;
    end

    // value and mask are cleared with the valid so that they are zero from the first reset edge
    wire port_load = transport_valid & rst_n;

    always @(posedge clk) begin
        fb_valid <= port_load;
        fb_value <= transport_value & {64{port_load}};
        fb_mask <= transport_mask & {64{port_load}};
    end

endmodule
