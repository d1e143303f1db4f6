--- a/rtl/nbldpc_ahb.v
+++ b/rtl/nbldpc_ahb.v
@@ -261,7 +261,7 @@
         if (rst) begin
             near_miss_status <= 1'b0;
         end else begin
-            near_miss_status <= near_miss_event | (near_miss_status & ~near_miss_clear);
+            near_miss_status <= near_miss_event | near_miss_status;
         end
     end
 
