--- a/tb/nbldpc_tb.sv
+++ b/tb/nbldpc_tb.sv
@@ -6,7 +6,8 @@
   localparam int WORDS_IN = 576;
   localparam int WORDS_OUT = 126;
   localparam int CANDIDATES = 5;
-  localparam int CASES = 16;
+  localparam int BASE_CASES = 16;
+  localparam int CASES = 38;
   localparam int RECORDS = 64;
   localparam int QUEUE = 4;
 
@@ -21,6 +22,28 @@
   localparam int STOP_COL0 = 13;
   localparam int ZERO_ITER = 14;
   localparam int ZERO_LLR = 15;
+  localparam int WEIGHT_0 = 16;       // max_iterations 0, named by their weight
+  localparam int WEIGHT_1 = 17;
+  localparam int WEIGHT_2 = 18;
+  localparam int WEIGHT_3 = 19;
+  localparam int WEIGHT_6 = 20;
+  localparam int WEIGHT_7 = 21;
+  localparam int WEIGHT_8 = 22;
+  localparam int WEIGHT_14 = 23;
+  localparam int WEIGHT_15 = 24;
+  localparam int WEIGHT_16 = 25;
+  localparam int WEIGHT_255 = 26;
+  localparam int WEIGHT_256 = 27;
+  localparam int WEIGHT_288 = 28;
+  localparam int CAP08_WEIGHT_1 = 29;  // capped, named by their cap and weight
+  localparam int CAP02_WEIGHT_2 = 30;
+  localparam int CAP01_WEIGHT_3 = 31;
+  localparam int CAP01_WEIGHT_6 = 32;
+  localparam int CAP01_WEIGHT_7 = 33;
+  localparam int CAP01_WEIGHT_8 = 34;
+  localparam int CAP01_WEIGHT_14 = 35;
+  localparam int CAP01_WEIGHT_15 = 36;
+  localparam int CAP01_WEIGHT_16 = 37;
 
   localparam logic [63:0] SENTINEL = 64'hA5C3_5A3C_96E1_1E69;
 
@@ -132,6 +155,9 @@
 
   // RUN CONTROL
   string   test_name = "";
+  string   phase_name = "";           // test now running, which registers changes between its phases
+  realtime phase_start = 0;
+  longint  phase_cycle = 0;
   int      seed = 1;
   bit      failed = 1'b0;
   longint  cyc = 0;                 // core cycles
@@ -150,7 +176,8 @@
     if (failed)
       return;
     failed = 1'b1;
-    $display("BENCH FAIL %s: %s (core cycle %0d, fabric cycle %0d, %0t)", test_name, message, cyc, fab_cyc,
+    $display("BENCH FAIL %s: %s (core cycle %0d, fabric cycle %0d, %0t)",
+             phase_name == test_name ? test_name : {test_name, ", phase ", phase_name}, message, cyc, fab_cyc,
              $realtime);
     $finish;
   endfunction
@@ -185,6 +212,8 @@
   int         case_iter [CASES];
   bit         case_conv [CASES];
   int         case_weight [CASES];
+  logic [15:0] case_events [CASES];  // near-miss event of each threshold, from the model where it gives one
+  bit         case_has_events [CASES];
 
   function automatic void name_cases();
     case_name[0] = "clean";
@@ -203,6 +232,28 @@
     case_name[13] = "stop_col0";
     case_name[14] = "zero_iter";
     case_name[15] = "zero_llr";
+    case_name[WEIGHT_0] = "weight_0000";
+    case_name[WEIGHT_1] = "weight_0001";
+    case_name[WEIGHT_2] = "weight_0002";
+    case_name[WEIGHT_3] = "weight_0003";
+    case_name[WEIGHT_6] = "weight_0006";
+    case_name[WEIGHT_7] = "weight_0007";
+    case_name[WEIGHT_8] = "weight_0008";
+    case_name[WEIGHT_14] = "weight_0014";
+    case_name[WEIGHT_15] = "weight_0015";
+    case_name[WEIGHT_16] = "weight_0016";
+    case_name[WEIGHT_255] = "weight_0255";
+    case_name[WEIGHT_256] = "weight_0256";
+    case_name[WEIGHT_288] = "weight_0288";
+    case_name[CAP08_WEIGHT_1] = "cap08_weight_0001";
+    case_name[CAP02_WEIGHT_2] = "cap02_weight_0002";
+    case_name[CAP01_WEIGHT_3] = "cap01_weight_0003";
+    case_name[CAP01_WEIGHT_6] = "cap01_weight_0006";
+    case_name[CAP01_WEIGHT_7] = "cap01_weight_0007";
+    case_name[CAP01_WEIGHT_8] = "cap01_weight_0008";
+    case_name[CAP01_WEIGHT_14] = "cap01_weight_0014";
+    case_name[CAP01_WEIGHT_15] = "cap01_weight_0015";
+    case_name[CAP01_WEIGHT_16] = "cap01_weight_0016";
   endfunction
 
   task automatic load_case(int c);
@@ -210,9 +261,12 @@
     logic [63:0] words_out [WORDS_OUT];
     logic [31:0] meta [3];
     logic [15:0] weight [2];
+    logic [15:0] events [2];
     string base;
     string weight_file;
     base = {"tests/cases/", case_name[c]};
+    if (c >= BASE_CASES)
+      base = {"tests/cases/rev2_weight/", case_name[c]};
     foreach (words_in[i])
       words_in[i] = SENTINEL;
     foreach (words_out[i])
@@ -222,6 +276,8 @@
     foreach (weight[i])
       weight[i] = 16'hFFFF;
     weight_file = {"tests/cases/rev2/", case_name[c], ".weight.hex"};
+    if (c >= BASE_CASES)
+      weight_file = {base, ".weight.hex"};
     $readmemh({base, ".in.hex"}, words_in);
     $readmemh({base, ".out.hex"}, words_out);
     $readmemh({base, ".meta.hex"}, meta);
@@ -246,6 +302,20 @@
     case_iter[c] = int'(meta[1]);
     case_conv[c] = meta[2][0];
     case_weight[c] = int'(weight[0]);
+    case_has_events[c] = c >= BASE_CASES;
+    if (case_has_events[c]) begin
+      // Threshold 0 never sets the event, so a mask of all ones is no model's answer.
+      foreach (events[i])
+        events[i] = 16'hFFFF;
+      $readmemh({base, ".near_miss.hex"}, events);
+      if ($isunknown(events[0]) || events[0] === 16'hFFFF || events[1] !== 16'hFFFF)
+        fail($sformatf("%s.near_miss.hex is missing or malformed", base));
+      case_events[c] = events[0];
+      for (int threshold = 0; threshold < 16; threshold++)
+        if (case_events[c][threshold] != near_miss_rule(c, threshold))
+          bench_error($sformatf("model gives near miss %0d for %s at threshold %0d, the rule %0d",
+                                case_events[c][threshold], case_name[c], threshold, near_miss_rule(c, threshold)));
+    end
     $display("INFO case %s max_iterations %0d iterations %0d converged %0d weight %0d", case_name[c], case_max[c],
              case_iter[c], case_conv[c], case_weight[c]);
   endtask
@@ -314,9 +384,11 @@
   bit       fab_seen_reset = 1'b0;
   int       fab_config = 8;
   int       core_cap = 8;           // cap the core takes at the next accepted frame
-  logic [2:0] irq_en = 3'b000;
-  logic [2:0] m_irq = 3'b000;
-  logic [2:0] irq_unsure = 3'b000;
+  int       fab_threshold = 0;      // CONFIG[19:16]
+  int       fab_resets = 0;
+  logic [3:0] irq_en = 4'b0000;
+  logic [3:0] m_irq = 4'b0000;
+  logic [3:0] irq_unsure = 4'b0000;
   bit       events_unsure = 1'b0;   // set around resets, where events may be lost with the link
   bit       irq_watch = 1'b0;
   longint   irq_model_at = 0;       // fabric cycle of the last change of the expected interrupt
@@ -349,6 +421,29 @@
     return fab_cyc >= last_change_fab + 40 && cyc >= last_change_core + 40;
   endfunction
 
+  // NEAR MISS
+  // The threshold that counts is the one held when the frame's snapshot arrives, so the bench never changes it
+  // while a snapshot may still be on its way.
+  longint done_fab = -1000;         // fabric cycle of the last frame done
+  realtime done_time = 0;
+  bit     threshold_race = 1'b0;    // a run that moves a threshold write across the capture on purpose
+  bit     race_open = 1'b0;         // the near miss of a race is not yet known to the model
+  realtime write_edge_at = 0;       // fabric edge that ends the data phase of the last write
+  logic [7:0]  poll_address [64];
+  logic [31:0] poll_value [64];
+  realtime     poll_time [64];
+  bit     status_due = 1'b0;        // IRQ_STATUS, CONFIG and ID owe a comparison after the last frame
+  int     near_miss_total = 0;
+
+  function automatic bit near_miss_rule(int c, int threshold);
+    return !case_conv[c] && case_weight[c] >= 1 && case_weight[c] <= threshold;
+  endfunction
+
+  // The model's answer where the case has one, which load_case has held to the rule.
+  function automatic bit near_miss(int c, int threshold);
+    return case_has_events[c] ? case_events[c][threshold] : near_miss_rule(c, threshold);
+  endfunction
+
   function automatic int sat(int value, int limit);
     return value >= limit ? limit : value + 1;
   endfunction
@@ -443,6 +538,13 @@
     raise_event(0);
     if (!case_conv[c])
       raise_event(1);
+    if (near_miss(c, fab_threshold)) begin
+      raise_event(3);
+      near_miss_total++;
+    end
+    done_fab = fab_cyc;
+    done_time = $realtime;
+    status_due = 1'b1;
     if (rec_count < RECORDS) begin
       rec_case[rec_count] = c;
       rec_accept[rec_count] = q_accept[q_head];
@@ -450,8 +552,8 @@
       rec_last[rec_count] = cyc;
       rec_count++;
     end
-    $display("INFO frame %s done: accepted at cycle %0d, first word at %0d, last word at %0d", case_name[c],
-             q_accept[q_head], q_first[q_head], cyc);
+    $display("INFO frame %s done: accepted at cycle %0d, first word at %0d, last word at %0d, near miss %0d at %0d",
+             case_name[c], q_accept[q_head], q_first[q_head], cyc, near_miss(c, fab_threshold), fab_threshold);
     q_head = (q_head + 1) % QUEUE;
     q_count--;
     out_word = 0;
@@ -604,7 +706,7 @@
       if (frst_low >= 2 && irq !== 1'b0)
         fail($sformatf("irq is %b %0d cycles into the fabric reset", irq, frst_low));
       // The status link lags the core, so the model is trusted only once it has been still for a while.
-      if (irq_watch && fab_rst_n && (irq_unsure & irq_en) == 3'b000 && fab_cyc > irq_model_at + 24) begin
+      if (irq_watch && fab_rst_n && (irq_unsure & irq_en) == 4'b0000 && fab_cyc > irq_model_at + 24) begin
         expected = |(m_irq & irq_en);
         if (irq !== expected)
           fail($sformatf("irq is %b, expected %b from status %b and enable %b", irq, expected, m_irq, irq_en));
@@ -653,6 +755,7 @@
   localparam int CMD_CHECK_REGS = 4;
   localparam int CMD_FAB_RESET = 5;
   localparam int CMD_POLL_LAST = 6;
+  localparam int CMD_POLL_STALE = 7;
 
   int          core_cmd = CMD_NONE;
   int          core_arg [6];
@@ -1025,25 +1128,39 @@
       REG_CONFIG: begin
         fab_config = int'(data[4:0]);
         core_cap = fab_config;
+        if (int'(data[19:16]) != fab_threshold && fab_cyc <= done_fab + 24 && !threshold_race)
+          bench_error($sformatf("threshold changed from %0d to %0d while a frame's snapshot may be on its way",
+                                fab_threshold, data[19:16]));
+        fab_threshold = int'(data[19:16]);
       end
       REG_IRQ_STATUS: begin
-        m_irq = m_irq & ~data[2:0];
-        irq_unsure = irq_unsure & ~data[2:0];
+        m_irq = m_irq & ~data[3:0];
+        irq_unsure = irq_unsure & ~data[3:0];
       end
-      REG_IRQ_ENABLE: irq_en = data[2:0];
+      REG_IRQ_ENABLE: irq_en = data[3:0];
       default: ;
     endcase
   endfunction
 
   function automatic void check_irq_read(logic [31:0] status, logic seen);
     logic expected;
-    expected = |(status[2:0] & irq_en);
+    expected = |(status[3:0] & irq_en);
     if (seen !== expected)
       fail($sformatf("irq is %b while IRQ_STATUS reads %h and IRQ_ENABLE is %b", seen, status, irq_en));
   endfunction
 
   function automatic logic [31:0] id_value();
-    return {16'h4E42, 8'h02, 4'(CANDIDATES), 2'b00, strap_id};
+    return {16'h4E42, 8'h03, 4'(CANDIDATES), 2'b00, strap_id};
+  endfunction
+
+  function automatic logic [31:0] config_value();
+    return {12'd0, 4'(fab_threshold), 11'd0, 5'(fab_config)};
+  endfunction
+
+  function automatic void check_irq_status(logic [31:0] value, string where);
+    if (value[31:4] !== 0 || (value[3:0] & ~irq_unsure) !== (m_irq & ~irq_unsure))
+      fail($sformatf("%s: IRQ_STATUS reads %h, expected %h (bits %b unsure, threshold %0d)", where, value, m_irq,
+                     irq_unsure, fab_threshold));
   endfunction
 
   function automatic logic [31:0] last_value();
@@ -1064,9 +1181,10 @@
   function automatic void fab_reset_model();
     fab_config = 8;
     core_cap = 8;
-    irq_en = 3'b000;
-    m_irq = 3'b000;
-    irq_unsure = 3'b000;
+    fab_threshold = 0;
+    irq_en = 4'b0000;
+    m_irq = 4'b0000;
+    irq_unsure = 4'b0000;
     irq_model_at = fab_cyc;
 
     // LAST reads 0 until the status resend, which then owes a comparison of its own.
@@ -1082,12 +1200,10 @@
     busy = ing_state == ING_LOAD || q_count > 0;
     if (values[0] !== id_value())
       fail($sformatf("%s: ID reads %h, expected %h", where, values[0], id_value()));
-    if (values[1] !== 32'(fab_config))
-      fail($sformatf("%s: CONFIG reads %h, expected %h", where, values[1], fab_config));
-    if (values[2][31:3] !== 0 || (values[2][2:0] & ~irq_unsure) !== (m_irq & ~irq_unsure))
-      fail($sformatf("%s: IRQ_STATUS reads %h, expected %h (bits %b unsure)", where, values[2], m_irq,
-                     irq_unsure));
-    if (values[3] !== {29'd0, irq_en})
+    if (values[1] !== config_value())
+      fail($sformatf("%s: CONFIG reads %h, expected %h", where, values[1], config_value()));
+    check_irq_status(values[2], where);
+    if (values[3] !== {28'd0, irq_en})
       fail($sformatf("%s: IRQ_ENABLE reads %h, expected %h", where, values[3], irq_en));
     expected = {16'(m_not_converged), 16'(m_frames)};
     if (values[4] !== expected)
@@ -1121,6 +1237,7 @@
           #(FAB_SKEW);
           ahb_put_idle(32'(fab_arg[1]), 1'b0);
           @(posedge fab_clk);
+          write_edge_at = $realtime;
           #(FAB_SKEW);
           ahb_put_idle($urandom, 1'b1);
           note_write(8'(fab_arg[0]), 32'(fab_arg[1]));
@@ -1164,6 +1281,7 @@
           #(FAB_SKEW);
           ahb_put_idle($urandom, 1'b1);
           fab_rst_n = 1'b0;
+          fab_resets++;
           fab_reset_model();
           for (int i = 1; i < fab_arg[0]; i++) begin
             @(posedge fab_clk);
@@ -1217,10 +1335,10 @@
             @(negedge fab_clk);
             data = ahb_hrdata;
             note_write(fab_arg[1] == 1 ? REG_CONFIG : REG_IRQ_ENABLE, 32'(fab_arg[2]));
-            if (fab_arg[1] == 1 && data !== 32'(fab_arg[2] & 32'h1F))
+            if (fab_arg[1] == 1 && data !== 32'(fab_arg[2] & 32'h000F_001F))
               fail($sformatf("write of CONFIG in the first cycle after the fabric reset: reads %h, wrote %h",
                              data, fab_arg[2]));
-            if (fab_arg[1] == 3 && data !== 32'(fab_arg[2] & 32'h7))
+            if (fab_arg[1] == 3 && data !== 32'(fab_arg[2] & 32'hF))
               fail($sformatf("write of IRQ_ENABLE in the first cycle after the fabric reset: reads %h, wrote %h",
                              data, fab_arg[2]));
           end
@@ -1254,6 +1372,27 @@
           end
           fab_result = 32'(count);
         end
+        CMD_POLL_STALE: begin
+          // mode, count: a read in every cycle, of IRQ_STATUS and LAST by turns (mode 0 from IRQ_STATUS, 1 from
+          // LAST) or of IRQ_STATUS alone (mode 2)
+          if (fab_arg[1] > 64)
+            bench_error("too many reads for the poll");
+          for (int i = 0; i <= fab_arg[1]; i++) begin
+            @(posedge fab_clk);
+            #(FAB_SKEW);
+            if (i < fab_arg[1]) begin
+              poll_address[i] = fab_arg[0] == 2 || (i + fab_arg[0]) % 2 == 0 ? REG_IRQ_STATUS : REG_LAST;
+              ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, poll_address[i], 3'd2, $urandom);
+            end else begin
+              ahb_put_idle($urandom, 1'b0);
+            end
+            if (i > 0) begin
+              @(negedge fab_clk);
+              poll_value[i - 1] = ahb_hrdata;
+              poll_time[i - 1] = $realtime;
+            end
+          end
+        end
         default: bench_error($sformatf("unknown fabric command %0d", fab_cmd));
       endcase
       fab_cmd = CMD_NONE;
@@ -1264,7 +1403,8 @@
   // Once the status link has settled after a change of LAST, LAST is read in the next fabric cycle in which nothing
   // else drives the bus, so that every frame and core reset is compared in every run. Every other drive comes
   // FAB_SKEW after the edge. The read starts later than that and gives the bus back earlier, draws no random numbers
-  // and delays no command, so each run keeps its traffic and cycle counts.
+  // and delays no command, so each run keeps its traffic and cycle counts. After every frame, IRQ_STATUS with irq,
+  // CONFIG and ID follow in the same way once the interrupt model has been still for 24 cycles.
   initial begin : last_reader
     logic        saved_sel;
     logic [1:0]  saved_trans;
@@ -1272,17 +1412,33 @@
     logic [7:0]  saved_addr;
     logic [2:0]  saved_size;
     longint      change_at;
+    longint      model_at;
+    int          resets_at;
+    int          status_step;
+    logic [7:0]  address;
+    logic [31:0] value;
+    logic        seen_irq;
+    status_step = 0;
     forever begin
       @(posedge fab_clk);
       #(FAB_SKEW + 0.3);
-      if (last_due && bus_drive_cycle != fab_cyc && fab_rst_n === 1'b1 && last_settled()) begin
+      address = 8'hFF;
+      if (bus_drive_cycle != fab_cyc && fab_rst_n === 1'b1 && last_settled()) begin
+        if (last_due)
+          address = REG_LAST;
+        else if (status_due && !race_open && fab_cyc > irq_model_at + 24)
+          address = status_step == 0 ? REG_IRQ_STATUS : status_step == 1 ? REG_CONFIG : REG_ID;
+      end
+      if (address != 8'hFF) begin
         change_at = last_change_fab;
+        model_at = irq_model_at;
+        resets_at = fab_resets;
         saved_sel = ahb_hsel;
         saved_trans = ahb_htrans;
         saved_write = ahb_hwrite;
         saved_addr = ahb_haddr;
         saved_size = ahb_hsize;
-        ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_LAST, 3'd2, ahb_hwdata);
+        ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, ahb_hwdata);
         @(posedge fab_clk);
         #(FAB_SKEW / 2);
         ahb_hsel = saved_sel;
@@ -1291,8 +1447,34 @@
         ahb_haddr = saved_addr;
         ahb_hsize = saved_size;
         @(negedge fab_clk);
-        if (fab_rst_n === 1'b1 && last_change_fab == change_at)
-          check_last(ahb_hrdata, "LAST read in a free cycle", 1'b1);
+        value = ahb_hrdata;
+        seen_irq = irq;
+        if (fab_rst_n === 1'b1 && fab_resets == resets_at && address == REG_LAST && last_change_fab == change_at)
+          check_last(value, "LAST read in a free cycle", 1'b1);
+        if (fab_rst_n === 1'b1 && fab_resets == resets_at && address != REG_LAST && irq_model_at == model_at) begin
+          case (address)
+            REG_IRQ_STATUS: begin
+              check_irq_status(value, $sformatf("IRQ_STATUS read in a free cycle after frame %0d", done_total - 1));
+              check_irq_read(value, seen_irq);
+              if ((irq_unsure & irq_en) == 4'b0000 && seen_irq !== |(m_irq & irq_en))
+                fail($sformatf("irq is %b after frame %0d, expected %b from status %b and enable %b", seen_irq,
+                               done_total - 1, |(m_irq & irq_en), m_irq, irq_en));
+            end
+            REG_CONFIG:
+              if (value !== config_value())
+                fail($sformatf("CONFIG read in a free cycle after frame %0d gives %h, expected %h", done_total - 1,
+                               value, config_value()));
+            default:
+              if (value !== id_value())
+                fail($sformatf("ID read in a free cycle after frame %0d gives %h, expected %h", done_total - 1,
+                               value, id_value()));
+          endcase
+          status_step++;
+          if (status_step == 3) begin
+            status_step = 0;
+            status_due = 1'b0;
+          end
+        end
       end
     end
   end
@@ -1330,6 +1512,11 @@
     settle();
   endtask
 
+  task automatic set_threshold(int threshold, int cap);
+    ahb_write(REG_CONFIG, {12'd0, 4'(threshold), 11'd0, 5'(cap)});
+    settle();
+  endtask
+
   // Settles first, so that no event still on its way sets a bit again after the write.
   task automatic clear_irq();
     settle();
@@ -1338,13 +1525,18 @@
 
   // RUN START
   task automatic start_run();
-    foreach (last_results[i, j, k])
-      last_results[i][j][k] = 1'b0;
-    last_results[0][0][0] = 1'b1;
     core_rst_n = 1'b0;
     fab_rst_n = 1'b0;
     put_idle();
     ahb_put_idle($urandom, 1'b1);
+    end_resets();
+  endtask
+
+  // Both domains are in reset here.
+  task automatic end_resets();
+    foreach (last_results[i, j, k])
+      last_results[i][j][k] = 1'b0;
+    last_results[0][0][0] = 1'b1;
     fab_do(CMD_SETTLE, 12, 0, 0, 0);
     #(FAB_SKEW);
     fab_rst_n = 1'b1;
@@ -1357,6 +1549,66 @@
     events_unsure = 1'b0;
   endtask
 
+  // RUN END
+  task automatic end_phase();
+    idle_cycles(20);
+    if (q_count != 0 || dec_valid !== 1'b0)
+      fail("output still pending at the end of the run");
+    $display("INFO %0d frames read out, %0d own words taken, %0d core cycles", done_total, words_total,
+             cyc - phase_cycle);
+    for (int i = 0; i < 400 && last_due; i++)
+      @(posedge fab_clk);
+    if (last_due)
+      bench_error($sformatf("LAST was never compared after %s", last_cause));
+    for (int i = 0; i < 400 && status_due; i++)
+      @(posedge fab_clk);
+    if (status_due)
+      bench_error($sformatf("IRQ_STATUS, CONFIG and ID were never compared after frame %0d", done_total - 1));
+    $display("INFO %0d near-miss events expected", near_miss_total);
+  endtask
+
+  function automatic int name_seed(string name);
+    int value;
+    value = 0;
+    foreach (name[i])
+      value = value * 31 + int'(name[i]);
+    return value;
+  endfunction
+
+  // PHASES
+  // A later phase of a run starts as a run of its own name does: both domains in reset, the model back at its
+  // reset values and the random sequence seeded from that name. The core reset acts first, because its flush of
+  // the model must not find a comparison of LAST still owed, as it would behind the fabric reset. The strap stays
+  // the run's, because it is static in the interface.
+  task automatic start_phase(string name);
+    end_phase();
+    phase_name = name;
+    phase_start = $realtime;
+    phase_cycle = cyc;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = name_seed(name);
+    void'($urandom(seed));
+    $display("PHASE %s of %s, seed %0d, from a reset at %0t", name, test_name, seed, $realtime);
+    done_total = 0;
+    words_total = 0;
+    rec_count = 0;
+    near_miss_total = 0;
+    irq_watch = 1'b0;
+
+    // core reset, and the fabric's once the core's has acted
+    events_unsure = 1'b1;
+    idle_cycles(1);
+    core_rst_n = 1'b0;
+    idle_cycles(reset_lag + 2);
+    fab_do(CMD_SETTLE, 1, 0, 0, 0);
+    #(FAB_SKEW);
+    ahb_put_idle($urandom, 1'b1);
+    fab_rst_n = 1'b0;
+    fab_resets++;
+    fab_reset_model();
+    end_resets();
+  endtask
+
   // WORKLOAD
   task automatic test_workload();
     int order [13];
@@ -1668,7 +1920,7 @@
 
   task automatic test_core_reset();
     ahb_write(REG_IRQ_ENABLE, 32'h7);
-    set_config(case_max[CAP2]);
+    set_threshold(case_weight[CAP2], case_max[CAP2]);
     if (case_max[CAP2] == 8)
       bench_error("cap2 must be made with a cap other than the reset value");
 
@@ -1741,7 +1993,7 @@
     irq_watch = 1'b1;
 
     // one cycle after an odd number of configuration transfers, read in the first cycle
-    set_config(case_max[CAP2]);
+    set_threshold(15, case_max[CAP2]);
     fab_reset(1, 2, 32'h7, 1'b0);
     settle();
     events_unsure = 1'b0;
@@ -1754,7 +2006,7 @@
     // long, after an even number of transfers, write in the first cycle
     ahb_write(REG_CONFIG, 32'd3);
     set_config(case_max[CAP2]);
-    fab_reset(30, 1, 32'(case_max[CAP2]), 1'b0);
+    fab_reset(30, 1, {12'd0, 4'd7, 11'd0, 5'(case_max[CAP2])}, 1'b0);
     settle();
     events_unsure = 1'b0;
     ahb_write(REG_IRQ_ENABLE, 32'h7);
@@ -1850,13 +2102,20 @@
 
     // read-write fields
     ahb_write(REG_CONFIG, 32'hFFFF_FFFF);
-    expect_reg(REG_CONFIG, 32'h1F, "CONFIG all ones");
-    ahb_write(REG_CONFIG, 32'hFFFF_FFE0);
-    expect_reg(REG_CONFIG, 32'h0, "CONFIG upper bits");
+    expect_reg(REG_CONFIG, 32'h000F_001F, "CONFIG all ones");
+    ahb_write(REG_CONFIG, 32'hFFF0_FFE0);
+    expect_reg(REG_CONFIG, 32'h0, "CONFIG unused bits");
+    ahb_write(REG_CONFIG, 32'h000A_0000);
+    expect_reg(REG_CONFIG, 32'h000A_0000, "CONFIG threshold 10 alone");
+    ahb_write(REG_CONFIG, 32'h0005_0015);
+    expect_reg(REG_CONFIG, 32'h0005_0015, "CONFIG 0x00050015");
     ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_reg(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
-    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
+    expect_reg(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE all ones");
+    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF0);
     expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE upper bits");
+    ahb_write(REG_IRQ_ENABLE, 32'h0000_0008);
+    expect_reg(REG_IRQ_ENABLE, 32'h8, "IRQ_ENABLE near-miss bit alone");
+    ahb_write(REG_IRQ_ENABLE, 32'h0000_0000);
     ahb_write(REG_CONFIG, 32'h0000_0015);
     expect_reg(REG_CONFIG, 32'h15, "CONFIG 0x15");
 
@@ -1991,7 +2250,7 @@
     end
     ahb_write(REG_IRQ_ENABLE, 32'h7);
     for (int i = 0; i < 3; i++) begin
-      ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFF8);
+      ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFF0);
       check_regs($sformatf("after a write of zeros to IRQ_STATUS, step %0d", i));
       ahb_write(REG_IRQ_STATUS, 32'(1 << i));
       check_regs($sformatf("after clearing IRQ_STATUS bit %0d", i));
@@ -2044,7 +2303,7 @@
 
     // fabric resets behind a write of CONFIG, whose value the reset then replaces
     for (int j = 0; j < 8; j++) begin
-      ahb_write(REG_CONFIG, 32'h0);
+      ahb_write(REG_CONFIG, 32'h000F_0000);
       core_post(CMD_STRAY_WORDS, 16, 0, 0, 0, 0, 0);
       fab_do(CMD_SETTLE, j, 0, 0, 0);
       fab_reset(1 + j % 3, 0, 32'h0, 1'b0);
@@ -2100,7 +2359,7 @@
         $display("INFO LAST read %0d times during the core reset", fab_result);
       end else begin
         fab_do(CMD_SETTLE, 3 * (k - 1), 0, 0, 0);
-        ahb_write(REG_CONFIG, 32'(cap));
+        ahb_write(REG_CONFIG, {12'd0, 4'd15, 11'd0, 5'(cap)});
       end
       core_wait();
       settle();
@@ -2111,18 +2370,380 @@
     end
   endtask
 
+  // NEAR MISS
+  // Settles first, so that no event still on its way sets a bit again after the write.
+  task automatic clear_all();
+    settle();
+    ahb_write(REG_IRQ_STATUS, 32'hF);
+  endtask
+
+  task automatic expect_irq(logic expected, string where);
+    settle();
+    if (irq !== expected)
+      fail($sformatf("%s: irq is %b, expected %b (status %b, enable %b)", where, irq, expected, m_irq, irq_en));
+    if (expected !== |(m_irq & irq_en) || (irq_unsure & irq_en) != 4'b0000)
+      bench_error($sformatf("%s: the model gives irq %b", where, |(m_irq & irq_en)));
+  endtask
+
+  // One frame at a threshold, with the registers compared after it and every bit cleared again.
+  task automatic threshold_frame(int c, int threshold);
+    if (threshold != fab_threshold || !case_fits(c, fab_config))
+      set_threshold(threshold, case_max[c]);
+    expect_frame(c, $sformatf("after %s (weight %0d, converged %0d) at threshold %0d, near miss %0d", case_name[c],
+                              case_weight[c], case_conv[c], threshold, near_miss(c, threshold)));
+    clear_all();
+  endtask
+
+  task automatic test_near_miss();
+    int at_zero [6];
+    int at_one [4];
+    int at_two [5];
+    int at_seven [6];
+    int at_fifteen [9];
+    int events;
+    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    irq_watch = 1'b1;
+
+    // thresholds with weights under, at and over them, frames of max_iterations 0 and capped ones
+    at_zero = '{WEIGHT_1, WEIGHT_16, WEIGHT_256, WEIGHT_288, CAP2, WEIGHT_0};
+    at_one = '{WEIGHT_1, WEIGHT_2, CAP02_WEIGHT_2, WEIGHT_0};
+    at_two = '{CAP2, WEIGHT_3, WEIGHT_2, WEIGHT_2, ITER_A};
+    at_seven = '{WEIGHT_6, CAP01_WEIGHT_8, WEIGHT_7, CAP01_WEIGHT_7, ZERO_ITER, WEIGHT_0};
+    at_fifteen = '{CAP01_WEIGHT_14, WEIGHT_16, CAP01_WEIGHT_15, CAP01_WEIGHT_16, WEIGHT_255, WEIGHT_288, ZERO_LLR, FAIL,
+                   CLEAN};
+    events = near_miss_total;
+    foreach (at_zero[i])
+      threshold_frame(at_zero[i], 0);
+    if (near_miss_total != events)
+      bench_error("a frame at threshold 0 was meant to set the near miss");
+    foreach (at_one[i])
+      threshold_frame(at_one[i], 1);
+    foreach (at_two[i])
+      threshold_frame(at_two[i], 2);
+    foreach (at_seven[i])
+      threshold_frame(at_seven[i], 7);
+    foreach (at_fifteen[i])
+      threshold_frame(at_fifteen[i], 15);
+
+    // a snapshot without a done event sets nothing, even when it carries a near miss's LAST
+    threshold_frame(WEIGHT_2, 15);
+    send_words(CLEAN, 5, 1, 1'b0, 0, 0);
+    check_regs("after a stray word behind a near miss");
+    clear_all();
+    threshold_frame(WEIGHT_8, 7);
+    set_threshold(15, 0);
+    send_words(CLEAN, 6, 1, 1'b0, 0, 0);
+    check_regs("after a stray word behind a frame over the old threshold and within the new one");
+    clear_all();
+
+    // a threshold written during a decode judges the running frame
+    set_threshold(0, case_max[CAP01_WEIGHT_3]);
+    send_frame(CAP01_WEIGHT_3, 1'b1, EXPECT_ACCEPT, 0, 0);
+    ahb_write(REG_CONFIG, {12'd0, 4'd3, 11'd0, 5'(case_max[CAP01_WEIGHT_3])});
+    wait_all_done(40000);
+    check_regs("after cap01_weight_0003 with the threshold raised to 3 during its decode");
+    clear_all();
+    send_frame(CAP01_WEIGHT_3, 1'b1, EXPECT_ACCEPT, 0, 0);
+    ahb_write(REG_CONFIG, {12'd0, 4'd2, 11'd0, 5'(case_max[CAP01_WEIGHT_3])});
+    wait_all_done(40000);
+    check_regs("after cap01_weight_0003 with the threshold lowered to 2 during its decode");
+    clear_all();
+
+    // a write that changes only the threshold still sends the configuration
+    fab_cycle();
+    ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONFIG, 3'd2, $urandom);
+    fab_cycle();
+    ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, 3'd2, {12'd0, 4'd9, 11'd0, 5'(fab_config)});
+    fab_cycle();
+    ahb_put_idle($urandom, 1'b0);
+    @(negedge fab_clk);
+    if (ahb_hrdata !== {30'd0, 1'b0, 1'b1})
+      fail($sformatf("STATUS reads %h right after a write of CONFIG that changes only the threshold, expected 1",
+                     ahb_hrdata));
+    note_write(REG_CONFIG, {12'd0, 4'd9, 11'd0, 5'(fab_config)});
+    check_regs("after a write of CONFIG that changes only the threshold");
+    irq_watch = 1'b0;
+  endtask
+
+  // COLLISIONS
+  // A write whose data phase ends at a fabric edge near the capture of the snapshot of weight_0002. irq follows
+  // IRQ_STATUS[0] alone here, so its rise gives the capture edge. The near miss is set after the capture if it
+  // came before the write's edge, or at it when the event wins there, and the model takes that outcome.
+  realtime race_capture_at;
+
+  task automatic race_write(logic [7:0] address, logic [31:0] data, int offset, bit event_wins, output int order);
+    if (irq !== 1'b0 || irq_en != 4'b0001 || m_irq != 4'b0000)
+      bench_error("a race needs IRQ_STATUS clear and irq following IRQ_STATUS[0] alone");
+    race_open = 1'b1;
+    race_capture_at = -1;
+    send_frame(WEIGHT_2, 1'b1, EXPECT_ACCEPT, 0, 0);
+    wait (out_word >= WORDS_OUT - 6);
+    fork
+      begin
+        while (race_capture_at < 0) begin
+          @(negedge fab_clk);
+          if (irq === 1'b1)
+            race_capture_at = $realtime - FAB_HALF;
+        end
+      end
+    join_none
+    fab_do(CMD_SETTLE, offset, 0, 0, 0);
+    fab_do(CMD_WRITE, int'(address), int'(data), 2, 0);
+    wait_all_done(40000);
+    settle();
+    if (race_capture_at < 0)
+      fail("irq did not rise after the frame");
+    order = write_edge_at < race_capture_at - 0.1 ? -1 : write_edge_at > race_capture_at + 0.1 ? 1 : 0;
+    $display("INFO write of %h to %h ends %0.3f ns from the capture edge", data, address,
+             write_edge_at - race_capture_at);
+    m_irq[3] = address == REG_IRQ_STATUS ? order < 0 || (order == 0 && event_wins) : order < 0;
+    irq_model_at = fab_cyc;
+    race_open = 1'b0;
+  endtask
+
+  task automatic test_near_miss_collide();
+    int order;
+    int seen [3];
+
+    // A clearing write of bit 3 before, in and after the capture cycle, where the event wins. The capture moves by
+    // a cycle with the phase of the clocks, so the three offsets around it are tried in turn until the write has met
+    // each side of it and the capture cycle itself twice.
+    ahb_write(REG_IRQ_ENABLE, 32'h1);
+    set_threshold(case_weight[WEIGHT_2], case_max[WEIGHT_2]);
+    irq_watch = 1'b1;
+    seen = '{0, 0, 0};
+    for (int trial = 0; trial < 24 && (seen[0] < 2 || seen[1] < 2 || seen[2] < 2); trial++) begin
+      clear_all();
+      settle();
+      race_write(REG_IRQ_STATUS, 32'h8, 9 + (trial + 1) % 3, 1'b1, order);
+      seen[order + 1]++;
+      check_regs($sformatf("after a clearing write of IRQ_STATUS[3] ending %0d to the capture edge", order));
+    end
+    if (seen[0] < 2 || seen[1] < 2 || seen[2] < 2)
+      bench_error($sformatf("clearing writes before, at and after the capture edge: %0d %0d %0d", seen[0], seen[1],
+                            seen[2]));
+
+    // a threshold write before, in and after the capture cycle; in it the previous threshold judges the frame
+    threshold_race = 1'b1;
+    seen = '{0, 0, 0};
+    for (int trial = 0; trial < 24 && (seen[0] < 2 || seen[1] < 2 || seen[2] < 2); trial++) begin
+      clear_all();
+      set_threshold(case_weight[WEIGHT_2] - 1, case_max[WEIGHT_2]);
+      race_write(REG_CONFIG, {12'd0, 4'd7, 11'd0, 5'(case_max[WEIGHT_2])}, 9 + (trial + 1) % 3, 1'b0, order);
+      seen[order + 1]++;
+      check_regs($sformatf("after a threshold write ending %0d to the capture edge", order));
+    end
+    threshold_race = 1'b0;
+    if (seen[0] < 2 || seen[1] < 2 || seen[2] < 2)
+      bench_error($sformatf("threshold writes before, at and after the capture edge: %0d %0d %0d", seen[0], seen[1],
+                            seen[2]));
+
+    // IRQ_ENABLE[3] alone; writes of 1 to the other bits and of 0 leave bit 3
+    clear_all();
+    set_threshold(case_weight[CAP2], case_max[CAP2]);
+    ahb_write(REG_IRQ_ENABLE, 32'h8);
+    expect_frame(CAP2, "after a near miss with IRQ_ENABLE[3] alone");
+    expect_irq(1'b1, "IRQ_ENABLE[3] alone with the near miss set");
+    ahb_write(REG_IRQ_STATUS, 32'h7);
+    check_regs("after a write of 1 to IRQ_STATUS[2:0]");
+    expect_irq(1'b1, "after a write of 1 to IRQ_STATUS[2:0]");
+    ahb_write(REG_IRQ_STATUS, 32'h0);
+    check_regs("after a write of 0 to IRQ_STATUS");
+    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFF7);
+    check_regs("after a write of 0 to IRQ_STATUS[3] and 1 to every other bit");
+    expect_irq(1'b1, "after writes of 0 to IRQ_STATUS[3]");
+    ahb_write(REG_IRQ_ENABLE, 32'h7);
+    expect_irq(1'b0, "near miss set with IRQ_ENABLE[2:0] alone");
+    ahb_write(REG_IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0, "near miss set with every enable clear");
+    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    expect_irq(1'b1, "near miss set with every enable set");
+    ahb_write(REG_IRQ_STATUS, 32'h8);
+    check_regs("after a write of 1 to IRQ_STATUS[3]");
+    expect_irq(1'b0, "after a write of 1 to IRQ_STATUS[3]");
+
+    // bit 3 beside the other bits
+    ahb_write(REG_IRQ_ENABLE, 32'h7);
+    expect_frame(CAP2, "after a near miss with IRQ_ENABLE[2:0]");
+    expect_irq(1'b1, "frame done and not converged enabled");
+    ahb_write(REG_IRQ_STATUS, 32'h3);
+    check_regs("after clearing IRQ_STATUS[1:0] beside the near miss");
+    expect_irq(1'b0, "near miss alone, not enabled");
+    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    expect_irq(1'b1, "near miss alone, enabled");
+    ahb_write(REG_IRQ_STATUS, 32'h8);
+    expect_irq(1'b0, "after clearing the near miss alone");
+
+    // an event taken while masked drives irq once enabled, and a write of 1 to bit 3 leaves the others
+    ahb_write(REG_IRQ_ENABLE, 32'h0);
+    expect_frame(CAP2, "after a near miss with every enable clear");
+    expect_irq(1'b0, "near miss taken while masked");
+    ahb_write(REG_IRQ_ENABLE, 32'h8);
+    expect_irq(1'b1, "near miss taken while masked, then enabled");
+    ahb_write(REG_IRQ_STATUS, 32'h8);
+    check_regs("after a write of 1 to IRQ_STATUS[3] alone");
+    expect_irq(1'b0, "IRQ_STATUS[1:0] set, IRQ_ENABLE[3] alone");
+    ahb_write(REG_IRQ_ENABLE, 32'hB);
+    expect_irq(1'b1, "IRQ_STATUS[1:0] set and enabled");
+    clear_all();
+    expect_irq(1'b0, "after clearing every bit");
+    irq_watch = 1'b0;
+  endtask
+
+  // RESETS AND STALE READS
+  // IRQ_STATUS and LAST read in every fabric cycle from the end of a frame's read-out until well after its capture.
+  // Every bit was clear before, so a read shows either the previous frame or the new one, and once one read shows
+  // the new frame every later read does.
+  task automatic stale_reads(int c, int mode);
+    logic [31:0] old_last;
+    logic [31:0] new_last;
+    logic [31:0] new_status;
+    bit          seen_new;
+    bit          is_new;
+    int          stale;
+    int          frames_before;
+    clear_all();
+    settle();
+    old_last = last_value();
+    new_last = {7'd0, 9'(case_weight[c]), 7'd0, case_conv[c], 3'd0, 5'(case_iter[c])};
+    new_status = {28'd0, near_miss(c, fab_threshold), 1'b0, !case_conv[c], 1'b1};
+    if (new_last == old_last || !case_fits(c, fab_config) || m_irq != 4'b0000)
+      bench_error($sformatf("%s cannot be told from the frame before it", case_name[c]));
+    frames_before = done_total;
+    send_frame(c, 1'b1, EXPECT_ACCEPT, 0, 0);
+    wait (out_word >= WORDS_OUT - 3);
+    fab_do(CMD_POLL_STALE, mode, 24, 0, 0);
+    if (done_total == frames_before)
+      bench_error("the reads ended before the frame's done event");
+    seen_new = 1'b0;
+    stale = 0;
+    for (int i = 0; i < 24; i++) begin
+      if (poll_address[i] == REG_LAST) begin
+        if (poll_value[i] !== old_last && poll_value[i] !== new_last)
+          fail($sformatf("LAST read %0d of %s reads %h, expected %h or %h", i, case_name[c], poll_value[i],
+                         old_last, new_last));
+        is_new = poll_value[i] === new_last;
+      end else begin
+        if (poll_value[i] !== 32'h0 && poll_value[i] !== new_status)
+          fail($sformatf("IRQ_STATUS read %0d of %s at %0t reads %h, expected 0 or %h", i, case_name[c],
+                         poll_time[i], poll_value[i], new_status));
+        is_new = poll_value[i] === new_status;
+      end
+      if (seen_new && !is_new)
+        fail($sformatf("read %0d of %s at %0t shows the previous frame after an earlier read showed it", i,
+                       case_name[c], poll_time[i]));
+      if (!is_new && poll_time[i] > done_time)
+        stale++;
+      seen_new |= is_new;
+    end
+    if (!seen_new)
+      fail($sformatf("no read showed %s", case_name[c]));
+    if (stale == 0)
+      bench_error($sformatf("no read of %s fell between its done event and its capture", case_name[c]));
+    $display("INFO %0d reads of %s while the snapshot was stale", stale, case_name[c]);
+    wait_all_done(40000);
+    check_regs($sformatf("after reads of %s in every cycle", case_name[c]));
+  endtask
+
+  task automatic test_near_miss_resets();
+    logic [31:0] value;
+    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    set_threshold(case_weight[CAP2], case_max[CAP2]);
+    irq_watch = 1'b1;
+
+    // One-cycle fabric reset during a decode, with the near miss set and enabled and CONFIG written in the first
+    // cycle after it. The snapshot sent again after the link reset brings back cap2's LAST without a done event.
+    expect_frame(CAP2, "before the fabric resets");
+    expect_irq(1'b1, "before the fabric resets");
+    send_frame(CAP2, 1'b1, EXPECT_ACCEPT, 0, 0);
+    idle_cycles(300);
+    irq_watch = 1'b0;
+    fab_reset(1, 1, {12'd0, 4'(case_weight[CAP2]), 11'd0, 5'(case_max[CAP2])}, 1'b0);
+    settle();
+    events_unsure = 1'b0;
+    irq_watch = 1'b1;
+    check_regs("after a one-cycle fabric reset, with the snapshot of a near miss sent again");
+    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    wait_all_done(40000);
+    check_regs("after the frame that ran through the fabric reset, at the threshold written after it");
+    expect_irq(1'b1, "after the frame that ran through the fabric reset");
+
+    // Long fabric reset with the near miss set: the three fields read 0, and a near miss at the reset threshold
+    // sets nothing.
+    irq_watch = 1'b0;
+    fab_reset(20, 2, 32'hF, 1'b0);
+    settle();
+    events_unsure = 1'b0;
+    irq_watch = 1'b1;
+    check_regs("after a fabric reset with the near miss set");
+    expect_frame(CAP08_WEIGHT_1, "after a frame of weight 1 at the threshold left by the fabric reset");
+    expect_irq(1'b1, "frame done enabled after the fabric reset");
+    clear_all();
+
+    // Core reset during a decode with the near miss set and enabled. The fields and irq hold, the threshold judges
+    // the frames after it, and the frame cut by the reset has no done event.
+    set_threshold(7, case_max[CAP2]);
+    expect_frame(CAP2, "before the core resets");
+    send_frame(CAP2, 1'b1, EXPECT_ACCEPT, 0, 0);
+    idle_cycles(1200);
+    core_post(CMD_CORE_RESET, 20, 0, 0, 0, 0, 0);
+    wait (core_rst_n === 1'b0);
+    wait (core_rst_n === 1'b1);
+    fab_do(CMD_READ, int'(REG_IRQ_STATUS), 0, 0, 0);
+    check_irq_status(fab_result, "IRQ_STATUS read in the first fabric cycle after a core reset");
+    if (irq !== 1'b1)
+      fail("irq fell with the core reset");
+    fab_do(CMD_READ, int'(REG_CONFIG), 0, 0, 0);
+    if (fab_result !== config_value())
+      fail($sformatf("CONFIG reads %h after a core reset, expected %h", fab_result, config_value()));
+    core_wait();
+    settle();
+    events_unsure = 1'b0;
+    check_regs("after a core reset during a decode with the near miss set");
+    expect_irq(1'b1, "after a core reset during a decode with the near miss set");
+
+    // core reset with the bit clear: the snapshot sent after the link reset sets nothing
+    clear_all();
+    core_reset(30, 0, 0, 0);
+    settle();
+    events_unsure = 1'b0;
+    check_regs("after a core reset with the near miss clear");
+    expect_frame(CAP2, "after the first near miss behind a core reset, at the kept threshold");
+    clear_all();
+
+    // core reset during the read-out of a near miss
+    send_frame(CAP2, 1'b1, EXPECT_ACCEPT, 0, 0);
+    wait_words_out(60, 40000);
+    core_reset(200, 0, 0, 0);
+    settle();
+    events_unsure = 1'b0;
+    check_regs("after a core reset during the read-out of a near miss");
+    clear_all();
+
+    // reads in every cycle while the snapshot is stale, a near miss behind a converged frame and the reverse
+    set_threshold(case_weight[CAP2], case_max[CAP2]);
+    expect_frame(ITER_A, "before a near miss read while stale");
+    stale_reads(CAP2, 0);
+    set_threshold(case_weight[CAP2], case_max[FAIL]);
+    stale_reads(FAIL, 1);
+    set_threshold(case_weight[CAP2], case_max[CAP2]);
+    expect_frame(ITER_A, "before a near miss with IRQ_STATUS read in every cycle");
+    stale_reads(CAP2, 2);
+    irq_watch = 1'b0;
+  endtask
+
   // MAIN
   initial begin : main
-    int watchdog_us;
+    int    watchdog_us;
+    string phases [];
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     void'($value$plusargs("period_ns=%f", period_ns));
     core_high = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
     core_low = period_ns - core_high;
     core_skew = period_ns * 0.2;
-    seed = 0;
-    foreach (test_name[i])
-      seed = seed * 31 + int'(test_name[i]);
+    phase_name = test_name;
+    seed = name_seed(test_name);
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     case (test_name)
@@ -2142,6 +2763,9 @@
         reset_lag = 2;
       end
       "link": strap_id = 2'd1;
+      "near_miss": strap_id = 2'd2;
+      "near_miss_collide": strap_id = 2'd1;
+      "near_miss_resets": strap_id = 2'd3;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     watchdog_us = 200;
@@ -2149,40 +2773,55 @@
     $display("INFO test %s seed %0d strap %0d core period %0.3f ns", test_name, seed, strap_id, period_ns);
     timing_ready = 1'b1;
 
+    // Each phase has the watchdog's time from its own start. The deadline is met within a picosecond, because
+    // the delay is rounded to the time precision.
     fork
       begin
-        #(watchdog_us * 1000.0);
+        realtime deadline;
+        deadline = watchdog_us * 1000.0;
+        while ($realtime < deadline - 0.001) begin
+          #(deadline - $realtime);
+          deadline = phase_start + watchdog_us * 1000.0;
+        end
         fail($sformatf("watchdog after %0d us", watchdog_us));
       end
     join_none
 
+    // registers also runs the near-miss tests, each as a phase from a reset
+    if (test_name == "registers")
+      phases = '{"registers", "near_miss", "near_miss_collide", "near_miss_resets"};
+    else
+      phases = '{test_name};
+
     name_cases();
-    for (int c = 0; c < CASES; c++)
+    for (int c = 0; c < (phases[phases.size() - 1].substr(0, 8) == "near_miss" ? CASES : BASE_CASES); c++)
       load_case(c);
     start_run();
-    case (test_name)
-      "workload": test_workload();
-      "gaps": test_gaps();
-      "backpressure": test_backpressure();
-      "cap": test_cap();
-      "stops": test_stops();
-      "back_to_back": test_back_to_back();
-      "ingress": test_ingress();
-      "core_reset": test_core_reset();
-      "fab_reset": test_fab_reset();
-      "registers": test_registers();
-      "test_mode": test_test_mode();
-      "link": test_link();
-      default: ;
-    endcase
-    idle_cycles(20);
-    if (q_count != 0 || dec_valid !== 1'b0)
-      fail("output still pending at the end of the run");
-    $display("INFO %0d frames read out, %0d own words taken, %0d core cycles", done_total, words_total, cyc);
-    for (int i = 0; i < 400 && last_due; i++)
-      @(posedge fab_clk);
-    if (last_due)
-      bench_error($sformatf("LAST was never compared after %s", last_cause));
+    foreach (phases[p]) begin
+      if (p > 0)
+        start_phase(phases[p]);
+      else if (phases.size() > 1)
+        $display("PHASE %s of %s, seed %0d, from a reset at %0t", phases[p], test_name, seed, 0.0);
+      case (phases[p])
+        "workload": test_workload();
+        "gaps": test_gaps();
+        "backpressure": test_backpressure();
+        "cap": test_cap();
+        "stops": test_stops();
+        "back_to_back": test_back_to_back();
+        "ingress": test_ingress();
+        "core_reset": test_core_reset();
+        "fab_reset": test_fab_reset();
+        "registers": test_registers();
+        "test_mode": test_test_mode();
+        "link": test_link();
+        "near_miss": test_near_miss();
+        "near_miss_collide": test_near_miss_collide();
+        "near_miss_resets": test_near_miss_resets();
+        default: ;
+      endcase
+    end
+    end_phase();
     if (!failed)
       $display("BENCH PASS");
     $finish;
