// Unit testbench of the ingress stage: ingress rules, intrinsic sort and group staging.
`timescale 1ps/1ps

module tb_input;

    localparam logic [1:0] STRAP = 2'd1;

    int seed = 1;
    int random_frames = 40;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("frames=%d", random_frames));
    end

    // CLOCK
    logic clk = 1'b0;

    initial begin
        forever begin
            #470 clk = 1'b1;
            #471 clk = 1'b0;
        end
    end

    // DESIGN
    logic         rst = 1'b1;
    logic [63:0]  west_data = 64'd0;
    logic [1:0]   west_tag = 2'd0;
    logic         west_sof = 1'b0;
    logic         west_valid = 1'b0;
    logic         accept = 1'b0;
    logic         group_taken = 1'b0;
    wire          frame_start;
    wire          loading;
    wire          group_ready;
    wire  [7:0]   group_address;
    wire  [511:0] group_data;
    wire          event_busy_drop;
    wire          event_stray;
    wire          event_restart;
    wire          busy;
    wire          input_clk;
    wire  [63:0]  word_data;
    wire  [1:0]   word_tag;
    wire          word_sof;
    wire          word_valid;

    // The stage reads the forwarding register's outputs, as in the top.
    nbldpc_forward u_forward (
        .clk        (clk),
        .west_data  (west_data),
        .west_tag   (west_tag),
        .west_sof   (west_sof),
        .west_valid (west_valid),
        .east_data  (word_data),
        .east_tag   (word_tag),
        .east_sof   (word_sof),
        .east_valid (word_valid)
    );

    nbldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | word_valid | busy),
        .test_enable (1'b0),
        .gated_clk   (input_clk)
    );

    nbldpc_input u_input (
        .clk             (input_clk),
        .free_clk        (clk),
        .rst             (rst),
        .word_data       (word_data),
        .word_tag        (word_tag),
        .word_sof        (word_sof),
        .word_valid      (word_valid),
        .strap_id        (STRAP),
        .accept          (accept),
        .frame_start     (frame_start),
        .loading         (loading),
        .group_ready     (group_ready),
        .group_address   (group_address),
        .group_data      (group_data),
        .group_taken     (group_taken),
        .event_busy_drop (event_busy_drop),
        .event_stray     (event_stray),
        .event_restart   (event_restart),
        .busy            (busy)
    );

    // RESULTS
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed < 30) begin
                $display("FAIL %0t: %s", $time, what);
            end
        end
    endtask

    // REFERENCE SORT
    // Every cost, then the lowest four by repeated search, ties to the lower symbol.
    function automatic logic [35:0] reference_list(input logic [15:0] llr);
        int  cost[16];
        bit  taken[16];
        int  best;
        logic [15:0] symbols;
        logic [19:0] offsets;
        for (int x = 0; x < 16; x++) begin
            cost[x]  = 0;
            taken[x] = 1'b0;
            for (int k = 0; k < 4; k++) begin
                if (x[k] != llr[4*k+3]) begin
                    cost[x] += int'(llr[4*k +: 3]);
                end
            end
        end
        for (int rank = 0; rank < 4; rank++) begin
            best = -1;
            for (int x = 0; x < 16; x++) begin
                if (!taken[x] && (best < 0 || cost[x] < cost[best])) begin
                    best = x;
                end
            end
            taken[best] = 1'b1;
            symbols[4*rank +: 4] = 4'(best);
            offsets[5*rank +: 5] = 5'(cost[best]);
        end
        return {offsets, symbols};
    endfunction

    // Memory m's word of a group of three ingress words.
    function automatic logic [511:0] reference_group(input logic [63:0] word0, input logic [63:0] word1,
                                                     input logic [63:0] word2);
        logic [511:0] group;
        logic [63:0]  words[3];
        logic [35:0]  list;
        words[0] = word0;
        words[1] = word1;
        words[2] = word2;
        group = 512'd0;
        for (int m = 0; m < 4; m++) begin
            for (int s = 0; s < 3; s++) begin
                list = reference_list(words[s][16*m +: 16]);
                group[128*m + 40*s +: 40] = {list[3:0], list};
            end
        end
        return group;
    endfunction

    // INGRESS MODEL
    // The rules of the ingress table, applied to each word at the edge that registers it. The outcome
    // is seen on the outputs in the following cycle.
    typedef enum int {IDLE, LOADING, DROPPING} ingress_state_t;

    ingress_state_t model_state = IDLE;
    int             model_count = 0;
    int             generation = 0;
    logic [63:0]    gathered[3];
    int             gathered_count = 0;
    int             group_index = 0;
    bit             expect_start = 1'b0;
    bit             expect_busy_drop = 1'b0;
    bit             expect_stray = 1'b0;
    bit             expect_restart = 1'b0;
    bit             expect_loading = 1'b0;
    bit             expect_loading_next = 1'b0;

    typedef struct {
        int           generation;
        logic [7:0]   address;
        logic [511:0] data;
    } group_t;

    group_t expected_groups[$];

    int count_start = 0;
    int count_busy_drop = 0;
    int count_stray = 0;
    int count_restart = 0;
    int count_groups = 0;
    int count_current = 0;                  // groups of the latest load
    int count_loads = 0;

    bit restart_seen = 1'b0;

    always @(posedge clk) begin
        bit own;
        bit restart;
        bit take;
        group_t group;

        // Outputs of the word registered at the last edge, and the state it left one cycle later
        check(frame_start == expect_start, "frame_start follows the ingress rules");
        check(event_busy_drop == expect_busy_drop, "event_busy_drop follows the ingress rules");
        check(event_stray == expect_stray, "event_stray follows the ingress rules");
        check(event_restart == expect_restart, "event_restart follows the ingress rules");
        check(loading == expect_loading, "loading follows the ingress rules");
        count_start += int'(frame_start);
        count_busy_drop += int'(event_busy_drop);
        count_stray += int'(event_stray);
        count_restart += int'(event_restart);

        // Groups
        if (group_ready && group_taken) begin
            if (expected_groups.size() == 0) begin
                check(1'b0, "a group is taken only when one is expected");
            end else begin
                group = expected_groups.pop_front();
                check(group_address == group.address, "group address");
                check(group_data == group.data, "group data matches the reference sort");
                count_groups++;
                if (group.generation == generation) begin
                    count_current++;
                end
            end
        end
        if (u_input.complete && group_ready && !group_taken) begin
            check(1'b0, "a complete group never finds the waiting group untaken");
        end
        if (frame_start) begin
            while (expected_groups.size() > 0 && expected_groups[0].generation < generation) begin
                check(restart_seen, "only a restart drops groups");
                if (!restart_seen) begin
                    $display("  dropped group %0d of generation %0d, now %0d, queue %0d", expected_groups[0].address,
                             expected_groups[0].generation, generation, expected_groups.size());
                end
                void'(expected_groups.pop_front());
            end
        end
        restart_seen = 1'b0;

        // Word at this edge
        expect_start     = 1'b0;
        expect_busy_drop = 1'b0;
        expect_stray     = 1'b0;
        expect_restart   = 1'b0;
        take             = 1'b0;
        own = west_valid && west_tag == STRAP;
        if (rst) begin
            expected_groups.delete();
            generation++;
            model_state         = IDLE;
            gathered_count      = 0;
            expect_loading_next = 1'b0;
        end else if (own && west_sof) begin
            restart = model_state == LOADING;
            if (restart || accept) begin
                expect_start   = 1'b1;
                expect_restart = restart;
                restart_seen   = restart;
                model_state    = LOADING;
                generation++;
                gathered_count = 0;
                group_index    = 0;
                count_current  = 0;
                take           = 1'b1;
                count_loads++;
            end else begin
                expect_busy_drop = 1'b1;
                model_state      = DROPPING;
            end
            model_count = 1;
        end else if (own && model_state == IDLE) begin
            expect_stray = 1'b1;
        end else if (own) begin
            take = model_state == LOADING;
            model_count++;
            if (model_count == 576) begin
                model_state = IDLE;
            end
        end
        if (take) begin
            gathered[gathered_count] = west_data;
            gathered_count++;
            if (gathered_count == 3) begin
                group.generation = generation;
                group.address    = 8'(group_index);
                group.data       = reference_group(gathered[0], gathered[1], gathered[2]);
                expected_groups.push_back(group);
                gathered_count = 0;
                group_index++;
            end
        end
        expect_loading      = rst ? 1'b0 : expect_loading_next;
        expect_loading_next = model_state == LOADING;
    end

    // SEQUENCER
    // A waiting group is taken in its first, second or third cycle.
    int take_delay = 0;
    int take_wait = 0;

    always @(negedge clk) begin
        group_taken = 1'b0;
        if (group_ready) begin
            if (take_wait >= take_delay) begin
                group_taken = 1'b1;
                take_wait   = 0;
                take_delay  = $urandom % 3;
            end else begin
                take_wait++;
            end
        end else begin
            take_wait = 0;
        end
    end

    // STIMULUS
    int gap_percent = 0;

    task automatic idle_bus();
        west_valid = 1'b0;
        west_sof   = 1'b0;
        west_tag   = 2'($urandom);
        west_data  = {$urandom, $urandom};
    endtask

    // One word on the bus, with gaps and foreign words before it at the set rate.
    task automatic send(input logic [1:0] tag, input bit sof, input bit accept_value);
        while ($urandom % 100 < gap_percent) begin
            @(negedge clk);
            if ($urandom % 2 == 0) begin
                idle_bus();
            end else begin
                west_valid = 1'b1;
                west_tag   = STRAP ^ 2'(1 + $urandom % 3);
                west_sof   = 1'($urandom);
                west_data  = {$urandom, $urandom};
            end
            accept = 1'($urandom);
        end
        @(negedge clk);
        west_valid = 1'b1;
        west_tag   = tag;
        west_sof   = sof;
        west_data  = {$urandom, $urandom};
        accept     = accept_value;
    endtask

    task automatic send_own_words(input int count);
        for (int i = 0; i < count; i++) begin
            send(STRAP, 1'b0, 1'($urandom));
        end
    endtask

    task automatic settle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            idle_bus();
            accept = 1'b0;
        end
    endtask

    task automatic expect_counts(input int start, input int busy_drop, input int stray, input int restart,
                                 input string what);
        check(count_start == start && count_busy_drop == busy_drop && count_stray == stray
              && count_restart == restart, what);
        if (!(count_start == start && count_busy_drop == busy_drop && count_stray == stray
              && count_restart == restart)) begin
            $display("  counts %0d %0d %0d %0d", count_start, count_busy_drop, count_stray, count_restart);
        end
    endtask

    // SORT ALONE
    logic [15:0] sort_llr = 16'd0;
    wire  [15:0] sort_symbols;
    wire  [8:0]  sort_offsets;
    wire  [19:0] sort_all_offsets = {2'b00, sort_offsets[8:6], 2'b00, sort_offsets[5:3], 2'b00, sort_offsets[2:0], 5'd0};

    nbldpc_input_sort u_sort (
        .clk     (clk),
        .llr     (sort_llr),
        .symbols (sort_symbols),
        .offsets (sort_offsets)
    );

    task automatic exhaustive_sort();
        int mismatches;
        mismatches = 0;
        for (int value = 0; value <= 65536; value++) begin
            @(negedge clk);
            if (value > 0) begin
                if ({sort_all_offsets, sort_symbols} != reference_list(sort_llr)) begin
                    mismatches++;
                    if (mismatches < 5) begin
                        $display("sort mismatch for %h: %h %h", sort_llr, sort_all_offsets, sort_symbols);
                    end
                end
            end
            sort_llr = 16'(value);
        end
        check(mismatches == 0, "the sort matches the reference for all 65536 inputs");
    endtask

    // SEQUENCE
    initial begin
        void'($urandom(seed));
        repeat (4) @(negedge clk);
        rst = 1'b0;
        settle(4);

        exhaustive_sort();

        // Accepted frame, then a stray word
        send(STRAP, 1'b1, 1'b1);
        send_own_words(575);
        settle(20);
        send(STRAP, 1'b0, 1'b1);
        settle(4);
        expect_counts(1, 0, 1, 0, "an accepted frame loads 576 words, and a word after it is stray");
        check(count_groups == 192, "an accepted frame gives 192 groups");

        // Frame for a busy instance
        send(STRAP, 1'b1, 1'b0);
        send_own_words(575);
        settle(4);
        expect_counts(1, 1, 1, 0, "a frame for a busy instance is dropped whole");
        check(count_groups == 192, "a dropped frame gives no group");

        // Drop, then a new frame while dropping, accepted
        send(STRAP, 1'b1, 1'b0);
        send_own_words(100);
        send(STRAP, 1'b1, 1'b0);
        send_own_words(50);
        send(STRAP, 1'b1, 1'b1);
        send_own_words(575);
        settle(20);
        expect_counts(2, 3, 1, 0, "a frame start while dropping is dropped again or accepted");
        check(count_groups == 384, "the accepted frame after a drop gives its groups");

        // Restart inside a load, also in the cycle after the accepted start
        send(STRAP, 1'b1, 1'b1);
        send_own_words(300);
        send(STRAP, 1'b1, 1'b0);
        send(STRAP, 1'b1, 1'b1);
        send_own_words(575);
        settle(20);
        expect_counts(5, 3, 1, 2, "a frame start inside a load restarts it");
        check(count_current == 192 && expected_groups.size() == 0,
              "a restarted load gives all groups of its last start");

        // Stray words at full rate
        repeat (20) send(STRAP, 1'b0, 1'b1);
        settle(4);
        expect_counts(5, 3, 21, 2, "own words with no frame open are stray");

        // Reset in mid-load
        send(STRAP, 1'b1, 1'b1);
        send_own_words(200);
        @(negedge clk);
        rst = 1'b1;
        west_valid = 1'b1;
        west_tag = STRAP;
        west_sof = 1'b1;
        accept = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        idle_bus();
        send_own_words(10);
        settle(20);
        expect_counts(6, 3, 31, 2, "a reset ends the load, and its words are stray after it");

        // Random traffic with gaps, foreign words and errors
        for (int frame = 0; frame < random_frames; frame++) begin
            int length;
            gap_percent = (frame % 3 == 0) ? 0 : $urandom % 60;
            length = ($urandom % 4 == 0) ? $urandom % 576 : 576;
            send(STRAP, 1'b1, $urandom % 4 != 0 && expected_groups.size() == 0 && model_state != LOADING);
            send_own_words(length - 1);
            if ($urandom % 3 == 0) begin
                send_own_words($urandom % 3);
            end
            if ($urandom % 4 == 0) begin
                settle($urandom % 4);
            end
        end
        settle(40);
        check(expected_groups.size() == 0, "every group of a complete load is delivered");
        check(!busy && !group_ready, "the stage is idle at the end");

        $display("loads %0d, groups %0d, drops %0d, stray %0d, restarts %0d", count_loads, count_groups,
                 count_busy_drop, count_stray, count_restart);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "tb_input failed");
        end
        $finish;
    end

endmodule
