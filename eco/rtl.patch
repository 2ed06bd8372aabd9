--- a/rtl/bse_dispatch.sv
+++ b/rtl/bse_dispatch.sv
@@ -29,7 +29,9 @@
   input  logic [ENGINES-1:0] engine_idle,
 
   output logic               order_valid,
-  output logic               order_config_error,
+  output logic               order_status_only,
+  output logic               order_header_only,
+  output logic               order_origin_error,
   output logic [1:0]         order_engine,
   output logic [5:0]         order_stream,
   input  logic               order_pop
@@ -89,8 +91,12 @@
   logic               start_possible;
   logic               start_possible_q;
   logic               config_offered;
+  logic               header_only_offered;
+  logic               entry_free;
+  logic               header_only_take;
+  logic [1:0]         entry_engine;
 
-  logic [8:0]         order_entry [8];
+  logic [10:0]        order_entry [8];
   logic [2:0]         order_head;
   logic [2:0]         order_tail;
   logic [3:0]         order_count;
@@ -102,14 +108,15 @@
   // a block's wait for an engine or for pacing is spent before its header is accepted
   assign start_possible = state == DISPATCH_IDLE && !slice_valid && !skid_valid && pace_count == 16'd0
                           && candidates != '0 && !order_full;
-  assign s_axis_tready  = slice_ready && port_rst_n && (!expect_header || start_possible_q || config_offered);
+  assign s_axis_tready  = slice_ready && port_rst_n
+                          && (!expect_header || start_possible_q || config_offered || header_only_offered);
   assign input_accept  = s_axis_tvalid && s_axis_tready;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       expect_header <= 1'b1;
     end else if (input_accept) begin
-      expect_header <= s_axis_tlast || s_axis_tuser;
+      expect_header <= s_axis_tlast || (expect_header && s_axis_tuser);
     end
   end
 
@@ -122,13 +129,18 @@
     end
   end
 
-  // a beat that was offered and not taken must be offered again unchanged, so a configuration
-  // seen waiting last cycle can be taken now without waiting for an engine
+  // a beat that was offered and not taken must be offered again unchanged, so a configuration or
+  // header-only beat seen waiting last cycle can be taken now without waiting for an engine, if the
+  // queue has an entry for it and for the beats already in the slice and skid register
+  assign entry_free = {1'b0, order_count} + {4'd0, slice_valid} + {4'd0, skid_valid} < 5'd8;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      config_offered <= 1'b0;
+      config_offered      <= 1'b0;
+      header_only_offered <= 1'b0;
     end else begin
-      config_offered <= s_axis_tvalid && s_axis_tuser && !input_accept;
+      config_offered      <= s_axis_tvalid && s_axis_tuser && !input_accept && entry_free;
+      header_only_offered <= s_axis_tvalid && !s_axis_tuser && s_axis_tlast && !input_accept && entry_free;
     end
   end
 
@@ -181,8 +193,9 @@
   end
 
   // packet decode
-  assign header_start = state == DISPATCH_IDLE && slice_valid && !slice_user && !order_full
+  assign header_start = state == DISPATCH_IDLE && slice_valid && !slice_user && !slice_last && !order_full
                         && pace_count == 16'd0 && candidates != '0;
+  assign header_only_take = state == DISPATCH_IDLE && slice_valid && !slice_user && slice_last && !order_full;
   assign config_take  = state == DISPATCH_IDLE && slice_valid && slice_user && !order_full;
   assign config_good  = (slice_data[ENGINES-1:0] & BUILT_ENGINES) != '0;
   assign config_error = config_take && !config_good;
@@ -218,7 +231,7 @@
   assign byte_last     = block_end;
   assign byte_flag_len = padding || !beat_last;
 
-  assign slice_take = header_start || config_take || load_beat
+  assign slice_take = header_start || header_only_take || config_take || load_beat
                       || (state == DISPATCH_DISCARD && slice_valid);
 
   always_ff @(posedge clk) begin
@@ -296,14 +309,19 @@
   end
 
   // order queue
-  assign order_push = header_start || config_error;
+  assign order_push = header_start || header_only_take || config_error;
   assign order_full = order_count[3];
   assign order_valid = order_count != 4'd0;
-  assign {order_config_error, order_engine, order_stream} = order_entry[order_head];
+  assign {order_header_only, order_origin_error, order_status_only, order_engine, order_stream} = order_entry[order_head];
+
+  // a configuration error and a header-only packet are both answered by one status word without an
+  // engine, so one bit marks both; a header-only entry carries the header's tag in place of an engine
+  assign entry_engine = header_only_take ? slice_data[63:62] : engine_index;
 
   always_ff @(posedge clk) begin
     if (order_push) begin
-      order_entry[order_tail] <= {config_error, engine_index, stream_id};
+      order_entry[order_tail] <= {header_only_take, slice_origin_error, config_error || header_only_take, entry_engine,
+                                  stream_id};
     end
   end
 
--- a/rtl/bse_out_arbiter.sv
+++ b/rtl/bse_out_arbiter.sv
@@ -5,7 +5,9 @@
   input  logic                     rst_n,
 
   input  logic                     order_valid,
-  input  logic                     order_config_error,
+  input  logic                     order_status_only,
+  input  logic                     order_header_only,
+  input  logic                     order_origin_error,
   input  logic [1:0]               order_engine,
   input  logic [5:0]               order_stream,
   output logic                     order_pop,
@@ -78,9 +80,10 @@
   assign accept_word  = state == ARBITER_PASS && !skid_valid && selected_valid;
   assign discard_word = state == ARBITER_DISCARD && selected_valid;
 
-  // configuration error status
-  assign error_load = state == ARBITER_IDLE && order_valid && order_config_error;
-  assign error_word = {1'b1, 1'b0, 1'b1, 4'd0, order_stream, 52'd0};
+  // configuration error and header-only status, formed here without an engine
+  assign error_load = state == ARBITER_IDLE && order_valid && order_status_only;
+  assign error_word = {1'b1, 1'b0, !order_header_only, order_header_only && order_origin_error, order_header_only,
+                       order_header_only ? order_engine : 2'd0, order_stream, 52'd0};
 
   assign buffer_in_valid = accept_word || error_load;
   assign buffer_in_word  = error_load ? error_word : {selected_status, selected_data};
@@ -151,7 +154,7 @@
       case (state)
         ARBITER_IDLE: begin
           if (order_valid) begin
-            state <= order_config_error ? ARBITER_FINISH : ARBITER_PASS;
+            state <= order_status_only ? ARBITER_FINISH : ARBITER_PASS;
           end
         end
         ARBITER_PASS: begin
--- a/rtl/bse_quad.sv
+++ b/rtl/bse_quad.sv
@@ -72,7 +72,9 @@
   logic [ENGINES-1:0]       start_sent;
 
   logic                     order_valid;
-  logic                     order_config_error;
+  logic                     order_status_only;
+  logic                     order_header_only;
+  logic                     order_origin_error;
   logic [1:0]               order_engine;
   logic [5:0]               order_stream;
   logic                     order_pop;
@@ -142,10 +144,12 @@
     .byte_flag_len      (byte_flag_len),
     .engine_idle        (engine_free),
     .order_valid        (order_valid),
-    .order_config_error (order_config_error),
+    .order_status_only  (order_status_only),
     .order_engine       (order_engine),
     .order_stream       (order_stream),
-    .order_pop          (order_pop)
+    .order_pop          (order_pop),
+    .order_header_only  (order_header_only),
+    .order_origin_error (order_origin_error)
   );
 
   // the engine never reads start_length (the dispatcher counts the bytes), so the slice does not carry it
@@ -242,10 +246,12 @@
     .clk                (core_clk),
     .rst_n              (core_logic_rst_n),
     .order_valid        (order_valid),
-    .order_config_error (order_config_error),
+    .order_status_only  (order_status_only),
     .order_engine       (order_engine),
     .order_stream       (order_stream),
     .order_pop          (order_pop),
+    .order_header_only  (order_header_only),
+    .order_origin_error (order_origin_error),
     .engine_valid       (engine_valid),
     .engine_ready       (engine_ready),
     .engine_data        (engine_data),
