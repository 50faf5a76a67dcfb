module soe_lane #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire [255:0] in_data,
    input  wire [31:0]  in_map,
    input  wire [7:0]   in_index,
    input  wire [15:0]  in_frame,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [3:0]   in_count,
    output wire         in_pop,

    output reg          out_valid,
    output reg  [127:0] out_flit,
    output reg          out_last,
    output reg  [15:0]  out_frame,
    output reg  [7:0]   out_index,
    output reg  [3:0]   out_count,
    input  wire         out_pop
);

    // readout holds one credit per queue entry and sees a pop six cycles after
    // the read that used the credit, so a lane fed every LANES cycles needs
    // ceil(6 / LANES) entries to take one word per cycle in total.
    localparam DEPTH = (LANES == 1) ? 6 : (LANES == 2) ? 3 : 2;
    localparam POINTER = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
    localparam [31:0] LAST_ENTRY = DEPTH - 1;
    localparam INFO = 28;
    localparam ENTRY = 256 + 32 + 2 + INFO;

    // one level of the compaction network. a byte whose shift has bit level set
    // moves down by 2**level bytes. moving bytes in order of ascending shift bit
    // never lands two nonzero bytes on one position, and zero bytes carry zero
    // data and zero shift, so the merge is a plain OR.
    function automatic [255:0] compact_data(input [255:0] data, input [159:0] shift, input integer level);
        integer position;
        integer source;
        begin
            for (position = 0; position < 32; position = position + 1) begin
                source = position + (1 << level);
                compact_data[8*position +: 8] = shift[5*position + level] ? 8'd0 : data[8*position +: 8];
                if (source < 32 && shift[5*source + level])
                    compact_data[8*position +: 8] = compact_data[8*position +: 8] | data[8*source +: 8];
            end
        end
    endfunction

    function automatic [159:0] compact_shift(input [159:0] shift, input integer level);
        integer position;
        integer source;
        begin
            for (position = 0; position < 32; position = position + 1) begin
                source = position + (1 << level);
                compact_shift[5*position +: 5] = shift[5*position + level] ? 5'd0 : shift[5*position +: 5];
                if (source < 32 && shift[5*source + level])
                    compact_shift[5*position +: 5] = compact_shift[5*position +: 5] | shift[5*source +: 5];
            end
        end
    endfunction

    // input queue
    reg [ENTRY-1:0] queue [0:DEPTH-1];
    reg [POINTER-1:0] queue_write;
    reg [POINTER-1:0] queue_read;
    reg [2:0]       queue_count;

    wire            advance;
    wire            queue_take = advance & (queue_count != 3'd0);

    assign in_pop = queue_take;

    always @(posedge clk) begin
        if (in_valid)
            queue[queue_write] <= {in_data, in_map, in_first, in_last, in_frame, in_index, in_count};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 0;
            queue_read <= 0;
            queue_count <= 3'd0;
        end else begin
            if (in_valid)
                queue_write <= (queue_write == LAST_ENTRY[POINTER-1:0]) ? 0 : queue_write + 1'b1;
            if (queue_take)
                queue_read <= (queue_read == LAST_ENTRY[POINTER-1:0]) ? 0 : queue_read + 1'b1;
            queue_count <= queue_count + {2'd0, in_valid} - {2'd0, queue_take};
        end
    end

    wire [ENTRY-1:0] head = queue[queue_read];

    // zero counts per 8-byte group
    reg         s1_valid;
    reg [255:0] s1_data;
    reg [31:0]  s1_map;
    reg         s1_first;
    reg         s1_last;
    reg [INFO-1:0] s1_info;
    reg [95:0]  s1_inner;
    reg [15:0]  s1_group;

    reg [95:0]  inner_zeros;
    reg [15:0]  group_zeros;
    reg [3:0]   running;
    integer     group_byte;

    always @(*) begin
        running = 4'd0;
        for (group_byte = 0; group_byte < 32; group_byte = group_byte + 1) begin
            if (group_byte % 8 == 0)
                running = 4'd0;
            inner_zeros[3*group_byte +: 3] = running[2:0];
            running = running + {3'd0, ~head[ENTRY-256-32+group_byte]};
            if (group_byte % 8 == 7)
                group_zeros[4*(group_byte/8) +: 4] = running;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s1_data <= head[ENTRY-1 -: 256];
            s1_map <= head[ENTRY-257 -: 32];
            s1_first <= head[INFO+1];
            s1_last <= head[INFO];
            s1_info <= head[INFO-1:0];
            s1_inner <= inner_zeros;
            s1_group <= group_zeros;
        end
    end

    // shift of every nonzero byte and record length
    reg         s2_valid;
    reg [255:0] s2_data;
    reg [31:0]  s2_map;
    reg         s2_first;
    reg         s2_last;
    reg [INFO-1:0] s2_info;
    reg [159:0] s2_shift;
    reg [5:0]   s2_length;

    reg [23:0]  group_base;
    reg [159:0] byte_shift;
    reg [5:0]   zero_total;
    integer     byte_index;

    always @(*) begin
        group_base[5:0] = 6'd0;
        group_base[11:6] = {2'd0, s1_group[3:0]};
        group_base[17:12] = {2'd0, s1_group[3:0]} + {2'd0, s1_group[7:4]};
        group_base[23:18] = {2'd0, s1_group[3:0]} + {2'd0, s1_group[7:4]} + {2'd0, s1_group[11:8]};
        zero_total = group_base[23:18] + {2'd0, s1_group[15:12]};
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            byte_shift[5*byte_index +: 5] = s1_map[byte_index] ? (group_base[6*(byte_index/8) +: 5] + {2'd0, s1_inner[3*byte_index +: 3]}) : 5'd0;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s2_data <= s1_data;
            s2_map <= s1_map;
            s2_first <= s1_first;
            s2_last <= s1_last;
            s2_info <= s1_info;
            s2_shift <= byte_shift;
            s2_length <= 6'd36 - zero_total;
        end
    end

    // compaction by 1, 2 and 4 bytes
    reg         s3_valid;
    reg [255:0] s3_data;
    reg [31:0]  s3_map;
    reg         s3_first;
    reg         s3_last;
    reg [INFO-1:0] s3_info;
    reg [63:0]  s3_shift;
    reg [5:0]   s3_length;

    wire [159:0] shift_1 = compact_shift(s2_shift, 0);
    wire [159:0] shift_2 = compact_shift(shift_1, 1);
    wire [159:0] shift_4 = compact_shift(shift_2, 2);
    wire [255:0] data_1 = compact_data(s2_data, s2_shift, 0);
    wire [255:0] data_2 = compact_data(data_1, shift_1, 1);
    wire [255:0] data_4 = compact_data(data_2, shift_2, 2);

    reg [63:0]   upper_shift;
    integer      upper_position;

    always @(*) begin
        for (upper_position = 0; upper_position < 32; upper_position = upper_position + 1) begin
            upper_shift[2*upper_position +: 2] = shift_4[5*upper_position + 3 +: 2];
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s3_data <= data_4;
            s3_map <= s2_map;
            s3_first <= s2_first;
            s3_last <= s2_last;
            s3_info <= s2_info;
            s3_shift <= upper_shift;
            s3_length <= s2_length;
        end
    end

    // compaction by 8 and 16 bytes
    reg         s4_valid;
    reg [255:0] s4_data;
    reg [31:0]  s4_map;
    reg         s4_first;
    reg         s4_last;
    reg [INFO-1:0] s4_info;
    reg [5:0]   s4_length;

    reg [159:0]  upper_field;
    integer      field_position;

    always @(*) begin
        upper_field = 160'd0;
        for (field_position = 0; field_position < 32; field_position = field_position + 1) begin
            upper_field[5*field_position + 3 +: 2] = s3_shift[2*field_position +: 2];
        end
    end

    wire [159:0] shift_8 = compact_shift(upper_field, 3);
    wire [255:0] data_8 = compact_data(s3_data, upper_field, 3);
    wire [255:0] data_16 = compact_data(data_8, shift_8, 4);

    always @(posedge clk) begin
        if (advance) begin
            s4_data <= data_16;
            s4_map <= s3_map;
            s4_first <= s3_first;
            s4_last <= s3_last;
            s4_info <= s3_info;
            s4_length <= s3_length;
        end
    end

    // stream placement
    // the ring holds eight flits. a record spans at most four slots from the
    // slot of the write pointer, so a record is placed only while that slot is
    // at most four ahead of the read slot. the check is one slot pessimistic
    // when the write pointer is flit aligned.
    reg [7:0]   write_pointer;
    reg [3:0]   read_slot;

    wire [3:0]  slots_ahead = write_pointer[7:4] - read_slot;
    wire        room = slots_ahead <= 4'd4;
    wire        place = s4_valid & room;

    assign advance = ~s4_valid | room;

    wire [5:0]  window_end = {2'd0, write_pointer[3:0]} + s4_length;
    wire [6:0]  window_end_up = {{1'b0, window_end[5:4]} + {2'd0, |window_end[3:0]}, 4'd0};
    wire [6:0]  window_stop = s4_last ? window_end_up : {1'b0, window_end};
    wire [1:0]  window_top = window_stop[5:4] - {1'b0, window_stop[3:0] == 4'd0};

    // ring write
    reg         s5_valid;
    reg [287:0] s5_record;
    reg [3:0]   s5_offset;
    reg [2:0]   s5_slot;
    reg [6:0]   s5_stop;
    reg [1:0]   s5_top;
    reg [3:0]   s5_end_slot;
    reg         s5_first;
    reg         s5_last;
    reg [INFO-1:0] s5_info;

    always @(posedge clk) begin
        s5_record <= {s4_data, s4_map};
        s5_offset <= write_pointer[3:0];
        s5_slot <= write_pointer[6:4];
        s5_stop <= window_stop;
        s5_top <= window_top;
        s5_end_slot <= write_pointer[7:4] + {1'b0, window_stop[6:4]};
        s5_first <= s4_first;
        s5_last <= s4_last;
        s5_info <= s4_info;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            write_pointer <= 8'd0;
        end else begin
            if (advance) begin
                s1_valid <= queue_count != 3'd0;
                s2_valid <= s1_valid;
                s3_valid <= s2_valid;
                s4_valid <= s3_valid;
            end
            s5_valid <= place;
            if (place)
                write_pointer <= {write_pointer[7:4], 4'd0} + {1'b0, window_stop};
        end
    end

    wire [511:0] window_data = {224'd0, s5_record} << {s5_offset, 3'd0};

    reg [63:0]  window_mask;
    integer     window_byte;

    always @(*) begin
        for (window_byte = 0; window_byte < 64; window_byte = window_byte + 1) begin
            window_mask[window_byte] = (window_byte >= s5_offset) && (window_byte < s5_stop);
        end
    end

    reg [127:0]    ring [0:7];
    reg [7:0]      ring_last;
    reg [INFO-1:0] ring_info [0:7];
    reg [3:0]      done_slot;

    genvar slot;
    genvar slot_byte;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : gen_slot
            wire [2:0] chunk = slot - s5_slot;
            wire       hit = s5_valid & ~chunk[2] & (chunk[1:0] <= s5_top);

            for (slot_byte = 0; slot_byte < 16; slot_byte = slot_byte + 1) begin : gen_byte
                always @(posedge clk) begin
                    if (hit && window_mask[16*chunk[1:0] + slot_byte])
                        ring[slot][8*slot_byte +: 8] <= window_data[128*chunk[1:0] + 8*slot_byte +: 8];
                end
            end

            always @(posedge clk) begin
                if (hit)
                    ring_last[slot] <= s5_last & (chunk[1:0] == s5_top);
                if (hit && s5_first && chunk[1:0] == 2'd0)
                    ring_info[slot] <= s5_info;
            end
        end
    endgenerate

    // flit output
    wire emit = (done_slot != read_slot) & (~out_valid | out_pop);

    always @(posedge clk) begin
        if (emit) begin
            out_flit <= ring[read_slot[2:0]];
            out_last <= ring_last[read_slot[2:0]];
            {out_frame, out_index, out_count} <= ring_info[read_slot[2:0]];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_slot <= 4'd0;
            read_slot <= 4'd0;
            out_valid <= 1'b0;
        end else begin
            if (s5_valid)
                done_slot <= s5_end_slot;
            if (emit)
                read_slot <= read_slot + 4'd1;
            if (emit)
                out_valid <= 1'b1;
            else if (out_pop)
                out_valid <= 1'b0;
        end
    end

endmodule
