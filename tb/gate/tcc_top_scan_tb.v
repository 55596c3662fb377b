// Top scan shift bench

`timescale 1ns/1ps

module tcc_top_scan_tb;

  reg         core_clk = 1'b0;
  reg         reg_clk = 1'b0;
  reg  [23:0] scan_in = 24'b0;
  wire [23:0] scan_out;

  reg  [23:0] pattern [0:65535];
  reg  [22:0] received_core [0:65535];
  reg         received_reg [0:65535];
  reg  [23:0] received [0:65535];
  reg  [8*1024-1:0] pattern_file;
  reg  [8*1024-1:0] result_file;
  reg  [3:0]  iso_value;
  integer cycles;
  integer core_cycle;
  integer reg_cycle;
  integer cycle;

  tcc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cnt_valid  (1'b0),
    .cnt_data   (512'd0),
    .cnt_ready  (),
    .pk_ready   (1'b0),
    .pk_valid   (),
    .pk_data    (),
    .pk_keep    (),
    .pk_slice   (),
    .pk_header  (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  ()
  );

  // Force of the clamp enables, written from the netlist
  `include "clamp_force.vh"

  // Shift clocks, both 10 ns, reg_clk a quarter period late
  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 reg_clk = ~reg_clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("result=%s", result_file) || !$value$plusargs("iso_en=%d", iso_value)) begin
      $display("scan shift: missing +cycles, +pattern, +result or +iso_en");
      $finish;
    end
    force_clamp_enable(iso_value);
    $display("scan shift: clamp enables forced to %b", iso_value);
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    scan_in = pattern[0];

    // Shift each chain on its own clock
    fork
      for (core_cycle = 0; core_cycle < cycles; core_cycle = core_cycle + 1) begin
        @(negedge core_clk);
        received_core[core_cycle] = scan_out[22:0];
        if (core_cycle + 1 < cycles)
          scan_in[22:0] = pattern[core_cycle + 1][22:0];
        if (core_cycle % 500 == 0)
          $display("scan shift: cycle %0d of %0d", core_cycle, cycles);
      end
      for (reg_cycle = 0; reg_cycle < cycles; reg_cycle = reg_cycle + 1) begin
        @(negedge reg_clk);
        received_reg[reg_cycle] = scan_out[23];
        if (reg_cycle + 1 < cycles)
          scan_in[23] = pattern[reg_cycle + 1][23];
      end
    join

    for (cycle = 0; cycle < cycles; cycle = cycle + 1)
      received[cycle] = {received_reg[cycle], received_core[cycle]};
    $writememb(result_file, received, 0, cycles - 1);
    $display("scan shift: done after %0d cycles", cycles);
    $finish;
  end

endmodule
