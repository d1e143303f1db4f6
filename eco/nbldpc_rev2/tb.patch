--- a/tb/nbldpc_tb.sv
+++ b/tb/nbldpc_tb.sv
@@ -184,6 +184,7 @@
   int         case_max [CASES];
   int         case_iter [CASES];
   bit         case_conv [CASES];
+  int         case_weight [CASES];
 
   function automatic void name_cases();
     case_name[0] = "clean";
@@ -208,7 +209,9 @@
     logic [63:0] words_in [WORDS_IN];
     logic [63:0] words_out [WORDS_OUT];
     logic [31:0] meta [3];
+    logic [15:0] weight [2];
     string base;
+    string weight_file;
     base = {"tests/cases/", case_name[c]};
     foreach (words_in[i])
       words_in[i] = SENTINEL;
@@ -216,9 +219,13 @@
       words_out[i] = SENTINEL;
     foreach (meta[i])
       meta[i] = 32'hFFFF_FFFF;
+    foreach (weight[i])
+      weight[i] = 16'hFFFF;
+    weight_file = {"tests/cases/rev2/", case_name[c], ".weight.hex"};
     $readmemh({base, ".in.hex"}, words_in);
     $readmemh({base, ".out.hex"}, words_out);
     $readmemh({base, ".meta.hex"}, meta);
+    $readmemh(weight_file, weight);
     foreach (words_in[i])
       if (words_in[i] === SENTINEL)
         fail($sformatf("%s.in.hex is missing or has no line %0d", base, i));
@@ -227,6 +234,10 @@
         fail($sformatf("%s.out.hex is missing or has no line %0d", base, i));
     if (meta[0] > 31 || meta[1] > meta[0] || meta[2] > 1 || (meta[2] == 0 && meta[1] != meta[0]))
       fail($sformatf("%s.meta.hex is missing or malformed (%h %h %h)", base, meta[0], meta[1], meta[2]));
+    // A converged frame leaves no check unsatisfied, and a frame that did not converge leaves at least one.
+    if ($isunknown(weight[0]) || weight[0] > 288 || weight[1] !== 16'hFFFF || (weight[0] == 0) != meta[2][0])
+      fail($sformatf("%s is missing or malformed (%h %h, converged %0d)", weight_file, weight[0], weight[1],
+                     meta[2][0]));
     foreach (words_in[i])
       case_in[c][i] = words_in[i];
     foreach (words_out[i])
@@ -234,8 +245,9 @@
     case_max[c] = int'(meta[0]);
     case_iter[c] = int'(meta[1]);
     case_conv[c] = meta[2][0];
-    $display("INFO case %s max_iterations %0d iterations %0d converged %0d", case_name[c], case_max[c],
-             case_iter[c], case_conv[c]);
+    case_weight[c] = int'(weight[0]);
+    $display("INFO case %s max_iterations %0d iterations %0d converged %0d weight %0d", case_name[c], case_max[c],
+             case_iter[c], case_conv[c], case_weight[c]);
   endtask
 
   // A case's vectors hold for this cap if it was made with it, or if it converged no later.
@@ -286,11 +298,11 @@
   int     m_restarts = 0;
   int     m_last_iter = 0;
   bit     m_last_conv = 1'b0;
-  bit     m_last_known = 1'b1;
+  int     m_last_weight = 0;
   int     done_total = 0;
   int     words_total = 0;
   int     core_resets = 0;
-  bit     last_pairs [32][2];       // iterations and result of every frame read out, and the reset value
+  bit     last_results [32][2][512];  // iterations, result and weight of every frame read out, and the reset value
 
   logic [63:0] west_prev_data;
   logic [1:0]  west_prev_tag;
@@ -311,6 +323,32 @@
   realtime  event_at = 0;           // time of the core edge that takes the last event's cause
   int       event_total = 0;
 
+  // LAST TRACKING
+  bit     last_due = 1'b0;          // LAST changed in the model and has not been compared since
+  string  last_cause = "the start";
+  longint last_change_fab = 0;      // fabric and core cycles of the last change of LAST or of reset activity
+  longint last_change_core = 0;
+  bit     last_read_settled = 1'b0;
+  longint bus_drive_cycle = -1;     // fabric cycle in which the bus was last driven
+
+  function automatic void last_unsettled();
+    last_change_fab = fab_cyc;
+    last_change_core = cyc;
+  endfunction
+
+  function automatic void last_changed(string cause);
+    if (last_due)
+      bench_error($sformatf("LAST was never compared after %s, before %s", last_cause, cause));
+    last_due = 1'b1;
+    last_cause = cause;
+    last_unsettled();
+  endfunction
+
+  // The status link has carried the model's LAST once both clocks have run 40 cycles without a change.
+  function automatic bit last_settled();
+    return fab_cyc >= last_change_fab + 40 && cyc >= last_change_core + 40;
+  endfunction
+
   function automatic int sat(int value, int limit);
     return value >= limit ? limit : value + 1;
   endfunction
@@ -399,8 +437,9 @@
       m_not_converged = sat(m_not_converged, 65535);
     m_last_iter = case_iter[c];
     m_last_conv = case_conv[c];
-    m_last_known = 1'b1;
-    last_pairs[case_iter[c]][case_conv[c]] = 1'b1;
+    m_last_weight = case_weight[c];
+    last_results[case_iter[c]][case_conv[c]][case_weight[c]] = 1'b1;
+    last_changed($sformatf("frame %0d (%s)", done_total, case_name[c]));
     raise_event(0);
     if (!case_conv[c])
       raise_event(1);
@@ -433,7 +472,10 @@
     m_busy = 0;
     m_stray = 0;
     m_restarts = 0;
-    m_last_known = 1'b0;
+    m_last_iter = 0;
+    m_last_conv = 1'b0;
+    m_last_weight = 0;
+    last_changed($sformatf("core reset %0d", core_resets));
     core_resets++;
   endfunction
 
@@ -457,6 +499,8 @@
     end
     if (rst_age < 1000)
       rst_age++;
+    if (rst_low != 0 || rst_high <= 8)
+      last_unsettled();
 
     // Through its synchronizer the reset acts on the third edge after the fall, however short the pulse. With
     // test_mode high it acts on the first.
@@ -550,6 +594,8 @@
       frst_low = 0;
     if (frst_low >= 2)
       fab_seen_reset = 1'b1;
+    if (!fab_rst_n)
+      last_unsettled();
     if (fab_seen_reset) begin
       if (ahb_hreadyout !== 1'b1)
         fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
@@ -938,6 +984,7 @@
 
   function automatic void ahb_put(bit sel, logic [1:0] trans, bit write, logic [7:0] addr, logic [2:0] size,
                                   logic [31:0] wdata);
+    bus_drive_cycle = fab_cyc;
     ahb_hsel = sel;
     ahb_htrans = trans;
     ahb_hwrite = write;
@@ -950,6 +997,7 @@
   // No transfer for this slave: another slave's, an idle or a busy one, with wait states elsewhere when
   // free_ready is set.
   function automatic void ahb_put_idle(logic [31:0] wdata, bit free_ready);
+    bus_drive_cycle = fab_cyc;
     ahb_hwrite = 1'($urandom_range(1));
     ahb_haddr = 8'($urandom_range(255));
     ahb_hsize = 3'($urandom_range(7));
@@ -995,7 +1043,22 @@
   endfunction
 
   function automatic logic [31:0] id_value();
-    return {16'h4E42, 8'h01, 4'(CANDIDATES), 2'b00, strap_id};
+    return {16'h4E42, 8'h02, 4'(CANDIDATES), 2'b00, strap_id};
+  endfunction
+
+  function automatic logic [31:0] last_value();
+    return {7'd0, 9'(m_last_weight), 7'd0, m_last_conv, 3'd0, 5'(m_last_iter)};
+  endfunction
+
+  // A read that the status link has settled for also counts as the comparison owed after the last change.
+  function automatic void check_last(logic [31:0] value, string where, bit settled);
+    if (value !== last_value())
+      fail($sformatf("%s: LAST reads %h, expected %h (weight %0d, converged %0d, iterations %0d after %s)", where,
+                     value, last_value(), m_last_weight, m_last_conv, m_last_iter, last_cause));
+    if (settled && last_due) begin
+      $display("INFO LAST %h compared after %s (%s)", value, last_cause, where);
+      last_due = 1'b0;
+    end
   endfunction
 
   function automatic void fab_reset_model();
@@ -1005,6 +1068,12 @@
     m_irq = 3'b000;
     irq_unsure = 3'b000;
     irq_model_at = fab_cyc;
+
+    // LAST reads 0 until the status resend, which then owes a comparison of its own.
+    if (!last_due) begin
+      last_due = 1'b1;
+      last_cause = $sformatf("the fabric reset at fabric cycle %0d", fab_cyc);
+    end
   endfunction
 
   function automatic void compare_regs(logic [31:0] values [8], string where);
@@ -1026,9 +1095,7 @@
     expected = {8'd0, 8'(m_restarts), 8'(m_stray), 8'(m_busy)};
     if (values[5] !== expected)
       fail($sformatf("%s: ERRORS reads %h (restarts, stray, busy), expected %h", where, values[5], expected));
-    expected = {23'd0, m_last_conv, 3'd0, 5'(m_last_iter)};
-    if (m_last_known && values[6] !== expected)
-      fail($sformatf("%s: LAST reads %h, expected %h", where, values[6], expected));
+    check_last(values[6], where, last_read_settled);
     expected = {30'd0, 1'b1, !busy};
     if (values[7] !== expected)
       fail($sformatf("%s: STATUS reads %h, expected %h", where, values[7], expected));
@@ -1076,6 +1143,10 @@
             seen_irq = irq;
             if (data[7:0] == REG_IRQ_STATUS)
               check_irq_read(values[i], seen_irq);
+            if (data[7:0] == REG_LAST)
+              last_read_settled = last_settled();
+            if (fab_cmd == CMD_READ && data[7:0] == REG_LAST && last_read_settled)
+              check_last(values[i], "LAST read alone", 1'b1);
           end
           fab_result = values[0];
           if (fab_cmd == CMD_CHECK_REGS)
@@ -1111,6 +1182,22 @@
             3: ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, 3'd2, fab_arg[3] != 0 ? 32'h5 : $urandom);
             default: ahb_put_idle(fab_arg[3] != 0 ? 32'h5 : $urandom, 1'b0);
           endcase
+
+          // A reset with no first transfer of its own reads LAST in that cycle instead of idling. It must read 0,
+          // because the status resend cannot arrive before the link handshake has ended. The idle values are
+          // still drawn, so that the run keeps its random sequence.
+          if (fab_arg[1] == 0) begin
+            ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_LAST, 3'd2, ahb_hwdata);
+            fork
+              begin
+                @(posedge fab_clk);
+                @(negedge fab_clk);
+                if (ahb_hrdata !== 32'h0)
+                  fail($sformatf("LAST reads %h in the first cycle after the fabric reset, expected 0", ahb_hrdata));
+                $display("INFO LAST reads 0 in the first cycle after the fabric reset");
+              end
+            join_none
+          end
           if (fab_arg[1] != 0) begin
             @(posedge fab_clk);
             #(FAB_SKEW);
@@ -1143,7 +1230,7 @@
         end
         CMD_POLL_LAST: begin
           // LAST read in every cycle until the core command ends. A snapshot is taken whole, so LAST always
-          // holds the iterations and the result of one frame.
+          // holds the iterations, the result and the weight of one frame.
           bit more;
           count = 0;
           more = 1'b1;
@@ -1161,7 +1248,8 @@
             @(negedge fab_clk);
             data = ahb_hrdata;
             count++;
-            if (data[31:9] !== 23'd0 || data[7:5] !== 3'd0 || !last_pairs[data[4:0]][data[8]])
+            if (data[31:25] !== 7'd0 || data[15:9] !== 7'd0 || data[7:5] !== 3'd0 ||
+                !last_results[data[4:0]][data[8]][data[24:16]])
               fail($sformatf("LAST reads %h, which is no frame's result (%s)", data, fab_where));
           end
           fab_result = 32'(count);
@@ -1172,6 +1260,43 @@
     end
   end
 
+  // LAST READER
+  // Once the status link has settled after a change of LAST, LAST is read in the next fabric cycle in which nothing
+  // else drives the bus, so that every frame and core reset is compared in every run. Every other drive comes
+  // FAB_SKEW after the edge. The read starts later than that and gives the bus back earlier, draws no random numbers
+  // and delays no command, so each run keeps its traffic and cycle counts.
+  initial begin : last_reader
+    logic        saved_sel;
+    logic [1:0]  saved_trans;
+    logic        saved_write;
+    logic [7:0]  saved_addr;
+    logic [2:0]  saved_size;
+    longint      change_at;
+    forever begin
+      @(posedge fab_clk);
+      #(FAB_SKEW + 0.3);
+      if (last_due && bus_drive_cycle != fab_cyc && fab_rst_n === 1'b1 && last_settled()) begin
+        change_at = last_change_fab;
+        saved_sel = ahb_hsel;
+        saved_trans = ahb_htrans;
+        saved_write = ahb_hwrite;
+        saved_addr = ahb_haddr;
+        saved_size = ahb_hsize;
+        ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_LAST, 3'd2, ahb_hwdata);
+        @(posedge fab_clk);
+        #(FAB_SKEW / 2);
+        ahb_hsel = saved_sel;
+        ahb_htrans = saved_trans;
+        ahb_hwrite = saved_write;
+        ahb_haddr = saved_addr;
+        ahb_hsize = saved_size;
+        @(negedge fab_clk);
+        if (fab_rst_n === 1'b1 && last_change_fab == change_at)
+          check_last(ahb_hrdata, "LAST read in a free cycle", 1'b1);
+      end
+    end
+  end
+
   task automatic ahb_write_size(logic [7:0] addr, logic [31:0] data, logic [2:0] size);
     fab_do(CMD_WRITE, int'(addr), int'(data), int'(size), 0);
   endtask
@@ -1213,9 +1338,9 @@
 
   // RUN START
   task automatic start_run();
-    foreach (last_pairs[i, j])
-      last_pairs[i][j] = 1'b0;
-    last_pairs[0][0] = 1'b1;
+    foreach (last_results[i, j, k])
+      last_results[i][j][k] = 1'b0;
+    last_results[0][0][0] = 1'b1;
     core_rst_n = 1'b0;
     fab_rst_n = 1'b0;
     put_idle();
@@ -2054,6 +2179,10 @@
     if (q_count != 0 || dec_valid !== 1'b0)
       fail("output still pending at the end of the run");
     $display("INFO %0d frames read out, %0d own words taken, %0d core cycles", done_total, words_total, cyc);
+    for (int i = 0; i < 400 && last_due; i++)
+      @(posedge fab_clk);
+    if (last_due)
+      bench_error($sformatf("LAST was never compared after %s", last_cause));
     if (!failed)
       $display("BENCH PASS");
     $finish;
