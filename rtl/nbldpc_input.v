// Ingress stage: own-word filter, frame tracking, intrinsic sort and group staging.
module nbldpc_input (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         rst,
    input  wire [63:0]  word_data,           // forwarding register outputs
    input  wire [1:0]   word_tag,
    input  wire         word_sof,
    input  wire         word_valid,
    input  wire [1:0]   strap_id,
    input  wire         accept,
    output wire         frame_start,
    output wire         loading,
    output wire         group_ready,
    output wire [7:0]   group_address,
    output wire [511:0] group_data,
    input  wire         group_taken,
    output wire         event_busy_drop,
    output wire         event_stray,
    output wire         event_restart,
    output wire         busy
);

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] LOADING  = 2'd1;
    localparam [1:0] DROPPING = 2'd2;

    localparam [9:0] LAST_WORD = 10'd575;

    // INGRESS WORD
    // The word is filtered at the forwarding register's outputs, so that no west port reaches a second register.
    // live drops a word that entered in the last cycle of reset. Both flops run on the free clock, since the gate
    // opens only once a word is there.
    reg live;
    reg word_accept;

    always @(posedge free_clk) begin
        live        <= ~rst;
        word_accept <= accept;
    end

    wire word_own = live & word_valid & (word_tag == strap_id);

    // FRAME STATE
    reg [1:0] state;
    reg [9:0] word_count;                    // words of the open frame so far

    wire own_sof   = word_own & word_sof;
    wire own_next  = word_own & ~word_sof;
    wire start     = own_sof & ((state == LOADING) | word_accept);
    wire drop      = own_sof & (state != LOADING) & ~word_accept;
    wire next_word = own_next & (state != IDLE);
    wire take      = start | (own_next & (state == LOADING));

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else if (start) begin
            state <= LOADING;
        end else if (drop) begin
            state <= DROPPING;
        end else if (next_word & (word_count == LAST_WORD)) begin
            state <= IDLE;
        end
    end

    always @(posedge clk) begin
        if (own_sof) begin
            word_count <= 10'd1;
        end else if (next_word) begin
            word_count <= word_count + 10'd1;
        end
    end

    assign frame_start     = start;
    assign loading         = state == LOADING;
    assign event_busy_drop = drop;
    assign event_restart   = own_sof & (state == LOADING);
    assign event_stray     = own_next & (state == IDLE);

    // INTRINSIC SORT
    reg         sorted_valid;
    wire [99:0] sorted;                      // memory m at 25m+24:25m as {o3, o2, o1, symbols}

    always @(posedge clk) begin
        if (rst) begin
            sorted_valid <= 1'b0;
        end else begin
            sorted_valid <= take;
        end
    end

    genvar m;
    genvar s;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_symbol
            nbldpc_input_sort u_sort (
                .clk     (clk),
                .llr     (word_data[16*m+15:16*m]),
                .symbols (sorted[25*m+15:25*m]),
                .offsets (sorted[25*m+24:25*m+16])
            );
        end
    endgenerate

    // GROUP STAGING
    // Slots 0 and 1 wait in the gathering group. Slot 2 goes straight into the waiting group together with
    // them, which therefore must have been taken by then: within three cycles of group_ready at full rate.
    // A frame start clears the slot count and the waiting group, so an older word still in the sort is
    // overwritten before it is used.
    reg [1:0]   write_slot;
    reg [7:0]   gather_address;
    reg [99:0]  gather_slot0;
    reg [99:0]  gather_slot1;
    reg         ready;
    reg [7:0]   ready_address;
    reg [299:0] ready_slots;                 // slot s at 100s+99:100s

    wire complete = sorted_valid & (write_slot == 2'd2);

    always @(posedge clk) begin
        if (rst | start) begin
            write_slot     <= 2'd0;
            gather_address <= 8'd0;
        end else if (sorted_valid) begin
            if (complete) begin
                write_slot     <= 2'd0;
                gather_address <= gather_address + 8'd1;
            end else begin
                write_slot <= write_slot + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (sorted_valid & (write_slot == 2'd0)) begin
            gather_slot0 <= sorted;
        end
        if (sorted_valid & (write_slot == 2'd1)) begin
            gather_slot1 <= sorted;
        end
    end

    always @(posedge clk) begin
        if (rst | start) begin
            ready <= 1'b0;
        end else if (complete) begin
            ready <= 1'b1;
        end else if (group_taken) begin
            ready <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (complete) begin
            ready_address <= gather_address;
            ready_slots   <= {sorted, gather_slot1, gather_slot0};
        end
    end

    // MEMORY WORDS
    // Slot fields: decision = a0, offsets o3 to o0 of five bits, symbols a3 to a0.
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_memory
            for (s = 0; s < 3; s = s + 1) begin : g_slot
                wire [24:0] list = ready_slots[100*s+25*m+24:100*s+25*m];
                assign group_data[128*m+40*s+39:128*m+40*s] = {list[3:0], 2'b00, list[24:22], 2'b00, list[21:19],
                                                               2'b00, list[18:16], 5'd0, list[15:0]};
            end
            assign group_data[128*m+127:128*m+120] = 8'd0;
        end
    endgenerate

    assign group_ready   = ready;
    assign group_address = ready_address;

    assign busy = word_own | sorted_valid | ready;

endmodule
