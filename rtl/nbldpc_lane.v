// Variable-node lane: new decision and new deviations of one column per cycle.
module nbldpc_lane #(
    parameter CANDIDATES = 5
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       in_valid,
    input  wire                       in_first_pass,
    input  wire [4+12*CANDIDATES-1:0] in_state_a,
    input  wire [4+12*CANDIDATES-1:0] in_state_b,
    input  wire [3:0]                 in_coefficient_a,
    input  wire [3:0]                 in_coefficient_b,
    input  wire [3:0]                 in_position_a,
    input  wire [3:0]                 in_position_b,
    input  wire [39:0]                in_intrinsic,
    output reg                        out_valid,
    output reg  [3:0]                 out_decision_old,
    output reg  [3:0]                 out_decision_new,
    output reg  [12*CANDIDATES-1:0]   out_deviations_a,
    output reg  [12*CANDIDATES-1:0]   out_deviations_b
);

    // C2 MESSAGE SYMBOLS
    wire [3:0]              symbol_zero_a;
    wire [3:0]              symbol_zero_b;
    wire [4*CANDIDATES-1:0] symbols_a;
    wire [4*CANDIDATES-1:0] symbols_b;
    wire [4*CANDIDATES-1:0] costs_a;
    wire [4*CANDIDATES-1:0] costs_b;

    nbldpc_lane_message #(
        .CANDIDATES (CANDIDATES)
    ) u_message_a (
        .state       (in_state_a),
        .coefficient (in_coefficient_a),
        .position    (in_position_a),
        .decision    (in_intrinsic[39:36]),
        .symbol_zero (symbol_zero_a),
        .symbols     (symbols_a),
        .costs       (costs_a)
    );

    nbldpc_lane_message #(
        .CANDIDATES (CANDIDATES)
    ) u_message_b (
        .state       (in_state_b),
        .coefficient (in_coefficient_b),
        .position    (in_position_b),
        .decision    (in_intrinsic[39:36]),
        .symbol_zero (symbol_zero_b),
        .symbols     (symbols_b),
        .costs       (costs_b)
    );

    reg                    c2_valid;
    reg                    c2_first_pass;
    reg [3:0]              c2_symbol_zero_a;
    reg [3:0]              c2_symbol_zero_b;
    reg [4*CANDIDATES-1:0] c2_symbols_a;
    reg [4*CANDIDATES-1:0] c2_symbols_b;
    reg [4*CANDIDATES-1:0] c2_costs_a;
    reg [4*CANDIDATES-1:0] c2_costs_b;
    reg [35:0]             c2_list;            // symbols and offsets of the intrinsic list
    reg [3:0]              c2_decision;
    reg [3:0]              c2_coefficient_a;
    reg [3:0]              c2_coefficient_b;
    reg [3:0]              c2_position_a;
    reg [3:0]              c2_position_b;

    always @(posedge clk) begin
        if (rst) begin
            c2_valid         <= 1'b0;
            c2_first_pass    <= 1'b0;
            c2_symbol_zero_a <= 4'd0;
            c2_symbol_zero_b <= 4'd0;
            c2_symbols_a     <= {4*CANDIDATES{1'b0}};
            c2_symbols_b     <= {4*CANDIDATES{1'b0}};
            c2_costs_a       <= {4*CANDIDATES{1'b0}};
            c2_costs_b       <= {4*CANDIDATES{1'b0}};
            c2_list          <= 36'd0;
            c2_decision      <= 4'd0;
            c2_coefficient_a <= 4'd0;
            c2_coefficient_b <= 4'd0;
            c2_position_a    <= 4'd0;
            c2_position_b    <= 4'd0;
        end else begin
            c2_valid         <= in_valid;
            c2_first_pass    <= in_first_pass;
            c2_symbol_zero_a <= symbol_zero_a;
            c2_symbol_zero_b <= symbol_zero_b;
            c2_symbols_a     <= symbols_a;
            c2_symbols_b     <= symbols_b;
            c2_costs_a       <= costs_a;
            c2_costs_b       <= costs_b;
            c2_list          <= in_intrinsic[35:0];
            c2_decision      <= in_intrinsic[39:36];
            c2_coefficient_a <= in_coefficient_a;
            c2_coefficient_b <= in_coefficient_b;
            c2_position_a    <= in_position_a;
            c2_position_b    <= in_position_b;
        end
    end

    // C3 COST VECTORS AND SUMS
    // Every state that a check update writes is ordered by reliability, so
    // the first deviation that names a symbol also gives its lowest cost.
    // Of two list entries for one symbol the later one counts. Sums stay
    // below 63 (31 + 15 + 15), so the saturation of the variable-node sum
    // never acts.
    reg [95:0] extrinsic_a;     // toward check A: intrinsic + message B
    reg [95:0] extrinsic_b;
    reg [95:0] total;

    always @(*) begin : cost_vectors
        integer   x;
        integer   i;
        reg [4:0] intrinsic_cost;
        reg [3:0] message_a;
        reg [3:0] message_b;
        extrinsic_a = 96'd0;
        extrinsic_b = 96'd0;
        total       = 96'd0;
        for (x = 0; x < 16; x = x + 1) begin
            intrinsic_cost = 5'd31;
            for (i = 0; i < 4; i = i + 1) begin
                if (c2_list[4*i +: 4] == x[3:0]) begin
                    intrinsic_cost = c2_list[16+5*i +: 5];
                end
            end

            message_a = 4'd15;
            message_b = 4'd15;
            for (i = CANDIDATES - 1; i >= 0; i = i - 1) begin
                if (c2_symbols_a[4*i +: 4] == x[3:0]) begin
                    message_a = c2_costs_a[4*i +: 4];
                end
                if (c2_symbols_b[4*i +: 4] == x[3:0]) begin
                    message_b = c2_costs_b[4*i +: 4];
                end
            end
            if (c2_symbol_zero_a == x[3:0] || c2_first_pass) begin
                message_a = 4'd0;
            end
            if (c2_symbol_zero_b == x[3:0] || c2_first_pass) begin
                message_b = 4'd0;
            end

            extrinsic_a[6*x +: 6] = {1'b0, intrinsic_cost} + {2'd0, message_b};
            extrinsic_b[6*x +: 6] = {1'b0, intrinsic_cost} + {2'd0, message_a};
            total[6*x +: 6]       = {1'b0, intrinsic_cost} + {2'd0, message_a} + {2'd0, message_b};
        end
    end

    // First half of the decision: the lowest sum in each group of four
    // symbols, ties to the lower symbol.
    reg [5:0]  group_cost  [0:3];
    reg [1:0]  group_index [0:3];

    always @(*) begin : group_minimum
        integer   x;
        integer   y;
        integer   i;
        reg [5:0] candidate_cost;
        reg [3:0] beaten;
        for (x = 0; x < 4; x = x + 1) begin
            group_cost[x]  = 6'd0;
            group_index[x] = 2'd0;
            for (i = 0; i < 4; i = i + 1) begin
                candidate_cost = total[24*x+6*i +: 6];
                beaten = 4'd0;
                for (y = 0; y < 4; y = y + 1) begin
                    if (y < i) begin
                        beaten[y] = (total[24*x+6*y +: 6] <= candidate_cost);
                    end else if (y > i) begin
                        beaten[y] = (total[24*x+6*y +: 6] < candidate_cost);
                    end
                end
                if (beaten == 4'd0) begin
                    group_cost[x]  = group_cost[x] | candidate_cost;
                    group_index[x] = group_index[x] | i[1:0];
                end
            end
        end
    end

    reg        c3_valid;
    reg [95:0] c3_extrinsic_a;
    reg [95:0] c3_extrinsic_b;
    reg [23:0] c3_group_cost;
    reg [7:0]  c3_group_index;
    reg [3:0]  c3_decision;
    reg [3:0]  c3_coefficient_a;
    reg [3:0]  c3_coefficient_b;
    reg [3:0]  c3_position_a;
    reg [3:0]  c3_position_b;

    always @(posedge clk) begin
        if (rst) begin
            c3_valid         <= 1'b0;
            c3_extrinsic_a   <= 96'd0;
            c3_extrinsic_b   <= 96'd0;
            c3_group_cost    <= 24'd0;
            c3_group_index   <= 8'd0;
            c3_decision      <= 4'd0;
            c3_coefficient_a <= 4'd0;
            c3_coefficient_b <= 4'd0;
            c3_position_a    <= 4'd0;
            c3_position_b    <= 4'd0;
        end else begin
            c3_valid         <= c2_valid;
            c3_extrinsic_a   <= extrinsic_a;
            c3_extrinsic_b   <= extrinsic_b;
            c3_group_cost    <= {group_cost[3], group_cost[2], group_cost[1], group_cost[0]};
            c3_group_index   <= {group_index[3], group_index[2], group_index[1], group_index[0]};
            c3_decision      <= c2_decision;
            c3_coefficient_a <= c2_coefficient_a;
            c3_coefficient_b <= c2_coefficient_b;
            c3_position_a    <= c2_position_a;
            c3_position_b    <= c2_position_b;
        end
    end

    // C4 NEW DECISION AND RELATIVE COSTS
    // The group winners are compared in the same way. The cost of each group
    // winner toward A and B is picked early by its registered index.
    reg [3:0]  winning_group;
    reg [3:0]  decision_new;
    reg [5:0]  winner_cost_a [0:3];
    reg [5:0]  winner_cost_b [0:3];
    reg [5:0]  reference_a;
    reg [5:0]  reference_b;

    always @(*) begin : decision_minimum
        integer   y;
        integer   i;
        reg [3:0] beaten;
        decision_new = 4'd0;
        reference_a  = 6'd0;
        reference_b  = 6'd0;
        for (i = 0; i < 4; i = i + 1) begin
            winner_cost_a[i] = c3_extrinsic_a[24*i+6*c3_group_index[2*i +: 2] +: 6];
            winner_cost_b[i] = c3_extrinsic_b[24*i+6*c3_group_index[2*i +: 2] +: 6];
            beaten = 4'd0;
            for (y = 0; y < 4; y = y + 1) begin
                if (y < i) begin
                    beaten[y] = (c3_group_cost[6*y +: 6] <= c3_group_cost[6*i +: 6]);
                end else if (y > i) begin
                    beaten[y] = (c3_group_cost[6*y +: 6] < c3_group_cost[6*i +: 6]);
                end
            end
            winning_group[i] = (beaten == 4'd0);
            if (winning_group[i]) begin
                decision_new = decision_new | {i[1:0], c3_group_index[2*i +: 2]};
                reference_a  = reference_a | winner_cost_a[i];
                reference_b  = reference_b | winner_cost_b[i];
            end
        end
    end

    // A cost below that of the decision is clipped to 0, one above it by
    // more than 15 to 15.
    reg [63:0] reliabilities_a;
    reg [63:0] reliabilities_b;

    always @(*) begin : relative_costs
        integer   x;
        reg [6:0] difference_a;
        reg [6:0] difference_b;
        for (x = 0; x < 16; x = x + 1) begin
            difference_a = {1'b0, c3_extrinsic_a[6*x +: 6]} - {1'b0, reference_a};
            difference_b = {1'b0, c3_extrinsic_b[6*x +: 6]} - {1'b0, reference_b};
            if (difference_a[6]) begin
                reliabilities_a[4*x +: 4] = 4'd0;
            end else if (difference_a[5:4] != 2'd0) begin
                reliabilities_a[4*x +: 4] = 4'd15;
            end else begin
                reliabilities_a[4*x +: 4] = difference_a[3:0];
            end
            if (difference_b[6]) begin
                reliabilities_b[4*x +: 4] = 4'd0;
            end else if (difference_b[5:4] != 2'd0) begin
                reliabilities_b[4*x +: 4] = 4'd15;
            end else begin
                reliabilities_b[4*x +: 4] = difference_b[3:0];
            end
        end
    end

    reg        c4_valid;
    reg [63:0] c4_reliabilities_a;
    reg [63:0] c4_reliabilities_b;
    reg [3:0]  c4_decision;
    reg [3:0]  c4_decision_new;
    reg [3:0]  c4_coefficient_a;
    reg [3:0]  c4_coefficient_b;
    reg [3:0]  c4_position_a;
    reg [3:0]  c4_position_b;

    always @(posedge clk) begin
        if (rst) begin
            c4_valid           <= 1'b0;
            c4_reliabilities_a <= 64'd0;
            c4_reliabilities_b <= 64'd0;
            c4_decision        <= 4'd0;
            c4_decision_new    <= 4'd0;
            c4_coefficient_a   <= 4'd0;
            c4_coefficient_b   <= 4'd0;
            c4_position_a      <= 4'd0;
            c4_position_b      <= 4'd0;
        end else begin
            c4_valid           <= c3_valid;
            c4_reliabilities_a <= reliabilities_a;
            c4_reliabilities_b <= reliabilities_b;
            c4_decision        <= c3_decision;
            c4_decision_new    <= decision_new;
            c4_coefficient_a   <= c3_coefficient_a;
            c4_coefficient_b   <= c3_coefficient_b;
            c4_position_a      <= c3_position_a;
            c4_position_b      <= c3_position_b;
        end
    end

    // C5 NEW DEVIATIONS
    wire [8*CANDIDATES-1:0] deviations_a;
    wire [8*CANDIDATES-1:0] deviations_b;

    nbldpc_lane_select #(
        .CANDIDATES (CANDIDATES)
    ) u_select_a (
        .reliabilities (c4_reliabilities_a),
        .decision      (c4_decision_new),
        .coefficient   (c4_coefficient_a),
        .deviations    (deviations_a)
    );

    nbldpc_lane_select #(
        .CANDIDATES (CANDIDATES)
    ) u_select_b (
        .reliabilities (c4_reliabilities_b),
        .decision      (c4_decision_new),
        .coefficient   (c4_coefficient_b),
        .deviations    (deviations_b)
    );

    reg [8*CANDIDATES-1:0] c5_deviations_a;
    reg [8*CANDIDATES-1:0] c5_deviations_b;
    reg [3:0]              c5_position_a;
    reg [3:0]              c5_position_b;

    always @(posedge clk) begin
        if (rst) begin
            out_valid        <= 1'b0;
            out_decision_old <= 4'd0;
            out_decision_new <= 4'd0;
            c5_deviations_a  <= {8*CANDIDATES{1'b0}};
            c5_deviations_b  <= {8*CANDIDATES{1'b0}};
            c5_position_a    <= 4'd0;
            c5_position_b    <= 4'd0;
        end else begin
            out_valid        <= c4_valid;
            out_decision_old <= c4_decision;
            out_decision_new <= c4_decision_new;
            c5_deviations_a  <= deviations_a;
            c5_deviations_b  <= deviations_b;
            c5_position_a    <= c4_position_a;
            c5_position_b    <= c4_position_b;
        end
    end

    // Every entry of a list carries the same position, so one register
    // serves all of them.
    always @(*) begin : output_lists
        integer i;
        for (i = 0; i < CANDIDATES; i = i + 1) begin
            out_deviations_a[12*i +: 12] = {c5_position_a, c5_deviations_a[8*i +: 8]};
            out_deviations_b[12*i +: 12] = {c5_position_b, c5_deviations_b[8*i +: 8]};
        end
    end

endmodule
