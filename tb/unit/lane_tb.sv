// Lane against the model's unit vectors, one column per cycle with random gaps.
`timescale 1ns/1ps
module lane_tb;

  parameter CANDIDATES = 4;
  localparam STATE_WIDTH = 4 + 12 * CANDIDATES;
  localparam LIST_WIDTH = 12 * CANDIDATES;
  localparam MAX_VECTORS = 20000;
  localparam LATENCY = 4;

  // VECTORS
  logic                   vector_first_pass [0:MAX_VECTORS-1];
  logic [STATE_WIDTH-1:0] vector_state_a [0:MAX_VECTORS-1];
  logic [STATE_WIDTH-1:0] vector_state_b [0:MAX_VECTORS-1];
  logic [3:0]             vector_coefficient_a [0:MAX_VECTORS-1];
  logic [3:0]             vector_coefficient_b [0:MAX_VECTORS-1];
  logic [3:0]             vector_position_a [0:MAX_VECTORS-1];
  logic [3:0]             vector_position_b [0:MAX_VECTORS-1];
  logic [39:0]            vector_intrinsic [0:MAX_VECTORS-1];
  logic [3:0]             expect_decision_old [0:MAX_VECTORS-1];
  logic [3:0]             expect_decision_new [0:MAX_VECTORS-1];
  logic [LIST_WIDTH-1:0]  expect_deviations_a [0:MAX_VECTORS-1];
  logic [LIST_WIDTH-1:0]  expect_deviations_b [0:MAX_VECTORS-1];
  integer                 vector_count;

  task automatic read_vectors(input string path);
    integer file;
    integer fields;
    string  line;
    logic [63:0] first_pass;
    logic [63:0] state_a;
    logic [63:0] state_b;
    logic [63:0] coefficient_a;
    logic [63:0] coefficient_b;
    logic [63:0] position_a;
    logic [63:0] position_b;
    logic [63:0] intrinsic;
    logic [63:0] decision_old;
    logic [63:0] decision_new;
    logic [63:0] deviations_a;
    logic [63:0] deviations_b;
    vector_count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL lane: cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h", first_pass, state_a, state_b,
                       coefficient_a, coefficient_b, position_a, position_b, intrinsic,
                       decision_old, decision_new, deviations_a, deviations_b);
      if (fields != 12) begin
        $display("FAIL lane: unparsed line %0d fields: %s", fields, line);
        $finish;
      end
      if (vector_count == MAX_VECTORS) begin
        $display("FAIL lane: more than %0d vectors", MAX_VECTORS);
        $finish;
      end
      vector_first_pass[vector_count] = first_pass[0];
      vector_state_a[vector_count] = state_a[STATE_WIDTH-1:0];
      vector_state_b[vector_count] = state_b[STATE_WIDTH-1:0];
      vector_coefficient_a[vector_count] = coefficient_a[3:0];
      vector_coefficient_b[vector_count] = coefficient_b[3:0];
      vector_position_a[vector_count] = position_a[3:0];
      vector_position_b[vector_count] = position_b[3:0];
      vector_intrinsic[vector_count] = intrinsic[39:0];
      expect_decision_old[vector_count] = decision_old[3:0];
      expect_decision_new[vector_count] = decision_new[3:0];
      expect_deviations_a[vector_count] = deviations_a[LIST_WIDTH-1:0];
      expect_deviations_b[vector_count] = deviations_b[LIST_WIDTH-1:0];
      vector_count = vector_count + 1;
    end
    $fclose(file);
  endtask

  // DESIGN
  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   in_valid = 1'b0;
  logic                   in_first_pass = 1'b0;
  logic [STATE_WIDTH-1:0] in_state_a = '0;
  logic [STATE_WIDTH-1:0] in_state_b = '0;
  logic [3:0]             in_coefficient_a = 4'd1;
  logic [3:0]             in_coefficient_b = 4'd1;
  logic [3:0]             in_position_a = '0;
  logic [3:0]             in_position_b = '0;
  logic [39:0]            in_intrinsic = '0;
  logic                   out_valid;
  logic [3:0]             out_decision_old;
  logic [3:0]             out_decision_new;
  logic [LIST_WIDTH-1:0]  out_deviations_a;
  logic [LIST_WIDTH-1:0]  out_deviations_b;

  always #0.5 clk = ~clk;

  nbldpc_lane #(
    .CANDIDATES (CANDIDATES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (in_valid),
    .in_first_pass    (in_first_pass),
    .in_state_a       (in_state_a),
    .in_state_b       (in_state_b),
    .in_coefficient_a (in_coefficient_a),
    .in_coefficient_b (in_coefficient_b),
    .in_position_a    (in_position_a),
    .in_position_b    (in_position_b),
    .in_intrinsic     (in_intrinsic),
    .out_valid        (out_valid),
    .out_decision_old (out_decision_old),
    .out_decision_new (out_decision_new),
    .out_deviations_a (out_deviations_a),
    .out_deviations_b (out_deviations_b)
  );

  // CHECKER
  // Every issued vector is expected exactly LATENCY edges later.
  integer issued [0:LATENCY];
  integer passed = 0;
  integer failed = 0;
  integer stray = 0;

  always @(posedge clk) begin
    integer index;
    index = issued[LATENCY];
    if (!rst) begin
      if (index >= 0 && !out_valid) begin
        failed = failed + 1;
        $display("MISMATCH lane vector %0d: out_valid low", index);
      end else if (index < 0 && out_valid) begin
        stray = stray + 1;
        $display("MISMATCH lane: out_valid high with no column issued");
      end else if (index >= 0) begin
        if (out_decision_old !== expect_decision_old[index]
            || out_decision_new !== expect_decision_new[index]
            || out_deviations_a !== expect_deviations_a[index]
            || out_deviations_b !== expect_deviations_b[index]) begin
          failed = failed + 1;
          $display("MISMATCH lane vector %0d: got %h %h %h %h, expected %h %h %h %h", index,
                   out_decision_old, out_decision_new, out_deviations_a, out_deviations_b,
                   expect_decision_old[index], expect_decision_new[index],
                   expect_deviations_a[index], expect_deviations_b[index]);
        end else begin
          passed = passed + 1;
        end
      end
    end
  end

  // STIMULUS
  string path;
  integer next;
  integer stage;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL lane: no +vectors=FILE");
      $finish;
    end
    read_vectors(path);
    if (vector_count == 0) begin
      $display("FAIL lane: no vectors in %s", path);
      $finish;
    end
    for (stage = 0; stage <= LATENCY; stage = stage + 1) begin
      issued[stage] = -1;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    next = 0;
    while (next < vector_count || issued[1] >= 0 || issued[2] >= 0 || issued[3] >= 0 || issued[4] >= 0) begin
      @(negedge clk);
      for (stage = LATENCY; stage > 0; stage = stage - 1) begin
        issued[stage] = issued[stage - 1];
      end
      if (next < vector_count && $urandom_range(0, 7) != 0) begin
        in_valid = 1'b1;
        in_first_pass = vector_first_pass[next];
        in_state_a = vector_state_a[next];
        in_state_b = vector_state_b[next];
        in_coefficient_a = vector_coefficient_a[next];
        in_coefficient_b = vector_coefficient_b[next];
        in_position_a = vector_position_a[next];
        in_position_b = vector_position_b[next];
        in_intrinsic = vector_intrinsic[next];
        issued[0] = next;
        next = next + 1;
      end else begin
        in_valid = 1'b0;
        in_first_pass = $urandom_range(0, 1);
        in_state_a = {$urandom, $urandom};
        in_state_b = {$urandom, $urandom};
        in_coefficient_a = $urandom_range(1, 15);
        in_coefficient_b = $urandom_range(1, 15);
        in_position_a = $urandom;
        in_position_b = $urandom;
        in_intrinsic = {$urandom, $urandom};
        issued[0] = -1;
      end
    end
    @(negedge clk);

    if (passed + failed != vector_count) begin
      $display("FAIL lane: %0d of %0d vectors checked", passed + failed, vector_count);
      failed = failed + vector_count - passed - failed;
    end
    $display("RESULT lane CANDIDATES=%0d: %0d passed, %0d failed, %0d stray outputs", CANDIDATES, passed,
             failed + stray, stray);
    $finish;
  end

endmodule
