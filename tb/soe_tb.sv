`timescale 1ns/1ps

module soe_tb;

  localparam int VECTOR_WORDS = 512;
  localparam int KNOWN_FLITS = 256;
  localparam int FORCE_FLITS = 512;
  localparam int SB_WORDS = 131072;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_PACKETS = 64;
  localparam int PACKET_FLITS = 24;
  localparam int CORE_HISTORY = 262144;
  localparam int LINK_HISTORY = 32768;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int VC_CREDITS = 32;

  // inputs change this long after their launching edge, as from a neighbour's flop
  localparam real DRIVE_DELAY = 0.05;

  // ports
  logic pll_hi = 1'b0;
  logic pll_lo = 1'b0;
  logic clk_sel = 1'b0;
  logic clk_link = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  wire clk_core_out;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pi_valid = 1'b0;
  wire pi_ready;
  logic [255:0] pi_data = '0;
  logic fb_capture = 1'b0;
  wire fb_valid;
  wire [63:0] fb_value;
  wire [63:0] fb_mask;
  wire lk_tx_valid;
  wire lk_tx_last;
  wire [2:0] lk_tx_vc;
  wire [127:0] lk_tx_data;
  logic lk_cr_valid = 1'b0;
  logic [2:0] lk_cr_vc = '0;
  logic lk_rx_valid = 1'b0;
  wire lk_rx_ready;
  logic lk_rx_last = 1'b0;
  logic [127:0] lk_rx_data = '0;
  logic rg_in_valid = 1'b0;
  logic [7:0] rg_in_data = '0;
  wire rg_out_valid;
  wire [7:0] rg_out_data;
  wire [7:0] st_req;
  logic [7:0] ack_model = '0;
  logic [7:0] ack_forced = '0;
  wire [7:0] st_ack = ack_model | ack_forced;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  soe dut (
    .pll_hi(pll_hi),
    .pll_lo(pll_lo),
    .clk_sel(clk_sel),
    .clk_core_out(clk_core_out),
    .clk_link(clk_link),
    .clk_ring(clk_ring),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .ring_rst_n(ring_rst_n),
    .pi_valid(pi_valid),
    .pi_ready(pi_ready),
    .pi_data(pi_data),
    .fb_capture(fb_capture),
    .fb_valid(fb_valid),
    .fb_value(fb_value),
    .fb_mask(fb_mask),
    .lk_tx_valid(lk_tx_valid),
    .lk_tx_last(lk_tx_last),
    .lk_tx_vc(lk_tx_vc),
    .lk_tx_data(lk_tx_data),
    .lk_cr_valid(lk_cr_valid),
    .lk_cr_vc(lk_cr_vc),
    .lk_rx_valid(lk_rx_valid),
    .lk_rx_ready(lk_rx_ready),
    .lk_rx_last(lk_rx_last),
    .lk_rx_data(lk_rx_data),
    .rg_in_valid(rg_in_valid),
    .rg_in_data(rg_in_data),
    .rg_out_valid(rg_out_valid),
    .rg_out_data(rg_out_data),
    .st_req(st_req),
    .st_ack(st_ack),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  string inject;
  bit armed = 1'b0;
  int lanes = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (test %s, %0.3f ns)", reason, test_name, $realtime);
    $finish;
    #1000000;
  endtask

  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic bit chance(input int percent);
    return (rnd() % 100) < percent;
  endfunction

  // clocks
  real hi_half = 0.4717;
  real lo_half = 0.625;
  real link_half = 0.5;
  real lo_stretch = 0.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      hi_half = period / 2.0;
    forever #(hi_half) pll_hi = ~pll_hi;
  end

  // pll_lo can be shifted against pll_hi by stretching one high phase
  initial begin
    #0.21;
    forever begin
      #(lo_half) pll_lo = 1'b1;
      #(lo_half + lo_stretch) pll_lo = 1'b0;
      lo_stretch = 0.0;
    end
  end

  initial begin
    #0.13;
    forever #(link_half) clk_link = ~clk_link;
  end

  initial begin
    #1.7;
    forever #5 clk_ring = ~clk_ring;
  end

  initial forever #5 scan_clk = ~scan_clk;

  real hi_rise_time = 0.0;
  real hi_fall_time = 0.0;
  real hi_period = 0.9434;
  real lo_rise_time = 0.0;
  real lo_fall_time = 0.0;
  real core_reset_time = 0.0;
  real mux_change_time = 0.0;
  bit reset_in_full = 1'b0;
  bit reset_in_reduced = 1'b0;
  int lo_falls_in_reset = 0;
  int steady_resets = 0;

  always @(posedge pll_hi) begin
    hi_period = $realtime - hi_rise_time;
    hi_rise_time = $realtime;
  end

  always @(negedge pll_hi)
    hi_fall_time = $realtime;

  always @(posedge pll_lo)
    lo_rise_time = $realtime;

  always @(negedge pll_lo) begin
    lo_fall_time = $realtime;
    if (!core_rst_n)
      lo_falls_in_reset++;
  end

  // phase monitor on the core clock pin, through switches and core resets alike. its errors
  // are counted and the run goes on, so that one run shows every reset that gives a bad phase.
  real core_rise_time = -1.0;
  real core_fall_time = -1.0;
  real core_previous_rise = -1.0;
  real core_period = 0.0;
  real min_phase = 100.0;
  int clock_errors = 0;

  task automatic clock_error(input string reason);
    clock_errors++;
    if (clock_errors <= 100)
      $display("BENCH FAIL: %s (test %s, %0.3f ns)", reason, test_name, $realtime);
  endtask

  task automatic check_phase(input real length, input string level);
    if (length < 0.4695)
      clock_error($sformatf("clk_core_out %s phase %0.4f ns", level, length));
    else if (length < min_phase)
      min_phase = length;
  endtask

  // the branches gate the pll outputs and are ORed, so in zero-delay simulation each core clock
  // edge lies in the time step of a pll edge. the checks wait 1 ps because the pll edge may be
  // taken in a later delta than the core clock edge.
  always @(posedge clk_core_out) begin
    real rise;
    rise = $realtime;
    #0.001;
    if (armed && rise != hi_rise_time && rise != lo_rise_time)
      clock_error($sformatf("clk_core_out rose %0.4f ns after pll_hi and %0.4f ns after pll_lo rose",
                            rise - hi_rise_time, rise - lo_rise_time));
  end

  // a high phase must be one whole high phase of one pll
  always @(negedge clk_core_out) begin
    real rise;
    real fall;
    rise = core_rise_time;
    fall = $realtime;
    #0.001;
    if (armed && rise >= 0.0 && !(rise == hi_rise_time && fall == hi_fall_time) && !(rise == lo_rise_time && fall == lo_fall_time))
      clock_error($sformatf("clk_core_out high from %0.3f to %0.3f ns, pll_hi high from %0.3f to %0.3f ns, pll_lo from %0.3f to %0.3f ns",
                            rise, fall, hi_rise_time, hi_fall_time, lo_rise_time, lo_fall_time));
    if (armed && !core_rst_n && reset_in_reduced && fall == lo_fall_time && lo_falls_in_reset > 2)
      clock_error($sformatf("clk_core_out high phase from pll_lo at pll_lo falling edge %0d after the core reset", lo_falls_in_reset));
  end

  always @(posedge clk_core_out) begin
    if (armed && core_fall_time >= 0.0)
      check_phase($realtime - core_fall_time, "low");
    core_previous_rise = core_rise_time;
    core_rise_time = $realtime;
    core_period = core_rise_time - core_previous_rise;
  end

  always @(negedge clk_core_out) begin
    if (armed && core_rise_time >= 0.0)
      check_phase($realtime - core_rise_time, "high");
    core_fall_time = $realtime;
  end

  // while the core is held in reset the mux runs from pll_hi, within the time of a switch (5
  // cycles of each source). with no switch under way, a reset in FULL keeps every pll_hi edge and
  // one in REDUCED ends the last pll_lo high phase at the second pll_lo falling edge. a switch
  // can be under way for 25 ns after a clk_sel change or a release, which adds the park.
  always @(posedge clk_sel or negedge clk_sel)
    mux_change_time = $realtime;

  always @(posedge core_rst_n)
    mux_change_time = $realtime;

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    reset_in_full = !clk_sel && $realtime - mux_change_time > 25.0;
    reset_in_reduced = clk_sel && $realtime - mux_change_time > 25.0;
    lo_falls_in_reset = 0;
    if (reset_in_full || reset_in_reduced)
      steady_resets++;
  end

  always @(posedge pll_hi) begin
    real rise;
    rise = $realtime;
    #0.001;
    if (armed && !core_rst_n && (reset_in_full || rise - core_reset_time > 10.0 * lo_half + 5.0 * hi_period) && core_rise_time != rise)
      clock_error($sformatf("clk_core_out missed the pll_hi rising edge at %0.3f ns in core reset, %0.3f ns after its assertion",
                            rise, rise - core_reset_time));
  end

  // outputs are taken at the falling edge and used at the next rising edge. a rising edge that
  // passes through the design's clock cells lands a varying number of deltas late, so the pins
  // read at that edge could already hold the new value.
  logic pi_ready_sampled = 1'b0;
  logic fb_valid_sampled = 1'b0;
  logic [63:0] fb_value_sampled = '0;
  logic [63:0] fb_mask_sampled = '0;
  logic [7:0] st_req_sampled = '0;
  logic lk_tx_valid_sampled = 1'b0;
  logic lk_tx_last_sampled = 1'b0;
  logic [2:0] lk_tx_vc_sampled = '0;
  logic [127:0] lk_tx_data_sampled = '0;
  logic lk_rx_ready_sampled = 1'b0;
  logic rg_out_valid_sampled = 1'b0;
  logic [7:0] rg_out_data_sampled = '0;

  always @(negedge clk_core_out) begin
    pi_ready_sampled = pi_ready;
    fb_valid_sampled = fb_valid;
    fb_value_sampled = fb_value;
    fb_mask_sampled = fb_mask;
    st_req_sampled = st_req;
  end

  always @(negedge clk_link) begin
    lk_tx_valid_sampled = lk_tx_valid;
    lk_tx_last_sampled = lk_tx_last;
    lk_tx_vc_sampled = lk_tx_vc;
    lk_tx_data_sampled = lk_tx_data;
    lk_rx_ready_sampled = lk_rx_ready;
  end

  always @(negedge clk_ring) begin
    rg_out_valid_sampled = rg_out_valid;
    rg_out_data_sampled = rg_out_data;
  end

  // bench copy of the configuration
  int frame_words = 256;
  logic [7:0] vc_allowed = 8'hff;
  logic [7:0] stop_allowed = 8'hff;

  // scoreboard of accepted probe words
  logic [255:0] sb_word [SB_WORDS];
  bit sb_seen [SB_WORDS];
  int sent_total = 0;
  int fr_base [MAX_FRAMES];
  int fr_len [MAX_FRAMES];
  bit fr_losable [MAX_FRAMES];
  int fr_last_edge [MAX_FRAMES];
  int fr_count = 0;
  int fr_fill = 0;
  bit epoch_losable = 1'b0;
  int epoch = 0;
  int lane_frame [4];
  int lane_index [4];
  int sb_edge [SB_WORDS];
  bit sb_first [SB_WORDS];

  // core side state
  int cyc = 0;
  real edge_time [64];
  logic [7:0] ack_history [64];
  int core_low_edges = 0;
  int core_high_edges = 0;
  logic [7:0] st_req_prev = '0;
  int swaps_seen = 0;
  int swap_edge [MAX_FRAMES];
  int swap_queue [$];
  real last_ack_time = 0.0;
  logic clk_sel_at_ack = 1'b0;
  int last_ack_cyc = 0;
  bit ack_complete = 1'b0;
  real max_swap_latency = 0.0;
  int draining_swaps = 0;
  bit in_valid_history [CORE_HISTORY];
  bit in_xfer_history [CORE_HISTORY];
  real cycle_time [CORE_HISTORY];

  // probe source
  int src_goal = 0;
  int src_mode = 0;
  int src_gap = 0;
  bit src_pause = 1'b0;
  logic [31:0] stamp_value = 32'd100;
  logic [223:0] data_previous = '0;
  logic [255:0] vector_word [VECTOR_WORDS];
  int vector_position = 0;
  int loud_lane = -1;
  logic [255:0] explicit_word [$];
  int stamp_repeat = 0;
  int words_made = 0;

  function automatic logic [223:0] random_data();
    logic [223:0] data;
    for (int i = 0; i < 7; i++)
      data[32*i +: 32] = rnd();
    return data;
  endfunction

  function automatic logic [255:0] next_word();
    logic [223:0] data;
    logic [223:0] delta;
    if (src_mode == 3 && explicit_word.size() > 0)
      return explicit_word.pop_front();
    if (src_mode == 1) begin
      vector_position = (vector_position + 1) % VECTOR_WORDS;
      return vector_word[vector_position];
    end
    // every stamp byte and nearly every data byte change, so records of 32 to 36 bytes start
    // at any byte of a flit. with a loud lane set, the words of the other lanes repeat their
    // predecessor and make records of about 5 bytes.
    if (src_mode == 4) begin
      if (loud_lane >= 0 && fr_fill % lanes != loud_lane) begin
        stamp_value = stamp_value + 1;
        return {stamp_value, data_previous};
      end
      stamp_value = stamp_value + 1 + (rnd() % 32'h7fff_fffe);
      delta = '0;
      for (int i = 0; i < 28; i++)
        if (rnd() % 32 != 0)
          delta[8*i +: 8] = rnd();
      data_previous = data_previous ^ delta;
      return {stamp_value, data_previous};
    end
    // every stamp_repeat-th word keeps the stamp of the word before it
    words_made++;
    if (stamp_repeat == 0 || words_made % stamp_repeat != 0)
      stamp_value = stamp_value + 1 + (rnd() % 3);
    if (src_mode == 2) begin
      delta = '0;
      for (int i = 0; i < 28; i++)
        if (rnd() % 16 == 0)
          delta[8*i +: 8] = rnd();
      data = data_previous ^ delta;
    end else begin
      data = random_data();
    end
    data_previous = data;
    return {stamp_value, data};
  endfunction

  function automatic bit frame_losable(input int frame);
    return epoch_losable || fr_losable[frame];
  endfunction

  // force consumer and its model
  int strobe_percent = 0;
  int strobe_every = 0;
  bit strobe_on = 1'b0;
  bit strobe_history [16];
  int fb_check_from = 0;
  int strobes_checked = 0;
  int force_latency_seen = 0;
  int fm_kind = 0;
  int fm_table = 0;
  int fm_pointer = 0;
  int fm_low = 0;
  int fm_high = 0;
  int tables_seen = 0;
  int empty_frames_seen = 0;
  int strobe_offset_hits [16];
  int word_offset_hits [16];
  int last_strobe_edge = -100;
  int fm_swap_edge = -100;
  int edge_strobe_tables = 0;
  int hidden_swaps_seen = 0;

  // host packets
  logic [63:0] table_value [MAX_PACKETS][256];
  logic [63:0] table_mask [MAX_PACKETS][256];
  int pk_type [MAX_PACKETS];
  int pk_count [MAX_PACKETS];
  int pk_entries [MAX_PACKETS];
  bit pk_good [MAX_PACKETS];
  bit pk_discard [MAX_PACKETS];
  bit pk_dropped [MAX_PACKETS];
  int pk_total = 0;
  int hs_next = 0;
  int hs_packet = -1;
  int hs_position = 0;
  int rx_gap = 0;
  int force_queue [$];

  // link side state
  int lcyc = 0;
  int link_low_edges = 0;
  int link_high_edges = 0;
  int core_low_link_edges = 0;
  int outstanding [8];
  int credit_due [8][64];
  int credit_head [8];
  int credit_tail [8];
  bit credit_hold [8];
  int credit_delay = 4;
  int credit_jitter = 4;
  int credit_rr = 0;
  int credit_spacing = 0;
  int credit_next = 0;
  int max_outstanding = 0;
  logic [127:0] pkt_flit [8][PACKET_FLITS];
  int pkt_len [8];
  int pkt_epoch [8];
  int packets_checked = 0;
  int last_packet_vc = -1;
  int aborts_seen = 0;
  int vc_aborts [8];
  int flits_seen = 0;
  int frame_first_flit [MAX_FRAMES];
  int frame_last_flit [MAX_FRAMES];
  bit eg_flit_history [LINK_HISTORY];
  bit eg_credit_history [LINK_HISTORY];

  // decoder scratch
  logic [127:0] dec_flit [PACKET_FLITS];
  int dec_len;
  int dec_lane;
  int dec_frame;
  int dec_first;
  int dec_count;
  int dec_lanes;
  logic [255:0] dec_xor [8];

  function automatic logic [31:0] crc_flit(input logic [31:0] crc, input logic [127:0] flit);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 128; i++)
      value = (value[0] ^ flit[i]) ? ((value >> 1) ^ 32'hedb8_8320) : (value >> 1);
    return value;
  endfunction

  function automatic logic [7:0] payload_byte(input int position);
    return dec_flit[1 + position / 16][8 * (position % 16) +: 8];
  endfunction

  function automatic string decode_packet();
    logic [31:0] crc;
    logic [127:0] header;
    logic [127:0] trailer;
    logic [31:0] byte_map;
    logic [255:0] value;
    int position;
    int payload_bytes;
    logic [7:0] data;
    if (dec_len < 3)
      return $sformatf("packet of %0d flits", dec_len);
    header = dec_flit[0];
    trailer = dec_flit[dec_len - 1];
    crc = 32'hffff_ffff;
    for (int i = 0; i < dec_len - 1; i++)
      crc = crc_flit(crc, dec_flit[i]);
    crc = ~crc;
    if (trailer[31:0] != crc)
      return $sformatf("crc is %08h, expected %08h", trailer[31:0], crc);
    if (trailer[127:32] != '0)
      return "trailer bits 127:32 not zero";
    if (header[7:0] != 8'h50)
      return $sformatf("header type %02h", header[7:0]);
    if (header[127:56] != '0)
      return "header bits 127:56 not zero";
    dec_lane = header[15:8];
    dec_frame = header[31:16];
    dec_first = header[39:32];
    dec_count = header[47:40];
    dec_lanes = header[55:48];
    if (dec_count < 1 || dec_count > 8)
      return $sformatf("word count %0d", dec_count);
    if (dec_lanes < 1 || dec_lanes > 4)
      return $sformatf("LANES field %0d", dec_lanes);
    payload_bytes = 16 * (dec_len - 2);
    position = 0;
    for (int k = 0; k < dec_count; k++) begin
      if (position + 4 > payload_bytes)
        return $sformatf("record %0d map past the payload", k);
      for (int b = 0; b < 4; b++)
        byte_map[8*b +: 8] = payload_byte(position + b);
      position = position + 4;
      value = '0;
      for (int i = 0; i < 32; i++) begin
        if (byte_map[i]) begin
          if (position >= payload_bytes)
            return $sformatf("record %0d bytes past the payload", k);
          data = payload_byte(position);
          if (data == 8'h00)
            return $sformatf("record %0d has a zero byte under map bit %0d", k, i);
          value[8*i +: 8] = data;
          position = position + 1;
        end
      end
      dec_xor[k] = value;
    end
    if (payload_bytes - position >= 16)
      return "payload has a flit beyond its records";
    for (int p = position; p < payload_bytes; p++)
      if (payload_byte(p) != 8'h00)
        return $sformatf("padding byte %0d not zero", p);
    return "";
  endfunction

  // known packets from the model, checked before the design runs
  logic [131:0] known_flit [KNOWN_FLITS];
  logic [131:0] force_vector [FORCE_FLITS];

  task automatic check_known_packets();
    string error;
    int vc_packets;
    int words_checked;
    logic [255:0] rebuilt;
    int index;
    dec_len = 0;
    vc_packets = 0;
    words_checked = 0;
    for (int i = 0; i < KNOWN_FLITS && !known_flit[i][129]; i++) begin
      if (dec_len >= PACKET_FLITS)
        fail("known packet longer than a packet buffer");
      dec_flit[dec_len] = known_flit[i][127:0];
      dec_len++;
      if (known_flit[i][128]) begin
        if (inject == "known_crc" && vc_packets == 3)
          dec_flit[1][5] = ~dec_flit[1][5];
        error = decode_packet();
        if (error != "")
          fail($sformatf("known packet %0d: %s", vc_packets, error));
        if (dec_frame != 5)
          fail($sformatf("known packet %0d frame %0d", vc_packets, dec_frame));
        for (int k = 0; k < dec_count; k++) begin
          index = dec_first + k * dec_lanes;
          rebuilt = dec_xor[k] ^ (index == 0 ? '0 : vector_word[index - 1]);
          if (inject == "known_word" && vc_packets == 2 && k == 1)
            rebuilt[77] = ~rebuilt[77];
          if (rebuilt != vector_word[index])
            fail($sformatf("known packet %0d word %0d rebuilt wrong", vc_packets, index));
          words_checked++;
        end
        vc_packets++;
        dec_len = 0;
      end
    end
    if (vc_packets != 14 || words_checked != 96)
      fail($sformatf("known packets: %0d packets, %0d words", vc_packets, words_checked));
    $display("known packets: %0d packets, %0d words rebuilt", vc_packets, words_checked);
  endtask

  // core domain: swap monitor, probe source, force consumer
  always @(posedge clk_core_out) begin
    bit transfer;
    bit expected_valid;
    logic [63:0] expected_value;
    logic [63:0] expected_mask;
    int strobe_edge;
    int found;
    int offset;

    cyc = cyc + 1;
    edge_time[cyc % 64] = $realtime;
    if (cyc < CORE_HISTORY)
      cycle_time[cyc] = $realtime;
    ack_history[cyc % 64] = st_ack;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    if (armed) begin
      // stop requests
      if ((st_req_sampled & ~stop_allowed) != '0 && core_rst_n)
        fail($sformatf("st_req %02h outside STOP_MASK %02h", st_req_sampled, stop_allowed));
      if (st_req_prev == '0 && st_req_sampled != '0) begin
        if ((ack_history[(cyc - 3) % 64] & st_req_sampled) != '0)
          fail($sformatf("st_req %02h rose while acknowledgments %02h were high", st_req_sampled, ack_history[(cyc - 3) % 64]));
      end
      if (st_req_prev != '0 && st_req_sampled == '0 && core_high_edges >= 3) begin
        real latency;
        real period;
        swap_edge[swaps_seen % MAX_FRAMES] = cyc - 2;
        swaps_seen++;
        swap_queue.push_back(cyc - 2);
        for (int o = -6; o < 0; o++) begin
          if (strobe_history[(cyc - 2 + o) % 16])
            strobe_offset_hits[o + 6]++;
          if (cyc - 2 + o < CORE_HISTORY && in_xfer_history[cyc - 2 + o])
            word_offset_hits[o + 6]++;
        end
        if (!ack_complete)
          fail("swap without every enabled acknowledgment");
        ack_complete = 1'b0;
        // latency is counted in core edges, which also holds while the mux has the clock stopped
        latency = edge_time[(cyc - 2) % 64] - last_ack_time;
        period = edge_time[(cyc - 2) % 64] - edge_time[(cyc - 3) % 64];
        if ((cyc - 2) - last_ack_cyc < 3)
          fail($sformatf("swap edge %0d edges after the last acknowledgment", (cyc - 2) - last_ack_cyc));
        if ((cyc - 2) - last_ack_cyc > 5)
          fail($sformatf("swap edge %0d edges (%0.3f ns) after the last acknowledgment", (cyc - 2) - last_ack_cyc, latency));
        if (latency / period > max_swap_latency && clk_sel == clk_sel_at_ack)
          max_swap_latency = latency / period;
        if (swaps_seen >= 2 && !frame_delivered(swaps_seen - 2))
          draining_swaps++;
      end
    end
    st_req_prev = st_req_sampled;

    // probe ingress
    transfer = pi_valid && pi_ready_sampled && core_rst_n;
    if (armed && core_low_edges >= 3 && pi_ready_sampled)
      fail("pi_ready high in core reset");
    if (cyc < CORE_HISTORY) begin
      in_valid_history[cyc] = pi_valid && core_rst_n;
      in_xfer_history[cyc] = transfer;
    end
    if (transfer) begin
      if (sent_total >= SB_WORDS)
        fail("scoreboard full");
      sb_word[sent_total] = pi_data;
      sb_seen[sent_total] = 1'b0;
      sb_edge[sent_total] = cyc;
      sb_first[sent_total] = fr_fill == 0;
      if (fr_fill == 0) begin
        fr_base[fr_count] = sent_total;
        fr_len[fr_count] = frame_words;
        fr_losable[fr_count] = 1'b0;
      end
      sent_total++;
      fr_fill++;
      if (swaps_seen > 0) begin
        offset = cyc - swap_edge[(swaps_seen - 1) % MAX_FRAMES] + 6;
        if (offset >= 6 && offset < 16)
          word_offset_hits[offset]++;
      end
      if (fr_fill >= fr_len[fr_count]) begin
        fr_last_edge[fr_count] = cyc;
        fr_count++;
        fr_fill = 0;
        if (fr_count >= MAX_FRAMES)
          fail("frame table full");
      end
    end
    if (!pi_valid || transfer) begin
      if (fr_count < src_goal && !src_pause && !chance(src_gap)) begin
        pi_valid <= #(DRIVE_DELAY) 1'b1;
        pi_data <= #(DRIVE_DELAY) next_word();
      end else begin
        pi_valid <= #(DRIVE_DELAY) 1'b0;
      end
    end

    // force bus, five edges behind the strobe
    strobe_history[cyc % 16] = fb_capture && core_rst_n;
    while (swap_queue.size() > 0 && swap_queue[0] <= cyc - 5) begin
      fm_swap_edge = swap_queue.pop_front();
      if (fm_kind == 2)
        fm_high++;
      fm_kind = 2;
      fm_pointer = 0;
    end
    if (armed && core_low_edges >= 3 && (fb_valid_sampled || fb_value_sampled != '0 || fb_mask_sampled != '0))
      fail("force bus active in core reset");
    strobe_edge = cyc - 5;
    if (armed && strobe_edge >= fb_check_from) begin
      expected_valid = strobe_history[strobe_edge % 16];
      expected_value = '0;
      expected_mask = '0;
      if (expected_valid) begin
        // with STOP_MASK 0 no swap shows at st_req, so a vector that does not continue the
        // active table is taken as the first read after a swap (of the next table or of none)
        if (stop_allowed == 8'h00 && fm_kind != 2) begin
          if (fm_kind == 1 && fm_pointer < pk_count[fm_table]) begin
            expected_value = table_value[fm_table][fm_pointer];
            expected_mask = table_mask[fm_table][fm_pointer];
          end
          if (fb_value_sampled !== expected_value || fb_mask_sampled !== expected_mask) begin
            fm_kind = 2;
            fm_pointer = 0;
            fm_high = fm_low;
            hidden_swaps_seen++;
          end
          expected_value = '0;
          expected_mask = '0;
        end
        if (fm_kind == 2) begin
          if (fb_value_sampled == '0 && fb_mask_sampled == '0) begin
            fm_kind = 0;
            empty_frames_seen++;
          end else begin
            found = -1;
            for (int j = fm_low; j <= fm_high && j < force_queue.size(); j++)
              if (found < 0 && table_value[force_queue[j]][0] == fb_value_sampled && table_mask[force_queue[j]][0] == fb_mask_sampled)
                found = j;
            if (found < 0)
              fail($sformatf("force vector %016h/%016h at entry 0 is not the start of an expected table", fb_value_sampled, fb_mask_sampled));
            fm_kind = 1;
            fm_table = force_queue[found];
            fm_low = found + 1;
            fm_high = found + 1;
            tables_seen++;
            if (strobe_edge == fm_swap_edge)
              edge_strobe_tables++;
          end
        end
        if (fm_kind == 1 && fm_pointer < pk_count[fm_table]) begin
          expected_value = table_value[fm_table][fm_pointer];
          expected_mask = table_mask[fm_table][fm_pointer];
        end
        if (inject == "force" && strobes_checked == 40)
          expected_mask = ~expected_mask;
        if (fm_pointer < 256)
          fm_pointer++;
        strobes_checked++;
        if (swaps_seen > 0) begin
          offset = strobe_edge - swap_edge[(swaps_seen - 1) % MAX_FRAMES] + 6;
          if (offset >= 6 && offset < 16)
            strobe_offset_hits[offset]++;
        end
      end
      if (fb_valid_sampled !== expected_valid)
        fail($sformatf("fb_valid %b, expected %b for the strobe sampled at edge %0d", fb_valid_sampled, expected_valid, strobe_edge));
      if (fb_value_sampled !== expected_value || fb_mask_sampled !== expected_mask)
        fail($sformatf("force vector %016h/%016h, expected %016h/%016h at entry %0d",
                       fb_value_sampled, fb_mask_sampled, expected_value, expected_mask, fm_pointer - 1));
    end
    if (fb_valid_sampled && armed)
      force_latency_seen = cyc - 1 - last_strobe_edge;
    if (fb_capture && core_rst_n)
      last_strobe_edge = cyc - 1;

    if (strobe_on && core_rst_n && core_high_edges >= 8)
      fb_capture <= #(DRIVE_DELAY) strobe_every > 0 ? (cyc % strobe_every == 0) : chance(strobe_percent);
    else
      fb_capture <= #(DRIVE_DELAY) 1'b0;
  end

  // core reset edges
  always @(negedge core_rst_n) begin
    if (armed) begin
      epoch_losable = 1'b1;
      fb_check_from = NEVER;
      fm_kind = 0;
      fm_pointer = 0;
      fm_low = force_queue.size();
      fm_high = force_queue.size();
      swap_queue.delete();
      ack_complete = 1'b0;
      if (hs_packet >= 0 && hs_position > 0)
        pk_discard[hs_packet] = 1'b1;
    end
  end

  always @(posedge core_rst_n) begin
    if (armed) begin
      epoch++;
      epoch_losable = 1'b0;
      fr_count = 0;
      fr_fill = 0;
      swaps_seen = 0;
      src_goal = 0;
      for (int l = 0; l < 4; l++) begin
        lane_frame[l] = 0;
        lane_index[l] = l;
      end
      fb_check_from = cyc + 8;
    end
  end

  // stop domains
  real ack_delay [8];
  real ack_fall_delay = 1.5;

  task automatic note_ack();
    if (st_req != '0 && (ack_model & st_req) == st_req && !ack_complete) begin
      ack_complete = 1'b1;
      last_ack_time = $realtime;
      last_ack_cyc = cyc;
      clk_sel_at_ack = clk_sel;
    end
  endtask

  for (genvar domain = 0; domain < 8; domain++) begin : stop_domain
    always begin
      @(posedge st_req[domain]);
      #(ack_delay[domain]);
      ack_model[domain] = 1'b1;
      note_ack();
      if (st_req[domain] !== 1'b0)
        @(negedge st_req[domain]);
      #(ack_fall_delay);
      ack_model[domain] = 1'b0;
    end
  end

  // link domain: egress checker, credit return, host packets
  function automatic logic [127:0] host_flit(input int packet, input int position);
    logic [127:0] flit;
    if (position == 0) begin
      flit = {rnd(), rnd(), rnd(), rnd()};
      flit[7:0] = pk_type[packet];
      flit[16:8] = pk_count[packet];
    end else begin
      flit = {table_mask[packet][position - 1], table_value[packet][position - 1]};
    end
    return flit;
  endfunction

  task automatic check_packet(input int vc);
    string error;
    int lane;
    int expect_frame;
    int expect_index;
    int remaining;
    int expect_count;
    int index;
    int global;
    logic [255:0] rebuilt;
    for (int i = 0; i < pkt_len[vc]; i++)
      dec_flit[i] = pkt_flit[vc][i];
    dec_len = pkt_len[vc];
    if (inject == "crc" && packets_checked == 5)
      dec_flit[1][9] = ~dec_flit[1][9];
    error = decode_packet();
    if (error != "")
      fail($sformatf("packet on VC %0d: %s", vc, error));
    if (pkt_epoch[vc] != epoch)
      fail($sformatf("packet on VC %0d from before the core reset completed after it", vc));
    if (dec_lanes != lanes)
      fail($sformatf("header LANES %0d, ID register gives %0d", dec_lanes, lanes));
    if (dec_lane != vc % lanes)
      fail($sformatf("lane %0d packet on VC %0d", dec_lane, vc));
    if (!vc_allowed[vc])
      fail($sformatf("packet on VC %0d, which VC_MASK disables", vc));
    if (dec_frame >= fr_count)
      fail($sformatf("packet for frame %0d, only %0d frames complete", dec_frame, fr_count));

    // lane order
    lane = dec_lane;
    expect_frame = lane_frame[lane];
    expect_index = lane_index[lane];
    while (expect_frame < fr_count && expect_index >= fr_len[expect_frame]) begin
      expect_frame++;
      expect_index = lane;
    end
    if (dec_frame < expect_frame || (dec_frame == expect_frame && dec_first < expect_index))
      fail($sformatf("lane %0d sent frame %0d word %0d, expected frame %0d word %0d",
                     lane, dec_frame, dec_first, expect_frame, expect_index));
    if (dec_frame != expect_frame || dec_first != expect_index) begin
      for (int f = expect_frame; f <= dec_frame; f++) begin
        if (!frame_losable(f) && (f < dec_frame || dec_first > (f == expect_frame ? expect_index : lane)))
          fail($sformatf("lane %0d skipped words of frame %0d (next expected word %0d, got frame %0d word %0d)",
                         lane, f, f == expect_frame ? expect_index : lane, dec_frame, dec_first));
      end
    end
    remaining = (fr_len[dec_frame] - 1 - dec_first) / lanes + 1;
    expect_count = remaining < 8 ? remaining : 8;
    if (dec_first >= fr_len[dec_frame] || dec_count > expect_count || (dec_count != expect_count && !frame_losable(dec_frame)))
      fail($sformatf("lane %0d frame %0d word %0d: count %0d, expected %0d", lane, dec_frame, dec_first, dec_count, expect_count));
    lane_frame[lane] = dec_frame;
    lane_index[lane] = dec_first + dec_count * lanes;

    // words
    for (int k = 0; k < dec_count; k++) begin
      index = dec_first + k * lanes;
      global = fr_base[dec_frame] + index;
      if (sb_seen[global])
        fail($sformatf("frame %0d word %0d received twice", dec_frame, index));
      rebuilt = dec_xor[k] ^ (index == 0 ? '0 : sb_word[global - 1]);
      if (inject == "word" && packets_checked == 3 && k == 0)
        rebuilt[200] = ~rebuilt[200];
      if (rebuilt != sb_word[global])
        fail($sformatf("frame %0d word %0d is %064h, sent %064h", dec_frame, index, rebuilt, sb_word[global]));
      sb_seen[global] = 1'b1;
    end
    if (epoch == 0 && dec_frame < MAX_FRAMES)
      frame_last_flit[dec_frame] = lcyc;
    last_packet_vc = vc;
    packets_checked++;
  endtask

  // A link reset pulse can fall between two link edges, and the adapter still sees it. The block
  // takes the fall at the next link edge and resets its link side at the one after it, so the
  // adapter takes nothing at either edge.
  int link_pulse = 0;

  // a return for a flit that the adapter never held
  bit spurious_credit = 1'b0;

  always @(negedge link_rst_n)
    link_pulse = 2;

  always @(posedge clk_link) begin
    bit transfer;
    bit available;
    bit adapter_reset;
    int vc;
    bit returned;

    lcyc = lcyc + 1;
    adapter_reset = !link_rst_n || link_pulse > 0;
    if (link_pulse > 0)
      link_pulse--;
    if (!link_rst_n) begin
      link_low_edges++;
      link_high_edges = 0;
    end else begin
      link_high_edges++;
      link_low_edges = 0;
    end
    if (!core_rst_n)
      core_low_link_edges++;
    else
      core_low_link_edges = 0;

    // the adapter is reset with the link
    if (armed && adapter_reset) begin
      for (int v = 0; v < 8; v++) begin
        outstanding[v] = 0;
        credit_head[v] = credit_tail[v];
        pkt_len[v] = 0;
      end
      if (hs_packet >= 0 && hs_position > 0) begin
        pk_dropped[hs_packet] = 1'b1;
        hs_packet = -1;
      end
    end

    // credit availability at the start of this cycle
    available = 1'b1;
    for (int v = 0; v < 8; v++)
      if (vc_allowed[v] && outstanding[v] >= VC_CREDITS)
        available = 1'b0;
    if (lcyc < LINK_HISTORY) begin
      eg_credit_history[lcyc] = available;
      eg_flit_history[lcyc] = lk_tx_valid_sampled && !adapter_reset;
    end

    // egress flits
    if (armed && link_low_edges >= 3 && lk_tx_valid_sampled)
      fail("lk_tx_valid high in link reset");
    if (armed && lk_tx_valid_sampled && !adapter_reset) begin
      vc = lk_tx_vc_sampled;
      flits_seen++;
      outstanding[vc]++;
      if (outstanding[vc] > max_outstanding)
        max_outstanding = outstanding[vc];
      if (outstanding[vc] > VC_CREDITS)
        fail($sformatf("credit overflow on VC %0d: %0d flits held by the adapter", vc, outstanding[vc]));
      credit_due[vc][credit_tail[vc] % 64] = lcyc + credit_delay + (credit_jitter > 0 ? rnd() % credit_jitter : 0);
      credit_tail[vc]++;
      if (lk_tx_last_sampled && lk_tx_data_sampled == '1) begin
        if (pkt_len[vc] == 0)
          fail($sformatf("abort flit on VC %0d with no open packet", vc));
        if (core_rst_n && pkt_epoch[vc] == epoch)
          fail($sformatf("abort flit on VC %0d without a core reset", vc));
        aborts_seen++;
        vc_aborts[vc]++;
        pkt_len[vc] = 0;
      end else begin
        if (pkt_len[vc] > 0 && pkt_epoch[vc] != epoch)
          fail($sformatf("packet on VC %0d open across the core reset was not aborted", vc));
        if (pkt_len[vc] == 0) begin
          pkt_epoch[vc] = epoch;
          if (epoch == 0 && lk_tx_data_sampled[31:16] < MAX_FRAMES && frame_first_flit[lk_tx_data_sampled[31:16]] < 0)
            frame_first_flit[lk_tx_data_sampled[31:16]] = lcyc;
        end
        if (pkt_len[vc] >= PACKET_FLITS)
          fail($sformatf("packet on VC %0d longer than %0d flits", vc, PACKET_FLITS));
        pkt_flit[vc][pkt_len[vc]] = lk_tx_data_sampled;
        pkt_len[vc]++;
        if (lk_tx_last_sampled) begin
          check_packet(vc);
          pkt_len[vc] = 0;
        end
      end
    end

    // credit return
    returned = 1'b0;
    if (!adapter_reset && spurious_credit) begin
      lk_cr_valid <= #(DRIVE_DELAY) 1'b1;
      lk_cr_vc <= #(DRIVE_DELAY) 3'd0;
      spurious_credit = 1'b0;
      returned = 1'b1;
    end
    if (!adapter_reset && lcyc >= credit_next) begin
      for (int i = 0; i < 8 && !returned; i++) begin
        vc = (credit_rr + i) % 8;
        if (credit_head[vc] != credit_tail[vc] && !credit_hold[vc] && credit_due[vc][credit_head[vc] % 64] <= lcyc) begin
          credit_head[vc]++;
          outstanding[vc]--;
          lk_cr_valid <= #(DRIVE_DELAY) 1'b1;
          lk_cr_vc <= #(DRIVE_DELAY) vc[2:0];
          credit_rr = vc + 1;
          credit_next = lcyc + credit_spacing;
          returned = 1'b1;
        end
      end
    end
    if (!returned)
      lk_cr_valid <= #(DRIVE_DELAY) 1'b0;

    // host packets
    // A flit is taken wherever valid and ready are both high at the edge, also after the core
    // reset pin has fallen and before the block's core side is in reset. The block loses a
    // packet with a flit taken after the fall.
    transfer = lk_rx_valid && lk_rx_ready_sampled && !adapter_reset;
    if (armed && transfer && !core_rst_n && hs_packet >= 0)
      pk_discard[hs_packet] = 1'b1;
    if (armed && (link_low_edges >= 2 || core_low_link_edges >= 2) && lk_rx_ready_sampled)
      fail("lk_rx_ready high in reset");
    if (transfer) begin
      if (hs_position == pk_entries[hs_packet]) begin
        if (pk_good[hs_packet] && !pk_discard[hs_packet])
          force_queue.push_back(hs_packet);
        hs_packet = -1;
      end else begin
        hs_position++;
      end
    end
    if (!lk_rx_valid || transfer || hs_packet < 0) begin
      if (hs_packet < 0 && hs_next < pk_total) begin
        hs_packet = hs_next;
        hs_next++;
        hs_position = 0;
      end
      if (hs_packet >= 0 && !chance(rx_gap)) begin
        lk_rx_valid <= #(DRIVE_DELAY) 1'b1;
        lk_rx_data <= #(DRIVE_DELAY) host_flit(hs_packet, hs_position);
        lk_rx_last <= #(DRIVE_DELAY) hs_position == pk_entries[hs_packet];
      end else begin
        lk_rx_valid <= #(DRIVE_DELAY) 1'b0;
        lk_rx_last <= #(DRIVE_DELAY) 1'b0;
        lk_rx_data <= #(DRIVE_DELAY) '0;
      end
    end
  end

  // ring master
  logic [7:0] ring_buffer [8];
  logic [7:0] ring_frame [8];
  int ring_fill = 0;
  int ring_frame_len = 0;
  int ring_frames = 0;
  int ring_low_edges = 0;

  always @(posedge clk_ring) begin
    if (!ring_rst_n)
      ring_low_edges++;
    else
      ring_low_edges = 0;
    if (armed && ring_low_edges >= 3 && rg_out_valid_sampled)
      fail("rg_out_valid high in ring reset");
    if (rg_out_valid_sampled === 1'b1) begin
      if (ring_fill < 8)
        ring_buffer[ring_fill] = rg_out_data_sampled;
      ring_fill++;
    end else if (ring_fill > 0) begin
      ring_frame = ring_buffer;
      ring_frame_len = ring_fill;
      ring_frames++;
      ring_fill = 0;
    end
  end

  task automatic ring_send(input logic [7:0] bytes [6], input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_ring);
      rg_in_valid <= #(DRIVE_DELAY) 1'b1;
      rg_in_data <= #(DRIVE_DELAY) bytes[i];
    end
    @(posedge clk_ring);
    rg_in_valid <= #(DRIVE_DELAY) 1'b0;
    rg_in_data <= #(DRIVE_DELAY) '0;
  endtask

  task automatic ring_exchange(input logic [7:0] bytes [6], input int count, output logic [7:0] reply [6]);
    int frames_before;
    int waited;
    frames_before = ring_frames;
    ring_send(bytes, count);
    waited = 0;
    while (ring_frames == frames_before) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 20)
        fail($sformatf("no ring frame back for a frame of %0d bytes", count));
    end
    if (ring_frame_len != count)
      fail($sformatf("ring frame of %0d bytes came back with %0d", count, ring_frame_len));
    for (int i = 0; i < 6; i++)
      reply[i] = ring_frame[i];
  endtask

  function automatic void ring_bytes(output logic [7:0] bytes [6], input logic [1:0] operation,
                                     input logic [5:0] hops, input logic [7:0] address, input logic [31:0] data);
    bytes[0] = {operation, hops};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
  endfunction

  function automatic bit same_bytes(input logic [7:0] left [6], input logic [7:0] right [6], input int count);
    for (int i = 0; i < count; i++)
      if (left[i] !== right[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [6];
    logic [7:0] reply [6];
    ring_bytes(bytes, 2'd0, 6'd0, address, data);
    ring_exchange(bytes, 6, reply);
    bytes[0] = 8'h80;
    if (!same_bytes(reply, bytes, 6))
      fail($sformatf("write of register %02h not returned as write done", address));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] bytes [6];
    logic [7:0] reply [6];
    ring_bytes(bytes, 2'd1, 6'd0, address, 32'h0);
    ring_exchange(bytes, 6, reply);
    if (reply[0] != 8'hc0 || reply[1] != address)
      fail($sformatf("read of register %02h returned op/hops %02h address %02h", address, reply[0], reply[1]));
    data = {reply[5], reply[4], reply[3], reply[2]};
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (inject == "ring" && address == 8'h01)
      expected = ~expected;
    if (data !== expected)
      fail($sformatf("register %02h (%s) reads %08h, expected %08h", address, what, data, expected));
  endtask

  // the core uses a written value at most 4 ring plus 4 core cycles after the done frame
  task automatic config_write(input logic [7:0] address, input logic [31:0] data);
    ring_write(address, data);
    repeat (5) @(posedge clk_ring);
    repeat (6) @(posedge clk_core_out);
  endtask

  // helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core_out);
  endtask

  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_link);
  endtask

  function automatic bit frame_delivered(input int frame);
    for (int n = 0; n < fr_len[frame]; n++)
      if (!sb_seen[fr_base[frame] + n])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit frames_delivered();
    for (int f = 0; f < fr_count; f++)
      if (!frame_losable(f))
        for (int n = 0; n < fr_len[f]; n++)
          if (!sb_seen[fr_base[f] + n])
            return 1'b0;
    return 1'b1;
  endfunction

  function automatic string first_missing();
    for (int f = 0; f < fr_count; f++)
      if (!frame_losable(f))
        for (int n = 0; n < fr_len[f]; n++)
          if (!sb_seen[fr_base[f] + n])
            return $sformatf("frame %0d word %0d", f, n);
    return "none";
  endfunction

  function automatic bit packets_open();
    for (int v = 0; v < 8; v++)
      if (pkt_len[v] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic send_frames(input int count);
    src_goal = fr_count + count + (fr_fill > 0 ? 1 : 0);
  endtask

  task automatic wait_frames(input real timeout_ns);
    real start;
    start = $realtime;
    while (fr_count < src_goal) begin
      core_cycles(16);
      if ($realtime - start > timeout_ns)
        fail($sformatf("probe source stuck at frame %0d word %0d of %0d frames", fr_count, fr_fill, src_goal));
    end
  endtask

  task automatic drain(input real timeout_ns);
    real start;
    start = $realtime;
    wait_frames(timeout_ns);
    while (!frames_delivered() || packets_open()) begin
      link_cycles(32);
      if ($realtime - start > timeout_ns)
        fail($sformatf("egress drain timed out, first missing %s", first_missing()));
    end
    link_cycles(64);
  endtask

  task automatic wait_swaps(input int count, input real timeout_ns);
    real start;
    int target;
    start = $realtime;
    target = swaps_seen + count;
    while (swaps_seen < target) begin
      core_cycles(4);
      if ($realtime - start > timeout_ns)
        fail($sformatf("swap %0d did not come", target));
    end
  endtask

  // with feed set, frames keep coming so that a committed table can reach the active half
  task automatic wait_host_idle(input real timeout_ns, input bit feed = 1'b0);
    real start;
    start = $realtime;
    while (hs_packet >= 0 || hs_next < pk_total) begin
      link_cycles(8);
      if (feed && fr_count >= src_goal)
        send_frames(1);
      if ($realtime - start > timeout_ns)
        fail($sformatf("host packet %0d not accepted", hs_packet));
    end
  endtask

  function automatic int add_table(input int count, input int entries, input int packet_type, input bit good);
    int packet;
    packet = pk_total;
    if (packet >= MAX_PACKETS)
      return -1;
    pk_type[packet] = packet_type;
    pk_count[packet] = count;
    pk_entries[packet] = entries;
    pk_good[packet] = good;
    pk_discard[packet] = 1'b0;
    pk_dropped[packet] = 1'b0;
    for (int e = 0; e < entries && e < 256; e++) begin
      table_value[packet][e] = {rnd(), rnd()};
      table_mask[packet][e] = {rnd(), rnd() | 32'h1};
    end
    pk_total++;
    return packet;
  endfunction

  task automatic queue_table(input int count);
    if (add_table(count, count, 8'hf0, 1'b1) < 0)
      fail("host packet table full");
  endtask

  task automatic set_mode(input bit reduced);
    clk_sel = reduced;
    link_half = reduced ? 1.0 : 0.5;
  endtask

  task automatic start_ack_delays(input real delay);
    for (int i = 0; i < 8; i++)
      ack_delay[i] = delay;
  endtask

  // bring-up: resets released one domain at a time, then LANES from the ID register
  task automatic bring_up();
    logic [31:0] id;
    #20.37;
    ring_rst_n = 1'b1;
    #3.11;
    link_rst_n = 1'b1;
    #2.23;
    core_rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_read(8'h00, id);
    if (id[31:8] != 24'h50e001 || id[7:0] < 1 || id[7:0] > 4)
      fail($sformatf("ID register %08h", id));
    lanes = id[7:0];
    for (int l = 0; l < 4; l++) begin
      lane_frame[l] = 0;
      lane_index[l] = l;
    end
    core_cycles(8);
    // an acknowledgment noted from the random state before reset is not one of a swap
    ack_complete = 1'b0;
    armed = 1'b1;
    $display("LANES %0d", lanes);
  endtask

  // end of run checks
  task automatic finish_run();
    if (clock_errors > 0)
      fail($sformatf("%0d clk_core_out errors", clock_errors));
    if (fr_fill != 0)
      fail("probe source stopped inside a frame");
    if (!frames_delivered())
      fail($sformatf("words not delivered, first %s", first_missing()));
    if (packets_open())
      fail("egress packet left open");
    if (fm_low < force_queue.size())
      fail($sformatf("%0d of %0d committed force tables never seen on the force bus",
                     force_queue.size() - fm_low, force_queue.size()));
    $display("sent %0d words in %0d swaps, %0d packets, %0d flits, %0d aborts, %0d strobes, %0d tables seen, max %0d flits outstanding",
             sent_total, swaps_seen, packets_checked, flits_seen, aborts_seen, strobes_checked, tables_seen, max_outstanding);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs
  task automatic run_workload();
    int start_cycle;
    int cycles;
    int words;
    int edge_first;
    int edge_last;
    int frame;
    int excluded_until;
    int flits;
    int link_window;
    bit in_window;

    start_cycle = cyc;
    credit_delay = 6;
    credit_jitter = 3;
    start_ack_delays(2.0);
    strobe_on = 1'b1;
    strobe_percent = 40;
    for (int t = 0; t < 4; t++)
      queue_table(64);
    src_mode = 0;
    send_frames(6);
    drain(40000.0);

    // ingress: edges with pi_valid high, leaving out the edges after a frame's last
    // word up to and including the swap edge that frees the half
    cycles = 0;
    words = 0;
    edge_first = start_cycle;
    edge_last = fr_last_edge[fr_count - 1];
    frame = 0;
    excluded_until = -1;
    for (int t = edge_first; t <= edge_last && t < CORE_HISTORY; t++) begin
      if (frame < fr_count && t > fr_last_edge[frame] && frame < swaps_seen) begin
        excluded_until = swap_edge[frame];
        frame++;
      end
      if (t > excluded_until && in_valid_history[t]) begin
        cycles++;
        if (in_xfer_history[t])
          words++;
      end
    end
    $display("FIGURE ingress_rate_pct %0d", cycles > 0 ? (100 * words) / cycles : 0);

    // egress: link cycles from the first flit of a frame to the trailer of its last
    // packet, for any frame, counted only when every enabled VC had a credit left at the
    // adapter at the start of the cycle; flits counted in those cycles alone
    flits = 0;
    link_window = 0;
    for (int t = 1; t < lcyc && t < LINK_HISTORY; t++) begin
      in_window = 1'b0;
      for (int f = 0; f < fr_count && f < MAX_FRAMES; f++)
        if (frame_first_flit[f] >= 0 && t >= frame_first_flit[f] && t <= frame_last_flit[f])
          in_window = 1'b1;
      if (in_window && eg_credit_history[t]) begin
        link_window++;
        if (eg_flit_history[t])
          flits++;
      end
    end
    $display("FIGURE egress_rate_pct %0d", link_window > 0 ? (100 * flits) / link_window : 0);
    $display("FIGURE cycles %0d", cyc - start_cycle);
  endtask

  task automatic mid_traffic_setup();
    config_write(8'h02, 32'd64);
    frame_words = 64;
    credit_delay = 24;
    credit_jitter = 8;
    start_ack_delays(3.0);
    strobe_on = 1'b1;
    strobe_percent = 30;
    src_mode = 2;
    src_gap = 10;
    rx_gap = 40;
    queue_table(40);
    queue_table(256);
    send_frames(2);
  endtask

  task automatic wait_mid_traffic(input real timeout_ns);
    real start;
    int busy;
    start = $realtime;
    busy = 0;
    while (!(hs_packet >= 0 && hs_position > 20 && hs_position < 200 && busy >= 3 && lk_tx_valid_sampled && fr_fill > 8)) begin
      @(posedge clk_link);
      busy = 0;
      for (int v = 0; v < 8; v++)
        busy += outstanding[v];
      if ($realtime - start > timeout_ns)
        fail("traffic never reached the mid-traffic state for the reset");
    end
    #0.29;
  endtask

  // pi_ready must rise in the first cycle after the two-stage synchronizer releases
  task automatic wait_ready_after_reset();
    int edges;
    int link_edges;
    edges = 0;
    link_edges = 0;
    fork
      begin
        while (!(pi_valid && pi_ready_sampled)) begin
          @(posedge clk_core_out);
          edges++;
          if (edges > 5)
            fail($sformatf("no word accepted %0d core edges after the core reset", edges));
        end
      end
      begin
        while (!(lk_rx_valid && lk_rx_ready_sampled)) begin
          @(posedge clk_link);
          link_edges++;
          if (link_edges > 40)
            fail("no host flit accepted 40 link edges after the reset");
        end
      end
    join
    $display("first access after release: pi_ 5 core edges allowed, took %0d; lk_rx_ took %0d link edges", edges, link_edges);
  endtask

  task automatic run_reset_core();
    mid_traffic_setup();
    wait_mid_traffic(20000.0);
    $display("core reset with %0d flits of host packet %0d accepted", hs_position, hs_packet);
    core_rst_n = 1'b0;
    #40.0;
    core_rst_n = 1'b1;
    wait_ready_after_reset();
    queue_table(20);
    queue_table(100);
    send_frames(3);
    wait_host_idle(20000.0, 1'b1);
    core_cycles(64);
    send_frames(2);
    drain(40000.0);

    // the rest of the cut host packet is discarded, not parsed
    repeat (20) @(posedge clk_ring);
    ring_expect(8'h13, 32'h0, "FORCE_DROPS after a cut host packet");

    reset_open_packets();
    reset_acknowledged_swap();
  endtask

  // a starved lane must reach its second packet, so a frame gives every lane at least 16 words
  function automatic int starve_frame_words();
    return lanes > 2 ? 16 * lanes : 32;
  endfunction

  // lanes stopped inside a packet, with no credit on their VC at the core reset. every VC owes
  // one abort flit once, two VCs on two lanes at a time or, with one lane, one VC at a time.
  task automatic reset_open_packets();
    frame_words = starve_frame_words();
    config_write(8'h02, frame_words);
    src_mode = 0;
    src_gap = 0;
    if (lanes == 1) begin
      for (int v = 0; v < 8; v++)
        abort_single(v, v % 2 == 0);
    end else begin
      for (int pair = 0; pair < 4; pair++)
        abort_pair(2 * pair, 2 * pair + 1);
    end
    config_write(8'h04, 32'hff);
    vc_allowed = 8'hff;
    check_every_credit();
  endtask

  // at 3 or 4 lanes every other lane keeps one VC with free credits, because a lane with no
  // enabled VC stalls readout for all lanes. the packets cut there are aborted in the reset.
  task automatic abort_pair(input int first, input int second);
    real start;
    int first_before;
    int second_before;
    int others_open;
    credit_delay = 4;
    credit_jitter = 2;
    drain(20000.0);
    vc_allowed = '0;
    vc_allowed[first] = 1'b1;
    vc_allowed[second] = 1'b1;
    for (int l = 0; l < lanes; l++)
      if (l != first % lanes && l != second % lanes)
        vc_allowed[l] = 1'b1;
    config_write(8'h04, {24'h0, vc_allowed});
    credit_hold[first] = 1'b1;
    credit_hold[second] = 1'b1;
    send_frames(1);
    start = $realtime;
    while (!(outstanding[first] == VC_CREDITS && outstanding[second] == VC_CREDITS && pkt_len[first] > 0 && pkt_len[second] > 0)) begin
      link_cycles(1);
      if ($realtime - start > 5000.0)
        fail($sformatf("packets on VC %0d and VC %0d never stalled open", first, second));
    end
    link_cycles(20);
    first_before = vc_aborts[first];
    second_before = vc_aborts[second];
    others_open = 0;
    for (int v = 0; v < 8; v++)
      if (v != first && v != second && pkt_len[v] > 0)
        others_open++;
    $display("core reset with packets of %0d and %0d flits open on VC %0d and VC %0d, %0d more open on other lanes",
             pkt_len[first], pkt_len[second], first, second, others_open);
    core_rst_n = 1'b0;

    // the second VC gets its credits back during the reset and the first only after it
    #10.0;
    credit_hold[second] = 1'b0;
    #30.0;
    if (pkt_len[second] != 0 || vc_aborts[second] != second_before + 1)
      fail($sformatf("no abort on VC %0d during the core reset once it had a credit", second));
    if (pkt_len[first] == 0 || vc_aborts[first] != first_before)
      fail($sformatf("abort on VC %0d during the core reset without a credit", first));
    for (int v = 0; v < 8; v++)
      if (v != first && pkt_len[v] != 0)
        fail($sformatf("packet on VC %0d still open at the end of the core reset", v));
    core_rst_n = 1'b1;

    // the abort on the first VC stays pending well past the release of the joint reset
    #100.0;
    if (pkt_len[first] == 0)
      fail($sformatf("abort on VC %0d sent without a credit", first));
    credit_hold[first] = 1'b0;
    start = $realtime;
    while (pkt_len[first] != 0) begin
      link_cycles(1);
      if ($realtime - start > 200.0)
        fail($sformatf("no abort on VC %0d after its credits returned", first));
    end
    link_cycles(50);
    if (vc_aborts[first] != first_before + 1 || vc_aborts[second] != second_before + 1)
      fail($sformatf("%0d aborts on VC %0d and %0d on VC %0d for one open packet each",
                     vc_aborts[first] - first_before, first, vc_aborts[second] - second_before, second));
  endtask

  // one lane holds one packet open at a time. its credits return during the reset or only
  // after the release, and the abort must wait for them.
  task automatic abort_single(input int vc, input bit during_reset);
    real start;
    int aborts_before;
    credit_delay = 4;
    credit_jitter = 2;
    drain(20000.0);
    vc_allowed = '0;
    vc_allowed[vc] = 1'b1;
    config_write(8'h04, {24'h0, vc_allowed});
    credit_hold[vc] = 1'b1;
    send_frames(1);
    start = $realtime;
    while (!(outstanding[vc] == VC_CREDITS && pkt_len[vc] > 0)) begin
      link_cycles(1);
      if ($realtime - start > 5000.0)
        fail($sformatf("packet on VC %0d never stalled open", vc));
    end
    link_cycles(20);
    aborts_before = aborts_seen;
    if (during_reset)
      $display("core reset with a packet of %0d flits open on VC %0d, credits back during the reset", pkt_len[vc], vc);
    else
      $display("core reset with a packet of %0d flits open on VC %0d, credits back after the release", pkt_len[vc], vc);
    core_rst_n = 1'b0;

    if (during_reset) begin
      #10.0;
      credit_hold[vc] = 1'b0;
      #30.0;
      if (pkt_len[vc] != 0 || aborts_seen != aborts_before + 1)
        fail($sformatf("%0d aborts during the core reset, expected one on VC %0d", aborts_seen - aborts_before, vc));
      core_rst_n = 1'b1;
    end else begin
      #40.0;
      core_rst_n = 1'b1;
      #100.0;
      if (pkt_len[vc] == 0 || aborts_seen != aborts_before)
        fail($sformatf("abort on VC %0d sent without a credit", vc));
      credit_hold[vc] = 1'b0;
      start = $realtime;
      while (pkt_len[vc] != 0) begin
        link_cycles(1);
        if ($realtime - start > 200.0)
          fail($sformatf("no abort on VC %0d after its credits returned", vc));
      end
    end
    link_cycles(50);
    if (aborts_seen != aborts_before + 1)
      fail($sformatf("%0d aborts for one open packet", aborts_seen - aborts_before));
  endtask

  // the domains keep their acknowledgments up through the reset. the requests must not rise
  // again before these have fallen, and the swap edge waits for new ones.
  task automatic reset_acknowledged_swap();
    real start;
    config_write(8'h02, 32'd4);
    frame_words = 4;
    src_mode = 2;
    start_ack_delays(1.0);
    ack_fall_delay = 50.0;
    send_frames(1);
    start = $realtime;
    while (!ack_complete) begin
      #0.1;
      if ($realtime - start > 5000.0)
        fail("no acknowledged swap request for the core reset");
    end
    #0.2;
    if (st_req == '0)
      fail("requests fell before the core reset");
    core_rst_n = 1'b0;
    #30.0;
    core_rst_n = 1'b1;
    core_cycles(2);
    if (ack_model == '0)
      fail("acknowledgments fell before the core release");
    send_frames(3);
    wait_swaps(3, 20000.0);
    ack_fall_delay = 1.5;
    drain(20000.0);
  endtask

  task automatic wait_link_ready();
    int link_edges;
    link_edges = 0;
    while (!(lk_rx_valid && lk_rx_ready_sampled)) begin
      @(posedge clk_link);
      link_edges++;
      if (link_edges > 40)
        fail("no host flit accepted 40 link edges after the link reset");
    end
    $display("first host flit after the link reset accepted after %0d link edges", link_edges);
  endtask

  task automatic run_reset_link();
    real start;
    mid_traffic_setup();
    send_frames(4);
    start = $realtime;
    while (fm_low < force_queue.size() || hs_packet != 1) begin
      link_cycles(8);
      if ($realtime - start > 30000.0)
        fail("first table never seen before the link reset");
    end
    wait_mid_traffic(20000.0);
    queue_table(30);
    $display("link reset with %0d flits of host packet %0d accepted", hs_position, hs_packet);
    for (int f = 0; f < fr_count; f++)
      for (int n = 0; n < fr_len[f]; n++)
        if (!sb_seen[fr_base[f] + n])
          fr_losable[f] = 1'b1;
    link_rst_n = 1'b0;
    #40.0;
    link_rst_n = 1'b1;
    wait_link_ready();
    core_cycles(30);
    for (int f = 0; f < swaps_seen && f < fr_count; f++)
      for (int n = 0; n < fr_len[f]; n++)
        if (!sb_seen[fr_base[f] + n])
          fr_losable[f] = 1'b1;
    send_frames(3);
    wait_host_idle(20000.0, 1'b1);
    core_cycles(64);
    send_frames(2);
    drain(40000.0);
    if (!pk_dropped[1])
      fail("host packet 1 was not cut by the link reset");

    // link reset pulses shorter than a REDUCED link period inside core resets, one
    // between two link edges and one across an edge
    set_mode(1'b1);
    core_cycles(40);
    for (int k = 0; k < 2; k++) begin
      send_frames(2);
      wait_busy_link(20000.0);
      core_rst_n = 1'b0;
      #12.0;
      @(posedge clk_link);
      #(k == 0 ? 0.3 : 1.5);
      link_rst_n = 1'b0;
      #1.1;
      link_rst_n = 1'b1;
      #12.0;
      core_rst_n = 1'b1;
      core_cycles(20);
      send_frames(2);
      drain(40000.0);
    end
    check_every_credit();
    set_mode(1'b0);
    core_cycles(40);
  endtask

  task automatic wait_busy_link(input real timeout_ns);
    real start;
    int busy;
    start = $realtime;
    busy = 0;
    while (!(busy >= 3 && packets_open())) begin
      @(posedge clk_link);
      busy = 0;
      for (int v = 0; v < 8; v++)
        busy += outstanding[v];
      if ($realtime - start > timeout_ns)
        fail("no credits in use for the reset");
    end
  endtask

  task automatic run_reset_ring();
    logic [7:0] bytes [6];
    logic [31:0] value;
    config_write(8'h02, 32'd32);
    config_write(8'h04, 32'h0f);
    config_write(8'h03, 32'h3f);
    frame_words = 32;
    vc_allowed = 8'h0f;
    stop_allowed = 8'h3f;
    credit_delay = 20;
    start_ack_delays(2.5);
    strobe_on = 1'b1;
    strobe_percent = 25;
    src_mode = 2;
    rx_gap = 30;
    send_frames(4);
    wait_frames(20000.0);
    while (swaps_seen < fr_count) begin
      link_cycles(1);
      if ($realtime > 40000.0)
        fail("ring reset setup: frames not swapped");
    end
    queue_table(256);
    while (!(hs_packet >= 0 && hs_position > 20))
      link_cycles(1);

    // a write of FRAME cut by the reset must have no effect
    ring_bytes(bytes, 2'd0, 6'd0, 8'h02, 32'd8);
    fork
      ring_send(bytes, 3);
    join_none
    repeat (2) @(posedge clk_ring);
    #3.3;
    ring_rst_n = 1'b0;
    vc_allowed = 8'hff;
    stop_allowed = 8'hff;
    #60.0;
    ring_rst_n = 1'b1;

    // first frame once the synchronizer has released
    repeat (3) @(posedge clk_ring);
    ring_expect(8'h02, 32'h100, "FRAME after ring reset");
    ring_expect(8'h01, 32'h1, "CTRL after ring reset");
    ring_expect(8'h03, 32'hff, "STOP_MASK after ring reset");
    ring_expect(8'h04, 32'hff, "VC_MASK after ring reset");
    core_cycles(20);
    frame_words = 256;
    src_mode = 2;
    send_frames(2);
    queue_table(16);
    wait_host_idle(20000.0, 1'b1);
    drain(60000.0);
  endtask

  task automatic swap_sweep(input bit reduced, input int steps);
    real period;
    set_mode(reduced);
    core_cycles(40);
    period = reduced ? 1.25 : 2.0 * hi_half;
    for (int k = 0; k < steps; k++) begin
      for (int i = 0; i < 6; i++)
        ack_delay[i] = 0.61;
      ack_delay[6] = 2.0 * period + (0.05 + 0.1 * k) * period;
      send_frames(1);
      wait_swaps(1, 10000.0);
    end
  endtask

  task automatic run_swap_latency();
    config_write(8'h02, 32'd4);
    config_write(8'h03, 32'h7f);
    frame_words = 4;
    stop_allowed = 8'h7f;
    ack_forced[7] = 1'b1;
    src_mode = 2;
    credit_delay = 4;
    send_frames(1);
    wait_swaps(1, 10000.0);
    swap_sweep(1'b0, 10);
    $display("FULL swap latency at most %0.2f cycles", max_swap_latency);
    max_swap_latency = 0.0;
    swap_sweep(1'b1, 10);
    $display("REDUCED swap latency at most %0.2f cycles", max_swap_latency);

    // one domain acknowledges long after the others
    set_mode(1'b0);
    core_cycles(40);
    max_swap_latency = 0.0;
    for (int k = 0; k < 3; k++) begin
      ack_delay[6] = (k == 0 ? 10.3 : k == 1 ? 31.7 : 75.2) * 2.0 * hi_half;
      send_frames(1);
      wait_swaps(1, 20000.0);
    end
    $display("late acknowledgment: swap latency at most %0.2f cycles", max_swap_latency);

    // readout still draining: incompressible frame behind slow credits
    set_mode(1'b0);
    config_write(8'h02, 32'd32);
    frame_words = 32;
    src_mode = 0;
    credit_delay = 60;
    max_swap_latency = 0.0;
    draining_swaps = 0;
    for (int k = 0; k < 4; k++) begin
      ack_delay[6] = (0.3 + 0.23 * k);
      send_frames(1);
      wait_swaps(1, 20000.0);
    end
    $display("swap latency at most %0.2f cycles with the previous frame still on the link at %0d of 4 swaps",
             max_swap_latency, draining_swaps);
    if (draining_swaps == 0)
      fail("no swap came while the previous frame was still draining");
    credit_delay = 4;
    drain(40000.0);

    // no stop domains: the swap follows directly
    config_write(8'h03, 32'h00);
    stop_allowed = 8'h00;
    ack_forced[7] = 1'b0;
    send_frames(3);
    drain(20000.0);
  endtask

  task automatic run_swap_offsets();
    real period;
    config_write(8'h02, 32'd8);
    frame_words = 8;
    period = 2.0 * hi_half;
    src_mode = 2;
    strobe_on = 1'b1;
    strobe_every = 1;
    credit_delay = 3;
    for (int d = 0; d < 10; d++) begin
      start_ack_delays(0.05 + d * 0.77 * period);
      if (d % 3 == 0)
        queue_table(12 + d);
      src_gap = (d % 2) ? 30 : 0;
      send_frames(2);
      wait_swaps(2, 20000.0);
    end
    drain(20000.0);
    for (int o = 0; o <= 8; o++) begin
      $display("swap edge %0d: %0d strobes, %0d words accepted", o - 6, strobe_offset_hits[o], word_offset_hits[o]);
      if (strobe_offset_hits[o] == 0)
        fail($sformatf("no capture strobe at offset %0d from a swap edge", o - 6));
    end
    $display("%0d new tables read from entry 0 by a strobe at the swap edge", edge_strobe_tables);
    if (edge_strobe_tables == 0)
      fail("no strobe at a swap edge read entry 0 of a new table");
  endtask

  task automatic fast_tables(input bit reduced, input int count);
    set_mode(reduced);
    core_cycles(20);
    for (int t = 0; t < count; t++)
      queue_table(256);
    send_frames(reduced ? 300 : 200);
    wait_host_idle(60000.0, 1'b1);
    core_cycles(40);
    send_frames(8);
    wait_frames(20000.0);
  endtask

  task automatic run_force_tables();
    logic [31:0] status;
    config_write(8'h02, 32'd1);
    config_write(8'h03, 32'h01);
    frame_words = 1;
    stop_allowed = 8'h01;
    start_ack_delays(DRIVE_DELAY);
    src_mode = 2;
    credit_delay = 2;
    credit_jitter = 0;
    strobe_on = 1'b1;
    strobe_every = 1;
    rx_gap = 0;
    fast_tables(1'b0, 5);
    fast_tables(1'b1, 3);
    set_mode(1'b0);
    drain(60000.0);

    // short tables, then swaps with no new table
    queue_table(1);
    queue_table(3);
    wait_host_idle(5000.0);
    core_cycles(40);
    send_frames(4);
    drain(10000.0);
    send_frames(4);
    drain(10000.0);
    if (empty_frames_seen == 0)
      fail("no empty table seen after swaps without a table");

    // second table held while the shadow half is full
    queue_table(5);
    queue_table(7);
    core_cycles(600);
    ring_read(8'h10, status);
    if (!status[16])
      fail($sformatf("STATUS %08h: shadow table not full with a table committed", status));
    if (hs_next < pk_total || hs_packet < 0)
      $display("note: second table fully accepted into the host FIFO while held");
    send_frames(3);
    wait_host_idle(5000.0);
    core_cycles(40);
    send_frames(3);
    drain(10000.0);

    // with STOP_MASK 0 the header is offered in steps of one core cycle around the word that
    // completes the frame, so that one step meets the cycle in which the swap is decided
    config_write(8'h03, 32'h00);
    stop_allowed = 8'h00;
    for (int offset = -8; offset <= 8; offset++) begin
      send_frames(1);
      drain(10000.0);
      src_pause = 1'b1;
      send_frames(1);
      if (offset < 0) begin
        queue_table(2);
        core_cycles(-offset);
        src_pause = 1'b0;
      end else begin
        src_pause = 1'b0;
        core_cycles(offset);
        queue_table(2);
      end
      wait_host_idle(5000.0);
      drain(10000.0);
    end
    send_frames(2);
    drain(10000.0);
    $display("STOP_MASK 0: %0d swaps found on the force bus", hidden_swaps_seen);
    config_write(8'h03, 32'h01);
    stop_allowed = 8'h01;
  endtask

  task automatic run_force_latency();
    logic [31:0] status;
    config_write(8'h02, 32'd16);
    frame_words = 16;
    src_mode = 2;
    start_ack_delays(1.0);
    queue_table(200);
    wait_host_idle(5000.0);
    core_cycles(50);
    send_frames(1);
    wait_swaps(1, 10000.0);
    strobe_on = 1'b1;
    for (int gap = 13; gap >= 6; gap--) begin
      strobe_every = gap;
      core_cycles(60);
    end
    strobe_on = 1'b0;
    core_cycles(10);
    if (force_latency_seen != 5)
      fail($sformatf("force latency %0d cycles", force_latency_seen));
    set_mode(1'b1);
    core_cycles(40);
    strobe_on = 1'b1;
    strobe_every = 7;
    queue_table(50);
    wait_host_idle(5000.0);
    core_cycles(50);
    send_frames(2);
    core_cycles(200);
    strobe_every = 1;
    core_cycles(100);
    strobe_on = 1'b0;
    core_cycles(10);
    if (force_latency_seen != 5)
      fail($sformatf("force latency %0d cycles in REDUCED", force_latency_seen));
    set_mode(1'b0);
    drain(20000.0);
    ring_read(8'h10, status);
    $display("force latency 5 cycles, %0d strobes checked, STATUS %08h", strobes_checked, status);
  endtask

  // hold every credit of VC v, whose lane must then stop with every credit used at the adapter.
  // alone, the other lanes have no VC and nearly empty records, so that they take many words
  // before readout stops and the starved lane pushes its last flits back to back. a partner VC
  // is enabled beside v on the same lane.
  task automatic starve_vc(input int v, input bit others_checked, input bit alone = 1'b0, input int partner = -1);
    logic [7:0] mask;
    int lane;
    int first_frame;
    int open_frame;
    int open_first;
    lane = v % lanes;
    mask = 8'h00;
    for (int l = 0; l < lanes; l++)
      if (l == lane || !alone)
        mask[l == lane ? v : l] = 1'b1;
    if (partner >= 0)
      mask[partner] = 1'b1;
    drain(20000.0);
    config_write(8'h04, {24'h0, mask});
    vc_allowed = mask;
    credit_hold[v] = 1'b1;
    loud_lane = alone ? lane : -1;
    first_frame = fr_count;
    send_frames(1);
    wait_frames(5000.0);
    link_cycles(600);
    // readout feeds the lanes in word order, so a starved lane stops it once its input queue
    // is full. the other lanes must still send their first packet, which readout has fed by
    // then, and nothing of theirs may wait behind the starved VC.
    if (lanes > 1) begin
      for (int n = 0; n < fr_len[first_frame]; n++) begin
        if (others_checked && n % lanes != lane && n < 8 * lanes && !sb_seen[fr_base[first_frame] + n])
          fail($sformatf("VC %0d starved: lane %0d word %0d of its first packet held up", v, n % lanes, n));
        if (n % lanes == lane && sb_seen[fr_base[first_frame] + n] && n >= 8 * lanes)
          fail($sformatf("VC %0d starved: lane %0d still delivered word %0d", v, lane, n));
      end
    end else begin
      // the only lane stops inside its second or later packet on v. every word before that
      // packet is delivered, none after it, and with a partner the packet before it went there.
      if (pkt_len[v] == 0)
        fail($sformatf("VC %0d starved with no packet open on it", v));
      open_frame = pkt_flit[v][0][31:16];
      open_first = pkt_flit[v][0][39:32];
      if (open_frame != first_frame || open_first < 8)
        fail($sformatf("VC %0d starved in frame %0d word %0d, expected frame %0d after its first packet", v, open_frame, open_first, first_frame));
      for (int n = 0; n < fr_len[first_frame]; n++) begin
        if (n < open_first && !sb_seen[fr_base[first_frame] + n])
          fail($sformatf("VC %0d starved: word %0d before the open packet held up", v, n));
        if (n >= open_first && sb_seen[fr_base[first_frame] + n])
          fail($sformatf("VC %0d starved: the lane still delivered word %0d", v, n));
      end
      if (partner >= 0 && last_packet_vc != partner)
        fail($sformatf("VC %0d starved: packet before the open one on VC %0d, expected VC %0d", v, last_packet_vc, partner));
    end
    if (outstanding[v] != VC_CREDITS)
      fail($sformatf("VC %0d starved with %0d flits outstanding, expected all %0d credits used", v, outstanding[v], VC_CREDITS));
    credit_hold[v] = 1'b0;
    loud_lane = -1;
    // the mask widens while the other lanes wait, so the bench allows their VCs first
    if (alone) begin
      vc_allowed = 8'hff;
      config_write(8'h04, 32'hff);
    end
  endtask

  // a lost or extra credit on any VC shows as a wrong count when that VC is starved
  task automatic check_every_credit();
    int saved_mode;
    saved_mode = src_mode;
    frame_words = starve_frame_words();
    config_write(8'h02, frame_words);
    src_mode = 0;
    credit_delay = 3;
    credit_jitter = 4;
    for (int v = 0; v < 8; v++)
      starve_vc(v, 1'b0);
    drain(20000.0);
    config_write(8'h04, 32'hff);
    vc_allowed = 8'hff;
    src_mode = saved_mode;
  endtask

  task automatic run_credit_starve();
    frame_words = starve_frame_words();
    config_write(8'h02, frame_words);
    src_mode = 4;
    credit_delay = 3;
    for (int v = 0; v < 8; v++) begin
      starve_vc(v, 1'b1);
      if (lanes == 1)
        starve_vc(v, 1'b0, 1'b0, (v + 3) % 8);
      else
        starve_vc(v, 1'b0, 1'b1);
    end
    drain(20000.0);

    // credits trickle back on one VC per lane, so each lane stops after every flit with its flit
    // ring full. a record is then placed as soon as one slot frees and sits at every offset.
    vc_allowed = 8'h00;
    for (int l = 0; l < lanes; l++)
      vc_allowed[l] = 1'b1;
    config_write(8'h04, {24'h0, vc_allowed});
    credit_spacing = 12;
    send_frames(4);
    drain(40000.0);
    credit_spacing = 0;
    config_write(8'h04, 32'hff);
    vc_allowed = 8'hff;
  endtask

  task automatic run_ring();
    logic [7:0] bytes [6];
    logic [7:0] reply [6];
    logic [31:0] value;
    logic [31:0] errors_before;
    int drops_expected;
    int packet;
    int position;
    int accepted;
    logic [31:0] stamps [8] = '{32'd1000, 32'd1001, 32'd1001, 32'd1002, 32'h8000_03ea, 32'd1003, 32'd1004, 32'd1005};

    // reset values
    ring_expect(8'h01, 32'h1, "CTRL");
    ring_expect(8'h02, 32'h100, "FRAME");
    ring_expect(8'h03, 32'hff, "STOP_MASK");
    ring_expect(8'h04, 32'hff, "VC_MASK");
    ring_expect(8'h10, 32'h0, "STATUS");
    ring_expect(8'h11, 32'h0, "SWAPS");
    ring_expect(8'h12, 32'h0, "STAMP_ERRORS");
    ring_expect(8'h13, 32'h0, "FORCE_DROPS");
    ring_expect(8'h20, 32'h0, "unused address");

    // read back
    ring_write(8'h03, 32'h5a);
    ring_expect(8'h03, 32'h5a, "STOP_MASK");
    ring_write(8'h04, 32'ha5);
    ring_expect(8'h04, 32'ha5, "VC_MASK");
    ring_write(8'h02, 32'h0ab);
    ring_expect(8'h02, 32'h0ab, "FRAME");
    ring_write(8'h01, 32'h0);
    ring_expect(8'h01, 32'h0, "CTRL");
    ring_write(8'h01, 32'h1);
    ring_write(8'h04, 32'hff);
    ring_write(8'h03, 32'hff);

    // read-only and unused addresses
    ring_write(8'h00, 32'h1234_5678);
    ring_expect(8'h00, {24'h50e001, lanes[7:0]}, "ID after a write");
    ring_write(8'h11, 32'hffff_ffff);
    ring_expect(8'h11, 32'h0, "SWAPS after a write");
    ring_write(8'h2c, 32'h1);
    ring_expect(8'h2c, 32'h0, "unused address after a write");

    // hop count forwarding and done frames
    ring_bytes(bytes, 2'd0, 6'd1, 8'h02, 32'h7);
    ring_exchange(bytes, 6, reply);
    bytes[0] = {2'd0, 6'd0};
    if (!same_bytes(reply, bytes, 6))
      fail("write with hop count 1 not forwarded with hop count 0");
    ring_bytes(bytes, 2'd1, 6'd5, 8'h00, 32'hdead_beef);
    ring_exchange(bytes, 6, reply);
    bytes[0] = {2'd1, 6'd4};
    if (!same_bytes(reply, bytes, 6))
      fail("read with hop count 5 not forwarded unchanged with hop count 4");
    ring_bytes(bytes, 2'd2, 6'd0, 8'h02, 32'h9);
    ring_exchange(bytes, 6, reply);
    if (!same_bytes(reply, bytes, 6))
      fail("write done frame changed in passing");
    ring_bytes(bytes, 2'd3, 6'd0, 8'h01, 32'h0);
    ring_exchange(bytes, 6, reply);
    if (!same_bytes(reply, bytes, 6))
      fail("read done frame changed in passing");
    ring_expect(8'h02, 32'h0ab, "FRAME after frames for other nodes");

    // partial frames pass with their own length and do nothing; byte 0 leaves the node before
    // the frame is known to be short, so it may already carry the done code
    ring_bytes(bytes, 2'd0, 6'd0, 8'h01, 32'h0);
    ring_exchange(bytes, 5, reply);
    if (!same_bytes(reply, bytes, 5)) begin
      bytes[0] = 8'h80;
      if (!same_bytes(reply, bytes, 5))
        fail("partial frame changed in passing");
      bytes[0] = 8'h00;
    end
    ring_exchange(bytes, 2, reply);
    ring_expect(8'h01, 32'h1, "CTRL after partial frames");

    // FRAME of 0 is taken as 1
    config_write(8'h02, 32'h0);
    frame_words = 1;
    src_mode = 2;
    send_frames(3);
    drain(10000.0);

    // enable low holds pi_ready low
    config_write(8'h01, 32'h0);
    accepted = sent_total;
    send_frames(1);
    core_cycles(50);
    if (sent_total != accepted || !pi_valid)
      fail("words accepted with CTRL.enable low");
    config_write(8'h01, 32'h1);
    drain(10000.0);

    // stamp errors: three bad steps in a frame of 8, none at the frame start
    config_write(8'h02, 32'd8);
    frame_words = 8;
    ring_read(8'h12, errors_before);
    for (int n = 0; n < 8; n++)
      explicit_word.push_back({stamps[n], random_data()});
    for (int n = 0; n < 8; n++)
      explicit_word.push_back({32'd5 + n, random_data()});
    src_mode = 3;
    send_frames(2);
    drain(10000.0);
    src_mode = 2;
    repeat (20) @(posedge clk_ring);
    ring_expect(8'h12, errors_before + 3, "STAMP_ERRORS");

    // force packets from the model: malformed ones are dropped and counted
    strobe_on = 1'b1;
    strobe_every = 1;
    drops_expected = 0;
    packet = -1;
    position = 0;
    for (int i = 0; i < FORCE_FLITS && !force_vector[i][129]; i++) begin
      if (position == 0) begin
        packet = pk_total;
        pk_type[packet] = force_vector[i][7:0];
        pk_count[packet] = force_vector[i][16:8];
        pk_good[packet] = force_vector[i][130];
        pk_discard[packet] = 1'b0;
        pk_dropped[packet] = 1'b0;
        if (!force_vector[i][130])
          drops_expected++;
      end else begin
        table_value[packet][position - 1] = force_vector[i][63:0];
        table_mask[packet][position - 1] = force_vector[i][127:64];
      end
      if (force_vector[i][128]) begin
        pk_entries[packet] = position;
        position = 0;
        pk_total++;
        wait_host_idle(10000.0);
        core_cycles(40);
        if (pk_good[packet]) begin
          send_frames(1);
          drain(10000.0);
        end
      end else begin
        position++;
      end
    end
    strobe_on = 1'b0;
    send_frames(2);
    drain(10000.0);
    repeat (20) @(posedge clk_ring);
    ring_expect(8'h13, drops_expected, "FORCE_DROPS");
    ring_read(8'h11, value);
    if (value != swaps_seen)
      fail($sformatf("SWAPS reads %0d, %0d swaps seen at st_req", value, swaps_seen));
    ring_read(8'h10, value);
    if (value[15:0] != swaps_seen - 1)
      fail($sformatf("STATUS frame number %0d after %0d swaps", value[15:0], swaps_seen));
    if (value[25:17] != 0 || value[16])
      fail($sformatf("STATUS %08h, expected an empty active table and no shadow table", value));
  endtask

  // pll_lo is moved by stretching one high phase, so that its rising edge two edges on comes
  // offset after a rising edge of pll_hi
  task automatic align_plls(input real offset);
    real gap;
    @(negedge pll_lo);
    gap = $realtime + 3.0 * lo_half - hi_rise_time - offset;
    gap = gap - hi_period * $floor(gap / hi_period);
    lo_stretch = (gap > 0.0005 && gap < hi_period - 0.0005) ? hi_period - gap : 0.0;
    @(posedge pll_lo);
    @(posedge pll_lo);
  endtask

  // clk_sel leaves base and returns after k steps. once it is steady the clock must run from
  // the named branch within 5 cycles of each source.
  task automatic sweep_return(input bit base, input real offset, input real step, input int steps);
    real period;
    real settled;
    period = base ? 2.0 * lo_half : hi_period;
    for (int k = 0; k <= steps; k++) begin
      align_plls(offset);
      clk_sel = !base;
      #(k * step);
      clk_sel = base;
      #(5.0 * 2.0 * lo_half + 5.0 * hi_period);
      settled = $realtime;
      #(2.0 * period + 0.05);
      if (core_previous_rise < settled || core_period < period - 0.002 || core_period > period + 0.002)
        fail($sformatf("clk_core_out period %0.4f ns after clk_sel %0b returned %0.3f ns after leaving, expected %0.4f ns",
                       core_period, base, k * step, period));
    end
  endtask

  // core reset pulse, then one frame
  task automatic pulse_core_reset(input real length);
    core_rst_n = 1'b0;
    #(length);
    if ($realtime - core_rise_time > hi_period + 0.002 || core_period < hi_period - 0.002 || core_period > hi_period + 0.002)
      fail($sformatf("clk_core_out period %0.4f ns in core reset, last rise %0.3f ns ago", core_period, $realtime - core_rise_time));
    core_rst_n = 1'b1;
    core_cycles(20);
    send_frames(1);
    wait_frames(5000.0);
  endtask

  task automatic run_rate_switch();
    real offsets [8] = '{0.3, 0.9, 1.6, 2.4, 3.3, 4.1, 5.2, 6.6};
    real pll_offsets [4] = '{0.0, 0.236, 0.472, 0.708};
    real lead;
    int errors_before;
    int steady_before;
    config_write(8'h02, 32'd32);
    frame_words = 32;
    src_mode = 2;
    src_gap = 5;
    start_ack_delays(1.3);
    strobe_on = 1'b1;
    strobe_percent = 50;
    credit_delay = 5;
    queue_table(64);
    queue_table(64);
    send_frames(40);

    // FULL to REDUCED and back across swaps
    core_cycles(200);
    set_mode(1'b1);
    wait_swaps(2, 20000.0);
    set_mode(1'b0);
    wait_swaps(2, 20000.0);

    // select returns during a switch, both directions, two pll_lo phases
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < 8; k++) begin
        clk_sel = 1'b1;
        #(offsets[k]);
        clk_sel = 1'b0;
        #25.0;
      end
      set_mode(1'b1);
      #30.0;
      for (int k = 0; k < 8; k++) begin
        clk_sel = 1'b0;
        #(offsets[k]);
        clk_sel = 1'b1;
        #25.0;
      end
      set_mode(1'b0);
      #30.0;
      lo_stretch = 0.37;
    end

    // return swept over 4 ns in 10 ps steps from both modes at four pll phases, with frames
    // and swaps running throughout
    src_gap = 85;
    send_frames(400);
    for (int p = 0; p < 4; p++) begin
      sweep_return(1'b0, pll_offsets[p], 0.01, 400);
      sweep_return(1'b1, pll_offsets[p], 0.01, 400);
    end
    clk_sel = 1'b0;
    $display("clk_sel return swept at 4 pll phases across %0d swaps", swaps_seen);
    src_gap = 5;
    send_frames(0);
    wait_frames(20000.0);
    drain(60000.0);

    // REDUCED, with the pin falling inside a pll_lo high phase just before a pll_hi falling
    // edge, so that the pll_hi branch sees the reset while the pll_lo gate is still open. each
    // pll phase gives another overlap of the two gated clocks.
    set_mode(1'b1);
    core_cycles(40);
    errors_before = clock_errors;
    steady_before = steady_resets;
    for (int p = 0; p < 5; p++) begin
      for (int k = 0; k < 3; k++) begin
        align_plls(0.05 + 0.1 * p);
        lead = (0.1 + 0.4 * k) * (hi_half - 0.05 - 0.1 * p);
        #(hi_rise_time + hi_half - lead - $realtime);
        if (!pll_lo || !pll_hi || hi_rise_time + hi_half > lo_rise_time + lo_half)
          fail($sformatf("core reset %0.3f ns before a pll_hi falling edge not inside a pll_lo high phase", lead));
        pulse_core_reset(16.0);
      end
    end
    $display("15 core resets just before a pll_hi falling edge in a pll_lo high phase, %0d with no switch under way: %0d clock errors",
             steady_resets - steady_before, clock_errors - errors_before);

    // core resets in REDUCED at eight points of the pll_lo period and four pll phases
    errors_before = clock_errors;
    steady_before = steady_resets;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        align_plls(pll_offsets[p]);
        #(0.05 + 0.156 * k);
        pulse_core_reset(16.0);
      end
    end
    $display("32 core resets in REDUCED, %0d with no switch under way: %0d clock errors",
             steady_resets - steady_before, clock_errors - errors_before);

    // core resets while clk_sel has just changed, in both directions, across the time of a switch
    errors_before = clock_errors;
    for (int reduced = 0; reduced < 2; reduced++) begin
      for (int k = 0; k < 8; k++) begin
        set_mode(reduced);
        core_cycles(30);
        align_plls(pll_offsets[k % 4]);
        clk_sel = !reduced;
        #(0.07 + 1.43 * k);
        pulse_core_reset(16.0);
      end
    end
    $display("16 core resets during a switch: %0d clock errors", clock_errors - errors_before);
    set_mode(1'b0);
    core_cycles(40);

    queue_table(30);
    wait_host_idle(20000.0, 1'b1);
    core_cycles(40);
    send_frames(4);
    drain(60000.0);
    $display("shortest clk_core_out phase %0.4f ns", min_phase);
  endtask

  task automatic run_force_edges();
    int packet;
    real start;
    config_write(8'h02, 32'd16);
    frame_words = 16;
    src_mode = 2;
    start_ack_delays(1.0);
    strobe_on = 1'b1;
    strobe_every = 1;
    credit_delay = 5;

    // pointer saturates: a full table read 300 times in one frame
    queue_table(256);
    wait_host_idle(5000.0);
    core_cycles(40);
    send_frames(1);
    wait_swaps(1, 10000.0);
    core_cycles(320);
    if (fm_kind != 1 || fm_pointer != 256)
      fail($sformatf("full table not read to saturation (kind %0d, pointer %0d)", fm_kind, fm_pointer));

    // core reset inside a host packet whose remaining entries look like headers
    packet = add_table(200, 200, 8'hf0, 1'b1);
    for (int e = 20; e < 200; e++)
      table_value[packet][e][16:0] = {9'd2, 8'hf0};
    rx_gap = 50;
    start = $realtime;
    while (!(hs_packet == packet && hs_position > 40)) begin
      link_cycles(1);
      if ($realtime - start > 10000.0)
        fail("host packet for the core reset never started");
    end
    #0.41;
    core_rst_n = 1'b0;
    #30.0;
    core_rst_n = 1'b1;
    if (!pk_discard[packet])
      fail("open host packet not marked for discard");
    rx_gap = 0;
    wait_host_idle(10000.0);
    core_cycles(40);
    send_frames(2);
    drain(10000.0);
    if (fm_kind != 0)
      fail("a table is active after the core reset and a cut packet");
    repeat (20) @(posedge clk_ring);
    ring_expect(8'h13, 32'h0, "FORCE_DROPS after a cut host packet");

    // next whole table after the discarded tail is used
    queue_table(9);
    wait_host_idle(5000.0);
    core_cycles(40);
    send_frames(2);
    drain(10000.0);
    send_frames(2);
    drain(10000.0);
  endtask

  // counter clear
  real ring_rise_time = 0.0;
  int failed_at [CORE_HISTORY];
  int model_next = 0;
  int model_start = 0;
  int model_base = 0;
  int drops_model = 0;

  // clear edges and core reset releases. a clear that pi_ready cannot mark is entered at an
  // edge of a stretch in which nothing is counted.
  int clear_edges [$];

  always @(posedge clk_ring)
    ring_rise_time = $realtime;

  // stamp error model
  function automatic bit stamp_failed(input int index);
    logic [31:0] step;
    if (index == 0 || sb_first[index])
      return 1'b0;
    step = sb_word[index][255:224] - sb_word[index - 1][255:224];
    return step == 32'd0 || step[31];
  endfunction

  function automatic void index_words();
    for (int i = model_next; i < sent_total; i++)
      if (stamp_failed(i) && sb_edge[i] + 3 < CORE_HISTORY)
        failed_at[sb_edge[i] + 3]++;
    model_next = sent_total;
  endfunction

  function automatic int errors_at(input int at);
    int last;
    int count;
    last = model_start;
    count = model_base;
    foreach (clear_edges[k])
      if (clear_edges[k] <= at && clear_edges[k] >= last) begin
        last = clear_edges[k];
        count = 0;
      end
    for (int e = last + 1; e <= at; e++)
      count += failed_at[e];
    return count > 65535 ? 65535 : count;
  endfunction

  function automatic int edge_at(input real moment);
    int e;
    e = cyc < CORE_HISTORY ? cyc : CORE_HISTORY - 1;
    while (e > 0 && cycle_time[e] > moment)
      e--;
    return e;
  endfunction

  // settled counts
  task automatic expect_errors(input string what);
    logic [31:0] value;
    repeat (14) @(posedge clk_ring);
    index_words();
    master_read(8'h12, value);
    if (value !== errors_at(cyc))
      fail($sformatf("STAMP_ERRORS %0d %s, expected %0d", value, what, errors_at(cyc)));
  endtask

  task automatic expect_drops(input string what);
    logic [31:0] value;
    master_read(8'h13, value);
    if (value !== drops_model)
      fail($sformatf("FORCE_DROPS %0d %s, expected %0d", value, what, drops_model));
  endtask

  task automatic drop_packets(input int count);
    int packet;
    for (int k = 0; k < count; k++) begin
      case (k % 3)
        0: packet = add_table(4, 4, 8'h3c, 1'b0);
        1: packet = add_table(0, 2, 8'hf0, 1'b0);
        default: packet = add_table(6, 3, 8'hf0, 1'b0);
      endcase
      if (packet < 0)
        fail("host packet table full");
      drops_model++;
    end
    wait_host_idle(10000.0);
    core_cycles(40);
  endtask

  task automatic wait_ingress_idle();
    real start;
    wait_frames(200000.0);
    start = $realtime;
    while (swaps_seen < fr_count || !pi_ready_sampled || pi_valid) begin
      core_cycles(1);
      if ($realtime - start > 20000.0)
        fail("ingress not idle after the last frame");
    end
    core_cycles(4);
  endtask

  // ring accesses of the clear run go through this one process. verilator inlines a task at
  // every call, and a copy of the ring master at each call made the bench slow to compile.
  int master_job = 0;
  logic [7:0] master_address;
  logic [31:0] master_data;

  initial forever begin
    logic [7:0] bytes [6];
    wait (master_job != 0);
    case (master_job)
      1: ring_write(master_address, master_data);
      2: ring_read(master_address, master_data);
      3: begin
        ring_bytes(bytes, 2'd0, 6'd0, master_address, master_data);
        ring_send(bytes, 6);
      end
      default: send_burst();
    endcase
    master_job = 0;
  end

  task automatic master_access(input int job);
    master_job = job;
    wait (master_job == 0);
  endtask

  task automatic master_write(input logic [7:0] address, input logic [31:0] data);
    master_address = address;
    master_data = data;
    master_access(1);
  endtask

  task automatic master_read(input logic [7:0] address, output logic [31:0] data);
    master_address = address;
    master_access(2);
    data = master_data;
  endtask

  task automatic master_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    master_address = address;
    master_access(2);
    if (master_data !== expected)
      fail($sformatf("register %02h (%s) reads %08h, expected %08h", address, what, master_data, expected));
  endtask

  // returns when byte 5 arrives
  task automatic master_send(input logic [7:0] address, input logic [31:0] data);
    master_address = address;
    master_data = data;
    master_access(3);
  endtask

  task automatic master_config(input logic [7:0] address, input logic [31:0] data);
    master_write(address, data);
    repeat (5) @(posedge clk_ring);
    repeat (6) @(posedge clk_core_out);
  endtask

  // back to back ring frames
  logic [8:0] burst_item [$];
  logic [7:0] burst_sent [$];
  logic [7:0] burst_back [$];
  real burst_arrival [$];
  bit burst_listen = 1'b0;

  always @(posedge clk_ring)
    if (burst_listen && rg_out_valid_sampled === 1'b1)
      burst_back.push_back(rg_out_data_sampled);

  function automatic void burst_frame(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [6];
    ring_bytes(bytes, operation, 6'd0, address, data);
    for (int i = 0; i < 6; i++)
      burst_item.push_back({1'b1, bytes[i]});
  endfunction

  function automatic void burst_gap(input int cycles);
    repeat (cycles) burst_item.push_back(9'h0);
  endfunction

  function automatic logic [31:0] burst_data(input int frame);
    return {burst_back[6 * frame + 5], burst_back[6 * frame + 4], burst_back[6 * frame + 3], burst_back[6 * frame + 2]};
  endfunction

  task automatic send_burst();
    real rise;
    int waited;
    burst_back.delete();
    burst_sent.delete();
    burst_arrival.delete();
    burst_listen = 1'b1;
    foreach (burst_item[k]) begin
      @(posedge clk_ring);
      rise = $realtime;
      rg_in_valid <= #(DRIVE_DELAY) burst_item[k][8];
      rg_in_data <= #(DRIVE_DELAY) burst_item[k][7:0];
      if (burst_item[k][8]) begin
        burst_sent.push_back(burst_item[k][7:0]);
        burst_arrival.push_back(rise + 10.0);
      end
    end
    @(posedge clk_ring);
    rg_in_valid <= #(DRIVE_DELAY) 1'b0;
    rg_in_data <= #(DRIVE_DELAY) '0;
    burst_item.delete();
    waited = 0;
    while (burst_back.size() < burst_sent.size() && waited < 4) begin
      @(posedge clk_ring);
      waited++;
    end
    burst_listen = 1'b0;
    if (burst_back.size() != burst_sent.size())
      fail($sformatf("%0d ring bytes back for %0d sent", burst_back.size(), burst_sent.size()));
    for (int f = 0; f < burst_sent.size() / 6; f++) begin
      if (burst_sent[6 * f] == 8'h00) begin
        if (burst_back[6 * f] != 8'h80)
          fail($sformatf("write %0d of a burst not returned as write done", f));
        for (int i = 1; i < 6; i++)
          if (burst_back[6 * f + i] != burst_sent[6 * f + i])
            fail($sformatf("write %0d of a burst returned with byte %0d changed", f, i));
      end else if (burst_back[6 * f] != 8'hc0 || burst_back[6 * f + 1] != burst_sent[6 * f + 1]) begin
        fail($sformatf("read %0d of a burst returned op/hops %02h address %02h", f, burst_back[6 * f], burst_back[6 * f + 1]));
      end
    end
  endtask

  // clk_sel toggle after byte 5 of the first frame
  task automatic switch_in_burst(input real delay);
    if (delay >= 0.0)
      fork
        begin
          repeat (7) @(posedge clk_ring);
          #(delay);
          clk_sel = !clk_sel;
        end
      join_none
  endtask

  // last word before a gap
  function automatic int stream_end(input int first);
    int last;
    last = first;
    while (last + 1 < sent_total && sb_edge[last + 1] == sb_edge[last] + 1)
      last++;
    return last;
  endfunction

  task automatic check_clear_edge(input int clear_edge, input real written, input bit switching, input string what);
    real period;
    real limit;
    period = (switching || clk_sel) ? 1.25 : hi_period;
    limit = written + 10.0 + 40.0 + 4.0 * period + 1.0 + (switching ? 10.97 : 0.0);
    if (cycle_time[clear_edge] <= written || cycle_time[clear_edge] > limit + 0.001)
      fail($sformatf("%s: clear edge %0.3f ns after byte 5 of the write, allowed up to %0.3f ns",
                     what, cycle_time[clear_edge] - written, limit - written));
  endtask

  // read rules around a clear
  task automatic check_copy_read(input real address_time, input logic [31:0] value, input real written, input real clock_stop,
                                 input int clear_edge, inout bit after_clear, input string what);
    int low;
    int high;
    int count;
    int least;
    int most;
    bit old_match;
    bit new_match;
    low = edge_at(address_time - 80.0 - clock_stop - 0.001);
    high = edge_at(address_time + 0.001);
    old_match = 1'b0;
    new_match = 1'b0;
    least = NEVER;
    most = -1;
    for (int e = low; e <= high; e++) begin
      count = errors_at(e);
      if (count < least)
        least = count;
      if (count > most)
        most = count;
      if (count == value) begin
        if (e < clear_edge)
          old_match = 1'b1;
        else
          new_match = 1'b1;
      end
    end
    if (!old_match && !new_match)
      fail($sformatf("%s: STAMP_ERRORS read at %0.3f ns is %0d, the count in the %0.2f ns before was %0d to %0d",
                     what, address_time, value, 80.0 + clock_stop, least, most));
    if (address_time >= written + 130.0 + clock_stop - 0.001 && !new_match)
      fail($sformatf("%s: STAMP_ERRORS read %0.1f ns after byte 5 of the clear write is %0d, a count from before the clear",
                     what, address_time - written, value));
    if (after_clear && !new_match)
      fail($sformatf("%s: STAMP_ERRORS read at %0.3f ns is %0d, from before the clear, after a cleared count", what, address_time, value));
    if (new_match && !old_match)
      after_clear = 1'b1;
  endtask

  // clear while words stream. the write also clears the enable, so that pi_ready marks the
  // clear edge.
  int offset_hits [7];
  int offset_counted [7];

  task automatic clear_trial(input int gap, input int lead, input int stamp_every, input real switch_after, input string what);
    int first;
    int last;
    int clear_edge;
    int counted;
    real written;
    bit switching;
    bit after_clear;

    wait_ingress_idle();
    stamp_repeat = stamp_every;
    words_made = lead;
    first = sent_total;
    send_frames(1);
    core_cycles(lead);
    burst_frame(2'd0, 8'h01, 32'h2);
    burst_gap(gap);
    for (int j = 0; j < 5; j++)
      burst_frame(2'd1, 8'h12, 32'h0);
    burst_frame(2'd0, 8'h01, 32'h1);
    switching = switch_after >= 0.0;
    switch_in_burst(switch_after);
    master_access(4);
    wait_frames(20000.0);
    index_words();

    last = stream_end(first);
    clear_edge = sb_edge[last];
    written = burst_arrival[5];
    if (!sb_first[first] || last + 1 >= sent_total || last - first > 240)
      fail($sformatf("%s: words did not stream up to the clear", what));
    if (cycle_time[sb_edge[last + 1]] < burst_arrival[burst_arrival.size() - 1])
      fail($sformatf("%s: word taken %0.3f ns after the clear edge, before the enable was written again",
                     what, cycle_time[sb_edge[last + 1]] - cycle_time[clear_edge]));
    check_clear_edge(clear_edge, written, switching, what);
    clear_edges.push_back(clear_edge);

    // failed words counted after the clear edge
    counted = 0;
    for (int i = first; i <= last; i++)
      if (stamp_failed(i) && sb_edge[i] >= clear_edge - 2)
        counted++;
    if (burst_data(5) != counted)
      fail($sformatf("%s: STAMP_ERRORS %0d after the clear, %0d words failed at the clear edge or the two edges before it",
                     what, burst_data(5), counted));
    for (int i = first; i <= last; i++)
      if (stamp_failed(i) && sb_edge[i] >= clear_edge - 6) begin
        offset_hits[sb_edge[i] - clear_edge + 6]++;
        if (sb_edge[i] >= clear_edge - 2)
          offset_counted[sb_edge[i] - clear_edge + 6]++;
      end

    // reads around the clear
    after_clear = 1'b0;
    for (int j = 1; j <= 5; j++)
      check_copy_read(burst_arrival[6 * j + 1], burst_data(j), written, switching ? 10.97 : 0.0, clear_edge, after_clear, what);
  endtask

  // two clear writes back to back. the words counted after the first clear edge must be
  // cleared by the second.
  int second_write_early = 0;

  task automatic double_clear(input real switch_after);
    int first;
    int last;
    int clear_edge;
    bit switching;

    wait_ingress_idle();
    stamp_repeat = 1;
    first = sent_total;
    send_frames(1);
    core_cycles(7);
    burst_frame(2'd0, 8'h01, 32'h2);
    burst_frame(2'd0, 8'h01, 32'h2);
    burst_frame(2'd1, 8'h01, 32'h0);
    switching = switch_after >= 0.0;
    switch_in_burst(switch_after);
    master_access(4);
    if (burst_data(2) != 32'h0)
      fail($sformatf("CTRL reads %08h right after a write of 2", burst_data(2)));
    repeat (12) @(posedge clk_ring);
    index_words();

    last = stream_end(first);
    clear_edge = sb_edge[last];
    if (!sb_first[first] || last + 1 != sent_total)
      fail("two clears: words did not stream up to the first clear, or went on after it");
    check_clear_edge(clear_edge, burst_arrival[5], switching, "first of two clears");
    if (burst_arrival[11] < cycle_time[clear_edge])
      second_write_early++;
    clear_edges.push_back(clear_edge);
    clear_edges.push_back(cyc);
    expect_errors("after two clear writes");

    master_write(8'h01, 32'h1);
    stamp_repeat = 4;
    wait_frames(20000.0);
    expect_errors("counted after two clears");
    repeat (40) @(posedge clk_ring);
    expect_errors("after ten more copies");
  endtask

  // clear written after VC_MASK and FRAME. FRAME at the words already written completes the
  // frame, and no word taken under the new enable may join it.
  task automatic clear_with_fields();
    int words;
    int placeholder;
    logic [7:0] mask;
    real start;

    drain(20000.0);
    stamp_repeat = 4;
    send_frames(1);
    core_cycles(60);
    master_config(8'h01, 32'h0);
    core_cycles(8);
    words = fr_fill;
    if (words < 2 || words > 250 || !pi_valid)
      fail($sformatf("ingress stopped with %0d words in the frame", words));
    expect_errors("after a CTRL write with bit 1 clear");

    mask = '0;
    for (int l = 0; l < lanes; l++)
      mask[lanes + l] = 1'b1;
    vc_allowed = mask;
    fr_len[fr_count] = words;
    fr_last_edge[fr_count] = cyc;
    fr_count++;
    fr_fill = 0;
    burst_frame(2'd0, 8'h04, {24'h0, mask});
    burst_frame(2'd0, 8'h02, words);
    burst_frame(2'd0, 8'h01, 32'h3);
    burst_frame(2'd1, 8'h01, 32'h0);
    master_access(4);
    placeholder = edge_at(burst_arrival[17]);
    clear_edges.push_back(placeholder);
    if (burst_data(3) != 32'h1)
      fail($sformatf("CTRL reads %08h right after a write of 3", burst_data(3)));
    master_expect(8'h02, words, "FRAME");
    master_expect(8'h04, {24'h0, mask}, "VC_MASK");

    start = $realtime;
    while (fr_fill == 0) begin
      core_cycles(4);
      if ($realtime - start > 2000.0)
        fail("no word taken after the enable was written with the clear");
    end
    if (sb_edge[sent_total - 1] <= placeholder)
      fail("word taken before the write that sets the enable");
    master_config(8'h02, 32'h100);
    send_frames(0);
    drain(20000.0);
    expect_errors("after a clear written with VC_MASK and FRAME");
    vc_allowed = 8'hff;
    master_config(8'h04, 32'hff);
  endtask

  // ring reset with a clear in flight. the reset sets the enable again, so a gap in the words
  // shows that the clear was kept.
  int ring_kept = 0;
  int ring_dropped = 0;

  task automatic ring_reset_trial(input real delay);
    int first;
    int last;
    real written;

    wait_ingress_idle();
    stamp_repeat = 4;
    words_made = 1;
    first = sent_total;
    send_frames(1);
    core_cycles(5);
    master_send(8'h01, 32'h2);
    written = ring_rise_time;
    #(written + delay - $realtime);
    ring_rst_n = 1'b0;
    #35.0;
    ring_rst_n = 1'b1;
    wait_frames(20000.0);
    index_words();

    last = stream_end(first);
    if (last + 1 < sent_total && sb_first[last + 1] == 1'b0) begin
      check_clear_edge(sb_edge[last], written, 1'b0, "ring reset with a clear in flight");
      clear_edges.push_back(sb_edge[last]);
      ring_kept++;
    end else begin
      ring_dropped++;
    end
    repeat (3) @(posedge clk_ring);
    expect_errors($sformatf("after a ring reset %0.1f ns after the clear write", delay));
  endtask

  // core reset with a clear in flight

  task automatic core_reset_trial(input real length);
    int first;
    int last;
    int release_edge;
    real written;

    wait_ingress_idle();
    stamp_repeat = 4;
    words_made = 2;
    send_frames(1);
    core_cycles(5);
    master_send(8'h01, 32'h2);
    written = ring_rise_time;
    @(negedge clk_core_out);
    core_rst_n = 1'b0;
    #(length);
    @(negedge clk_core_out);
    core_rst_n = 1'b1;
    #0.01;
    release_edge = edge_at($realtime);
    clear_edges.push_back(release_edge);
    first = sent_total;
    send_frames(1);
    core_cycles(90);
    index_words();

    if (sent_total > first) begin
      last = stream_end(first);
      if (last + 1 < sent_total)
        fail($sformatf("words taken %0d edges after the first word with the enable cleared", sb_edge[last + 1] - sb_edge[last]));
      check_clear_edge(sb_edge[last], written, 1'b0, "core reset with a clear in flight");
      clear_edges.push_back(sb_edge[last]);
      $display("core reset of %0.1f ns: clear edge %0d edges after the release, %0d words before it",
               length, sb_edge[last] - release_edge, last - first + 1);
    end else begin
      $display("core reset of %0.1f ns: no word taken before the clear", length);
    end
    master_write(8'h01, 32'h1);
    wait_frames(20000.0);
    expect_errors($sformatf("after a core reset of %0.1f ns with a clear in flight", length));
  endtask

  // clear edge while ingress holds the word accepted at the edge that completed the frame.
  // the held word repeats the stamp of the frame's last word, but it becomes word 0 of the
  // next frame, which is not checked. word 1 repeats the held word's stamp and is counted.
  task automatic held_word_clear();
    int first;
    int swap;
    int held_edge;
    int swap_at;
    real written;
    real limit;
    logic [31:0] stamp;
    logic [31:0] value;

    wait_ingress_idle();
    master_config(8'h02, 32'h8);
    frame_words = 8;
    start_ack_delays(400.0);
    stamp = 32'd5000;
    for (int i = 0; i < 16; i++) begin
      if (i != 2 && i != 8 && i != 9)
        stamp = stamp + 1;
      explicit_word.push_back({stamp, random_data()});
    end
    src_mode = 3;
    first = sent_total;
    swap = swaps_seen;
    send_frames(2);

    // clear written once the word after the frame is held
    while (sent_total <= first + 8)
      core_cycles(1);
    held_edge = sb_edge[first + 8];
    master_send(8'h01, 32'h3);
    written = ring_rise_time;
    drops_model = 0;
    while (swaps_seen < swap + 2)
      core_cycles(4);
    wait_frames(20000.0);
    index_words();

    swap_at = swap_edge[swap % MAX_FRAMES];
    limit = written + 10.0 + 40.0 + 4.0 * (clk_sel ? 1.25 : hi_period) + 1.0;
    if (!sb_first[first + 8] || sb_first[first + 9] || explicit_word.size() != 0)
      fail("held word: frames not made of the explicit words");
    if (cycle_time[held_edge] >= written || cycle_time[swap_at] <= limit || sb_edge[first + 9] <= swap_at)
      fail($sformatf("held word: accepted %0.3f ns, swap edge %0.3f ns after byte 5 of the clear write, latest clear edge %0.3f ns",
                     cycle_time[held_edge] - written, cycle_time[swap_at] - written, limit - written));
    if (errors_at(held_edge) == 0)
      fail("held word: no count to clear");
    clear_edges.push_back(edge_at(limit));

    repeat (14) @(posedge clk_ring);
    master_read(8'h12, value);
    if (value == 32'd2)
      fail("held word: STAMP_ERRORS 2, the word held at the clear edge was counted after the clear");
    if (value != 32'd1)
      fail($sformatf("held word: STAMP_ERRORS %0d after the clear, expected 1 for word 1 of the next frame", value));
    expect_errors("after a clear with a word held");
    $display("held word: accepted %0d edges before byte 5 of the clear write, swap edge %0.1f ns after it, STAMP_ERRORS %0d",
             edge_at(written) - held_edge, cycle_time[swap_at] - written, value);

    start_ack_delays(1.0);
    src_mode = 2;
    master_config(8'h02, 32'h100);
    frame_words = 256;
  endtask

  task automatic run_clear_counts(input bit saturate);
    logic [31:0] value;
    real written;
    int frames;
    int switches;
    int gap;
    int lead;
    int every;
    real switch_after;
    string what;

    master_config(8'h02, 32'h100);
    master_config(8'h03, 32'hff);
    master_config(8'h04, 32'hff);
    frame_words = 256;
    stop_allowed = 8'hff;
    vc_allowed = 8'hff;
    src_mode = 2;
    src_gap = 0;
    strobe_on = 1'b0;
    credit_delay = 4;
    credit_jitter = 2;
    start_ack_delays(1.0);
    drain(20000.0);

    // revision and identifier
    master_expect(8'h05, 32'h1, "REVISION");
    master_write(8'h05, 32'hffff_ffff);
    master_expect(8'h05, 32'h1, "REVISION after a write");
    master_expect(8'h00, {24'h50e001, lanes[7:0]}, "ID");

    // starting counts
    repeat (14) @(posedge clk_ring);
    master_read(8'h12, value);
    model_base = value;
    model_start = cyc;
    model_next = sent_total;
    master_read(8'h13, value);
    drops_model = value;

    // writes that must not clear
    drop_packets(3);
    stamp_repeat = 4;
    send_frames(1);
    wait_ingress_idle();
    expect_errors("before a clear");
    expect_drops("before a clear");
    master_write(8'h01, 32'h1);
    master_write(8'h01, 32'h0);
    master_write(8'h01, 32'h1);
    master_write(8'h03, 32'hff);
    master_write(8'h04, 32'hff);
    master_write(8'h02, 32'h102);
    master_write(8'h02, 32'h100);
    master_write(8'h05, 32'h2);
    master_write(8'h12, 32'h2);
    master_write(8'h21, 32'h2);
    expect_errors("after writes with bit 1 clear or to other addresses");
    expect_drops("after writes with bit 1 clear or to other addresses");
    if (errors_at(cyc) < 2 || drops_model < 3)
      fail("counts too low to show a clear");

    // clear of both counters
    master_send(8'h01, 32'h3);
    written = ring_rise_time;
    repeat (10) @(posedge clk_ring);
    clear_edges.push_back(edge_at(written + 60.0));
    master_read(8'h12, value);
    if (value != 0)
      fail($sformatf("STAMP_ERRORS %0d 13 ring cycles after a clear", value));
    master_read(8'h13, value);
    if (value != 0)
      fail($sformatf("FORCE_DROPS %0d 13 ring cycles after a clear", value));
    drops_model = 0;
    master_expect(8'h01, 32'h1, "CTRL after a write of 3");
    drop_packets(2);
    expect_drops("counted again after a clear");
    master_write(8'h01, 32'h2);
    master_expect(8'h01, 32'h0, "CTRL after a write of 2");
    master_write(8'h01, 32'h1);
    drops_model = 0;
    expect_drops("after a clear with the enable cleared");

    // a saturated count takes some 65,000 core cycles of failing words
    if (saturate) begin
      index_words();
      stamp_repeat = 1;
      frames = (65535 - errors_at(cyc)) / 255 + 2;
      send_frames(frames);
      wait_ingress_idle();
      expect_errors("saturated");
      if (errors_at(cyc) != 65535)
        fail("stamp error model not saturated");
    end

    // clear edge offsets, then rate switches
    switches = 0;
    for (int t = 0; t < 48 && switches < 6; t++) begin
      bit covered;
      covered = t >= 12;
      for (int o = 0; o < 7; o++)
        if (offset_hits[o] < 2)
          covered = 1'b0;
      gap = t % 6;
      lead = 3 + (t * 5) % 11;
      every = 4;
      switch_after = -1.0;
      what = $sformatf("clear trial %0d", t);
      if (saturate && t == 0) begin
        every = 1;
        what = "clear of a saturated count";
      end else if (covered) begin
        gap = switches;
        lead = 4 + switches;
        switch_after = 6.0 * switches;
        what = $sformatf("clear trial %0d, clk_sel %0.1f ns after byte 5", t, switch_after);
        switches++;
      end
      clear_trial(gap, lead, every, switch_after, what);
    end
    if (switches < 6)
      fail("clear trials did not place failed words at every offset from the clear edge");
    clk_sel = 1'b0;
    #40.0;
    $display("failed words at offsets -6..0 from the clear edge: %0d %0d %0d %0d %0d %0d %0d, counted %0d %0d %0d %0d %0d %0d %0d",
             offset_hits[0], offset_hits[1], offset_hits[2], offset_hits[3], offset_hits[4], offset_hits[5], offset_hits[6],
             offset_counted[0], offset_counted[1], offset_counted[2], offset_counted[3], offset_counted[4], offset_counted[5],
             offset_counted[6]);
    expect_errors("after the clear trials");

    held_word_clear();

    // CTRL read right after a clear write, at eight offsets from the copy round
    for (int k = 0; k < 8; k++) begin
      burst_frame(2'd0, 8'h01, 32'h3);
      burst_frame(2'd1, 8'h01, 32'h0);
      burst_gap(k);
    end
    master_access(4);
    for (int k = 0; k < 8; k++)
      if (burst_data(2 * k + 1) != 32'h1)
        fail($sformatf("CTRL reads %08h right after a write of 3 (pair %0d)", burst_data(2 * k + 1), k));
    repeat (8) @(posedge clk_ring);
    clear_edges.push_back(cyc);
    drops_model = 0;
    expect_errors("after clear writes with CTRL reads");
    expect_drops("after clear writes with CTRL reads");

    // two clear writes
    for (int k = 0; k < 3; k++) begin
      double_clear(k == 0 ? -1.0 : k == 1 ? 3.0 : 17.0);
      core_cycles(40);
    end
    $display("two clear writes: second write before the first clear edge in %0d of 3", second_write_early);

    clear_with_fields();

    // ring reset, then a clear in its first ring cycle
    drop_packets(2);
    stamp_repeat = 4;
    send_frames(1);
    wait_ingress_idle();
    for (int k = 0; k < 2; k++) begin
      @(posedge clk_ring);
      #3.3;
      ring_rst_n = 1'b0;
      #35.0;
      ring_rst_n = 1'b1;
      if (k == 0) begin
        expect_errors("after a ring reset");
        expect_drops("after a ring reset");
        if (errors_at(cyc) == 0)
          fail("no count left for the clear after a ring reset");
      end
    end
    @(posedge clk_ring);
    master_write(8'h01, 32'h3);
    clear_edges.push_back(cyc);
    drops_model = 0;
    expect_errors("after a clear in the first ring cycle after a ring reset");
    expect_drops("after a clear in the first ring cycle after a ring reset");

    // half of the resets fall 0.6 ns after a ring edge at which a round may have taken the
    // clear, before the core can load it
    for (int t = 0; t < 12; t++)
      ring_reset_trial(t < 6 ? 10.0 * (1 + t % 3) + 0.6 : 2.0 + 9.0 * (t - 6));
    $display("ring reset with a clear in flight: clear kept %0d, dropped %0d", ring_kept, ring_dropped);

    // core reset over the whole flight of a clear
    stamp_repeat = 4;
    send_frames(1);
    wait_ingress_idle();
    master_send(8'h01, 32'h3);
    @(negedge clk_core_out);
    core_rst_n = 1'b0;
    #70.0;
    @(negedge clk_core_out);
    core_rst_n = 1'b1;
    #0.01;
    clear_edges.push_back(edge_at($realtime));
    send_frames(1);
    wait_frames(20000.0);
    expect_errors("counted after a core reset that held the clear edge");

    // core resets ending around the clear edge
    for (int t = 0; t < 8; t++)
      core_reset_trial(10.0 + 2.0 * t);

    stamp_repeat = 0;
    drain(40000.0);
    expect_errors("at the end");
  endtask

  // the clear run is a process of its own, which keeps the main initial block small enough
  // to compile in reasonable time
  bit clear_request = 1'b0;
  bit clear_saturate = 1'b0;
  bit clear_done = 1'b0;

  initial begin
    wait (clear_request);
    run_clear_counts(clear_saturate);
    clear_done = 1'b1;
  end

  task automatic clear_counts(input bit saturate);
    clear_saturate = saturate;
    clear_request = 1'b1;
    wait (clear_done);
  endtask

  // force drops to saturation and a clear of the saturated count
  int drops_sent = 0;

  // the packet table is reused once the host side is idle, because no table of this run is
  // committed
  task automatic drop_stream(input int count);
    for (int k = 0; k < count; k++) begin
      if (pk_total == MAX_PACKETS) begin
        wait_host_idle(20000.0);
        pk_total = 0;
        hs_next = 0;
      end
      case (drops_sent % 4)
        0: void'(add_table(1, 1, 8'h3c, 1'b0));
        1: void'(add_table(0, 0, 8'hf0, 1'b0));
        2: void'(add_table(257, 0, 8'hf0, 1'b0));
        default: void'(add_table(2, 1, 8'hf0, 1'b0));
      endcase
      drops_sent++;
    end
    wait_host_idle(20000.0);
    core_cycles(40);
    repeat (14) @(posedge clk_ring);
  endtask

  task automatic expect_force_drops(input int expected, input string what);
    logic [31:0] value;
    master_read(8'h13, value);
    if (value !== expected)
      fail($sformatf("FORCE_DROPS %0d %s, expected %0d", value, what, expected));
  endtask

  task automatic run_force_drops();
    real start;

    master_expect(8'h05, 32'h1, "REVISION");
    master_expect(8'h13, 32'h0, "FORCE_DROPS after the core reset");
    start = $realtime;

    // saturation
    drop_stream(65530);
    expect_force_drops(65530, "after 65,530 dropped packets");
    drop_stream(5);
    expect_force_drops(65535, "after 65,535 dropped packets");
    drop_stream(5);
    expect_force_drops(65535, "after 65,540 dropped packets");
    drop_stream(60);
    expect_force_drops(65535, "after 65,600 dropped packets");
    $display("FORCE_DROPS 65535 after %0d dropped packets, %0.1f us", drops_sent, ($realtime - start) / 1000.0);

    // clear, then counting from zero
    master_send(8'h01, 32'h3);
    repeat (10) @(posedge clk_ring);
    expect_force_drops(0, "13 ring cycles after a clear");
    master_expect(8'h01, 32'h1, "CTRL after a write of 3");
    drop_stream(7);
    expect_force_drops(7, "after 7 packets dropped after the clear");
    master_expect(8'h12, 32'h0, "STAMP_ERRORS");
  endtask

  bit drops_request = 1'b0;
  bit drops_done = 1'b0;

  initial begin
    wait (drops_request);
    run_force_drops();
    drops_done = 1'b1;
  end

  // watchdog
  real watchdog_ns = 200000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog");
  end

  initial begin
    int seed;
    for (int v = 0; v < 8; v++) begin
      outstanding[v] = 0;
      credit_head[v] = 0;
      credit_tail[v] = 0;
      credit_hold[v] = 1'b0;
      pkt_len[v] = 0;
      pkt_epoch[v] = 0;
      vc_aborts[v] = 0;
      ack_delay[v] = 2.0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_first_flit[f] = -1;
      frame_last_flit[f] = -1;
    end
    for (int i = 0; i < 16; i++) begin
      strobe_history[i] = 1'b0;
      strobe_offset_hits[i] = 0;
      word_offset_hits[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "force_drops")
      watchdog_ns = 400000.0;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ {32'h0, seed};
    $readmemh("tests/cases/probe_words.hex", vector_word);
    $readmemh("tests/cases/known_packets.hex", known_flit);
    $readmemh("tests/cases/force_packets.hex", force_vector);
    check_known_packets();

    bring_up();
    if (inject == "credit")
      spurious_credit = 1'b1;
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_link": run_reset_link();
      "reset_ring": run_reset_ring();
      "swap_latency": run_swap_latency();
      "swap_offsets": run_swap_offsets();
      "force_tables": run_force_tables();
      "force_latency": run_force_latency();
      "credit_starve": run_credit_starve();
      "ring", "ring_clear": begin
        run_ring();
        if (test_name == "ring_clear")
          clear_counts(1'b1);
      end
      "clear_counts": clear_counts(1'b1);
      "force_drops": begin
        drops_request = 1'b1;
        wait (drops_done);
      end
      "rate_switch": run_rate_switch();
      "force_edges": run_force_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
