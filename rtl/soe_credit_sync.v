module soe_credit_sync (
    input  wire         clk_core,
    input  wire         core_joint_rst_n,
    output wire         egress_rst_n,
    input  wire [7:0]   credit_take,
    output wire [7:0]   credit_ok,

    input  wire         clk_link,
    input  wire         link_rst_n,
    input  wire         link_joint_rst_n,
    output wire         fifo_rd_en,
    input  wire [131:0] fifo_rd_data,
    input  wire         fifo_rd_empty,
    output reg          lk_tx_valid,
    output reg          lk_tx_last,
    output reg  [2:0]   lk_tx_vc,
    output reg  [127:0] lk_tx_data,
    input  wire         lk_cr_valid,
    input  wire [2:0]   lk_cr_vc
);

    // 32 credits per vc, counted modulo 64
    localparam BITS = 6;

    genvar vc;

    // credit return port registers
    reg       credit_valid;
    reg [2:0] credit_vc;

    always @(posedge clk_link) begin
        if (!link_rst_n) begin
            credit_valid <= 1'b0;
        end else begin
            credit_valid <= lk_cr_valid;
        end
    end

    always @(posedge clk_link) begin
        credit_vc <= lk_cr_vc;
    end

    // link side per-vc counts
    reg  [BITS-1:0]   sent [0:7];
    reg  [BITS-1:0]   returned [0:7];
    reg  [8*BITS-1:0] sent_gray;
    reg  [8*BITS-1:0] returned_gray;
    reg  [7:0] open;
    reg  [7:0] abort_pending;
    wire [7:0] link_credit;
    wire [7:0] abort_ready;
    wire [7:0] abort_select;
    wire [7:0] sent_one;

    wire       abort_send = |abort_ready;
    wire       fifo_send = !fifo_rd_empty && link_joint_rst_n && !(|abort_pending);
    wire [2:0] fifo_vc = fifo_rd_data[131:129];
    wire       fifo_last = fifo_rd_data[128];

    assign fifo_rd_en = fifo_send;

    // lowest vc with an abort flit owed and a credit for it
    assign abort_ready = abort_pending & link_credit;
    assign abort_select = abort_ready & ~(abort_ready - 8'd1);

    generate
        for (vc = 0; vc < 8; vc = vc + 1) begin : g_link_vc
            wire [BITS-1:0] in_flight = sent[vc] - returned[vc];
            wire [BITS-1:0] sent_next = sent[vc] + {{(BITS-1){1'b0}}, sent_one[vc]};
            wire       credit_back = credit_valid && (credit_vc == vc);
            wire [BITS-1:0] returned_next = returned[vc] + {{(BITS-1){1'b0}}, credit_back};

            assign link_credit[vc] = !in_flight[BITS-1];
            assign sent_one[vc] = abort_select[vc] || (fifo_send && fifo_vc == vc);

            always @(posedge clk_link) begin
                if (!link_rst_n) begin
                    sent[vc] <= {BITS{1'b0}};
                    returned[vc] <= {BITS{1'b0}};
                    sent_gray[BITS*vc +: BITS] <= {BITS{1'b0}};
                    returned_gray[BITS*vc +: BITS] <= {BITS{1'b0}};
                end else begin
                    sent[vc] <= sent_next;
                    returned[vc] <= returned_next;
                    sent_gray[BITS*vc +: BITS] <= sent_next ^ (sent_next >> 1);
                    returned_gray[BITS*vc +: BITS] <= returned_next ^ (returned_next >> 1);
                end
            end

            // a cut packet owes the adapter one abort flit on its vc
            always @(posedge clk_link) begin
                if (!link_rst_n) begin
                    open[vc] <= 1'b0;
                    abort_pending[vc] <= 1'b0;
                end else if (abort_select[vc]) begin
                    open[vc] <= 1'b0;
                    abort_pending[vc] <= 1'b0;
                end else begin
                    if (fifo_send && fifo_vc == vc) begin
                        open[vc] <= !fifo_last;
                    end
                    if (!link_joint_rst_n && open[vc]) begin
                        abort_pending[vc] <= 1'b1;
                    end
                end
            end
        end
    endgenerate

    // lk_tx port registers
    always @(posedge clk_link) begin
        if (!link_rst_n) begin
            lk_tx_valid <= 1'b0;
            lk_tx_last <= 1'b0;
            lk_tx_vc <= 3'd0;
        end else begin
            lk_tx_valid <= abort_send || fifo_send;
            if (abort_send) begin
                lk_tx_last <= 1'b1;
                lk_tx_vc <= encode(abort_select);
            end else if (fifo_send) begin
                lk_tx_last <= fifo_last;
                lk_tx_vc <= fifo_vc;
            end
        end
    end

    always @(posedge clk_link) begin
        if (abort_send) begin
            lk_tx_data <= {128{1'b1}};
        end else if (fifo_send) begin
            lk_tx_data <= fifo_rd_data[127:0];
        end
    end

    // The core side is held in reset while the link side is in its own reset
    // or owes an abort flit, so that the pushed counts reload from sent counts
    // that include every abort flit.
    reg link_busy;

    always @(posedge clk_link) begin
        if (!link_rst_n) begin
            link_busy <= 1'b1;
        end else begin
            link_busy <= |(abort_pending & ~abort_select) || (!link_joint_rst_n && |open);
        end
    end

    // core side
    wire [8*BITS-1:0] sent_gray_at_core;
    wire [8*BITS-1:0] returned_gray_at_core;
    wire        busy_at_core;
    reg  [1:0]  busy_delay;

    soe_sync #(.WIDTH(8*BITS)) u_sent_sync (
        .clk(clk_core),
        .d(sent_gray),
        .q(sent_gray_at_core)
    );

    soe_sync #(.WIDTH(8*BITS)) u_returned_sync (
        .clk(clk_core),
        .d(returned_gray),
        .q(returned_gray_at_core)
    );

    soe_sync #(.WIDTH(1)) u_busy_sync (
        .clk(clk_core),
        .d(link_busy),
        .q(busy_at_core)
    );

    // Two stages beyond the busy synchronizer: the busy flag and a sent count
    // changed on one link edge can resolve one core edge apart, and the last
    // reload must see the new count.
    always @(posedge clk_core) begin
        busy_delay <= {busy_delay[0], busy_at_core};
    end

    assign egress_rst_n = core_joint_rst_n && !busy_at_core && (busy_delay == 2'b00);

    // credit_ok is registered from the count after this cycle's take and the
    // returns seen so far, so a return is used one cycle late and a take never
    generate
        for (vc = 0; vc < 8; vc = vc + 1) begin : g_core_vc
            reg  [BITS-1:0] pushed;
            reg             ok;
            wire [BITS-1:0] sent_at_core = gray_to_binary(sent_gray_at_core[BITS*vc +: BITS]);
            wire [BITS-1:0] returned_at_core = gray_to_binary(returned_gray_at_core[BITS*vc +: BITS]);
            wire [BITS-1:0] pushed_more = pushed + 1'b1;
            wire [BITS-1:0] outstanding = pushed - returned_at_core;
            wire [BITS-1:0] outstanding_more = pushed_more - returned_at_core;

            // the take arrives late in the cycle, so both counts are ready and it only selects
            always @(posedge clk_core) begin
                if (!egress_rst_n) begin
                    pushed <= sent_at_core;
                    ok <= 1'b0;
                end else if (credit_take[vc]) begin
                    pushed <= pushed_more;
                    ok <= !outstanding_more[BITS-1];
                end else begin
                    ok <= !outstanding[BITS-1];
                end
            end

            assign credit_ok[vc] = ok && egress_rst_n;
        end
    endgenerate

    function [BITS-1:0] gray_to_binary;
        input [BITS-1:0] gray;
        integer bit_index;
        begin
            gray_to_binary[BITS-1] = gray[BITS-1];
            for (bit_index = BITS - 2; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    function [2:0] encode;
        input [7:0] one_hot;
        begin
            encode[0] = one_hot[1] | one_hot[3] | one_hot[5] | one_hot[7];
            encode[1] = one_hot[2] | one_hot[3] | one_hot[6] | one_hot[7];
            encode[2] = one_hot[4] | one_hot[5] | one_hot[6] | one_hot[7];
        end
    endfunction

endmodule
