// Counter distributor unit test
`timescale 1ns/1ps

module tb_distributor;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cnt_valid = 1'b0;
  logic         cnt_ready;
  logic [511:0] cnt_data = '0;
  logic         enable = 1'b0;
  logic [3:0]   iso_en = 4'hF;
  logic [3:0]   slice_reset = 4'hF;
  logic         bist_busy = 1'b0;
  logic [3:0]   cin_ready = 4'h0;
  logic [3:0]   cin_valid;
  logic [11:0]  cin_count;
  logic [3:0]   cin_flush;
  logic [639:0] cin_data;
  logic [3:0]   restart_recorded;
  logic [63:0]  restart_window;
  logic [3:0]   restart_written = 4'h0;
  logic [3:0]   restart_sent = 4'h0;
  logic         running;
  logic [15:0]  window;
  logic         accept_pending;
  logic [3:0]   queue_empty;

  int          errors = 0;
  int          valid_percent = 100;
  logic        pause_at_boundary = 1'b0;
  int          ready_percent [0:3];
  logic [8:0]  source_beat = '0;
  logic [15:0] source_window = '0;
  logic        stopped [0:1023];
  logic        expect_stop_ready_low = 1'b0;
  int          accepted = 0;
  int          cycles = 0;
  int          net_count [0:3];
  int          flush_count [0:3];
  logic [10:0] expected_net [0:3];
  logic [15:0] expected_window [0:3];
  logic [3:0]  flush_expected = '0;
  logic [3:0]  flush_owed = '0;
  int          owed_cycles [0:3] = '{0, 0, 0, 0};
  int          flush_wait [0:3] = '{0, 0, 0, 0};
  int          ready_hold [0:3] = '{0, 0, 0, 0};
  logic [3:0]  next_window_first = '0;
  logic [3:0]  resyncing = 4'hF;
  logic [3:0]  awaiting_beat0 = 4'h0;
  logic [15:0] first_beat0_window [0:3];
  logic [3:0]  first_beat0_seen = '0;
  logic [3:0]  ready_previous = '0;
  logic [3:0]  held_previous = 4'hF;
  logic [15:0] restart_seen_window [0:3];
  logic [3:0]  restart_seen = '0;
  int          written_delay [0:3];
  int          used_delay [0:3];
  logic [3:0]  hold_used = '0;
  int          accepted_beat = -1;
  logic [15:0] accepted_window;
  int          release_at_beat [0:3];
  logic [15:0] release_beat_window [0:3];
  logic [3:0]  sent_seen = '0;
  logic [3:0]  release_known = '0;
  logic [15:0] release_window [0:3];
  logic [1:0]  slot_model [0:3];

  always #0.4445 clk = ~clk;

  tcc_cnt_distributor u_distributor (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cnt_valid        (cnt_valid),
    .cnt_ready        (cnt_ready),
    .cnt_data         (cnt_data),
    .enable           (enable),
    .iso_en           (iso_en),
    .slice_reset      (slice_reset),
    .bist_busy        (bist_busy),
    .cin_ready        (cin_ready),
    .cin_valid        (cin_valid),
    .cin_count        (cin_count),
    .cin_flush        (cin_flush),
    .cin_data         (cin_data),
    .restart_recorded (restart_recorded),
    .restart_window   (restart_window),
    .restart_written  (restart_written),
    .restart_sent     (restart_sent),
    .running          (running),
    .window           (window),
    .accept_pending   (accept_pending),
    .queue_empty      (queue_empty)
  );

  task automatic fail(input string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  function automatic logic [31:0] net_word(input logic [15:0] number, input int slice, input logic [10:0] net);
    return {number, 3'b101, 2'(slice), net};
  endfunction

  // Counter source: count accepted beats and offer the next one
  always @(posedge clk) begin
    logic accept;
    accept = cnt_valid && cnt_ready;
    cycles++;
    accepted_beat = accept ? int'(source_beat) : -1;
    accepted_window = source_window;

    // Note the first window whose beat 0 comes at an edge after the one at
    // which the restart header left
    for (int s = 0; s < 4; s++) begin
      if (restart_sent[s]) begin
        sent_seen[s] = 1'b1;
      end
      if (sent_seen[s] && !release_known[s] && accept && (source_beat == 9'd0)) begin
        release_known[s] = 1'b1;
        release_window[s] = source_window;
      end
    end
    if (expect_stop_ready_low && cnt_ready) begin
      fail("cnt_ready high in the cycle after beat 511 with the enable clear");
    end
    expect_stop_ready_low = 1'b0;
    if (accept) begin
      accepted++;
      if (source_beat == 9'd0) begin
        for (int s = 0; s < 4; s++) begin
          if (awaiting_beat0[s] && !first_beat0_seen[s]) begin
            first_beat0_seen[s] = 1'b1;
            first_beat0_window[s] = source_window;
          end
        end
      end
      if (source_beat == 9'd511) begin
        // The window moves to its register of the next number at this edge
        if (window != source_window) begin
          fail($sformatf("window %0d at beat 511 of window %0d", window, source_window));
        end
        if (u_distributor.window_plus_one != source_window + 16'd1) begin
          fail($sformatf("next window register %0d at beat 511 of window %0d", u_distributor.window_plus_one, source_window));
        end
        if (!enable) begin
          stopped[source_window % 1024] = 1'b1;
          expect_stop_ready_low = 1'b1;
          flush_owed = flush_owed | ~resyncing;
        end
        source_window++;
      end
      source_beat++;
    end
    #0.1;
    cnt_valid = rst_n && !(pause_at_boundary && (source_beat == 9'd0)) && ($urandom_range(99) < valid_percent);
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        cnt_data[128*s + 32*j +: 32] = cnt_valid ? net_word(source_window, s, {source_beat, 2'(j)}) : $urandom;
      end
    end
  end

  // Slice models: ready at random, check every transfer
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (cin_valid[s]) begin
        if (!ready_previous[s]) begin
          fail($sformatf("slice %0d transfer without cin_ready in the cycle before", s));
        end
        if (held_previous[s]) begin
          fail($sformatf("slice %0d transfer decided while held or clamped", s));
        end
        if (cin_flush[s]) begin
          flush_count[s]++;
          if (cin_count[3*s +: 3] != 3'd0) begin
            fail($sformatf("slice %0d flush with count %0d", s, cin_count[3*s +: 3]));
          end
          if (!flush_expected[s]) begin
            fail($sformatf("slice %0d unexpected flush", s));
          end
          flush_expected[s] = 1'b0;
          flush_owed[s] = 1'b0;
        end else begin
          int count;
          count = cin_count[3*s +: 3];
          if (count < 1 || count > 5) begin
            fail($sformatf("slice %0d count %0d", s, count));
          end
          if (flush_expected[s]) begin
            fail($sformatf("slice %0d nets where a flush was due", s));
            flush_expected[s] = 1'b0;
            flush_owed[s] = 1'b0;
          end
          if (resyncing[s]) begin
            logic [31:0] first;
            first = cin_data[160*s +: 32];
            if (first[10:0] != 11'd0) begin
              fail($sformatf("slice %0d restarts at net %0d", s, first[10:0]));
            end
            expected_window[s] = first[31:16];
            expected_net[s] = 11'd0;
            resyncing[s] = 1'b0;
            restart_seen[s] = 1'b1;
            restart_seen_window[s] = first[31:16];
            if (!restart_recorded[s] || restart_window[16*s +: 16] != first[31:16]) begin
              fail($sformatf("slice %0d restart window not recorded", s));
            end
          end
          if (32'(expected_net[s]) + count > 2048) begin
            fail($sformatf("slice %0d transfer spans a window", s));
          end
          for (int i = 0; i < count; i++) begin
            logic [31:0] want;
            want = net_word(expected_window[s], s, expected_net[s]);
            if (cin_data[160*s + 32*i +: 32] !== want) begin
              fail($sformatf("slice %0d net %0d of window %0d: got %h, expected %h", s, expected_net[s], expected_window[s], cin_data[160*s + 32*i +: 32], want));
            end
            net_count[s]++;
            expected_net[s]++;
            if (expected_net[s] == 11'd0) begin
              if (stopped[expected_window[s] % 1024]) begin
                flush_expected[s] = 1'b1;
                next_window_first[s] = (source_window != expected_window[s] + 16'd1) || (source_beat != 9'd0);
                ready_hold[s] = flush_wait[s];
              end
              expected_window[s]++;
            end
          end
        end
      end
    end
    // A reset seen in this cycle starts the resynchronization after any
    // transfer that was already on its way
    for (int s = 0; s < 4; s++) begin
      if (slice_reset[s]) begin
        resyncing[s] = 1'b1;
        flush_expected[s] = 1'b0;
        flush_owed[s] = 1'b0;
      end
    end

    // Check that a queue never reports empty while it owes a flush. The
    // flag may lag the accept of beat 511 by the three cycles that the
    // accept takes to reach the queue and the flag its register.
    for (int s = 0; s < 4; s++) begin
      owed_cycles[s] = flush_owed[s] ? owed_cycles[s] + 1 : 0;
      if (owed_cycles[s] > 3 && queue_empty[s]) begin
        fail($sformatf("slice %0d queue empty while its flush is pending", s));
      end
    end

    ready_previous = cin_ready;
    held_previous = slice_reset | iso_en;
    #0.1;
    // Space the ready pulses of a slice that delays its flush, so that it
    // sees each transfer of the stopped window before it allows the next
    for (int s = 0; s < 4; s++) begin
      logic spaced;
      spaced = (flush_wait[s] != 0) && stopped[expected_window[s] % 1024] && !resyncing[s] && (cycles % 4 != 0);
      cin_ready[s] = ($urandom_range(99) < ready_percent[s]) && (ready_hold[s] == 0) && !spaced;
      if (ready_hold[s] != 0) begin
        ready_hold[s]--;
      end
    end
  end

  // Record FIFO and merge model for the restart slot: the tagged word is
  // written, and later its restart header leaves the output
  always @(posedge clk) begin
    #0.2;
    restart_written = 4'h0;
    restart_sent = 4'h0;
    for (int s = 0; s < 4; s++) begin
      case (slot_model[s])
        2'd0: begin
          if (restart_recorded[s]) begin
            slot_model[s] = 2'd1;
            written_delay[s] = $urandom_range(30, 5);
          end
        end
        2'd1: begin
          if (!restart_recorded[s]) begin
            slot_model[s] = 2'd0;
          end else if (written_delay[s] == 0) begin
            restart_written[s] = 1'b1;
            slot_model[s] = 2'd2;
            used_delay[s] = $urandom_range(30, 5);
          end else begin
            written_delay[s]--;
          end
        end
        default: begin
          if (release_at_beat[s] >= 0 && accepted_beat == release_at_beat[s]) begin
            restart_sent[s] = 1'b1;
            slot_model[s] = 2'd0;
            release_at_beat[s] = -1;
            release_beat_window[s] = accepted_window;
          end else if (used_delay[s] == 0 && !hold_used[s]) begin
            restart_sent[s] = 1'b1;
            slot_model[s] = 2'd0;
          end else if (used_delay[s] != 0) begin
            used_delay[s]--;
          end
        end
      endcase
    end
  end

  task automatic power(input logic [3:0] reset_bits, input logic [3:0] clamp_bits);
    @(posedge clk);
    #0.3;
    for (int s = 0; s < 4; s++) begin
      if (reset_bits[s] && !slice_reset[s]) begin
        awaiting_beat0[s] = 1'b0;
      end
      if (!reset_bits[s] && slice_reset[s]) begin
        awaiting_beat0[s] = 1'b1;
        first_beat0_seen[s] = 1'b0;
      end
    end
    slice_reset = reset_bits;
    iso_en = clamp_bits;
  endtask

  task automatic wait_windows(input int count);
    logic [15:0] target;
    target = source_window + 16'(count);
    while (source_window != target) begin
      @(posedge clk);
    end
  endtask

  initial begin
    int start_accepted;
    int start_cycles;
    int flushes_before [0:3];
    logic [15:0] stop_window;
    for (int w = 0; w < 1024; w++) begin
      stopped[w] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      ready_percent[s] = 100;
      net_count[s] = 0;
      flush_count[s] = 0;
      expected_net[s] = '0;
      expected_window[s] = '0;
      slot_model[s] = 2'd0;
      release_at_beat[s] = -1;
    end

    $display("distributor: reset holds cnt_ready low");
    repeat (5) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (cnt_ready) begin
      fail("cnt_ready in the first cycle after reset");
    end
    enable = 1'b1;
    repeat (20) @(posedge clk);
    if (cnt_ready) begin
      fail("cnt_ready while every slice is held");
    end

    $display("distributor: release the slices and stream at full rate");
    power(4'h0, 4'h0);
    repeat (8) @(posedge clk);
    start_accepted = accepted;
    start_cycles = cycles;
    wait_windows(2);
    if ((cycles - start_cycles) - (accepted - start_accepted) > 3) begin
      fail($sformatf("%0d beats in %0d cycles at full rate", accepted - start_accepted, cycles - start_cycles));
    end
    for (int s = 0; s < 4; s++) begin
      if (!restart_seen[s] || restart_seen_window[s] != 16'd0) begin
        fail($sformatf("slice %0d did not restart at window 0", s));
      end
    end

    $display("distributor: random valid and ready");
    for (int phase = 0; phase < 6; phase++) begin
      valid_percent = $urandom_range(100, 40);
      for (int s = 0; s < 4; s++) begin
        ready_percent[s] = $urandom_range(100, 30);
      end
      repeat (700) @(posedge clk);
    end

    $display("distributor: one slow slice fills its queue");
    valid_percent = 100;
    ready_percent[0] = 100;
    ready_percent[1] = 5;
    ready_percent[2] = 100;
    ready_percent[3] = 100;
    repeat (1500) @(posedge clk);
    ready_percent[1] = 100;

    $display("distributor: clear the enable mid-window");
    enable = 1'b0;
    wait (!running);
    repeat (300) @(posedge clk);
    if (cnt_ready) begin
      fail("cnt_ready while stopped");
    end
    if (source_beat != 9'd0) begin
      fail($sformatf("stream stopped at beat %0d", source_beat));
    end
    for (int s = 0; s < 4; s++) begin
      if (flush_count[s] != 1 || flush_expected[s]) begin
        fail($sformatf("slice %0d saw %0d flushes", s, flush_count[s]));
      end
      if (!queue_empty[s]) begin
        fail($sformatf("slice %0d queue not empty when stopped", s));
      end
    end
    if (window != source_window) begin
      fail("window number differs from the source");
    end

    $display("distributor: set the enable again");
    enable = 1'b1;
    wait_windows(1);

    $display("distributor: clear the enable at a boundary with no beat waiting");
    valid_percent = 100;
    pause_at_boundary = 1'b1;
    while (source_beat == 9'd0) begin
      @(posedge clk);
    end
    while (source_beat != 9'd0) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
    #0.3;
    enable = 1'b0;
    pause_at_boundary = 1'b0;
    stopped[(source_window - 16'd1) % 1024] = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (!resyncing[s] && (expected_window[s] == source_window) && (expected_net[s] == 11'd0)) begin
        flush_expected[s] = 1'b1;
      end
    end
    repeat (100) @(posedge clk);
    if (running) begin
      fail("still running after the enable was cleared at a boundary");
    end
    for (int s = 0; s < 4; s++) begin
      if (flush_count[s] != 2 || flush_expected[s]) begin
        fail($sformatf("slice %0d saw %0d flushes after a boundary stop", s, flush_count[s]));
      end
    end
    valid_percent = 100;
    enable = 1'b1;
    wait_windows(1);

    $display("distributor: set the enable again while two queues hold the stopped window");
    for (int s = 0; s < 4; s++) begin
      flushes_before[s] = flush_count[s];
    end
    while (source_beat != 9'd480) begin
      @(posedge clk);
    end
    ready_percent[0] = 10;
    ready_percent[2] = 10;
    stop_window = source_window;
    enable = 1'b0;
    wait (!running);
    for (int s = 0; s < 4; s += 2) begin
      if (expected_window[s] != stop_window) begin
        fail($sformatf("slice %0d drained window %0d before the enable was set again", s, stop_window));
      end
    end
    enable = 1'b1;
    for (int s = 0; s < 4; s += 2) begin
      next_window_first[s] = 1'b0;
    end
    while (expected_window[0] == stop_window || expected_window[2] == stop_window || resyncing[0] || resyncing[2]
           || expected_net[0] < 11'd64 || expected_net[2] < 11'd64) begin
      @(posedge clk);
    end
    for (int s = 0; s < 4; s += 2) begin
      if (!next_window_first[s]) begin
        fail($sformatf("slice %0d sent its last transfer before the next window came", s));
      end
    end
    ready_percent[0] = 100;
    ready_percent[2] = 100;
    wait_windows(1);
    for (int s = 0; s < 4; s++) begin
      if (flush_count[s] != flushes_before[s] + 1 || flush_expected[s] || flush_owed[s]) begin
        fail($sformatf("slice %0d saw %0d flushes for a stop with the enable set again", s, flush_count[s] - flushes_before[s]));
      end
    end

    // Slice 0 holds its ready low after the stopped window's last transfer,
    // so its queue sits with no beat while the flush waits
    $display("distributor: stop while a queue drops the rest of its window after a slice reset");
    for (int s = 0; s < 4; s++) begin
      flushes_before[s] = flush_count[s];
    end
    flush_wait[0] = 20;
    while (source_beat != 9'd100) begin
      @(posedge clk);
    end
    power(4'b1000, 4'h0);
    repeat (20) @(posedge clk);
    power(4'h0, 4'h0);
    stop_window = source_window;
    enable = 1'b0;
    wait (!running);
    repeat (100) @(posedge clk);
    if (source_window != stop_window + 16'd1 || source_beat != 9'd0) begin
      fail("stream did not stop at the end of the reset window");
    end
    for (int s = 0; s < 4; s++) begin
      if (flush_count[s] != flushes_before[s] + ((s == 3) ? 0 : 1) || flush_expected[s] || flush_owed[s]) begin
        fail($sformatf("slice %0d saw %0d flushes for a stop while slice 3 dropped", s, flush_count[s] - flushes_before[s]));
      end
      if (!queue_empty[s]) begin
        fail($sformatf("slice %0d queue not empty after a stop while slice 3 dropped", s));
      end
    end
    flush_wait[0] = 0;
    enable = 1'b1;
    wait (resyncing[3] == 1'b0);
    if (restart_seen_window[3] != stop_window + 16'd1) begin
      fail($sformatf("slice 3 restarted at window %0d, expected %0d", restart_seen_window[3], stop_window + 16'd1));
    end
    wait_windows(1);

    $display("distributor: reset a slice while its queue owes a flush");
    for (int s = 0; s < 4; s++) begin
      flushes_before[s] = flush_count[s];
    end
    while (source_beat != 9'd480) begin
      @(posedge clk);
    end
    ready_percent[2] = 10;
    stop_window = source_window;
    enable = 1'b0;
    while (source_window == stop_window) begin
      @(posedge clk);
    end
    if (expected_window[2] != stop_window) begin
      fail("slice 2 drained its window before the reset");
    end
    power(4'b0100, 4'h0);
    repeat (20) @(posedge clk);
    power(4'h0, 4'h0);
    ready_percent[2] = 100;
    repeat (100) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      if (flush_count[s] != flushes_before[s] + ((s == 2) ? 0 : 1) || flush_expected[s] || flush_owed[s]) begin
        fail($sformatf("slice %0d saw %0d flushes for a stop with slice 2 reset behind it", s, flush_count[s] - flushes_before[s]));
      end
      if (!queue_empty[s]) begin
        fail($sformatf("slice %0d queue not empty after a stop with slice 2 reset behind it", s));
      end
    end
    enable = 1'b1;
    wait (resyncing[2] == 1'b0);
    if (restart_seen_window[2] != stop_window + 16'd1) begin
      fail($sformatf("slice 2 restarted at window %0d, expected %0d", restart_seen_window[2], stop_window + 16'd1));
    end
    wait_windows(1);

    $display("distributor: slice reset in mid-window");
    valid_percent = 80;
    repeat (300) @(posedge clk);
    power(4'b0100, 4'h0);
    repeat (30) @(posedge clk);
    power(4'h0, 4'h0);
    wait (resyncing[2] == 1'b0);
    if (!first_beat0_seen[2] || restart_seen_window[2] != first_beat0_window[2]) begin
      fail($sformatf("slice 2 restarted at window %0d, expected %0d", restart_seen_window[2], first_beat0_window[2]));
    end
    wait_windows(1);

    $display("distributor: a second resync waits for the restart window");
    hold_used[1] = 1'b1;
    power(4'b0010, 4'h0);
    repeat (20) @(posedge clk);
    power(4'h0, 4'h0);
    wait (resyncing[1] == 1'b0);
    wait (slot_model[1] == 2'd2);
    power(4'b0010, 4'h0);
    repeat (20) @(posedge clk);
    power(4'h0, 4'h0);
    wait_windows(2);
    if (!resyncing[1]) begin
      fail("slice 1 restarted while its restart window was still in use");
    end
    hold_used[1] = 1'b0;
    wait (resyncing[1] == 1'b0);
    if (restart_seen_window[1] == first_beat0_window[1]) begin
      fail("slice 1 restarted at the first window despite the interlock");
    end

    // Release the slot at the edge that takes beat 0, where that window must
    // still be dropped, and at the edge that takes beat 511, where the next
    // window must restart delivery
    valid_percent = 100;
    for (int round = 0; round < 2; round++) begin
      $display("distributor: a restart header leaves at the edge of beat %0d", round == 0 ? 0 : 511);
      wait_windows(1);
      hold_used[1] = 1'b1;
      power(4'b0010, 4'h0);
      repeat (20) @(posedge clk);
      power(4'h0, 4'h0);
      wait (resyncing[1] == 1'b0);
      wait (slot_model[1] == 2'd2);
      power(4'b0010, 4'h0);
      repeat (20) @(posedge clk);
      power(4'h0, 4'h0);
      sent_seen[1] = 1'b0;
      release_known[1] = 1'b0;
      release_at_beat[1] = (round == 0) ? 0 : 511;
      wait (resyncing[1] == 1'b0);
      hold_used[1] = 1'b0;
      if (!release_known[1] || restart_seen_window[1] != release_window[1]
          || restart_seen_window[1] != release_beat_window[1] + 16'd1) begin
        fail($sformatf("slice 1 restarted at window %0d, the header left with beat %0d of window %0d",
                       restart_seen_window[1], round == 0 ? 0 : 511, release_beat_window[1]));
      end
    end
    valid_percent = 80;

    $display("distributor: clamp a slice in mid-window");
    repeat (200) @(posedge clk);
    power(4'h0, 4'b1000);
    repeat (50) @(posedge clk);
    power(4'h0, 4'h0);
    wait_windows(1);

    $display("distributor: memory test holds the stream");
    bist_busy = 1'b1;
    repeat (3) @(posedge clk);
    repeat (50) begin
      @(posedge clk);
      if (cnt_ready) begin
        fail("cnt_ready while the memory test runs");
      end
    end
    bist_busy = 1'b0;
    wait_windows(1);

    $display("distributor: core reset in mid-stream");
    repeat (100) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    #0.05;
    if (cnt_ready) begin
      fail("cnt_ready high in the first cycle of reset");
    end

    for (int s = 0; s < 4; s++) begin
      $display("distributor: slice %0d took %0d nets and %0d flushes", s, net_count[s], flush_count[s]);
    end
    if (errors == 0) begin
      $display("PASS distributor");
    end else begin
      $display("FAIL distributor with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL distributor timeout");
    $finish;
  end

endmodule
