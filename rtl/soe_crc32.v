module soe_crc32 (
    input  wire [31:0]  crc_in,
    input  wire [127:0] data,
    output wire [31:0]  crc_out
);

    // the update is linear in {crc_in, data}, so each output bit is the XOR of a
    // fixed set of inputs. the sets come from the impulse response of the serial
    // reflected CRC, evaluated at elaboration, which gives balanced XOR trees.
    function automatic [5119:0] impulse_matrix(input integer unused);
        reg [31:0] state;
        integer source;
        integer step;
        begin
            impulse_matrix = {5120{1'b0}};
            for (source = 0; source < 160; source = source + 1) begin
                state = (source >= 128) ? (32'd1 << (source - 128)) : 32'd0;
                for (step = 0; step < 128; step = step + 1) begin
                    if (state[0] ^ (step == source))
                        state = (state >> 1) ^ 32'hEDB88320;
                    else
                        state = state >> 1;
                end
                impulse_matrix[32*source +: 32] = state;
            end
        end
    endfunction

    localparam [5119:0] MATRIX = impulse_matrix(0);

    wire [159:0] inputs = {crc_in, data};

    genvar column;
    genvar source;
    generate
        for (column = 0; column < 32; column = column + 1) begin : gen_column
            wire [159:0] taps;
            for (source = 0; source < 160; source = source + 1) begin : gen_tap
                assign taps[source] = MATRIX[32*source + column];
            end
            assign crc_out[column] = ^(inputs & taps);
        end
    endgenerate

endmodule
