module soe_packetizer #(
    parameter LANES = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [7:0]           vc_mask,

    input  wire [LANES-1:0]     lane_valid,
    input  wire [LANES*128-1:0] lane_flit,
    input  wire [LANES-1:0]     lane_last,
    input  wire [LANES*16-1:0]  lane_frame,
    input  wire [LANES*8-1:0]   lane_index,
    input  wire [LANES*4-1:0]   lane_count,
    output wire [LANES-1:0]     lane_pop,

    output wire                 push_valid,
    output reg  [127:0]         push_flit,
    output reg                  push_last,
    output wire [2:0]           push_vc,
    output reg  [7:0]           credit_take,
    input  wire                 push_full,
    input  wire [7:0]           credit_ok
);

    // everything from credit_ok and push_full to the push outputs is one
    // combinational path that continues into the egress FIFO write, so the
    // phase, the vc and the lane order are all kept one-hot.
    reg  [LANES-1:0] in_header;
    reg  [LANES-1:0] in_payload;
    reg  [LANES-1:0] in_trailer;
    reg  [7:0]       vc_hot [0:LANES-1];
    reg  [7:0]       vc_after [0:LANES-1];
    reg  [31:0]      crc [0:LANES-1];
    reg  [LANES-1:0] beaten_by [0:LANES-1];

    wire [LANES-1:0] ready;
    wire [LANES-1:0] grant;
    wire [127:0]     candidate [0:LANES-1];
    wire [7:0]       take_hot [0:LANES-1];

    genvar lane;
    genvar other;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            wire [7:0] own_vcs;
            genvar vc;
            for (vc = 0; vc < 8; vc = vc + 1) begin : gen_vc
                assign own_vcs[vc] = (vc % LANES) == lane;
            end

            // round-robin vc choice for a header
            wire [7:0] open_vcs = vc_mask & credit_ok & own_vcs;
            wire [7:0] open_after = open_vcs & vc_after[lane];
            wire [7:0] search = (open_after != 8'd0) ? open_after : open_vcs;
            wire [7:0] pick_hot = search & ~(search - 8'd1);

            wire vc_ready = (credit_ok & vc_hot[lane]) != 8'd0;

            assign ready[lane] = rst_n & ~push_full & ((in_header[lane] & lane_valid[lane] & (open_vcs != 8'd0)) |
                                                       (in_payload[lane] & lane_valid[lane] & vc_ready) |
                                                       (in_trailer[lane] & vc_ready));

            assign take_hot[lane] = in_header[lane] ? pick_hot : vc_hot[lane];

            assign grant[lane] = ready[lane] & ((ready & beaten_by[lane]) == {LANES{1'b0}});

            assign lane_pop[lane] = grant[lane] & in_payload[lane];

            wire [127:0] header = {72'd0, LANES[7:0], 4'd0, lane_count[4*lane +: 4], lane_index[8*lane +: 8], lane_frame[16*lane +: 16], lane[7:0], 8'h50};
            wire [127:0] trailer = {96'd0, ~crc[lane]};

            assign candidate[lane] = in_header[lane] ? header : in_trailer[lane] ? trailer : lane_flit[128*lane +: 128];

            // crc of the flit on offer, kept only when it is pushed
            wire [31:0] crc_next;

            soe_crc32 u_crc (
                .crc_in  (in_header[lane] ? 32'hFFFFFFFF : crc[lane]),
                .data    (candidate[lane]),
                .crc_out (crc_next)
            );

            always @(posedge clk) begin
                if (grant[lane])
                    crc[lane] <= crc_next;
            end

            // packet sequence
            always @(posedge clk) begin
                if (!rst_n) begin
                    in_header[lane] <= 1'b1;
                    in_payload[lane] <= 1'b0;
                    in_trailer[lane] <= 1'b0;
                end else if (grant[lane]) begin
                    in_header[lane] <= in_trailer[lane];
                    in_payload[lane] <= in_header[lane] | (in_payload[lane] & ~lane_last[lane]);
                    in_trailer[lane] <= in_payload[lane] & lane_last[lane];
                end
            end

            // the search for the next header starts above the vc of the last
            // packet, so vc_after holds every bit above that vc.
            always @(posedge clk) begin
                if (!rst_n) begin
                    vc_hot[lane] <= 8'h80;
                    vc_after[lane] <= 8'h00;
                end else if (grant[lane] && in_header[lane]) begin
                    vc_hot[lane] <= pick_hot;
                    vc_after[lane] <= ~((pick_hot << 1) - 8'd1);
                end
            end

            // lane order, the granted lane goes last
            for (other = 0; other < LANES; other = other + 1) begin : gen_order
                always @(posedge clk) begin
                    if (!rst_n)
                        beaten_by[lane][other] <= other < lane;
                    else if (push_valid)
                        beaten_by[lane][other] <= (grant[lane] | beaten_by[lane][other]) & ~grant[other] & (other != lane);
                end
            end
        end
    endgenerate

    // push mux
    assign push_valid = ready != {LANES{1'b0}};

    integer source;

    always @(*) begin
        push_flit = 128'd0;
        push_last = 1'b0;
        credit_take = 8'd0;
        for (source = 0; source < LANES; source = source + 1) begin
            if (grant[source]) begin
                push_flit = push_flit | candidate[source];
                push_last = push_last | in_trailer[source];
                credit_take = credit_take | take_hot[source];
            end
        end
    end

    assign push_vc[0] = credit_take[1] | credit_take[3] | credit_take[5] | credit_take[7];
    assign push_vc[1] = credit_take[2] | credit_take[3] | credit_take[6] | credit_take[7];
    assign push_vc[2] = credit_take[4] | credit_take[5] | credit_take[6] | credit_take[7];

endmodule
