--- a/tb/soe_tb.sv
+++ b/tb/soe_tb.sv
@@ -5,11 +5,11 @@
   localparam int VECTOR_WORDS = 512;
   localparam int KNOWN_FLITS = 256;
   localparam int FORCE_FLITS = 512;
-  localparam int SB_WORDS = 16384;
+  localparam int SB_WORDS = 131072;
   localparam int MAX_FRAMES = 1024;
   localparam int MAX_PACKETS = 64;
   localparam int PACKET_FLITS = 24;
-  localparam int CORE_HISTORY = 65536;
+  localparam int CORE_HISTORY = 262144;
   localparam int LINK_HISTORY = 32768;
   localparam int NEVER = 32'h7fff_ffff;
   localparam int VC_CREDITS = 32;
@@ -333,6 +333,8 @@
   int epoch = 0;
   int lane_frame [4];
   int lane_index [4];
+  int sb_edge [SB_WORDS];
+  bit sb_first [SB_WORDS];
 
   // core side state
   int cyc = 0;
@@ -352,6 +354,7 @@
   int draining_swaps = 0;
   bit in_valid_history [CORE_HISTORY];
   bit in_xfer_history [CORE_HISTORY];
+  real cycle_time [CORE_HISTORY];
 
   // probe source
   int src_goal = 0;
@@ -364,6 +367,8 @@
   int vector_position = 0;
   int loud_lane = -1;
   logic [255:0] explicit_word [$];
+  int stamp_repeat = 0;
+  int words_made = 0;
 
   function automatic logic [223:0] random_data();
     logic [223:0] data;
@@ -397,7 +402,10 @@
       data_previous = data_previous ^ delta;
       return {stamp_value, data_previous};
     end
-    stamp_value = stamp_value + 1 + (rnd() % 3);
+    // every stamp_repeat-th word keeps the stamp of the word before it
+    words_made++;
+    if (stamp_repeat == 0 || words_made % stamp_repeat != 0)
+      stamp_value = stamp_value + 1 + (rnd() % 3);
     if (src_mode == 2) begin
       delta = '0;
       for (int i = 0; i < 28; i++)
@@ -624,6 +632,8 @@
 
     cyc = cyc + 1;
     edge_time[cyc % 64] = $realtime;
+    if (cyc < CORE_HISTORY)
+      cycle_time[cyc] = $realtime;
     ack_history[cyc % 64] = st_ack;
     if (!core_rst_n) begin
       core_low_edges++;
@@ -684,6 +694,8 @@
         fail("scoreboard full");
       sb_word[sent_total] = pi_data;
       sb_seen[sent_total] = 1'b0;
+      sb_edge[sent_total] = cyc;
+      sb_first[sent_total] = fr_fill == 0;
       if (fr_fill == 0) begin
         fr_base[fr_count] = sent_total;
         fr_len[fr_count] = frame_words;
@@ -1346,6 +1358,8 @@
       lane_index[l] = l;
     end
     core_cycles(8);
+    // an acknowledgment noted from the random state before reset is not one of a swap
+    ack_complete = 1'b0;
     armed = 1'b1;
     $display("LANES %0d", lanes);
   endtask
@@ -2544,6 +2558,914 @@
     drain(10000.0);
   endtask
 
+  // counter clear
+  real ring_rise_time = 0.0;
+  int failed_at [CORE_HISTORY];
+  int model_next = 0;
+  int model_start = 0;
+  int model_base = 0;
+  int drops_model = 0;
+
+  // clear edges and core reset releases. a clear that pi_ready cannot mark is entered at an
+  // edge of a stretch in which nothing is counted.
+  int clear_edges [$];
+
+  always @(posedge clk_ring)
+    ring_rise_time = $realtime;
+
+  // stamp error model
+  function automatic bit stamp_failed(input int index);
+    logic [31:0] step;
+    if (index == 0 || sb_first[index])
+      return 1'b0;
+    step = sb_word[index][255:224] - sb_word[index - 1][255:224];
+    return step == 32'd0 || step[31];
+  endfunction
+
+  function automatic void index_words();
+    for (int i = model_next; i < sent_total; i++)
+      if (stamp_failed(i) && sb_edge[i] + 3 < CORE_HISTORY)
+        failed_at[sb_edge[i] + 3]++;
+    model_next = sent_total;
+  endfunction
+
+  function automatic int errors_at(input int at);
+    int last;
+    int count;
+    last = model_start;
+    count = model_base;
+    foreach (clear_edges[k])
+      if (clear_edges[k] <= at && clear_edges[k] >= last) begin
+        last = clear_edges[k];
+        count = 0;
+      end
+    for (int e = last + 1; e <= at; e++)
+      count += failed_at[e];
+    return count > 65535 ? 65535 : count;
+  endfunction
+
+  function automatic int edge_at(input real moment);
+    int e;
+    e = cyc < CORE_HISTORY ? cyc : CORE_HISTORY - 1;
+    while (e > 0 && cycle_time[e] > moment)
+      e--;
+    return e;
+  endfunction
+
+  // settled counts
+  task automatic expect_errors(input string what);
+    logic [31:0] value;
+    repeat (14) @(posedge clk_ring);
+    index_words();
+    master_read(8'h12, value);
+    if (value !== errors_at(cyc))
+      fail($sformatf("STAMP_ERRORS %0d %s, expected %0d", value, what, errors_at(cyc)));
+  endtask
+
+  task automatic expect_drops(input string what);
+    logic [31:0] value;
+    master_read(8'h13, value);
+    if (value !== drops_model)
+      fail($sformatf("FORCE_DROPS %0d %s, expected %0d", value, what, drops_model));
+  endtask
+
+  task automatic drop_packets(input int count);
+    int packet;
+    for (int k = 0; k < count; k++) begin
+      case (k % 3)
+        0: packet = add_table(4, 4, 8'h3c, 1'b0);
+        1: packet = add_table(0, 2, 8'hf0, 1'b0);
+        default: packet = add_table(6, 3, 8'hf0, 1'b0);
+      endcase
+      if (packet < 0)
+        fail("host packet table full");
+      drops_model++;
+    end
+    wait_host_idle(10000.0);
+    core_cycles(40);
+  endtask
+
+  task automatic wait_ingress_idle();
+    real start;
+    wait_frames(200000.0);
+    start = $realtime;
+    while (swaps_seen < fr_count || !pi_ready_sampled || pi_valid) begin
+      core_cycles(1);
+      if ($realtime - start > 20000.0)
+        fail("ingress not idle after the last frame");
+    end
+    core_cycles(4);
+  endtask
+
+  // ring accesses of the clear run go through this one process. verilator inlines a task at
+  // every call, and a copy of the ring master at each call made the bench slow to compile.
+  int master_job = 0;
+  logic [7:0] master_address;
+  logic [31:0] master_data;
+
+  initial forever begin
+    logic [7:0] bytes [6];
+    wait (master_job != 0);
+    case (master_job)
+      1: ring_write(master_address, master_data);
+      2: ring_read(master_address, master_data);
+      3: begin
+        ring_bytes(bytes, 2'd0, 6'd0, master_address, master_data);
+        ring_send(bytes, 6);
+      end
+      default: send_burst();
+    endcase
+    master_job = 0;
+  end
+
+  task automatic master_access(input int job);
+    master_job = job;
+    wait (master_job == 0);
+  endtask
+
+  task automatic master_write(input logic [7:0] address, input logic [31:0] data);
+    master_address = address;
+    master_data = data;
+    master_access(1);
+  endtask
+
+  task automatic master_read(input logic [7:0] address, output logic [31:0] data);
+    master_address = address;
+    master_access(2);
+    data = master_data;
+  endtask
+
+  task automatic master_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
+    master_address = address;
+    master_access(2);
+    if (master_data !== expected)
+      fail($sformatf("register %02h (%s) reads %08h, expected %08h", address, what, master_data, expected));
+  endtask
+
+  // returns when byte 5 arrives
+  task automatic master_send(input logic [7:0] address, input logic [31:0] data);
+    master_address = address;
+    master_data = data;
+    master_access(3);
+  endtask
+
+  task automatic master_config(input logic [7:0] address, input logic [31:0] data);
+    master_write(address, data);
+    repeat (5) @(posedge clk_ring);
+    repeat (6) @(posedge clk_core_out);
+  endtask
+
+  // back to back ring frames
+  logic [8:0] burst_item [$];
+  logic [7:0] burst_sent [$];
+  logic [7:0] burst_back [$];
+  real burst_arrival [$];
+  bit burst_listen = 1'b0;
+
+  always @(posedge clk_ring)
+    if (burst_listen && rg_out_valid_sampled === 1'b1)
+      burst_back.push_back(rg_out_data_sampled);
+
+  function automatic void burst_frame(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data);
+    logic [7:0] bytes [6];
+    ring_bytes(bytes, operation, 6'd0, address, data);
+    for (int i = 0; i < 6; i++)
+      burst_item.push_back({1'b1, bytes[i]});
+  endfunction
+
+  function automatic void burst_gap(input int cycles);
+    repeat (cycles) burst_item.push_back(9'h0);
+  endfunction
+
+  function automatic logic [31:0] burst_data(input int frame);
+    return {burst_back[6 * frame + 5], burst_back[6 * frame + 4], burst_back[6 * frame + 3], burst_back[6 * frame + 2]};
+  endfunction
+
+  task automatic send_burst();
+    real rise;
+    int waited;
+    burst_back.delete();
+    burst_sent.delete();
+    burst_arrival.delete();
+    burst_listen = 1'b1;
+    foreach (burst_item[k]) begin
+      @(posedge clk_ring);
+      rise = $realtime;
+      rg_in_valid <= #(DRIVE_DELAY) burst_item[k][8];
+      rg_in_data <= #(DRIVE_DELAY) burst_item[k][7:0];
+      if (burst_item[k][8]) begin
+        burst_sent.push_back(burst_item[k][7:0]);
+        burst_arrival.push_back(rise + 10.0);
+      end
+    end
+    @(posedge clk_ring);
+    rg_in_valid <= #(DRIVE_DELAY) 1'b0;
+    rg_in_data <= #(DRIVE_DELAY) '0;
+    burst_item.delete();
+    waited = 0;
+    while (burst_back.size() < burst_sent.size() && waited < 4) begin
+      @(posedge clk_ring);
+      waited++;
+    end
+    burst_listen = 1'b0;
+    if (burst_back.size() != burst_sent.size())
+      fail($sformatf("%0d ring bytes back for %0d sent", burst_back.size(), burst_sent.size()));
+    for (int f = 0; f < burst_sent.size() / 6; f++) begin
+      if (burst_sent[6 * f] == 8'h00) begin
+        if (burst_back[6 * f] != 8'h80)
+          fail($sformatf("write %0d of a burst not returned as write done", f));
+        for (int i = 1; i < 6; i++)
+          if (burst_back[6 * f + i] != burst_sent[6 * f + i])
+            fail($sformatf("write %0d of a burst returned with byte %0d changed", f, i));
+      end else if (burst_back[6 * f] != 8'hc0 || burst_back[6 * f + 1] != burst_sent[6 * f + 1]) begin
+        fail($sformatf("read %0d of a burst returned op/hops %02h address %02h", f, burst_back[6 * f], burst_back[6 * f + 1]));
+      end
+    end
+  endtask
+
+  // clk_sel toggle after byte 5 of the first frame
+  task automatic switch_in_burst(input real delay);
+    if (delay >= 0.0)
+      fork
+        begin
+          repeat (7) @(posedge clk_ring);
+          #(delay);
+          clk_sel = !clk_sel;
+        end
+      join_none
+  endtask
+
+  // last word before a gap
+  function automatic int stream_end(input int first);
+    int last;
+    last = first;
+    while (last + 1 < sent_total && sb_edge[last + 1] == sb_edge[last] + 1)
+      last++;
+    return last;
+  endfunction
+
+  task automatic check_clear_edge(input int clear_edge, input real written, input bit switching, input string what);
+    real period;
+    real limit;
+    period = (switching || clk_sel) ? 1.25 : hi_period;
+    limit = written + 10.0 + 40.0 + 4.0 * period + 1.0 + (switching ? 10.97 : 0.0);
+    if (cycle_time[clear_edge] <= written || cycle_time[clear_edge] > limit + 0.001)
+      fail($sformatf("%s: clear edge %0.3f ns after byte 5 of the write, allowed up to %0.3f ns",
+                     what, cycle_time[clear_edge] - written, limit - written));
+  endtask
+
+  // read rules around a clear
+  task automatic check_copy_read(input real address_time, input logic [31:0] value, input real written, input real clock_stop,
+                                 input int clear_edge, inout bit after_clear, input string what);
+    int low;
+    int high;
+    int count;
+    int least;
+    int most;
+    bit old_match;
+    bit new_match;
+    low = edge_at(address_time - 80.0 - clock_stop - 0.001);
+    high = edge_at(address_time + 0.001);
+    old_match = 1'b0;
+    new_match = 1'b0;
+    least = NEVER;
+    most = -1;
+    for (int e = low; e <= high; e++) begin
+      count = errors_at(e);
+      if (count < least)
+        least = count;
+      if (count > most)
+        most = count;
+      if (count == value) begin
+        if (e < clear_edge)
+          old_match = 1'b1;
+        else
+          new_match = 1'b1;
+      end
+    end
+    if (!old_match && !new_match)
+      fail($sformatf("%s: STAMP_ERRORS read at %0.3f ns is %0d, the count in the %0.2f ns before was %0d to %0d",
+                     what, address_time, value, 80.0 + clock_stop, least, most));
+    if (address_time >= written + 130.0 + clock_stop - 0.001 && !new_match)
+      fail($sformatf("%s: STAMP_ERRORS read %0.1f ns after byte 5 of the clear write is %0d, a count from before the clear",
+                     what, address_time - written, value));
+    if (after_clear && !new_match)
+      fail($sformatf("%s: STAMP_ERRORS read at %0.3f ns is %0d, from before the clear, after a cleared count", what, address_time, value));
+    if (new_match && !old_match)
+      after_clear = 1'b1;
+  endtask
+
+  // clear while words stream. the write also clears the enable, so that pi_ready marks the
+  // clear edge.
+  int offset_hits [7];
+  int offset_counted [7];
+
+  task automatic clear_trial(input int gap, input int lead, input int stamp_every, input real switch_after, input string what);
+    int first;
+    int last;
+    int clear_edge;
+    int counted;
+    real written;
+    bit switching;
+    bit after_clear;
+
+    wait_ingress_idle();
+    stamp_repeat = stamp_every;
+    words_made = lead;
+    first = sent_total;
+    send_frames(1);
+    core_cycles(lead);
+    burst_frame(2'd0, 8'h01, 32'h2);
+    burst_gap(gap);
+    for (int j = 0; j < 5; j++)
+      burst_frame(2'd1, 8'h12, 32'h0);
+    burst_frame(2'd0, 8'h01, 32'h1);
+    switching = switch_after >= 0.0;
+    switch_in_burst(switch_after);
+    master_access(4);
+    wait_frames(20000.0);
+    index_words();
+
+    last = stream_end(first);
+    clear_edge = sb_edge[last];
+    written = burst_arrival[5];
+    if (!sb_first[first] || last + 1 >= sent_total || last - first > 240)
+      fail($sformatf("%s: words did not stream up to the clear", what));
+    if (cycle_time[sb_edge[last + 1]] < burst_arrival[burst_arrival.size() - 1])
+      fail($sformatf("%s: word taken %0.3f ns after the clear edge, before the enable was written again",
+                     what, cycle_time[sb_edge[last + 1]] - cycle_time[clear_edge]));
+    check_clear_edge(clear_edge, written, switching, what);
+    clear_edges.push_back(clear_edge);
+
+    // failed words counted after the clear edge
+    counted = 0;
+    for (int i = first; i <= last; i++)
+      if (stamp_failed(i) && sb_edge[i] >= clear_edge - 2)
+        counted++;
+    if (burst_data(5) != counted)
+      fail($sformatf("%s: STAMP_ERRORS %0d after the clear, %0d words failed at the clear edge or the two edges before it",
+                     what, burst_data(5), counted));
+    for (int i = first; i <= last; i++)
+      if (stamp_failed(i) && sb_edge[i] >= clear_edge - 6) begin
+        offset_hits[sb_edge[i] - clear_edge + 6]++;
+        if (sb_edge[i] >= clear_edge - 2)
+          offset_counted[sb_edge[i] - clear_edge + 6]++;
+      end
+
+    // reads around the clear
+    after_clear = 1'b0;
+    for (int j = 1; j <= 5; j++)
+      check_copy_read(burst_arrival[6 * j + 1], burst_data(j), written, switching ? 10.97 : 0.0, clear_edge, after_clear, what);
+  endtask
+
+  // two clear writes back to back. the words counted after the first clear edge must be
+  // cleared by the second.
+  int second_write_early = 0;
+
+  task automatic double_clear(input real switch_after);
+    int first;
+    int last;
+    int clear_edge;
+    bit switching;
+
+    wait_ingress_idle();
+    stamp_repeat = 1;
+    first = sent_total;
+    send_frames(1);
+    core_cycles(7);
+    burst_frame(2'd0, 8'h01, 32'h2);
+    burst_frame(2'd0, 8'h01, 32'h2);
+    burst_frame(2'd1, 8'h01, 32'h0);
+    switching = switch_after >= 0.0;
+    switch_in_burst(switch_after);
+    master_access(4);
+    if (burst_data(2) != 32'h0)
+      fail($sformatf("CTRL reads %08h right after a write of 2", burst_data(2)));
+    repeat (12) @(posedge clk_ring);
+    index_words();
+
+    last = stream_end(first);
+    clear_edge = sb_edge[last];
+    if (!sb_first[first] || last + 1 != sent_total)
+      fail("two clears: words did not stream up to the first clear, or went on after it");
+    check_clear_edge(clear_edge, burst_arrival[5], switching, "first of two clears");
+    if (burst_arrival[11] < cycle_time[clear_edge])
+      second_write_early++;
+    clear_edges.push_back(clear_edge);
+    clear_edges.push_back(cyc);
+    expect_errors("after two clear writes");
+
+    master_write(8'h01, 32'h1);
+    stamp_repeat = 4;
+    wait_frames(20000.0);
+    expect_errors("counted after two clears");
+    repeat (40) @(posedge clk_ring);
+    expect_errors("after ten more copies");
+  endtask
+
+  // clear written after VC_MASK and FRAME. FRAME at the words already written completes the
+  // frame, and no word taken under the new enable may join it.
+  task automatic clear_with_fields();
+    int words;
+    int placeholder;
+    logic [7:0] mask;
+    real start;
+
+    drain(20000.0);
+    stamp_repeat = 4;
+    send_frames(1);
+    core_cycles(60);
+    master_config(8'h01, 32'h0);
+    core_cycles(8);
+    words = fr_fill;
+    if (words < 2 || words > 250 || !pi_valid)
+      fail($sformatf("ingress stopped with %0d words in the frame", words));
+    expect_errors("after a CTRL write with bit 1 clear");
+
+    mask = '0;
+    for (int l = 0; l < lanes; l++)
+      mask[lanes + l] = 1'b1;
+    vc_allowed = mask;
+    fr_len[fr_count] = words;
+    fr_last_edge[fr_count] = cyc;
+    fr_count++;
+    fr_fill = 0;
+    burst_frame(2'd0, 8'h04, {24'h0, mask});
+    burst_frame(2'd0, 8'h02, words);
+    burst_frame(2'd0, 8'h01, 32'h3);
+    burst_frame(2'd1, 8'h01, 32'h0);
+    master_access(4);
+    placeholder = edge_at(burst_arrival[17]);
+    clear_edges.push_back(placeholder);
+    if (burst_data(3) != 32'h1)
+      fail($sformatf("CTRL reads %08h right after a write of 3", burst_data(3)));
+    master_expect(8'h02, words, "FRAME");
+    master_expect(8'h04, {24'h0, mask}, "VC_MASK");
+
+    start = $realtime;
+    while (fr_fill == 0) begin
+      core_cycles(4);
+      if ($realtime - start > 2000.0)
+        fail("no word taken after the enable was written with the clear");
+    end
+    if (sb_edge[sent_total - 1] <= placeholder)
+      fail("word taken before the write that sets the enable");
+    master_config(8'h02, 32'h100);
+    send_frames(0);
+    drain(20000.0);
+    expect_errors("after a clear written with VC_MASK and FRAME");
+    vc_allowed = 8'hff;
+    master_config(8'h04, 32'hff);
+  endtask
+
+  // ring reset with a clear in flight. the reset sets the enable again, so a gap in the words
+  // shows that the clear was kept.
+  int ring_kept = 0;
+  int ring_dropped = 0;
+
+  task automatic ring_reset_trial(input real delay);
+    int first;
+    int last;
+    real written;
+
+    wait_ingress_idle();
+    stamp_repeat = 4;
+    words_made = 1;
+    first = sent_total;
+    send_frames(1);
+    core_cycles(5);
+    master_send(8'h01, 32'h2);
+    written = ring_rise_time;
+    #(written + delay - $realtime);
+    ring_rst_n = 1'b0;
+    #35.0;
+    ring_rst_n = 1'b1;
+    wait_frames(20000.0);
+    index_words();
+
+    last = stream_end(first);
+    if (last + 1 < sent_total && sb_first[last + 1] == 1'b0) begin
+      check_clear_edge(sb_edge[last], written, 1'b0, "ring reset with a clear in flight");
+      clear_edges.push_back(sb_edge[last]);
+      ring_kept++;
+    end else begin
+      ring_dropped++;
+    end
+    repeat (3) @(posedge clk_ring);
+    expect_errors($sformatf("after a ring reset %0.1f ns after the clear write", delay));
+  endtask
+
+  // core reset with a clear in flight
+
+  task automatic core_reset_trial(input real length);
+    int first;
+    int last;
+    int release_edge;
+    real written;
+
+    wait_ingress_idle();
+    stamp_repeat = 4;
+    words_made = 2;
+    send_frames(1);
+    core_cycles(5);
+    master_send(8'h01, 32'h2);
+    written = ring_rise_time;
+    @(negedge clk_core_out);
+    core_rst_n = 1'b0;
+    #(length);
+    @(negedge clk_core_out);
+    core_rst_n = 1'b1;
+    #0.01;
+    release_edge = edge_at($realtime);
+    clear_edges.push_back(release_edge);
+    first = sent_total;
+    send_frames(1);
+    core_cycles(90);
+    index_words();
+
+    if (sent_total > first) begin
+      last = stream_end(first);
+      if (last + 1 < sent_total)
+        fail($sformatf("words taken %0d edges after the first word with the enable cleared", sb_edge[last + 1] - sb_edge[last]));
+      check_clear_edge(sb_edge[last], written, 1'b0, "core reset with a clear in flight");
+      clear_edges.push_back(sb_edge[last]);
+      $display("core reset of %0.1f ns: clear edge %0d edges after the release, %0d words before it",
+               length, sb_edge[last] - release_edge, last - first + 1);
+    end else begin
+      $display("core reset of %0.1f ns: no word taken before the clear", length);
+    end
+    master_write(8'h01, 32'h1);
+    wait_frames(20000.0);
+    expect_errors($sformatf("after a core reset of %0.1f ns with a clear in flight", length));
+  endtask
+
+  // clear edge while ingress holds the word accepted at the edge that completed the frame.
+  // the held word repeats the stamp of the frame's last word, but it becomes word 0 of the
+  // next frame, which is not checked. word 1 repeats the held word's stamp and is counted.
+  task automatic held_word_clear();
+    int first;
+    int swap;
+    int held_edge;
+    int swap_at;
+    real written;
+    real limit;
+    logic [31:0] stamp;
+    logic [31:0] value;
+
+    wait_ingress_idle();
+    master_config(8'h02, 32'h8);
+    frame_words = 8;
+    start_ack_delays(400.0);
+    stamp = 32'd5000;
+    for (int i = 0; i < 16; i++) begin
+      if (i != 2 && i != 8 && i != 9)
+        stamp = stamp + 1;
+      explicit_word.push_back({stamp, random_data()});
+    end
+    src_mode = 3;
+    first = sent_total;
+    swap = swaps_seen;
+    send_frames(2);
+
+    // clear written once the word after the frame is held
+    while (sent_total <= first + 8)
+      core_cycles(1);
+    held_edge = sb_edge[first + 8];
+    master_send(8'h01, 32'h3);
+    written = ring_rise_time;
+    drops_model = 0;
+    while (swaps_seen < swap + 2)
+      core_cycles(4);
+    wait_frames(20000.0);
+    index_words();
+
+    swap_at = swap_edge[swap % MAX_FRAMES];
+    limit = written + 10.0 + 40.0 + 4.0 * (clk_sel ? 1.25 : hi_period) + 1.0;
+    if (!sb_first[first + 8] || sb_first[first + 9] || explicit_word.size() != 0)
+      fail("held word: frames not made of the explicit words");
+    if (cycle_time[held_edge] >= written || cycle_time[swap_at] <= limit || sb_edge[first + 9] <= swap_at)
+      fail($sformatf("held word: accepted %0.3f ns, swap edge %0.3f ns after byte 5 of the clear write, latest clear edge %0.3f ns",
+                     cycle_time[held_edge] - written, cycle_time[swap_at] - written, limit - written));
+    if (errors_at(held_edge) == 0)
+      fail("held word: no count to clear");
+    clear_edges.push_back(edge_at(limit));
+
+    repeat (14) @(posedge clk_ring);
+    master_read(8'h12, value);
+    if (value == 32'd2)
+      fail("held word: STAMP_ERRORS 2, the word held at the clear edge was counted after the clear");
+    if (value != 32'd1)
+      fail($sformatf("held word: STAMP_ERRORS %0d after the clear, expected 1 for word 1 of the next frame", value));
+    expect_errors("after a clear with a word held");
+    $display("held word: accepted %0d edges before byte 5 of the clear write, swap edge %0.1f ns after it, STAMP_ERRORS %0d",
+             edge_at(written) - held_edge, cycle_time[swap_at] - written, value);
+
+    start_ack_delays(1.0);
+    src_mode = 2;
+    master_config(8'h02, 32'h100);
+    frame_words = 256;
+  endtask
+
+  task automatic run_clear_counts(input bit saturate);
+    logic [31:0] value;
+    real written;
+    int frames;
+    int switches;
+    int gap;
+    int lead;
+    int every;
+    real switch_after;
+    string what;
+
+    master_config(8'h02, 32'h100);
+    master_config(8'h03, 32'hff);
+    master_config(8'h04, 32'hff);
+    frame_words = 256;
+    stop_allowed = 8'hff;
+    vc_allowed = 8'hff;
+    src_mode = 2;
+    src_gap = 0;
+    strobe_on = 1'b0;
+    credit_delay = 4;
+    credit_jitter = 2;
+    start_ack_delays(1.0);
+    drain(20000.0);
+
+    // revision and identifier
+    master_expect(8'h05, 32'h1, "REVISION");
+    master_write(8'h05, 32'hffff_ffff);
+    master_expect(8'h05, 32'h1, "REVISION after a write");
+    master_expect(8'h00, {24'h50e001, lanes[7:0]}, "ID");
+
+    // starting counts
+    repeat (14) @(posedge clk_ring);
+    master_read(8'h12, value);
+    model_base = value;
+    model_start = cyc;
+    model_next = sent_total;
+    master_read(8'h13, value);
+    drops_model = value;
+
+    // writes that must not clear
+    drop_packets(3);
+    stamp_repeat = 4;
+    send_frames(1);
+    wait_ingress_idle();
+    expect_errors("before a clear");
+    expect_drops("before a clear");
+    master_write(8'h01, 32'h1);
+    master_write(8'h01, 32'h0);
+    master_write(8'h01, 32'h1);
+    master_write(8'h03, 32'hff);
+    master_write(8'h04, 32'hff);
+    master_write(8'h02, 32'h102);
+    master_write(8'h02, 32'h100);
+    master_write(8'h05, 32'h2);
+    master_write(8'h12, 32'h2);
+    master_write(8'h21, 32'h2);
+    expect_errors("after writes with bit 1 clear or to other addresses");
+    expect_drops("after writes with bit 1 clear or to other addresses");
+    if (errors_at(cyc) < 2 || drops_model < 3)
+      fail("counts too low to show a clear");
+
+    // clear of both counters
+    master_send(8'h01, 32'h3);
+    written = ring_rise_time;
+    repeat (10) @(posedge clk_ring);
+    clear_edges.push_back(edge_at(written + 60.0));
+    master_read(8'h12, value);
+    if (value != 0)
+      fail($sformatf("STAMP_ERRORS %0d 13 ring cycles after a clear", value));
+    master_read(8'h13, value);
+    if (value != 0)
+      fail($sformatf("FORCE_DROPS %0d 13 ring cycles after a clear", value));
+    drops_model = 0;
+    master_expect(8'h01, 32'h1, "CTRL after a write of 3");
+    drop_packets(2);
+    expect_drops("counted again after a clear");
+    master_write(8'h01, 32'h2);
+    master_expect(8'h01, 32'h0, "CTRL after a write of 2");
+    master_write(8'h01, 32'h1);
+    drops_model = 0;
+    expect_drops("after a clear with the enable cleared");
+
+    // a saturated count takes some 65,000 core cycles of failing words
+    if (saturate) begin
+      index_words();
+      stamp_repeat = 1;
+      frames = (65535 - errors_at(cyc)) / 255 + 2;
+      send_frames(frames);
+      wait_ingress_idle();
+      expect_errors("saturated");
+      if (errors_at(cyc) != 65535)
+        fail("stamp error model not saturated");
+    end
+
+    // clear edge offsets, then rate switches
+    switches = 0;
+    for (int t = 0; t < 48 && switches < 6; t++) begin
+      bit covered;
+      covered = t >= 12;
+      for (int o = 0; o < 7; o++)
+        if (offset_hits[o] < 2)
+          covered = 1'b0;
+      gap = t % 6;
+      lead = 3 + (t * 5) % 11;
+      every = 4;
+      switch_after = -1.0;
+      what = $sformatf("clear trial %0d", t);
+      if (saturate && t == 0) begin
+        every = 1;
+        what = "clear of a saturated count";
+      end else if (covered) begin
+        gap = switches;
+        lead = 4 + switches;
+        switch_after = 6.0 * switches;
+        what = $sformatf("clear trial %0d, clk_sel %0.1f ns after byte 5", t, switch_after);
+        switches++;
+      end
+      clear_trial(gap, lead, every, switch_after, what);
+    end
+    if (switches < 6)
+      fail("clear trials did not place failed words at every offset from the clear edge");
+    clk_sel = 1'b0;
+    #40.0;
+    $display("failed words at offsets -6..0 from the clear edge: %0d %0d %0d %0d %0d %0d %0d, counted %0d %0d %0d %0d %0d %0d %0d",
+             offset_hits[0], offset_hits[1], offset_hits[2], offset_hits[3], offset_hits[4], offset_hits[5], offset_hits[6],
+             offset_counted[0], offset_counted[1], offset_counted[2], offset_counted[3], offset_counted[4], offset_counted[5],
+             offset_counted[6]);
+    expect_errors("after the clear trials");
+
+    held_word_clear();
+
+    // CTRL read right after a clear write, at eight offsets from the copy round
+    for (int k = 0; k < 8; k++) begin
+      burst_frame(2'd0, 8'h01, 32'h3);
+      burst_frame(2'd1, 8'h01, 32'h0);
+      burst_gap(k);
+    end
+    master_access(4);
+    for (int k = 0; k < 8; k++)
+      if (burst_data(2 * k + 1) != 32'h1)
+        fail($sformatf("CTRL reads %08h right after a write of 3 (pair %0d)", burst_data(2 * k + 1), k));
+    repeat (8) @(posedge clk_ring);
+    clear_edges.push_back(cyc);
+    drops_model = 0;
+    expect_errors("after clear writes with CTRL reads");
+    expect_drops("after clear writes with CTRL reads");
+
+    // two clear writes
+    for (int k = 0; k < 3; k++) begin
+      double_clear(k == 0 ? -1.0 : k == 1 ? 3.0 : 17.0);
+      core_cycles(40);
+    end
+    $display("two clear writes: second write before the first clear edge in %0d of 3", second_write_early);
+
+    clear_with_fields();
+
+    // ring reset, then a clear in its first ring cycle
+    drop_packets(2);
+    stamp_repeat = 4;
+    send_frames(1);
+    wait_ingress_idle();
+    for (int k = 0; k < 2; k++) begin
+      @(posedge clk_ring);
+      #3.3;
+      ring_rst_n = 1'b0;
+      #35.0;
+      ring_rst_n = 1'b1;
+      if (k == 0) begin
+        expect_errors("after a ring reset");
+        expect_drops("after a ring reset");
+        if (errors_at(cyc) == 0)
+          fail("no count left for the clear after a ring reset");
+      end
+    end
+    @(posedge clk_ring);
+    master_write(8'h01, 32'h3);
+    clear_edges.push_back(cyc);
+    drops_model = 0;
+    expect_errors("after a clear in the first ring cycle after a ring reset");
+    expect_drops("after a clear in the first ring cycle after a ring reset");
+
+    // half of the resets fall 0.6 ns after a ring edge at which a round may have taken the
+    // clear, before the core can load it
+    for (int t = 0; t < 12; t++)
+      ring_reset_trial(t < 6 ? 10.0 * (1 + t % 3) + 0.6 : 2.0 + 9.0 * (t - 6));
+    $display("ring reset with a clear in flight: clear kept %0d, dropped %0d", ring_kept, ring_dropped);
+
+    // core reset over the whole flight of a clear
+    stamp_repeat = 4;
+    send_frames(1);
+    wait_ingress_idle();
+    master_send(8'h01, 32'h3);
+    @(negedge clk_core_out);
+    core_rst_n = 1'b0;
+    #70.0;
+    @(negedge clk_core_out);
+    core_rst_n = 1'b1;
+    #0.01;
+    clear_edges.push_back(edge_at($realtime));
+    send_frames(1);
+    wait_frames(20000.0);
+    expect_errors("counted after a core reset that held the clear edge");
+
+    // core resets ending around the clear edge
+    for (int t = 0; t < 8; t++)
+      core_reset_trial(10.0 + 2.0 * t);
+
+    stamp_repeat = 0;
+    drain(40000.0);
+    expect_errors("at the end");
+  endtask
+
+  // the clear run is a process of its own, which keeps the main initial block small enough
+  // to compile in reasonable time
+  bit clear_request = 1'b0;
+  bit clear_saturate = 1'b0;
+  bit clear_done = 1'b0;
+
+  initial begin
+    wait (clear_request);
+    run_clear_counts(clear_saturate);
+    clear_done = 1'b1;
+  end
+
+  task automatic clear_counts(input bit saturate);
+    clear_saturate = saturate;
+    clear_request = 1'b1;
+    wait (clear_done);
+  endtask
+
+  // force drops to saturation and a clear of the saturated count
+  int drops_sent = 0;
+
+  // the packet table is reused once the host side is idle, because no table of this run is
+  // committed
+  task automatic drop_stream(input int count);
+    for (int k = 0; k < count; k++) begin
+      if (pk_total == MAX_PACKETS) begin
+        wait_host_idle(20000.0);
+        pk_total = 0;
+        hs_next = 0;
+      end
+      case (drops_sent % 4)
+        0: void'(add_table(1, 1, 8'h3c, 1'b0));
+        1: void'(add_table(0, 0, 8'hf0, 1'b0));
+        2: void'(add_table(257, 0, 8'hf0, 1'b0));
+        default: void'(add_table(2, 1, 8'hf0, 1'b0));
+      endcase
+      drops_sent++;
+    end
+    wait_host_idle(20000.0);
+    core_cycles(40);
+    repeat (14) @(posedge clk_ring);
+  endtask
+
+  task automatic expect_force_drops(input int expected, input string what);
+    logic [31:0] value;
+    master_read(8'h13, value);
+    if (value !== expected)
+      fail($sformatf("FORCE_DROPS %0d %s, expected %0d", value, what, expected));
+  endtask
+
+  task automatic run_force_drops();
+    real start;
+
+    master_expect(8'h05, 32'h1, "REVISION");
+    master_expect(8'h13, 32'h0, "FORCE_DROPS after the core reset");
+    start = $realtime;
+
+    // saturation
+    drop_stream(65530);
+    expect_force_drops(65530, "after 65,530 dropped packets");
+    drop_stream(5);
+    expect_force_drops(65535, "after 65,535 dropped packets");
+    drop_stream(5);
+    expect_force_drops(65535, "after 65,540 dropped packets");
+    drop_stream(60);
+    expect_force_drops(65535, "after 65,600 dropped packets");
+    $display("FORCE_DROPS 65535 after %0d dropped packets, %0.1f us", drops_sent, ($realtime - start) / 1000.0);
+
+    // clear, then counting from zero
+    master_send(8'h01, 32'h3);
+    repeat (10) @(posedge clk_ring);
+    expect_force_drops(0, "13 ring cycles after a clear");
+    master_expect(8'h01, 32'h1, "CTRL after a write of 3");
+    drop_stream(7);
+    expect_force_drops(7, "after 7 packets dropped after the clear");
+    master_expect(8'h12, 32'h0, "STAMP_ERRORS");
+  endtask
+
+  bit drops_request = 1'b0;
+  bit drops_done = 1'b0;
+
+  initial begin
+    wait (drops_request);
+    run_force_drops();
+    drops_done = 1'b1;
+  end
+
   // watchdog
   real watchdog_ns = 200000.0;
 
@@ -2576,6 +3498,8 @@
     end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (test_name == "force_drops")
+      watchdog_ns = 400000.0;
     if (!$value$plusargs("inject=%s", inject))
       inject = "";
     if ($value$plusargs("seed=%d", seed))
@@ -2598,7 +3522,16 @@
       "force_tables": run_force_tables();
       "force_latency": run_force_latency();
       "credit_starve": run_credit_starve();
-      "ring": run_ring();
+      "ring", "ring_clear": begin
+        run_ring();
+        if (test_name == "ring_clear")
+          clear_counts(1'b1);
+      end
+      "clear_counts": clear_counts(1'b1);
+      "force_drops": begin
+        drops_request = 1'b1;
+        wait (drops_done);
+      end
       "rate_switch": run_rate_switch();
       "force_edges": run_force_edges();
       default: fail($sformatf("unknown test %s", test_name));
