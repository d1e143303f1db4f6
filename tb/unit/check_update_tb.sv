// Check update against the model's unit vectors, with the base on a random route.
`timescale 1ns/1ps
module check_update_tb;

  parameter CANDIDATES = 4;
  localparam STATE_WIDTH = 4 + 12 * CANDIDATES;
  localparam LIST_WIDTH = 12 * CANDIDATES;
  localparam MAX_VECTORS = 20000;

  // VECTORS
  logic                   vector_first_pass [0:MAX_VECTORS-1];
  logic                   vector_first_visit [0:MAX_VECTORS-1];
  logic [STATE_WIDTH-1:0] vector_base [0:MAX_VECTORS-1];
  logic [3:0]             vector_coefficient [0:MAX_VECTORS-1];
  logic [3:0]             vector_position [0:MAX_VECTORS-1];
  logic [3:0]             vector_decision_old [0:MAX_VECTORS-1];
  logic [3:0]             vector_decision_new [0:MAX_VECTORS-1];
  logic [LIST_WIDTH-1:0]  vector_deviations [0:MAX_VECTORS-1];
  logic [STATE_WIDTH-1:0] expect_state [0:MAX_VECTORS-1];
  logic                   expect_was_nonzero [0:MAX_VECTORS-1];
  logic                   expect_is_nonzero [0:MAX_VECTORS-1];
  integer                 vector_count;

  task automatic read_vectors(input string path);
    integer file;
    integer fields;
    string  line;
    logic [63:0] first_pass;
    logic [63:0] first_visit;
    logic [63:0] base;
    logic [63:0] coefficient;
    logic [63:0] position;
    logic [63:0] decision_old;
    logic [63:0] decision_new;
    logic [63:0] deviations;
    logic [63:0] state;
    logic [63:0] was_nonzero;
    logic [63:0] is_nonzero;
    vector_count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL check update: cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", first_pass, first_visit, base, coefficient,
                       position, decision_old, decision_new, deviations, state, was_nonzero, is_nonzero);
      if (fields != 11) begin
        $display("FAIL check update: unparsed line %0d fields: %s", fields, line);
        $finish;
      end
      if (vector_count == MAX_VECTORS) begin
        $display("FAIL check update: more than %0d vectors", MAX_VECTORS);
        $finish;
      end
      vector_first_pass[vector_count] = first_pass[0];
      vector_first_visit[vector_count] = first_visit[0];
      vector_base[vector_count] = base[STATE_WIDTH-1:0];
      vector_coefficient[vector_count] = coefficient[3:0];
      vector_position[vector_count] = position[3:0];
      vector_decision_old[vector_count] = decision_old[3:0];
      vector_decision_new[vector_count] = decision_new[3:0];
      vector_deviations[vector_count] = deviations[LIST_WIDTH-1:0];
      expect_state[vector_count] = state[STATE_WIDTH-1:0];
      expect_was_nonzero[vector_count] = was_nonzero[0];
      expect_is_nonzero[vector_count] = is_nonzero[0];
      vector_count = vector_count + 1;
    end
    $fclose(file);
  endtask

  function automatic logic [STATE_WIDTH-1:0] random_state();
    return {$urandom, $urandom};
  endfunction

  // DESIGN
  logic                     clk = 1'b0;
  logic                     rst = 1'b1;
  logic                     in_valid = 1'b0;
  logic                     in_first_pass = 1'b0;
  logic                     in_first_visit = 1'b0;
  logic [STATE_WIDTH-1:0]   in_carried_state = '0;
  logic [3:0]               in_forward_select = '0;
  logic [4*STATE_WIDTH-1:0] in_results = '0;
  logic [3:0]               in_coefficient = 4'd1;
  logic [3:0]               in_position = '0;
  logic [3:0]               in_decision_old = '0;
  logic [3:0]               in_decision_new = '0;
  logic [LIST_WIDTH-1:0]    in_deviations = '0;
  logic                     out_valid;
  logic [STATE_WIDTH-1:0]   out_state;
  logic                     out_was_nonzero;
  logic                     out_is_nonzero;

  always #0.5 clk = ~clk;

  nbldpc_check_update #(
    .CANDIDATES (CANDIDATES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_first_pass     (in_first_pass),
    .in_first_visit    (in_first_visit),
    .in_carried_state  (in_carried_state),
    .in_forward_select (in_forward_select),
    .in_results        (in_results),
    .in_coefficient    (in_coefficient),
    .in_position       (in_position),
    .in_decision_old   (in_decision_old),
    .in_decision_new   (in_decision_new),
    .in_deviations     (in_deviations),
    .out_valid         (out_valid),
    .out_state         (out_state),
    .out_was_nonzero   (out_was_nonzero),
    .out_is_nonzero    (out_is_nonzero)
  );

  // CHECKER
  // The result of an update issued before one edge is checked at the next.
  integer issued = -1;
  integer pending = -1;
  integer passed = 0;
  integer failed = 0;
  integer stray = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (pending >= 0 && !out_valid) begin
        failed = failed + 1;
        $display("MISMATCH check update vector %0d: out_valid low", pending);
      end else if (pending < 0 && out_valid) begin
        stray = stray + 1;
        $display("MISMATCH check update: out_valid high with no update pending");
      end else if (pending >= 0) begin
        if (out_state !== expect_state[pending]
            || out_was_nonzero !== expect_was_nonzero[pending]
            || out_is_nonzero !== expect_is_nonzero[pending]) begin
          failed = failed + 1;
          $display("MISMATCH check update vector %0d: got %h %b %b, expected %h %b %b", pending,
                   out_state, out_was_nonzero, out_is_nonzero,
                   expect_state[pending], expect_was_nonzero[pending], expect_is_nonzero[pending]);
        end else begin
          passed = passed + 1;
        end
      end
    end
  end

  // STIMULUS
  // The base goes to the carried state or to one of the four result inputs
  // with its one-hot select. The other sources carry random states, and so do
  // all of them on a first visit.
  string path;
  integer next;
  integer route;
  integer unit;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL check update: no +vectors=FILE");
      $finish;
    end
    read_vectors(path);
    if (vector_count == 0) begin
      $display("FAIL check update: no vectors in %s", path);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    next = 0;
    while (next < vector_count || issued >= 0 || pending >= 0) begin
      @(negedge clk);
      pending = issued;
      in_carried_state = random_state();
      for (unit = 0; unit < 4; unit = unit + 1) begin
        in_results[unit*STATE_WIDTH +: STATE_WIDTH] = random_state();
      end
      in_forward_select = '0;
      if (next < vector_count && $urandom_range(0, 7) != 0) begin
        in_valid = 1'b1;
        in_first_pass = vector_first_pass[next];
        in_first_visit = vector_first_visit[next];
        route = $urandom_range(0, 4);
        if (vector_first_visit[next]) begin
          if (route < 4) begin
            in_forward_select[route] = 1'b1;
          end
        end else if (route == 4) begin
          in_carried_state = vector_base[next];
        end else begin
          in_forward_select[route] = 1'b1;
          in_results[route*STATE_WIDTH +: STATE_WIDTH] = vector_base[next];
        end
        in_coefficient = vector_coefficient[next];
        in_position = vector_position[next];
        in_decision_old = vector_decision_old[next];
        in_decision_new = vector_decision_new[next];
        in_deviations = vector_deviations[next];
        issued = next;
        next = next + 1;
      end else begin
        in_valid = 1'b0;
        in_first_pass = $urandom_range(0, 1);
        in_first_visit = $urandom_range(0, 1);
        in_coefficient = $urandom_range(1, 15);
        in_position = $urandom;
        in_decision_old = $urandom;
        in_decision_new = $urandom;
        in_deviations = {$urandom, $urandom};
        issued = -1;
      end
    end
    @(negedge clk);

    if (passed + failed != vector_count) begin
      $display("FAIL check update: %0d of %0d vectors checked", passed + failed, vector_count);
      failed = failed + vector_count - passed - failed;
    end
    $display("RESULT check update CANDIDATES=%0d: %0d passed, %0d failed, %0d stray outputs", CANDIDATES,
             passed, failed + stray, stray);
    $finish;
  end

endmodule
