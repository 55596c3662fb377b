// Front pipeline testbench

`timescale 1ns / 1ps

module tb_front;

  localparam int LANES = 5;
  localparam int NETS = 2048;
  localparam int DEPTH = 64;

  logic core_clk = 1'b0;
  logic slice_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // Top side of the link and the port register
  logic         cin_ready;
  logic         cin_valid;
  logic [2:0]   cin_count;
  logic         cin_flush;
  logic [159:0] cin_data;

  logic         in_valid;
  logic [2:0]   in_count;
  logic         in_flush;
  logic [159:0] in_data;

  // Design under test
  logic [10:0]            net_index;
  logic [10:0]            net_next;
  logic                   s0_window_end;
  logic [LANES-1:0]       s0_net_valid;
  logic                   set_select;
  logic                   zero_ref;
  logic                   s1_valid;
  logic                   s1_flush;
  logic                   s1_window_end;
  logic                   s1_zero_ref;
  logic [LANES-1:0][31:0] previous;
  logic                   store_ready;
  logic                   bist_start;
  logic                   rec_idle;
  logic                   bist_busy;
  logic                   bist_fail;
  logic [LANES-1:0]       run_emit;
  logic [LANES-1:0][10:0] run_length;
  logic                   record_enable;
  logic [20:0]            s2_tail_bits;
  logic [4:0]             s2_tail_len;
  logic                   s2_valid;
  logic                   s2_flush;
  logic                   s2_window_end;
  logic                   s2_zero_ref;

  logic [LANES-1:0]       s0_nonzero;
  logic [LANES-1:0]       s1_net_valid;
  logic [LANES-1:0]       s1_nonzero;
  logic [LANES-1:0][4:0]  s1_len_a;
  logic [LANES-1:0][4:0]  s1_len_b;
  logic [LANES-1:0][16:0] s1_zig_a;
  logic [LANES-1:0][16:0] s1_zig_b;
  logic [LANES-1:0][59:0] s2_rec_bits;
  logic [LANES-1:0][5:0]  s2_rec_len;

  tcc_slice_ctrl #(.LANES(LANES)) u_ctrl (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .in_valid      (in_valid),
    .in_flush      (in_flush),
    .in_count      (in_count),
    .bist_busy     (bist_busy),
    .net_index     (net_index),
    .net_next      (net_next),
    .s0_window_end (s0_window_end),
    .s0_net_valid  (s0_net_valid),
    .set_select    (set_select),
    .zero_ref      (zero_ref),
    .s1_valid      (s1_valid),
    .s1_flush      (s1_flush),
    .s1_window_end (s1_window_end),
    .s1_zero_ref   (s1_zero_ref)
  );

  tcc_counter_store #(.LANES(LANES)) u_store (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .s0_net_valid  (s0_net_valid),
    .net_index     (net_index),
    .net_next      (net_next),
    .s0_window_end (s0_window_end),
    .set_select    (set_select),
    .zero_ref      (zero_ref),
    .previous      (previous),
    .cin_ready     (cin_ready),
    .store_ready   (store_ready),
    .bist_start    (bist_start),
    .rec_idle      (rec_idle),
    .bist_busy     (bist_busy),
    .bist_fail     (bist_fail)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tcc_lane u_lane (
      .core_clk      (core_clk),
      .slice_rst_n   (slice_rst_n),
      .scan_en       (scan_en),
      .net_valid     (s0_net_valid[lane]),
      .current       (in_data[32*lane +: 32]),
      .previous      (previous[lane]),
      .nonzero       (s0_nonzero[lane]),
      .record_enable (record_enable),
      .run_emit      (run_emit[lane]),
      .run_length    (run_length[lane]),
      .s1_net_valid  (s1_net_valid[lane]),
      .s1_nonzero    (s1_nonzero[lane]),
      .s1_len_a      (s1_len_a[lane]),
      .s1_len_b      (s1_len_b[lane]),
      .s1_zig_a      (s1_zig_a[lane]),
      .s1_zig_b      (s1_zig_b[lane]),
      .s2_rec_bits   (s2_rec_bits[lane]),
      .s2_rec_len    (s2_rec_len[lane])
    );
  end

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

  // Reference state
  logic [31:0] reference [NETS];
  logic [31:0] current_window [NETS];
  int          next_net;
  logic        window_zero;
  int          pending_zeros;
  int          window_mode;
  int          seed;
  int          errors;
  int          transfers_checked;
  int          windows_done;

  // Expected transfers, written when sent
  logic [LANES-1:0]       expect_valid [DEPTH];
  logic [LANES-1:0]       expect_nonzero [DEPTH];
  logic [LANES-1:0][16:0] expect_zig_a [DEPTH];
  logic [LANES-1:0][16:0] expect_zig_b [DEPTH];
  logic [LANES-1:0][4:0]  expect_len_a [DEPTH];
  logic [LANES-1:0][4:0]  expect_len_b [DEPTH];
  logic [LANES-1:0][59:0] expect_bits [DEPTH];
  logic [LANES-1:0][5:0]  expect_len [DEPTH];
  logic [20:0]            expect_tail_bits [DEPTH];
  logic [4:0]             expect_tail_len [DEPTH];
  logic                   expect_flush [DEPTH];
  logic                   expect_end [DEPTH];
  logic                   expect_zero [DEPTH];
  int                     write_pointer;
  int                     s1_pointer;
  int                     s2_pointer;

  function automatic int zigzag_of(input int delta);
    if (delta >= 0) begin
      zigzag_of = 2 * delta;
    end else begin
      zigzag_of = -2 * delta - 1;
    end
  endfunction

  function automatic int length_of(input int value);
    length_of = 0;
    while ((value >> length_of) != 0) begin
      length_of++;
    end
  endfunction

  // Draw a counter for the given net under the window's mode
  function automatic logic [31:0] draw_counter(input int net);
    logic [31:0] base;
    int          roll;
    base = window_zero ? 32'd0 : reference[net];
    roll = $urandom % 100;
    case (window_mode)
      0: draw_counter = $urandom;
      1: draw_counter = base;
      2: begin
        if (roll < 70) begin
          draw_counter = base;
        end else if (roll < 85) begin
          draw_counter = {base[31:16] + 16'($urandom % 5) - 16'd2, base[15:0]};
        end else begin
          draw_counter = {base[31:16], base[15:0] + 16'($urandom % 300)};
        end
      end
      default: begin
        if (roll < 30) begin
          draw_counter = base;
        end else if (roll < 60) begin
          draw_counter = {base[31:16] - 16'($urandom % 3), base[15:0] + 16'($urandom % 3)};
        end else if (roll < 80) begin
          draw_counter = {16'hFFFF, 16'h0000} ^ (roll[0] ? 32'hFFFF_FFFF : 32'd0);
        end else begin
          draw_counter = $urandom;
        end
      end
    endcase
  endfunction

  // Append a field to a slot
  task automatic append(inout logic [59:0] bits, inout int length, input int value,
                        input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      bits[length + bit_index] = (value >> bit_index) & 1;
    end
    length += width;
  endtask

  // Build a transfer and its expected results
  task automatic build_transfer(input int count, output logic [159:0] data);
    int          slot;
    logic [59:0] bits;
    int          length;
    logic [20:0] tail_bits;
    int          tail_length;
    logic [59:0] tail_wide;
    slot = write_pointer % DEPTH;
    data = '0;
    expect_valid[slot] = '0;
    expect_nonzero[slot] = '0;
    expect_bits[slot] = '0;
    expect_len[slot] = '0;
    for (int lane = 0; lane < count; lane++) begin
      int          net;
      logic [31:0] value;
      logic [31:0] base;
      int          zig_a;
      int          zig_b;
      int          len_a;
      int          len_b;
      net = next_net + lane;
      value = draw_counter(net);
      base = window_zero ? 32'd0 : reference[net];
      current_window[net] = value;
      data[32*lane +: 32] = value;
      zig_a = zigzag_of(int'(value[15:0]) - int'(base[15:0]));
      zig_b = zigzag_of(int'(value[31:16]) - int'(base[31:16]));
      len_a = length_of(zig_a);
      len_b = length_of(zig_b);
      expect_valid[slot][lane] = 1'b1;
      expect_zig_a[slot][lane] = 17'(zig_a);
      expect_zig_b[slot][lane] = 17'(zig_b);
      expect_len_a[slot][lane] = 5'(len_a);
      expect_len_b[slot][lane] = 5'(len_b);
      bits = '0;
      length = 0;
      if (value == base) begin
        pending_zeros++;
      end else begin
        expect_nonzero[slot][lane] = 1'b1;
        if (pending_zeros > 0) begin
          append(bits, length, 31, 5);
          append(bits, length, pending_zeros - 1, 11);
        end
        pending_zeros = 0;
        append(bits, length, len_a, 5);
        append(bits, length, zig_a, len_a);
        append(bits, length, len_b, 5);
        append(bits, length, zig_b, len_b);
      end
      expect_bits[slot][lane] = bits;
      expect_len[slot][lane] = 6'(length);
    end
    next_net += count;
    tail_wide = '0;
    tail_length = 0;
    expect_end[slot] = (next_net == NETS);
    expect_zero[slot] = window_zero;
    expect_flush[slot] = (count == 0);
    if (next_net == NETS) begin
      if (pending_zeros > 0) begin
        append(tail_wide, tail_length, 31, 5);
        append(tail_wide, tail_length, pending_zeros - 1, 11);
      end
      append(tail_wide, tail_length, 30, 5);
      pending_zeros = 0;
      next_net = 0;
      window_zero = 1'b0;
      windows_done++;
      for (int net = 0; net < NETS; net++) begin
        reference[net] = current_window[net];
      end
    end
    expect_tail_bits[slot] = tail_wide[20:0];
    expect_tail_len[slot] = 5'(tail_length);
    write_pointer++;
  endtask

  // Window schedule and traffic controls
  int  schedule_mode [32];
  int  schedule_admit [32];
  int  schedule_send [32];
  bit  schedule_fast [32];
  bit  schedule_mixed [32];
  int  scheduled;
  int  started;
  int  admit_percent;
  int  send_percent;
  bit  full_rate;
  bit  mixed_sizes;
  bit  hold_traffic;
  bit  flush_wanted;
  int  cycle;
  int  window_start_cycle;
  bit  previous_fast;
  int  best_window_cycles;
  int  worst_window_cycles;

  // Model the top's ready flop and output register
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      cin_ready <= 1'b0;
    end else begin
      cin_ready <= store_ready && !bist_busy && !hold_traffic &&
                   (($urandom % 100) < admit_percent);
    end
  end

  always @(posedge core_clk) begin
    logic [159:0] data;
    int           count;
    bit           send;
    cycle++;
    cin_valid <= 1'b0;
    cin_flush <= 1'b0;
    cin_count <= 3'd0;
    if (cin_ready && slice_rst_n) begin
      send = 1'b0;
      if (next_net == 0 && flush_wanted) begin
        build_transfer(0, data);
        cin_valid <= 1'b1;
        cin_flush <= 1'b1;
        cin_data <= $urandom;
        flush_wanted = 1'b0;
      end else if (next_net == 0) begin
        if (started < scheduled) begin
          window_mode = schedule_mode[started];
          admit_percent = schedule_admit[started];
          send_percent = schedule_send[started];
          // Time full-rate windows that follow one, because the ready model takes a cycle
          // to follow a change of rate
          if (previous_fast && full_rate && !mixed_sizes && schedule_fast[started] &&
              !schedule_mixed[started] && window_start_cycle > 0) begin
            if (best_window_cycles == 0 || cycle - window_start_cycle < best_window_cycles) begin
              best_window_cycles = cycle - window_start_cycle;
            end
            if (cycle - window_start_cycle > worst_window_cycles) begin
              worst_window_cycles = cycle - window_start_cycle;
            end
          end
          previous_fast = full_rate && !mixed_sizes;
          full_rate = schedule_fast[started];
          mixed_sizes = schedule_mixed[started];
          window_start_cycle = cycle;
          started++;
          send = 1'b1;
        end
      end else begin
        send = full_rate || (($urandom % 100) < send_percent);
      end
      if (send) begin
        count = full_rate ? 5 : 1 + ($urandom % 5);
        if (mixed_sizes && ($urandom % 8) != 0) begin
          count = 5;
        end
        if (count > NETS - next_net) begin
          count = NETS - next_net;
        end
        build_transfer(count, data);
        cin_valid <= 1'b1;
        cin_count <= 3'(count);
        cin_data <= data;
      end
    end
  end

  // Port register with the valid gated by reset
  always_ff @(posedge core_clk) begin
    in_valid <= cin_valid & slice_rst_n;
    in_count <= cin_count;
    in_flush <= cin_flush;
    in_data <= cin_data;
  end

  assign rec_idle = !cin_ready && !cin_valid && !in_valid && !s1_valid && !s2_valid;

  // Check S1 against the expected transfer
  always @(posedge core_clk) begin
    if (slice_rst_n && s1_valid) begin
      int slot;
      slot = s1_pointer % DEPTH;
      if (s1_net_valid !== expect_valid[slot] || s1_nonzero !== expect_nonzero[slot] ||
          s1_flush !== expect_flush[slot] || s1_window_end !== expect_end[slot] ||
          s1_zero_ref !== expect_zero[slot]) begin
        errors++;
        $display("ERROR S1 transfer %0d: valid %b/%b nonzero %b/%b flush %b end %b zero %b/%b",
                 s1_pointer, s1_net_valid, expect_valid[slot], s1_nonzero,
                 expect_nonzero[slot], s1_flush, s1_window_end, s1_zero_ref,
                 expect_zero[slot]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (expect_valid[slot][lane] &&
            (s1_zig_a[lane] !== expect_zig_a[slot][lane] ||
             s1_zig_b[lane] !== expect_zig_b[slot][lane] ||
             s1_len_a[lane] !== expect_len_a[slot][lane] ||
             s1_len_b[lane] !== expect_len_b[slot][lane])) begin
          errors++;
          $display("ERROR S1 transfer %0d lane %0d: zig %h %h len %0d %0d, expected %h %h len %0d %0d",
                   s1_pointer, lane, s1_zig_a[lane], s1_zig_b[lane], s1_len_a[lane],
                   s1_len_b[lane], expect_zig_a[slot][lane], expect_zig_b[slot][lane],
                   expect_len_a[slot][lane], expect_len_b[slot][lane]);
        end
      end
      s1_pointer++;
    end
  end

  // Check S2 records against the expected transfer
  always @(posedge core_clk) begin
    if (slice_rst_n && s2_valid) begin
      int slot;
      slot = s2_pointer % DEPTH;
      for (int lane = 0; lane < LANES; lane++) begin
        if (s2_rec_bits[lane] !== expect_bits[slot][lane] ||
            s2_rec_len[lane] !== expect_len[slot][lane]) begin
          errors++;
          $display("ERROR S2 transfer %0d lane %0d: %h len %0d, expected %h len %0d", s2_pointer,
                   lane, s2_rec_bits[lane], s2_rec_len[lane], expect_bits[slot][lane],
                   expect_len[slot][lane]);
        end
      end
      if (s2_tail_bits !== expect_tail_bits[slot] || s2_tail_len !== expect_tail_len[slot] ||
          s2_window_end !== expect_end[slot] || s2_flush !== expect_flush[slot] ||
          s2_zero_ref !== expect_zero[slot]) begin
        errors++;
        $display("ERROR S2 transfer %0d tail: %h len %0d, expected %h len %0d", s2_pointer,
                 s2_tail_bits, s2_tail_len, expect_tail_bits[slot], expect_tail_len[slot]);
      end
      transfers_checked++;
      s2_pointer++;
    end else if (slice_rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (s2_rec_len[lane] !== 6'd0) begin
          errors++;
          $display("ERROR S2 lane %0d length %0d without a transfer", lane, s2_rec_len[lane]);
        end
      end
    end
  end

  // Catch a store_ready drop outside a memory test, and a window that ends before the
  // next window's first rows are read ahead
  logic reset_before = 1'b0;
  logic bist_before = 1'b0;
  int   ready_low_cycles;

  always @(posedge core_clk) begin
    if (slice_rst_n && reset_before && !bist_before && !store_ready) begin
      errors++;
      ready_low_cycles++;
      $display("ERROR store_ready low outside a memory test at cycle %0d", cycle);
    end
    if (slice_rst_n && s0_window_end &&
        (u_store.ahead_done !== 3'b111 || u_store.ahead_capture !== 3'b000)) begin
      errors++;
      $display("ERROR window ends with read-ahead rows %b captured %b", u_store.ahead_done,
               u_store.ahead_capture);
    end
    reset_before <= slice_rst_n;
    bist_before <= bist_busy;
  end

  // Never read and write one RAM in a cycle, and never access a RAM without its clock
  for (genvar set = 0; set < 2; set++) begin : g_set_check
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
      always @(posedge core_clk) begin
        if (slice_rst_n && u_store.g_set[set].g_bank[bank].write_here &&
            u_store.g_set[set].g_bank[bank].read_here) begin
          errors++;
          $display("ERROR read and write of set %0d bank %0d in one cycle", set, bank);
        end
      end
      for (genvar half = 0; half < 2; half++) begin : g_half_check
        always @(posedge core_clk) begin
          if (slice_rst_n && u_store.g_set[set].g_bank[bank].g_half[half].chip_enable &&
              !u_store.g_set[set].g_bank[bank].g_half[half].clock_enable) begin
            errors++;
            $display("ERROR RAM set %0d bank %0d half %0d enabled without its clock", set, bank,
                     half);
          end
        end
      end
    end
  end

  // Start a new stream after a reset
  task automatic restart_model();
    next_net = 0;
    window_zero = 1'b1;
    pending_zeros = 0;
    write_pointer = 0;
    s1_pointer = 0;
    s2_pointer = 0;
    full_rate = 1'b0;
    mixed_sizes = 1'b0;
    previous_fast = 1'b0;
    window_start_cycle = 0;
  endtask

  task automatic schedule(input int mode, input int admit, input int send, input bit fast);
    schedule_mode[scheduled] = mode;
    schedule_admit[scheduled] = admit;
    schedule_send[scheduled] = send;
    schedule_fast[scheduled] = fast;
    schedule_mixed[scheduled] = 1'b0;
    scheduled++;
  endtask

  // Mostly five nets a transfer, with random shorter ones to vary the alignment
  task automatic schedule_mostly_five(input int mode, input int admit);
    schedule(mode, admit, 100, 1'b0);
    schedule_mixed[scheduled - 1] = 1'b1;
  endtask

  // Send the scheduled windows back to back
  task automatic run_schedule();
    hold_traffic = 1'b0;
    while (windows_done < scheduled) begin
      int done;
      done = windows_done;
      while (windows_done == done) begin
        @(posedge core_clk);
      end
      $display("window %0d done, mode %0d, %0d transfers checked, %0d errors", windows_done,
               window_mode, transfers_checked, errors);
    end
  endtask

  task automatic wait_idle();
    hold_traffic = 1'b1;
    repeat (8) @(posedge core_clk);
    while (!rec_idle) begin
      @(posedge core_clk);
    end
  endtask

  task automatic pulse_bist();
    bist_start <= 1'b1;
    @(posedge core_clk);
    bist_start <= 1'b0;
    @(posedge core_clk);
  endtask

  int bist_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    ready_low_cycles = 0;
    transfers_checked = 0;
    windows_done = 0;
    scheduled = 0;
    started = 0;
    cycle = 0;
    best_window_cycles = 0;
    worst_window_cycles = 0;
    bist_start = 1'b0;
    flush_wanted = 1'b0;
    hold_traffic = 1'b1;
    admit_percent = 100;
    send_percent = 100;
    window_mode = 0;
    cin_data = '0;
    for (int net = 0; net < NETS; net++) begin
      reference[net] = '0;
    end
    restart_model();

    repeat (4) @(posedge core_clk);
    slice_rst_n <= 1'b1;

    // Windows at random rates and activity
    schedule(0, 70, 80, 1'b0);
    schedule(2, 60, 70, 1'b0);
    schedule(3, 100, 100, 1'b1);
    schedule(1, 100, 100, 1'b1);
    schedule(2, 100, 100, 1'b1);
    schedule(0, 100, 100, 1'b1);
    schedule(3, 40, 50, 1'b0);
    schedule_mostly_five(2, 100);
    schedule_mostly_five(3, 100);
    schedule_mostly_five(0, 90);
    schedule_mostly_five(2, 100);
    schedule(2, 80, 90, 1'b0);
    run_schedule();

    // Stop at a window end with a flush
    flush_wanted = 1'b1;
    while (flush_wanted) begin
      @(posedge core_clk);
    end
    wait_idle();
    repeat (20) @(posedge core_clk);
    $display("stream stopped after a flush");

    // Refuse a memory test while a transfer is in flight
    schedule(2, 100, 100, 1'b0);
    hold_traffic = 1'b0;
    while (!s1_valid) begin
      @(posedge core_clk);
    end
    pulse_bist();
    if (bist_busy) begin
      errors++;
      $display("ERROR memory test started while not idle");
    end
    run_schedule();
    $display("memory test refused while not idle");

    // Run the memory test between windows
    wait_idle();
    pulse_bist();
    bist_cycles = 1;
    while (bist_busy) begin
      bist_cycles++;
      @(posedge core_clk);
    end
    if (bist_fail) begin
      errors++;
      $display("ERROR memory test failed on good RAMs");
    end
    $display("memory test passed in %0d cycles", bist_cycles);
    window_zero = 1'b1;
    full_rate = 1'b0;
    schedule(2, 90, 90, 1'b0);
    schedule(3, 100, 100, 1'b1);
    run_schedule();

    // Reset in mid-window, then send nothing until the next window
    schedule(3, 100, 100, 1'b1);
    hold_traffic = 1'b0;
    while (next_net < 900) begin
      @(posedge core_clk);
    end
    slice_rst_n <= 1'b0;
    hold_traffic = 1'b1;
    repeat (3) @(posedge core_clk);
    restart_model();
    windows_done++;
    slice_rst_n <= 1'b1;
    $display("reset in mid-window");
    schedule(2, 100, 100, 1'b1);
    schedule(3, 70, 80, 1'b0);
    schedule(1, 100, 100, 1'b1);
    schedule(0, 100, 100, 1'b1);
    run_schedule();
    wait_idle();

    $display("FIGURE front_window_cycles best %0d worst %0d", best_window_cycles,
             worst_window_cycles);
    $display("FIGURE front_ready_low_cycles %0d", ready_low_cycles);
    if (worst_window_cycles > 410 || best_window_cycles == 0) begin
      errors++;
      $display("ERROR full-rate windows took up to %0d cycles", worst_window_cycles);
    end
    if (transfers_checked < 5000) begin
      errors++;
      $display("ERROR only %0d transfers checked", transfers_checked);
    end
    if (errors == 0) begin
      $display("PASS tb_front: %0d windows, %0d transfers", windows_done, transfers_checked);
    end else begin
      $display("FAIL tb_front: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL tb_front: time-out");
    $finish;
  end

endmodule
