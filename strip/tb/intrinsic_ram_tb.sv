// Unit testbench of the strip's intrinsic memory wrapper on two 256x64 macro models.
`timescale 1ns/1ps

module intrinsic_ram_tb;

  localparam int WORDS = 256;
  localparam real PERIOD = 0.941;

  // CLOCK
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // DESIGN UNDER TEST
  logic         enable = 1'b0;
  logic         write_enable = 1'b0;
  logic [7:0]   address = 8'd0;
  logic [127:0] write_data = 128'd0;
  wire  [127:0] read_data;

  nbldpc_intrinsic_ram dut (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // REFERENCE
  logic [127:0] memory [WORDS];
  int           checks = 0;
  int           errors = 0;
  string        phase = "start";

  initial
    for (int a = 0; a < WORDS; a++)
      memory[a] = {128{1'bx}};

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns %s: %s", $realtime, phase, what);
  endfunction

  // One clock cycle at the ports, driven and checked on the falling edge. The word on read_data after an enabled
  // edge is the old word of the address, also for a write. After a disabled edge it is unknown on both halves.
  task automatic cycle(input logic read, input logic write, input logic [7:0] where, input logic [127:0] data);
    logic [127:0] expected;
    enable = read | write;
    write_enable = write;
    address = (read | write) ? where : 8'($urandom);
    write_data = write ? data : {$urandom, $urandom, $urandom, $urandom};
    expected = (read | write) ? memory[where] : {128{1'bx}};
    if (write)
      memory[where] = data;
    @(negedge clk);
    checks += 2;
    if (read_data[63:0] !== expected[63:0])
      fail($sformatf("address %0d bits 63:0 read %h, expected %h", where, read_data[63:0], expected[63:0]));
    if (read_data[127:64] !== expected[127:64])
      fail($sformatf("address %0d bits 127:64 read %h, expected %h", where, read_data[127:64], expected[127:64]));
  endtask

  task automatic idle();
    cycle(1'b0, 1'b0, 8'd0, 128'd0);
  endtask

  // PATTERNS
  // Each half gets its own pattern, which differs from the other half's at every address, so that halves that
  // swap, or a half that misses a write, read back wrong.
  function automatic logic [63:0] low_pattern(int a, int pass);
    return {8{8'(a)}} ^ 64'h0F1E_2D3C_4B5A_6978 ^ {64{pass[0]}};
  endfunction

  function automatic logic [63:0] high_pattern(int a, int pass);
    return ~{8{8'(a)}} ^ 64'h8796_A5B4_C3D2_E1F0 ^ {64{pass[0]}};
  endfunction

  // Three 40-bit column slots at 40s+39:40s and zero above. Slot 1 spans the split at bit 64: its symbols and the
  // low offset bits sit in the low macro and its upper offsets and decision in the high one.
  function automatic logic [127:0] slot_word(logic [39:0] slot0, logic [39:0] slot1, logic [39:0] slot2);
    return {8'd0, slot2, slot1, slot0};
  endfunction

  logic [39:0] slot_value [WORDS];

  // SEQUENCE
  initial begin
    #(10 * PERIOD);
    @(negedge clk);

    // every word written back to back, then read back to back, as the load and the read-out do
    phase = "fill";
    for (int a = 0; a < WORDS; a++)
      cycle(1'b0, 1'b1, 8'(a), {high_pattern(a, 0), low_pattern(a, 0)});
    phase = "read";
    for (int a = 0; a < WORDS; a++)
      cycle(1'b1, 1'b0, 8'(a), 128'd0);
    idle();

    // descending addresses with the inverted patterns, each write returning the old word
    phase = "overwrite";
    for (int a = WORDS - 1; a >= 0; a--)
      cycle(1'b0, 1'b1, 8'(a), {high_pattern(a, 1), low_pattern(a, 1)});
    phase = "read again";
    for (int a = WORDS - 1; a >= 0; a--)
      cycle(1'b1, 1'b0, 8'(a), 128'd0);
    idle();

    // slot 1 with its own value at every address, slots 0 and 2 holding their fields' complements
    phase = "split slot";
    for (int a = 0; a < WORDS; a++) begin
      slot_value[a] = {4'(a * 7), 20'(a * 4099 + 12345), 16'(a * 40503 + 7)};
      cycle(1'b0, 1'b1, 8'(a), slot_word(~slot_value[a], slot_value[a], ~slot_value[a]));
    end
    for (int a = 0; a < WORDS; a++) begin
      cycle(1'b1, 1'b0, 8'(a), 128'd0);
      checks++;
      if (read_data[79:40] !== slot_value[a])
        fail($sformatf("address %0d slot 1 read %h, expected %h", a, read_data[79:40], slot_value[a]));
    end
    idle();

    // one bit set, then one bit clear, at each of the 128 positions
    phase = "walking bits";
    for (int b = 0; b < 128; b++) begin
      cycle(1'b0, 1'b1, 8'(b), 128'd1 << b);
      cycle(1'b0, 1'b1, 8'(128 + b), ~(128'd1 << b));
    end
    for (int a = 0; a < WORDS; a++)
      cycle(1'b1, 1'b0, 8'(a), 128'd0);
    idle();

    // One address in consecutive cycles. The sequencer issues a load write followed by pass 0's read of the same
    // word when the pass waits for that group. The other order is not issued, and is checked as well. The
    // sequencer drives enable for every access and write_enable only for writes.
    phase = "turnaround";
    for (int a = 0; a < WORDS; a++) begin
      cycle(1'b0, 1'b1, 8'(a), {high_pattern(a, 0), low_pattern(a, 1)});
      cycle(1'b1, 1'b0, 8'(a), 128'd0);
      cycle(1'b0, 1'b1, 8'(a), {high_pattern(a, 1), low_pattern(a, 0)});
      cycle(1'b1, 1'b0, 8'(a), 128'd0);
      idle();
    end

    // a decision write-back with another word's read in the following cycle, as in cycles 5 and 0 mod 6
    phase = "write then next read";
    for (int a = 0; a < WORDS; a++) begin
      cycle(1'b0, 1'b1, 8'(a), slot_word(slot_value[a], ~slot_value[a], slot_value[a]));
      cycle(1'b1, 1'b0, 8'((a + 1) % WORDS), 128'd0);
    end
    for (int a = 0; a < WORDS; a++)
      cycle(1'b1, 1'b0, 8'(a), 128'd0);
    idle();

    phase = "end";
    if (errors == 0)
      $display("PASS intrinsic_ram_tb: %0d checks", checks);
    else begin
      $display("FAIL intrinsic_ram_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1, "intrinsic_ram_tb failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10000 * PERIOD);
    $display("FAIL intrinsic_ram_tb: watchdog in phase %s", phase);
    $fatal(1, "intrinsic_ram_tb watchdog");
  end

endmodule
