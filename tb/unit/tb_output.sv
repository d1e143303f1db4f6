// Unit testbench of the north read-out: packing, back-pressure, read pacing and reset.
`timescale 1ps/1ps

module tb_output;

    int seed = 1;
    int random_frames = 30;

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
    logic         start = 1'b0;
    logic         converged = 1'b0;
    logic         dec_ready = 1'b0;
    logic [511:0] read_data = 512'd0;
    wire          read_request;
    wire  [7:0]   read_address;
    wire  [63:0]  dec_data;
    wire          dec_valid;
    wire          dec_last;
    wire          dec_status;
    wire          done;
    wire          busy;
    wire          output_clk;

    nbldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | start | busy),
        .test_enable (1'b0),
        .gated_clk   (output_clk)
    );

    nbldpc_output u_output (
        .clk          (output_clk),
        .rst          (rst),
        .start        (start),
        .converged    (converged),
        .read_request (read_request),
        .read_address (read_address),
        .read_data    (read_data),
        .dec_data     (dec_data),
        .dec_valid    (dec_valid),
        .dec_ready    (dec_ready),
        .dec_last     (dec_last),
        .dec_status   (dec_status),
        .done         (done),
        .busy         (busy)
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

    // MEMORIES
    // Read data appears the cycle after the request and holds otherwise, as in the macro model.
    logic [511:0] memory[168];

    task automatic fill_memories();
        for (int address = 0; address < 168; address++) begin
            for (int part = 0; part < 16; part++) begin
                memory[address][32*part +: 32] = $urandom;
            end
        end
    endtask

    always @(posedge clk) begin
        if (read_request) begin
            if (read_address < 168) begin
                read_data <= memory[read_address];
            end else begin
                read_data <= {16{$urandom}};
            end
        end
    end

    function automatic logic [3:0] decision(input int column);
        int address;
        int slot;
        int memory_index;
        address      = column / 12;
        slot         = (column % 12) / 4;
        memory_index = column % 4;
        return memory[address][128*memory_index + 40*slot + 36 +: 4];
    endfunction

    function automatic logic [63:0] expected_word(input int word);
        logic [63:0] data;
        for (int i = 0; i < 16; i++) begin
            data[4*i +: 4] = decision(16*word + i);
        end
        return data;
    endfunction

    // MONITOR
    int  words_taken = 0;
    int  reads_issued = 0;
    int  next_address = 0;
    bit  frame_open = 1'b0;
    bit  frame_status = 1'b0;
    bit  done_due = 1'b0;
    int  done_count = 0;
    bit  held_valid = 1'b0;
    logic [63:0] held_data;
    logic held_last;
    logic held_status;

    always @(posedge clk) begin
        if (rst) begin
            frame_open = 1'b0;
            done_due   = 1'b0;
            held_valid = 1'b0;
        end else begin
            // Requests
            if (read_request) begin
                check(frame_open && next_address < 168, "reads are issued only within a read-out");
                check(read_address == 8'(next_address), "addresses are read in order");
                next_address++;
                reads_issued++;
            end
            check(12 * reads_issued - 16 * words_taken <= 64, "reads are issued only when their data fits");

            // Stability under back-pressure
            if (held_valid) begin
                check(dec_valid && dec_data == held_data && dec_last == held_last && dec_status == held_status,
                      "a word holds while it is not taken");
            end
            held_valid  = dec_valid && !dec_ready;
            held_data   = dec_data;
            held_last   = dec_last;
            held_status = dec_status;

            // Words
            if (dec_valid && dec_ready) begin
                check(frame_open, "words leave only within a read-out");
                check(dec_data == expected_word(words_taken), "a north word holds the decisions in order");
                check(dec_last == (words_taken == 125), "dec_last marks word 125");
                check(dec_status == frame_status, "dec_status is the frame's result");
                words_taken++;
            end

            // Completion
            check(done == done_due, "done pulses the cycle after the last word is taken");
            done_count += int'(done);
            done_due = dec_valid && dec_ready && dec_last;
            if (done_due) begin
                frame_open = 1'b0;
                check(reads_issued == 168, "a read-out reads 168 addresses");
            end

            if (start) begin
                frame_open   = 1'b1;
                frame_status = converged;
                words_taken  = 0;
                reads_issued = 0;
                next_address = 0;
            end
        end
    end

    // SINK
    // 0: always ready, 1: random, 2: long stalls, 3: rarely ready
    int ready_mode = 0;

    always @(negedge clk) begin
        case (ready_mode)
            0:       dec_ready = 1'b1;
            1:       dec_ready = 1'($urandom);
            2:       dec_ready = ($urandom % 40 == 0) ? ~dec_ready : dec_ready;
            default: dec_ready = ($urandom % 8 == 0);
        endcase
    end

    // FRAMES
    task automatic run_frame(input int mode, output int cycles);
        bit status;
        fill_memories();
        ready_mode = mode;
        status = 1'($urandom);
        @(negedge clk);
        start     = 1'b1;
        converged = status;
        @(negedge clk);
        start     = 1'b0;
        converged = 1'($urandom);
        cycles = 1;
        while (!done) begin
            @(negedge clk);
            cycles++;
        end
        @(negedge clk);
        check(!busy && !dec_valid, "the read-out ends idle");
        check(words_taken == 126, "a read-out gives 126 words");
    endtask

    // SEQUENCE
    initial begin
        int cycles;
        void'($urandom(seed));
        repeat (3) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);
        check(!dec_valid && !busy && !read_request, "the stage is idle after reset");

        // Full rate
        run_frame(0, cycles);
        $display("read-out with dec_ready high: %0d cycles from start to done", cycles);
        check(cycles <= 175, "a read-out without back-pressure takes at most 175 cycles");

        // Back-pressure
        for (int frame = 0; frame < random_frames; frame++) begin
            run_frame(1 + frame % 3, cycles);
            repeat ($urandom % 5) @(negedge clk);
        end

        // Reset in mid-read-out
        fill_memories();
        ready_mode = 1;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (60 + $urandom % 40) @(negedge clk);
        check(dec_valid || read_request, "the read-out is running before the reset");
        rst = 1'b1;
        @(negedge clk);
        check(!dec_valid && !read_request, "a reset ends the read-out at once");
        rst = 1'b0;
        repeat (3) @(negedge clk);
        check(!dec_valid && !busy && !done, "nothing leaves after the reset");
        run_frame(1, cycles);
        run_frame(0, cycles);
        check(done_count == random_frames + 3, "one done pulse for each frame");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "tb_output failed");
        end
        $finish;
    end

endmodule
