--- a/rtl/nbldpc_ahb.v
+++ b/rtl/nbldpc_ahb.v
@@ -113,7 +113,6 @@
         if (rst) begin
             config_max_iterations <= 5'd8;
             irq_enable            <= 3'd0;
-            near_miss_threshold   <= 4'd0;
             near_miss_enable      <= 1'b0;
         end else begin
             if (write_config) begin
