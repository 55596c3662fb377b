// Counter stream distributor

module tcc_cnt_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cnt_valid,
  output logic         cnt_ready,
  input  logic [511:0] cnt_data,

  input  logic         enable,
  input  logic [3:0]   iso_en,
  input  logic [3:0]   slice_reset,
  input  logic         bist_busy,

  input  logic [3:0]   cin_ready,
  output logic [3:0]   cin_valid,
  output logic [11:0]  cin_count,
  output logic [3:0]   cin_flush,
  output logic [639:0] cin_data,

  output logic [3:0]   restart_recorded,
  output logic [63:0]  restart_window,
  input  logic [3:0]   restart_written,
  input  logic [3:0]   restart_sent,

  output logic         running,
  output logic [15:0]  window,
  output logic         accept_pending,
  output logic [3:0]   queue_empty
);

  localparam int DEPTH = 16;
  localparam int LOOP_BEATS = 3;
  localparam logic [4:0] ROOM_LIMIT = 5'(DEPTH - LOOP_BEATS);
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_RECORDED = 2'd1;
  localparam logic [1:0] SLOT_IN_FIFO = 2'd2;

  logic         ready_q;
  logic [511:0] pin_data;
  logic         accept;
  logic         accept_q;
  logic         first_q;
  logic         last_q;
  logic [8:0]   beat;
  logic [15:0]  window_plus_one;
  logic         stop_now;
  logic         stop_at_boundary;
  logic         stream_running;
  logic         running_next;
  logic [3:0]   room;
  logic [3:0]   link;

  assign link = ~(iso_en | slice_reset);

  // Gate the ready flop with the synchronized reset so that it falls at once
  assign cnt_ready = ready_q && rst_n;
  assign accept = cnt_valid && cnt_ready;

  // Capture the beat at the pins on every edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else begin
      pin_data <= cnt_data;
    end
  end

  // Count beats and windows
  assign stop_now = accept && (beat == 9'd511) && !enable;
  assign stop_at_boundary = (beat == 9'd0) && !accept && !enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      window <= '0;
    end else if (accept) begin
      beat <= beat + 9'd1;
      if (beat == 9'd511) begin
        window <= window_plus_one;
      end
    end
  end

  // Keep the next window number in a register of its own, so that the
  // pins only select it. The window moves at most once in 512 beats and
  // this register follows it one edge later, so it is right whenever the
  // window moves (asserted in the distributor's bench). Added up from the
  // window with the accept as carry, the pins reached the window's
  // registers through six gates of the carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_plus_one <= 16'd1;
    end else begin
      window_plus_one <= window + 16'd1;
    end
  end

  // Start at a window boundary, and stop at the next one once the enable is
  // clear: after beat 511, or at once if no beat of the window has come
  assign running_next = stream_running ? !(stop_now || stop_at_boundary) : (enable && !bist_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_running <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      stream_running <= running_next;
      ready_q <= running_next && (&link) && !bist_busy && (&room);
    end
  end

  // Register the accept bit and its position at the center
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      accept_q <= accept;
      first_q <= accept && (beat == 9'd0);
      last_q <= accept && (beat == 9'd511);
    end
  end

  // Per-slice queues
  logic [3:0] accept_local_any;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic         queue_rst_n;
    logic         accept_local;
    logic         first_local;
    logic         last_local;
    logic         running_local;
    logic [15:0]  window_local;
    logic [127:0] entry_data [0:DEPTH-1];
    logic [DEPTH-1:0] entry_last;
    logic [3:0]   write_pointer;
    logic [3:0]   read_pointer;
    logic [4:0]   count;
    logic [1:0]   offset;
    logic         dropping;
    logic         window_ended;
    logic         flush_due;
    logic         running_before;
    logic         kept_since_flush;
    logic         flush_pending;
    logic [1:0]   slot_state;
    logic [15:0]  slot_window;
    logic [2:0]   sent_history;
    logic         discard;
    logic         slot_free;
    logic         keep;
    logic         restart_delivery;
    logic         sent_local;
    logic [3:0]   write_next;
    logic [3:0]   write_address;
    logic         write_enable;
    logic [3:0]   read_next;
    logic [2:0]   even_row;
    logic [2:0]   odd_row;
    logic [127:0] even_beat;
    logic [127:0] odd_beat;
    logic [2:0]   head_position;
    logic [255:0] net_ring;
    logic         head_last;
    logic         next_last;
    logic         have_head;
    logic         have_next;
    logic         transfer_valid;
    logic         transfer_flush;
    logic [2:0]   transfer_count;
    logic [159:0] transfer_data;
    logic [1:0]   consume;
    logic [1:0]   offset_after;
    logic         ends_window;
    logic         send;
    logic [4:0]   count_kept;
    logic [3:0]   read_advanced;

    // Copy the synchronized reset near the queue. Its fanout spans the strip
    // and ends at the entries' clock gates, whose clocks arrive early.
    tcc_local_copy #(
      .WIDTH       (1),
      .RESET_VALUE (1'b0)
    ) u_reset_copy (
      .clk      (clk),
      .rst_n    (1'b1),
      .data_in  (rst_n),
      .data_out (queue_rst_n)
    );

    // Copy the accept bit, its position and the stream state near the queue.
    // Each queue has its own instance, so synthesis keeps one copy a queue.
    tcc_local_copy #(
      .WIDTH (20)
    ) u_stream_copy (
      .clk      (clk),
      .rst_n    (queue_rst_n),
      .data_in  ({accept_q, first_q, last_q, stream_running, window}),
      .data_out ({accept_local, first_local, last_local, running_local, window_local})
    );

    // The reset bit, itself a copy beside the slice, is registered once more here,
    // so that the queue discards its beats in the same cycle as slice_rst_n resets the slice.
    always_ff @(posedge clk) begin
      if (!queue_rst_n) begin
        discard <= 1'b1;
      end else begin
        discard <= slice_reset[s];
      end
    end

    assign accept_local_any[s] = accept_local;

    // Copy the merge's report that the restart header has left the output.
    // The slot then frees one edge later than a beat accepted at the same
    // edge reaches the queue, so a window whose beat 0 was accepted at the
    // edge at which that header left is still dropped, and the next one
    // restarts delivery.
    tcc_local_copy #(
      .WIDTH (1)
    ) u_sent_copy (
      .clk      (clk),
      .rst_n    (queue_rst_n),
      .data_in  (restart_sent[s]),
      .data_out (sent_local)
    );

    // Keep a beat unless the slice is being resynchronized. Delivery
    // restarts at beat 0 of a window once the restart slot is free.
    assign slot_free = (slot_state == SLOT_EMPTY);
    assign restart_delivery = accept_local && !discard && dropping && first_local && slot_free;
    assign keep = accept_local && !discard && (!dropping || restart_delivery);

    // Write the pin register into the next free entry on every edge. The
    // entry counts only once the local accept bit confirms it a cycle later.
    assign write_next = write_pointer + 4'd1;
    assign write_address = keep ? write_next : write_pointer;
    assign write_enable = (count + {4'd0, keep}) < 5'(DEPTH);

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic         entry_enable;
      logic         entry_clk;
      logic [127:0] entry_value;

      // Open the gate during reset as well. The pin register is cleared at
      // the first edge of the reset, so the entries load zeros from it and
      // need no reset term of their own on 128 bits.
      assign entry_enable = (write_enable && (write_address == 4'(e))) || !queue_rst_n;

      tcc_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= pin_data[128*s +: 128];
      end

      assign entry_data[e] = entry_value;
    end

    // Mark window ends as the beat is committed
    always_ff @(posedge clk) begin
      if (!queue_rst_n) begin
        entry_last <= '0;
      end else if (keep) begin
        entry_last[write_pointer] <= last_local;
      end
    end

    // Form the next transfer from the head beat and the one after it. The
    // two always lie in entries of opposite parity, so each is read from a
    // bank of eight entries. The multiplexers are written as one-hot AND-OR
    // trees, which map onto AOI cells far better than indexed selects.
    assign read_next = read_pointer + 4'd1;
    assign odd_row = read_pointer[3:1];
    assign even_row = read_pointer[0] ? (read_pointer[3:1] + 3'd1) : read_pointer[3:1];
    assign head_position = {read_pointer[0], offset};

    always_comb begin
      even_beat = '0;
      odd_beat = '0;
      for (int k = 0; k < DEPTH / 2; k++) begin
        even_beat = even_beat | (entry_data[2*k] & {128{even_row == 3'(k)}});
        odd_beat = odd_beat | (entry_data[2*k+1] & {128{odd_row == 3'(k)}});
      end
    end

    // Take net i of the transfer from position head + i of the ring of
    // eight nets formed by the even beat and then the odd beat
    assign net_ring = {odd_beat, even_beat};

    always_comb begin
      transfer_data = '0;
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 8; j++) begin
          transfer_data[32*i +: 32] = transfer_data[32*i +: 32] | (net_ring[32*j +: 32] & {32{(head_position + 3'(i)) == 3'(j)}});
        end
      end
    end

    assign head_last = entry_last[read_pointer];
    assign next_last = entry_last[read_next];
    assign have_head = (count != 5'd0);
    assign have_next = (count > 5'd1);

    // A stop of the stream behind beats that this queue kept makes a flush
    // pending, and the flush goes out right after the stopped window's last
    // transfer, ahead of any beat of the next window. The stream stops only
    // at a window boundary, so the beats kept before the stop end a window.
    // The flag holds the stop even if the enable is set again before the
    // queue has sent that window's last transfer.
    assign flush_due = window_ended && flush_pending;

    always_comb begin
      transfer_valid = 1'b0;
      transfer_flush = 1'b0;
      transfer_count = 3'd0;
      consume = 2'd0;
      offset_after = offset;
      ends_window = 1'b0;
      if (flush_due) begin
        transfer_valid = 1'b1;
        transfer_flush = 1'b1;
      end else if (have_head && (head_last || !have_next)) begin
        transfer_valid = 1'b1;
        transfer_count = 3'd4 - {1'b0, offset};
        consume = 2'd1;
        offset_after = 2'd0;
        ends_window = head_last;
      end else if (have_head) begin
        transfer_valid = 1'b1;
        transfer_count = 3'd5;
        consume = (offset == 2'd3) ? 2'd2 : 2'd1;
        offset_after = offset + 2'd1;
        ends_window = (offset == 2'd3) && next_last;
      end
    end

    // Send only in the cycle after the slice showed ready
    assign send = cin_ready[s] && link[s] && transfer_valid;

    assign count_kept = count + {4'd0, keep};
    assign read_advanced = read_pointer + {2'd0, consume};

    always_ff @(posedge clk) begin
      if (!queue_rst_n || discard) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        offset <= '0;
        window_ended <= 1'b0;
      end else begin
        if (keep) begin
          write_pointer <= write_next;
        end
        if (send) begin
          read_pointer <= read_advanced;
          count <= count_kept - {3'd0, consume};
          offset <= offset_after;
          window_ended <= ends_window;
        end else begin
          count <= count_kept;
        end
      end
    end

    // Track the stop and the beats kept since the last flush
    always_ff @(posedge clk) begin
      if (!queue_rst_n || discard) begin
        running_before <= 1'b0;
        kept_since_flush <= 1'b0;
        flush_pending <= 1'b0;
      end else begin
        running_before <= running_local;
        if (send && transfer_flush) begin
          kept_since_flush <= keep;
          flush_pending <= 1'b0;
        end else begin
          kept_since_flush <= kept_since_flush || keep;
          if (running_before && !running_local && (kept_since_flush || keep)) begin
            flush_pending <= 1'b1;
          end
        end
      end
    end

    // Drop beats after a slice reset until delivery restarts
    always_ff @(posedge clk) begin
      if (!queue_rst_n || discard) begin
        dropping <= 1'b1;
      end else if (restart_delivery) begin
        dropping <= 1'b0;
      end
    end

    // Hold the restart window until its header has left the output
    always_ff @(posedge clk) begin
      if (!queue_rst_n) begin
        slot_state <= SLOT_EMPTY;
        slot_window <= '0;
      end else begin
        case (slot_state)
          SLOT_EMPTY: begin
            if (restart_delivery) begin
              slot_state <= SLOT_RECORDED;
              slot_window <= window_local;
            end
          end
          SLOT_RECORDED: begin
            if (restart_written[s]) begin
              slot_state <= SLOT_IN_FIFO;
            end else if (discard) begin
              slot_state <= SLOT_EMPTY;
            end
          end
          default: begin
            if (sent_local) begin
              slot_state <= SLOT_EMPTY;
            end
          end
        endcase
      end
    end

    assign restart_recorded[s] = (slot_state == SLOT_RECORDED);
    assign restart_window[16*s +: 16] = slot_window;

    // Check room for every beat that the ready loop may still bring. The
    // check goes to the ready flop without a register of its own, which
    // keeps the loop at three beats.
    assign room[s] = (count_kept <= ROOM_LIMIT);

    // Register the transfer towards the slice
    always_ff @(posedge clk) begin
      if (!queue_rst_n) begin
        cin_valid[s] <= 1'b0;
        cin_flush[s] <= 1'b0;
        cin_count[3*s +: 3] <= '0;
      end else begin
        cin_valid[s] <= send;
        cin_flush[s] <= send && transfer_flush;
        cin_count[3*s +: 3] <= transfer_count;
      end
    end

    // Load the nets on every edge. They read zero from the entries by the
    // third edge of a reset, so they need no reset term either.
    always_ff @(posedge clk) begin
      cin_data[160*s +: 160] <= transfer_data;
    end

    // Remember recent transfers until the slice's idle flag reflects them
    always_ff @(posedge clk) begin
      if (!queue_rst_n) begin
        sent_history <= '0;
      end else begin
        sent_history <= {sent_history[1:0], cin_valid[s]};
      end
    end

    // Report the queue empty once no beat, window end, pending flush or
    // transfer of it is left. A window end counts as pending from its last
    // transfer until the next transfer, even while the stream runs, because
    // the stop reaches the queue a cycle after the stream stops and the flag
    // must not rise in between.
    always_ff @(posedge clk) begin
      if (!queue_rst_n) begin
        queue_empty[s] <= 1'b1;
      end else begin
        queue_empty[s] <= (count == 5'd0) && !accept_local && !window_ended && !flush_pending && !cin_valid[s] && (sent_history == 3'd0);
      end
    end
  end

  // Register the status flags at their source for the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      accept_pending <= 1'b0;
    end else begin
      running <= stream_running;
      accept_pending <= accept_q || (|accept_local_any);
    end
  end

endmodule
