// Admission and packer testbench with a behavioral S1 and S2

`timescale 1ns / 1ps

module tb_back;

  import tcc_bench_pkg::*;

  localparam int LANES = 5;
  localparam int ACCUMULATOR_BITS = 1024;

  logic core_clk = 1'b0;
  logic slice_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic bist_busy = 1'b0;
  logic store_ready = 1'b1;

  always #0.5 core_clk = ~core_clk;

  // Port and front stages, driven by the bench
  logic                   cin_valid = 1'b0;
  logic [2:0]             cin_count = '0;
  logic                   cin_flush = 1'b0;
  logic [159:0]           cin_data = '0;
  logic                   cin_ready;
  logic                   in_valid;
  logic [2:0]             in_count;
  logic                   in_flush;
  logic [159:0]           in_data;
  logic [LANES-1:0]       s0_net_valid = '0;
  logic [LANES-1:0]       s0_nonzero = '0;
  logic                   s0_window_end = 1'b0;
  logic                   s1_valid = 1'b0;
  logic                   s1_flush = 1'b0;
  logic                   s1_window_end = 1'b0;
  logic [LANES-1:0]       s1_net_valid = '0;
  logic [LANES-1:0]       s1_nonzero = '0;
  logic [LANES-1:0][4:0]  s1_len_a = '0;
  logic [LANES-1:0][4:0]  s1_len_b = '0;
  logic [LANES-1:0][59:0] s2_rec_bits = '0;
  logic [LANES-1:0][5:0]  s2_rec_len = '0;
  logic [20:0]            s2_tail_bits = '0;
  logic [4:0]             s2_tail_len = '0;
  logic                   s2_valid = 1'b0;
  logic                   s2_flush = 1'b0;
  logic                   s2_window_end = 1'b0;
  logic                   s2_zero_ref = 1'b0;

  // Back stages under test
  logic [LANES-1:0][59:0] s3_rec_bits;
  logic [20:0]            s3_tail_bits;
  logic [LANES:1][7:0]    s3_position;
  logic                   s3_valid;
  logic [6:0]             s3_end;
  logic                   s3_window_end;
  logic                   s3_restart;
  logic                   s3_zero_ref;
  logic [9:0]             offset;
  logic                   s4_valid;
  logic [383:0]           s5_field;
  logic [2:0]             s5_word;
  logic [9:0]             s5_end;
  logic                   s5_valid;
  logic                   s5_window_end;
  logic                   s5_restart;
  logic                   s5_zero_ref;
  logic [6:0]             rec_space = '0;
  logic                   rec_valid;
  logic [127:0]           rec_data;
  logic [2:0]             rec_eow_count;
  logic                   rec_restart;
  logic                   rec_zero_ref;
  logic                   rec_idle;
  logic [9:0]             fill_next;
  logic [6:0]             space;
  logic                   upstream_idle;

  tcc_slice_input #(.LANES(LANES)) u_input (
    .core_clk, .slice_rst_n,
    .cin_valid, .cin_count, .cin_flush, .cin_data, .cin_ready,
    .in_valid, .in_count, .in_flush, .in_data,
    .s0_net_valid, .s0_nonzero, .s0_window_end,
    .s1_valid, .s1_flush, .s1_window_end, .s1_net_valid, .s1_nonzero, .s1_len_a, .s1_len_b,
    .s3_offset (offset[6:0]), .s3_end, .fill_next, .space, .bist_busy, .store_ready
  );

  tcc_prefix_sum #(.LANES(LANES)) u_prefix (
    .core_clk, .slice_rst_n, .scan_en, .bist_busy,
    .s2_rec_bits, .s2_rec_len, .s2_tail_bits, .s2_tail_len, .s2_valid, .s2_flush,
    .s2_window_end, .s2_zero_ref,
    .s3_rec_bits, .s3_tail_bits, .s3_position, .s3_valid, .s3_end,
    .s3_window_end, .s3_restart, .s3_zero_ref, .offset
  );

  tcc_pack_crossbar #(.LANES(LANES)) u_crossbar (
    .core_clk, .slice_rst_n, .scan_en,
    .s3_rec_bits, .s3_tail_bits, .s3_position, .s3_valid, .s3_window_end, .s3_restart,
    .s3_zero_ref, .offset, .s4_valid,
    .s5_field, .s5_word, .s5_end, .s5_valid, .s5_window_end, .s5_restart, .s5_zero_ref
  );

  assign upstream_idle = ~(cin_valid | in_valid | s1_valid | s2_valid | s3_valid | s4_valid);

  tcc_word_assembler u_assembler (
    .core_clk, .slice_rst_n, .scan_en,
    .s5_field, .s5_word, .s5_end, .s5_valid, .s5_window_end, .s5_restart, .s5_zero_ref,
    .rec_space, .upstream_idle,
    .rec_valid, .rec_data, .rec_eow_count, .rec_restart, .rec_zero_ref, .rec_idle,
    .fill_next, .space
  );

  // One net of the workload and one transfer
  typedef struct {
    bit nonzero;
    int len_a;
    int len_b;
  } net_t;

  typedef struct {
    bit     valid;
    bit     flush;
    bit     window_end;
    bit     zero_ref;
    int     count;
    net_t   net[LANES];
    longint capture;
    int     total;
    bit     measured;
  } transfer_t;

  // Workload
  // In bursts the top offers transfers for a number of cycles and then pauses. Latency counts
  // only transfers that more offered transfers follow.
  int   workload;
  int   send_percent;
  int   burst_on;
  int   burst_off;
  int   burst_phase;
  int   net_index;
  bit   window_zero_ref;
  bit   flush_pending;
  int   errors;

  localparam int INCOMPRESSIBLE = 0;
  localparam int EXACT16 = 1;
  localparam int RANDOM = 2;
  localparam int CLUSTERED = 3;
  localparam int ZERO = 4;

  int cluster_left;
  bit cluster_active;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t: %s", $time, text);
    end
  endfunction

  function automatic net_t make_net();
    net_t net;
    bit   active;
    active = 1'b1;
    case (workload)
      INCOMPRESSIBLE: begin
        net.len_a = 17;
        net.len_b = 17;
      end
      EXACT16: begin
        net.len_a = 3;
        net.len_b = 3;
      end
      RANDOM: begin
        active = random_percent(70);
        net.len_a = random_between(0, 17);
        net.len_b = random_between(0, 17);
      end
      CLUSTERED: begin
        if (cluster_left == 0) begin
          cluster_active = !cluster_active;
          cluster_left = cluster_active ? random_between(1, 40) : random_between(1, 64);
        end
        cluster_left--;
        active = cluster_active;
        net.len_a = random_between(8, 17);
        net.len_b = random_between(8, 17);
      end
      default: begin
        active = 1'b0;
        net.len_a = 0;
        net.len_b = 0;
      end
    endcase
    if (active && net.len_a == 0 && net.len_b == 0) begin
      net.len_b = 1;
    end
    net.nonzero = active;
    if (!active) begin
      net.len_a = 0;
      net.len_b = 0;
    end
    return net;
  endfunction

  function automatic transfer_t make_transfer();
    transfer_t transfer;
    transfer.valid = 1'b1;
    transfer.flush = 1'b0;
    transfer.zero_ref = window_zero_ref;
    if (flush_pending) begin
      transfer.flush = 1'b1;
      transfer.count = 0;
      transfer.window_end = 1'b0;
      flush_pending = 1'b0;
      send_percent = 0;
      return transfer;
    end
    transfer.count = (random_percent(80) || workload == INCOMPRESSIBLE || workload == EXACT16) ?
                     LANES : random_between(1, LANES);
    if (net_index + transfer.count > NETS) begin
      transfer.count = NETS - net_index;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      transfer.net[lane] = (lane < transfer.count) ? make_net() : '{1'b0, 0, 0};
    end
    net_index += transfer.count;
    transfer.window_end = net_index == NETS;
    if (transfer.window_end) begin
      net_index = 0;
      window_zero_ref = 1'b0;
    end
    return transfer;
  endfunction

  // Stages as the bench sees them, updated with the design's registers
  transfer_t on_pins;
  transfer_t at_s0;
  transfer_t at_s1;
  transfer_t at_s2;
  transfer_t at_s3;
  transfer_t at_s4;
  transfer_t at_s5;
  bit        ready_seen;
  longint    cycle;
  int        zero_pending;

  // Reference stream and latency
  bit     expected[$];
  longint stream_bits;
  longint eow_ends[$];
  longint last_bit_word[$];
  longint last_bit_capture[$];
  bit     restart_pending;
  longint restart_words[$];
  int     restart_zero[$];
  longint words_seen;
  longint accumulator_bits;
  longint accumulator_max;
  int     latency_max;
  int     latency_run_max;
  longint accepted;

  // Build the S2 slots of a transfer and extend the reference
  task automatic build_s2(inout transfer_t transfer);
    logic [LANES-1:0][59:0] bits;
    logic [LANES-1:0][5:0]  lengths;
    logic [20:0]            tail_bits;
    int                     tail;
    int                     total;
    longint                 last_net_end;
    bits = '0;
    lengths = '0;
    tail_bits = '0;
    tail = 0;
    total = 0;
    last_net_end = -1;
    if (transfer.valid && !transfer.flush) begin
      for (int lane = 0; lane < transfer.count; lane++) begin
        int length;
        length = 0;
        if (transfer.net[lane].nonzero) begin
          length = 10 + transfer.net[lane].len_a + transfer.net[lane].len_b;
          if (zero_pending != 0) begin
            length += 16;
          end
          zero_pending = 0;
        end else begin
          zero_pending++;
        end
        lengths[lane] = 6'(length);
        for (int i = 0; i < length; i++) begin
          bits[lane][i] = random32() % 2;
        end
        total += length;
        if (length != 0) begin
          last_net_end = stream_bits + total - 1;
        end
      end
      if (transfer.window_end) begin
        tail = (zero_pending != 0) ? 21 : 5;
        zero_pending = 0;
        for (int i = 0; i < tail; i++) begin
          tail_bits[i] = random32() % 2;
        end
        total += tail;
      end
      if (restart_pending) begin
        restart_words.push_back(stream_bits / 128);
        restart_zero.push_back(int'(transfer.zero_ref));
        restart_pending = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < lengths[lane]; i++) begin
          expected.push_back(bits[lane][i]);
        end
      end
      for (int i = 0; i < tail; i++) begin
        expected.push_back(tail_bits[i]);
      end
      stream_bits += total;
      if (transfer.window_end) begin
        eow_ends.push_back(stream_bits - 1);
      end
      if (last_net_end >= 0) begin
        last_bit_word.push_back(last_net_end / 128);
        last_bit_capture.push_back(transfer.measured ? transfer.capture : -1);
      end
    end else if (transfer.valid) begin
      int pad;
      pad = int'((128 - (stream_bits % 128)) % 128);
      for (int i = 0; i < pad; i++) begin
        expected.push_back(1'b0);
      end
      stream_bits += pad;
      total = pad;
      restart_pending = 1'b1;
    end
    transfer.total = total;
    s2_rec_bits <= bits;
    s2_rec_len <= lengths;
    s2_tail_bits <= tail_bits;
    s2_tail_len <= 5'(tail);
    s2_valid <= transfer.valid;
    s2_flush <= transfer.valid & transfer.flush;
    s2_window_end <= transfer.valid & transfer.window_end;
    s2_zero_ref <= transfer.zero_ref;
  endtask

  // FIFO behind rec_space
  int fifo_used;
  int drain_mode;

  int reset_cycles;

  // Advance the bench one cycle at each falling edge
  // Inputs change only at the falling edge, so that none changes at the rising edge that
  // the gated registers of the design sample.
  always @(negedge core_clk) begin
    transfer_t empty;
    empty = '{default: 0};
    cycle++;
    if (!slice_rst_n) begin
      on_pins = empty;
      at_s0 = empty;
      at_s1 = empty;
      at_s2 = empty;
      at_s3 = empty;
      at_s4 = empty;
      at_s5 = empty;
      ready_seen = 1'b0;
      zero_pending = 0;
      fifo_used = 0;
      cin_valid <= 1'b0;
      s2_valid <= 1'b0;
      s1_valid <= 1'b0;
      rec_space <= '0;
      // The ready is a register with a synchronous reset, so it falls at the first edge of
      // the reset
      if (cin_ready && reset_cycles > 0) begin
        fail("cin_ready high in reset");
      end
      reset_cycles++;
    end else begin
      reset_cycles = 0;
      // Check the word presented in this cycle
      if (rec_valid) begin
        logic [127:0] want;
        int           ends;
        if (fifo_used >= FIFO_WORDS) begin
          fail("word presented to a full FIFO");
        end
        fifo_used++;
        if (expected.size() < 128) begin
          fail($sformatf("word %0d presented with %0d reference bits", words_seen,
                         expected.size()));
        end else begin
          for (int i = 0; i < 128; i++) begin
            want[i] = expected.pop_front();
          end
          if (rec_data !== want) begin
            fail($sformatf("word %0d data %h, expected %h", words_seen, rec_data, want));
          end
        end
        ends = 0;
        while (eow_ends.size() > 0 && eow_ends[0] < 128 * (words_seen + 1)) begin
          void'(eow_ends.pop_front());
          ends++;
        end
        if (rec_eow_count != 3'(ends)) begin
          fail($sformatf("word %0d eow_count %0d, expected %0d", words_seen, rec_eow_count,
                         ends));
        end
        if (restart_words.size() > 0 && restart_words[0] == words_seen) begin
          void'(restart_words.pop_front());
          if (!rec_restart || rec_zero_ref != 1'(restart_zero.pop_front())) begin
            fail($sformatf("word %0d restart %0d zero_ref %0d", words_seen, rec_restart,
                           rec_zero_ref));
          end
        end else if (rec_restart) begin
          fail($sformatf("word %0d has an unexpected restart", words_seen));
        end
        while (last_bit_word.size() > 0 && last_bit_word[0] == words_seen) begin
          int latency;
          void'(last_bit_word.pop_front());
          latency = int'(cycle - last_bit_capture.pop_front());
          if (latency > cycle) begin
            latency = 0;
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > latency_run_max) begin
            latency_run_max = latency;
          end
        end
        words_seen++;
        accumulator_bits -= 128;
      end
      if (fifo_used > 0 && (drain_mode == 0 || (drain_mode == 1 && random_percent(30)))) begin
        fifo_used--;
      end
      rec_space <= 7'(FIFO_WORDS - fifo_used);

      // Account for the transfer that reached the accumulator at this edge
      accumulator_bits += at_s5.total;
      if (accumulator_bits > accumulator_max) begin
        accumulator_max = accumulator_bits;
      end
      if (accumulator_bits > ACCUMULATOR_BITS) begin
        fail($sformatf("accumulator holds %0d bits", accumulator_bits));
      end

      // Move the transfers one stage on
      at_s5 = at_s4;
      at_s4 = at_s3;
      at_s3 = at_s2;
      at_s2 = at_s1;
      at_s1 = at_s0;
      at_s0 = on_pins;
      if (at_s0.valid) begin
        at_s0.capture = cycle;
        accepted++;
      end
      if (in_valid != at_s0.valid) begin
        fail("port register does not match the bench");
      end

      // Check the S1 estimate, now at S2, against the exact record bits
      build_s2(at_s2);
      if (at_s2.valid && u_input.bound_s2 != 8'(at_s2.flush ? 127 : at_s2.total)) begin
        fail($sformatf("S2 bound %0d, exact %0d", u_input.bound_s2, at_s2.total));
      end

      // Drive the S0 and S1 views of the front stages
      s0_window_end <= at_s0.valid & at_s0.window_end;
      for (int lane = 0; lane < LANES; lane++) begin
        s0_net_valid[lane] <= at_s0.valid & !at_s0.flush & (lane < at_s0.count);
        s0_nonzero[lane] <= at_s0.valid & !at_s0.flush & (lane < at_s0.count) &
                            at_s0.net[lane].nonzero;
        s1_net_valid[lane] <= at_s1.valid & !at_s1.flush & (lane < at_s1.count);
        s1_nonzero[lane] <= at_s1.valid & !at_s1.flush & (lane < at_s1.count) &
                            at_s1.net[lane].nonzero;
        s1_len_a[lane] <= at_s1.net[lane].nonzero ? 5'(at_s1.net[lane].len_a) : 5'(random32());
        s1_len_b[lane] <= at_s1.net[lane].nonzero ? 5'(at_s1.net[lane].len_b) : 5'(random32());
      end
      s1_valid <= at_s1.valid;
      s1_flush <= at_s1.valid & at_s1.flush;
      s1_window_end <= at_s1.valid & at_s1.window_end;

      // Send a transfer in the cycle after a ready
      on_pins = empty;
      burst_phase = (burst_on == 0 || burst_phase + 1 == burst_on + burst_off) ? 0 :
                    burst_phase + 1;
      if (ready_seen && random_percent(send_percent) &&
          (burst_on == 0 || burst_phase < burst_on)) begin
        on_pins = make_transfer();
        on_pins.measured = burst_on == 0 || burst_phase < burst_on - 8;
      end
      cin_valid <= on_pins.valid;
      cin_flush <= on_pins.flush;
      cin_count <= 3'(on_pins.count);
      cin_data <= {5{random32()}};
      ready_seen = cin_ready;
    end
  end

  // Run a workload for some cycles and report its figures
  task automatic run(input string name, input int kind, input int cycles, input int percent);
    longint first_accepted;
    longint first_cycle;
    workload = kind;
    send_percent = percent;
    latency_run_max = 0;
    first_accepted = accepted;
    first_cycle = cycle;
    accumulator_max = 0;
    repeat (cycles) @(negedge core_clk);
    $display("back: %s, %0d transfers in %0d cycles (%.3f a cycle), latency at most %0d, accumulator at most %0d bits",
             name, accepted - first_accepted, cycle - first_cycle,
             real'(accepted - first_accepted) / real'(cycle - first_cycle), latency_run_max,
             accumulator_max);
  endtask

  // Stop sending, flush and let everything drain
  task automatic drain();
    send_percent = 0;
    repeat (12) @(negedge core_clk);
    flush_pending = 1'b1;
    send_percent = 100;
    wait (!flush_pending);
    drain_mode = 0;
    repeat (40) @(negedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d reference bits left after the drain", expected.size()));
    end
    if (!rec_idle) begin
      fail("rec_idle low after the drain");
    end
  endtask

  // Wait for a fresh window at the port, as the top does after a slice reset
  task automatic slice_reset();
    slice_rst_n <= 1'b0;
    repeat (3) @(negedge core_clk);
    expected.delete();
    eow_ends.delete();
    last_bit_word.delete();
    last_bit_capture.delete();
    restart_words.delete();
    restart_zero.delete();
    stream_bits = 0;
    restart_pending = 1'b1;
    words_seen = 0;
    accumulator_bits = 0;
    net_index = 0;
    window_zero_ref = 1'b1;
    flush_pending = 1'b0;
    slice_rst_n <= 1'b1;
    #0.1;
    if (cin_ready) begin
      fail("cin_ready high in the first cycle after reset");
    end
    // Offer a transfer in that cycle, which the port must not take
    cin_valid <= 1'b1;
    cin_count <= 3'd5;
    @(negedge core_clk);
    if (in_valid) begin
      fail("port took a transfer in the first cycle after reset");
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    drain_mode = 0;
    send_percent = 0;
    repeat (2) @(negedge core_clk);
    slice_reset();

    // The case of an idle, empty slice that meets incompressible traffic
    run("idle then incompressible", INCOMPRESSIBLE, 4000, 100);
    if (latency_max > 11) begin
      fail($sformatf("latency %0d cycles on incompressible traffic", latency_max));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    drain();

    $display("back: incompressible bursts after pauses");
    latency_max = 0;
    burst_on = 30;
    burst_off = 25;
    run("incompressible bursts", INCOMPRESSIBLE, 6000, 100);
    burst_on = 0;
    if (latency_max > 11) begin
      fail($sformatf("latency %0d cycles in incompressible bursts", latency_max));
    end
    drain();

    run("exact 16-bit records", EXACT16, 400, 100);
    begin
      longint first_accepted;
      longint first_cycle;
      first_accepted = accepted;
      first_cycle = cycle;
      run("exact 16-bit records, steady", EXACT16, 3000, 100);
      if (accepted - first_accepted < cycle - first_cycle - 2) begin
        fail("16-bit records do not pass at one transfer a cycle");
      end
    end
    drain();

    run("random records", RANDOM, 3000, 100);
    run("random records, top idles at random", RANDOM, 3000, 70);
    run("clustered records", CLUSTERED, 6000, 100);
    drain();

    $display("back: FIFO stalls during incompressible traffic");
    drain_mode = 2;
    run("incompressible, FIFO stalled", INCOMPRESSIBLE, 1500, 100);
    drain_mode = 1;
    run("incompressible, FIFO drains slowly", INCOMPRESSIBLE, 3000, 100);
    drain_mode = 0;
    drain();

    $display("back: zero windows");
    run("zero nets", ZERO, 3000, 100);
    drain();

    $display("back: memory test and store holds");
    drain();
    bist_busy <= 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    if (cin_ready) begin
      fail("cin_ready high during the memory test");
    end
    repeat (5) @(negedge core_clk);
    bist_busy <= 1'b0;
    restart_pending = 1'b1;
    window_zero_ref = 1'b1;
    net_index = 0;
    zero_pending = 0;
    run("random after the memory test", RANDOM, 500, 100);
    store_ready <= 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    if (cin_ready) begin
      fail("cin_ready high while the store is not ready");
    end
    store_ready <= 1'b1;
    run("random", RANDOM, 500, 100);

    $display("back: reset in mid-traffic");
    slice_reset();
    run("incompressible after a reset", INCOMPRESSIBLE, 2000, 100);
    drain();

    if (errors == 0) begin
      $display("PASS tb_back");
    end else begin
      $display("FAIL tb_back: %0d errors", errors);
    end
    $finish;
  end

endmodule
