--- a/rtl/nbldpc_ahb.v
+++ b/rtl/nbldpc_ahb.v
@@ -265,7 +265,7 @@
         end
     end
 
-    assign irq = ((irq_status & irq_enable) != 3'd0) | (near_miss_status & near_miss_enable);
+    assign irq = ((irq_status & irq_enable) != 3'd0) | near_miss_status;
 
     // READ DATA
     reg [31:0] read_data;
