// Unit testbench of the forwarding register, the synchronizer and the clock gate.
`timescale 1ps/1ps

module tb_misc;

    // CLOCK
    logic clk = 1'b0;

    initial begin
        forever begin
            #470 clk = 1'b1;
            #471 clk = 1'b0;
        end
    end

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // FORWARDING
    logic [63:0] west_data = 64'd0;
    logic [1:0]  west_tag = 2'd0;
    logic        west_sof = 1'b0;
    logic        west_valid = 1'b0;
    wire  [63:0] east_data;
    wire  [1:0]  east_tag;
    wire         east_sof;
    wire         east_valid;

    nbldpc_forward u_forward (
        .clk        (clk),
        .west_data  (west_data),
        .west_tag   (west_tag),
        .west_sof   (west_sof),
        .west_valid (west_valid),
        .east_data  (east_data),
        .east_tag   (east_tag),
        .east_sof   (east_sof),
        .east_valid (east_valid)
    );

    // SYNCHRONIZERS
    logic sync_rst = 1'b0;
    logic sync_d = 1'b0;
    wire  sync_low;
    wire  sync_high;

    nbldpc_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync_low (
        .clk (clk),
        .rst (sync_rst),
        .d   (sync_d),
        .q   (sync_low)
    );

    nbldpc_sync #(
        .RESET_VALUE (1'b1)
    ) u_sync_high (
        .clk (clk),
        .rst (sync_rst),
        .d   (sync_d),
        .q   (sync_high)
    );

    // CLOCK GATE
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    wire  gated_clk;
    int   gated_edges = 0;

    nbldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    // SEQUENCE
    initial begin
        logic [67:0] previous;
        logic [3:0]  history;
        int          edges;

        // Forwarding: every word one cycle later
        for (int i = 0; i < 200; i++) begin
            @(negedge clk);
            if (i > 0) begin
                check({east_data, east_tag, east_sof, east_valid} == previous, "east repeats west one cycle later");
            end
            west_data  = {$urandom, $urandom};
            west_tag   = 2'($urandom);
            west_sof   = 1'($urandom);
            west_valid = 1'($urandom);
            previous   = {west_data, west_tag, west_sof, west_valid};
        end

        // Synchronizer: two cycles of latency, reset to its value
        history = 4'd0;
        for (int i = 0; i < 200; i++) begin
            @(negedge clk);
            if (i > 2) begin
                check(sync_low == history[0] && sync_high == history[0], "a level passes in two cycles");
            end
            history = {history[2:0], sync_d};
            sync_d  = 1'($urandom);
        end
        sync_d   = 1'b1;
        sync_rst = 1'b1;
        @(negedge clk);
        check(sync_low == 1'b0 && sync_high == 1'b1, "the synchronizer resets both stages to its value");
        sync_rst = 1'b0;
        @(negedge clk);
        check(sync_low == 1'b0 && sync_high == 1'b1, "the second stage keeps its reset value one more cycle");
        @(negedge clk);
        check(sync_low == 1'b1 && sync_high == 1'b1, "then the level arrives");

        // Clock gate
        enable = 1'b0;
        repeat (2) @(negedge clk);
        edges = gated_edges;
        repeat (10) @(negedge clk);
        check(gated_edges == edges, "a closed gate passes no edge");
        enable = 1'b1;
        repeat (10) @(negedge clk);
        check(gated_edges == edges + 10, "an open gate passes every edge");
        enable = 1'b0;
        test_enable = 1'b1;
        edges = gated_edges;
        repeat (10) @(negedge clk);
        check(gated_edges == edges + 10, "the test enable opens the gate");
        test_enable = 1'b0;
        @(posedge clk);
        #100;
        edges = gated_edges;
        enable = 1'b1;
        #100;
        check(gated_edges == edges && gated_clk == 1'b0, "an enable that rises while the clock is high waits");
        @(negedge clk);
        @(negedge clk);
        check(gated_edges == edges + 1, "it passes the next edge");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "tb_misc failed");
        end
        $finish;
    end

endmodule
