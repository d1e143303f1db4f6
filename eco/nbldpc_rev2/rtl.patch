--- a/rtl/nbldpc.v
+++ b/rtl/nbldpc.v
@@ -193,6 +193,7 @@
     wire        event_not_converged;
     wire [4:0]  last_iterations;
     wire        last_converged;
+    wire [8:0]  syndrome_count;
 
     nbldpc_sequencer u_sequencer (
         .clk                 (core_clk),
@@ -234,6 +235,7 @@
         .event_not_converged (event_not_converged),
         .last_iterations     (last_iterations),
         .last_converged      (last_converged),
+        .syndrome_count      (syndrome_count),
         .lane_clock_enable   (lane_clock_enable),
         .check_clock_enable  (check_clock_enable)
     );
@@ -661,6 +663,7 @@
     wire [7:0]  cross_status_restarts;
     wire [4:0]  cross_status_last_iterations;
     wire        cross_status_last_converged;
+    wire [8:0]  cross_status_last_weight;
     wire        cross_status_idle;
     wire [2:0]  cross_status_events;
 
@@ -677,6 +680,7 @@
         .event_restart                (event_restart),
         .last_iterations              (last_iterations),
         .last_converged               (last_converged),
+        .syndrome_count               (syndrome_count),
         .core_idle                    (dec_idle),
         .cross_fabric_link_request    (cross_fabric_link_request),
         .cross_fabric_link_held       (cross_fabric_link_held),
@@ -696,6 +700,7 @@
         .cross_status_restarts        (cross_status_restarts),
         .cross_status_last_iterations (cross_status_last_iterations),
         .cross_status_last_converged  (cross_status_last_converged),
+        .cross_status_last_weight     (cross_status_last_weight),
         .cross_status_idle            (cross_status_idle),
         .cross_status_events          (cross_status_events)
     );
@@ -736,6 +741,7 @@
         .cross_status_restarts        (cross_status_restarts),
         .cross_status_last_iterations (cross_status_last_iterations),
         .cross_status_last_converged  (cross_status_last_converged),
+        .cross_status_last_weight     (cross_status_last_weight),
         .cross_status_idle            (cross_status_idle),
         .cross_status_events          (cross_status_events)
     );
--- a/rtl/nbldpc_ahb.v
+++ b/rtl/nbldpc_ahb.v
@@ -37,6 +37,7 @@
     input  wire [7:0]  cross_status_restarts,
     input  wire [4:0]  cross_status_last_iterations,
     input  wire        cross_status_last_converged,
+    input  wire [8:0]  cross_status_last_weight,
     input  wire        cross_status_idle,
     input  wire [2:0]  cross_status_events
 );
@@ -191,6 +192,7 @@
     reg  [7:0]  restarts;
     reg  [4:0]  last_iterations;
     reg         last_converged;
+    reg  [8:0]  last_weight;
     reg         core_idle;
 
     nbldpc_clock_gate u_snapshot_gate (
@@ -209,6 +211,7 @@
             restarts        <= 8'd0;
             last_iterations <= 5'd0;
             last_converged  <= 1'b0;
+            last_weight     <= 9'd0;
             core_idle       <= 1'b0;
         end else begin
             frames          <= cross_status_frames;
@@ -218,6 +221,7 @@
             restarts        <= cross_status_restarts;
             last_iterations <= cross_status_last_iterations;
             last_converged  <= cross_status_last_converged;
+            last_weight     <= cross_status_last_weight;
             core_idle       <= cross_status_idle;
         end
     end
@@ -243,13 +247,13 @@
 
     always @* begin
         case (word_address)
-            ID:         read_data = {16'h4e42, 8'h01, CANDIDATES_FIELD, 2'b00, strap_id};
+            ID:         read_data = {16'h4e42, 8'h02, CANDIDATES_FIELD, 2'b00, strap_id};
             CONFIG:     read_data = {27'd0, config_max_iterations};
             IRQ_STATUS: read_data = {29'd0, irq_status};
             IRQ_ENABLE: read_data = {29'd0, irq_enable};
             FRAMES:     read_data = {not_converged, frames};
             ERRORS:     read_data = {8'd0, restarts, stray_words, busy_drops};
-            LAST:       read_data = {23'd0, last_converged, 3'd0, last_iterations};
+            LAST:       read_data = {7'd0, last_weight, 7'd0, last_converged, 3'd0, last_iterations};
             STATUS:     read_data = {30'd0, config_acknowledged, core_idle};
             default:    read_data = 32'd0;
         endcase
--- a/rtl/nbldpc_link.v
+++ b/rtl/nbldpc_link.v
@@ -12,6 +12,7 @@
     input  wire        event_restart,
     input  wire [4:0]  last_iterations,
     input  wire        last_converged,
+    input  wire [8:0]  syndrome_count,
     input  wire        core_idle,
     input  wire        cross_fabric_link_request,
     input  wire        cross_fabric_link_held,
@@ -31,6 +32,7 @@
     output reg  [7:0]  cross_status_restarts,
     output reg  [4:0]  cross_status_last_iterations,
     output reg         cross_status_last_converged,
+    output reg  [8:0]  cross_status_last_weight,
     output reg         cross_status_idle,
     output reg  [2:0]  cross_status_events      // frame done, not converged, ingress error
 );
@@ -60,6 +62,7 @@
     reg [7:0]  restarts;
     reg [4:0]  iterations;
     reg        converged;
+    reg [8:0]  weight;                       // syndrome count of the last frame
 
     always @(posedge clk) begin
         if (rst) begin
@@ -70,6 +73,7 @@
             restarts      <= 8'd0;
             iterations    <= 5'd0;
             converged     <= 1'b0;
+            weight        <= 9'd0;
         end else begin
             if (event_frame_done & (frames != 16'hffff)) begin
                 frames <= frames + 16'd1;
@@ -89,6 +93,7 @@
             if (event_frame_done) begin
                 iterations <= last_iterations;
                 converged  <= last_converged;
+                weight     <= syndrome_count;
             end
         end
     end
@@ -175,6 +180,7 @@
             cross_status_restarts        <= restarts;
             cross_status_last_iterations <= iterations;
             cross_status_last_converged  <= converged;
+            cross_status_last_weight     <= weight;
             cross_status_events          <= flags;
         end
     end
--- a/rtl/nbldpc_sequencer.v
+++ b/rtl/nbldpc_sequencer.v
@@ -53,6 +53,7 @@
     output reg         event_not_converged,
     output reg  [4:0]  last_iterations,
     output reg         last_converged,
+    output wire [8:0]  syndrome_count,
 
     // clock gates
     output wire        lane_clock_enable,
@@ -389,6 +390,7 @@
     end
 
     assign readout_converged = result_converged;
+    assign syndrome_count    = count;
 
     always @(posedge clk) begin
         if (rst) begin
