// Top four-state bench

`timescale 1ns/1ps

module tcc_top_xprop_tb;

  reg          core_clk = 1'b0;
  reg          reg_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          cnt_valid = 1'b0;
  reg  [511:0] cnt_data = 512'd0;
  reg          pk_ready = 1'b1;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [15:0]  reg_addr = 16'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  reg  [23:0]  scan_in = 24'd0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;

  wire         cnt_ready;
  wire         pk_valid;
  wire [255:0] pk_data;
  wire [1:0]   pk_keep;
  wire [3:0]   pk_slice;
  wire [1:0]   pk_header;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [23:0]  scan_out;

  tcc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .cnt_valid  (cnt_valid),
    .cnt_ready  (cnt_ready),
    .cnt_data   (cnt_data),
    .pk_valid   (pk_valid),
    .pk_ready   (pk_ready),
    .pk_data    (pk_data),
    .pk_keep    (pk_keep),
    .pk_slice   (pk_slice),
    .pk_header  (pk_header),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // Clamp force and flop probes, written from the netlist
  `include "top_probes.vh"

  // Clocks: core_clk at 889 ps, reg_clk at 10 ns
  always begin
    #0.444 core_clk = 1'b1;
    #0.445 core_clk = 1'b0;
  end

  always #5 reg_clk = ~reg_clk;

  // Output observation
  localparam OUTPUTS = 11;

  reg  [8*16-1:0] output_name [0:OUTPUTS-1];
  reg             output_checked [0:OUTPUTS-1];
  integer         unknown_samples [0:OUTPUTS-1];
  real            first_unknown [0:OUTPUTS-1];
  reg             observing = 1'b0;
  integer         samples = 0;
  integer         errors = 0;
  integer         index;
  integer         check_all;
  integer         power_up;
  reg  [3:0]      iso_value;

  task observe(input integer id, input unknown);
    begin
      if (unknown) begin
        if (unknown_samples[id] == 0)
          first_unknown[id] = $realtime;
        unknown_samples[id] = unknown_samples[id] + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (observing) begin
      samples = samples + 1;
      observe(0, ^cnt_ready === 1'bx);
      observe(1, ^pk_valid === 1'bx);
      observe(2, ^pk_keep === 1'bx);
      observe(3, ^pk_slice === 1'bx);
      observe(4, ^pk_header === 1'bx);
      observe(5, ^reg_ack === 1'bx);
      observe(6, ^scan_out[15:0] === 1'bx);
      observe(7, ^scan_out[22:16] === 1'bx);
      observe(8, ^scan_out[23] === 1'bx);
      observe(9, ^pk_data === 1'bx);
      observe(10, ^reg_rdata === 1'bx);
    end
  end

  // Register access, four-phase on reg_clk
  task register_access(input write, input [15:0] address, input [31:0] data, output [31:0] read_data);
    integer waited;
    begin
      @(negedge reg_clk);
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 64) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      read_data = reg_rdata;
      if (reg_ack !== 1'b1) begin
        $display("xprop: FAIL, no acknowledge for address 0x%04h", address);
        errors = errors + 1;
      end
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 64) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b0) begin
        $display("xprop: FAIL, acknowledge stays up for address 0x%04h", address);
        errors = errors + 1;
      end
    end
  endtask

  task register_read(input [15:0] address, input [8*8-1:0] name, output [31:0] value);
    begin
      register_access(1'b0, address, 32'd0, value);
      $display("xprop: read %0s (0x%04h) = 0x%08h", name, address, value);
      if (^value === 1'bx) begin
        $display("xprop: FAIL, %0s reads unknown bits", name);
        errors = errors + 1;
      end
    end
  endtask

  task register_write(input [15:0] address, input [8*8-1:0] name, input [31:0] value);
    reg [31:0] ignored;
    begin
      register_access(1'b1, address, value, ignored);
      $display("xprop: wrote %0s (0x%04h) = 0x%08h", name, address, value);
    end
  endtask

  reg [31:0] value;
  integer    unknown_flops;
  integer    early_unknown_flops;
  integer    failing_outputs;

  initial begin
    output_name[0] = "cnt_ready";
    output_name[1] = "pk_valid";
    output_name[2] = "pk_keep";
    output_name[3] = "pk_slice";
    output_name[4] = "pk_header";
    output_name[5] = "reg_ack";
    output_name[6] = "scan_out[15:0]";
    output_name[7] = "scan_out[22:16]";
    output_name[8] = "scan_out[23]";
    output_name[9] = "pk_data";
    output_name[10] = "reg_rdata";
    check_all = $test$plusargs("check_all");
    power_up = $test$plusargs("power_up");
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_samples[index] = 0;
      output_checked[index] = check_all || index <= 5;
    end
    if ($value$plusargs("iso_en=%d", iso_value)) begin
      force_clamp_enable(iso_value);
      $display("xprop: clamp enables forced to %b", iso_value);
    end

    // Hold both resets for 48 core cycles, about four reg_clk cycles
    $display("xprop: reset");
    repeat (48) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    observing = 1'b1;
    $display("xprop: reset released at %0.3f ns, observing the outputs", $realtime);

    repeat (200) @(posedge core_clk);
    register_read(16'h0000, "ID", value);
    if (value !== 32'h54434301) begin
      $display("xprop: FAIL, ID reads 0x%08h, expected 0x54434301", value);
      errors = errors + 1;
    end
    register_read(16'h000C, "STATUS", value);
    register_read(16'h0008, "POWER", value);
    count_unknown_flops($test$plusargs("check_flops") ? 100 : 10, early_unknown_flops);
    $display("xprop: top flops unknown after the reads: %0d of %0d", early_unknown_flops, TOP_FLOPS);

    // Release the slices, then open their clamps
    if (power_up) begin
      register_write(16'h0008, "POWER", 32'h0000000F);
      repeat (50) @(posedge core_clk);
      register_write(16'h0008, "POWER", 32'h00000000);
    end

    repeat (300) @(posedge core_clk);
    register_read(16'h000C, "STATUS", value);
    repeat (100) @(posedge core_clk);
    observing = 1'b0;

    // Outputs
    failing_outputs = 0;
    $display("xprop: %0d samples of every output after reset", samples);
    $display("xprop: %-16s %-8s %8s  %s", "output", "role", "unknown", "verdict");
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_samples[index] == 0)
        $display("xprop: %-16s %-8s %8d  %0s", output_name[index], output_checked[index] ? "checked" : "reported",
                 0, output_checked[index] ? "PASS" : "known");
      else begin
        $display("xprop: %-16s %-8s %8d  %0s, first at %0.3f ns", output_name[index],
                 output_checked[index] ? "checked" : "reported", unknown_samples[index],
                 output_checked[index] ? "FAIL" : "unknown", first_unknown[index]);
        if (output_checked[index])
          failing_outputs = failing_outputs + 1;
      end
    end

    // Flops of the top
    count_unknown_flops($test$plusargs("check_flops") ? 100 : 10, unknown_flops);
    $display("xprop: top flops unknown at the end: %0d of %0d", unknown_flops, TOP_FLOPS);

    errors = errors + failing_outputs;
    if ($test$plusargs("check_flops"))
      errors = errors + early_unknown_flops + unknown_flops;
    $display("xprop: RESULT %0s (%0d failures)", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
