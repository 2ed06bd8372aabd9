diff --git a/tb/bse_tb.sv b/tb/bse_tb.sv
index 6cb99ec..b16afd0 100644
--- a/tb/bse_tb.sv
+++ b/tb/bse_tb.sv
@@ -24,6 +24,10 @@ module bse_tb;
   localparam logic [5:0] FRESH_STREAM = 6'h2a;
   localparam logic [67:0] FRESH_CONFIG = {2'b00, 1'b1, 1'b1, 50'b0, FRESH_STREAM, 4'b0, BUILT_ENGINES};
   localparam real OUT_PERIOD = 1.0;
+  // with the output held, the 16-word output FIFO and the 8-entry order queue hold 24 one-word packets
+  localparam int QUEUE_ENTRIES = 8;
+  localparam int FIFO_WORDS = 16;
+  localparam int HOLD_CYCLES = 200;
   // inputs change a little after each edge and outputs are sampled half a cycle before it, so that
   // no result depends on the order in which a simulator runs processes woken by the same edge
   localparam real DRIVE_DELAY = 0.05;
@@ -117,6 +121,9 @@ module bse_tb;
   bit offset_sweep = 1'b0;
   bit random_start = 1'b0;
   bit report_figure = 1'b0;
+  bit hold_output = 1'b0;
+  bit fresh_after_core = 1'b1;
+  string later_cases [$];
   real reset_length = 4.0;
   logic [31:0] input_random = 32'h1;
   logic [31:0] output_random = 32'h1;
@@ -127,14 +134,17 @@ module bse_tb;
   logic [67:0] output_words [OUTPUT_DEPTH];
   int beat_packet [INPUT_DEPTH];
   bit beat_header [INPUT_DEPTH];
+  bit beat_header_only [INPUT_DEPTH];
   int packet_first [PACKET_DEPTH];
   int packet_length [PACKET_DEPTH];
   bit packet_block [PACKET_DEPTH];
   bit packet_restream [PACKET_DEPTH];
+  bit packet_header_only [PACKET_DEPTH];
   int input_count = 0;
   int output_count = 0;
   int packet_count = 0;
   int block_count = 0;
+  int header_only_count = 0;
   int longest_block = 0;
   longint cycle_limit = 0;
   longint stall_limit = 0;
@@ -145,6 +155,7 @@ module bse_tb;
   int phase_reset [PHASE_DEPTH];
   bit phase_abort [PHASE_DEPTH];
   bit phase_skip [PHASE_DEPTH];
+  bit phase_fresh [PHASE_DEPTH];
   int phase_total = 1;
   int resets_done = 0;
   bit out_window = 1'b0;
@@ -161,6 +172,12 @@ module bse_tb;
   longint beats_accepted = 0;
   longint last_progress = 0;
   longint header_cycles [$];
+  int refused_cycles = 0;
+
+  // packets taken at the input whose status word has not left, at most the queue and the FIFO. Every
+  // reset clears the count, so that words lost in a reset can only leave it low, never high
+  int packets_waiting = 0;
+  int packets_waiting_peak = 0;
 
   // output checker
   logic [67:0] packet_words [WORD_DEPTH];
@@ -248,6 +265,7 @@ module bse_tb;
         packet_first[packet_count] = start;
         packet_length[packet_count] = i - start + 1;
         packet_block[packet_count] = !output_words[i][62];
+        packet_header_only[packet_count] = 1'b0;
         packet_count++;
         start = i + 1;
       end
@@ -262,6 +280,7 @@ module bse_tb;
       beat = input_beats[i];
       beat_packet[i] = -1;
       beat_header[i] = 1'b0;
+      beat_header_only[i] = 1'b0;
       if (in_block) begin
         in_block = !beat[64];
       end else if (beat[65]) begin
@@ -284,11 +303,18 @@ module bse_tb;
         end
         beat_packet[i] = length;
         beat_header[i] = 1'b1;
+        beat_header_only[i] = beat[64];
+        if (length < packet_count)
+          packet_header_only[length] = beat[64];
         length++;
-        block_count++;
-        if (int'(beat[61:47]) + 1 > longest_block)
-          longest_block = int'(beat[61:47]) + 1;
-        cycle_limit += 6 * (longint'(beat[61:47]) + 1) + 40000;
+        if (beat[64]) begin
+          header_only_count++;
+        end else begin
+          block_count++;
+          if (int'(beat[61:47]) + 1 > longest_block)
+            longest_block = int'(beat[61:47]) + 1;
+          cycle_limit += 6 * (longint'(beat[61:47]) + 1) + 40000;
+        end
         in_block = !beat[64];
       end
     end
@@ -313,6 +339,7 @@ module bse_tb;
       fail("too many phases");
     phase_start[phase_total] = expected_total();
     phase_count[phase_total] = 0;
+    phase_fresh[phase_total] = 1'b1;
     phase_total++;
   endtask
 
@@ -324,7 +351,7 @@ module bse_tb;
     phase = phase_of(packet);
     k = packet - phase_start[phase];
     word = output_words[packet_first[k] + index];
-    if (phase > 0 && packet_restream[k] && index == packet_length[k] - 1)
+    if (phase > 0 && phase_fresh[phase] && packet_restream[k] && index == packet_length[k] - 1)
       word[57:52] = FRESH_STREAM;
     return word;
   endfunction
@@ -410,7 +437,8 @@ module bse_tb;
       packets_lost += packet - next_packet;
     next_packet = packet + 1;
     packets_matched++;
-    if (report_figure && packet_block[packet - phase_start[phase_of(packet)]] && header_cycles.size() > 0) begin
+    if (report_figure && packet_block[packet - phase_start[phase_of(packet)]]
+        && !packet_header_only[packet - phase_start[phase_of(packet)]] && header_cycles.size() > 0) begin
       started = header_cycles.pop_front();
       if (core_cycle - started > block_cycles)
         block_cycles = core_cycle - started;
@@ -483,6 +511,8 @@ module bse_tb;
       fail("output packet longer than the bench can hold");
     packet_words[packet_fill] = word;
     packet_fill++;
+    if (word[64] && packets_waiting > 0)
+      packets_waiting--;
     if (word[64])
       close_packet(word[65] && word[63]);
   endtask
@@ -520,12 +550,22 @@ module bse_tb;
     logic [67:0] beat;
     beats_accepted++;
     last_progress = core_cycle;
+    if (!inside_block) begin
+      if (packets_waiting >= QUEUE_ENTRIES + FIFO_WORDS)
+        fail($sformatf("%s accepted while %0d packets wait for their status word to leave, so the order queue is full",
+                       offer_config ? "fresh configuration" : $sformatf("input beat %0d of %0d", offer_index + 1, input_count),
+                       packets_waiting));
+      if (!offer_config && beat_packet[offer_index] >= 0)
+        packets_waiting++;
+      if (packets_waiting > packets_waiting_peak)
+        packets_waiting_peak = packets_waiting;
+    end
     if (offer_config)
       return;
     beat = input_beats[offer_index];
     if (beat_packet[offer_index] >= 0) begin
       phase_count[phase_total - 1]++;
-      if (beat_header[offer_index] && report_figure)
+      if (beat_header[offer_index] && !beat_header_only[offer_index] && report_figure)
         header_accepted();
     end
     if (!inside_block)
@@ -534,6 +574,18 @@ module bse_tb;
       inside_block = !beat[64];
   endtask
 
+  // the output is held until the input has been refused for HOLD_CYCLES, and by then the queue must be full
+  task automatic release_check(input bit accepted);
+    refused_cycles = s_axis_tvalid && !accepted ? refused_cycles + 1 : 0;
+    if (refused_cycles >= HOLD_CYCLES || !beat_waiting() && !s_axis_tvalid) begin
+      if (packets_waiting_peak < QUEUE_ENTRIES + FIFO_WORDS)
+        fail($sformatf("the output was held, but the input stopped after %0d packets, the queue and FIFO hold %0d",
+                       packets_waiting_peak, QUEUE_ENTRIES + FIFO_WORDS));
+      $display("output released at input beat %0d of %0d with %0d packets waiting", next_beat, input_count, packets_waiting);
+      hold_output = 1'b0;
+    end
+  endtask
+
   // starts a phase's input with its first beat on offer at once, so tvalid is high in the first cycle after release
   task automatic start_input(input bit fresh);
     logic [67:0] beat;
@@ -586,6 +638,8 @@ module bse_tb;
       accepted = s_axis_tvalid && s_axis_tready_sampled;
       if (accepted)
         accept_beat();
+      if (hold_output)
+        release_check(accepted);
       if (!s_axis_tvalid || accepted) begin
         if (restart_due && !inside_block) begin
           new_phase();
@@ -639,7 +693,9 @@ module bse_tb;
         held_valid = m_axis_tvalid_sampled && !m_axis_tready;
         held_word = word;
       end
-      if (ready_hold > 0) begin
+      if (hold_output) begin
+        m_axis_tready <= #(DRIVE_DELAY) 1'b0;
+      end else if (ready_hold > 0) begin
         m_axis_tready <= #(DRIVE_DELAY) 1'b0;
         ready_hold--;
       end else begin
@@ -680,6 +736,7 @@ module bse_tb;
     clear_of_edges();
     checks_on = 1'b1;
     last_progress = core_cycle;
+    packets_waiting = 0;
     core_rst_n = 1'b0;
     out_rst_n = 1'b0;
     check_reset_reached(BOTH);
@@ -698,12 +755,14 @@ module bse_tb;
     phase_reset[phase] = kind;
     resets_done++;
     last_progress = core_cycle;
+    packets_waiting = 0;
     $display("reset %0d (kind %0d) at %0.3f ns, %0.3f ns after an out_clk edge, in phase %0d with %0d words of packet %0d out",
              resets_done, kind, $realtime, $realtime - out_edge_time, phase, packet_fill, next_packet);
     if ((kind & CORE) != 0) begin
       core_rst_n = 1'b0;
       stop_input();
       new_phase();
+      phase_fresh[phase_total - 1] = fresh_after_core;
     end
     if ((kind & OUT) != 0) begin
       out_rst_n = 1'b0;
@@ -723,7 +782,7 @@ module bse_tb;
       out_rst_n = 1'b1;
     if ((kind & CORE) != 0) begin
       core_rst_n = 1'b1;
-      start_input(1'b1);
+      start_input(fresh_after_core);
     end else begin
       restart_due = 1'b1;
     end
@@ -747,8 +806,81 @@ module bse_tb;
     end
   endtask
 
-  task automatic setup();
+  // further cases after the test's own, each from a reset of both domains, with the test's settings
+  function automatic void split_cases(input string list);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (i > start)
+          later_cases.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  function automatic void clear_phases();
+    phase_total = 1;
+    for (int p = 0; p < PHASE_DEPTH; p++) begin
+      phase_start[p] = 0;
+      phase_count[p] = 0;
+      phase_reset[p] = 0;
+      phase_abort[p] = 1'b0;
+      phase_skip[p] = 1'b0;
+      phase_fresh[p] = 1'b1;
+    end
+  endfunction
+
+  // cases with a held output, and a case that must start right after every core reset
+  function automatic void case_settings();
+    hold_output = 1'b0;
+    fresh_after_core = 1'b1;
+    refused_cycles = 0;
+    packets_waiting_peak = 0;
+    case (case_name)
+      "queue_full", "queue_edge": hold_output = 1'b1;
+      "headers_reset": fresh_after_core = 1'b0;
+      default: ;
+    endcase
+  endfunction
+
+  // watchdog: every block coded alone within its budget, the stream at the stall rate, once per phase
+  task automatic set_limits();
     longint words;
+    words = longint'(output_count) * 200 / (100 - (stall_percent > 90 ? 90 : stall_percent));
+    words += longint'(input_count) * 200 / (100 - (gap_percent > 90 ? 90 : gap_percent));
+    words += longint'(packet_count) * pause_limit * 2;
+    cycle_limit = core_cycle + (cycle_limit + words + 20000) * (reset_rounds + 1) + 100000;
+    stall_limit = 3 * (6 * longint'(longest_block) + 40000) / 2 + 20000;
+  endtask
+
+  task automatic next_case(input string name);
+    case_name = name;
+    report_figure = 1'b0;
+    packet_count = 0;
+    block_count = 0;
+    header_only_count = 0;
+    longest_block = 0;
+    cycle_limit = 0;
+    next_packet = 0;
+    packet_fill = 0;
+    out_window = 1'b0;
+    words_received = 0;
+    beats_accepted = 0;
+    packets_matched = 0;
+    packets_lost = 0;
+    packets_cut = 0;
+    aborts_seen = 0;
+    resets_done = 0;
+    clear_phases();
+    case_settings();
+    read_case();
+    set_limits();
+    $display("case %s (%0d beats, %0d blocks, %0d header-only, %0d packets, %0d words) at core cycle %0d",
+             case_name, input_count, block_count, header_only_count, packet_count, output_count, core_cycle);
+  endtask
+
+  task automatic setup();
+    string later_list;
     void'($value$plusargs("test=%s", test_name));
     case_name = test_name;
     case (test_name)
@@ -793,6 +925,8 @@ module bse_tb;
     void'($value$plusargs("stalls=%d", stall_percent));
     void'($value$plusargs("rounds=%d", reset_rounds));
     void'($value$plusargs("pause=%d", pause_limit));
+    if ($value$plusargs("then=%s", later_list))
+      split_cases(later_list);
     if (reset_rounds > PHASE_DEPTH - 1)
       reset_rounds = PHASE_DEPTH - 1;
     if (!$value$plusargs("period_ns=%f", core_period))
@@ -801,40 +935,18 @@ module bse_tb;
     input_random = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
     output_random = 32'h6c07_8965 ^ (32'(seed) * 32'h85eb_ca6b);
     control_random = 32'h1b87_3593 ^ (32'(seed) * 32'hc2b2_ae35);
-    for (int p = 0; p < PHASE_DEPTH; p++) begin
-      phase_start[p] = 0;
-      phase_count[p] = 0;
-      phase_reset[p] = 0;
-      phase_abort[p] = 1'b0;
-      phase_skip[p] = 1'b0;
-    end
+    clear_phases();
+    case_settings();
     read_case();
-
-    // watchdog: every block coded alone within its budget, the stream at the stall rate, once per phase
-    words = longint'(output_count) * 200 / (100 - (stall_percent > 90 ? 90 : stall_percent));
-    words += longint'(input_count) * 200 / (100 - (gap_percent > 90 ? 90 : gap_percent));
-    words += longint'(packet_count) * pause_limit * 2;
-    cycle_limit = (cycle_limit + words + 20000) * (reset_rounds + 1) + 100000;
-    stall_limit = 3 * (6 * longint'(longest_block) + 40000) / 2 + 20000;
+    set_limits();
     $display("test %s: case %s (%0d beats, %0d blocks, %0d packets, %0d words), seed %0d, core_clk %0.3f ns, gaps %0d%%, stalls %0d%%",
              test_name, case_name, input_count, block_count, packet_count, output_count, seed, core_period, gap_percent, stall_percent);
   endtask
 
-  initial begin : control
+  task automatic run_case();
     longint words_before;
     real offset;
     int pause;
-    setup();
-    // random_start lets the design run from its random state before any reset; the design's own
-    // assertions judge only states reached from a reset, so they are off until the first one is over
-    if (random_start) begin
-      $assertoff;
-      #3.0;
-    end
-    #0.1;
-    first_reset();
-    if (random_start)
-      $asserton;
     for (int round = 0; round < reset_rounds; round++) begin
       wait_for_open_packet();
       if (offset_sweep) begin
@@ -858,6 +970,21 @@ module bse_tb;
       fail("m_axis_tvalid is still high after the last expected packet");
     $display("%0d packets matched, %0d cut by ABORT or reset, %0d lost around %0d resets, %0d ABORT words, %0d words, %0d input beats, %0d core cycles",
              packets_matched, packets_cut, packets_lost, resets_done, aborts_seen, words_received, beats_accepted, core_cycle);
+  endtask
+
+  initial begin : control
+    setup();
+    // random_start lets the design run from its random state before any reset; the design's own
+    // assertions judge only states reached from a reset, so they are off until the first one is over
+    if (random_start) begin
+      $assertoff;
+      #3.0;
+    end
+    #0.1;
+    first_reset();
+    if (random_start)
+      $asserton;
+    run_case();
     if (report_figure) begin
       if (block_cycles == 0 || turnarounds == 0)
         fail($sformatf("the case gives no figures, it needs more than %0d blocks", ENGINES));
@@ -870,6 +997,11 @@ module bse_tb;
       if (turnaround_cycles > 6 * longint'(longest_block) + 40000)
         fail($sformatf("turnaround %0d cycles is over the budget of %0d", turnaround_cycles, 6 * longint'(longest_block) + 40000));
     end
+    while (later_cases.size() > 0) begin
+      next_case(later_cases.pop_front());
+      first_reset();
+      run_case();
+    end
     $display("BENCH PASS");
     $finish;
   end
