`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real FAB_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int IDLE_TIMEOUT = 400;      // core cycles for the link reset and the configuration
  localparam int REPORT_LIMIT = 20;

  localparam logic [7:0] REG_CONFIG = 8'h04;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;

  // PORTS
  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic [1:0]  strap_id = 2'd1;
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
  logic        ahb_hready = 1'b1;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  nbldpc dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .strap_id      (strap_id),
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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // CHECKERS
  // Outputs are sampled at the falling edge of their clock, once settled. The north and AHB outputs are
  // checked from the end of their domain's reset, east_valid from the first core edge.
  bit core_checked = 1'b0;
  bit fab_checked = 1'b0;
  bit read_data_phase = 1'b0;
  int failures = 0;
  string phase = "start";

  function automatic void report_unknown(string name, logic [31:0] value);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("RESET_X FAIL %0.3f ns %s: %s is %b", $realtime, phase, name, value);
  endfunction

  always @(negedge core_clk) begin
    if (core_checked) begin
      if ($isunknown(dec_valid)) report_unknown("dec_valid", 32'(dec_valid));
      if ($isunknown(dec_last)) report_unknown("dec_last", 32'(dec_last));
      if ($isunknown(dec_status)) report_unknown("dec_status", 32'(dec_status));
      if ($isunknown(dec_idle)) report_unknown("dec_idle", 32'(dec_idle));
    end
  end

  int core_edges = 0;

  always @(posedge core_clk) core_edges++;

  always @(negedge core_clk) begin
    if (core_edges > 0 && $isunknown(east_valid)) report_unknown("east_valid", 32'(east_valid));
  end

  always @(negedge fab_clk) begin
    if (fab_checked) begin
      if ($isunknown(irq)) report_unknown("irq", 32'(irq));
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 32'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", 32'(ahb_hresp));
      if ($isunknown(ahb_hrdata)) report_unknown(read_data_phase ? "ahb_hrdata (read)" : "ahb_hrdata", ahb_hrdata);
    end
  end

  // RESETS
  // The core reset is asynchronous at the pin. The fabric reset is released just after a fabric edge, as the
  // system does.
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_pulse();
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b0;
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
  endtask

  // The synchronized core reset ends two core cycles after the pin.
  task automatic after_core_reset();
    repeat (3) @(posedge core_clk);
    #0.1;
    core_checked = 1'b1;
  endtask

  // AHB-LITE MASTER
  task automatic ahb_transfer(bit write, logic [7:0] address, logic [31:0] data);
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    read_data_phase = !write;
    @(posedge fab_clk);
    #0.1;
    read_data_phase = 1'b0;
  endtask

  task automatic read_registers();
    for (int offset = 0; offset < 32; offset += 4)
      ahb_transfer(1'b0, 8'(offset), 32'd0);
  endtask

  // INGRESS
  task automatic send_words(int count, bit start);
    for (int word = 0; word < count; word++) begin
      @(posedge core_clk);
      #0.1;
      west_valid = 1'b1;
      west_sof = start && word == 0;
      west_tag = strap_id;
      west_data = {16'h8421, 16'h0f0f, 16'h7531, 16'(word)};
    end
    @(posedge core_clk);
    #0.1;
    west_valid = 1'b0;
    west_sof = 1'b0;
  endtask

  task automatic wait_idle();
    int cycles = 0;
    while (dec_idle !== 1'b1) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > IDLE_TIMEOUT) begin
        failures++;
        $display("RESET_X FAIL %0.3f ns %s: dec_idle not high within %0d core cycles", $realtime, phase,
                 IDLE_TIMEOUT);
        return;
      end
    end
    $display("RESET_X %0.3f ns %s: dec_idle high after %0d core cycles", $realtime, phase, cycles);
  endtask

  // SEQUENCES
  // both: both resets from the unknown start, then each alone in mid-traffic.
  // core_first, fab_first: from the unknown start, one domain is reset and runs alone, then the other is reset.
  // The skip switch leaves one reset out, to see the check fail.
  string order = "both";
  string skip = "none";

  initial begin
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("skip=%s", skip));
    $display("RESET_X order %s skip %s", order, skip);

    phase = {order, " start"};
    case (order)
      "both": begin
        fork
          if (skip != "core") core_reset_pulse();
          if (skip != "fab") fab_reset_pulse();
        join
      end
      "core_first": begin
        if (skip != "core") core_reset_pulse();
        repeat (40) @(posedge core_clk);
        if (skip != "fab") fab_reset_pulse();
      end
      "fab_first": begin
        if (skip != "fab") fab_reset_pulse();
        repeat (16) @(posedge fab_clk);
        if (skip != "core") core_reset_pulse();
      end
      default: begin
        failures++;
        $display("RESET_X FAIL unknown order %s", order);
      end
    endcase
    @(posedge fab_clk);
    #0.1;
    fab_checked = 1'b1;
    after_core_reset();

    phase = {order, " after reset"};
    read_registers();
    wait_idle();
    read_registers();

    // mid-traffic resets, each alone
    phase = {order, " traffic"};
    ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h7);
    ahb_transfer(1'b1, REG_CONFIG, 32'h2);
    wait_idle();
    send_words(3, 1'b0);
    send_words(24, 1'b1);

    phase = {order, " core reset alone"};
    core_reset_pulse();
    read_registers();
    wait_idle();
    send_words(2, 1'b0);
    repeat (60) @(posedge core_clk);
    read_registers();

    phase = {order, " fabric reset alone"};
    fab_reset_pulse();
    read_registers();
    wait_idle();
    read_registers();
    repeat (20) @(posedge fab_clk);

    if (failures == 0) begin
      $display("RESET_X PASS %s at %0.3f ns", order, $realtime);
    end else begin
      $display("RESET_X FAIL %s: %0d unknown samples", order, failures);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
