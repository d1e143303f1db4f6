--- a/rtl/nbldpc_ahb.v
+++ b/rtl/nbldpc_ahb.v
@@ -252,7 +252,7 @@
     // the same cycle as IRQ_STATUS[0]. A threshold of 0 never sets it.
     reg  near_miss_status;                   // IRQ_STATUS[3]
     wire near_miss_weight = (cross_status_last_weight[8:4] == 5'd0) & (cross_status_last_weight[3:0] != 4'd0)
-                          & (cross_status_last_weight[3:0] <= near_miss_threshold);
+                          & (cross_status_last_weight[3:0] < near_miss_threshold);
     wire near_miss_event  = status_capture & cross_status_events[0] & ~cross_status_last_converged
                           & near_miss_weight;
     wire near_miss_clear  = write_irq_status & ahb_hwdata[3];
