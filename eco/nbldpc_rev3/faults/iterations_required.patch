--- a/rtl/nbldpc_ahb.v
+++ b/rtl/nbldpc_ahb.v
@@ -254,7 +254,7 @@
     wire near_miss_weight = (cross_status_last_weight[8:4] == 5'd0) & (cross_status_last_weight[3:0] != 4'd0)
                           & (cross_status_last_weight[3:0] <= near_miss_threshold);
     wire near_miss_event  = status_capture & cross_status_events[0] & ~cross_status_last_converged
-                          & near_miss_weight;
+                          & near_miss_weight & (cross_status_last_iterations != 5'd0);
     wire near_miss_clear  = write_irq_status & ahb_hwdata[3];
 
     always @(posedge clk) begin
