module soe_assembler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         swap_fire,
    input  wire [8:0]   frame_words,

    input  wire         word_valid,
    input  wire [255:0] word_data,

    output reg          frame_done,
    output wire         frame_done_next,
    output wire         frame_start,
    output wire [8:0]   frame_words_out,

    output wire         wr_en,
    output wire         wr_half,
    output wire [7:0]   wr_addr,
    output wire [255:0] wr_data
);

    (* keep *) reg active_half;
    reg [8:0] count;

    // frame_words arrives clamped to 1..256. both outcomes of this cycle's word
    // are compared ahead, so word_valid only picks one of them.
    wire at_limit = count >= frame_words;
    wire near_limit = ({1'b0, count} + 10'd1) >= {1'b0, frame_words};

    wire [8:0] count_next = count + {8'd0, word_valid};

    // complete stays set until the swap edge, even if FRAME_WORDS is raised meanwhile
    assign frame_done_next = ~swap_fire & (frame_done | at_limit | (word_valid & near_limit));

    always @(posedge clk) begin
        if (!rst_n) begin
            active_half <= 1'b0;
            count <= 9'd0;
            frame_done <= 1'b0;
        end else begin
            active_half <= active_half ^ swap_fire;
            count <= swap_fire ? 9'd0 : count_next;
            frame_done <= frame_done_next;
        end
    end

    assign frame_start = count == 9'd0;
    assign frame_words_out = count;

    assign wr_en = word_valid;
    assign wr_half = active_half;
    assign wr_addr = count[7:0];
    assign wr_data = word_data;

endmodule
