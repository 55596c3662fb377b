// Packer unit testbench

`timescale 1ns / 1ps

module tb_packer;

  import tcc_bench_pkg::*;

  localparam int LANES = 5;
  localparam int ACCUMULATOR_BITS = 1024;
  localparam int TRANSFER_MAX = 241;

  logic core_clk = 1'b0;
  logic slice_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic bist_busy = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // S2 source
  logic [LANES-1:0][59:0] s2_rec_bits = '0;
  logic [LANES-1:0][5:0]  s2_rec_len = '0;
  logic [20:0]            s2_tail_bits = '0;
  logic [4:0]             s2_tail_len = '0;
  logic                   s2_valid = 1'b0;
  logic                   s2_flush = 1'b0;
  logic                   s2_window_end = 1'b0;
  logic                   s2_zero_ref = 1'b0;

  // Design under test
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

  assign upstream_idle = ~(s2_valid | s3_valid | s4_valid);

  tcc_word_assembler u_assembler (
    .core_clk, .slice_rst_n, .scan_en,
    .s5_field, .s5_word, .s5_end, .s5_valid, .s5_window_end, .s5_restart, .s5_zero_ref,
    .rec_space, .upstream_idle,
    .rec_valid, .rec_data, .rec_eow_count, .rec_restart, .rec_zero_ref, .rec_idle,
    .fill_next, .space
  );

  // Reference stream
  bit     expected[$];
  longint stream_bits;
  longint eow_ends[$];
  bit     restart_pending;
  int     restart_zero_ref[longint];
  longint words_seen;
  longint outstanding;
  int     errors;
  int     checked_words;
  int     restarts_seen;
  int     eow_seen;
  int     flushes;
  int     pads;
  int     max_eow;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t: %s", $time, text);
    end
  endfunction

  function automatic void reference_reset();
    expected.delete();
    eow_ends.delete();
    restart_zero_ref.delete();
    stream_bits = 0;
    restart_pending = 1'b1;
    words_seen = 0;
    outstanding = 0;
  endfunction

  // FIFO model behind rec_space
  // The bench drives and samples at the falling edge, so that no input changes at the rising
  // edge that the gated registers of the design sample.
  int fifo_used;
  int drain_mode;

  always @(negedge core_clk) begin
    int used;
    used = fifo_used;
    if (!slice_rst_n) begin
      used = 0;
    end else begin
      if (rec_valid) begin
        if (used >= FIFO_WORDS) begin
          fail("word presented to a full FIFO");
        end
        used++;
      end
      if (used > 0 && (drain_mode == 0 || (drain_mode == 1 && random_percent(40)))) begin
        used--;
      end
    end
    fifo_used = used;
    rec_space <= 7'(FIFO_WORDS - used);
  end

  // Check each presented word against the reference
  always @(negedge core_clk) begin
    if (slice_rst_n && rec_valid) begin
      logic [127:0] want;
      int           ends;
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
        fail($sformatf("word %0d eow_count %0d, expected %0d", words_seen, rec_eow_count, ends));
      end
      if (ends > max_eow) begin
        max_eow = ends;
      end
      eow_seen += ends;
      if (restart_zero_ref.exists(words_seen)) begin
        if (!rec_restart) begin
          fail($sformatf("word %0d lacks restart", words_seen));
        end
        if (rec_zero_ref != restart_zero_ref[words_seen][0]) begin
          fail($sformatf("word %0d zero_ref %0d", words_seen, rec_zero_ref));
        end
        restart_zero_ref.delete(words_seen);
        restarts_seen++;
      end else if (rec_restart || rec_zero_ref) begin
        fail($sformatf("word %0d has restart %0d zero_ref %0d", words_seen, rec_restart,
                       rec_zero_ref));
      end
      words_seen++;
      outstanding -= 128;
      checked_words++;
    end
  end

  // Idle only when every bit has left
  // The flag registers the state of the cycle before, so it is held against that state.
  longint outstanding_before;
  bit     sent_before;

  always @(negedge core_clk) begin
    if (slice_rst_n && rec_idle && (outstanding_before != 0 || sent_before)) begin
      fail($sformatf("rec_idle with %0d bits outstanding", outstanding_before));
    end
    outstanding_before <= outstanding;
    sent_before <= s2_valid;
  end

  // Send one S2 transfer
  bit window_zero_ref;

  // A window holds at least a run record and the end code, so end codes lie 21 bits apart
  longint last_eow_end = -100;

  task automatic send_transfer(input bit window_end, input int fill_percent);
    int lengths[LANES];
    int tail;
    int total;
    logic [LANES-1:0][59:0] bits;
    logic [20:0] tail_bits;
    tail = window_end ? (random_percent(50) ? 21 : 5) : 0;
    total = tail;
    for (int lane = 0; lane < LANES; lane++) begin
      lengths[lane] = random_percent(fill_percent) ? random_between(0, 60) : 0;
      if (total + lengths[lane] > TRANSFER_MAX) begin
        lengths[lane] = TRANSFER_MAX - total;
      end
      total += lengths[lane];
      for (int i = 0; i < 60; i++) begin
        bits[lane][i] = (i < lengths[lane]) ? random32() % 2 : 1'b0;
      end
    end
    if (window_end && stream_bits + total - 1 < last_eow_end + 21) begin
      total = total - tail + 21;
      tail = 21;
      for (int lane = 0; lane < LANES; lane++) begin
        if (total > TRANSFER_MAX) begin
          total -= lengths[lane];
          lengths[lane] = 0;
        end
      end
      if (stream_bits + total - 1 < last_eow_end + 21) begin
        window_end = 1'b0;
        total -= tail;
        tail = 0;
      end
    end
    for (int i = 0; i < 21; i++) begin
      tail_bits[i] = (i < tail) ? random32() % 2 : 1'b0;
    end
    if (restart_pending) begin
      restart_zero_ref[stream_bits / 128] = int'(window_zero_ref);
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
    outstanding += total;
    if (window_end) begin
      eow_ends.push_back(stream_bits - 1);
      last_eow_end = stream_bits - 1;
    end
    s2_rec_bits <= bits;
    for (int lane = 0; lane < LANES; lane++) begin
      s2_rec_len[lane] <= 6'(lengths[lane]);
    end
    s2_tail_bits <= tail_bits;
    s2_tail_len <= 5'(tail);
    s2_valid <= 1'b1;
    s2_flush <= 1'b0;
    s2_window_end <= window_end;
    s2_zero_ref <= window_zero_ref;
    if (window_end) begin
      window_zero_ref = random_percent(30);
    end
  endtask

  task automatic send_flush();
    int pad;
    pad = int'((128 - (stream_bits % 128)) % 128);
    for (int i = 0; i < pad; i++) begin
      expected.push_back(1'b0);
    end
    stream_bits += pad;
    outstanding += pad;
    restart_pending = 1'b1;
    flushes++;
    if (pad != 0) begin
      pads++;
    end
    s2_rec_bits <= '0;
    s2_rec_len <= '0;
    s2_tail_bits <= '0;
    s2_tail_len <= '0;
    s2_valid <= 1'b1;
    s2_flush <= 1'b1;
    s2_window_end <= 1'b0;
  endtask

  task automatic send_nothing();
    s2_rec_bits <= '0;
    s2_rec_len <= '0;
    s2_tail_bits <= '0;
    s2_tail_len <= '0;
    s2_valid <= 1'b0;
    s2_flush <= 1'b0;
    s2_window_end <= 1'b0;
  endtask

  // Run a phase of random traffic
  task automatic traffic(input int cycles, input int send_percent, input int fill_percent);
    repeat (cycles) begin
      @(negedge core_clk);
      if (random_percent(send_percent) &&
          outstanding + TRANSFER_MAX + 127 <= ACCUMULATOR_BITS) begin
        if (random_percent(2)) begin
          send_flush();
        end else begin
          send_transfer(random_percent(8), fill_percent);
        end
      end else begin
        send_nothing();
      end
    end
    @(negedge core_clk);
    send_nothing();
  endtask

  // Wait until every complete word has left
  task automatic drain();
    drain_mode = 0;
    repeat (40) @(negedge core_clk);
  endtask

  task automatic flush_and_check_idle();
    @(negedge core_clk);
    send_flush();
    @(negedge core_clk);
    send_nothing();
    drain();
    if (outstanding != 0 || expected.size() != 0) begin
      fail($sformatf("%0d bits outstanding and %0d reference bits left after a flush",
                     outstanding, expected.size()));
    end
    if (!rec_idle) begin
      fail("rec_idle low after the packer drained");
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    reference_reset();
    window_zero_ref = 1'b1;
    drain_mode = 0;
    repeat (4) @(negedge core_clk);
    slice_rst_n <= 1'b1;
    @(negedge core_clk);

    $display("packer: dense traffic, FIFO draining");
    traffic(3000, 100, 90);
    flush_and_check_idle();

    $display("packer: sparse traffic with empty slots");
    traffic(3000, 50, 30);
    flush_and_check_idle();

    $display("packer: FIFO stalls and random reads");
    drain_mode = 2;
    traffic(400, 100, 90);
    drain_mode = 1;
    traffic(3000, 100, 90);
    drain_mode = 2;
    traffic(300, 100, 60);
    drain_mode = 0;
    flush_and_check_idle();

    $display("packer: flush on an empty packer presents nothing");
    begin
      longint words_before;
      words_before = words_seen;
      flush_and_check_idle();
      if (words_seen != words_before) begin
        fail("flush of an empty packer presented a word");
      end
    end

    $display("packer: memory test marks the next word");
    @(negedge core_clk);
    bist_busy <= 1'b1;
    repeat (3) @(negedge core_clk);
    bist_busy <= 1'b0;
    restart_pending = 1'b1;
    window_zero_ref = 1'b1;
    traffic(500, 100, 70);
    flush_and_check_idle();

    $display("packer: reset in mid-traffic");
    traffic(150, 100, 90);
    slice_rst_n <= 1'b0;
    repeat (2) @(negedge core_clk);
    reference_reset();
    last_eow_end = -100;
    window_zero_ref = 1'b1;
    slice_rst_n <= 1'b1;
    traffic(300, 100, 90);
    flush_and_check_idle();

    $display("packer: end codes close together");
    for (int i = 0; i < 400; i++) begin
      @(negedge core_clk);
      if (outstanding + TRANSFER_MAX + 127 <= ACCUMULATOR_BITS) begin
        send_transfer(1'b1, 0);
      end else begin
        send_nothing();
      end
    end
    @(negedge core_clk);
    send_nothing();
    flush_and_check_idle();

    $display("packer: %0d words checked, %0d restarts, %0d end codes (at most %0d in a word), %0d flushes (%0d padded)",
             checked_words, restarts_seen, eow_seen, max_eow, flushes, pads);
    if (restart_zero_ref.num() != 0) begin
      fail($sformatf("%0d restart words never seen", restart_zero_ref.num()));
    end
    if (checked_words < 1000 || restarts_seen < 5 || max_eow < 5) begin
      fail("too little coverage");
    end
    if (errors == 0) begin
      $display("PASS tb_packer");
    end else begin
      $display("FAIL tb_packer: %0d errors", errors);
    end
    $finish;
  end

endmodule
