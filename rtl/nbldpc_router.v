// Lane-to-bank router: bank ports, carried check states with in-flight merge, and forwarding selects.
module nbldpc_router #(
    parameter CANDIDATES = 5
) (
    input  wire                           clk,
    input  wire                           rst,

    // issue, stage C0
    input  wire                           issue_valid,
    input  wire                           issue_first_pass,
    input  wire [2:0]                     issue_phase,
    input  wire [7:0]                     issue_group,
    input  wire [11:0]                    issue_bank,
    input  wire [23:0]                    issue_address,
    input  wire [7:0]                     issue_coefficient,
    input  wire [7:0]                     issue_position,
    input  wire [1:0]                     issue_first_visit,
    input  wire                           flush,
    input  wire                           stopped,

    // check banks
    output wire [5:0]                     bank_read_enable,
    output wire [35:0]                    bank_read_address,
    input  wire [6*(4+12*CANDIDATES)-1:0] bank_read_data,
    output wire [5:0]                     bank_write_enable,
    output wire [35:0]                    bank_write_address,
    output wire [6*(4+12*CANDIDATES)-1:0] bank_write_data,

    // lanes, stable during C2
    output wire                           lane_valid,
    output wire                           lane_first_pass,
    output wire [4*(4+12*CANDIDATES)-1:0] lane_state,           // unit u at [SW*u+SW-1:SW*u]
    output wire [7:0]                     lane_coefficient,     // lower block row at [3:0]
    output wire [7:0]                     lane_position,

    // check-update units, stage C6
    output wire                           check_valid,
    output wire                           check_first_pass,
    output wire [1:0]                     check_first_visit,    // lower block row at [0]
    output wire [4*(4+12*CANDIDATES)-1:0] check_carried_state,
    output wire [15:0]                    check_forward_select,
    output wire [7:0]                     check_coefficient,
    output wire [7:0]                     check_position,
    input  wire [4*(4+12*CANDIDATES)-1:0] check_results,        // result registers, valid during C7

    // stage flags
    output wire [7:1]                     stage_valid,
    output wire [2:0]                     c1_phase,
    output wire                           c7_first_pass,
    output wire [2:0]                     c7_phase,
    output wire [7:0]                     c7_group
);

    localparam SW = 4 + 12 * CANDIDATES;

    // SIDE INFORMATION
    // Everything that travels with a column pair besides the lane's own
    // data: the column fields up to C7, the block-row fields up to C6.
    localparam COLUMN = 1 + 3 + 8 + 12 + 24;
    localparam ROW    = 8 + 8 + 2;

    wire [COLUMN-1:0] issue_column = {issue_first_pass, issue_phase, issue_group, issue_bank, issue_address};
    wire [ROW-1:0]    issue_row    = {issue_coefficient, issue_position, issue_first_visit};

    reg [7:1]        valid;
    reg [COLUMN-1:0] c1_column;
    reg [COLUMN-1:0] c2_column;
    reg [COLUMN-1:0] c3_column;
    reg [COLUMN-1:0] c4_column;
    reg [COLUMN-1:0] c5_column;
    reg [COLUMN-1:0] c6_column;
    reg [COLUMN-1:0] c7_column;
    reg [ROW-1:0]    c1_row;
    reg [ROW-1:0]    c2_row;
    reg [ROW-1:0]    c3_row;
    reg [ROW-1:0]    c4_row;
    reg [ROW-1:0]    c5_row;
    reg [ROW-1:0]    c6_row;

    always @(posedge clk) begin
        if (rst | flush) begin
            valid <= 7'd0;
        end else begin
            valid <= {valid[6:1], issue_valid};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            c1_column <= {COLUMN{1'b0}};
            c2_column <= {COLUMN{1'b0}};
            c3_column <= {COLUMN{1'b0}};
            c4_column <= {COLUMN{1'b0}};
            c5_column <= {COLUMN{1'b0}};
            c6_column <= {COLUMN{1'b0}};
            c7_column <= {COLUMN{1'b0}};
            c1_row    <= {ROW{1'b0}};
            c2_row    <= {ROW{1'b0}};
            c3_row    <= {ROW{1'b0}};
            c4_row    <= {ROW{1'b0}};
            c5_row    <= {ROW{1'b0}};
            c6_row    <= {ROW{1'b0}};
        end else begin
            c1_column <= issue_column;
            c2_column <= c1_column;
            c3_column <= c2_column;
            c4_column <= c3_column;
            c5_column <= c4_column;
            c6_column <= c5_column;
            c7_column <= c6_column;
            c1_row    <= issue_row;
            c2_row    <= c1_row;
            c3_row    <= c2_row;
            c4_row    <= c3_row;
            c5_row    <= c4_row;
            c6_row    <= c5_row;
        end
    end

    // fields of the column word
    localparam ADDRESS    = 0;
    localparam BANK       = 24;
    localparam GROUP      = 36;
    localparam PHASE      = 44;
    localparam FIRST_PASS = 47;

    // fields of the block-row word
    localparam FIRST_VISIT = 0;
    localparam POSITION    = 2;
    localparam COEFFICIENT = 10;

    wire [11:0] c1_bank    = c1_column[BANK +: 12];
    wire [11:0] c2_bank    = c2_column[BANK +: 12];
    wire [11:0] c3_bank    = c3_column[BANK +: 12];
    wire [11:0] c4_bank    = c4_column[BANK +: 12];
    wire [11:0] c5_bank    = c5_column[BANK +: 12];
    wire [11:0] c6_bank    = c6_column[BANK +: 12];
    wire [11:0] c7_bank    = c7_column[BANK +: 12];
    wire [23:0] c1_address = c1_column[ADDRESS +: 24];
    wire [23:0] c2_address = c2_column[ADDRESS +: 24];
    wire [23:0] c3_address = c3_column[ADDRESS +: 24];
    wire [23:0] c4_address = c4_column[ADDRESS +: 24];
    wire [23:0] c5_address = c5_column[ADDRESS +: 24];
    wire [23:0] c6_address = c6_column[ADDRESS +: 24];
    wire [23:0] c7_address = c7_column[ADDRESS +: 24];

    assign stage_valid   = valid;
    assign c1_phase      = c1_column[PHASE +: 3];
    assign c7_first_pass = c7_column[FIRST_PASS];
    assign c7_phase      = c7_column[PHASE +: 3];
    assign c7_group      = c7_column[GROUP +: 8];

    // BANK READS, C0
    genvar n;
    genvar u;
    generate
        for (n = 0; n < 6; n = n + 1) begin : read_port
            wire [3:0] hit;
            for (u = 0; u < 4; u = u + 1) begin : unit
                assign hit[u] = issue_valid & (issue_bank[3*u +: 3] == n);
            end
            assign bank_read_enable[n] = |hit;
            assign bank_read_address[6*n +: 6] = ({6{hit[0]}} & issue_address[0 +: 6])
                                               | ({6{hit[1]}} & issue_address[6 +: 6])
                                               | ({6{hit[2]}} & issue_address[12 +: 6])
                                               | ({6{hit[3]}} & issue_address[18 +: 6]);
        end
    endgenerate

    // MATCHES WITH THE RESULTS OF THE NEXT CYCLE
    // A column in Cn meets the results now in C6 when it reaches Cn+1, so
    // each match is found one cycle ahead and registered, which keeps the
    // compares out of the merge. The same compare against C6 from C5 is
    // the forward select of C6.
    function automatic [3:0] meets;
        input [2:0]  unit_bank;
        input [5:0]  unit_address;
        input        valid_results;
        input [11:0] banks;
        input [23:0] addresses;
        integer      v;
        begin
            for (v = 0; v < 4; v = v + 1) begin
                meets[v] = valid_results & (banks[3*v +: 3] == unit_bank) & (addresses[6*v +: 6] == unit_address);
            end
        end
    endfunction

    // newest state of one check among four results
    function automatic [SW-1:0] merge;
        input [SW-1:0]   state;
        input [3:0]      hit;
        input [4*SW-1:0] data;
        integer          v;
        reg   [SW-1:0]   pick;
        begin
            pick = {SW{1'b0}};
            for (v = 0; v < 4; v = v + 1) begin
                pick = pick | ({SW{hit[v]}} & data[SW*v +: SW]);
            end
            merge = (hit != 4'd0) ? pick : state;
        end
    endfunction

    // RESULTS OF THE CYCLE BEFORE C1
    // A bank read misses the write captured at the same edge, so those
    // results are kept one more cycle for C1. Discarded results need no
    // exclusion here, because only discarded columns can meet them.
    reg [4*SW-1:0] delayed_results;

    always @(posedge clk) begin
        if (rst) begin
            delayed_results <= {4*SW{1'b0}};
        end else begin
            delayed_results <= check_results;
        end
    end

    // CARRIED STATES, C1 TO C5
    generate
        for (u = 0; u < 4; u = u + 1) begin : carry
            reg [3:0]     c1_older_hit;      // results written during C0
            reg [3:0]     c1_hit;
            reg [3:0]     c2_hit;
            reg [3:0]     c3_hit;
            reg [3:0]     c4_hit;
            reg [3:0]     c5_hit;
            reg [3:0]     c6_select;
            reg [SW-1:0]  c2_state;
            reg [SW-1:0]  c3_state;
            reg [SW-1:0]  c4_state;
            reg [SW-1:0]  c5_state;
            reg [SW-1:0]  c6_state;

            always @(posedge clk) begin
                if (rst) begin
                    c1_older_hit <= 4'd0;
                    c1_hit       <= 4'd0;
                    c2_hit       <= 4'd0;
                    c3_hit       <= 4'd0;
                    c4_hit       <= 4'd0;
                    c5_hit       <= 4'd0;
                    c6_select    <= 4'd0;
                end else begin
                    c1_older_hit <= meets(issue_bank[3*u +: 3], issue_address[6*u +: 6], valid[7], c7_bank, c7_address);
                    c1_hit       <= meets(issue_bank[3*u +: 3], issue_address[6*u +: 6], valid[6], c6_bank, c6_address);
                    c2_hit       <= meets(c1_bank[3*u +: 3], c1_address[6*u +: 6], valid[6], c6_bank, c6_address);
                    c3_hit       <= meets(c2_bank[3*u +: 3], c2_address[6*u +: 6], valid[6], c6_bank, c6_address);
                    c4_hit       <= meets(c3_bank[3*u +: 3], c3_address[6*u +: 6], valid[6], c6_bank, c6_address);
                    c5_hit       <= meets(c4_bank[3*u +: 3], c4_address[6*u +: 6], valid[6], c6_bank, c6_address);
                    c6_select    <= meets(c5_bank[3*u +: 3], c5_address[6*u +: 6], valid[6], c6_bank, c6_address);
                end
            end

            // bank data of this unit's check
            wire [5:0] read_hit;
            for (n = 0; n < 6; n = n + 1) begin : source_bank
                assign read_hit[n] = c1_bank[3*u +: 3] == n;
            end
            wire [SW-1:0] read_state = ({SW{read_hit[0]}} & bank_read_data[0 +: SW])
                                     | ({SW{read_hit[1]}} & bank_read_data[SW +: SW])
                                     | ({SW{read_hit[2]}} & bank_read_data[2*SW +: SW])
                                     | ({SW{read_hit[3]}} & bank_read_data[3*SW +: SW])
                                     | ({SW{read_hit[4]}} & bank_read_data[4*SW +: SW])
                                     | ({SW{read_hit[5]}} & bank_read_data[5*SW +: SW]);

            wire [SW-1:0] c1_older = merge(read_state, c1_older_hit, delayed_results);

            always @(posedge clk) begin
                if (rst) begin
                    c2_state <= {SW{1'b0}};
                    c3_state <= {SW{1'b0}};
                    c4_state <= {SW{1'b0}};
                    c5_state <= {SW{1'b0}};
                    c6_state <= {SW{1'b0}};
                end else begin
                    c2_state <= merge(c1_older, c1_hit, check_results);
                    c3_state <= merge(c2_state, c2_hit, check_results);
                    c4_state <= merge(c3_state, c3_hit, check_results);
                    c5_state <= merge(c4_state, c4_hit, check_results);
                    c6_state <= merge(c5_state, c5_hit, check_results);
                end
            end

            assign lane_state[SW*u +: SW]          = c2_state;
            assign check_carried_state[SW*u +: SW] = c6_state;
            assign check_forward_select[4*u +: 4]  = c6_select;
        end
    endgenerate

    // LANE INPUTS
    assign lane_valid       = valid[2];
    assign lane_first_pass  = c2_column[FIRST_PASS];
    assign lane_coefficient = c2_row[COEFFICIENT +: 8];
    assign lane_position    = c2_row[POSITION +: 8];

    // CHECK-UPDATE INPUTS
    assign check_valid       = valid[6];
    assign check_first_pass  = c6_column[FIRST_PASS];
    assign check_first_visit = c6_row[FIRST_VISIT +: 2];
    assign check_coefficient = c6_row[COEFFICIENT +: 8];
    assign check_position    = c6_row[POSITION +: 8];

    // BANK WRITES, C7
    wire write_valid = valid[7] & ~stopped;

    generate
        for (n = 0; n < 6; n = n + 1) begin : write_port
            wire [3:0] hit;
            for (u = 0; u < 4; u = u + 1) begin : unit
                assign hit[u] = write_valid & (c7_bank[3*u +: 3] == n);
            end
            assign bank_write_enable[n] = |hit;
            assign bank_write_address[6*n +: 6] = ({6{hit[0]}} & c7_address[0 +: 6])
                                                | ({6{hit[1]}} & c7_address[6 +: 6])
                                                | ({6{hit[2]}} & c7_address[12 +: 6])
                                                | ({6{hit[3]}} & c7_address[18 +: 6]);
            assign bank_write_data[SW*n +: SW] = ({SW{hit[0]}} & check_results[0 +: SW])
                                               | ({SW{hit[1]}} & check_results[SW +: SW])
                                               | ({SW{hit[2]}} & check_results[2*SW +: SW])
                                               | ({SW{hit[3]}} & check_results[3*SW +: SW]);
        end
    endgenerate

endmodule
