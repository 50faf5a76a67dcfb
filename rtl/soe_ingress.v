module soe_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enable,
    input  wire         clear_counts,

    input  wire         pi_valid,
    output reg          pi_ready,
    input  wire [255:0] pi_data,

    input  wire         frame_done,
    input  wire         frame_done_next,
    input  wire         frame_start,
    output wire         word_valid,
    output wire [255:0] word_data,

    output reg  [15:0]  stamp_errors
);

    // port registers
    reg         port_valid;
    reg [255:0] port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= pi_valid & pi_ready;
        end
    end

    always @(posedge clk) begin
        port_data <= pi_data;
    end

    // skid buffer, bypassed while empty
    reg [1:0]   fill;
    reg [255:0] entry0;
    reg [255:0] entry1;

    wire buffered = fill != 2'd0;
    wire take = (buffered | port_valid) & ~frame_done;
    wire [1:0] fill_next = fill + {1'b0, port_valid} - {1'b0, take};

    assign word_valid = take;
    assign word_data = buffered ? entry0 : port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill <= 2'd0;
        end else begin
            fill <= fill_next;
        end
    end

    always @(posedge clk) begin
        if (fill == 2'd2 && take) begin
            entry0 <= entry1;
        end else if ((fill == 2'd0 && !take) || (fill == 2'd1 && take)) begin
            if (port_valid) begin
                entry0 <= port_data;
            end
        end
        if (port_valid && ((fill == 2'd1 && !take) || (fill == 2'd2 && take))) begin
            entry1 <= port_data;
        end
    end

    // ready is raised only if the buffer can absorb a word already on its way plus one more
    wire room = (fill_next == 2'd0) | ((fill_next == 2'd1) & ~pi_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            pi_ready <= 1'b0;
        end else begin
            pi_ready <= enable & ~frame_done_next & room;
        end
    end

    // stamp check
    reg        check_pending;
    reg        stamp_bad;
    reg [31:0] stamp_new;
    reg [31:0] stamp_old;

    // a zero step is found by comparing the stamps, which keeps the zero
    // test off the end of the subtraction
    wire [31:0] stamp_step = stamp_new - stamp_old;
    wire        stamp_same = stamp_new == stamp_old;

    always @(posedge clk) begin
        if (take) begin
            stamp_new <= word_data[255:224];
            stamp_old <= stamp_new;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            check_pending <= 1'b0;
            stamp_bad <= 1'b0;
            stamp_errors <= 16'd0;
        end else begin
            check_pending <= take & ~frame_start;
            stamp_bad <= check_pending & (stamp_same | stamp_step[31]);
            if (clear_counts) begin
                stamp_errors <= 16'd0;
            end else if (stamp_bad && stamp_errors != 16'hffff) begin
                stamp_errors <= stamp_errors + 16'd1;
            end
        end
    end

endmodule
