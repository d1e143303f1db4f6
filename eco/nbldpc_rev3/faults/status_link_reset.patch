--- a/rtl/nbldpc_ahb.v
+++ b/rtl/nbldpc_ahb.v
@@ -258,7 +258,7 @@
     wire near_miss_clear  = write_irq_status & ahb_hwdata[3];
 
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst | hold) begin
             near_miss_status <= 1'b0;
         end else begin
             near_miss_status <= near_miss_event | (near_miss_status & ~near_miss_clear);
