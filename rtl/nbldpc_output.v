// North read-out: decisions of the information columns packed sixteen to a word.
module nbldpc_output (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         converged,
    output wire         read_request,
    output wire [7:0]   read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0] read_data,           // only the decision fields are read
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [63:0]  dec_data,
    output wire         dec_valid,
    input  wire         dec_ready,
    output wire         dec_last,
    output wire         dec_status,
    output wire         done,
    output wire         busy
);

    // One read gives three units of four symbols, and a north word takes four units, so four reads fill
    // three words. The buffer holds twelve units, written three at a time at unit 3p for read phase p and
    // emptied four at a time at unit 4t.

    localparam [7:0] LAST_ADDRESS = 8'd167;
    localparam [6:0] LAST_WORD    = 7'd125;

    // READ REQUESTS
    reg       active;                        // from start until the last word is taken
    reg       reading;                       // addresses remain to be read
    reg [7:0] address;
    reg       returning;                     // read data arrives in this cycle
    reg [1:0] return_phase;
    reg [3:0] stored;                        // units in the buffer

    // A read is issued only if its three units fit beside those held and those arriving. A word that
    // leaves in the same cycle is not counted, which keeps dec_ready off the request path.
    wire room = (stored + (returning ? 4'd3 : 4'd0)) <= 4'd9;

    assign read_request = reading & room;
    assign read_address = address;

    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
        end else if (start) begin
            reading <= 1'b1;
        end else if (read_request & (address == LAST_ADDRESS)) begin
            reading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            address <= 8'd0;
        end else if (read_request) begin
            address <= address + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            returning <= 1'b0;
        end else begin
            returning <= read_request;
        end
        return_phase <= address[1:0];
    end

    // UNPACK
    // Unit u holds slot u of the four memories, memory m as symbol m.
    wire [47:0] units;

    genvar u;
    generate
        for (u = 0; u < 3; u = u + 1) begin : g_unit
            assign units[16*u+15:16*u] = {read_data[384+40*u+39:384+40*u+36],
                                          read_data[256+40*u+39:256+40*u+36],
                                          read_data[128+40*u+39:128+40*u+36],
                                          read_data[40*u+39:40*u+36]};
        end
    endgenerate

    // BUFFER
    reg [191:0] buffer;
    reg [1:0]   take_phase;                  // 0 to 2
    reg [63:0]  next_word;

    reg        word_valid;
    reg [63:0] word_data;
    reg        word_last;
    reg [6:0]  word_count;

    wire move       = (stored >= 4'd4) & (~word_valid | dec_ready);
    wire taken_last = word_valid & dec_ready & word_last;

    always @(posedge clk) begin
        if (returning) begin
            case (return_phase)
                2'd0:    buffer[47:0]    <= units;
                2'd1:    buffer[95:48]   <= units;
                2'd2:    buffer[143:96]  <= units;
                default: buffer[191:144] <= units;
            endcase
        end
    end

    always @* begin
        case (take_phase)
            2'd0:    next_word = buffer[63:0];
            2'd1:    next_word = buffer[127:64];
            default: next_word = buffer[191:128];
        endcase
    end

    always @(posedge clk) begin
        if (rst | start) begin
            stored     <= 4'd0;
            take_phase <= 2'd0;
        end else begin
            stored <= stored + (returning ? 4'd3 : 4'd0) - (move ? 4'd4 : 4'd0);
            if (move) begin
                take_phase <= (take_phase == 2'd2) ? 2'd0 : take_phase + 2'd1;
            end
        end
    end

    // NORTH WORD
    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else if (move) begin
            word_valid <= 1'b1;
        end else if (dec_ready) begin
            word_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            word_count <= 7'd0;
        end else if (move) begin
            word_count <= word_count + 7'd1;
        end
        if (move) begin
            word_data <= next_word;
        end
    end

    // Last and status are reset because they reach the port beside dec_valid.
    reg status;

    always @(posedge clk) begin
        if (rst) begin
            word_last <= 1'b0;
            status    <= 1'b0;
        end else begin
            if (move) begin
                word_last <= word_count == LAST_WORD;
            end
            if (start) begin
                status <= converged;
            end
        end
    end

    assign dec_data   = word_data;
    assign dec_valid  = word_valid;
    assign dec_last   = word_last;
    assign dec_status = status;

    // COMPLETION
    reg done_pulse;

    always @(posedge clk) begin
        if (rst) begin
            active     <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
            end else if (taken_last) begin
                active <= 1'b0;
            end
            done_pulse <= taken_last;
        end
    end

    assign done = done_pulse;
    assign busy = active | done_pulse;

endmodule
