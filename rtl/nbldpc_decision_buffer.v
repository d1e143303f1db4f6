// Intrinsic words of one lane: slot feed at C1 and decision write-back at C7.
module nbldpc_decision_buffer (
    input  wire         clk,
    input  wire         rst,

    // memories of this lane: even phases read the first, odd phases the second
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] even_read_data,      // bits 127:120 are unused
    input  wire [127:0] odd_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0] even_load_data,
    input  wire [127:0] odd_load_data,
    output wire         even_write,
    output wire         odd_write,
    output wire [127:0] even_write_data,
    output wire [127:0] odd_write_data,

    // pipeline
    input  wire         c1_valid,
    input  wire [2:0]   c1_phase,
    input  wire [3:0]   c6_decision_old,     // lane outputs, stable during C6
    input  wire [3:0]   c6_decision_new,
    input  wire         c7_valid,
    input  wire         c7_first_pass,
    input  wire [2:0]   c7_phase,
    input  wire         stopped,

    // lane input, stable during C2
    output reg  [39:0]  intrinsic
);

    // READ WORDS
    // A read serves the slot-0 column from the macro output directly and
    // is held for the slot-1 and slot-2 columns two and four cycles later.
    reg [115:0] even_read;                   // slots 2 and 1 whole, fixed fields of slot 0
    reg [115:0] odd_read;

    wire even_capture = c1_valid & (c1_phase == 3'd0);
    wire odd_capture  = c1_valid & (c1_phase == 3'd1);

    always @(posedge clk) begin
        if (rst) begin
            even_read <= 116'd0;
            odd_read  <= 116'd0;
        end else begin
            if (even_capture) begin
                even_read <= {even_read_data[119:40], even_read_data[35:0]};
            end
            if (odd_capture) begin
                odd_read <= {odd_read_data[119:40], odd_read_data[35:0]};
            end
        end
    end

    // SLOT FEED
    reg [39:0] slot;

    always @* begin
        case (c1_phase)
            3'd0:    slot = even_read_data[39:0];
            3'd1:    slot = odd_read_data[39:0];
            3'd2:    slot = even_read[75:36];
            3'd3:    slot = odd_read[75:36];
            3'd4:    slot = even_read[115:76];
            default: slot = odd_read[115:76];
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            intrinsic <= 40'd0;
        end else begin
            intrinsic <= slot;
        end
    end

    // WRITE-BACK WORDS
    // The fixed fields move over at C1 of the slot-2 column, which is the
    // cycle in which the previous word of the memory is written back.
    reg [107:0] even_fixed;
    reg [107:0] odd_fixed;
    reg [7:0]   even_decisions;              // slots 1 and 0
    reg [7:0]   odd_decisions;
    reg         even_kept;                   // the slot-0 column was not discarded
    reg         odd_kept;

    wire even_move = c1_valid & (c1_phase == 3'd4);
    wire odd_move  = c1_valid & (c1_phase == 3'd5);

    always @(posedge clk) begin
        if (rst) begin
            even_fixed <= 108'd0;
            odd_fixed  <= 108'd0;
        end else begin
            if (even_move) begin
                even_fixed <= {even_read[111:76], even_read[71:36], even_read[35:0]};
            end
            if (odd_move) begin
                odd_fixed <= {odd_read[111:76], odd_read[71:36], odd_read[35:0]};
            end
        end
    end

    // DECISIONS
    // A discarded column keeps its stored decision. Slot 0 needs no choice,
    // because a word whose slot-0 column was discarded is not written.
    reg [3:0] c7_decision_old;
    reg [3:0] c7_decision_new;

    always @(posedge clk) begin
        if (rst) begin
            c7_decision_old <= 4'd0;
            c7_decision_new <= 4'd0;
        end else begin
            c7_decision_old <= c6_decision_old;
            c7_decision_new <= c6_decision_new;
        end
    end

    wire [3:0] decision = stopped ? c7_decision_old : c7_decision_new;

    always @(posedge clk) begin
        if (rst) begin
            even_decisions <= 8'd0;
            odd_decisions  <= 8'd0;
            even_kept      <= 1'b0;
            odd_kept       <= 1'b0;
        end else if (c7_valid) begin
            case (c7_phase)
                3'd0: begin
                    even_decisions[3:0] <= c7_decision_new;
                    even_kept           <= ~stopped;
                end
                3'd1: begin
                    odd_decisions[3:0] <= c7_decision_new;
                    odd_kept           <= ~stopped;
                end
                3'd2: begin
                    even_decisions[7:4] <= decision;
                end
                3'd3: begin
                    odd_decisions[7:4] <= decision;
                end
                default: begin
                end
            endcase
        end
    end

    // WRITE PORTS
    // A word is written at C7 of its slot-2 column, after pass 0 only, and
    // only if its slot-0 column was kept.
    assign even_write = c7_valid & ~c7_first_pass & (c7_phase == 3'd4) & even_kept;
    assign odd_write  = c7_valid & ~c7_first_pass & (c7_phase == 3'd5) & odd_kept;

    wire [127:0] even_word = {8'd0, decision, even_fixed[107:72], even_decisions[7:4], even_fixed[71:36],
                              even_decisions[3:0], even_fixed[35:0]};
    wire [127:0] odd_word  = {8'd0, decision, odd_fixed[107:72], odd_decisions[7:4], odd_fixed[71:36],
                              odd_decisions[3:0], odd_fixed[35:0]};

    assign even_write_data = even_write ? even_word : even_load_data;
    assign odd_write_data  = odd_write ? odd_word : odd_load_data;

endmodule
