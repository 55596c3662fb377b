// Lane testbench

`timescale 1ns / 1ps

module tb_lane;

  logic core_clk = 1'b0;
  logic slice_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 core_clk = ~core_clk;

  logic        net_valid;
  logic [31:0] current;
  logic [31:0] previous;
  logic        nonzero;
  logic        record_enable;
  logic        run_emit;
  logic [10:0] run_length;
  logic        s1_net_valid;
  logic        s1_nonzero;
  logic [4:0]  s1_len_a;
  logic [4:0]  s1_len_b;
  logic [16:0] s1_zig_a;
  logic [16:0] s1_zig_b;
  logic [59:0] s2_rec_bits;
  logic [5:0]  s2_rec_len;

  tcc_lane u_lane (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .scan_en       (scan_en),
    .net_valid     (net_valid),
    .current       (current),
    .previous      (previous),
    .nonzero       (nonzero),
    .record_enable (record_enable),
    .run_emit      (run_emit),
    .run_length    (run_length),
    .s1_net_valid  (s1_net_valid),
    .s1_nonzero    (s1_nonzero),
    .s1_len_a      (s1_len_a),
    .s1_len_b      (s1_len_b),
    .s1_zig_a      (s1_zig_a),
    .s1_zig_b      (s1_zig_b),
    .s2_rec_bits   (s2_rec_bits),
    .s2_rec_len    (s2_rec_len)
  );

  int errors;
  int checked;

  function automatic int zigzag_of(input int delta);
    zigzag_of = (delta >= 0) ? 2 * delta : -2 * delta - 1;
  endfunction

  function automatic int length_of(input int value);
    length_of = 0;
    while ((value >> length_of) != 0) begin
      length_of++;
    end
  endfunction

  task automatic append(inout logic [59:0] bits, inout int length, input int value,
                        input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      bits[length + bit_index] = (value >> bit_index) & 1;
    end
    length += width;
  endtask

  // Expected results of the net in S1 and S2
  logic        expect_valid [2];
  logic        expect_nonzero [2];
  int          expect_zig_a [2];
  int          expect_zig_b [2];
  logic [59:0] expect_bits;
  int          expect_len;

  // Drive one net, then check S1 and S2
  task automatic apply(input logic valid, input logic [31:0] later, input logic [31:0] earlier,
                       input logic emit, input int run);
    int zig_a;
    int zig_b;
    int len_a;
    int len_b;
    logic [59:0] bits;
    int length;
    zig_a = zigzag_of(int'(later[15:0]) - int'(earlier[15:0]));
    zig_b = zigzag_of(int'(later[31:16]) - int'(earlier[31:16]));
    len_a = length_of(zig_a);
    len_b = length_of(zig_b);
    net_valid <= valid;
    current <= later;
    previous <= earlier;
    #0.2;
    if (nonzero !== (valid && later != earlier)) begin
      errors++;
      $display("ERROR S0 nonzero for %h - %h: %b", later, earlier, nonzero);
    end
    @(posedge core_clk);
    net_valid <= 1'b0;
    current <= $urandom;
    previous <= $urandom;
    #0.1;
    if (s1_net_valid !== valid || s1_nonzero !== (valid && later != earlier)) begin
      errors++;
      $display("ERROR flags for %h - %h: valid %b nonzero %b", later, earlier, s1_net_valid,
               s1_nonzero);
    end
    if (valid && (s1_zig_a !== 17'(zig_a) || s1_zig_b !== 17'(zig_b) ||
                  s1_len_a !== 5'(len_a) || s1_len_b !== 5'(len_b))) begin
      errors++;
      $display("ERROR codes for %h - %h: %h/%0d %h/%0d, expected %h/%0d %h/%0d", later, earlier,
               s1_zig_a, s1_len_a, s1_zig_b, s1_len_b, zig_a, len_a, zig_b, len_b);
    end
    bits = '0;
    length = 0;
    if (valid && later != earlier) begin
      if (emit) begin
        append(bits, length, 31, 5);
        append(bits, length, run, 11);
      end
      append(bits, length, len_a, 5);
      append(bits, length, zig_a, len_a);
      append(bits, length, len_b, 5);
      append(bits, length, zig_b, len_b);
    end
    record_enable <= 1'b1;
    run_emit <= emit && valid && later != earlier;
    run_length <= 11'(run);
    @(posedge core_clk);
    record_enable <= 1'b0;
    run_emit <= 1'b0;
    #0.1;
    if (s2_rec_bits !== bits || s2_rec_len !== 6'(length)) begin
      errors++;
      $display("ERROR record for %h - %h: %h len %0d, expected %h len %0d", later, earlier,
               s2_rec_bits, s2_rec_len, bits, length);
    end
    checked++;
  endtask

  // Corner deltas for one counter
  int corner [12] = '{0, 1, -1, 2, -2, 63, -64, 32767, -32768, 65535, -65535, 4096};

  initial begin
    errors = 0;
    checked = 0;
    net_valid = 1'b0;
    current = '0;
    previous = '0;
    record_enable = 1'b0;
    run_emit = 1'b0;
    run_length = '0;

    // Hold reset with stale S1 codes, the record must clear
    repeat (3) @(posedge core_clk);
    #0.1;
    if (s2_rec_len !== 6'd0 || s2_rec_bits !== 60'd0) begin
      errors++;
      $display("ERROR record not cleared in reset: %h len %0d", s2_rec_bits, s2_rec_len);
    end
    slice_rst_n <= 1'b1;
    @(posedge core_clk);

    // Every pair of corner deltas
    for (int a = 0; a < 12; a++) begin
      for (int b = 0; b < 12; b++) begin
        logic [15:0] base_a;
        logic [15:0] base_b;
        base_a = (corner[a] < 0) ? 16'hFFFF : 16'h0000;
        base_b = (corner[b] < 0) ? 16'hFFFF : 16'h0000;
        apply(1'b1, {base_b + 16'(corner[b]), base_a + 16'(corner[a])}, {base_b, base_a},
              (a + b) % 3 == 0, (a * 173 + b) % 2048);
      end
    end
    $display("corner deltas checked: %0d nets", checked);

    // Random values, zero nets and invalid lanes
    for (int step = 0; step < 4000; step++) begin
      logic [31:0] earlier;
      logic [31:0] later;
      int          roll;
      earlier = $urandom;
      roll = $urandom % 10;
      if (roll < 2) begin
        later = earlier;
      end else if (roll < 5) begin
        later = earlier + ($urandom % 64) - 32;
      end else if (roll < 6) begin
        later = {earlier[31:16] + 16'($urandom % 8), earlier[15:0]};
      end else begin
        later = $urandom;
      end
      apply(($urandom % 8) != 0, later, earlier, ($urandom % 2) == 1, $urandom % 2048);
    end
    $display("random nets checked: %0d nets", checked);

    if (errors == 0) begin
      $display("PASS tb_lane: %0d nets", checked);
    end else begin
      $display("FAIL tb_lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
