`timescale 1ns/1fs
`include "annotate.vh"

module reset_sweep_timed_tb;

  localparam int VC_CREDITS = 32;
  localparam int PACKET_FLITS = 24;
  localparam int WORDS = 16384;
  localparam int TABLES = 64;
  // A host packet of 7 entries is 8 flits, as deep as the host FIFO, so that a whole packet is
  // taken at once while the shadow half is still full.
  localparam int TABLE_ENTRIES = 7;
  localparam int SEARCH_TABLES = 8;
  localparam int MAX_EVENTS = 1024;

  // Core inputs change 0.2 ns after a clk_core_out edge and core outputs are read 0.1 ns after
  // the falling edge, as in the timed rate-switch bench. Link and ring outputs are taken at the
  // rising edge of their clock, before that edge's launch reaches the pins, and their inputs
  // change at the falling edge.
  localparam real CORE_DRIVE = 0.2;
  localparam real CORE_SAMPLE = 0.1;

  // pulses a little over the shortest the specification allows
  localparam real CORE_PULSE = 12.0;
  localparam real RING_PULSE = 31.0;

  // a flit or credit not seen within these many link edges is taken as lost
  localparam int CONFIRM_EDGES = 24;
  localparam int STALL_EDGES = 150;

  // A VC full before the release must stay so until a frame read after the release could have
  // reached lk_tx, so that a credit gained at the fall still shows as an overflow.
  localparam int FIRST_FLIT_EDGES = 90;

  // FORCE_DROPS is read with its address byte at least 125 ns after the release: a drop comes
  // within about 45 ns of it, and the ring copy is up to 8 ring cycles old.
  localparam real DROPS_READ_AFTER = 105.0;
  localparam real TABLE_DEADLINE = 300.0;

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
  logic [7:0] st_ack = '0;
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // run control
  bit armed = 1'b0;
  string sdf_folder;
  string sdf_file;
  string sweep = "";
  int seed = 1;
  int first_ps = 0;
  int last_ps = 999;
  int stride_ps = 10;

  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  task automatic fatal(input string reason);
    $display("RESET SWEEP FAIL: %s (%0.3f ns)", reason, $realtime);
    $finish;
    #1000000;
  endtask

  // events and their verdicts
  int event_index = -1;
  string event_label = "bring-up";
  int event_problems [MAX_EVENTS];
  int problems = 0;
  int failed_events = 0;

  task automatic problem_in(input int index, input string label, input string kind, input string text);
    if (!armed)
      return;
    problems++;
    if (index >= 0) begin
      if (event_problems[index] == 0)
        failed_events++;
      event_problems[index]++;
      if (event_problems[index] > 4)
        return;
    end
    $display("FAIL %s, %s: %s at %0.3f ns", label, kind, text, $realtime);
  endtask

  task automatic problem(input string kind, input string text);
    problem_in(event_index, event_label, kind, text);
  endtask

  // clocks
  real hi_half = 0.4717;
  real lo_half = 0.625;
  real link_half = 0.5;

  // The clocks start after the cell states have taken their random values (RANDOM_INITIAL).
  localparam real CLOCK_START = 5.0;

  // An event asks for a pll_hi rise at hi_wanted_rise. The low phase before it is stretched to
  // reach it, by less than one period, so that the reset falls at a chosen point of both the
  // clk_link and the clk_core cycle. A longer phase only relaxes the timing.
  real hi_wanted_rise = -1.0;

  initial begin
    real low;
    #(CLOCK_START);
    forever begin
      low = hi_half;
      if (hi_wanted_rise > 0.0 && hi_wanted_rise - $realtime < 3.0 * hi_half) begin
        if (hi_wanted_rise - $realtime < hi_half)
          fatal($sformatf("pll_hi rise asked for at %0.4f ns, too late at %0.4f ns", hi_wanted_rise, $realtime));
        low = hi_wanted_rise - $realtime;
        hi_wanted_rise = -1.0;
      end
      #(low) pll_hi = 1'b1;
      #(hi_half) pll_hi = 1'b0;
    end
  end

  initial begin
    #(CLOCK_START + 0.21);
    forever #(lo_half) pll_lo = ~pll_lo;
  end

  initial begin
    #(CLOCK_START + 0.13);
    forever #(link_half) clk_link = ~clk_link;
  end

  initial begin
    #(CLOCK_START + 1.7);
    forever #5 clk_ring = ~clk_ring;
  end

  initial begin
    #(CLOCK_START);
    forever #5 scan_clk = ~scan_clk;
  end

  real hi_rise_time = 0.0;
  real link_rise_time = 0.0;

  always @(posedge pll_hi)
    hi_rise_time = $realtime;

  always @(posedge clk_link)
    link_rise_time = $realtime;

  // FRAME_WORDS is 31, so that bits 0 to 4 all change at a ring reset (to the reset value 256).
  // With 32, a tear could only end a frame early where bit 5 takes the reset value before bit 8
  // does.
  localparam int FRAME_WORDS = 31;

  // The ingress side of the frame the core is filling, as the bench expects it. A ring event
  // holds the source one word short of FRAME_WORDS, so that any value a torn FRAME_WORDS can
  // take below it, with bit 8 not yet set, ends the frame short.
  int frame_fill = 0;
  int core_frame_limit = FRAME_WORDS;
  bit fill_hold = 1'b0;
  int fill_at_fall = 0;

  // traffic switches
  bit source_on = 1'b0;
  bit host_on = 1'b0;
  bit strobe_on = 1'b0;
  int changed_bytes = 8;
  logic [7:0] vc_allowed = 8'hff;

  // core outputs, read after they settle
  logic pi_ready_sampled = 1'b0;
  logic [7:0] st_req_sampled = '0;
  logic fb_valid_sampled = 1'b0;
  logic [63:0] fb_value_sampled = '0;
  logic [63:0] fb_mask_sampled = '0;
  int core_low_edges = 0;
  logic [7:0] st_req_previous = '0;
  int swaps_seen = 0;

  // delivery of the accepted words: epoch, frame and word that the next packet must carry
  int epoch = 0;
  int checked_frame = 0;
  int checked_index = 0;
  int checked_base = 0;
  bit checked_lost = 1'b0;
  logic [127:0] pkt_flit [8][PACKET_FLITS];

  // accepted probe words
  logic [255:0] word_data [WORDS];
  real word_time [WORDS];
  int words_accepted = 0;
  logic [31:0] stamp_value = 32'd100;
  logic [223:0] data_previous = '0;

  function automatic logic [255:0] next_word();
    logic [223:0] delta;
    int i;
    stamp_value = stamp_value + 1 + (rnd() % 3);
    delta = '0;
    for (i = 0; i < 28; i++)
      if (rnd() % 28 < changed_bytes)
        delta[8*i +: 8] = rnd();
    data_previous = data_previous ^ delta;
    return {stamp_value, data_previous};
  endfunction

  // core side: probe source, capture strobes, port checks in reset
  always @(posedge clk_core_out) begin
    bit transfer;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (armed && ^{pi_ready_sampled, st_req_sampled} === 1'bx)
      problem("unknown outputs", $sformatf("pi_ready %b st_req %b", pi_ready_sampled, st_req_sampled));
    if (armed && core_low_edges >= 4 && pi_ready_sampled === 1'b1)
      problem("reset ports", $sformatf("pi_ready high at core edge %0d of the core reset", core_low_edges));
    transfer = pi_valid && pi_ready_sampled === 1'b1 && core_rst_n;
    if (transfer) begin
      if (words_accepted - checked_base >= WORDS)
        fatal("word store full");
      word_data[words_accepted % WORDS] = pi_data;
      word_time[words_accepted % WORDS] = $realtime;
      words_accepted++;
      frame_fill++;
      if (frame_fill >= core_frame_limit)
        frame_fill = 0;
    end
    if (!pi_valid || transfer) begin
      if (source_on && !(fill_hold && frame_fill >= FRAME_WORDS - 1)) begin
        pi_valid <= #(CORE_DRIVE) 1'b1;
        pi_data <= #(CORE_DRIVE) next_word();
      end else begin
        pi_valid <= #(CORE_DRIVE) 1'b0;
      end
    end
    fb_capture <= #(CORE_DRIVE) strobe_on;
  end

  // stop domains acknowledge after a delay and release after another
  for (genvar domain = 0; domain < 8; domain++) begin : stop_domain
    always begin
      @(posedge st_req[domain]);
      #1.3;
      st_ack[domain] = 1'b1;
      if (st_req[domain] !== 1'b0)
        @(negedge st_req[domain]);
      #1.5;
      st_ack[domain] = 1'b0;
    end
  end

  // host tables
  logic [63:0] table_value [TABLES][TABLE_ENTRIES];
  logic [63:0] table_mask [TABLES][TABLE_ENTRIES];
  int table_number [TABLES];
  bit table_seen [TABLES];
  real table_first_time [TABLES];
  real table_seen_time [TABLES];
  int tables_started = 0;
  int tables_seen = 0;

  // force bus: each vector is zero or a whole entry of a recent table
  int bus_table = -1;
  int bus_entry = 0;
  int bus_vectors = 0;

  function automatic bit entry_is(input int packet, input int entry, input logic [127:0] vector);
    int slot;
    slot = packet % TABLES;
    return table_number[slot] == packet && entry < TABLE_ENTRIES
           && vector == {table_mask[slot][entry], table_value[slot][entry]};
  endfunction

  task automatic take_vector(input logic [127:0] vector);
    int packet;
    int entry;
    int found_packet;
    int found_entry;
    if (bus_table >= 0 && entry_is(bus_table, bus_entry, vector)) begin
      bus_entry++;
      return;
    end
    found_packet = -1;
    found_entry = 0;
    for (packet = tables_started - 1; packet >= 0 && packet >= tables_started - SEARCH_TABLES && found_packet < 0; packet--)
      for (entry = 0; entry < TABLE_ENTRIES && found_packet < 0; entry++)
        if (entry_is(packet, entry, vector)) begin
          found_packet = packet;
          found_entry = entry;
        end
    if (found_packet < 0) begin
      problem("force bus", $sformatf("fb_valid high with %016h/%016h, neither zero nor a whole table entry",
                                     vector[127:64], vector[63:0]));
      bus_table = -1;
      return;
    end
    bus_table = found_packet;
    bus_entry = found_entry + 1;
    if (!table_seen[found_packet % TABLES]) begin
      table_seen[found_packet % TABLES] = 1'b1;
      table_seen_time[found_packet % TABLES] = $realtime;
      tables_seen++;
    end
  endtask

  always @(negedge clk_core_out) begin
    #(CORE_SAMPLE);
    pi_ready_sampled = pi_ready;
    st_req_sampled = st_req;
    fb_valid_sampled = fb_valid;
    fb_value_sampled = fb_value;
    fb_mask_sampled = fb_mask;
    if (st_req_previous != '0 && st_req_sampled == '0)
      swaps_seen++;
    st_req_previous = st_req_sampled;
    if (armed) begin
      if (^{fb_valid_sampled, fb_value_sampled, fb_mask_sampled} === 1'bx)
        problem("unknown outputs", $sformatf("force bus %b %h/%h", fb_valid_sampled, fb_value_sampled, fb_mask_sampled));
      else if (!fb_valid_sampled && {fb_mask_sampled, fb_value_sampled} != '0)
        problem("force bus", $sformatf("fb_valid low with %016h/%016h", fb_value_sampled, fb_mask_sampled));
      else if (fb_valid_sampled && core_low_edges >= 4)
        problem("reset ports", $sformatf("fb_valid high at core edge %0d of the core reset", core_low_edges));
      else if (fb_valid_sampled && {fb_mask_sampled, fb_value_sampled} != '0) begin
        bus_vectors++;
        take_vector({fb_mask_sampled, fb_value_sampled});
      end
    end
  end

  // packet decoder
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
    int i;
    value = crc;
    for (i = 0; i < 128; i++)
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
    int i;
    int k;
    int b;
    int p;
    if (dec_len < 3)
      return $sformatf("packet of %0d flits", dec_len);
    header = dec_flit[0];
    trailer = dec_flit[dec_len - 1];
    crc = 32'hffff_ffff;
    for (i = 0; i < dec_len - 1; i++)
      crc = crc_flit(crc, dec_flit[i]);
    crc = ~crc;
    if (trailer[31:0] !== crc)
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
    if (dec_lanes != 1)
      return $sformatf("LANES field %0d on a one-lane block", dec_lanes);
    payload_bytes = 16 * (dec_len - 2);
    position = 0;
    for (k = 0; k < dec_count; k++) begin
      if (position + 4 > payload_bytes)
        return $sformatf("record %0d map past the payload", k);
      for (b = 0; b < 4; b++)
        byte_map[8*b +: 8] = payload_byte(position + b);
      position = position + 4;
      value = '0;
      for (i = 0; i < 32; i++) begin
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
    for (p = position; p < payload_bytes; p++)
      if (payload_byte(p) != 8'h00)
        return $sformatf("padding byte %0d not zero", p);
    return "";
  endfunction

  // words and frames of the packets, in the order the words were accepted. A core reset starts
  // a new epoch with frame 0 at the first word accepted after the release.
  int words_checked = 0;
  int frames_checked = 0;
  int packets_checked = 0;

  // ring resets, kept so that a frame judged later is laid to the reset it crossed
  real ring_fall [MAX_EVENTS];
  int ring_fall_fill [MAX_EVENTS];
  int ring_fall_word [MAX_EVENTS];
  real ring_landed [MAX_EVENTS];
  int ring_reset_event [MAX_EVENTS];
  string ring_label [MAX_EVENTS];
  int ring_resets = 0;

  // a frame that ends early is laid to the last ring reset before its end
  task automatic frame_problem(input real ended, input string text);
    int culprit;
    int j;
    culprit = -1;
    for (j = 0; j < ring_resets; j++)
      if (ring_fall[j] <= ended + 5.0)
        culprit = j;
    if (culprit >= 0)
      problem_in(ring_reset_event[culprit], ring_label[culprit], "frame length", text);
    else
      problem("frame length", text);
  endtask

  // A frame longer than FRAME_WORDS is allowed only around a ring reset, which sets the core's
  // FRAME_WORDS to 256 until the rewrite lands.
  task automatic end_frame(input int length, input int next_frame);
    real started;
    real ended;
    bit long_allowed;
    int held;
    int j;
    started = word_time[checked_base % WORDS];
    ended = word_time[(checked_base + length - 1) % WORDS];
    long_allowed = 1'b0;
    held = -1;
    for (j = 0; j < ring_resets; j++) begin
      if (ended >= ring_fall[j] && (ring_landed[j] < 0.0 || started <= ring_landed[j]))
        long_allowed = 1'b1;
      if (ring_fall_fill[j] == length && ring_fall_word[j] == checked_base + length)
        held = j;
    end

    // A frame held short through a ring reset can only close there if the core read a FRAME_WORDS
    // below both its old value and the reset value 256 at one edge.
    if (length < FRAME_WORDS && held >= 0)
      problem_in(ring_reset_event[held], ring_label[held], "torn configuration",
                 $sformatf("frame %0d closed at the %0d words held through the ring reset, so the core read FRAME_WORDS as neither %0d nor 256",
                           checked_frame, length, FRAME_WORDS));
    else if (length < FRAME_WORDS)
      frame_problem(ended, $sformatf("frame %0d ended after %0d words, FRAME_WORDS is %0d", checked_frame, length, FRAME_WORDS));
    else if (length > FRAME_WORDS && !long_allowed)
      problem("frame length", $sformatf("frame %0d has %0d words with FRAME_WORDS %0d and no ring reset", checked_frame, length, FRAME_WORDS));
    if (next_frame > checked_frame + 1)
      frame_problem(ended, $sformatf("frames %0d to %0d sent no word", checked_frame + 1, next_frame - 1));
    frames_checked++;
  endtask

  task automatic check_packet(input int vc, input int flits, input bit old_epoch);
    string error;
    int k;
    int index;
    int position;
    logic [255:0] rebuilt;
    for (k = 0; k < flits; k++)
      dec_flit[k] = pkt_flit[vc][k];
    dec_len = flits;
    error = decode_packet();
    if (error != "") begin
      problem("lk_tx framing", $sformatf("packet on VC %0d: %s", vc, error));
      return;
    end
    packets_checked++;
    if (checked_lost)
      return;
    if (dec_frame > checked_frame && dec_first == 0 && checked_index > 0) begin
      end_frame(checked_index, dec_frame);
      checked_base = checked_base + checked_index;
      checked_frame = dec_frame;
      checked_index = 0;
    end
    if (dec_frame != checked_frame || dec_first != checked_index) begin
      problem("lk_tx framing", $sformatf("VC %0d sent frame %0d word %0d, expected frame %0d word %0d%s", vc, dec_frame,
                                        dec_first, checked_frame, checked_index, old_epoch ? " (packet from before the core reset)" : ""));
      checked_lost = 1'b1;
      return;
    end
    for (k = 0; k < dec_count; k++) begin
      index = dec_first + k;
      position = checked_base + index;
      if (position >= words_accepted) begin
        problem("lk_tx framing", $sformatf("frame %0d word %0d was never accepted", dec_frame, index));
        checked_lost = 1'b1;
        return;
      end
      rebuilt = dec_xor[k] ^ (index == 0 ? '0 : word_data[(position - 1) % WORDS]);
      if (rebuilt !== word_data[position % WORDS]) begin
        problem("lk_tx framing", $sformatf("frame %0d word %0d is %064h, accepted %064h", dec_frame, index, rebuilt,
                                          word_data[position % WORDS]));
        checked_lost = 1'b1;
        return;
      end
      words_checked++;
    end
    checked_index = dec_first + dec_count;
  endtask

  // link side: adapter with its credit return and host packet source
  int lcyc = 0;
  int link_low_edges = 0;
  int core_low_link_edges = 0;
  int link_pulse = 0;
  int outstanding [8];
  int credit_due [8][64];
  int credit_head [8];
  int credit_tail [8];
  int credit_rr = 0;
  bit hold_credits = 1'b0;
  int last_flit_lcyc = 0;
  int flit_run = 0;
  int fall_lcyc = 0;
  int fall_run = 0;
  int take_history [16];
  int rise_lcyc = 0;
  bit fill_full = 1'b0;
  bit fill_stalled = 1'b0;
  int pkt_len [8];
  int pkt_epoch [8];
  int flits_seen = 0;
  int aborts_seen = 0;
  logic credit_valid_next = 1'b0;
  logic [2:0] credit_vc_next = '0;

  // The host starts a packet only after a swap has followed the previous one or a core reset
  // has emptied both force tables, and at the edge an event asks for.
  int host_packet = -1;
  int host_position = 0;
  int host_done_swaps = 0;
  int host_start_lcyc = -1;
  bit host_hold = 1'b0;
  bit host_after_reset = 1'b0;
  int wanted_table = -1;
  bit want_table = 1'b0;
  logic host_valid_next = 1'b0;
  logic host_last_next = 1'b0;
  logic [127:0] host_data_next = '0;

  function automatic int held_flits();
    int v;
    int sum;
    sum = 0;
    for (v = 0; v < 8; v++)
      sum += outstanding[v];
    return sum;
  endfunction

  function automatic int enabled_vcs();
    int v;
    int count;
    count = 0;
    for (v = 0; v < 8; v++)
      count += vc_allowed[v];
    return count;
  endfunction

  function automatic logic [127:0] host_flit(input int packet, input int position);
    int slot;
    logic [8:0] count;
    slot = packet % TABLES;
    count = TABLE_ENTRIES;
    if (position == 0)
      return {111'd0, count, 8'hf0};
    return {table_mask[slot][position - 1], table_value[slot][position - 1]};
  endfunction

  task automatic new_table();
    int slot;
    int e;
    slot = tables_started % TABLES;
    table_number[slot] = tables_started;
    table_seen[slot] = 1'b0;
    table_first_time[slot] = -1.0;
    for (e = 0; e < TABLE_ENTRIES; e++) begin
      table_value[slot][e] = {rnd(), rnd()};
      table_mask[slot][e] = {rnd(), rnd() | 32'h1};
    end
    host_packet = tables_started;
    host_position = 0;
    tables_started++;
  endtask

  // A link reset pulse can fall between two link edges, and the adapter still sees it. The block
  // takes the fall at the next link edge and resets its link side at the one after it, so the
  // adapter takes nothing at either edge.
  always @(negedge link_rst_n)
    link_pulse = 2;

  always @(posedge core_rst_n) begin
    epoch++;
    checked_frame = 0;
    checked_index = 0;
    checked_base = words_accepted;
    checked_lost = 1'b0;
    rise_lcyc = lcyc;
    frame_fill = 0;
    host_after_reset = 1'b1;
    want_table = 1'b1;
    wanted_table = -1;
  end

  always @(posedge clk_link) begin
    int vc;
    int i;
    bit returned;
    bit adapter_reset;
    bit transfer;
    bit is_abort;

    lcyc++;
    adapter_reset = !link_rst_n || link_pulse > 0;
    if (link_pulse > 0)
      link_pulse--;
    link_low_edges = link_rst_n ? 0 : link_low_edges + 1;
    core_low_link_edges = core_rst_n ? 0 : core_low_link_edges + 1;

    // the adapter is reset with the link
    if (adapter_reset) begin
      for (i = 0; i < 8; i++) begin
        outstanding[i] = 0;
        credit_head[i] = credit_tail[i];
        pkt_len[i] = 0;
      end
      host_packet = -1;
      host_done_swaps = swaps_seen - 1;
    end

    if (armed && ^{lk_tx_valid, lk_tx_last, lk_tx_vc, lk_rx_ready} === 1'bx)
      problem("unknown outputs", $sformatf("lk_tx_valid %b last %b vc %b, lk_rx_ready %b", lk_tx_valid, lk_tx_last, lk_tx_vc, lk_rx_ready));
    if (armed && lk_tx_valid === 1'b1 && ^lk_tx_data === 1'bx)
      problem("unknown outputs", $sformatf("flit on VC %0d with unknown bits", lk_tx_vc));
    if (armed && core_low_link_edges >= 4 && lk_rx_ready === 1'b1)
      problem("reset ports", $sformatf("lk_rx_ready high at link edge %0d of the core reset", core_low_link_edges));

    // egress flits
    flit_run = lk_tx_valid === 1'b1 ? flit_run + 1 : 0;
    if (lk_tx_valid === 1'b1 && !adapter_reset) begin
      vc = lk_tx_vc;
      flits_seen++;
      last_flit_lcyc = lcyc;
      outstanding[vc]++;
      if (armed && outstanding[vc] > VC_CREDITS)
        problem("egress credits", $sformatf("credit overflow on VC %0d: %0d flits at the adapter", vc, outstanding[vc]));
      if (armed && !vc_allowed[vc])
        problem("lk_tx framing", $sformatf("flit on VC %0d, which VC_MASK disables", vc));
      credit_due[vc][credit_tail[vc] % 64] = lcyc + 5 + rnd() % 4;
      credit_tail[vc]++;
      is_abort = lk_tx_last === 1'b1 && lk_tx_data === '1;
      if (is_abort) begin
        aborts_seen++;
        if (armed && pkt_len[vc] == 0)
          problem("egress credits", $sformatf("abort flit on VC %0d closes no packet the adapter saw opened", vc));
        else if (armed && core_rst_n && pkt_epoch[vc] == epoch)
          problem("egress credits", $sformatf("abort flit on VC %0d without a core reset", vc));
        pkt_len[vc] = 0;
      end else begin
        if (armed && pkt_len[vc] > 0 && pkt_epoch[vc] != epoch)
          problem("egress credits", $sformatf("packet on VC %0d open across the core reset was not aborted", vc));
        if (pkt_len[vc] == 0 || pkt_epoch[vc] != epoch) begin
          pkt_len[vc] = 0;
          pkt_epoch[vc] = epoch;
        end
        if (pkt_len[vc] >= PACKET_FLITS) begin
          if (armed)
            problem("lk_tx framing", $sformatf("packet on VC %0d longer than %0d flits", vc, PACKET_FLITS));
          pkt_len[vc] = 0;
        end
        pkt_flit[vc][pkt_len[vc]] = lk_tx_data;
        pkt_len[vc]++;
        if (lk_tx_last === 1'b1) begin
          check_packet(vc, pkt_len[vc], !core_rst_n);
          pkt_len[vc] = 0;
        end
      end
    end

    // Credits are held from a core reset until the adapter holds every credit of the enabled
    // VCs. A credit counted without a flit stalls the VCs short of that, and a flit not counted
    // shows as an overflow.
    if (hold_credits && !fill_full && !fill_stalled) begin
      if (held_flits() == VC_CREDITS * enabled_vcs() && lcyc - last_flit_lcyc >= CONFIRM_EDGES && core_rst_n
          && lcyc - rise_lcyc >= FIRST_FLIT_EDGES) begin
        fill_full = 1'b1;
      end else if (core_rst_n && lcyc - (last_flit_lcyc > rise_lcyc ? last_flit_lcyc : rise_lcyc) >= STALL_EDGES) begin
        fill_stalled = 1'b1;
        problem("egress credits", $sformatf("VCs stalled with %0d of %0d credits at the adapter, no flit for %0d link edges",
                                           held_flits(), VC_CREDITS * enabled_vcs(), STALL_EDGES));
      end
    end

    // credit return
    returned = 1'b0;
    if (!adapter_reset && !hold_credits) begin
      for (i = 0; i < 8 && !returned; i++) begin
        vc = (credit_rr + i) % 8;
        if (credit_head[vc] != credit_tail[vc] && credit_due[vc][credit_head[vc] % 64] <= lcyc) begin
          credit_head[vc]++;
          outstanding[vc]--;
          credit_vc_next = vc;
          credit_rr = vc + 1;
          returned = 1'b1;
        end
      end
    end
    credit_valid_next = returned;

    // host packets, each flit taken where valid and ready meet at the edge
    transfer = lk_rx_valid && lk_rx_ready === 1'b1 && !adapter_reset && host_packet >= 0;
    take_history[lcyc % 16] = !transfer ? 0 : host_position == 0 ? 1 : host_position == TABLE_ENTRIES ? 3 : 2;
    if (lcyc == fall_lcyc + 1)
      fall_run = flit_run;
    if (transfer) begin
      if (host_position == 0) begin
        table_first_time[host_packet % TABLES] = $realtime;
        if (want_table && core_rst_n) begin
          wanted_table = host_packet;
          want_table = 1'b0;
        end
      end
      if (host_position == TABLE_ENTRIES) begin
        host_packet = -1;
        host_done_swaps = swaps_seen;
      end else begin
        host_position++;
      end
    end
    if (host_packet < 0 && host_on && !host_hold && !adapter_reset && (swaps_seen > host_done_swaps || host_after_reset)
        && (host_start_lcyc < 0 || lcyc + 1 >= host_start_lcyc)) begin
      new_table();
      host_start_lcyc = -1;
      host_after_reset = 1'b0;
    end
    host_valid_next = host_packet >= 0;
    host_last_next = host_packet >= 0 && host_position == TABLE_ENTRIES;
    host_data_next = host_packet >= 0 ? host_flit(host_packet, host_position) : '0;
  end

  always @(negedge clk_link) begin
    lk_cr_valid = credit_valid_next;
    lk_cr_vc = credit_vc_next;
    lk_rx_valid = host_valid_next;
    lk_rx_last = host_last_next;
    lk_rx_data = host_data_next;
  end

  // ring master, with inputs at the falling edge
  logic [7:0] ring_buffer [8];
  logic [7:0] ring_reply [8];
  int ring_fill = 0;
  int ring_frames = 0;
  int ring_reply_len = 0;
  bit ring_address_taken = 1'b0;

  always @(posedge clk_ring) begin
    if (rg_out_valid === 1'b1) begin
      if (ring_fill < 8)
        ring_buffer[ring_fill] = rg_out_data;
      ring_fill++;
    end else if (ring_fill > 0) begin
      for (int i = 0; i < 8; i++)
        ring_reply[i] = ring_buffer[i];
      ring_reply_len = ring_fill;
      ring_frames++;
      ring_fill = 0;
    end
  end

  task automatic ring_access(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] reply, output bit ok);
    logic [7:0] bytes [6];
    int frames_before;
    int waited;
    int i;
    bytes[0] = {operation, 6'd0};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    frames_before = ring_frames;
    ring_address_taken = 1'b0;
    for (i = 0; i < 6; i++) begin
      @(negedge clk_ring);
      if (i == 2)
        ring_address_taken = 1'b1;
      rg_in_valid = 1'b1;
      rg_in_data = bytes[i];
    end
    @(negedge clk_ring);
    rg_in_valid = 1'b0;
    rg_in_data = '0;
    waited = 0;
    while (ring_frames == frames_before && waited <= 20) begin
      @(posedge clk_ring);
      waited++;
    end
    bytes[0] = {1'b1, operation[0], 6'd0};
    ok = ring_frames != frames_before && ring_reply_len == 6 && ring_reply[0] == bytes[0] && ring_reply[1] == address;
    if (operation == 2'd0)
      for (i = 2; i < 6; i++)
        ok = ok && ring_reply[i] == bytes[i];
    reply = {ring_reply[5], ring_reply[4], ring_reply[3], ring_reply[2]};
  endtask

  // FORCE_DROPS is read beside the next event, so each request carries the event it checks
  bit drops_request = 1'b0;
  int drops_pending = 0;
  int drops_event = -1;
  string drops_label = "";
  real drops_at = 0.0;
  int drops_reads = 0;

  always begin
    logic [31:0] value;
    bit ok;
    int index;
    string label;
    wait (drops_request);
    drops_request = 1'b0;
    index = drops_event;
    label = drops_label;
    while ($realtime < drops_at)
      @(posedge clk_ring);
    ring_access(2'd1, 8'h13, 32'h0, value, ok);
    drops_reads++;
    if (!ok)
      problem_in(index, label, "ring access", "read of FORCE_DROPS came back malformed");
    else if (value != 32'h0)
      problem_in(index, label, "host receive",
                 $sformatf("FORCE_DROPS reads %0d, a host packet was parsed from a flit the adapter did not send as its first", value));
    drops_pending--;
  end

  // sweep events
  real event_rise = 0.0;
  int events_run = 0;

  function automatic real phase(input real moment, input real rise, input real period);
    real elapsed;
    elapsed = moment - rise;
    return elapsed - period * $floor(elapsed / period + 1.0e-6);
  endfunction

  // Called just after a clk_link rise. The fall comes link_offset after the rise lead cycles on,
  // and pll_hi is stretched once so that its last rise before the fall lies core_offset ahead,
  // with steady whole periods between the stretch and that rise.
  task automatic place_fall(input string signal, input int link_offset, input real core_offset, input int lead,
                            input int steady);
    real fall;
    real link_phase;
    real core_phase;
    fall = link_rise_time + 2.0 * lead * link_half + link_offset / 1000.0;
    hi_wanted_rise = fall - core_offset / 1000.0 - steady * 2.0 * hi_half;
    #(fall - $realtime);
    #0;
    link_phase = phase($realtime, link_rise_time, 2.0 * link_half);
    core_phase = phase($realtime, hi_rise_time, 2.0 * hi_half);
    if (link_phase - link_offset / 1000.0 > 1.0e-5 || link_offset / 1000.0 - link_phase > 1.0e-5
        || core_phase - core_offset / 1000.0 > 1.0e-5 || core_offset / 1000.0 - core_phase > 1.0e-5)
      fatal($sformatf("%s fall placed %0.4f ns after clk_link and %0.4f ns after pll_hi, asked for %0d and %0.1f ps",
                      signal, link_phase, core_phase, link_offset, core_offset));
    event_index++;
    if (event_index >= MAX_EVENTS)
      fatal("too many events");
    fall_lcyc = lcyc;
    event_label = $sformatf("event %0d (%s at clk_link %0d ps, clk_core %0.1f ps)", event_index, signal, link_offset, core_offset);
    $display("event %0d: %s fall %0d ps after a clk_link rise and %0.1f ps after a pll_hi rise, at %0.3f ns",
             event_index, signal, link_offset, core_offset, $realtime);
    events_run++;
  endtask

  // both resets at once bring the block and the adapter back to a known state after a failure
  int problems_recovered = 0;

  task automatic recover();
    armed = 1'b0;
    $display("recovery after %s: core and link reset at %0.3f ns", event_label, $realtime);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(CORE_PULSE);
    link_rst_n = 1'b1;
    #2.0;
    core_rst_n = 1'b1;
    hold_credits = 1'b0;
    source_on = 1'b1;
    repeat (150) @(posedge clk_link);
    wait (drops_pending == 0);
    armed = 1'b1;
    problems_recovered = problems;
  endtask

  // With lk_tx streaming, a host packet is started so that its last flit is offered at the first
  // link edge after the fall in even events, and its first flit in odd ones. Those are the flits
  // that the adapter and the block can take differently.
  localparam int FALL_LEAD = 8;

  int aligned_after = 0;

  task automatic wait_aligned(input bit last_at_fall);
    aligned_after = 0;
    host_hold = 1'b1;
    do begin
      @(posedge clk_link);
      #0.01;
      aligned_after++;
    end while (!(flit_run >= 4 && host_packet < 0 && swaps_seen > host_done_swaps) && aligned_after < 400);
    host_start_lcyc = lcyc + FALL_LEAD + 1 - (last_at_fall ? TABLE_ENTRIES : 0);
    host_hold = 1'b0;
  endtask

  function automatic string take_name(input int kind);
    return kind == 0 ? "none" : kind == 1 ? "header" : kind == 2 ? "entry" : "last";
  endfunction

  task automatic core_event(input int link_offset, input real core_offset);
    real full_after;
    bit bus_busy;
    fill_full = 1'b0;
    fill_stalled = 1'b0;
    wait_aligned((event_index + 1) % 2 == 0);

    // Strobes run from just before the fall until the table sent after the release is seen, so
    // that the table made active at the last swap still has entries at the fall.
    strobe_on = 1'b1;
    place_fall("core_rst_n", link_offset, core_offset, FALL_LEAD, 0);
    hold_credits = 1'b1;
    core_rst_n = 1'b0;
    bus_busy = fb_valid_sampled && {fb_mask_sampled, fb_value_sampled} != '0;
    #(CORE_PULSE);
    core_rst_n = 1'b1;
    event_rise = $realtime;
    drops_event = event_index;
    drops_label = event_label;
    drops_at = event_rise + DROPS_READ_AFTER;
    ring_address_taken = 1'b0;
    drops_pending++;
    drops_request = 1'b1;

    while (!fill_full && !fill_stalled && $realtime - event_rise < 2000.0)
      @(posedge clk_link);
    if (!fill_full && !fill_stalled)
      problem("egress credits", $sformatf("flits still coming 2 us after the release, %0d at the adapter", held_flits()));
    full_after = $realtime - event_rise;
    hold_credits = 1'b0;

    while ((wanted_table < 0 || !table_seen[wanted_table % TABLES]) && $realtime - event_rise < TABLE_DEADLINE)
      @(posedge clk_core_out);
    if (wanted_table < 0)
      problem("host receive", $sformatf("no host packet started in %0.0f ns after the release", TABLE_DEADLINE));
    else if (!table_seen[wanted_table % TABLES])
      problem("host receive", $sformatf("table %0d, first flit taken %0.3f ns after the release, never reached the force bus",
                                       wanted_table, table_first_time[wanted_table % TABLES] - event_rise));
    else
      $display("event %0d: host aligned %0d link cycles after the check began, lk_tx %0d flits in a row, host %0s and %0s taken at the two edges after the fall, force vector %0s; credits settled %0.1f ns and table %0d on the force bus %0.1f ns after the release",
               event_index, aligned_after, fall_run, take_name(take_history[(fall_lcyc + 1) % 16]), take_name(take_history[(fall_lcyc + 2) % 16]),
               bus_busy ? "on the bus" : "zero", full_after, wanted_table, table_seen_time[wanted_table % TABLES] - event_rise);
    strobe_on = 1'b0;

    // the host stays idle from here, so that the next event finds it ready to be aligned
    host_hold = 1'b1;

    wait (ring_address_taken);
    if (event_problems[event_index] > 0)
      recover();
  endtask

  // The clk_core edge that meets a ring fall at the RW registers comes from a pll_hi rise some
  // periods earlier: on a placed netlist the unbuffered clock net alone takes up to 19 ns. pll_hi
  // therefore runs unstretched for RING_STEADY periods before the fall, so that core_offset is the
  // phase of the fall at every register of the domain.
  localparam int RING_FALL_LEAD = 32;
  localparam int RING_STEADY = 30;

  // The frame under way is held one word short of FRAME_WORDS through the ring reset, while the
  // core's FRAME_WORDS is back at 256, and judged when it reaches lk_tx.
  task automatic ring_event(input int link_offset, input real core_offset);
    int reset;
    int waited;
    logic [31:0] reply;
    bit ok;

    // A frame is judged only when the next one reaches lk_tx, so a frame closed at the wrong
    // length shows after its event has ended and leaves the source out of step with the core.
    if (problems > problems_recovered)
      recover();
    waited = 0;
    while (frame_fill == FRAME_WORDS - 1 && waited < 1000) begin
      @(posedge clk_core_out);
      waited++;
    end
    fill_hold = 1'b1;
    while (!(frame_fill == FRAME_WORDS - 1 && !pi_valid) && waited < 1000) begin
      @(posedge clk_core_out);
      waited++;
    end
    @(posedge clk_link);
    #0.01;
    place_fall("ring_rst_n", link_offset, core_offset, RING_FALL_LEAD, RING_STEADY);
    reset = ring_resets;
    ring_fall[reset] = $realtime;
    ring_fall_fill[reset] = frame_fill;
    ring_fall_word[reset] = words_accepted;
    ring_landed[reset] = -1.0;
    ring_reset_event[reset] = event_index;
    ring_label[reset] = event_label;
    ring_resets++;
    ring_rst_n = 1'b0;
    fill_at_fall = frame_fill;
    core_frame_limit = 256;
    #(RING_PULSE);
    ring_rst_n = 1'b1;
    event_rise = $realtime;

    // The ring side takes bytes from the third ring edge after the release. The write lands at
    // most 4 ring and 4 core cycles plus 1 ns after its byte 5 leaves, two ring edges before the
    // reply has ended.
    repeat (2) @(posedge clk_ring);
    ring_access(2'd0, 8'h02, FRAME_WORDS, reply, ok);
    if (!ok)
      problem("ring access", "write of FRAME after the ring reset not returned as write done");
    repeat (2) @(posedge clk_ring);
    repeat (6) @(posedge clk_core_out);
    ring_landed[reset] = $realtime;
    core_frame_limit = FRAME_WORDS;
    if (frame_fill >= FRAME_WORDS)
      frame_fill = 0;
    fill_hold = 1'b0;
    $display("event %0d: frame held at %0d words at the fall, FRAME_WORDS %0d back in the core %0.1f ns after the release",
             event_index, fill_at_fall, FRAME_WORDS, ring_landed[reset] - event_rise);
    if (event_problems[event_index] > 0)
      recover();
  endtask

  task automatic wait_delivered_after(input real moment);
    real deadline;
    deadline = $realtime + 2000.0;
    while (!(checked_base < words_accepted && word_time[checked_base % WORDS] > moment) && $realtime < deadline)
      @(posedge clk_link);
    if ($realtime >= deadline)
      problem("frame length", $sformatf("no frame started after %0.3f ns reached lk_tx within 2 us", moment));
  endtask

  initial begin
    int offset;
    logic [31:0] reply;
    bit ok;
    for (int v = 0; v < 8; v++) begin
      outstanding[v] = 0;
      credit_head[v] = 0;
      credit_tail[v] = 0;
      pkt_len[v] = 0;
      pkt_epoch[v] = 0;
    end
    for (int t = 0; t < TABLES; t++)
      table_number[t] = -1;
    for (int e = 0; e < MAX_EVENTS; e++)
      event_problems[e] = 0;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ {32'h0, seed};
    if (!$value$plusargs("sweep=%s", sweep) || !(sweep == "core" || sweep == "ring"))
      fatal("+sweep must be core or ring");
    if (!$value$plusargs("first_ps=%d", first_ps))
      first_ps = 0;
    if (!$value$plusargs("last_ps=%d", last_ps))
      last_ps = 999;
    if (!$value$plusargs("stride_ps=%d", stride_ps))
      stride_ps = 10;
    if (stride_ps < 1 || first_ps < 0 || last_ps < first_ps || last_ps >= 1000)
      fatal($sformatf("offsets from %0d to %0d ps in steps of %0d ps do not fit the clk_link period", first_ps, last_ps, stride_ps));
    if (!$value$plusargs("sdf=%s", sdf_folder))
      fatal("no +sdf folder given");
    `SDF_ANNOTATE(sdf_folder)
    $display("annotated %0d SDF parts from %s", `SDF_PARTS, sdf_folder);
    $display("sweep %s: clk_link offsets %0d to %0d ps in steps of %0d ps, clk_core offsets scaled to the pll_hi period, seed %0d",
             sweep, first_ps, first_ps + (last_ps - first_ps) / stride_ps * stride_ps, stride_ps, seed);

    // bring-up
    #20.37;
    ring_rst_n = 1'b1;
    #3.11;
    link_rst_n = 1'b1;
    #2.23;
    core_rst_n = 1'b1;
    repeat (8) @(posedge clk_core_out);
    armed = 1'b1;
    ring_access(2'd0, 8'h02, FRAME_WORDS, reply, ok);
    if (!ok)
      problem("ring access", "write of FRAME not returned as write done");

    // Core events run one VC, so that the adapter fills its 32 credits quickly, with words that
    // keep lk_tx busy. Ring events need only a frame under way, with words that compress well.
    if (sweep == "ring") begin
      changed_bytes = 2;
    end else begin
      vc_allowed = 8'h01;
      ring_access(2'd0, 8'h04, vc_allowed, reply, ok);
      if (!ok)
        problem("ring access", "write of VC_MASK not returned as write done");
      host_on = 1'b1;
      strobe_on = 1'b1;
    end
    repeat (2) @(posedge clk_ring);
    repeat (6) @(posedge clk_core_out);
    source_on = 1'b1;
    while (frames_checked < 2 || (host_on && tables_seen < 1)) begin
      @(posedge clk_core_out);
      if ($realtime > 3000.0)
        fatal($sformatf("bring-up: %0d frames and %0d tables seen by %0.0f ns", frames_checked, tables_seen, $realtime));
    end
    strobe_on = 1'b0;
    $display("bring-up done at %0.3f ns", $realtime);

    // events
    for (offset = first_ps; offset <= last_ps; offset += stride_ps) begin
      if (sweep == "ring")
        ring_event(offset, offset * 2.0 * hi_half);
      else
        core_event(offset, offset * 2.0 * hi_half);
    end
    wait (drops_pending == 0);
    if (sweep == "ring")
      wait_delivered_after(ring_landed[ring_resets - 1]);
    repeat (4) @(posedge clk_ring);

    $display("%0d events, %0d flits, %0d aborts, %0d packets, %0d words and %0d frames checked, %0d tables seen, %0d force vectors, %0d FORCE_DROPS reads",
             events_run, flits_seen, aborts_seen, packets_checked, words_checked, frames_checked, tables_seen, bus_vectors, drops_reads);
    if (problems == 0)
      $display("RESET SWEEP PASS: %0d events", events_run);
    else
      $display("RESET SWEEP FAIL: %0d of %0d events failed, %0d problems", failed_events, events_run, problems);
    $finish;
  end

endmodule
