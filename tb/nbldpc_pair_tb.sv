`timescale 1ns/1ps

module nbldpc_pair_tb;

  // SIZES AND CASES
  localparam int WORDS_IN = 576;
  localparam int WORDS_OUT = 126;
  localparam int CANDIDATES = 5;
  localparam int COPIES = 2;
  localparam logic [63:0] SENTINEL = 64'hA5C3_5A3C_96E1_1E69;
  localparam realtime FAB_HALF = 1.25;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_FRAMES = 8'h10;
  localparam logic [7:0] REG_LAST = 8'h18;

  // PORTS
  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [63:0] west_data = 64'd0;
  logic [1:0]  west_tag = 2'd0;
  logic        west_sof = 1'b0;
  logic        west_valid = 1'b0;
  wire  [63:0] east_data;
  wire  [1:0]  east_tag;
  wire         east_sof;
  wire         east_valid;
  wire  [63:0] dec_data [COPIES];
  wire         dec_valid [COPIES];
  logic        dec_ready [COPIES];
  wire         dec_last [COPIES];
  wire         dec_status [COPIES];
  wire         dec_idle [COPIES];
  logic        ahb_hsel [COPIES];
  logic [7:0]  ahb_haddr [COPIES];
  logic [1:0]  ahb_htrans [COPIES];
  logic        ahb_hwrite [COPIES];
  logic [31:0] ahb_hwdata [COPIES];
  logic        ahb_hready [COPIES];
  wire  [31:0] ahb_hrdata [COPIES];
  wire         ahb_hreadyout [COPIES];
  wire         ahb_hresp [COPIES];
  wire         irq [COPIES];
  wire  [15:0] scan_out;

  nbldpc_pair dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .west_data      (west_data),
    .west_tag       (west_tag),
    .west_sof       (west_sof),
    .west_valid     (west_valid),
    .east_data      (east_data),
    .east_tag       (east_tag),
    .east_sof       (east_sof),
    .east_valid     (east_valid),
    .dec0_data      (dec_data[0]),
    .dec0_valid     (dec_valid[0]),
    .dec0_ready     (dec_ready[0]),
    .dec0_last      (dec_last[0]),
    .dec0_status    (dec_status[0]),
    .dec0_idle      (dec_idle[0]),
    .dec1_data      (dec_data[1]),
    .dec1_valid     (dec_valid[1]),
    .dec1_ready     (dec_ready[1]),
    .dec1_last      (dec_last[1]),
    .dec1_status    (dec_status[1]),
    .dec1_idle      (dec_idle[1]),
    .ahb0_hsel      (ahb_hsel[0]),
    .ahb0_haddr     (ahb_haddr[0]),
    .ahb0_htrans    (ahb_htrans[0]),
    .ahb0_hwrite    (ahb_hwrite[0]),
    .ahb0_hsize     (3'd2),
    .ahb0_hwdata    (ahb_hwdata[0]),
    .ahb0_hready    (ahb_hready[0]),
    .ahb0_hrdata    (ahb_hrdata[0]),
    .ahb0_hreadyout (ahb_hreadyout[0]),
    .ahb0_hresp     (ahb_hresp[0]),
    .irq0           (irq[0]),
    .ahb1_hsel      (ahb_hsel[1]),
    .ahb1_haddr     (ahb_haddr[1]),
    .ahb1_htrans    (ahb_htrans[1]),
    .ahb1_hwrite    (ahb_hwrite[1]),
    .ahb1_hsize     (3'd2),
    .ahb1_hwdata    (ahb_hwdata[1]),
    .ahb1_hready    (ahb_hready[1]),
    .ahb1_hrdata    (ahb_hrdata[1]),
    .ahb1_hreadyout (ahb_hreadyout[1]),
    .ahb1_hresp     (ahb_hresp[1]),
    .irq1           (irq[1]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  real     period_ns = 0.941;
  realtime skew = 0.2;
  bit      clocks_on = 1'b0;
  longint  cycle = 0;
  bit      failed = 1'b0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s (core cycle %0d, %0t)", message, cycle, $realtime);
    $finish;
  endfunction

  // CLOCKS
  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    wait (clocks_on);
    #0.3;
    forever begin
      #(FAB_HALF) fab_clk = 1'b1;
      #(FAB_HALF) fab_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle++;

  // VECTORS
  // Copy 0 decodes a frame that needs one iteration, copy 1 one that needs two.
  string       case_name [COPIES] = '{"iter_a", "noisy_1"};
  logic [63:0] frame_in [COPIES][WORDS_IN];
  logic [63:0] frame_out [COPIES][WORDS_OUT];
  logic [31:0] frame_meta [COPIES][3];

  task automatic load_cases();
    for (int copy = 0; copy < COPIES; copy++) begin
      logic [63:0] words_in [WORDS_IN];
      logic [63:0] words_out [WORDS_OUT];
      logic [31:0] meta [3];
      foreach (words_in[i])
        words_in[i] = SENTINEL;
      foreach (words_out[i])
        words_out[i] = SENTINEL;
      foreach (meta[i])
        meta[i] = 32'hFFFF_FFFF;
      $readmemh({"tests/cases/", case_name[copy], ".in.hex"}, words_in);
      $readmemh({"tests/cases/", case_name[copy], ".out.hex"}, words_out);
      $readmemh({"tests/cases/", case_name[copy], ".meta.hex"}, meta);
      foreach (words_in[i])
        if (words_in[i] === SENTINEL)
          fail($sformatf("%s.in.hex has no line %0d", case_name[copy], i));
      foreach (words_out[i])
        if (words_out[i] === SENTINEL)
          fail($sformatf("%s.out.hex has no line %0d", case_name[copy], i));
      if (meta[0] != 8 || meta[2] > 1)
        fail($sformatf("%s.meta.hex is missing or not made with max_iterations 8", case_name[copy]));
      foreach (words_in[i])
        frame_in[copy][i] = words_in[i];
      foreach (words_out[i])
        frame_out[copy][i] = words_out[i];
      foreach (meta[i])
        frame_meta[copy][i] = meta[i];
    end
  endtask

  // EAST BUS
  // The bus crosses two forwarding registers, one in each copy, so the east port repeats the west port two cycles
  // later, whatever the tag. Inputs change shortly after the rising edge, so the falling edge sees what the next
  // rising edge takes.
  logic [67:0] west_history [2];   // valid, sof, tag, data
  int          east_checked = 0;

  always @(negedge core_clk) begin : east_check
    if (cycle > 3 && core_rst_n) begin
      if ({east_valid, east_sof, east_tag, east_data} !== west_history[1])
        fail($sformatf("east bus %b %b %h %h is not the west bus of two cycles earlier %b %b %h %h", east_valid,
                       east_sof, east_tag, east_data, west_history[1][67], west_history[1][66], west_history[1][65:64],
                       west_history[1][63:0]));
      east_checked++;
    end
    west_history[1] = west_history[0];
    west_history[0] = {west_valid, west_sof, west_tag, west_data};
  end

  // NORTH PORTS
  // Each copy's decoded port sees its own pattern of back-pressure while the frames are read out.
  int  words_seen [COPIES] = '{0, 0};
  bit  frame_done [COPIES] = '{1'b0, 1'b0};
  bit  stalls_on = 1'b0;

  always @(posedge core_clk) begin : north_ready
    #(skew);
    for (int copy = 0; copy < COPIES; copy++)
      dec_ready[copy] = !stalls_on || ((cycle * 7 + copy * 5) % 11) >= 3;
  end

  always @(negedge core_clk) begin : north_check
    for (int copy = 0; copy < COPIES; copy++) begin
      if (core_rst_n && dec_valid[copy] === 1'b1 && dec_ready[copy] === 1'b1) begin
        int word;
        word = words_seen[copy];
        if (word >= WORDS_OUT)
          fail($sformatf("copy %0d sends word %0d", copy, word));
        else if (dec_data[copy] !== frame_out[copy][word])
          fail($sformatf("copy %0d word %0d: dec_data %h, expected %h", copy, word, dec_data[copy],
                         frame_out[copy][word]));
        else if (dec_last[copy] !== (word == WORDS_OUT - 1))
          fail($sformatf("copy %0d word %0d: dec_last is %b", copy, word, dec_last[copy]));
        else if (dec_status[copy] !== frame_meta[copy][2][0])
          fail($sformatf("copy %0d word %0d: dec_status is %b", copy, word, dec_status[copy]));
        words_seen[copy] = word + 1;
        if (word == WORDS_OUT - 1)
          frame_done[copy] = 1'b1;
      end else if (core_rst_n && dec_valid[copy] !== 1'b0 && dec_valid[copy] !== 1'b1) begin
        fail($sformatf("copy %0d dec_valid is %b", copy, dec_valid[copy]));
      end
    end
  end

  // RESET SYMMETRY
  bit symmetric = 1'b0;

  always @(negedge core_clk) begin : idle_check
    if (symmetric && dec_idle[0] !== dec_idle[1])
      fail($sformatf("dec_idle %b on copy 0 and %b on copy 1 around the core reset", dec_idle[0], dec_idle[1]));
  end

  // AHB-LITE
  // One access on one copy's port: the address phase, then the data phase with HREADYOUT high.
  logic [31:0] read_data;
  logic [31:0] pending [COPIES];
  localparam logic [31:0] ENABLES [COPIES] = '{32'h2, 32'h5};

  task automatic ahb_access(int copy, bit write, logic [7:0] address, logic [31:0] data);
    @(posedge fab_clk);
    #(skew);
    ahb_hsel[copy] = 1'b1;
    ahb_htrans[copy] = 2'd2;
    ahb_hwrite[copy] = write;
    ahb_haddr[copy] = address;
    @(posedge fab_clk);
    #(skew);
    ahb_hsel[copy] = 1'b0;
    ahb_htrans[copy] = 2'd0;
    ahb_hwrite[copy] = 1'b0;
    ahb_hwdata[copy] = data;
    @(posedge fab_clk);
    if (ahb_hreadyout[copy] !== 1'b1 || ahb_hresp[copy] !== 1'b0)
      fail($sformatf("copy %0d answers HREADYOUT %b HRESP %b", copy, ahb_hreadyout[copy], ahb_hresp[copy]));
    read_data = ahb_hrdata[copy];
  endtask

  // A write of zero to a W1C register whose address phase waits one cycle on HREADY low, while the write data of the
  // transfer before it still stands on HWDATA. Only the cycle with HREADY high may start the transfer.
  task automatic waited_write(int copy, logic [7:0] address, logic [31:0] data_before);
    @(posedge fab_clk);
    #(skew);
    ahb_hready[copy] = 1'b0;
    ahb_hsel[copy] = 1'b1;
    ahb_htrans[copy] = 2'd2;
    ahb_hwrite[copy] = 1'b1;
    ahb_haddr[copy] = address;
    ahb_hwdata[copy] = data_before;
    @(posedge fab_clk);
    #(skew);
    ahb_hready[copy] = 1'b1;
    @(posedge fab_clk);
    #(skew);
    ahb_hsel[copy] = 1'b0;
    ahb_htrans[copy] = 2'd0;
    ahb_hwrite[copy] = 1'b0;
    ahb_hwdata[copy] = 32'd0;
    @(posedge fab_clk);
  endtask

  // A write to another slave on the same bus: HSEL stays low.
  task automatic deselected_write(int copy, logic [7:0] address, logic [31:0] data);
    @(posedge fab_clk);
    #(skew);
    ahb_htrans[copy] = 2'd2;
    ahb_hwrite[copy] = 1'b1;
    ahb_haddr[copy] = address;
    @(posedge fab_clk);
    #(skew);
    ahb_htrans[copy] = 2'd0;
    ahb_hwrite[copy] = 1'b0;
    ahb_hwdata[copy] = data;
    @(posedge fab_clk);
    #(skew);
    ahb_hwdata[copy] = 32'd0;
  endtask

  task automatic expect_register(int copy, logic [7:0] address, logic [31:0] expected);
    ahb_access(copy, 1'b0, address, 32'd0);
    if (read_data !== expected)
      fail($sformatf("copy %0d register %h reads %h, expected %h", copy, address, read_data, expected));
  endtask

  // IDLE
  task automatic wait_idle(string when);
    for (int waited = 0; !(dec_idle[0] === 1'b1 && dec_idle[1] === 1'b1); waited++) begin
      if (waited == 400)
        fail($sformatf("dec_idle does not rise on both copies %s", when));
      @(posedge core_clk);
    end
  endtask

  // INGRESS
  // The two frames share the west bus word by word, with a gap now and then, so that each copy must pick its own
  // tag out of the stream.
  task automatic send_frames();
    int next [COPIES] = '{0, 0};
    int copy = 0;
    int gap = 0;
    while (next[0] < WORDS_IN || next[1] < WORDS_IN) begin
      @(posedge core_clk);
      #(skew);
      gap = (gap + 1) % 7;
      if (gap == 6 || next[copy] >= WORDS_IN) begin
        west_valid = 1'b0;
        west_sof = 1'b0;
        west_data = {frame_in[copy][0][31:0], frame_in[copy][1][31:0]};
        west_tag = 2'd3;
      end else begin
        west_valid = 1'b1;
        west_tag = 2'(copy);
        west_sof = next[copy] == 0;
        west_data = frame_in[copy][next[copy]];
        next[copy]++;
      end
      copy = 1 - copy;
    end
    @(posedge core_clk);
    #(skew);
    west_valid = 1'b0;
    west_sof = 1'b0;
    west_tag = 2'd0;
    west_data = 64'd0;
  endtask

  // TEST
  initial begin : test
    void'($value$plusargs("period_ns=%f", period_ns));
    skew = period_ns * 0.2;
    for (int copy = 0; copy < COPIES; copy++) begin
      dec_ready[copy] = 1'b1;
      ahb_hsel[copy] = 1'b0;
      ahb_haddr[copy] = 8'd0;
      ahb_htrans[copy] = 2'd0;
      ahb_hwrite[copy] = 1'b0;
      ahb_hwdata[copy] = 32'd0;
      ahb_hready[copy] = 1'b1;
    end
    load_cases();
    clocks_on = 1'b1;

    // resets, then the configuration reaches both cores
    repeat (8) @(posedge fab_clk);
    #(skew);
    fab_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #(skew);
    core_rst_n = 1'b1;
    wait_idle("after the resets");

    // each copy answers with its own strap
    for (int copy = 0; copy < COPIES; copy++)
      expect_register(copy, REG_ID, {16'h4E42, 8'h01, 4'(CANDIDATES), 2'b00, 2'(copy)});
    ahb_access(0, 1'b1, REG_IRQ_ENABLE, 32'h1);

    // frames tagged 0 and 1 through the shared west bus
    stalls_on = 1'b1;
    send_frames();
    for (int waited = 0; !(frame_done[0] && frame_done[1]); waited++) begin
      if (waited == 8000)
        fail($sformatf("frames not read out: %0d and %0d words", words_seen[0], words_seen[1]));
      @(posedge core_clk);
    end
    stalls_on = 1'b0;

    // each copy counts its own frame, and only copy 0 has its interrupt enabled
    repeat (60) @(posedge fab_clk);
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_register(copy, REG_FRAMES, 32'd1);
      expect_register(copy, REG_LAST, {23'd0, frame_meta[copy][2][0], 3'd0, frame_meta[copy][1][4:0]});
    end
    if (irq[0] !== 1'b1 || irq[1] !== 1'b0)
      fail($sformatf("interrupts %b %b, expected 1 0", irq[0], irq[1]));
    if (east_checked < 2 * WORDS_IN)
      fail($sformatf("only %0d cycles of the east bus were checked", east_checked));

    // a transfer that waits on HREADY or goes to another slave leaves the pending status alone
    for (int copy = 0; copy < COPIES; copy++) begin
      ahb_access(copy, 1'b0, REG_IRQ_STATUS, 32'd0);
      pending[copy] = read_data;
      if (pending[copy][0] !== 1'b1)
        fail($sformatf("copy %0d has no frame event pending: %h", copy, pending[copy]));
      waited_write(copy, REG_IRQ_STATUS, 32'h7);
      deselected_write(copy, REG_IRQ_STATUS, 32'h7);
      expect_register(copy, REG_IRQ_STATUS, pending[copy]);
    end

    // each copy keeps its own interrupt enable
    for (int copy = 0; copy < COPIES; copy++)
      ahb_access(copy, 1'b1, REG_IRQ_ENABLE, ENABLES[copy]);
    for (int copy = 0; copy < COPIES; copy++)
      expect_register(copy, REG_IRQ_ENABLE, ENABLES[copy]);
    for (int copy = 0; copy < COPIES; copy++)
      if (irq[copy] !== ((pending[copy][2:0] & ENABLES[copy][2:0]) != 3'd0))
        fail($sformatf("copy %0d irq is %b with status %h and enable %h", copy, irq[copy], pending[copy],
                       ENABLES[copy]));
    for (int copy = 0; copy < COPIES; copy++)
      ahb_access(copy, 1'b1, REG_IRQ_STATUS, 32'h7);
    repeat (2) @(posedge fab_clk);
    if (irq[0] !== 1'b0 || irq[1] !== 1'b0)
      fail($sformatf("interrupts %b %b stay high after their status is cleared", irq[0], irq[1]));

    // fabric reset alone, with a read of both copies in the first cycle after it
    @(posedge fab_clk);
    #(skew);
    fab_rst_n = 1'b0;
    repeat (4) @(posedge fab_clk);
    #(skew);
    fab_rst_n = 1'b1;
    for (int copy = 0; copy < COPIES; copy++) begin
      ahb_hsel[copy] = 1'b1;
      ahb_htrans[copy] = 2'd2;
      ahb_haddr[copy] = REG_IRQ_ENABLE;
    end
    @(posedge fab_clk);
    #(skew);
    for (int copy = 0; copy < COPIES; copy++) begin
      ahb_hsel[copy] = 1'b0;
      ahb_htrans[copy] = 2'd0;
    end
    @(posedge fab_clk);
    for (int copy = 0; copy < COPIES; copy++)
      if (ahb_hrdata[copy] !== 32'd0 || ahb_hreadyout[copy] !== 1'b1)
        fail($sformatf("copy %0d reads IRQ_ENABLE %h after the fabric reset", copy, ahb_hrdata[copy]));
    for (int copy = 0; copy < COPIES; copy++)
      expect_register(copy, REG_ID, {16'h4E42, 8'h01, 4'(CANDIDATES), 2'b00, 2'(copy)});

    // core reset alone: both copies pass it through their own synchronizers, so they fall and rise idle together
    wait_idle("after the fabric reset alone");
    symmetric = 1'b1;
    @(posedge core_clk);
    #(skew);
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #(skew);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    wait_idle("after the core reset alone");
    repeat (4) @(posedge core_clk);
    symmetric = 1'b0;

    $display("INFO east bus checked in %0d cycles, %0d and %0d north words", east_checked, words_seen[0],
             words_seen[1]);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    #(50us);
    fail("watchdog");
  end

endmodule
