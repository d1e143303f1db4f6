// Check update: replaces a column's old contribution in a check state.
module nbldpc_check_update #(
    parameter CANDIDATES = 5
) (
    input  wire                         clk,
    input  wire                         rst,
    input  wire                         in_valid,
    input  wire                         in_first_pass,
    input  wire                         in_first_visit,
    input  wire [4+12*CANDIDATES-1:0]   in_carried_state,
    input  wire [3:0]                   in_forward_select,
    input  wire [4*(4+12*CANDIDATES)-1:0] in_results,
    input  wire [3:0]                   in_coefficient,
    input  wire [3:0]                   in_position,
    input  wire [3:0]                   in_decision_old,
    input  wire [3:0]                   in_decision_new,
    input  wire [12*CANDIDATES-1:0]     in_deviations,
    output reg                          out_valid,
    output reg  [4+12*CANDIDATES-1:0]   out_state,
    output reg                          out_was_nonzero,
    output reg                          out_is_nonzero
);

    localparam STATE_WIDTH = 4 + 12 * CANDIDATES;

    function automatic [3:0] gf_multiply;
        input [3:0] a;
        input [3:0] b;
        reg   [6:0] product;
        integer     i;
        begin
            product = 7'd0;
            for (i = 0; i < 4; i = i + 1) begin
                if (b[i]) begin
                    product = product ^ ({3'd0, a} << i);
                end
            end
            gf_multiply[0] = product[0] ^ product[4];
            gf_multiply[1] = product[1] ^ product[4] ^ product[5];
            gf_multiply[2] = product[2] ^ product[5] ^ product[6];
            gf_multiply[3] = product[3] ^ product[6];
        end
    endfunction

    // BASE SELECTION
    // The selects come straight from registers, so the loop from the result
    // registers passes one AND-OR level here.
    wire       use_carried = ~in_first_visit & (in_forward_select == 4'd0);
    wire [3:0] use_result  = {4{~in_first_visit}} & in_forward_select;

    wire [STATE_WIDTH-1:0] base = ({STATE_WIDTH{use_carried}}   & in_carried_state)
                                | ({STATE_WIDTH{use_result[0]}} & in_results[0*STATE_WIDTH +: STATE_WIDTH])
                                | ({STATE_WIDTH{use_result[1]}} & in_results[1*STATE_WIDTH +: STATE_WIDTH])
                                | ({STATE_WIDTH{use_result[2]}} & in_results[2*STATE_WIDTH +: STATE_WIDTH])
                                | ({STATE_WIDTH{use_result[3]}} & in_results[3*STATE_WIDTH +: STATE_WIDTH]);

    // SYNDROME
    wire [3:0] decision_change = in_first_pass ? in_decision_new : (in_decision_new ^ in_decision_old);
    wire [3:0] syndrome_change = gf_multiply(in_coefficient, decision_change);
    wire [3:0] syndrome        = base[3:0] ^ syndrome_change;

    // MERGE BY RANK
    // Survivors of the base and the new entries are each in order, so the
    // rank of an entry is the count of its own list before it plus the
    // count of the other list below it. A survivor never has this column's
    // source, so (r, p) decides every comparison. A base that is out of
    // order, which no update writes, would be merged wrongly.
    reg [11:0]             old_entry  [0:CANDIDATES-1];
    reg [11:0]             new_entry  [0:CANDIDATES-1];
    reg [CANDIDATES-1:0]   survives;
    reg [CANDIDATES-1:0]   present;
    reg [CANDIDATES-1:0]   old_below  [0:CANDIDATES-1];   // old_below[j][k]: old j before new k
    reg [3:0]              old_rank   [0:CANDIDATES-1];
    reg [3:0]              new_rank   [0:CANDIDATES-1];
    reg [12*CANDIDATES-1:0] merged;

    always @(*) begin : merge
        integer j;
        integer k;
        integer slot;
        for (j = 0; j < CANDIDATES; j = j + 1) begin
            old_entry[j] = base[4+12*j +: 12];
            new_entry[j] = in_deviations[12*j +: 12];
            survives[j]  = (old_entry[j][3:0] != 4'd0) && (old_entry[j][11:8] != in_position);
            present[j]   = (new_entry[j][3:0] != 4'd0);
        end

        for (j = 0; j < CANDIDATES; j = j + 1) begin
            for (k = 0; k < CANDIDATES; k = k + 1) begin
                old_below[j][k] = ({old_entry[j][7:4], old_entry[j][11:8]} < {new_entry[k][7:4], new_entry[k][11:8]});
            end
        end

        for (j = 0; j < CANDIDATES; j = j + 1) begin
            old_rank[j] = 4'd0;
            new_rank[j] = 4'd0;
            for (k = 0; k < CANDIDATES; k = k + 1) begin
                if (k < j) begin
                    old_rank[j] = old_rank[j] + {3'd0, survives[k]};
                    new_rank[j] = new_rank[j] + {3'd0, present[k]};
                end
                old_rank[j] = old_rank[j] + {3'd0, present[k] & ~old_below[j][k]};
                new_rank[j] = new_rank[j] + {3'd0, survives[k] & old_below[k][j]};
            end
        end

        merged = {12*CANDIDATES{1'b0}};
        for (slot = 0; slot < CANDIDATES; slot = slot + 1) begin
            for (j = 0; j < CANDIDATES; j = j + 1) begin
                if (survives[j] && old_rank[j] == slot[3:0]) begin
                    merged[12*slot +: 12] = merged[12*slot +: 12] | old_entry[j];
                end
                if (present[j] && new_rank[j] == slot[3:0]) begin
                    merged[12*slot +: 12] = merged[12*slot +: 12] | new_entry[j];
                end
            end
        end
    end

    // RESULT REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            out_valid       <= 1'b0;
            out_state       <= {STATE_WIDTH{1'b0}};
            out_was_nonzero <= 1'b0;
            out_is_nonzero  <= 1'b0;
        end else begin
            out_valid       <= in_valid;
            out_state       <= {merged, syndrome};
            out_was_nonzero <= (base[3:0] != 4'd0);
            out_is_nonzero  <= (syndrome != 4'd0);
        end
    end

endmodule
