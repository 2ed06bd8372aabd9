deliberate test bug: the dispatcher of bse_quad holds block 4 until the status word of
block 3 has left at m_axis, in the patched copy of the sources that the ECO's bench reads.
Four blocks stay in flight and each block keeps its time, but the header of block 4 comes
about one and a half block times after that of block 0.

--- a/build/eco/src/rtl/bse_quad.sv
+++ b/build/eco/src/rtl/bse_quad.sv
@@ -120,6 +120,37 @@
   assign core_port_enable = core_port_rst_n && core_reset_n;
   assign out_port_enable  = out_port_rst_n && out_reset_n;
 
+  // deliberate test bug: block 4 is held until the status word of block 3 has left at m_axis
+  logic [2:0]               blocks_started;
+  logic [2:0]               statuses_left;
+  logic                     block3_left;
+  logic [ENGINES-1:0]       dispatch_free;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_logic_rst_n) begin
+      blocks_started <= 3'd0;
+    end else if ((start_valid & start_ready) != '0 && blocks_started != 3'd7) begin
+      blocks_started <= blocks_started + 3'd1;
+    end
+  end
+
+  always_ff @(posedge out_clk) begin
+    if (!out_reset_n) begin
+      statuses_left <= 3'd0;
+    end else if (m_axis_tvalid && m_axis_tready && m_axis_tuser && statuses_left != 3'd7) begin
+      statuses_left <= statuses_left + 3'd1;
+    end
+  end
+
+  bse_sync #(.WIDTH(1)) u_block3_sync (
+    .clk   (core_clk),
+    .rst_n (core_logic_rst_n),
+    .d     (statuses_left >= 3'd4),
+    .q     (block3_left)
+  );
+
+  assign dispatch_free = blocks_started == 3'd4 && !block3_left ? '0 : engine_free;
+
   bse_dispatch #(.ENGINES(ENGINES)) u_dispatch (
     .clk                (core_clk),
     .rst_n              (core_logic_rst_n),
@@ -142,7 +173,7 @@
     .byte_data          (byte_data),
     .byte_last          (byte_last),
     .byte_flag_len      (byte_flag_len),
-    .engine_idle        (engine_free),
+    .engine_idle        (dispatch_free),
     .order_valid        (order_valid),
     .order_status_only  (order_status_only),
     .order_engine       (order_engine),
