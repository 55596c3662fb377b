// Slice scan shift bench

`timescale 1ns/1ps

module tcc_slice_scan_tb;

  reg        core_clk = 1'b0;
  reg  [3:0] scan_in = 4'b0;
  wire [3:0] scan_out;

  reg  [3:0] pattern [0:65535];
  reg  [3:0] received [0:65535];
  reg  [8*1024-1:0] pattern_file;
  reg  [8*1024-1:0] result_file;
  integer cycles;
  integer cycle;

  tcc_slice dut (
    .core_clk     (core_clk),
    .slice_rst_n  (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cin_valid    (1'b0),
    .cin_count    (3'd0),
    .cin_flush    (1'b0),
    .cin_data     (160'd0),
    .rec_space    (7'd0),
    .bist_start   (1'b0),
    .cin_ready    (),
    .rec_valid    (),
    .rec_data     (),
    .rec_eow_count(),
    .rec_restart  (),
    .rec_zero_ref (),
    .rec_idle     (),
    .bist_busy    (),
    .bist_fail    ()
  );

  // Shift clock, 10 ns
  always #5 core_clk = ~core_clk;

  // Drive one pattern bit a cycle and record what leaves the chains
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("result=%s", result_file)) begin
      $display("scan shift: missing +cycles, +pattern or +result");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    scan_in = pattern[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      received[cycle] = scan_out;
      if (cycle + 1 < cycles)
        scan_in = pattern[cycle + 1];
      if (cycle % 500 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end
    $writememb(result_file, received, 0, cycles - 1);
    $display("scan shift: done after %0d cycles", cycles);
    $finish;
  end

endmodule
