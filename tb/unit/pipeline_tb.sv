`timescale 1ns/1ps

// Pipeline smoke test: frames of tests/cases through the top, north words compared.
module pipeline_tb;

  localparam int WORDS_IN = 576;
  localparam int WORDS_OUT = 126;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  // PORTS
  logic [63:0] west_data = 64'd0;
  logic [1:0]  west_tag = 2'd0;
  logic        west_sof = 1'b0;
  logic        west_valid = 1'b0;
  wire  [63:0] east_data;
  wire  [1:0]  east_tag;
  wire         east_sof;
  wire         east_valid;
  wire  [63:0] dec_data;
  wire         dec_valid;
  logic        dec_ready = 1'b1;
  wire         dec_last;
  wire         dec_status;
  wire         dec_idle;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 8'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  nbldpc dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .strap_id      (2'd1),
    .west_data     (west_data),
    .west_tag      (west_tag),
    .west_sof      (west_sof),
    .west_valid    (west_valid),
    .east_data     (east_data),
    .east_tag      (east_tag),
    .east_sof      (east_sof),
    .east_valid    (east_valid),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_last      (dec_last),
    .dec_status    (dec_status),
    .dec_idle      (dec_idle),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CYCLE COUNT
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // READ-TO-WRITE LATENCY
  // In iterations every bank write belongs to the oldest outstanding read of
  // the same bank, because the pipeline keeps issue order. Reads of columns
  // discarded at a stop stay in the queue until the next frame starts.
  longint read_queue0 [$];
  longint read_queue1 [$];
  longint read_queue2 [$];
  longint read_queue3 [$];
  longint read_queue4 [$];
  longint read_queue5 [$];
  int latency_min = 1000;
  int latency_max = 0;
  int latency_count = 0;
  wire iterating = dut.u_sequencer.state == 3'd3;

  always @(posedge core_clk) begin
    if (dut.frame_start) begin
      read_queue0.delete();
      read_queue1.delete();
      read_queue2.delete();
      read_queue3.delete();
      read_queue4.delete();
      read_queue5.delete();
    end
    bank_latency(read_queue0, dut.u_check_bank0.u_macro.ren_in, dut.u_check_bank0.u_macro.wen_in);
    bank_latency(read_queue1, dut.u_check_bank1.u_macro.ren_in, dut.u_check_bank1.u_macro.wen_in);
    bank_latency(read_queue2, dut.u_check_bank2.u_macro.ren_in, dut.u_check_bank2.u_macro.wen_in);
    bank_latency(read_queue3, dut.u_check_bank3.u_macro.ren_in, dut.u_check_bank3.u_macro.wen_in);
    bank_latency(read_queue4, dut.u_check_bank4.u_macro.ren_in, dut.u_check_bank4.u_macro.wen_in);
    bank_latency(read_queue5, dut.u_check_bank5.u_macro.ren_in, dut.u_check_bank5.u_macro.wen_in);
  end

  task automatic bank_latency(ref longint queue [$], input logic read, input logic write);
    int latency;
    if (write && queue.size() > 0) begin
      latency = int'(cycle - queue.pop_front());
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      latency_count++;
    end
    if (read && iterating) queue.push_back(cycle);
  endtask

  // DISCARDED COLUMNS WITH A CHANGED DECISION
  int discarded_changes = 0;
  always @(posedge core_clk) begin
    if (dut.stopped && dut.stage_valid[7]) begin
      if (dut.u_decision_buffer0.c7_decision_old != dut.u_decision_buffer0.c7_decision_new) discarded_changes++;
      if (dut.u_decision_buffer1.c7_decision_old != dut.u_decision_buffer1.c7_decision_new) discarded_changes++;
    end
  end

  // PORT COLLISIONS AND LOAD HAND-OFF
  // At most one of load write, pass read, decision write and read-out read
  // uses an intrinsic memory in a cycle, and a waiting group is written
  // within three cycles.
  int collisions = 0;
  int ready_wait = 0;
  int ready_wait_max = 0;
  always @(posedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (int'(dut.u_sequencer.group_taken) + int'(dut.u_sequencer.issue_read[m])
          + int'(dut.u_sequencer.decision_write[m]) + int'(dut.u_sequencer.readout_read) > 1) collisions++;
    end
    if (dut.u_sequencer.group_ready && !dut.u_sequencer.group_taken) ready_wait++;
    else ready_wait = 0;
    if (ready_wait > ready_wait_max) ready_wait_max = ready_wait;
  end

  // STATE TRACE
  logic [2:0] state_seen = 3'd7;
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(posedge core_clk) begin
    if (trace && dut.u_sequencer.state != state_seen) begin
      $display("%0d: state %0d groups %0d count %0d idle %b config %b", cycle, dut.u_sequencer.state,
               dut.u_sequencer.groups_written, dut.u_sequencer.count, dec_idle, dut.u_sequencer.config_valid);
      state_seen <= dut.u_sequencer.state;
    end
  end

  // AHB-LITE WRITE
  task automatic ahb_write(logic [7:0] address, logic [31:0] data);
    @(posedge fab_clk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    @(posedge fab_clk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge fab_clk);
  endtask

  // ONE FRAME
  logic [63:0] words_in [WORDS_IN];
  logic [63:0] words_out [WORDS_OUT];
  logic [7:0]  meta [3];
  int errors = 0;

  int gap_pct = 0;
  int ready_pct = 100;
  int restart_after = 0;

  // north back-pressure
  always @(posedge core_clk) begin
    #0.2;
    dec_ready = $urandom_range(99) < ready_pct;
  end

  task automatic send_word(logic [63:0] data, bit sof);
    while ($urandom_range(99) < gap_pct) begin
      west_valid = 1'b0;
      west_sof = 1'b0;
      @(posedge core_clk);
      #0.2;
    end
    west_data = data;
    west_tag = 2'd1;
    west_sof = sof;
    west_valid = 1'b1;
    @(posedge core_clk);
    #0.2;
  endtask

  task automatic run_case(string name);
    string base;
    longint first_cycle;
    longint last_cycle;
    int received;
    base = {"tests/cases/", name};
    $readmemh({base, ".in.hex"}, words_in);
    $readmemh({base, ".out.hex"}, words_out);
    $readmemh({base, ".meta.hex"}, meta);
    for (int i = 0; i < WORDS_OUT; i++) begin
      if ($isunknown(words_out[i])) begin
        $display("CASE %s: expected words missing", name);
        errors++;
        return;
      end
    end
    ahb_write(8'h04, {27'd0, meta[0][4:0]});
    repeat (40) @(posedge core_clk);
    while (!dec_idle) @(posedge core_clk);
    first_cycle = cycle;
    // Inputs change a little after the edge, as they would through the
    // upstream clock-to-output delay.
    #0.2;
    // a partial frame first, cut by a restart
    for (int w = 0; w < restart_after; w++) send_word(~words_in[w], w == 0);
    for (int w = 0; w < WORDS_IN; w++) send_word(words_in[w], w == 0);
    west_valid = 1'b0;
    west_sof = 1'b0;
    received = 0;
    while (received < WORDS_OUT) begin
      @(posedge core_clk);
      if (cycle - first_cycle > 60000) begin
        $display("CASE %s: time-out after %0d north words", name, received);
        errors++;
        return;
      end
      if (dec_valid && dec_ready) begin
        if (dec_data !== words_out[received]) begin
          if (errors < 20) $display("CASE %s: word %0d is %h, expected %h", name, received, dec_data, words_out[received]);
          errors++;
        end
        if (dec_status !== meta[2][0]) begin
          $display("CASE %s: status %b, expected %b", name, dec_status, meta[2][0]);
          errors++;
        end
        if (dec_last !== (received == WORDS_OUT - 1)) begin
          $display("CASE %s: dec_last %b on word %0d", name, dec_last, received);
          errors++;
        end
        received++;
        last_cycle = cycle;
      end
    end
    repeat (3) @(posedge core_clk);
    if (dut.u_sequencer.last_iterations !== meta[1][4:0]) begin
      $display("CASE %s: %0d iterations, expected %0d", name, dut.u_sequencer.last_iterations, meta[1]);
      errors++;
    end
    $display("CASE %s: %0d cycles from first word to last north word, %0d iterations", name,
             last_cycle - first_cycle, dut.u_sequencer.last_iterations);
  endtask

  // SEQUENCE
  initial begin
    string names;
    string name;
    int start;
    if (!$value$plusargs("cases=%s", names)) names = "clean,iter_a";
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("restart_after=%d", restart_after));
    repeat (4) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(start, i - 1);
        run_case(name);
        start = i + 1;
      end
    end
    $display("PORTS collisions %0d, longest wait for a group write %0d cycles", collisions, ready_wait_max);
    if (collisions != 0 || ready_wait_max > 3) errors++;
    $display("DISCARDED columns whose new decision differs from the stored one: %0d", discarded_changes);
    $display("LATENCY read to write: min %0d max %0d over %0d writes", latency_min, latency_max, latency_count);
    if (latency_count > 0 && (latency_min != 7 || latency_max != 7)) errors++;
    if (errors == 0) $display("PIPELINE PASS");
    else $display("PIPELINE FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("PIPELINE FAIL watchdog");
    $finish;
  end

endmodule
