// Run tracker testbench

`timescale 1ns / 1ps

module tb_run_tracker;

  localparam int LANES = 5;
  localparam int NETS = 2048;

  logic core_clk = 1'b0;
  logic slice_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  logic                   bist_busy;
  logic                   s1_valid;
  logic                   s1_flush;
  logic                   s1_window_end;
  logic                   s1_zero_ref;
  logic [LANES-1:0]       s1_net_valid;
  logic [LANES-1:0]       s1_nonzero;
  logic [LANES-1:0]       run_emit;
  logic [LANES-1:0][10:0] run_length;
  logic                   record_enable;
  logic [20:0]            s2_tail_bits;
  logic [4:0]             s2_tail_len;
  logic                   s2_valid;
  logic                   s2_flush;
  logic                   s2_window_end;
  logic                   s2_zero_ref;

  tcc_run_tracker #(.LANES(LANES)) u_run_tracker (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .bist_busy     (bist_busy),
    .s1_valid      (s1_valid),
    .s1_flush      (s1_flush),
    .s1_window_end (s1_window_end),
    .s1_zero_ref   (s1_zero_ref),
    .s1_net_valid  (s1_net_valid),
    .s1_nonzero    (s1_nonzero),
    .run_emit      (run_emit),
    .run_length    (run_length),
    .record_enable (record_enable),
    .s2_tail_bits  (s2_tail_bits),
    .s2_tail_len   (s2_tail_len),
    .s2_valid      (s2_valid),
    .s2_flush      (s2_flush),
    .s2_window_end (s2_window_end),
    .s2_zero_ref   (s2_zero_ref)
  );

  int errors;
  int transfers;
  int runs;
  int longest;
  int pending;
  int next_net;

  // Present one transfer, check the lane runs, then the tail after the edge
  task automatic transfer(input int count, input logic [LANES-1:0] nonzero, input bit flush,
                          input bit zero_ref);
    logic [20:0] tail_bits;
    int          tail_len;
    bit          window_end;
    s1_valid <= 1'b1;
    s1_flush <= flush;
    s1_zero_ref <= zero_ref;
    s1_net_valid <= LANES'((1 << count) - 1);
    s1_nonzero <= nonzero & LANES'((1 << count) - 1);
    window_end = !flush && (next_net + count == NETS);
    s1_window_end <= window_end;
    #0.2;
    for (int lane = 0; lane < LANES; lane++) begin
      bit expect_emit;
      expect_emit = 1'b0;
      if (lane < count && nonzero[lane]) begin
        expect_emit = pending > 0;
        if (expect_emit && run_length[lane] !== 11'(pending - 1)) begin
          errors++;
          $display("ERROR transfer %0d lane %0d: run length %0d, expected %0d", transfers, lane,
                   run_length[lane], pending - 1);
        end
        if (expect_emit) begin
          runs++;
          longest = (pending > longest) ? pending : longest;
        end
        pending = 0;
      end else if (lane < count) begin
        pending++;
      end
      if (run_emit[lane] !== expect_emit) begin
        errors++;
        $display("ERROR transfer %0d lane %0d: emit %b, expected %b", transfers, lane,
                 run_emit[lane], expect_emit);
      end
    end
    if (record_enable !== 1'b1) begin
      errors++;
      $display("ERROR record enable low during a transfer");
    end
    tail_bits = '0;
    tail_len = 0;
    if (window_end) begin
      if (pending > 0) begin
        tail_bits = {5'd30, 11'(pending - 1), 5'd31};
        tail_len = 21;
        runs++;
        longest = (pending > longest) ? pending : longest;
      end else begin
        tail_bits = 21'd30;
        tail_len = 5;
      end
      pending = 0;
    end
    next_net = flush ? next_net : (next_net + count) % NETS;
    @(posedge core_clk);
    s1_valid <= 1'b0;
    s1_flush <= 1'b0;
    s1_window_end <= 1'b0;
    s1_net_valid <= '0;
    s1_nonzero <= '0;
    #0.2;
    if (s2_tail_bits !== tail_bits || s2_tail_len !== 5'(tail_len) || s2_valid !== 1'b1 ||
        s2_window_end !== window_end || s2_flush !== flush || s2_zero_ref !== zero_ref) begin
      errors++;
      $display("ERROR transfer %0d tail %h len %0d end %b, expected %h len %0d end %b",
               transfers, s2_tail_bits, s2_tail_len, s2_window_end, tail_bits, tail_len,
               window_end);
    end
    transfers++;
  endtask

  // Send one window with the given chance of a nonzero net
  task automatic window(input int percent, input bit zero_ref);
    do begin
      int               count;
      logic [LANES-1:0] nonzero;
      count = 1 + ($urandom % LANES);
      if (count > NETS - next_net) begin
        count = NETS - next_net;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        nonzero[lane] = ($urandom % 100) < percent;
      end
      transfer(count, nonzero, 1'b0, zero_ref);
      if (($urandom % 4) == 0) begin
        @(posedge core_clk);
      end
    end while (next_net != 0);
  endtask

  initial begin
    errors = 0;
    transfers = 0;
    runs = 0;
    longest = 0;
    pending = 0;
    next_net = 0;
    bist_busy = 1'b0;
    s1_valid = 1'b0;
    s1_flush = 1'b0;
    s1_window_end = 1'b0;
    s1_zero_ref = 1'b0;
    s1_net_valid = '0;
    s1_nonzero = '0;
    repeat (3) @(posedge core_clk);
    slice_rst_n <= 1'b1;
    @(posedge core_clk);

    window(50, 1'b1);
    $display("window of mixed nets: %0d transfers, %0d runs", transfers, runs);
    window(0, 1'b0);
    $display("window of zero nets: longest run %0d", longest);
    window(3, 1'b0);
    transfer(0, '0, 1'b1, 1'b0);
    window(95, 1'b0);
    window(20, 1'b0);
    $display("sparse, dense and flushed windows: %0d transfers, %0d runs", transfers, runs);

    // Clear a pending run with the memory test
    transfer(5, 5'b00000, 1'b0, 1'b0);
    bist_busy <= 1'b1;
    @(posedge core_clk);
    bist_busy <= 1'b0;
    pending = 0;
    next_net = 0;
    window(10, 1'b1);
    $display("pending run cleared by the memory test");

    if (longest != NETS) begin
      errors++;
      $display("ERROR longest run %0d", longest);
    end
    if (errors == 0) begin
      $display("PASS tb_run_tracker: %0d transfers, %0d runs", transfers, runs);
    end else begin
      $display("FAIL tb_run_tracker: %0d errors", errors);
    end
    $finish;
  end

endmodule
