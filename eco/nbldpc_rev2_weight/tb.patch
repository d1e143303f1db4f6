--- a/tb/nbldpc_tb.sv
+++ b/tb/nbldpc_tb.sv
@@ -6,7 +6,9 @@
   localparam int WORDS_IN = 576;
   localparam int WORDS_OUT = 126;
   localparam int CANDIDATES = 5;
-  localparam int CASES = 16;
+  localparam int RELEASED_CASES = 16;
+  localparam int WEIGHT_CASES = 26;
+  localparam int CASES = RELEASED_CASES + WEIGHT_CASES;
   localparam int RECORDS = 64;
   localparam int QUEUE = 4;
 
@@ -203,6 +205,42 @@
     case_name[13] = "stop_col0";
     case_name[14] = "zero_iter";
     case_name[15] = "zero_llr";
+
+    // weight cases of revision 2, in tests/cases/rev2_weight
+    case_name[16] = "weight_0000";
+    case_name[17] = "weight_0001";
+    case_name[18] = "weight_0002";
+    case_name[19] = "weight_0003";
+    case_name[20] = "weight_0006";
+    case_name[21] = "weight_0007";
+    case_name[22] = "weight_0008";
+    case_name[23] = "weight_0014";
+    case_name[24] = "weight_0015";
+    case_name[25] = "weight_0016";
+    case_name[26] = "weight_0085";
+    case_name[27] = "weight_0170";
+    case_name[28] = "weight_0255";
+    case_name[29] = "weight_0256";
+    case_name[30] = "weight_0288";
+    case_name[31] = "cap31_weight_0125";
+    case_name[32] = "cap31_weight_0004";
+    case_name[33] = "cap08_weight_0001";
+    case_name[34] = "cap02_weight_0002";
+    case_name[35] = "cap01_weight_0003";
+    case_name[36] = "cap01_weight_0006";
+    case_name[37] = "cap01_weight_0007";
+    case_name[38] = "cap01_weight_0008";
+    case_name[39] = "cap01_weight_0014";
+    case_name[40] = "cap01_weight_0015";
+    case_name[41] = "cap01_weight_0016";
+  endfunction
+
+  function automatic int weight_case(string name);
+    for (int c = RELEASED_CASES; c < CASES; c++)
+      if (case_name[c] == name)
+        return c;
+    bench_error($sformatf("no weight case %s", name));
+    return 0;
   endfunction
 
   task automatic load_case(int c);
@@ -212,7 +250,7 @@
     logic [15:0] weight [2];
     string base;
     string weight_file;
-    base = {"tests/cases/", case_name[c]};
+    base = {c < RELEASED_CASES ? "tests/cases/" : "tests/cases/rev2_weight/", case_name[c]};
     foreach (words_in[i])
       words_in[i] = SENTINEL;
     foreach (words_out[i])
@@ -221,7 +259,7 @@
       meta[i] = 32'hFFFF_FFFF;
     foreach (weight[i])
       weight[i] = 16'hFFFF;
-    weight_file = {"tests/cases/rev2/", case_name[c], ".weight.hex"};
+    weight_file = c < RELEASED_CASES ? {"tests/cases/rev2/", case_name[c], ".weight.hex"} : {base, ".weight.hex"};
     $readmemh({base, ".in.hex"}, words_in);
     $readmemh({base, ".out.hex"}, words_out);
     $readmemh({base, ".meta.hex"}, meta);
@@ -2111,6 +2149,138 @@
     end
   endtask
 
+  // WEIGHT BITS
+  // Frames of max_iterations 0 whose weights take every bit of LAST[24:16] to 1 and back to 0, first back to back,
+  // then one at a time with every register read after each.
+  task automatic test_weight_bits();
+    string order [17];
+    int    c;
+    order = '{"weight_0000", "weight_0255", "weight_0001", "weight_0288", "weight_0002", "weight_0170", "weight_0085",
+              "weight_0256", "weight_0003", "weight_0006", "weight_0007", "weight_0008", "weight_0014", "weight_0015",
+              "weight_0016", "weight_0288", "weight_0000"};
+    ahb_write(REG_IRQ_ENABLE, 32'h3);
+    set_config(0);
+    foreach (order[i])
+      send_frame(weight_case(order[i]), 1'b1, EXPECT_ACCEPT, 0, 0);
+    wait_all_done(40000);
+    check_regs("after the weight frames back to back");
+    clear_irq();
+    foreach (order[i]) begin
+      c = weight_case(order[i]);
+      expect_frame(c, {"after ", case_name[c]});
+      clear_irq();
+    end
+  endtask
+
+  // WEIGHT AT THE CAP
+  task automatic test_weight_cap();
+    string order [9];
+    int    c;
+    ahb_write(REG_IRQ_ENABLE, 32'h3);
+
+    // the longest cap, each time followed by a converged frame, which takes every weight bit back to 0
+    set_config(31);
+    expect_frame(weight_case("cap31_weight_0125"), "after a frame capped at 31 iterations");
+    expect_frame(ITER_A, "after iter_a behind a frame capped at 31");
+    send_frame(weight_case("cap31_weight_0004"), 1'b1, EXPECT_ACCEPT, 0, 0);
+    send_frame(ITER_A, 1'b1, EXPECT_ACCEPT, 0, 0);
+    wait_all_done(80000);
+    check_regs("after a frame capped at 31 and iter_a back to back");
+    clear_irq();
+
+    // small weights at shorter caps
+    order = '{"cap01_weight_0003", "cap01_weight_0006", "cap01_weight_0007", "cap01_weight_0008", "cap01_weight_0014",
+              "cap01_weight_0015", "cap01_weight_0016", "cap02_weight_0002", "cap08_weight_0001"};
+    foreach (order[i]) begin
+      c = weight_case(order[i]);
+      if (case_max[c] != fab_config)
+        set_config(case_max[c]);
+      expect_frame(c, {"after ", case_name[c]});
+      clear_irq();
+    end
+  endtask
+
+  // RESTARTS BEHIND CAPPED FRAMES
+  // The restarted frame is still decoding when the registers are read, so LAST must still hold the capped frame's
+  // result after the restart's snapshot.
+  task automatic restart_behind(int capped, int cut, int first_words, int restarted, string position);
+    string where;
+    where = $sformatf("%s behind %s", position, case_name[capped]);
+    if (case_max[capped] != fab_config)
+      set_config(case_max[capped]);
+    expect_frame(capped, {"after ", case_name[capped]});
+    clear_irq();
+    if (!case_fits(restarted, case_max[capped]))
+      set_config(case_max[restarted]);
+    start_frame(cut, 1'b1, EXPECT_ACCEPT);
+    if (first_words > 1)
+      send_words(cut, 1, first_words - 1, 1'b0, 10, 30);
+    send_words(restarted, 0, WORDS_IN, 1'b1, 0, 0);
+    check_regs({"after a restart ", where, ", the restarted frame decoding"});
+    wait_all_done(60000);
+    check_regs({"after the frame restarted ", where});
+    clear_irq();
+  endtask
+
+  task automatic test_weight_restart();
+    ahb_write(REG_IRQ_ENABLE, 32'h7);
+    restart_behind(weight_case("cap01_weight_0008"), weight_case("cap01_weight_0014"), 300,
+                   weight_case("cap01_weight_0016"), "inside a load");
+    restart_behind(weight_case("cap01_weight_0016"), weight_case("weight_0288"), 1, weight_case("cap01_weight_0007"),
+                   "in the second cycle of a load");
+    restart_behind(weight_case("cap02_weight_0002"), weight_case("cap01_weight_0007"), 575,
+                   weight_case("cap02_weight_0002"), "in place of the last word of a load");
+    restart_behind(weight_case("weight_0255"), weight_case("weight_0001"), 200, weight_case("cap01_weight_0014"),
+                   "inside a load");
+    restart_behind(weight_case("weight_0288"), weight_case("weight_0170"), 1, weight_case("cap08_weight_0001"),
+                   "in the second cycle of a load");
+    restart_behind(weight_case("cap31_weight_0004"), weight_case("weight_0085"), 50, ITER_A, "inside a load");
+  endtask
+
+  // BUSY DROPS BEHIND CAPPED FRAMES
+  // A frame for the busy instance, then a burst of starts, while the frame that follows the capped one decodes.
+  task automatic drop_behind(int capped, int decoding, int dropped);
+    string where;
+    where = $sformatf("behind %s", case_name[capped]);
+    if (case_max[capped] != fab_config)
+      set_config(case_max[capped]);
+    expect_frame(capped, {"after ", case_name[capped]});
+    clear_irq();
+    if (!case_fits(decoding, case_max[capped]))
+      set_config(case_max[decoding]);
+    send_frame(decoding, 1'b1, EXPECT_ACCEPT, 0, 0);
+    send_frame(dropped, 1'b0, EXPECT_DROP, 0, 0);
+    check_regs({"after a busy drop ", where});
+    sof_burst(dropped, 5);
+    send_words(dropped, 1, 100, 1'b0, 0, 0);
+    check_regs({"after a burst of starts ", where});
+    wait_all_done(60000);
+    check_regs({"after the frame that the drops met ", where});
+    clear_irq();
+  endtask
+
+  task automatic test_weight_busy();
+    ahb_write(REG_IRQ_ENABLE, 32'h7);
+    drop_behind(weight_case("cap01_weight_0008"), weight_case("cap01_weight_0014"), weight_case("weight_0288"));
+    drop_behind(weight_case("cap01_weight_0014"), weight_case("cap02_weight_0002"), weight_case("cap01_weight_0016"));
+    drop_behind(weight_case("weight_0170"), weight_case("cap01_weight_0007"), weight_case("weight_0085"));
+    drop_behind(weight_case("weight_0288"), weight_case("cap08_weight_0001"), weight_case("weight_0000"));
+    drop_behind(weight_case("cap31_weight_0125"), ITER_A, weight_case("weight_0255"));
+
+    // a drop during a read-out held by the north port, behind a capped frame
+    set_config(1);
+    expect_frame(weight_case("cap01_weight_0016"), "after cap01_weight_0016");
+    ready_mode = READY_LOW;
+    send_frame(weight_case("cap01_weight_0008"), 1'b1, EXPECT_ACCEPT, 0, 0);
+    wait_valid(40000);
+    send_frame(weight_case("weight_0288"), 1'b0, EXPECT_DROP, 0, 0);
+    check_regs("after a busy drop during a stalled read-out behind cap01_weight_0016");
+    ready_mode = READY_HIGH;
+    wait_all_done(40000);
+    check_regs("after the stalled read-out of cap01_weight_0008");
+    clear_irq();
+  endtask
+
   // MAIN
   initial begin : main
     int watchdog_us;
@@ -2142,6 +2312,10 @@
         reset_lag = 2;
       end
       "link": strap_id = 2'd1;
+      "weight_bits": strap_id = 2'd1;
+      "weight_cap": strap_id = 2'd2;
+      "weight_restart": strap_id = 2'd3;
+      "weight_busy": strap_id = 2'd0;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     watchdog_us = 200;
@@ -2173,6 +2347,10 @@
       "registers": test_registers();
       "test_mode": test_test_mode();
       "link": test_link();
+      "weight_bits": test_weight_bits();
+      "weight_cap": test_weight_cap();
+      "weight_restart": test_weight_restart();
+      "weight_busy": test_weight_busy();
       default: ;
     endcase
     idle_cycles(20);
