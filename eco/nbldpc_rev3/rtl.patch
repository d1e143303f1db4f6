--- a/rtl/nbldpc_ahb.v
+++ b/rtl/nbldpc_ahb.v
@@ -99,6 +99,8 @@
     wire control_clk;
     reg  [4:0] config_max_iterations;
     reg  [2:0] irq_enable;
+    reg  [3:0] near_miss_threshold;          // CONFIG[19:16], kept here: the core never receives it
+    reg        near_miss_enable;             // IRQ_ENABLE[3]
 
     nbldpc_clock_gate u_control_gate (
         .clk         (clk),
@@ -111,12 +113,16 @@
         if (rst) begin
             config_max_iterations <= 5'd8;
             irq_enable            <= 3'd0;
+            near_miss_threshold   <= 4'd0;
+            near_miss_enable      <= 1'b0;
         end else begin
             if (write_config) begin
                 config_max_iterations <= ahb_hwdata[4:0];
+                near_miss_threshold   <= ahb_hwdata[19:16];
             end
             if (write_irq_enable) begin
-                irq_enable <= ahb_hwdata[2:0];
+                irq_enable       <= ahb_hwdata[2:0];
+                near_miss_enable <= ahb_hwdata[3];
             end
         end
     end
@@ -240,17 +246,36 @@
         end
     end
 
-    assign irq = (irq_status & irq_enable) != 3'd0;
+    // NEAR MISS
+    // A frame that did not converge, at the iteration cap or with max_iterations 0, with a syndrome weight of 1 to
+    // the threshold. It is judged from the snapshot that brings the frame's done event and its LAST, so it is set in
+    // the same cycle as IRQ_STATUS[0]. A threshold of 0 never sets it.
+    reg  near_miss_status;                   // IRQ_STATUS[3]
+    wire near_miss_weight = (cross_status_last_weight[8:4] == 5'd0) & (cross_status_last_weight[3:0] != 4'd0)
+                          & (cross_status_last_weight[3:0] <= near_miss_threshold);
+    wire near_miss_event  = status_capture & cross_status_events[0] & ~cross_status_last_converged
+                          & near_miss_weight;
+    wire near_miss_clear  = write_irq_status & ahb_hwdata[3];
+
+    always @(posedge clk) begin
+        if (rst) begin
+            near_miss_status <= 1'b0;
+        end else begin
+            near_miss_status <= near_miss_event | (near_miss_status & ~near_miss_clear);
+        end
+    end
+
+    assign irq = ((irq_status & irq_enable) != 3'd0) | (near_miss_status & near_miss_enable);
 
     // READ DATA
     reg [31:0] read_data;
 
     always @* begin
         case (word_address)
-            ID:         read_data = {16'h4e42, 8'h02, CANDIDATES_FIELD, 2'b00, strap_id};
-            CONFIG:     read_data = {27'd0, config_max_iterations};
-            IRQ_STATUS: read_data = {29'd0, irq_status};
-            IRQ_ENABLE: read_data = {29'd0, irq_enable};
+            ID:         read_data = {16'h4e42, 8'h03, CANDIDATES_FIELD, 2'b00, strap_id};
+            CONFIG:     read_data = {12'd0, near_miss_threshold, 11'd0, config_max_iterations};
+            IRQ_STATUS: read_data = {28'd0, near_miss_status, irq_status};
+            IRQ_ENABLE: read_data = {28'd0, near_miss_enable, irq_enable};
             FRAMES:     read_data = {not_converged, frames};
             ERRORS:     read_data = {8'd0, restarts, stray_words, busy_drops};
             LAST:       read_data = {7'd0, last_weight, 7'd0, last_converged, 3'd0, last_iterations};
