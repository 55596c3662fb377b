// Slice integration testbench

`timescale 1ns / 1ps

module tb_slice;

  import tcc_bench_pkg::*;

  logic core_clk = 1'b0;
  logic slice_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  logic         cin_valid = 1'b0;
  logic [2:0]   cin_count = '0;
  logic         cin_flush = 1'b0;
  logic [159:0] cin_data = '0;
  logic         cin_ready;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic [2:0]   rec_eow_count;
  logic         rec_restart;
  logic         rec_zero_ref;
  logic [6:0]   rec_space = '0;
  logic         rec_idle;
  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_fail;
  logic [3:0]   scan_out;

  tcc_slice u_slice (
    .core_clk, .slice_rst_n,
    .cin_valid, .cin_count, .cin_flush, .cin_data, .cin_ready,
    .rec_valid, .rec_data, .rec_eow_count, .rec_restart, .rec_zero_ref, .rec_space, .rec_idle,
    .bist_start, .bist_busy, .bist_fail,
    .scan_in (4'd0), .scan_out, .scan_en (1'b0), .test_mode (1'b0)
  );

  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t: %s", $time, text);
    end
  endfunction

  // Windows to send, and the capture cycle of every net
  counter_window sent [$];
  counter_window last_window;
  int            window_kind [$];
  longint        capture [$][NETS];
  int            send_window;
  int            send_net;
  bit            sending;
  bit            flush_pending;
  int            flushed_window = -1;
  int            send_percent;

  localparam int INCOMPRESSIBLE = 0;
  localparam int EXACT16 = 1;
  localparam int CLUSTERED = 2;
  localparam int ZERO = 3;

  function automatic void add_window(int kind, bit zero_ref);
    counter_window previous;
    counter_window window;
    longint        captures [NETS];
    if (zero_ref) begin
      previous = new();
    end else begin
      previous = last_window;
    end
    case (kind)
      INCOMPRESSIBLE: window = make_incompressible_window(previous);
      EXACT16: window = make_exact_window(previous, 16);
      CLUSTERED: window = make_clustered_window(previous, 16.0);
      default: window = make_zero_window(previous);
    endcase
    sent.push_back(window);
    window_kind.push_back(kind);
    capture.push_back(captures);
    last_window = window;
  endfunction

  // Parser and figures
  record_parser parser;
  longint       word_cycle [$];
  longint       cycle;
  int           decoded;
  int           latency_max [4];
  longint       accepted_nets;
  longint       busy_cycles [4];
  longint       kind_nets [4];

  // Drive the port at the falling edge, in the cycle after a ready
  bit ready_seen;

  always @(negedge core_clk) begin
    cycle++;
    cin_valid <= 1'b0;
    cin_flush <= 1'b0;
    cin_count <= '0;
    if (sending && send_window < sent.size()) begin
      busy_cycles[window_kind[send_window]]++;
    end
    if (slice_rst_n && ready_seen) begin
      if (flush_pending) begin
        cin_valid <= 1'b1;
        cin_flush <= 1'b1;
        flush_pending = 1'b0;
      end else if (sending && send_window < sent.size() && random_percent(send_percent)) begin
        int count;
        count = NETS - send_net < MAX_TRANSFER ? NETS - send_net : MAX_TRANSFER;
        for (int lane = 0; lane < MAX_TRANSFER; lane++) begin
          cin_data[32 * lane +: 32] <= (lane < count) ? sent[send_window].net[send_net + lane]
                                                       : random32();
          if (lane < count) begin
            capture[send_window][send_net + lane] = cycle + 1;
          end
        end
        cin_valid <= 1'b1;
        cin_count <= 3'(count);
        accepted_nets += count;
        kind_nets[window_kind[send_window]] += count;
        send_net += count;
        if (send_net == NETS) begin
          send_net = 0;
          send_window++;
        end
      end
    end
    ready_seen = cin_ready;
  end

  // Hold the admission's estimate of each transfer to the lanes' record lengths
  int estimates_checked;

  always @(negedge core_clk) begin
    if (slice_rst_n && u_slice.s2_valid) begin
      int exact;
      exact = int'(u_slice.s2_tail_len);
      for (int lane = 0; lane < 5; lane++) begin
        exact += int'(u_slice.s2_rec_len[lane]);
      end
      if (u_slice.s2_flush) begin
        exact = 127;
      end
      if (int'(u_slice.u_input.bound_s2) != exact) begin
        fail($sformatf("admission counted %0d bits for a transfer of %0d", u_slice.u_input.bound_s2,
                       exact));
      end
      estimates_checked++;
    end
  end

  // Take every word into the parser and compare each finished window
  always @(negedge core_clk) begin
    rec_space <= slice_rst_n ? 7'(FIFO_WORDS) : 7'd0;
    if (slice_rst_n && rec_valid) begin
      word_cycle.push_back(cycle);
      parser.push_word(rec_data, int'(rec_eow_count), rec_restart, rec_zero_ref);
      while (parser.errors.size() > 0) begin
        fail(parser.errors.pop_front());
      end
      while (parser.done.size() > 0) begin
        decoded_window window;
        int            kind;
        window = parser.done.pop_front();
        kind = window_kind[decoded];
        for (int net = 0; net < NETS; net++) begin
          longint latency;
          if (window.net[net] !== sent[decoded].net[net]) begin
            fail($sformatf("window %0d net %0d decoded %h, sent %h", decoded, net,
                           window.net[net], sent[decoded].net[net]));
            break;
          end
          // The word that a flush completes waits for the flush, so it is left out
          latency = word_cycle[window.end_word[net]] - capture[decoded][net];
          if (decoded == flushed_window && window.end_word[net] == window.last_word) begin
            latency = 0;
          end
          if (latency > latency_max[kind]) begin
            latency_max[kind] = int'(latency);
          end
        end
        decoded++;
      end
    end
  end

  // Send every window added so far, then a flush, and wait for the slice to go idle
  task automatic send_all();
    sending = 1'b1;
    wait (send_window == sent.size());
    sending = 1'b0;
    repeat (12) @(negedge core_clk);
    flushed_window = sent.size() - 1;
    flush_pending = 1'b1;
    wait (!flush_pending);
    repeat (40) @(negedge core_clk);
    if (!rec_idle) begin
      fail("rec_idle low after the flush");
    end
    if (!parser.clean_end()) begin
      fail("bits left in the stream after the flush");
    end
    if (decoded != sent.size()) begin
      fail($sformatf("%0d windows decoded of %0d", decoded, sent.size()));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    parser = new("slice");
    send_percent = 100;
    repeat (4) @(negedge core_clk);
    slice_rst_n <= 1'b1;
    #0.1;
    if (cin_ready) begin
      fail("cin_ready high in the first cycle after reset");
    end
    @(negedge core_clk);

    $display("slice: incompressible windows from reset");
    add_window(INCOMPRESSIBLE, 1'b1);
    add_window(INCOMPRESSIBLE, 1'b0);
    add_window(INCOMPRESSIBLE, 1'b0);
    send_all();
    $display("slice: 16-bit, clustered and zero windows");
    add_window(EXACT16, 1'b0);
    add_window(EXACT16, 1'b0);
    add_window(CLUSTERED, 1'b0);
    add_window(ZERO, 1'b0);
    add_window(CLUSTERED, 1'b0);
    send_all();

    $display("slice: memory test, then a window coded against zero");
    @(negedge core_clk);
    bist_start <= 1'b1;
    @(negedge core_clk);
    bist_start <= 1'b0;
    wait (bist_busy);
    wait (!bist_busy);
    if (bist_fail) begin
      fail("memory test failed");
    end
    repeat (3) @(negedge core_clk);
    add_window(INCOMPRESSIBLE, 1'b1);
    add_window(EXACT16, 1'b0);
    send_all();

    $display("slice: %0d windows decoded, %0d words, %0d transfer estimates checked", decoded,
             parser.words, estimates_checked);
    $display("slice: incompressible %.3f nets a cycle, latency at most %0d",
             real'(kind_nets[INCOMPRESSIBLE]) / real'(busy_cycles[INCOMPRESSIBLE]),
             latency_max[INCOMPRESSIBLE]);
    $display("slice: 16-bit records %.3f nets a cycle", real'(kind_nets[EXACT16]) /
             real'(busy_cycles[EXACT16]));
    $display("FIGURE latency_cycles %0d", latency_max[INCOMPRESSIBLE]);
    if (latency_max[INCOMPRESSIBLE] > 11) begin
      fail($sformatf("incompressible latency %0d cycles", latency_max[INCOMPRESSIBLE]));
    end
    if (errors == 0) begin
      $display("PASS tb_slice");
    end else begin
      $display("FAIL tb_slice: %0d errors", errors);
    end
    $finish;
  end

endmodule
