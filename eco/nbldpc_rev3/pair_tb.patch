--- a/tb/nbldpc_pair_tb.sv
+++ b/tb/nbldpc_pair_tb.sv
@@ -376,7 +376,7 @@
 
     // each copy answers with its own strap
     for (int copy = 0; copy < COPIES; copy++)
-      expect_register(copy, REG_ID, {16'h4E42, 8'h02, 4'(CANDIDATES), 2'b00, 2'(copy)});
+      expect_register(copy, REG_ID, {16'h4E42, 8'h03, 4'(CANDIDATES), 2'b00, 2'(copy)});
     ahb_access(0, 1'b1, REG_IRQ_ENABLE, 32'h1);
 
     // frames tagged 0 and 1 through the shared west bus
@@ -449,7 +449,7 @@
       if (ahb_hrdata[copy] !== 32'd0 || ahb_hreadyout[copy] !== 1'b1)
         fail($sformatf("copy %0d reads IRQ_ENABLE %h after the fabric reset", copy, ahb_hrdata[copy]));
     for (int copy = 0; copy < COPIES; copy++)
-      expect_register(copy, REG_ID, {16'h4E42, 8'h02, 4'(CANDIDATES), 2'b00, 2'(copy)});
+      expect_register(copy, REG_ID, {16'h4E42, 8'h03, 4'(CANDIDATES), 2'b00, 2'(copy)});
 
     // core reset alone: both copies pass it through their own synchronizers, so they fall and rise idle together
     wait_idle("after the fabric reset alone");
