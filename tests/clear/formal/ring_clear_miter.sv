module ring_clear_miter #(
    parameter RESET_EDGES = 3
) (
    input  wire        clk_ring,
    input  wire        clk_core,
    input  wire        ring_rst_n,
    input  wire        rg_in_valid,
    input  wire [7:0]  rg_in_data,
    input  wire [15:0] frame_number,
    input  wire        force_shadow_full,
    input  wire [8:0]  force_active_count,
    input  wire [31:0] swap_count,
    input  wire [15:0] stamp_errors,
    input  wire [15:0] force_drops
);

    // The block runs in functional mode, where the ring root is clk_ring and every reset
    // synchronizer is in its path.
    wire scan_mode = 1'b0;
    wire power_up;
    wire reset_done;

    ring_clear_env u_env (
        .reset_edges(2'(RESET_EDGES)),
        .clk_ring(clk_ring),
        .clk_core(clk_core),
        .ring_rst_n(ring_rst_n),
        .power_up(power_up),
        .reset_done(reset_done)
    );

    // design
    wire       design_ring_rst_n;
    wire       design_core_ring_rst_n;
    wire       design_rg_out_valid;
    wire [7:0] design_rg_out_data;
    wire       design_enable;
    wire [8:0] design_frame_words;
    wire [7:0] design_stop_mask;
    wire [7:0] design_vc_mask;
    wire       design_clear_counts;

    soe_rst_sync u_design_ring_rst (
        .clk(clk_ring),
        .rst_n(ring_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(design_ring_rst_n)
    );

    soe_rst_sync u_design_core_ring_rst (
        .clk(clk_core),
        .rst_n(ring_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(design_core_ring_rst_n)
    );

    soe_regs #(.LANES(1)) u_design_regs (
        .clk_ring(clk_ring),
        .ring_rst_n(design_ring_rst_n),
        .rg_in_valid(rg_in_valid),
        .rg_in_data(rg_in_data),
        .rg_out_valid(design_rg_out_valid),
        .rg_out_data(design_rg_out_data),
        .clk_core(clk_core),
        .core_ring_rst_n(design_core_ring_rst_n),
        .enable(design_enable),
        .frame_words(design_frame_words),
        .stop_mask(design_stop_mask),
        .vc_mask(design_vc_mask),
        .clear_counts(design_clear_counts),
        .frame_number(frame_number),
        .force_shadow_full(force_shadow_full),
        .force_active_count(force_active_count),
        .swap_count(swap_count),
        .stamp_errors(stamp_errors),
        .force_drops(force_drops)
    );

    // mutant
    wire       mutant_ring_rst_n;
    wire       mutant_core_ring_rst_n;
    wire       mutant_rg_out_valid;
    wire [7:0] mutant_rg_out_data;
    wire       mutant_enable;
    wire [8:0] mutant_frame_words;
    wire [7:0] mutant_stop_mask;
    wire [7:0] mutant_vc_mask;
    wire       mutant_clear_counts;

    soe_rst_sync_mutant u_mutant_ring_rst (
        .clk(clk_ring),
        .rst_n(ring_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(mutant_ring_rst_n)
    );

    soe_rst_sync_mutant u_mutant_core_ring_rst (
        .clk(clk_core),
        .rst_n(ring_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(mutant_core_ring_rst_n)
    );

    soe_regs_mutant #(.LANES(1)) u_mutant_regs (
        .clk_ring(clk_ring),
        .ring_rst_n(mutant_ring_rst_n),
        .rg_in_valid(rg_in_valid),
        .rg_in_data(rg_in_data),
        .rg_out_valid(mutant_rg_out_valid),
        .rg_out_data(mutant_rg_out_data),
        .clk_core(clk_core),
        .core_ring_rst_n(mutant_core_ring_rst_n),
        .enable(mutant_enable),
        .frame_words(mutant_frame_words),
        .stop_mask(mutant_stop_mask),
        .vc_mask(mutant_vc_mask),
        .clear_counts(mutant_clear_counts),
        .frame_number(frame_number),
        .force_shadow_full(force_shadow_full),
        .force_active_count(force_active_count),
        .swap_count(swap_count),
        .stamp_errors(stamp_errors),
        .force_drops(force_drops)
    );

    // one power-up state for both
    // Every register starts free and equal to its twin, as on one die. ring_clear, config_hold[26]
    // and clear_counts start free in each copy, because the missing reset can set them apart
    // before the first ring reset and no other register depends on them.
`define SAME(path) assume (u_design_``path == u_mutant_``path);

    always_comb begin
        if (power_up) begin
            `SAME(ring_rst.stage1)
            `SAME(ring_rst.stage2)
            `SAME(core_ring_rst.stage1)
            `SAME(core_ring_rst.stage2)
            `SAME(regs.u_ring_node.byte_index)
            `SAME(regs.u_ring_node.execute)
            `SAME(regs.u_ring_node.execute_read)
            `SAME(regs.u_ring_node.address)
            `SAME(regs.u_ring_node.data)
            `SAME(regs.u_ring_node.rg_out_valid)
            `SAME(regs.u_ring_node.rg_out_data)
            `SAME(regs.ring_enable)
            `SAME(regs.ring_frame_words)
            `SAME(regs.ring_stop_mask)
            `SAME(regs.ring_vc_mask)
            `SAME(regs.ring_frame_number)
            `SAME(regs.ring_shadow_full)
            `SAME(regs.ring_active_count)
            `SAME(regs.ring_swap_count)
            `SAME(regs.ring_stamp_errors)
            `SAME(regs.ring_force_drops)
            `SAME(regs.request)
            `SAME(regs.running)
            `SAME(regs.config_hold[25:0])
            `SAME(regs.status_hold)
            `SAME(regs.u_ack_sync.stage1)
            `SAME(regs.u_ack_sync.stage2)
            `SAME(regs.u_req_sync.stage1)
            `SAME(regs.u_req_sync.stage2)
            `SAME(regs.acknowledge_core)
            `SAME(regs.enable)
            `SAME(regs.frame_words)
            `SAME(regs.stop_mask)
            `SAME(regs.vc_mask)
        end
    end

`undef SAME

    // outputs after the first ring reset
    always_comb begin
        if (reset_done) begin
            rg_out_valid_same: assert (design_rg_out_valid == mutant_rg_out_valid);
            rg_out_data_same: assert (design_rg_out_data == mutant_rg_out_data);
            enable_same: assert (design_enable == mutant_enable);
            frame_words_same: assert (design_frame_words == mutant_frame_words);
            stop_mask_same: assert (design_stop_mask == mutant_stop_mask);
            vc_mask_same: assert (design_vc_mask == mutant_vc_mask);
            clear_counts_same: assert (design_clear_counts == mutant_clear_counts);
        end
    end

    // reach of the assumptions
    always_comb begin
        clear_after_reset: cover (reset_done && design_clear_counts);
        clear_meets_reset: cover (reset_done && !ring_rst_n && u_design_regs.ring_clear);
    end

endmodule
