module soe_readout #(
    parameter LANES = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             egress_rst_n,

    input  wire             swap_fire,
    input  wire [8:0]       frame_words,
    output wire             read_drained,

    output wire             rd_en,
    output wire             rd_half,
    output wire [7:0]       rd_addr,
    input  wire             rd_valid,
    input  wire [255:0]     rd_data,

    output reg  [LANES-1:0] word_valid,
    output reg  [255:0]     word_data,
    output reg  [31:0]      word_map,
    output reg  [7:0]       word_index,
    output reg  [15:0]      word_frame,
    output reg              word_first,
    output reg              word_last,
    output reg  [3:0]       word_count,
    input  wire [LANES-1:0] word_pop
);

    // must match the queue depth in soe_lane
    localparam [2:0] DEPTH = (LANES == 1) ? 3'd6 : (LANES == 2) ? 3'd3 : 3'd2;
    localparam [31:0] LAST_LANE = LANES - 1;

    wire clear = ~rst_n | ~egress_rst_n;

    // bank-select replica
    (* keep *) reg active_half;

    always @(posedge clk) begin
        if (!rst_n)
            active_half <= 1'b0;
        else
            active_half <= active_half ^ swap_fire;
    end

    // frame counter, at all ones so that the first swap gives frame 0
    reg [15:0] frame_number;

    always @(posedge clk) begin
        if (!rst_n)
            frame_number <= 16'hFFFF;
        else if (swap_fire)
            frame_number <= frame_number + 16'd1;
    end

    // read sequencer
    reg [8:0] remaining;
    reg [7:0] address;
    reg [1:0] lane_select;
    reg [2:0] slot;
    reg [2:0] credit [0:LANES-1];

    wire [3:0] has_credit;
    wire       issue = (remaining != 9'd0) & has_credit[lane_select];

    assign rd_en = issue;
    assign rd_half = ~active_half;
    assign rd_addr = address;
    assign read_drained = remaining == 9'd0;

    always @(posedge clk) begin
        if (clear) begin
            remaining <= 9'd0;
        end else if (swap_fire) begin
            remaining <= frame_words;
            address <= 8'd0;
            lane_select <= 2'd0;
            slot <= 3'd0;
        end else if (issue) begin
            remaining <= remaining - 9'd1;
            address <= address + 8'd1;
            lane_select <= (lane_select == LAST_LANE[1:0]) ? 2'd0 : lane_select + 2'd1;
            if (lane_select == LAST_LANE[1:0])
                slot <= slot + 3'd1;
        end
    end

    // packet boundaries of the lane that takes this word
    reg [3:0] packet_words;
    integer   ahead;

    always @(*) begin
        packet_words = 4'd0;
        for (ahead = 0; ahead < 8; ahead = ahead + 1) begin
            if ({23'd0, remaining} > ahead * LANES)
                packet_words = packet_words + 4'd1;
        end
    end

    wire packet_last = (slot == 3'd7) | ({23'd0, remaining} <= LANES);

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_credit
            always @(posedge clk) begin
                if (clear)
                    credit[lane] <= DEPTH;
                else
                    credit[lane] <= credit[lane] - {2'd0, issue & (lane_select == lane)} + {2'd0, word_pop[lane]};
            end

            assign has_credit[lane] = credit[lane] != 3'd0;
        end

        if (LANES < 4) begin : gen_absent
            assign has_credit[3:LANES] = {(4-LANES){1'b0}};
        end
    endgenerate

    // sideband for the three cycles of the frame store read
    localparam SIDE = 2 + 8 + 16 + 1 + 1 + 1 + 4;

    reg [SIDE-1:0] side [0:2];
    reg [2:0]      side_valid;

    always @(posedge clk) begin
        side[0] <= {lane_select, address, frame_number, address == 8'd0, slot == 3'd0, packet_last, packet_words};
        side[1] <= side[0];
        side[2] <= side[1];
    end

    always @(posedge clk) begin
        if (clear)
            side_valid <= 3'd0;
        else
            side_valid <= {side_valid[1:0], issue};
    end

    // difference with the previous word and byte map
    wire         take = rd_valid & side_valid[2];
    wire [1:0]   take_lane = side[2][SIDE-1 -: 2];
    wire         frame_start = side[2][6];
    reg  [255:0] previous;
    wire [255:0] difference = rd_data ^ (frame_start ? 256'd0 : previous);
    integer      byte_index;

    always @(posedge clk) begin
        if (take)
            previous <= rd_data;
        word_data <= difference;
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            word_map[byte_index] <= |difference[8*byte_index +: 8];
        end
        {word_index, word_frame} <= side[2][SIDE-3 -: 24];
        {word_first, word_last, word_count} <= side[2][5:0];
    end

    always @(posedge clk) begin
        if (clear)
            word_valid <= {LANES{1'b0}};
        else
            word_valid <= take ? ({{(LANES-1){1'b0}}, 1'b1} << take_lane) : {LANES{1'b0}};
    end

endmodule
