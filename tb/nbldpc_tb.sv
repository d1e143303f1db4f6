`timescale 1ns/1ps

module nbldpc_tb;

  // SIZES AND CASES
  localparam int WORDS_IN = 576;
  localparam int WORDS_OUT = 126;
  localparam int CANDIDATES = 5;
  localparam int CASES = 16;
  localparam int RECORDS = 64;
  localparam int QUEUE = 4;

  localparam int CLEAN = 0;
  localparam int ITER_A = 1;
  localparam int ITER_B = 2;
  localparam int NOISY_0 = 3;
  localparam int FAIL = 7;
  localparam int CAP2 = 8;
  localparam int CAP2_FULL = 9;
  localparam int STOP_SLOT0 = 10;
  localparam int STOP_COL0 = 13;
  localparam int ZERO_ITER = 14;
  localparam int ZERO_LLR = 15;

  localparam logic [63:0] SENTINEL = 64'hA5C3_5A3C_96E1_1E69;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_FRAMES = 8'h10;
  localparam logic [7:0] REG_ERRORS = 8'h14;
  localparam logic [7:0] REG_LAST = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h1C;

  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_BUSY = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;

  // INGRESS STATES AND OUTCOMES
  localparam int ING_IDLE = 0;
  localparam int ING_LOAD = 1;
  localparam int ING_DROP = 2;

  localparam int SOF_NONE = 0;
  localparam int SOF_ACCEPT = 1;
  localparam int SOF_DROP = 2;
  localparam int SOF_RESTART = 3;

  localparam int EXPECT_ACCEPT = 1;
  localparam int EXPECT_DROP = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;

  // PORTS
  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [1:0]  strap_id = 2'd0;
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
  logic        dec_ready = 1'b0;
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

  // RUN CONTROL
  string   test_name = "";
  int      seed = 1;
  bit      failed = 1'b0;
  longint  cyc = 0;                 // core cycles
  longint  fab_cyc = 0;             // fabric cycles
  real     period_ns = 0.941;
  realtime core_high = 0.470;
  realtime core_low = 0.471;
  realtime core_skew = 0.188;
  bit      timing_ready = 1'b0;

  localparam realtime FAB_PHASE = 0.613;
  localparam realtime FAB_HALF = 1.25;
  localparam realtime FAB_SKEW = 0.6;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (core cycle %0d, fabric cycle %0d, %0t)", test_name, message, cyc, fab_cyc,
             $realtime);
    $finish;
  endfunction

  function automatic void bench_error(string message);
    fail({"bench error: ", message});
  endfunction

  // CLOCKS
  initial begin : core_clock
    wait (timing_ready);
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    #(FAB_PHASE);
    forever begin
      fab_clk = 1'b1;
      #(FAB_HALF) fab_clk = 1'b0;
      #(FAB_HALF);
    end
  end

  // VECTORS
  string      case_name [CASES];
  logic [63:0] case_in [CASES][WORDS_IN];
  logic [63:0] case_out [CASES][WORDS_OUT];
  int         case_max [CASES];
  int         case_iter [CASES];
  bit         case_conv [CASES];

  function automatic void name_cases();
    case_name[0] = "clean";
    case_name[1] = "iter_a";
    case_name[2] = "iter_b";
    case_name[3] = "noisy_0";
    case_name[4] = "noisy_1";
    case_name[5] = "noisy_2";
    case_name[6] = "noisy_3";
    case_name[7] = "fail";
    case_name[8] = "cap2";
    case_name[9] = "cap2_full";
    case_name[10] = "stop_slot0";
    case_name[11] = "stop_slot1";
    case_name[12] = "stop_slot2";
    case_name[13] = "stop_col0";
    case_name[14] = "zero_iter";
    case_name[15] = "zero_llr";
  endfunction

  task automatic load_case(int c);
    logic [63:0] words_in [WORDS_IN];
    logic [63:0] words_out [WORDS_OUT];
    logic [31:0] meta [3];
    string base;
    base = {"tests/cases/", case_name[c]};
    foreach (words_in[i])
      words_in[i] = SENTINEL;
    foreach (words_out[i])
      words_out[i] = SENTINEL;
    foreach (meta[i])
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".in.hex"}, words_in);
    $readmemh({base, ".out.hex"}, words_out);
    $readmemh({base, ".meta.hex"}, meta);
    foreach (words_in[i])
      if (words_in[i] === SENTINEL)
        fail($sformatf("%s.in.hex is missing or has no line %0d", base, i));
    foreach (words_out[i])
      if (words_out[i] === SENTINEL)
        fail($sformatf("%s.out.hex is missing or has no line %0d", base, i));
    if (meta[0] > 31 || meta[1] > meta[0] || meta[2] > 1 || (meta[2] == 0 && meta[1] != meta[0]))
      fail($sformatf("%s.meta.hex is missing or malformed (%h %h %h)", base, meta[0], meta[1], meta[2]));
    foreach (words_in[i])
      case_in[c][i] = words_in[i];
    foreach (words_out[i])
      case_out[c][i] = words_out[i];
    case_max[c] = int'(meta[0]);
    case_iter[c] = int'(meta[1]);
    case_conv[c] = meta[2][0];
    $display("INFO case %s max_iterations %0d iterations %0d converged %0d", case_name[c], case_max[c],
             case_iter[c], case_conv[c]);
  endtask

  // A case's vectors hold for this cap if it was made with it, or if it converged no later.
  function automatic bit case_fits(int c, int cap);
    return cap == case_max[c] || (case_conv[c] && cap >= case_iter[c]);
  endfunction

  // CORE-SIDE MODEL
  int     rst_low = 0;              // core cycles with core_rst_n low, 0 when high
  int     rst_high = 0;             // core cycles since core_rst_n rose
  int     rst_age = 0;              // core cycles since core_rst_n last fell
  int     reset_lag = 4;            // rst_age at which the reset has acted
  bit     core_seen_reset = 1'b0;

  int     ing_state = ING_IDLE;
  int     ing_count = 0;
  int     ing_case = 0;
  int     ing_cap = 8;
  longint ing_accept = 0;
  longint accept_cyc = -100;
  int     sof_outcome = SOF_NONE;
  int     sof_count = 0;
  int     tb_case = -1;             // case and word of the ingress word on the bus
  int     tb_word = -1;

  int     q_case [QUEUE];
  int     q_cap [QUEUE];
  longint q_accept [QUEUE];
  longint q_first [QUEUE];
  int     q_head = 0;
  int     q_count = 0;
  int     out_word = 0;
  bit     hold_pending = 1'b0;
  logic [63:0] hold_data;
  logic   hold_last;
  logic   hold_status;

  int     rec_case [RECORDS];
  longint rec_accept [RECORDS];
  longint rec_first [RECORDS];
  longint rec_last [RECORDS];
  int     rec_count = 0;

  int     m_frames = 0;
  int     m_not_converged = 0;
  int     m_busy = 0;
  int     m_stray = 0;
  int     m_restarts = 0;
  int     m_last_iter = 0;
  bit     m_last_conv = 1'b0;
  bit     m_last_known = 1'b1;
  int     done_total = 0;
  int     words_total = 0;
  int     core_resets = 0;
  bit     last_pairs [32][2];       // iterations and result of every frame read out, and the reset value

  logic [63:0] west_prev_data;
  logic [1:0]  west_prev_tag;
  logic        west_prev_sof;
  logic        west_prev_valid;

  // FABRIC-SIDE MODEL
  int       frst_low = 0;
  bit       fab_seen_reset = 1'b0;
  int       fab_config = 8;
  int       core_cap = 8;           // cap the core takes at the next accepted frame
  logic [2:0] irq_en = 3'b000;
  logic [2:0] m_irq = 3'b000;
  logic [2:0] irq_unsure = 3'b000;
  bit       events_unsure = 1'b0;   // set around resets, where events may be lost with the link
  bit       irq_watch = 1'b0;
  longint   irq_model_at = 0;       // fabric cycle of the last change of the expected interrupt
  realtime  event_at = 0;           // time of the core edge that takes the last event's cause
  int       event_total = 0;

  function automatic int sat(int value, int limit);
    return value >= limit ? limit : value + 1;
  endfunction

  // An event is never reported once the fabric is in reset. Near a reset it may or may not be.
  function automatic void raise_event(int index);
    irq_model_at = fab_cyc;
    event_at = $realtime + core_high;
    event_total++;
    if (fab_rst_n !== 1'b1)
      return;
    if (events_unsure)
      irq_unsure[index] = 1'b1;
    else
      m_irq[index] = 1'b1;
  endfunction

  function automatic void start_load();
    if (tb_word != 0)
      bench_error($sformatf("frame start with word %0d of case %0d", tb_word, tb_case));
    ing_state = ING_LOAD;
    ing_count = 1;
    ing_case = tb_case;
    ing_cap = core_cap;
    ing_accept = cyc;
  endfunction

  function automatic void ingress_word();
    words_total++;
    if (west_sof) begin
      sof_count++;
      if (ing_state == ING_LOAD) begin
        m_restarts = sat(m_restarts, 255);
        raise_event(2);
        sof_outcome = SOF_RESTART;
        start_load();
      end else if (dec_idle === 1'b1) begin
        sof_outcome = SOF_ACCEPT;
        accept_cyc = cyc;
        start_load();
      end else begin
        m_busy = sat(m_busy, 255);
        raise_event(2);
        sof_outcome = SOF_DROP;
        ing_state = ING_DROP;
        ing_count = 1;
      end
    end else begin
      case (ing_state)
        ING_LOAD: begin
          if (tb_case != ing_case || tb_word != ing_count)
            bench_error($sformatf("word %0d of case %0d inside a load of case %0d at word %0d", tb_word, tb_case,
                                  ing_case, ing_count));
          ing_count++;
          if (ing_count == WORDS_IN) begin
            if (!case_fits(ing_case, ing_cap))
              bench_error($sformatf("case %s sent with max_iterations %0d", case_name[ing_case], ing_cap));
            if (q_count == QUEUE)
              bench_error("expected-frame queue overflow");
            q_case[(q_head + q_count) % QUEUE] = ing_case;
            q_cap[(q_head + q_count) % QUEUE] = ing_cap;
            q_accept[(q_head + q_count) % QUEUE] = ing_accept;
            q_first[(q_head + q_count) % QUEUE] = -1;
            q_count++;
            ing_state = ING_IDLE;
          end
        end
        ING_DROP: begin
          ing_count++;
          if (ing_count == WORDS_IN)
            ing_state = ING_IDLE;
        end
        default: begin
          m_stray = sat(m_stray, 255);
          raise_event(2);
        end
      endcase
    end
  endfunction

  function automatic void frame_done();
    int c;
    c = q_case[q_head];
    m_frames = sat(m_frames, 65535);
    if (!case_conv[c])
      m_not_converged = sat(m_not_converged, 65535);
    m_last_iter = case_iter[c];
    m_last_conv = case_conv[c];
    m_last_known = 1'b1;
    last_pairs[case_iter[c]][case_conv[c]] = 1'b1;
    raise_event(0);
    if (!case_conv[c])
      raise_event(1);
    if (rec_count < RECORDS) begin
      rec_case[rec_count] = c;
      rec_accept[rec_count] = q_accept[q_head];
      rec_first[rec_count] = q_first[q_head];
      rec_last[rec_count] = cyc;
      rec_count++;
    end
    $display("INFO frame %s done: accepted at cycle %0d, first word at %0d, last word at %0d", case_name[c],
             q_accept[q_head], q_first[q_head], cyc);
    q_head = (q_head + 1) % QUEUE;
    q_count--;
    out_word = 0;
    done_total++;
  endfunction

  function automatic void core_reset_flush();
    if (q_count != 0 || ing_state == ING_LOAD)
      $display("INFO core reset drops %0d pending frame(s), load state %0d, %0d words read out", q_count,
               ing_state, out_word);
    q_count = 0;
    out_word = 0;
    hold_pending = 1'b0;
    ing_state = ING_IDLE;
    ing_count = 0;
    m_frames = 0;
    m_not_converged = 0;
    m_busy = 0;
    m_stray = 0;
    m_restarts = 0;
    m_last_known = 1'b0;
    core_resets++;
  endfunction

  // CORE-SIDE CHECKS
  // Inputs change a fraction of a cycle after the rising edge, so the falling edge sees exactly what the
  // next rising edge takes.
  always @(negedge core_clk) begin : core_monitor
    bit own;
    int c;
    cyc++;

    if (!core_rst_n) begin
      if (rst_low == 0)
        rst_age = 0;
      rst_low++;
      rst_high = 0;
    end else begin
      if (rst_low != 0 || rst_high != 0)
        rst_high++;
      rst_low = 0;
    end
    if (rst_age < 1000)
      rst_age++;

    // Through its synchronizer the reset acts on the third edge after the fall, however short the pulse. With
    // test_mode high it acts on the first.
    if (rst_age == reset_lag) begin
      core_reset_flush();
      core_seen_reset = 1'b1;
    end

    // forwarding register
    if (cyc >= 2) begin
      if (east_valid !== west_prev_valid || east_tag !== west_prev_tag || east_sof !== west_prev_sof ||
          east_data !== west_prev_data)
        fail($sformatf("east bus %b %h %b %h is not the west bus of one cycle earlier %b %h %b %h", east_valid,
                       east_tag, east_sof, east_data, west_prev_valid, west_prev_tag, west_prev_sof,
                       west_prev_data));
    end
    west_prev_data = west_data;
    west_prev_tag = west_tag;
    west_prev_sof = west_sof;
    west_prev_valid = west_valid;

    // reset behaviour of the north port
    if (rst_low >= reset_lag) begin
      if (dec_valid !== 1'b0)
        fail($sformatf("dec_valid is %b %0d cycles into the core reset", dec_valid, rst_low));
      if (dec_idle !== 1'b0)
        fail($sformatf("dec_idle is %b %0d cycles into the core reset", dec_idle, rst_low));
    end
    if (core_seen_reset && rst_age >= reset_lag && rst_high >= 1 && rst_high <= 3 && dec_idle !== 1'b0)
      fail($sformatf("dec_idle is %b %0d cycles after the core reset ends", dec_idle, rst_high));

    // ingress
    own = west_valid === 1'b1 && west_tag === strap_id;
    if (own && core_seen_reset) begin
      if ((rst_age >= 1 && rst_age <= 3) || (rst_high >= 1 && rst_high <= 4))
        bench_error("own ingress word on an edge of the core reset");
      else if (rst_low == 0)
        ingress_word();
    end
    if (core_seen_reset && rst_low == 0 && (ing_state == ING_LOAD || q_count > 0) && cyc >= accept_cyc + 2 &&
        dec_idle !== 1'b0)
      fail($sformatf("dec_idle is %b while a frame is loaded, decoded or read out", dec_idle));

    // north port
    if (core_seen_reset && rst_low < reset_lag) begin
      if (rst_low == 0 && rst_age > reset_lag && hold_pending) begin
        if (dec_valid !== 1'b1)
          fail("dec_valid fell while dec_ready was low");
        else if (dec_data !== hold_data || dec_last !== hold_last || dec_status !== hold_status)
          fail($sformatf("north word changed while stalled: %h %b %b became %h %b %b", hold_data, hold_last,
                         hold_status, dec_data, dec_last, dec_status));
      end
      if (dec_valid !== 1'b0) begin
        if (dec_valid !== 1'b1)
          fail($sformatf("dec_valid is %b", dec_valid));
        if (q_count == 0)
          fail($sformatf("dec_valid high with no frame due (data %h last %b status %b)", dec_data, dec_last,
                         dec_status));
        c = q_case[q_head];
        if (q_first[q_head] < 0)
          q_first[q_head] = cyc;
        if (dec_ready === 1'b1) begin
          if (dec_data !== case_out[c][out_word])
            fail($sformatf("frame %s word %0d: dec_data expected %h seen %h", case_name[c], out_word,
                           case_out[c][out_word], dec_data));
          if (dec_last !== (out_word == WORDS_OUT - 1))
            fail($sformatf("frame %s word %0d: dec_last expected %0d seen %b", case_name[c], out_word,
                           out_word == WORDS_OUT - 1, dec_last));
          if (dec_status !== case_conv[c])
            fail($sformatf("frame %s word %0d: dec_status expected %0d seen %b", case_name[c], out_word,
                           case_conv[c], dec_status));
          out_word++;
          if (out_word == WORDS_OUT)
            frame_done();
        end
      end
      hold_pending = dec_valid === 1'b1 && dec_ready !== 1'b1;
      hold_data = dec_data;
      hold_last = dec_last;
      hold_status = dec_status;
    end
  end

  // FABRIC-SIDE CHECKS
  always @(negedge fab_clk) begin : fab_monitor
    logic expected;
    fab_cyc++;
    if (!fab_rst_n)
      frst_low++;
    else
      frst_low = 0;
    if (frst_low >= 2)
      fab_seen_reset = 1'b1;
    if (fab_seen_reset) begin
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (frst_low >= 2 && irq !== 1'b0)
        fail($sformatf("irq is %b %0d cycles into the fabric reset", irq, frst_low));
      // The status link lags the core, so the model is trusted only once it has been still for a while.
      if (irq_watch && fab_rst_n && (irq_unsure & irq_en) == 3'b000 && fab_cyc > irq_model_at + 24) begin
        expected = |(m_irq & irq_en);
        if (irq !== expected)
          fail($sformatf("irq is %b, expected %b from status %b and enable %b", irq, expected, m_irq, irq_en));
      end
    end
  end

  // NORTH READY
  int ready_mode = READY_HIGH;
  int ready_pct = 50;

  initial begin : ready_driver
    wait (timing_ready);
    forever begin
      @(posedge core_clk);
      #(core_skew);
      case (ready_mode)
        READY_HIGH: dec_ready = 1'b1;
        READY_RANDOM: dec_ready = $urandom_range(99) < ready_pct;
        READY_LOW: dec_ready = 1'b0;
        default: dec_ready = ~dec_ready;
      endcase
    end
  end

  // COMMAND SERVERS
  // A timed task is compiled into every place that calls it, so each timed step below runs in one server
  // process and the test sequences only post commands to it. This keeps the build short.
  localparam int CMD_NONE = 0;
  localparam int CMD_SEND_WORDS = 1;
  localparam int CMD_IDLE = 2;
  localparam int CMD_WAIT_IDLE = 3;
  localparam int CMD_START_FRAME = 4;
  localparam int CMD_SOF_BURST = 5;
  localparam int CMD_WAIT_DONE = 6;
  localparam int CMD_WAIT_WORDS = 7;
  localparam int CMD_WAIT_VALID = 8;
  localparam int CMD_CORE_RESET = 9;
  localparam int CMD_FOREIGN_FRAME = 10;
  localparam int CMD_PACED_WORDS = 11;
  localparam int CMD_STRAY_WORDS = 12;

  localparam int CMD_WRITE = 1;
  localparam int CMD_READ = 2;
  localparam int CMD_SETTLE = 3;
  localparam int CMD_CHECK_REGS = 4;
  localparam int CMD_FAB_RESET = 5;
  localparam int CMD_POLL_LAST = 6;

  int          core_cmd = CMD_NONE;
  int          core_arg [6];
  int          fab_cmd = CMD_NONE;
  int          fab_arg [4];
  logic [31:0] fab_result;
  string       fab_where = "";

  function automatic void core_post(int cmd, int a0, int a1, int a2, int a3, int a4, int a5);
    core_arg[0] = a0;
    core_arg[1] = a1;
    core_arg[2] = a2;
    core_arg[3] = a3;
    core_arg[4] = a4;
    core_arg[5] = a5;
    core_cmd = cmd;
  endfunction

  task automatic core_wait();
    wait (core_cmd == CMD_NONE);
  endtask

  task automatic core_do(int cmd, int a0, int a1, int a2, int a3, int a4, int a5);
    core_post(cmd, a0, a1, a2, a3, a4, a5);
    core_wait();
  endtask

  task automatic fab_do(int cmd, int a0, int a1, int a2, int a3);
    fab_arg[0] = a0;
    fab_arg[1] = a1;
    fab_arg[2] = a2;
    fab_arg[3] = a3;
    fab_cmd = cmd;
    wait (fab_cmd == CMD_NONE);
  endtask

  // INGRESS DRIVER
  function automatic logic [1:0] other_tag();
    logic [1:0] tag;
    tag = 2'($urandom_range(3));
    if (tag == strap_id)
      tag = tag + 2'd1;
    return tag;
  endfunction

  function automatic void put_idle();
    west_valid = 1'b0;
    west_tag = 2'($urandom_range(3));
    west_sof = 1'($urandom_range(1));
    west_data = {$urandom, $urandom};
    tb_case = -1;
    tb_word = -1;
  endfunction

  function automatic void put_foreign();
    west_valid = 1'b1;
    west_tag = other_tag();
    west_sof = $urandom_range(9) == 0;
    west_data = {$urandom, $urandom};
    tb_case = -1;
    tb_word = -1;
  endfunction

  function automatic void put_own(int c, int w, bit sof);
    west_valid = 1'b1;
    west_tag = strap_id;
    west_sof = sof;
    west_data = case_in[c][w];
    tb_case = c;
    tb_word = w;
  endfunction

  function automatic void put_filler(int foreign_pct);
    if ($urandom_range(99) < foreign_pct)
      put_foreign();
    else
      put_idle();
  endfunction

  // Every step drives the bus a fraction of a cycle after a rising edge and holds it for that cycle. A step
  // that waits for dec_idle returns in a cycle whose bus slot is still free.
  initial begin : core_server
    int waited;
    wait (timing_ready);
    forever begin
      wait (core_cmd != CMD_NONE);
      waited = 0;
      case (core_cmd)
        CMD_SEND_WORDS: begin
          // case, first word, count, sof on the first, gap percentage, foreign percentage
          for (int w = core_arg[1]; w < core_arg[1] + core_arg[2]; w++) begin
            while ($urandom_range(99) < core_arg[4]) begin
              @(posedge core_clk);
              #(core_skew);
              put_filler(core_arg[5]);
            end
            @(posedge core_clk);
            #(core_skew);
            put_own(core_arg[0], w, core_arg[3] != 0 && w == core_arg[1]);
          end
          @(posedge core_clk);
          #(core_skew);
          put_idle();
        end
        CMD_IDLE: begin
          repeat (core_arg[0]) begin
            @(posedge core_clk);
            #(core_skew);
            put_idle();
          end
        end
        CMD_WAIT_IDLE, CMD_START_FRAME: begin
          // case, wait for dec_idle, expected outcome of the start (start only)
          if (core_cmd == CMD_WAIT_IDLE || core_arg[1] != 0) begin
            forever begin
              @(posedge core_clk);
              #(core_skew);
              if (dec_idle === 1'b1)
                break;
              put_idle();
              waited++;
              if (waited > 40000)
                fail($sformatf("dec_idle did not rise within 40000 cycles (frames due %0d, words out %0d)",
                               q_count, out_word));
            end
          end else begin
            @(posedge core_clk);
            #(core_skew);
          end
          if (core_cmd == CMD_START_FRAME) begin
            put_own(core_arg[0], 0, 1'b1);
            sof_outcome = SOF_NONE;
            @(negedge core_clk);
            #(0.01);
            if (core_arg[2] == EXPECT_ACCEPT && sof_outcome != SOF_ACCEPT)
              fail($sformatf("frame %s was not accepted (outcome %0d, dec_idle %b)", case_name[core_arg[0]],
                             sof_outcome, dec_idle));
            if (core_arg[2] == EXPECT_DROP && sof_outcome != SOF_DROP)
              bench_error($sformatf("frame %s was meant to meet a busy instance (outcome %0d)",
                                    case_name[core_arg[0]], sof_outcome));
          end
        end
        CMD_SOF_BURST: begin
          // case, count: first words with west_sof on consecutive cycles
          repeat (core_arg[1]) begin
            @(posedge core_clk);
            #(core_skew);
            put_own(core_arg[0], 0, 1'b1);
          end
        end
        CMD_WAIT_DONE, CMD_WAIT_WORDS, CMD_WAIT_VALID: begin
          // words or 0, timeout
          forever begin
            if (core_cmd == CMD_WAIT_DONE && q_count == 0 && ing_state != ING_LOAD)
              break;
            if (core_cmd == CMD_WAIT_WORDS && out_word >= core_arg[0])
              break;
            if (core_cmd == CMD_WAIT_VALID && dec_valid === 1'b1)
              break;
            @(posedge core_clk);
            #(core_skew);
            put_idle();
            waited++;
            if (waited > core_arg[1])
              fail($sformatf("north port stuck for %0d cycles (command %0d, frames due %0d, words out %0d, %s%b)",
                             core_arg[1], core_cmd, q_count, out_word, "dec_valid ", dec_valid));
          end
        end
        CMD_CORE_RESET: begin
          // cycles, case, first word and count of own words sent deep inside the reset
          $display("INFO core reset for %0d cycle(s)", core_arg[0]);
          events_unsure = 1'b1;
          @(posedge core_clk);
          #(core_skew);
          put_idle();
          core_rst_n = 1'b0;
          for (int i = 1; i < core_arg[0]; i++) begin
            @(posedge core_clk);
            #(core_skew);
            if (core_arg[3] > waited && i >= 6 && i < core_arg[0] - 2) begin
              put_own(core_arg[1], core_arg[2] + waited, 1'b0);
              waited++;
            end else begin
              put_idle();
            end
          end
          if (waited != core_arg[3])
            bench_error("core reset too short for the words inside it");
          @(posedge core_clk);
          #(core_skew);
          put_idle();
          core_rst_n = 1'b1;
          repeat (6) begin
            @(posedge core_clk);
            #(core_skew);
            put_idle();
          end
        end
        CMD_FOREIGN_FRAME: begin
          // case sent whole under another tag, with gaps
          begin
            logic [1:0] tag;
            tag = other_tag();
            for (int w = 0; w < WORDS_IN; w++) begin
              if ($urandom_range(3) == 0) begin
                @(posedge core_clk);
                #(core_skew);
                put_filler(50);
              end
              @(posedge core_clk);
              #(core_skew);
              west_valid = 1'b1;
              west_tag = tag;
              west_sof = w == 0;
              west_data = case_in[core_arg[0]][w];
              tb_case = -1;
              tb_word = -1;
            end
            @(posedge core_clk);
            #(core_skew);
            put_idle();
          end
        end
        CMD_PACED_WORDS: begin
          // case, pause offset, foreign percentage: words 1 to 575 after a start
          // The last word of each group follows that of the group before by six cycles plus a pause, so pass 0,
          // which issues a group in six cycles, waits for every group and then pauses for exactly that long.
          // The pause at the start of block column b is (b + offset) mod 8 cycles, which moves the hazards
          // across a block-column boundary onto other stages of the in-flight merge.
          int spacing;
          for (int g = 0; g < WORDS_IN / 3; g++) begin
            spacing = g == 0 ? 2 : 6 + (g % 8 == 0 ? (g / 8 + core_arg[1]) % 8 : 0);
            for (int i = spacing; i > 0; i--) begin
              @(posedge core_clk);
              #(core_skew);
              if (i <= 3 && 3 * g + 3 - i >= 1)
                put_own(core_arg[0], 3 * g + 3 - i, 1'b0);
              else
                put_filler(core_arg[2]);
            end
          end
          @(posedge core_clk);
          #(core_skew);
          put_idle();
        end
        CMD_STRAY_WORDS: begin
          // count, wait for the frames due first: own words with no frame open, one in every cycle
          while (core_arg[1] != 0 && q_count != 0) begin
            @(posedge core_clk);
            #(core_skew);
            put_own(CLEAN, waited % WORDS_IN, 1'b0);
            waited++;
            if (waited > 40000)
              fail($sformatf("frames still due after 40000 cycles (frames due %0d, words out %0d)", q_count,
                             out_word));
          end
          repeat (core_arg[0]) begin
            @(posedge core_clk);
            #(core_skew);
            put_own(CLEAN, waited % WORDS_IN, 1'b0);
            waited++;
          end
          @(posedge core_clk);
          #(core_skew);
          put_idle();
        end
        default: bench_error($sformatf("unknown core command %0d", core_cmd));
      endcase
      core_cmd = CMD_NONE;
    end
  end

  task automatic send_words(int c, int first, int count, bit sof, int gap_pct, int foreign_pct);
    core_do(CMD_SEND_WORDS, c, first, count, int'(sof), gap_pct, foreign_pct);
  endtask

  task automatic idle_cycles(int count);
    core_do(CMD_IDLE, count, 0, 0, 0, 0, 0);
  endtask

  task automatic wait_idle();
    core_do(CMD_WAIT_IDLE, 0, 1, 0, 0, 0, 0);
  endtask

  task automatic start_frame(int c, bit wait_for_idle, int expect_outcome);
    core_do(CMD_START_FRAME, c, int'(wait_for_idle), expect_outcome, 0, 0, 0);
  endtask

  // With wait_for_idle the first word goes out in the first cycle of dec_idle.
  task automatic send_frame(int c, bit wait_for_idle, int expect_outcome, int gap_pct, int foreign_pct);
    start_frame(c, wait_for_idle, expect_outcome);
    send_words(c, 1, WORDS_IN - 1, 1'b0, gap_pct, foreign_pct);
  endtask

  task automatic sof_burst(int c, int count);
    core_do(CMD_SOF_BURST, c, count, 0, 0, 0, 0);
  endtask

  task automatic wait_all_done(int timeout);
    core_do(CMD_WAIT_DONE, 0, timeout, 0, 0, 0, 0);
  endtask

  task automatic wait_words_out(int count, int timeout);
    core_do(CMD_WAIT_WORDS, count, timeout, 0, 0, 0, 0);
  endtask

  task automatic wait_valid(int timeout);
    core_do(CMD_WAIT_VALID, 0, timeout, 0, 0, 0, 0);
  endtask

  task automatic core_reset(int cycles, int inside_case, int inside_first, int inside_count);
    core_do(CMD_CORE_RESET, cycles, inside_case, inside_first, inside_count, 0, 0);
  endtask

  task automatic foreign_frame(int c);
    core_do(CMD_FOREIGN_FRAME, c, 0, 0, 0, 0, 0);
  endtask

  task automatic send_paced_frame(int c, int pause_offset, int foreign_pct);
    start_frame(c, 1'b1, EXPECT_ACCEPT);
    core_do(CMD_PACED_WORDS, c, pause_offset, foreign_pct, 0, 0, 0);
  endtask

  // AHB-LITE MASTER
  task automatic fab_cycle();
    @(posedge fab_clk);
    #(FAB_SKEW);
  endtask

  function automatic void ahb_put(bit sel, logic [1:0] trans, bit write, logic [7:0] addr, logic [2:0] size,
                                  logic [31:0] wdata);
    ahb_hsel = sel;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = size;
    ahb_hwdata = wdata;
    ahb_hready = 1'b1;
  endfunction

  // No transfer for this slave: another slave's, an idle or a busy one, with wait states elsewhere when
  // free_ready is set.
  function automatic void ahb_put_idle(logic [31:0] wdata, bit free_ready);
    ahb_hwrite = 1'($urandom_range(1));
    ahb_haddr = 8'($urandom_range(255));
    ahb_hsize = 3'($urandom_range(7));
    ahb_hwdata = wdata;
    ahb_hready = free_ready ? 1'($urandom_range(1)) : 1'b1;
    case ($urandom_range(2))
      0: begin
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_IDLE;
      end
      1: begin
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_BUSY;
      end
      default: begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'($urandom_range(3));
      end
    endcase
  endfunction

  function automatic void note_write(logic [7:0] addr, logic [31:0] data);
    irq_model_at = fab_cyc;
    case (addr)
      REG_CONFIG: begin
        fab_config = int'(data[4:0]);
        core_cap = fab_config;
      end
      REG_IRQ_STATUS: begin
        m_irq = m_irq & ~data[2:0];
        irq_unsure = irq_unsure & ~data[2:0];
      end
      REG_IRQ_ENABLE: irq_en = data[2:0];
      default: ;
    endcase
  endfunction

  function automatic void check_irq_read(logic [31:0] status, logic seen);
    logic expected;
    expected = |(status[2:0] & irq_en);
    if (seen !== expected)
      fail($sformatf("irq is %b while IRQ_STATUS reads %h and IRQ_ENABLE is %b", seen, status, irq_en));
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h4E42, 8'h01, 4'(CANDIDATES), 2'b00, strap_id};
  endfunction

  function automatic void fab_reset_model();
    fab_config = 8;
    core_cap = 8;
    irq_en = 3'b000;
    m_irq = 3'b000;
    irq_unsure = 3'b000;
    irq_model_at = fab_cyc;
  endfunction

  function automatic void compare_regs(logic [31:0] values [8], string where);
    logic [31:0] expected;
    bit          busy;
    busy = ing_state == ING_LOAD || q_count > 0;
    if (values[0] !== id_value())
      fail($sformatf("%s: ID reads %h, expected %h", where, values[0], id_value()));
    if (values[1] !== 32'(fab_config))
      fail($sformatf("%s: CONFIG reads %h, expected %h", where, values[1], fab_config));
    if (values[2][31:3] !== 0 || (values[2][2:0] & ~irq_unsure) !== (m_irq & ~irq_unsure))
      fail($sformatf("%s: IRQ_STATUS reads %h, expected %h (bits %b unsure)", where, values[2], m_irq,
                     irq_unsure));
    if (values[3] !== {29'd0, irq_en})
      fail($sformatf("%s: IRQ_ENABLE reads %h, expected %h", where, values[3], irq_en));
    expected = {16'(m_not_converged), 16'(m_frames)};
    if (values[4] !== expected)
      fail($sformatf("%s: FRAMES reads %h, expected %h", where, values[4], expected));
    expected = {8'd0, 8'(m_restarts), 8'(m_stray), 8'(m_busy)};
    if (values[5] !== expected)
      fail($sformatf("%s: ERRORS reads %h (restarts, stray, busy), expected %h", where, values[5], expected));
    expected = {23'd0, m_last_conv, 3'd0, 5'(m_last_iter)};
    if (m_last_known && values[6] !== expected)
      fail($sformatf("%s: LAST reads %h, expected %h", where, values[6], expected));
    expected = {30'd0, 1'b1, !busy};
    if (values[7] !== expected)
      fail($sformatf("%s: STATUS reads %h, expected %h", where, values[7], expected));
    $display("INFO registers checked %s: CONFIG %h IRQ_STATUS %h IRQ_ENABLE %h FRAMES %h ERRORS %h LAST %h STATUS %h",
             where, values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
  endfunction

  // Each transfer leaves the bus on a fabric edge with no transfer pending.
  initial begin : fab_server
    logic [31:0] data;
    logic [31:0] values [8];
    logic        seen_irq;
    int          count;
    forever begin
      wait (fab_cmd != CMD_NONE);
      case (fab_cmd)
        CMD_WRITE: begin
          // address, data, size
          @(posedge fab_clk);
          #(FAB_SKEW);
          ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, 8'(fab_arg[0]), 3'(fab_arg[2]), $urandom);
          @(posedge fab_clk);
          #(FAB_SKEW);
          ahb_put_idle(32'(fab_arg[1]), 1'b0);
          @(posedge fab_clk);
          #(FAB_SKEW);
          ahb_put_idle($urandom, 1'b1);
          note_write(8'(fab_arg[0]), 32'(fab_arg[1]));
        end
        CMD_READ, CMD_CHECK_REGS: begin
          // address, or every register after the status link has settled
          if (fab_cmd == CMD_CHECK_REGS)
            repeat (40) @(posedge fab_clk);
          count = fab_cmd == CMD_READ ? 1 : 8;
          for (int i = 0; i < count; i++) begin
            data = fab_cmd == CMD_READ ? 32'(fab_arg[0]) : 32'(4 * i);
            @(posedge fab_clk);
            #(FAB_SKEW);
            ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, data[7:0], 3'd2, $urandom);
            @(posedge fab_clk);
            #(FAB_SKEW);
            ahb_put_idle($urandom, 1'b0);
            @(negedge fab_clk);
            values[i] = ahb_hrdata;
            seen_irq = irq;
            if (data[7:0] == REG_IRQ_STATUS)
              check_irq_read(values[i], seen_irq);
          end
          fab_result = values[0];
          if (fab_cmd == CMD_CHECK_REGS)
            compare_regs(values, fab_where);
        end
        CMD_SETTLE: begin
          repeat (fab_arg[0]) @(posedge fab_clk);
        end
        CMD_FAB_RESET: begin
          // cycles, transfer in the first cycle after it, value, transfer inside the reset; the first transfer
          // is 0 none, 1 write CONFIG and read it, 2 read ID and write IRQ_ENABLE, 3 write IRQ_ENABLE and read it
          $display("INFO fabric reset for %0d cycle(s), first transfer %0d", fab_arg[0], fab_arg[1]);
          events_unsure = 1'b1;
          @(posedge fab_clk);
          #(FAB_SKEW);
          ahb_put_idle($urandom, 1'b1);
          fab_rst_n = 1'b0;
          fab_reset_model();
          for (int i = 1; i < fab_arg[0]; i++) begin
            @(posedge fab_clk);
            #(FAB_SKEW);
            if (fab_arg[3] != 0 && i == fab_arg[0] - 1)
              ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, 3'd2, $urandom);
            else
              ahb_put_idle($urandom, 1'b1);
          end
          @(posedge fab_clk);
          #(FAB_SKEW);
          fab_rst_n = 1'b1;
          case (fab_arg[1])
            1: ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONFIG, 3'd2, $urandom);
            2: ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, 3'd2, $urandom);
            3: ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, 3'd2, fab_arg[3] != 0 ? 32'h5 : $urandom);
            default: ahb_put_idle(fab_arg[3] != 0 ? 32'h5 : $urandom, 1'b0);
          endcase
          if (fab_arg[1] != 0) begin
            @(posedge fab_clk);
            #(FAB_SKEW);
            case (fab_arg[1])
              1: ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_CONFIG, 3'd2, 32'(fab_arg[2]));
              2: ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, 3'd2, $urandom);
              default: ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_IRQ_ENABLE, 3'd2, 32'(fab_arg[2]));
            endcase
            @(negedge fab_clk);
            data = ahb_hrdata;
            if (fab_arg[1] == 2 && data !== id_value())
              fail($sformatf("read of ID in the first cycle after the fabric reset gives %h, expected %h", data,
                             id_value()));
            @(posedge fab_clk);
            #(FAB_SKEW);
            ahb_put_idle(fab_arg[1] == 2 ? 32'(fab_arg[2]) : $urandom, 1'b0);
            @(negedge fab_clk);
            data = ahb_hrdata;
            note_write(fab_arg[1] == 1 ? REG_CONFIG : REG_IRQ_ENABLE, 32'(fab_arg[2]));
            if (fab_arg[1] == 1 && data !== 32'(fab_arg[2] & 32'h1F))
              fail($sformatf("write of CONFIG in the first cycle after the fabric reset: reads %h, wrote %h",
                             data, fab_arg[2]));
            if (fab_arg[1] == 3 && data !== 32'(fab_arg[2] & 32'h7))
              fail($sformatf("write of IRQ_ENABLE in the first cycle after the fabric reset: reads %h, wrote %h",
                             data, fab_arg[2]));
          end
          @(posedge fab_clk);
          #(FAB_SKEW);
          ahb_put_idle($urandom, 1'b1);
        end
        CMD_POLL_LAST: begin
          // LAST read in every cycle until the core command ends. A snapshot is taken whole, so LAST always
          // holds the iterations and the result of one frame.
          bit more;
          count = 0;
          more = 1'b1;
          @(posedge fab_clk);
          #(FAB_SKEW);
          ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_LAST, 3'd2, $urandom);
          while (more) begin
            @(posedge fab_clk);
            #(FAB_SKEW);
            more = core_cmd != CMD_NONE;
            if (more)
              ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_LAST, 3'd2, $urandom);
            else
              ahb_put_idle($urandom, 1'b0);
            @(negedge fab_clk);
            data = ahb_hrdata;
            count++;
            if (data[31:9] !== 23'd0 || data[7:5] !== 3'd0 || !last_pairs[data[4:0]][data[8]])
              fail($sformatf("LAST reads %h, which is no frame's result (%s)", data, fab_where));
          end
          fab_result = 32'(count);
        end
        default: bench_error($sformatf("unknown fabric command %0d", fab_cmd));
      endcase
      fab_cmd = CMD_NONE;
    end
  end

  task automatic ahb_write_size(logic [7:0] addr, logic [31:0] data, logic [2:0] size);
    fab_do(CMD_WRITE, int'(addr), int'(data), int'(size), 0);
  endtask

  task automatic ahb_write(logic [7:0] addr, logic [31:0] data);
    fab_do(CMD_WRITE, int'(addr), int'(data), 2, 0);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] expected, string where);
    fab_do(CMD_READ, int'(addr), 0, 0, 0);
    if (fab_result !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", where, addr, fab_result, expected));
  endtask

  task automatic settle();
    fab_do(CMD_SETTLE, 40, 0, 0, 0);
  endtask

  // Reads every register after the status link has settled and compares it with the model.
  task automatic check_regs(string where);
    fab_where = where;
    fab_do(CMD_CHECK_REGS, 0, 0, 0, 0);
  endtask

  task automatic fab_reset(int cycles, int first_op, logic [31:0] value, bit transfer_inside);
    fab_do(CMD_FAB_RESET, cycles, first_op, int'(value), int'(transfer_inside));
  endtask

  task automatic set_config(int cap);
    ahb_write(REG_CONFIG, 32'(cap));
    settle();
  endtask

  // Settles first, so that no event still on its way sets a bit again after the write.
  task automatic clear_irq();
    settle();
    ahb_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // RUN START
  task automatic start_run();
    foreach (last_pairs[i, j])
      last_pairs[i][j] = 1'b0;
    last_pairs[0][0] = 1'b1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    put_idle();
    ahb_put_idle($urandom, 1'b1);
    fab_do(CMD_SETTLE, 12, 0, 0, 0);
    #(FAB_SKEW);
    fab_rst_n = 1'b1;
    idle_cycles(4);
    core_rst_n = 1'b1;
    idle_cycles(6);
    wait_idle();
    put_idle();
    fab_seen_reset = 1'b1;
    events_unsure = 1'b0;
  endtask

  // WORKLOAD
  task automatic test_workload();
    int order [13];
    int decode [RECORDS];
    int best_low;
    int best_high;
    int span;
    int figure;
    int frame_figure;
    int budget;
    order = '{ITER_A, ITER_B, CLEAN, NOISY_0, NOISY_0 + 1, NOISY_0 + 2, NOISY_0 + 3, FAIL, CAP2, CAP2_FULL,
              ZERO_ITER, STOP_SLOT0, ITER_A};
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    if (case_max[order[0]] != fab_config)
      set_config(case_max[order[0]]);
    for (int i = 0; i < 13; i++) begin
      send_frame(order[i], 1'b1, EXPECT_ACCEPT, 0, 0);
      if (i < 12 && case_max[order[i + 1]] != fab_config)
        ahb_write(REG_CONFIG, 32'(case_max[order[i + 1]]));
    end
    wait_all_done(40000);
    check_regs("after the workload");

    // figures
    best_low = -1;
    best_high = -1;
    for (int i = 0; i < rec_count; i++) begin
      int c;
      c = rec_case[i];
      decode[i] = int'(rec_first[i] - rec_accept[i]);
      budget = 1485 + 1152 * case_iter[c];
      $display("INFO frame %s iterations %0d converged %0d decode_cycles %0d frame_cycles %0d budget %0d",
               case_name[c], case_iter[c], case_conv[c], decode[i], rec_last[i] - rec_accept[i], budget);
      if (rec_last[i] - rec_accept[i] > longint'(budget))
        fail($sformatf("frame %s took %0d cycles, more than %0d for %0d iterations", case_name[c],
                       rec_last[i] - rec_accept[i], budget, case_iter[c]));
      if (!case_conv[c] && case_iter[c] > 0) begin
        if (best_low < 0 || case_iter[c] < case_iter[rec_case[best_low]])
          best_low = i;
        if (best_high < 0 || case_iter[c] > case_iter[rec_case[best_high]])
          best_high = i;
      end
    end
    // Frames that hit a nonzero cap run whole iterations with the same fixed costs, so their decode times
    // differ by whole iterations only. A frame with no iteration skips the drain that follows them.
    if (best_low < 0 || case_iter[rec_case[best_high]] == case_iter[rec_case[best_low]]) begin
      best_low = -1;
      best_high = -1;
      for (int i = 0; i < rec_count; i++) begin
        if (best_low < 0 || case_iter[rec_case[i]] < case_iter[rec_case[best_low]])
          best_low = i;
        if (best_high < 0 || case_iter[rec_case[i]] > case_iter[rec_case[best_high]])
          best_high = i;
      end
      $display("INFO iteration_cycles from converged frames, an estimate");
    end
    span = case_iter[rec_case[best_high]] - case_iter[rec_case[best_low]];
    if (span <= 0)
      fail("no two frames with different iteration counts to measure iteration_cycles");
    figure = (decode[best_high] - decode[best_low] + span / 2) / span;
    frame_figure = int'(rec_last[0] - rec_accept[0]);
    $display("INFO iteration_cycles from %s (%0d iterations) and %s (%0d iterations)",
             case_name[rec_case[best_high]], case_iter[rec_case[best_high]], case_name[rec_case[best_low]],
             case_iter[rec_case[best_low]]);
    $display("FIGURE iteration_cycles %0d", figure);
    $display("FIGURE frame_cycles %0d", frame_figure);
    if (figure > 1152)
      fail($sformatf("iteration_cycles %0d is above 1152", figure));
  endtask

  // GAPS AND FOREIGN WORDS
  task automatic test_gaps();
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    send_frame(ITER_A, 1'b1, EXPECT_ACCEPT, 30, 50);
    send_frame(NOISY_0, 1'b1, EXPECT_ACCEPT, 75, 20);
    wait_all_done(40000);

    // a frame for another tag only
    foreign_frame(CLEAN);
    idle_cycles(3000);
    if (done_total != 2 || q_count != 0)
      fail("a frame for another tag produced output");
    check_regs("after a frame for another tag");

    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 10, 90);
    send_frame(STOP_SLOT0 + 1, 1'b1, EXPECT_ACCEPT, 50, 0);
    wait_all_done(40000);
    check_regs("after gapped frames");

    // loads slower than pass 0, which then pauses before every group
    send_paced_frame(ITER_A, 7, 30);
    wait_all_done(40000);
    send_paced_frame(NOISY_0 + 1, 5, 0);
    wait_all_done(40000);
    check_regs("after paced loads");
  endtask

  // NORTH BACK-PRESSURE
  task automatic test_backpressure();
    ready_mode = READY_RANDOM;
    ready_pct = 50;
    send_frame(ITER_A, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_words_out(40, 40000);

    // a long stall in mid read-out, with a frame that must be dropped
    ready_mode = READY_LOW;
    idle_cycles(20);
    send_frame(CLEAN, 1'b0, EXPECT_DROP, 0, 0);
    check_regs("during a stalled read-out");
    idle_cycles(1500);
    ready_mode = READY_RANDOM;
    ready_pct = 20;
    wait_all_done(40000);
    check_regs("after a stalled read-out");

    // output buffer filled before the first word is taken
    ready_mode = READY_LOW;
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_valid(40000);
    idle_cycles(2500);
    send_frame(ITER_B, 1'b0, EXPECT_DROP, 0, 0);
    send_frame(CLEAN, 1'b0, EXPECT_DROP, 20, 20);
    ready_mode = READY_TOGGLE;
    wait_all_done(40000);
    check_regs("after a held decoder");

    ready_mode = READY_RANDOM;
    ready_pct = 90;
    send_frame(ITER_B, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_words_out(WORDS_OUT - 1, 40000);
    ready_mode = READY_LOW;
    idle_cycles(300);
    ready_mode = READY_RANDOM;
    ready_pct = 5;
    wait_all_done(40000);
    ready_mode = READY_HIGH;
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_all_done(40000);
    check_regs("after back-pressure");
  endtask

  // ITERATION CAP
  task automatic expect_frame(int c, string where);
    send_frame(c, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_all_done(60000);
    check_regs(where);
  endtask

  task automatic test_cap();
    ahb_write(REG_IRQ_ENABLE, 32'h2);

    // a write during the decode applies from the next frame
    set_config(case_max[CAP2]);
    send_frame(CAP2, 1'b1, EXPECT_ACCEPT, 0, 0);
    ahb_write(REG_CONFIG, 32'(case_max[CAP2_FULL]));
    wait_all_done(60000);
    check_regs("after cap2");
    clear_irq();

    expect_frame(CAP2_FULL, "after cap2_full");
    clear_irq();
    set_config(case_max[FAIL]);
    expect_frame(FAIL, "after fail");
    clear_irq();
    set_config(case_max[ZERO_ITER]);
    expect_frame(ZERO_ITER, "after zero_iter");
    if (case_max[ZERO_LLR] != case_max[ZERO_ITER] || case_conv[ZERO_LLR])
      bench_error("zero_llr must share the cap of zero_iter and fail to converge");
    expect_frame(ZERO_LLR, "after zero_llr, the fourth frame that did not converge");
    set_config(31);
    expect_frame(ITER_A, "after iter_a with max_iterations 31");
    if (case_conv[ITER_B]) begin
      set_config(case_iter[ITER_B]);
      expect_frame(ITER_B, "after iter_b stopping at its cap");
    end
    clear_irq();
    check_regs("after clearing");
  endtask

  // EARLY STOP POSITIONS
  task automatic test_stops();
    int order [5];
    order = '{STOP_SLOT0, STOP_SLOT0 + 1, STOP_SLOT0 + 2, STOP_COL0, CLEAN};
    foreach (order[i]) begin
      if (case_max[order[i]] != fab_config)
        set_config(case_max[order[i]]);
      expect_frame(order[i], {"after ", case_name[order[i]]});
    end
  endtask

  // FRAMES IN SEQUENCE
  task automatic test_back_to_back();
    int order [5];
    order = '{ITER_A, ITER_A, CLEAN, FAIL, CLEAN};
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    for (int i = 0; i < 5; i++) begin
      if (!case_fits(order[i], fab_config))
        set_config(case_max[order[i]]);
      send_frame(order[i], 1'b1, EXPECT_ACCEPT, 0, 0);
      check_regs($sformatf("during frame %0d (%s)", i, case_name[order[i]]));
      if (i == 2)
        clear_irq();
    end
    wait_all_done(60000);
    check_regs("after the sequence");
  endtask

  // INTERRUPT LATENCY
  // Each stray word meets an idle status link, so its snapshot must leave at once. The bound allows two core cycles
  // to raise the request and four fabric cycles to synchronize it, take the snapshot and drive irq. The wait before
  // each word moves it across the phases of the two clocks.
  task automatic irq_latency(int trials);
    int      events;
    realtime bound;
    realtime latency;
    realtime worst;
    bound = 2.0 * period_ns + 8.0 * FAB_HALF;
    worst = 0;
    ahb_write(REG_IRQ_ENABLE, 32'h4);
    for (int i = 0; i < trials; i++) begin
      clear_irq();
      settle();
      idle_cycles(1 + i % 8);
      events = event_total;
      core_post(CMD_SEND_WORDS, CLEAN, 400 + i, 1, 1'b0, 0, 0);
      wait (event_total != events);
      while (irq !== 1'b1 && $realtime - event_at <= bound)
        @(negedge fab_clk);
      latency = $realtime - event_at;
      core_wait();
      if (irq !== 1'b1)
        fail($sformatf("irq still low %0.3f ns after a stray word with the status link idle (at most %0.3f)",
                       latency, bound));
      if (latency > worst)
        worst = latency;
    end
    $display("INFO irq follows a stray word within %0.3f ns over %0d phases", worst, trials);
    clear_irq();
  endtask

  // INGRESS ERRORS
  task automatic test_ingress();
    ahb_write(REG_IRQ_ENABLE, 32'h4);

    // stray words, a burst and a single one
    send_words(CLEAN, 100, 8, 1'b0, 0, 0);
    check_regs("after 8 stray words in a row");
    clear_irq();
    check_regs("after clearing the ingress error");
    send_words(CLEAN, 200, 1, 1'b0, 0, 0);
    check_regs("after one more stray word");
    clear_irq();

    irq_latency(24);

    // restart inside a load
    start_frame(CLEAN, 1'b1, EXPECT_ACCEPT);
    send_words(CLEAN, 1, 299, 1'b0, 10, 30);
    send_words(ITER_B, 0, WORDS_IN, 1'b1, 0, 0);
    wait_all_done(40000);
    check_regs("after a restart");
    clear_irq();

    // restart in the cycle after the accepted start
    start_frame(CLEAN, 1'b1, EXPECT_ACCEPT);
    send_words(ITER_A, 0, WORDS_IN, 1'b1, 0, 0);
    wait_all_done(40000);
    check_regs("after a restart in the second cycle");
    clear_irq();

    // frames for a busy instance, a burst of starts, and a start while dropping
    send_frame(ITER_A, 1'b1, EXPECT_ACCEPT, 0, 0);
    send_frame(CLEAN, 1'b0, EXPECT_DROP, 0, 0);
    sof_burst(CLEAN, 5);
    send_words(CLEAN, 1, 100, 1'b0, 0, 0);
    check_regs("after busy drops");
    clear_irq();
    wait_all_done(40000);
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_all_done(40000);
    check_regs("after a start while dropping");
    clear_irq();

    // saturation
    send_words(CLEAN, 0, 300, 1'b0, 0, 0);
    start_frame(CLEAN, 1'b1, EXPECT_ACCEPT);
    sof_burst(CLEAN, 259);
    send_words(CLEAN, 1, WORDS_IN - 1, 1'b0, 0, 0);
    sof_burst(ITER_A, 260);
    idle_cycles(1);
    wait_all_done(40000);
    check_regs("after saturating bursts");
  endtask

  // CORE RESET ALONE
  // Checks that the first frame after a core reset uses the programmed cap, with counters cleared and
  // no interrupt raised by the reset itself.
  task automatic frame_after_core_reset(string where, int stray_first, int stray_count);
    start_frame(CAP2, 1'b1, EXPECT_ACCEPT);
    events_unsure = 1'b0;
    send_words(CAP2, 1, WORDS_IN - 1, 1'b0, 0, 0);
    check_regs({"decoding the first frame ", where});
    if (stray_count > 0)
      send_words(FAIL, stray_first, stray_count, 1'b0, 0, 0);
    wait_all_done(40000);
    check_regs({"after the first frame ", where});
    clear_irq();
  endtask

  task automatic test_core_reset();
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    set_config(case_max[CAP2]);
    if (case_max[CAP2] == 8)
      bench_error("cap2 must be made with a cap other than the reset value");

    // during a load, with own words inside the reset and the rest of the cut frame afterwards
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_all_done(40000);
    check_regs("before the resets");
    clear_irq();
    start_frame(FAIL, 1'b1, EXPECT_ACCEPT);
    send_words(FAIL, 1, 299, 1'b0, 0, 0);
    irq_watch = 1'b1;
    core_reset(40, FAIL, 300, 5);
    frame_after_core_reset("after a reset during a load", 305, 10);

    // during a decode, one cycle
    send_frame(CAP2, 1'b1, EXPECT_ACCEPT, 0, 0);
    idle_cycles(1200);
    check_regs("before a reset during a decode");
    core_reset(1, 0, 0, 0);
    frame_after_core_reset("after a one-cycle reset during a decode", 0, 0);

    // during a read-out, words flowing
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_words_out(60, 40000);
    core_reset(200, 0, 0, 0);
    frame_after_core_reset("after a reset during a read-out", 0, 0);

    // during a stalled read-out, two cycles
    ready_mode = READY_LOW;
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_valid(40000);
    idle_cycles(50);
    core_reset(2, 0, 0, 0);
    ready_mode = READY_HIGH;
    frame_after_core_reset("after a reset during a stalled read-out", 0, 0);

    // idle, after an odd number of frames since the last reset, long
    settle();
    core_reset(30, 0, 0, 0);
    frame_after_core_reset("after a reset following one frame", 0, 0);

    // idle, after an even number of frames, one cycle
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_all_done(40000);
    clear_irq();
    settle();
    core_reset(1, 0, 0, 0);
    frame_after_core_reset("after a one-cycle reset following two frames", 0, 0);
    irq_watch = 1'b0;
  endtask

  // FABRIC RESET ALONE
  task automatic test_fab_reset();
    if (case_max[CAP2_FULL] != 8 || case_max[CAP2] == 8 || case_fits(CAP2_FULL, case_max[CAP2]))
      bench_error("cap2_full must need the reset cap and fail under the cap of cap2");
    if (case_max[ZERO_ITER] == case_max[CAP2])
      bench_error("zero_iter and cap2 must be made with different caps");

    // with irq pending
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_all_done(40000);
    check_regs("before the fabric resets");
    if (irq !== 1'b1)
      fail("irq is not pending before the fabric reset");
    fab_reset(10, 3, 32'h7, 1'b0);
    settle();
    events_unsure = 1'b0;
    check_regs("after a fabric reset with irq pending");
    irq_watch = 1'b1;

    // one cycle after an odd number of configuration transfers, read in the first cycle
    set_config(case_max[CAP2]);
    fab_reset(1, 2, 32'h7, 1'b0);
    settle();
    events_unsure = 1'b0;
    check_regs("after a one-cycle fabric reset");
    send_frame(CAP2_FULL, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_all_done(40000);
    check_regs("after the frame following a one-cycle fabric reset");
    clear_irq();

    // long, after an even number of transfers, write in the first cycle
    ahb_write(REG_CONFIG, 32'd3);
    set_config(case_max[CAP2]);
    fab_reset(30, 1, 32'(case_max[CAP2]), 1'b0);
    settle();
    events_unsure = 1'b0;
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    check_regs("after a fabric reset with a write in its first cycle");
    send_frame(CAP2, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_all_done(40000);
    check_regs("after the frame using the cap written in the first cycle");
    clear_irq();

    // during a decode, with a transfer inside the reset that must be ignored
    send_frame(CAP2, 1'b1, EXPECT_ACCEPT, 0, 0);
    idle_cycles(300);
    irq_watch = 1'b0;
    fab_reset(100, 0, 32'h0, 1'b1);
    settle();
    events_unsure = 1'b0;
    expect_reg(REG_IRQ_ENABLE, 32'h0, "after a transfer inside the fabric reset");
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    irq_watch = 1'b1;
    check_regs("after a fabric reset during a decode");
    wait_all_done(40000);
    check_regs("after the frame that ran through a fabric reset");
    send_frame(CAP2_FULL, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_all_done(40000);
    check_regs("after the frame following a fabric reset during a decode");
    clear_irq();

    // during a stalled read-out, after an odd number of frames
    ready_mode = READY_LOW;
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_valid(40000);
    irq_watch = 1'b0;
    fab_reset(3, 3, 32'h7, 1'b0);
    settle();
    events_unsure = 1'b0;
    irq_watch = 1'b1;
    check_regs("after a fabric reset during a stalled read-out");
    ready_mode = READY_HIGH;
    wait_all_done(40000);
    check_regs("after the read-out that ran through a fabric reset");
    irq_watch = 1'b0;

    // stray words up to and into a fabric reset are counted and never reported after it
    clear_irq();
    core_post(CMD_SEND_WORDS, CLEAN, 0, 60, 0, 0, 0);
    fab_do(CMD_SETTLE, 6, 0, 0, 0);
    fab_reset(24, 0, 32'h0, 1'b0);
    core_wait();
    settle();
    events_unsure = 1'b0;
    check_regs("after stray words into a fabric reset");
    clear_irq();

    // A fabric reset cuts the transfer of a write of CONFIG, with the core clock below the fabric clock, and CONFIG
    // is written again in the first cycle after it. A restart soon after the reset cannot yet have the configuration
    // sent after the link reset, so it takes the cap that the core held, which both the write and the one before it
    // set to that of cap2. The resets move across the transfer.
    for (int j = 0; j < 16; j += 3) begin
      set_config(case_max[CAP2]);
      start_frame(CLEAN, 1'b1, EXPECT_ACCEPT);
      send_words(CLEAN, 1, 40, 1'b0, 0, 0);
      set_core_period(21.3);
      idle_cycles(1);
      ahb_write(REG_CONFIG, 32'(case_max[CAP2]));
      fab_do(CMD_SETTLE, j, 0, 0, 0);
      fab_reset(1, 1, 32'(case_max[ZERO_ITER]), 1'b0);
      core_cap = case_max[CAP2];
      send_words(CAP2, 0, 1, 1'b1, 0, 0);
      core_cap = fab_config;
      set_core_period(period_ns);
      send_words(CAP2, 1, WORDS_IN - 1, 1'b0, 0, 0);
      wait_all_done(40000);
      settle();
      events_unsure = 1'b0;
      check_regs($sformatf("after a restart behind a fabric reset %0d cycles into a transfer of CONFIG", j));
      clear_irq();
    end
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [7:0]  unused [8];
    settle();
    expect_reg(REG_ID, id_value(), "reset value");
    expect_reg(REG_CONFIG, 32'h8, "reset value");
    expect_reg(REG_IRQ_STATUS, 32'h0, "reset value");
    expect_reg(REG_IRQ_ENABLE, 32'h0, "reset value");
    expect_reg(REG_FRAMES, 32'h0, "reset value");
    expect_reg(REG_ERRORS, 32'h0, "reset value");
    expect_reg(REG_LAST, 32'h0, "reset value");
    expect_reg(REG_STATUS, 32'h3, "idle after reset");

    // read-write fields
    ahb_write(REG_CONFIG, 32'hFFFF_FFFF);
    expect_reg(REG_CONFIG, 32'h1F, "CONFIG all ones");
    ahb_write(REG_CONFIG, 32'hFFFF_FFE0);
    expect_reg(REG_CONFIG, 32'h0, "CONFIG upper bits");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE upper bits");
    ahb_write(REG_CONFIG, 32'h0000_0015);
    expect_reg(REG_CONFIG, 32'h15, "CONFIG 0x15");

    // write then read in consecutive cycles, and incrementing bursts
    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONFIG, 3'd2, $urandom);
    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_CONFIG, 3'd2, 32'h0000_000A);
    fab_cycle();
    ahb_put_idle($urandom, 1'b0);
    @(negedge fab_clk);
    if (ahb_hrdata !== 32'h0000_000A)
      fail($sformatf("read right after a write of CONFIG gives %h, expected 0000000a", ahb_hrdata));
    note_write(REG_CONFIG, 32'h0000_000A);

    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONFIG, 3'd2, $urandom);
    fab_cycle();
    ahb_put(1'b1, HTRANS_SEQ, 1'b1, REG_IRQ_STATUS, 3'd2, 32'h0000_000C);
    fab_cycle();
    ahb_put(1'b1, HTRANS_SEQ, 1'b1, REG_IRQ_ENABLE, 3'd2, 32'h0000_0000);
    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_CONFIG, 3'd2, 32'h0000_0005);
    fab_cycle();
    ahb_put(1'b1, HTRANS_SEQ, 1'b0, REG_IRQ_STATUS, 3'd2, $urandom);
    @(negedge fab_clk);
    value = ahb_hrdata;
    if (value !== 32'h0000_000C)
      fail($sformatf("burst read of CONFIG gives %h, expected 0000000c", value));
    fab_cycle();
    ahb_put(1'b1, HTRANS_SEQ, 1'b0, REG_IRQ_ENABLE, 3'd2, $urandom);
    @(negedge fab_clk);
    value = ahb_hrdata;
    if (value !== 32'h0000_0000)
      fail($sformatf("burst read of IRQ_STATUS gives %h, expected 00000000", value));
    fab_cycle();
    ahb_put_idle($urandom, 1'b0);
    @(negedge fab_clk);
    value = ahb_hrdata;
    if (value !== 32'h0000_0005)
      fail($sformatf("burst read of IRQ_ENABLE gives %h, expected 00000005", value));
    note_write(REG_CONFIG, 32'h0000_000C);
    note_write(REG_IRQ_ENABLE, 32'h0000_0005);

    // other sizes write the whole word
    ahb_write_size(REG_CONFIG, 32'h0000_0013, 3'd0);
    expect_reg(REG_CONFIG, 32'h13, "byte write of CONFIG");
    ahb_write_size(REG_IRQ_ENABLE, 32'h0000_0002, 3'd1);
    expect_reg(REG_IRQ_ENABLE, 32'h2, "halfword write of IRQ_ENABLE");

    // transfers that are no transfers
    for (int i = 0; i < 3; i++) begin
      fab_cycle();
      case (i)
        0: ahb_put(1'b1, HTRANS_IDLE, 1'b1, REG_CONFIG, 3'd2, $urandom);
        1: ahb_put(1'b1, HTRANS_BUSY, 1'b1, REG_CONFIG, 3'd2, $urandom);
        default: ahb_put(1'b0, HTRANS_NONSEQ, 1'b1, REG_CONFIG, 3'd2, $urandom);
      endcase
      fab_cycle();
      ahb_put(1'b0, HTRANS_IDLE, 1'b0, 8'h00, 3'd2, 32'h0000_0004);
      fab_cycle();
      ahb_put_idle($urandom, 1'b1);
      expect_reg(REG_CONFIG, 32'h13, $sformatf("CONFIG after a non-transfer of kind %0d", i));
    end

    // an address phase held while another slave inserts wait states
    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONFIG, 3'd2, 32'h0000_0004);
    ahb_hready = 1'b0;
    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONFIG, 3'd2, 32'h0000_0004);
    ahb_hready = 1'b0;
    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONFIG, 3'd2, 32'h0000_0004);
    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b0, REG_CONFIG, 3'd2, 32'h0000_0011);
    fab_cycle();
    ahb_put_idle($urandom, 1'b0);
    @(negedge fab_clk);
    value = ahb_hrdata;
    if (value !== 32'h0000_0011)
      fail($sformatf("write after a stalled address phase reads %h, expected 00000011", value));
    note_write(REG_CONFIG, 32'h0000_0011);
    ahb_write(REG_CONFIG, 32'h0000_0013);

    // read-only registers ignore writes
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_write(REG_FRAMES, 32'hFFFF_FFFF);
    ahb_write(REG_ERRORS, 32'hFFFF_FFFF);
    ahb_write(REG_LAST, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'h0000_0000);
    expect_reg(REG_ID, id_value(), "ID after a write");
    expect_reg(REG_FRAMES, 32'h0, "FRAMES after a write");
    expect_reg(REG_ERRORS, 32'h0, "ERRORS after a write");
    expect_reg(REG_LAST, 32'h0, "LAST after a write");
    expect_reg(REG_STATUS, 32'h3, "STATUS after a write");

    // unused addresses
    unused = '{8'h20, 8'h24, 8'h2C, 8'h44, 8'h84, 8'h8C, 8'hC8, 8'hFC};
    foreach (unused[i]) begin
      ahb_write(unused[i], 32'hFFFF_FFFF);
      expect_reg(unused[i], 32'h0, $sformatf("unused address %h", unused[i]));
    end
    expect_reg(REG_CONFIG, 32'h13, "CONFIG after writes to unused addresses");
    expect_reg(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after writes to unused addresses");
    expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writes to unused addresses");

    // events with the interrupt masked, then enabled bit by bit
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    set_config(case_max[CAP2]);
    send_frame(CAP2, 1'b1, EXPECT_ACCEPT, 0, 0);
    check_regs("decoding with the interrupt masked");
    wait_all_done(40000);
    send_words(CLEAN, 10, 3, 1'b0, 0, 0);
    irq_watch = 1'b1;
    check_regs("after events with the interrupt masked");

    // a clearing write held by wait states elsewhere, with the other slave's data on the bus meanwhile
    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_IRQ_STATUS, 3'd2, 32'hFFFF_FFFF);
    ahb_hready = 1'b0;
    fab_cycle();
    ahb_put(1'b1, HTRANS_NONSEQ, 1'b1, REG_IRQ_STATUS, 3'd2, 32'hFFFF_FFFF);
    fab_cycle();
    ahb_put_idle(32'h0000_0000, 1'b0);
    fab_cycle();
    ahb_put_idle($urandom, 1'b1);
    check_regs("after a write of zeros held by wait states");
    for (int i = 0; i < 3; i++) begin
      ahb_write(REG_IRQ_ENABLE, 32'(1 << i));
      check_regs($sformatf("with enable bit %0d", i));
    end
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    for (int i = 0; i < 3; i++) begin
      ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFF8);
      check_regs($sformatf("after a write of zeros to IRQ_STATUS, step %0d", i));
      ahb_write(REG_IRQ_STATUS, 32'(1 << i));
      check_regs($sformatf("after clearing IRQ_STATUS bit %0d", i));
    end

    // counters, LAST and STATUS through a converged frame
    set_config(8);
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    check_regs("decoding clean");
    wait_all_done(40000);
    check_regs("after clean");
    irq_watch = 1'b0;
  endtask

  // TEST MODE
  // test_mode stays high for the whole run, so the core reset skips its synchronizer and acts on the first edge.
  task automatic test_test_mode();
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    set_config(case_max[CAP2]);
    expect_frame(CAP2, "after cap2 in test mode");
    expect_frame(ITER_A, "after iter_a in test mode");

    // during a read-out, words flowing
    send_frame(CLEAN, 1'b1, EXPECT_ACCEPT, 0, 0);
    wait_words_out(50, 40000);
    core_reset(5, 0, 0, 0);
    frame_after_core_reset("after a core reset during a read-out in test mode", 0, 0);

    // during a decode, one cycle
    send_frame(ITER_A, 1'b1, EXPECT_ACCEPT, 0, 0);
    idle_cycles(1500);
    core_reset(1, 0, 0, 0);
    frame_after_core_reset("after a one-cycle core reset in test mode", 0, 0);
  endtask

  // LINK RESETS AT MANY PHASES
  // Own words with no frame open raise an event in every cycle, so snapshots cross back to back and each reset
  // below meets a status transfer at another step. The configuration writes meet the resets at different steps
  // of their own transfer.
  task automatic set_core_period(real period);
    core_high = real'(int'(period * 1000.0) / 2) / 1000.0;
    core_low = period - core_high;
    core_skew = period * 0.2;
  endtask

  task automatic test_link();
    int c;
    int cap;
    ahb_write(REG_IRQ_ENABLE, 32'h7);

    // fabric resets behind a write of CONFIG, whose value the reset then replaces
    for (int j = 0; j < 8; j++) begin
      ahb_write(REG_CONFIG, 32'h0);
      core_post(CMD_STRAY_WORDS, 16, 0, 0, 0, 0, 0);
      fab_do(CMD_SETTLE, j, 0, 0, 0);
      fab_reset(1 + j % 3, 0, 32'h0, 1'b0);
      core_wait();
      settle();
      events_unsure = 1'b0;
      ahb_write(REG_IRQ_ENABLE, 32'h7);
      clear_irq();
      send_words(CLEAN, 7, 1, 1'b0, 0, 0);
      check_regs($sformatf("after a fabric reset %0d cycles behind a write of CONFIG and one stray word", j));
      clear_irq();
      check_regs($sformatf("after clearing the stray word's event behind fabric reset %0d", j));
      expect_frame(ITER_A, $sformatf("after the frame that follows fabric reset %0d", j));
    end

    // frames read out under back-to-back snapshots, LAST read in every fabric cycle
    for (int i = 0; i < 6; i++) begin
      c = i % 2 == 0 ? ZERO_ITER : ITER_A;
      set_config(case_max[c]);
      send_frame(c, 1'b1, EXPECT_ACCEPT, 0, 0);
      wait_words_out(100 + 3 * i, 40000);
      fab_where = $sformatf("frame %0d read out under snapshots", i);
      core_post(CMD_STRAY_WORDS, 30, 1, 0, 0, 0, 0);
      fab_do(CMD_POLL_LAST, 0, 0, 0, 0);
      core_wait();
      $display("INFO LAST read %0d times while frame %0d was read out", fab_result, i);
    end
    check_regs("after frames read out under snapshots");

    // The handshake waits for its echo, so it holds at any ratio of the clocks. Here the core clock runs well
    // below the fabric clock, and a one-cycle fabric reset must still reach the core end.
    set_core_period(21.3);
    for (int j = 0; j < 8; j++) begin
      fab_do(CMD_SETTLE, 20 + j, 0, 0, 0);
      fab_reset(1, 0, 32'h0, 1'b0);
      fab_do(CMD_SETTLE, 400, 0, 0, 0);
      events_unsure = 1'b0;
      check_regs($sformatf("after fabric reset %0d with the core clock at 21.3 ns", j));
    end
    set_core_period(period_ns);
    idle_cycles(10);
    ahb_write(REG_IRQ_ENABLE, 32'h7);

    // core resets behind snapshots, with LAST read during the first and a write of CONFIG around the others
    for (int k = 0; k < 6; k++) begin
      cap = k % 2 == 0 ? 8 : 0;
      core_do(CMD_STRAY_WORDS, 12 + k, 0, 0, 0, 0, 0);
      idle_cycles(k);
      core_post(CMD_CORE_RESET, 1 + 2 * k, 0, 0, 0, 0, 0);
      if (k == 0) begin
        fab_where = "during a core reset behind snapshots";
        fab_do(CMD_POLL_LAST, 0, 0, 0, 0);
        $display("INFO LAST read %0d times during the core reset", fab_result);
      end else begin
        fab_do(CMD_SETTLE, 3 * (k - 1), 0, 0, 0);
        ahb_write(REG_CONFIG, 32'(cap));
      end
      core_wait();
      settle();
      events_unsure = 1'b0;
      check_regs($sformatf("after core reset %0d behind snapshots", k));
      c = fab_config == 0 ? ZERO_ITER : ITER_A;
      expect_frame(c, $sformatf("after the frame that follows core reset %0d", k));
    end
  endtask

  // MAIN
  initial begin : main
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    core_low = period_ns - core_high;
    core_skew = period_ns * 0.2;
    seed = 0;
    foreach (test_name[i])
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": strap_id = 2'd2;
      "gaps": strap_id = 2'd1;
      "backpressure": strap_id = 2'd3;
      "cap": strap_id = 2'd0;
      "stops": strap_id = 2'd2;
      "back_to_back": strap_id = 2'd1;
      "ingress": strap_id = 2'd3;
      "core_reset": strap_id = 2'd2;
      "fab_reset": strap_id = 2'd1;
      "registers": strap_id = 2'd3;
      "test_mode": begin
        strap_id = 2'd0;
        test_mode = 1'b1;
        reset_lag = 2;
      end
      "link": strap_id = 2'd1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    watchdog_us = 200;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    $display("INFO test %s seed %0d strap %0d core period %0.3f ns", test_name, seed, strap_id, period_ns);
    timing_ready = 1'b1;

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
      end
    join_none

    name_cases();
    for (int c = 0; c < CASES; c++)
      load_case(c);
    start_run();
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "backpressure": test_backpressure();
      "cap": test_cap();
      "stops": test_stops();
      "back_to_back": test_back_to_back();
      "ingress": test_ingress();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "registers": test_registers();
      "test_mode": test_test_mode();
      "link": test_link();
      default: ;
    endcase
    idle_cycles(20);
    if (q_count != 0 || dec_valid !== 1'b0)
      fail("output still pending at the end of the run");
    $display("INFO %0d frames read out, %0d own words taken, %0d core cycles", done_total, words_total, cyc);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
