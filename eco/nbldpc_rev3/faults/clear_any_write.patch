--- a/rtl/nbldpc_ahb.v
+++ b/rtl/nbldpc_ahb.v
@@ -255,7 +255,7 @@
                           & (cross_status_last_weight[3:0] <= near_miss_threshold);
     wire near_miss_event  = status_capture & cross_status_events[0] & ~cross_status_last_converged
                           & near_miss_weight;
-    wire near_miss_clear  = write_irq_status & ahb_hwdata[3];
+    wire near_miss_clear  = write_irq_status;
 
     always @(posedge clk) begin
         if (rst) begin
