module soe_swap_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  st_ack,
    output reg  [7:0]  st_req,
    input  wire [7:0]  stop_mask,
    input  wire        frame_done,
    input  wire        read_drained,
    input  wire        force_idle,
    output reg         force_hold,
    output wire        swap_fire,
    output reg  [31:0] swap_count
);

    wire [7:0] ack;
    reg  [7:0] request_mask;
    reg        pending;
    reg        closing;

    soe_sync #(.WIDTH(8)) u_ack_sync (
        .clk(clk),
        .d(st_ack),
        .q(ack)
    );

    // the last swap's domains must have dropped their acknowledgments, and so
    // must any domain newly enabled in stop_mask
    wire acks_clear = ((ack & (stop_mask | request_mask)) == 8'd0);
    wire ready = frame_done && read_drained && acks_clear;

    // force_hold is raised one edge before force_idle is trusted, so the force
    // receiver cannot start a packet in the same cycle as the requests rise
    wire raise = force_hold && !pending && !closing && force_idle && acks_clear;

    // straight from the second synchronizer stage, so every replica loads at the next edge
    assign swap_fire = pending && ((ack & request_mask) == request_mask);

    always @(posedge clk) begin
        if (!rst_n) begin
            force_hold <= 1'b0;
            pending <= 1'b0;
            closing <= 1'b0;
            st_req <= 8'd0;
            request_mask <= 8'd0;
        end else begin
            if (closing) begin
                force_hold <= 1'b0;
            end else if (ready) begin
                force_hold <= 1'b1;
            end

            if (raise) begin
                pending <= 1'b1;
                st_req <= stop_mask;
                request_mask <= stop_mask;
            end else if (swap_fire) begin
                pending <= 1'b0;
            end else if (!pending) begin
                st_req <= 8'd0;
            end

            closing <= swap_fire;
        end
    end

    // the increment comes from a register, so swap_fire only selects it.
    // swaps are at least three cycles apart, which gives swap_next time to settle.
    reg [31:0] swap_next;

    always @(posedge clk) begin
        swap_next <= swap_count + 32'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            swap_count <= 32'd0;
        end else if (swap_fire) begin
            swap_count <= swap_next;
        end
    end

endmodule
