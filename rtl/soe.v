module soe #(
    parameter LANES = 1
) (
    input  wire         pll_hi,
    input  wire         pll_lo,
    input  wire         clk_sel,
    output wire         clk_core_out,
    input  wire         clk_link,
    input  wire         clk_ring,
    input  wire         core_rst_n,
    input  wire         link_rst_n,
    input  wire         ring_rst_n,

    input  wire         pi_valid,
    output wire         pi_ready,
    input  wire [255:0] pi_data,

    input  wire         fb_capture,
    output wire         fb_valid,
    output wire [63:0]  fb_value,
    output wire [63:0]  fb_mask,

    output wire         lk_tx_valid,
    output wire         lk_tx_last,
    output wire [2:0]   lk_tx_vc,
    output wire [127:0] lk_tx_data,
    input  wire         lk_cr_valid,
    input  wire [2:0]   lk_cr_vc,
    input  wire         lk_rx_valid,
    output wire         lk_rx_ready,
    input  wire         lk_rx_last,
    input  wire [127:0] lk_rx_data,

    input  wire         rg_in_valid,
    input  wire [7:0]   rg_in_data,
    output wire         rg_out_valid,
    output wire [7:0]   rg_out_data,

    output wire [7:0]   st_req,
    input  wire [7:0]   st_ack,

    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // clock roots
    wire clk_core;
    wire clk_link_root;
    wire clk_ring_root;

    soe_clk_mux u_clk_mux (
        .pll_hi(pll_hi),
        .pll_lo(pll_lo),
        .clk_sel(clk_sel),
        .core_rst_n(core_rst_n),
        .scan_mode(scan_mode),
        .scan_clk(scan_clk),
        .clk_link(clk_link),
        .clk_ring(clk_ring),
        .clk_core(clk_core),
        .clk_link_root(clk_link_root),
        .clk_ring_root(clk_ring_root)
    );

    assign clk_core_out = clk_core;

    // the chains are stitched after placement
    assign scan_out = 8'd0;

    // domain resets
    wire core_rst_sync_n;
    wire link_rst_sync_n;
    wire ring_rst_sync_n;

    soe_rst_sync u_core_rst (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(core_rst_sync_n)
    );

    soe_rst_sync u_link_rst (
        .clk(clk_link_root),
        .rst_n(link_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(link_rst_sync_n)
    );

    soe_rst_sync u_ring_rst (
        .clk(clk_ring_root),
        .rst_n(ring_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(ring_rst_sync_n)
    );

    // the core side of the configuration copy follows the ring reset only
    wire core_ring_rst_sync_n;

    soe_rst_sync u_core_ring_rst (
        .clk(clk_core),
        .rst_n(ring_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(core_ring_rst_sync_n)
    );

    // joint reset of both fifos and the core side of the credits
    wire joint_rst_n = core_rst_n & link_rst_n;
    wire core_joint_rst_n;
    wire link_joint_rst_n;

    soe_rst_sync u_joint_core_rst (
        .clk(clk_core),
        .rst_n(joint_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(core_joint_rst_n)
    );

    soe_rst_sync u_joint_link_rst (
        .clk(clk_link_root),
        .rst_n(joint_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(link_joint_rst_n)
    );

    // register ring
    wire        enable;
    wire [8:0]  frame_words;
    wire [7:0]  stop_mask;
    wire [7:0]  vc_mask;
    wire [15:0] stamp_errors;
    wire [15:0] force_drops;
    wire [31:0] swap_count;
    wire        shadow_full;
    wire [8:0]  active_count;
    wire        clear_counts;

    wire [15:0] last_frame = (swap_count == 32'd0) ? 16'd0 : (swap_count[15:0] - 16'd1);

    soe_regs #(.LANES(LANES)) u_regs (
        .clk_ring(clk_ring_root),
        .ring_rst_n(ring_rst_sync_n),
        .rg_in_valid(rg_in_valid),
        .rg_in_data(rg_in_data),
        .rg_out_valid(rg_out_valid),
        .rg_out_data(rg_out_data),
        .clk_core(clk_core),
        .core_ring_rst_n(core_ring_rst_sync_n),
        .enable(enable),
        .frame_words(frame_words),
        .stop_mask(stop_mask),
        .vc_mask(vc_mask),
        .clear_counts(clear_counts),
        .frame_number(last_frame),
        .force_shadow_full(shadow_full),
        .force_active_count(active_count),
        .swap_count(swap_count),
        .stamp_errors(stamp_errors),
        .force_drops(force_drops)
    );

    // swap controller
    wire frame_done;
    wire read_drained;
    wire force_idle;
    wire force_hold;
    wire swap_fire;

    soe_swap_ctrl u_swap_ctrl (
        .clk(clk_core),
        .rst_n(core_rst_sync_n),
        .st_ack(st_ack),
        .st_req(st_req),
        .stop_mask(stop_mask),
        .frame_done(frame_done),
        .read_drained(read_drained),
        .force_idle(force_idle),
        .force_hold(force_hold),
        .swap_fire(swap_fire),
        .swap_count(swap_count)
    );

    // probe ingress and assembler
    wire         frame_done_next;
    wire         frame_start;
    wire [8:0]   frame_words_out;
    wire         word_valid;
    wire [255:0] word_data;
    wire         fs_wr_en;
    wire         fs_wr_half;
    wire [7:0]   fs_wr_addr;
    wire [255:0] fs_wr_data;

    soe_ingress u_ingress (
        .clk(clk_core),
        .rst_n(core_rst_sync_n),
        .enable(enable),
        .clear_counts(clear_counts),
        .pi_valid(pi_valid),
        .pi_ready(pi_ready),
        .pi_data(pi_data),
        .frame_done(frame_done),
        .frame_done_next(frame_done_next),
        .frame_start(frame_start),
        .word_valid(word_valid),
        .word_data(word_data),
        .stamp_errors(stamp_errors)
    );

    soe_assembler u_assembler (
        .clk(clk_core),
        .rst_n(core_rst_sync_n),
        .swap_fire(swap_fire),
        .frame_words(frame_words),
        .word_valid(word_valid),
        .word_data(word_data),
        .frame_done(frame_done),
        .frame_done_next(frame_done_next),
        .frame_start(frame_start),
        .frame_words_out(frame_words_out),
        .wr_en(fs_wr_en),
        .wr_half(fs_wr_half),
        .wr_addr(fs_wr_addr),
        .wr_data(fs_wr_data)
    );

    // frame store
    wire         fs_rd_en;
    wire         fs_rd_half;
    wire [7:0]   fs_rd_addr;
    wire         fs_rd_valid;
    wire [255:0] fs_rd_data;

    soe_frame_store u_frame_store (
        .clk(clk_core),
        .rst_n(core_rst_sync_n),
        .wr_en(fs_wr_en),
        .wr_half(fs_wr_half),
        .wr_addr(fs_wr_addr),
        .wr_data(fs_wr_data),
        .rd_en(fs_rd_en),
        .rd_half(fs_rd_half),
        .rd_addr(fs_rd_addr),
        .rd_valid(fs_rd_valid),
        .rd_data(fs_rd_data)
    );

    // readout
    wire             egress_rst_n;
    wire [LANES-1:0] ro_valid;
    wire [255:0]     ro_data;
    wire [31:0]      ro_map;
    wire [7:0]       ro_index;
    wire [15:0]      ro_frame;
    wire             ro_first;
    wire             ro_last;
    wire [3:0]       ro_count;
    wire [LANES-1:0] ro_pop;

    soe_readout #(.LANES(LANES)) u_readout (
        .clk(clk_core),
        .rst_n(core_rst_sync_n),
        .egress_rst_n(egress_rst_n),
        .swap_fire(swap_fire),
        .frame_words(frame_words_out),
        .read_drained(read_drained),
        .rd_en(fs_rd_en),
        .rd_half(fs_rd_half),
        .rd_addr(fs_rd_addr),
        .rd_valid(fs_rd_valid),
        .rd_data(fs_rd_data),
        .word_valid(ro_valid),
        .word_data(ro_data),
        .word_map(ro_map),
        .word_index(ro_index),
        .word_frame(ro_frame),
        .word_first(ro_first),
        .word_last(ro_last),
        .word_count(ro_count),
        .word_pop(ro_pop)
    );

    // compaction lanes
    wire [LANES-1:0]     lane_valid;
    wire [LANES*128-1:0] lane_flit;
    wire [LANES-1:0]     lane_last;
    wire [LANES*16-1:0]  lane_frame;
    wire [LANES*8-1:0]   lane_index;
    wire [LANES*4-1:0]   lane_count;
    wire [LANES-1:0]     lane_pop;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            soe_lane #(.LANES(LANES)) u_lane (
                .clk(clk_core),
                .rst_n(egress_rst_n),
                .in_valid(ro_valid[lane]),
                .in_data(ro_data),
                .in_map(ro_map),
                .in_index(ro_index),
                .in_frame(ro_frame),
                .in_first(ro_first),
                .in_last(ro_last),
                .in_count(ro_count),
                .in_pop(ro_pop[lane]),
                .out_valid(lane_valid[lane]),
                .out_flit(lane_flit[lane*128 +: 128]),
                .out_last(lane_last[lane]),
                .out_frame(lane_frame[lane*16 +: 16]),
                .out_index(lane_index[lane*8 +: 8]),
                .out_count(lane_count[lane*4 +: 4]),
                .out_pop(lane_pop[lane])
            );
        end
    endgenerate

    // packetizer
    wire         push_valid;
    wire [127:0] push_flit;
    wire         push_last;
    wire [2:0]   push_vc;
    wire [7:0]   credit_take;
    wire         push_full;
    wire [7:0]   credit_ok;

    soe_packetizer #(.LANES(LANES)) u_packetizer (
        .clk(clk_core),
        .rst_n(egress_rst_n),
        .vc_mask(vc_mask),
        .lane_valid(lane_valid),
        .lane_flit(lane_flit),
        .lane_last(lane_last),
        .lane_frame(lane_frame),
        .lane_index(lane_index),
        .lane_count(lane_count),
        .lane_pop(lane_pop),
        .push_valid(push_valid),
        .push_flit(push_flit),
        .push_last(push_last),
        .push_vc(push_vc),
        .credit_take(credit_take),
        .push_full(push_full),
        .credit_ok(credit_ok)
    );

    // egress fifo and link side
    wire         egress_rd_en;
    wire [131:0] egress_rd_data;
    wire         egress_rd_empty;

    soe_async_fifo #(.WIDTH(132), .DEPTH(8)) u_egress_fifo (
        .wr_clk(clk_core),
        .wr_rst_n(egress_rst_n),
        .wr_en(push_valid),
        .wr_data({push_vc, push_last, push_flit}),
        .wr_full(push_full),
        .rd_clk(clk_link_root),
        .rd_rst_n(link_joint_rst_n),
        .rd_en(egress_rd_en),
        .rd_data(egress_rd_data),
        .rd_empty(egress_rd_empty)
    );

    soe_credit_sync u_credit_sync (
        .clk_core(clk_core),
        .core_joint_rst_n(core_joint_rst_n),
        .egress_rst_n(egress_rst_n),
        .credit_take(credit_take),
        .credit_ok(credit_ok),
        .clk_link(clk_link_root),
        .link_rst_n(link_rst_sync_n),
        .link_joint_rst_n(link_joint_rst_n),
        .fifo_rd_en(egress_rd_en),
        .fifo_rd_data(egress_rd_data),
        .fifo_rd_empty(egress_rd_empty),
        .lk_tx_valid(lk_tx_valid),
        .lk_tx_last(lk_tx_last),
        .lk_tx_vc(lk_tx_vc),
        .lk_tx_data(lk_tx_data),
        .lk_cr_valid(lk_cr_valid),
        .lk_cr_vc(lk_cr_vc)
    );

    // host receive
    wire         host_wr_en;
    wire [128:0] host_wr_data;
    wire         host_wr_full;
    wire         host_rd_en;
    wire [128:0] host_rd_data;
    wire         host_rd_empty;
    wire         fst_wr_en;
    wire         fst_wr_half;
    wire [7:0]   fst_wr_addr;
    wire [63:0]  fst_wr_value;
    wire [63:0]  fst_wr_mask;
    wire         commit_en;
    wire         commit_half;
    wire [8:0]   commit_count;

    soe_async_fifo #(.WIDTH(129), .DEPTH(8)) u_host_fifo (
        .wr_clk(clk_link_root),
        .wr_rst_n(link_joint_rst_n),
        .wr_en(host_wr_en),
        .wr_data(host_wr_data),
        .wr_full(host_wr_full),
        .rd_clk(clk_core),
        .rd_rst_n(core_joint_rst_n),
        .rd_en(host_rd_en),
        .rd_data(host_rd_data),
        .rd_empty(host_rd_empty)
    );

    soe_force_rx u_force_rx (
        .clk_link(clk_link_root),
        .link_rst_n(link_rst_sync_n),
        .link_joint_rst_n(link_joint_rst_n),
        .lk_rx_valid(lk_rx_valid),
        .lk_rx_ready(lk_rx_ready),
        .lk_rx_last(lk_rx_last),
        .lk_rx_data(lk_rx_data),
        .fifo_wr_en(host_wr_en),
        .fifo_wr_data(host_wr_data),
        .fifo_wr_full(host_wr_full),
        .clk(clk_core),
        .rst_n(core_rst_sync_n),
        .joint_rst_n(core_joint_rst_n),
        .swap_fire(swap_fire),
        .force_hold(force_hold),
        .shadow_full(shadow_full),
        .clear_counts(clear_counts),
        .force_idle(force_idle),
        .force_drops(force_drops),
        .fifo_rd_en(host_rd_en),
        .fifo_rd_data(host_rd_data),
        .fifo_rd_empty(host_rd_empty),
        .wr_en(fst_wr_en),
        .wr_half(fst_wr_half),
        .wr_addr(fst_wr_addr),
        .wr_value(fst_wr_value),
        .wr_mask(fst_wr_mask),
        .commit_en(commit_en),
        .commit_half(commit_half),
        .commit_count(commit_count)
    );

    // force store and force bus
    wire        fb_rd_en;
    wire        fb_rd_half;
    wire [8:0]  fb_rd_index;
    wire        fb_rd_valid;
    wire [63:0] fb_rd_value;
    wire [63:0] fb_rd_mask;

    soe_force_store u_force_store (
        .clk(clk_core),
        .rst_n(core_rst_sync_n),
        .swap_fire(swap_fire),
        .wr_en(fst_wr_en),
        .wr_half(fst_wr_half),
        .wr_addr(fst_wr_addr),
        .wr_value(fst_wr_value),
        .wr_mask(fst_wr_mask),
        .commit_en(commit_en),
        .commit_half(commit_half),
        .commit_count(commit_count),
        .rd_en(fb_rd_en),
        .rd_half(fb_rd_half),
        .rd_index(fb_rd_index),
        .rd_valid(fb_rd_valid),
        .rd_value(fb_rd_value),
        .rd_mask(fb_rd_mask),
        .shadow_full(shadow_full),
        .active_count(active_count)
    );

    soe_force_bus u_force_bus (
        .clk(clk_core),
        .rst_n(core_rst_sync_n),
        .swap_fire(swap_fire),
        .fb_capture(fb_capture),
        .fb_valid(fb_valid),
        .fb_value(fb_value),
        .fb_mask(fb_mask),
        .rd_en(fb_rd_en),
        .rd_half(fb_rd_half),
        .rd_index(fb_rd_index),
        .rd_valid(fb_rd_valid),
        .rd_value(fb_rd_value),
        .rd_mask(fb_rd_mask)
    );

endmodule
