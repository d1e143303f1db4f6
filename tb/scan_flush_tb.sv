`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW = 64;             // bits that locate the delay of a chain
  localparam real PERIOD = 10.0;          // scan shift at 100 MHz on both clocks
  localparam real FAB_OFFSET = 3.0;

  // PORTS
  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire  [63:0] east_data;
  wire  [1:0]  east_tag;
  wire         east_sof;
  wire         east_valid;
  wire  [63:0] dec_data;
  wire         dec_valid;
  wire         dec_last;
  wire         dec_status;
  wire         dec_idle;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;

  nbldpc dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (1'b1),
    .fab_rst_n     (1'b1),
    .strap_id      (2'd0),
    .west_data     (64'd0),
    .west_tag      (2'd0),
    .west_sof      (1'b0),
    .west_valid    (1'b0),
    .east_data     (east_data),
    .east_tag      (east_tag),
    .east_sof      (east_sof),
    .east_valid    (east_valid),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b0),
    .dec_last      (dec_last),
    .dec_status    (dec_status),
    .dec_idle      (dec_idle),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SETTINGS
  int cycles = 0;
  int length [CHAINS];
  bit inverted [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < WINDOW || cycles > MAX_CYCLES) begin
      $display("SCAN setup FAIL: +cycles missing or outside %0d to %0d", WINDOW, MAX_CYCLES);
      $error("scan flush setup");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) ||
          length[chain] < 1 || length[chain] > cycles - WINDOW) begin
        $display("SCAN setup FAIL: chain %0d has no usable +length or +inverted", chain);
        $error("scan flush setup");
        $finish;
      end
    end
  end

  // PATTERNS
  // One 31-bit maximal-length sequence, started from a different seed on each chain.
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [30:0] state;
      state = 31'h1234567 + 31'(chain * 7919);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // CLOCKS
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #(PERIOD / 2 + FAB_OFFSET);
    forever #(PERIOD / 2) fab_clk = ~fab_clk;
  end

  // SHIFT
  // Each chain is sampled and driven at the falling edge of its clock, so bit k leaves the chain's output
  // after exactly length rising edges.
  int core_count = 0;
  int fab_count = 0;

  always @(negedge core_clk) begin
    if (core_count < cycles) begin
      for (int chain = 0; chain < 7; chain++) begin
        observed[chain][core_count] = scan_out[chain];
        scan_in[chain] = pattern[chain][core_count];
      end
      core_count++;
    end
  end

  always @(negedge fab_clk) begin
    if (fab_count < cycles) begin
      observed[7][fab_count] = scan_out[7];
      scan_in[7] = pattern[7][fab_count];
      fab_count++;
    end
  end

  // COMPARE
  function automatic int find_delay(int chain);
    for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
      bit match = 1'b1;
      for (int cycle = cycles - WINDOW; cycle < cycles && match; cycle++)
        match = observed[chain][cycle] === (pattern[chain][cycle - delay] ^ inverted[chain]);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int failed;
    failed = 0;
    wait (core_count == cycles && fab_count == cycles && cycles > 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int first_wrong;
      int delay;
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle]))
          unknown++;
        if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      end
      delay = find_delay(chain);
      if (wrong == 0 && delay == length[chain]) begin
        $display("SCAN chain %0d PASS delay %0d, %0d bits compared", chain, delay, cycles - length[chain]);
      end else begin
        failed++;
        $display("SCAN chain %0d FAIL %0d of %0d bits wrong (%0d unknown, first at cycle %0d), pattern seen %s",
                 chain, wrong, cycles - length[chain], unknown, first_wrong,
                 delay < 0 ? "at no delay" : $sformatf("after %0d cycles", delay));
      end
    end
    if (failed != 0)
      $error("scan flush failed on %0d chains", failed);
    $finish;
  end

endmodule
