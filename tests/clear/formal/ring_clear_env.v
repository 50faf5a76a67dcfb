module ring_clear_env (
    input  wire [1:0] reset_edges,
    input  wire       clk_ring,
    input  wire       clk_core,
    input  wire       ring_rst_n,
    output wire       power_up,
    output wire       reset_done
);

    reg       clk_ring_before;
    reg       clk_core_before;
    reg       ring_rst_n_before;
    reg [1:0] low_edges = 2'd0;
    reg [1:0] ring_edges = 2'd0;
    reg [1:0] ring_edges_second = 2'd0;
    reg       released = 1'b0;

    wire ring_rise = clk_ring && !clk_ring_before;
    wire core_rise = clk_core && !clk_core_before;

    assign power_up = $initstate;

    always @($global_clock) begin
        clk_ring_before <= clk_ring;
        clk_core_before <= clk_core;
        ring_rst_n_before <= ring_rst_n;
    end

    // no edge in the first step
    // The sampled clocks of the design are free in the first step, so both clocks start low and
    // the first edge of either comes later, from a state that is free anyway.
    always @* begin
        if (power_up) begin
            assume (!clk_ring);
            assume (!clk_core);
        end
    end

    // ring reset pulse
    // A pulse lasts three clk_ring edges, which is 30 ns at 10 ns a period. An edge in the step of
    // the fall counts, because the design takes it as the edge just before the assertion, and the
    // pulse may then end at the third edge after it. An edge in the step of the rise does not
    // count, because the synchronizer takes it as the first edge after the release. The first
    // pulse always lasts three edges, and reset_edges bounds the later ones.
    always @($global_clock) begin
        if (ring_rst_n) begin
            low_edges <= 2'd0;
        end else if (ring_rise && low_edges != 2'd3) begin
            low_edges <= low_edges + 2'd1;
        end
    end

    wire release = !power_up && ring_rst_n && !ring_rst_n_before;

    always @* begin
        if (release) begin
            assume (low_edges >= (released ? reset_edges : 2'd3));
        end
    end

    // end of the first ring reset
    always @($global_clock) begin
        if (release) begin
            released <= 1'b1;
        end
    end

    assign reset_done = released || release;

    // clk_core during the pulse
    // clk_core stops for at most 10.97 ns in a rate switch and otherwise rises every 1.25 ns at
    // the most, so it rises at least twice strictly between two edges of clk_ring two periods
    // apart. The core side's synchronizer needs two rises to take the reset into its registers.
    // The rule is laid only on edge pairs inside the pulse, because the specification asks for a
    // running clk_core only there.
    always @* begin
        if (ring_rise && !ring_rst_n && low_edges >= 2'd2) begin
            assume (ring_edges_second < 2'd2);
        end
    end

    always @($global_clock) begin
        if (core_rise) begin
            ring_edges <= {1'b0, ring_rise};
            ring_edges_second <= (ring_rise && ring_edges != 2'd3) ? ring_edges + 2'd1 : ring_edges;
        end else if (ring_rise) begin
            if (ring_edges != 2'd3)
                ring_edges <= ring_edges + 2'd1;
            if (ring_edges_second != 2'd3)
                ring_edges_second <= ring_edges_second + 2'd1;
        end
    end

endmodule
