// Frame control, column issue, syndrome count, early stop and read-out control.
module nbldpc_sequencer (
    input  wire        clk,
    input  wire        rst,

    // frame and configuration
    input  wire        frame_start,
    input  wire [4:0]  max_iterations,
    input  wire        config_valid,
    input  wire        link_reset,
    output reg         dec_idle,

    // load
    input  wire        group_ready,
    input  wire [7:0]  group_address,
    output wire        group_taken,

    // issue, stage C0
    output reg         issue_valid,
    output reg         issue_first_pass,
    output reg  [2:0]  issue_phase,          // issue cycle within the group (k mod 6)
    output reg  [7:0]  issue_group,          // intrinsic word address
    output reg  [11:0] issue_bank,           // 3 bits for each unit
    output reg  [23:0] issue_address,        // 6 bits for each unit
    output reg  [7:0]  issue_coefficient,    // 4 bits for each block row of the column
    output reg  [7:0]  issue_position,
    output reg  [1:0]  issue_first_visit,

    // pipeline state from the router
    input  wire [7:1]  stage_valid,
    input  wire        c7_first_pass,
    input  wire [2:0]  c7_phase,
    input  wire [7:0]  c7_group,
    input  wire [3:0]  check_was_nonzero,
    input  wire [3:0]  check_is_nonzero,
    output reg         stopped,              // columns now in C7 and later are discarded

    // intrinsic memories
    input  wire [3:0]  decision_write,
    output wire [3:0]  memory_enable,
    output wire [3:0]  memory_write_enable,
    output wire [31:0] memory_address,

    // read-out
    output reg         readout_start,
    output wire        readout_converged,
    input  wire        readout_request,
    input  wire [7:0]  readout_address,
    input  wire        readout_done,

    // events
    output reg         event_frame_done,
    output reg         event_not_converged,
    output reg  [4:0]  last_iterations,
    output reg         last_converged,

    // clock gates
    output wire        lane_clock_enable,
    output wire        check_clock_enable
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] LOAD    = 3'd1;         // pass 0 behind the load
    localparam [2:0] DRAIN0  = 3'd2;
    localparam [2:0] ITERATE = 3'd3;
    localparam [2:0] DRAIN   = 3'd4;
    localparam [2:0] READOUT = 3'd5;

    localparam [7:0] LAST_GROUP = 8'd191;
    localparam [2:0] LAST_PHASE = 3'd5;

    reg [2:0] state;
    reg [2:0] state_next;
    reg [7:0] next_group;                    // column pair to issue next
    reg [2:0] next_phase;
    reg [4:0] iteration;                     // pass of the next issue
    reg [4:0] iteration_limit;
    reg [7:0] groups_written;
    reg [8:0] count;                         // checks with a nonzero syndrome
    reg [1:0] stop_wait;
    reg [4:0] c7_iteration;                  // pass of the column in C7
    reg [4:0] result_iterations;
    reg       result_converged;

    // BASE MATRIX
    // {row, shift, coefficient, position} of the lower block row, then of the higher one
    function automatic [33:0] matrix_entry;
        input [4:0] block;
        begin
            case (block)
                5'd0 : matrix_entry = {2'd1, 7'd40, 4'd3 , 4'd0 , 2'd2, 7'd19, 4'd2 , 4'd0 };
                5'd1 : matrix_entry = {2'd0, 7'd18, 4'd7 , 4'd0 , 2'd2, 7'd13, 4'd11, 4'd1 };
                5'd2 : matrix_entry = {2'd0, 7'd6 , 4'd15, 4'd1 , 2'd1, 7'd29, 4'd6 , 4'd1 };
                5'd3 : matrix_entry = {2'd1, 7'd14, 4'd3 , 4'd2 , 2'd2, 7'd50, 4'd9 , 4'd2 };
                5'd4 : matrix_entry = {2'd0, 7'd11, 4'd11, 4'd2 , 2'd2, 7'd34, 4'd8 , 4'd3 };
                5'd5 : matrix_entry = {2'd0, 7'd91, 4'd7 , 4'd3 , 2'd1, 7'd79, 4'd5 , 4'd3 };
                5'd6 : matrix_entry = {2'd1, 7'd61, 4'd5 , 4'd4 , 2'd2, 7'd77, 4'd8 , 4'd4 };
                5'd7 : matrix_entry = {2'd0, 7'd55, 4'd10, 4'd4 , 2'd2, 7'd69, 4'd5 , 4'd5 };
                5'd8 : matrix_entry = {2'd0, 7'd45, 4'd11, 4'd5 , 2'd1, 7'd47, 4'd7 , 4'd5 };
                5'd9 : matrix_entry = {2'd1, 7'd72, 4'd2 , 4'd6 , 2'd2, 7'd33, 4'd3 , 4'd6 };
                5'd10: matrix_entry = {2'd0, 7'd40, 4'd1 , 4'd6 , 2'd2, 7'd20, 4'd7 , 4'd7 };
                5'd11: matrix_entry = {2'd0, 7'd33, 4'd6 , 4'd7 , 2'd1, 7'd22, 4'd4 , 4'd7 };
                5'd12: matrix_entry = {2'd1, 7'd10, 4'd11, 4'd8 , 2'd2, 7'd80, 4'd6 , 4'd8 };
                5'd13: matrix_entry = {2'd0, 7'd59, 4'd11, 4'd8 , 2'd2, 7'd62, 4'd2 , 4'd9 };
                5'd14: matrix_entry = {2'd0, 7'd45, 4'd1 , 4'd9 , 2'd1, 7'd16, 4'd12, 4'd9 };
                5'd15: matrix_entry = {2'd1, 7'd11, 4'd4 , 4'd10, 2'd2, 7'd69, 4'd6 , 4'd10};
                5'd16: matrix_entry = {2'd0, 7'd53, 4'd12, 4'd10, 2'd2, 7'd65, 4'd5 , 4'd11};
                5'd17: matrix_entry = {2'd0, 7'd49, 4'd9 , 4'd11, 2'd1, 7'd9 , 4'd2 , 4'd11};
                5'd18: matrix_entry = {2'd1, 7'd0 , 4'd7 , 4'd12, 2'd2, 7'd37, 4'd11, 4'd12};
                5'd19: matrix_entry = {2'd0, 7'd1 , 4'd11, 4'd12, 2'd2, 7'd35, 4'd6 , 4'd13};
                5'd20: matrix_entry = {2'd0, 7'd95, 4'd6 , 4'd13, 2'd1, 7'd79, 4'd13, 4'd13};
                5'd21: matrix_entry = {2'd1, 7'd77, 4'd1 , 4'd14, 2'd2, 7'd42, 4'd8 , 4'd14};
                5'd22: matrix_entry = {2'd0, 7'd19, 4'd11, 4'd14, 2'd2, 7'd32, 4'd14, 4'd15};
                5'd23: matrix_entry = {2'd0, 7'd1 , 4'd10, 4'd15, 2'd1, 7'd82, 4'd1 , 4'd15};
                default: matrix_entry = 34'd0;
            endcase
        end
    endfunction

    // The entries of the next column pair's block column and of the one
    // after it are registered, so no lookup lies in the issue path.
    wire        last_column  = (next_group == LAST_GROUP) & (next_phase == LAST_PHASE);
    wire [4:0]  block_column = next_group[7:3];
    reg  [4:0]  block_after;
    reg  [33:0] entry;
    reg  [33:0] entry_after;

    wire [1:0] row_a         = entry[33:32];
    wire [6:0] shift_a       = entry[31:25];
    wire [3:0] coefficient_a = entry[24:21];
    wire [3:0] position_a    = entry[20:17];
    wire [1:0] row_b         = entry[16:15];
    wire [6:0] shift_b       = entry[14:8];
    wire [3:0] coefficient_b = entry[7:4];
    wire [3:0] position_b    = entry[3:0];

    // CHECKS OF THE NEXT COLUMN PAIR
    // Lane 0 takes column 2k of the block column and lane 1 column 2k+1,
    // with k = 6*(group mod 8) + phase.
    wire [6:0] twice_k = {next_group[2:0], 3'b000} + {1'b0, next_group[2:0], 2'b00} + {3'b000, next_phase, 1'b0};

    function automatic [6:0] check_index;
        input [6:0] column;
        input       lane;
        input [6:0] shift;
        reg   [7:0] sum;
        begin
            sum = {1'b0, column} + {1'b0, shift} + {7'd0, lane};
            if (sum >= 8'd96) begin
                sum = sum - 8'd96;
            end
            check_index = sum[6:0];
        end
    endfunction

    wire [6:0] check_0a = check_index(twice_k, 1'b0, shift_a);
    wire [6:0] check_0b = check_index(twice_k, 1'b0, shift_b);
    wire [6:0] check_1a = check_index(twice_k, 1'b1, shift_a);
    wire [6:0] check_1b = check_index(twice_k, 1'b1, shift_b);

    // ISSUE
    // Pass 0 starts a group only once the group has been written, then
    // issues its six cycles back to back.
    reg  group_loaded;                       // group next_group has been written
    wire issue_load    = (state == LOAD) & ((next_phase != 3'd0) | group_loaded);
    wire issue_iterate = (state == ITERATE) & ~stopped;
    wire issue         = issue_load | issue_iterate;
    wire advance       = issue & (next_phase == LAST_PHASE);

    wire first_column_a = (block_column == 5'd0) | (block_column == 5'd1);
    wire first_column_b = block_column == 5'd0;

    always @(posedge clk) begin
        if (rst | frame_start) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            issue_first_pass  <= 1'b0;
            issue_phase       <= 3'd0;
            issue_group       <= 8'd0;
            issue_bank        <= 12'd0;
            issue_address     <= 24'd0;
            issue_coefficient <= 8'd0;
            issue_position    <= 8'd0;
            issue_first_visit <= 2'd0;
        end else begin
            issue_first_pass  <= state == LOAD;
            issue_phase       <= next_phase;
            issue_group       <= next_group;
            issue_bank        <= {row_b, check_1b[0], row_a, check_1a[0], row_b, check_0b[0], row_a, check_0a[0]};
            issue_address     <= {check_1b[6:1], check_1a[6:1], check_0b[6:1], check_0a[6:1]};
            issue_coefficient <= {coefficient_b, coefficient_a};
            issue_position    <= {position_b, position_a};
            issue_first_visit <= {first_column_b, first_column_a} & {2{state == LOAD}};
        end
    end

    always @(posedge clk) begin
        if (rst | frame_start) begin
            block_after <= 5'd1;
            entry       <= matrix_entry(5'd0);
            entry_after <= matrix_entry(5'd1);
        end else begin
            block_after <= (block_column == 5'd23) ? 5'd0 : block_column + 5'd1;
            entry_after <= matrix_entry(block_after);
            if (advance & (next_group[2:0] == 3'd7)) begin
                entry <= entry_after;
            end
        end
    end

    always @(posedge clk) begin
        if (rst | frame_start) begin
            next_group <= 8'd0;
            next_phase <= 3'd0;
        end else if (issue) begin
            if (next_phase == LAST_PHASE) begin
                next_phase <= 3'd0;
                next_group <= last_column ? 8'd0 : next_group + 8'd1;
            end else begin
                next_phase <= next_phase + 3'd1;
            end
        end
    end

    // LOAD
    // A group is written in a cycle in which pass 0 reads no intrinsic memory.
    assign group_taken = group_ready & (state == LOAD) & ~(issue_valid & (issue_phase[2:1] == 2'd0));

    always @(posedge clk) begin
        if (rst | frame_start) begin
            groups_written <= 8'd0;
        end else if (group_taken) begin
            groups_written <= groups_written + 8'd1;
        end
    end

    // The comparison of written groups with the next group is made for the
    // counts of the next cycle and registered, to keep it out of the issue
    // decision that it feeds.
    wire [7:0] written_next = groups_written + {7'd0, group_taken};

    always @(posedge clk) begin
        if (rst | frame_start) begin
            group_loaded <= 1'b0;
        end else if (advance) begin
            group_loaded <= written_next > next_group + 8'd1;
        end else begin
            group_loaded <= written_next > next_group;
        end
    end

    // SYNDROME COUNT AND EARLY STOP
    wire [2:0] was_total = {2'd0, check_was_nonzero[0]} + {2'd0, check_was_nonzero[1]}
                         + {2'd0, check_was_nonzero[2]} + {2'd0, check_was_nonzero[3]};
    wire [2:0] is_total  = {2'd0, check_is_nonzero[0]} + {2'd0, check_is_nonzero[1]}
                         + {2'd0, check_is_nonzero[2]} + {2'd0, check_is_nonzero[3]};
    wire [8:0] count_next   = count + {6'd0, is_total} - {6'd0, was_total};
    wire       count_update = stage_valid[7] & ~stopped;
    wire       stop_hit     = count_update & ~c7_first_pass & (count_next == 9'd0);

    always @(posedge clk) begin
        if (rst | frame_start) begin
            count <= 9'd0;
        end else if (count_update) begin
            count <= count_next;
        end
    end

    always @(posedge clk) begin
        if (rst | frame_start) begin
            stopped   <= 1'b0;
            stop_wait <= 2'd0;
        end else begin
            if (stop_hit) begin
                stopped <= 1'b1;
            end
            if (stopped & (stop_wait != 2'd3)) begin
                stop_wait <= stop_wait + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst | frame_start) begin
            c7_iteration <= 5'd0;
        end else if (stage_valid[7] & (c7_group == LAST_GROUP) & (c7_phase == LAST_PHASE)) begin
            c7_iteration <= c7_iteration + 5'd1;
        end
    end

    // FRAME CONTROL
    // After a stop the read-out waits only for the words that still hold
    // kept columns. The last of them is written at C7 of the column issued
    // four cycles after the stopping one, which is the fourth cycle of
    // stopped.
    wire pipeline_busy = issue_valid | (|stage_valid);
    wire drain0_done   = (state == DRAIN0) & ~pipeline_busy;
    wire early_finish  = (count == 9'd0) | (iteration_limit == 5'd0);
    wire drain_done    = (state == DRAIN) & (~pipeline_busy | (stopped & (stop_wait == 2'd3)));
    wire finish        = (drain0_done & early_finish) | drain_done;

    always @* begin
        state_next = state;
        case (state)
            IDLE: begin
                state_next = IDLE;
            end
            LOAD: begin
                if (issue & last_column) begin
                    state_next = DRAIN0;
                end
            end
            DRAIN0: begin
                if (drain0_done) begin
                    state_next = early_finish ? READOUT : ITERATE;
                end
            end
            ITERATE: begin
                if (stopped | (issue & last_column & (iteration == iteration_limit))) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (drain_done) begin
                    state_next = READOUT;
                end
            end
            READOUT: begin
                if (readout_done) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
        if (frame_start) begin
            state_next = LOAD;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    always @(posedge clk) begin
        if (rst | frame_start) begin
            iteration <= 5'd0;
        end else if (drain0_done) begin
            iteration <= 5'd1;
        end else if (issue_iterate & last_column) begin
            iteration <= iteration + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            iteration_limit <= 5'd0;
        end else if (frame_start) begin
            iteration_limit <= max_iterations;
        end
    end

    // FRAME RESULT
    always @(posedge clk) begin
        if (rst) begin
            result_iterations <= 5'd0;
            result_converged  <= 1'b0;
        end else if (frame_start) begin
            result_iterations <= max_iterations;
            result_converged  <= 1'b0;
        end else if (drain0_done & early_finish) begin
            result_iterations <= 5'd0;
            result_converged  <= count == 9'd0;
        end else if (stop_hit) begin
            result_iterations <= c7_iteration;
            result_converged  <= 1'b1;
        end
    end

    assign readout_converged = result_converged;

    always @(posedge clk) begin
        if (rst) begin
            readout_start <= 1'b0;
        end else begin
            readout_start <= finish;
        end
    end

    // EVENTS
    wire frame_done = (state == READOUT) & readout_done;

    always @(posedge clk) begin
        if (rst) begin
            event_frame_done    <= 1'b0;
            event_not_converged <= 1'b0;
            last_iterations     <= 5'd0;
            last_converged      <= 1'b0;
        end else begin
            event_frame_done    <= frame_done;
            event_not_converged <= frame_done & ~result_converged;
            if (frame_done) begin
                last_iterations <= result_iterations;
                last_converged  <= result_converged;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            dec_idle <= 1'b0;
        end else begin
            dec_idle <= (state_next == IDLE) & config_valid & ~link_reset;
        end
    end

    // INTRINSIC MEMORY PORTS
    // Load writes, pass reads, decision writes and read-out reads never meet
    // on one memory in one cycle, so the port inputs are plain AND-OR.
    wire       readout_read = (state == READOUT) & readout_request;
    wire [3:0] issue_read   = {{2{issue_valid & (issue_phase == 3'd1)}}, {2{issue_valid & (issue_phase == 3'd0)}}};

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : port
            assign memory_enable[m]       = group_taken | issue_read[m] | decision_write[m] | readout_read;
            assign memory_write_enable[m] = group_taken | decision_write[m];
            assign memory_address[8*m+7:8*m] = ({8{group_taken}}       & group_address)
                                             | ({8{issue_read[m]}}     & issue_group)
                                             | ({8{decision_write[m]}} & c7_group)
                                             | ({8{readout_read}}      & readout_address);
        end
    endgenerate

    // CLOCK GATES
    // Each gate stays open one cycle past its last column so that the
    // valid flags inside the unit return to zero.
    assign lane_clock_enable  = |stage_valid[6:2];
    assign check_clock_enable = stage_valid[6] | stage_valid[7];

endmodule
