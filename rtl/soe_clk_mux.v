module soe_clk_mux (
    input  wire pll_hi,
    input  wire pll_lo,
    input  wire clk_sel,
    input  wire core_rst_n,
    input  wire scan_mode,
    input  wire scan_clk,
    input  wire clk_link,
    input  wire clk_ring,
    output wire clk_core,
    output wire clk_link_root,
    output wire clk_ring_root
);

    wire rst_hi_n;
    wire rst_lo_n;
    wire sel_hi;
    wire sel_lo;
    wire turn_lo_at_hi;
    wire turn_hi_at_lo;
    wire park_at_hi;
    wire park_ack_at_lo;
    wire gated_hi;
    wire gated_lo;
    wire gated_hi_n;
    wire gated_lo_n;
    wire clk_mux;
    wire scan_mode_n;

    reg reset_hi_n;
    reg reset_lo_n;
    reg enable_hi;
    reg enable_lo;
    reg turn_hi;
    reg turn_lo;
    reg park_lo;
    reg park_ack_hi;

    // branch resets
    soe_rst_sync_async u_rst_sync_hi (
        .clk(pll_hi),
        .rst_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(rst_hi_n)
    );

    soe_rst_sync_async u_rst_sync_lo (
        .clk(pll_lo),
        .rst_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(rst_lo_n)
    );

    // The branch synchronizers clear both stages with the pin, so their outputs fall at any
    // point of the cycle. Each branch retimes its own on the falling edge, so that every
    // register of the branch sees the assertion at the same edge.
    always @(negedge pll_hi)
        reset_hi_n <= rst_hi_n;

    always @(negedge pll_lo)
        reset_lo_n <= rst_lo_n;

    // pll_hi branch
    soe_sync #(.WIDTH(1), .FALLING_EDGE(1)) u_sel_sync_hi (
        .clk(pll_hi),
        .d(clk_sel),
        .q(sel_hi)
    );

    soe_sync #(.WIDTH(1), .FALLING_EDGE(1)) u_turn_sync_hi (
        .clk(pll_hi),
        .d(turn_lo),
        .q(turn_lo_at_hi)
    );

    soe_sync #(.WIDTH(1), .FALLING_EDGE(1)) u_park_sync_hi (
        .clk(pll_hi),
        .d(park_lo),
        .q(park_at_hi)
    );

    // pll_hi holds the turn while both turn toggles agree
    wire holds_hi = (turn_hi == turn_lo_at_hi);

    // core reset asks for pll_hi
    wire leave_hi = sel_hi & reset_hi_n;

    // While pll_lo is parked with its gate closed, pll_hi takes the turn from a known value.
    // This is also what clears an unknown power-up state.
    always @(negedge pll_hi) begin
        if (park_at_hi) begin
            enable_hi <= 1'b1;
            turn_hi <= 1'b0;
        end else if (holds_hi) begin
            if (!leave_hi) begin
                enable_hi <= 1'b1;
            end else if (enable_hi) begin
                enable_hi <= 1'b0;
            end else begin
                turn_hi <= ~turn_hi;
            end
        end else begin
            enable_hi <= 1'b0;
        end
    end

    // park acknowledge, low in reset
    always @(negedge pll_hi)
        park_ack_hi <= park_at_hi & reset_hi_n;

    // pll_lo branch
    soe_sync #(.WIDTH(1), .FALLING_EDGE(1)) u_sel_sync_lo (
        .clk(pll_lo),
        .d(clk_sel),
        .q(sel_lo)
    );

    soe_sync #(.WIDTH(1), .FALLING_EDGE(1)) u_turn_sync_lo (
        .clk(pll_lo),
        .d(turn_hi),
        .q(turn_hi_at_lo)
    );

    soe_sync #(.WIDTH(1), .FALLING_EDGE(1)) u_park_ack_sync_lo (
        .clk(pll_lo),
        .d(park_ack_hi),
        .q(park_ack_at_lo)
    );

    wire holds_lo = (turn_lo != turn_hi_at_lo);

    // In reset and while parked, pll_lo keeps its gate closed and copies the pll_hi toggle, so
    // it hands back a turn it holds and never takes one.
    wire returns_lo = !reset_lo_n | park_lo;

    always @(negedge pll_lo) begin
        if (returns_lo) begin
            enable_lo <= 1'b0;
            turn_lo <= turn_hi_at_lo;
        end else if (holds_lo) begin
            if (sel_lo) begin
                enable_lo <= 1'b1;
            end else if (enable_lo) begin
                enable_lo <= 1'b0;
            end else begin
                turn_lo <= ~turn_lo;
            end
        end else begin
            enable_lo <= 1'b0;
        end
    end

    // park handshake
    wire unpark_lo = reset_lo_n & park_ack_at_lo & !turn_hi_at_lo & !turn_lo;

    always @(negedge pll_lo)
        park_lo <= (!reset_lo_n & !park_ack_at_lo) | (park_lo & !unpark_lo);

    // branch gates
    soe_clock_gate #(.SLVT(1)) u_gate_hi (
        .clk(pll_hi),
        .enable(enable_hi),
        .test_enable(1'b0),
        .gated_clk(gated_hi)
    );

    soe_clock_gate #(.SLVT(1)) u_gate_lo (
        .clk(pll_lo),
        .enable(enable_lo),
        .test_enable(1'b0),
        .gated_clk(gated_lo)
    );

    // matched inverting combine, so rising and falling edges see the same stage count
    INVx2_ASAP7_75t_SL u_inv_hi (
        .A(gated_hi),
        .Y(gated_hi_n)
    );

    INVx2_ASAP7_75t_SL u_inv_lo (
        .A(gated_lo),
        .Y(gated_lo_n)
    );

    NAND2x2_ASAP7_75t_SL u_nand (
        .A(gated_hi_n),
        .B(gated_lo_n),
        .Y(clk_mux)
    );

    // root test muxes
    assign scan_mode_n = ~scan_mode;

    AO22x2_ASAP7_75t_SL u_test_mux (
        .A1(clk_mux),
        .A2(scan_mode_n),
        .B1(scan_clk),
        .B2(scan_mode),
        .Y(clk_core)
    );

    AO22x2_ASAP7_75t_SL u_test_mux_link (
        .A1(clk_link),
        .A2(scan_mode_n),
        .B1(scan_clk),
        .B2(scan_mode),
        .Y(clk_link_root)
    );

    AO22x2_ASAP7_75t_SL u_test_mux_ring (
        .A1(clk_ring),
        .A2(scan_mode_n),
        .B1(scan_clk),
        .B2(scan_mode),
        .Y(clk_ring_root)
    );

endmodule
