// Merge unit test
`timescale 1ns/1ps

module tb_merge;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  front_valid;
  logic [95:0]  front_flags;
  logic [511:0] head_data;
  logic [511:0] second_data;
  logic [7:0]   head_take;
  int           double_takes = 0;
  logic [63:0]  restart_window = '0;
  logic [3:0]   restart_sent;
  logic [3:0]   sent_expected = '0;
  logic [3:0]   sent_next = '0;
  int           resync_headers = 0;
  logic         pk_valid;
  logic         pk_ready = 1'b0;
  logic [255:0] pk_data;
  logic [1:0]   pk_keep;
  logic [3:0]   pk_slice;
  logic [1:0]   pk_header;
  logic         output_empty;

  // A word in a source queue: resync, zero_ref, restart, eow_count, data
  logic [133:0] source [0:3][0:15];
  int           source_head [0:3];
  int           source_tail [0:3];
  logic [149:0] sent [0:3][0:255];
  int           sent_head [0:3];
  int           sent_tail [0:3];
  logic [15:0]  window_model [4];
  logic [127:0] header_seen [4];
  logic [3:0]   header_waiting = '0;
  logic [3:0]   resync_open = '0;
  int           produce_percent = 50;
  int           ready_mode = 0;
  int           words_out = 0;
  int           headers_out = 0;
  int           counter [4];
  int           errors = 0;
  logic [264:0] held_beat;
  logic         held = 1'b0;

  always #0.4445 clk = ~clk;

  tcc_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .front_valid    (front_valid),
    .front_flags    (front_flags),
    .head_data      (head_data),
    .second_data    (second_data),
    .head_take      (head_take),
    .restart_window (restart_window),
    .restart_sent   (restart_sent),
    .pk_valid       (pk_valid),
    .pk_ready       (pk_ready),
    .pk_data        (pk_data),
    .pk_keep        (pk_keep),
    .pk_slice       (pk_slice),
    .pk_header      (pk_header),
    .output_empty   (output_empty)
  );

  task automatic fail(input string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // Present each source queue's first four words as the FIFO's front,
  // with the data of the first two
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        front_valid[4*s + k] = (source_tail[s] - source_head[s] > k);
        front_flags[24*s + 6*k +: 6] = front_valid[4*s + k] ? source[s][(source_head[s] + k) % 16][133:128] : 6'd0;
      end
      head_data[128*s +: 128] = front_valid[4*s] ? source[s][source_head[s] % 16][127:0] : 128'd0;
      second_data[128*s +: 128] = front_valid[4*s + 1] ? source[s][(source_head[s] + 1) % 16][127:0] : 128'd0;
    end
  end

  // Pop on the edge as the FIFO does, then add new words at random
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (head_take[2*s +: 2] > source_tail[s] - source_head[s]) begin
        fail($sformatf("slice %0d takes %0d words of %0d", s, head_take[2*s +: 2], source_tail[s] - source_head[s]));
      end else begin
        source_head[s] += head_take[2*s +: 2];
      end
      if (head_take[2*s +: 2] == 2'd2) begin
        double_takes++;
      end
      // Change the recorded window as soon as the header has left, as the
      // distributor may record the next restart from then on
      if (restart_sent[s]) begin
        resync_open[s] = 1'b0;
        restart_window[16*s +: 16] = 16'($urandom);
      end
    end
    #0.1;
    for (int s = 0; s < 4; s++) begin
      if (rst_n && (source_tail[s] - source_head[s] < 8) && ($urandom_range(99) < produce_percent)) begin
        logic [133:0] word;
        logic         restart;
        logic         resync;
        restart = ($urandom_range(11) == 0);
        resync = restart && !resync_open[s] && $urandom_range(1);
        if (resync) begin
          resync_open[s] = 1'b1;
          restart_window[16*s +: 16] = 16'($urandom);
        end
        word[127:0] = {$urandom, $urandom, 16'($urandom), 16'(counter[s]), 30'd0, 2'(s)};
        word[130:128] = ($urandom_range(2) == 0) ? 3'($urandom_range(7)) : 3'd0;
        word[131] = restart;
        word[132] = restart && $urandom_range(1);
        word[133] = resync;
        counter[s]++;
        source[s][source_tail[s] % 16] = word;
        source_tail[s]++;
        sent[s][sent_tail[s] % 256] = {restart_window[16*s +: 16], word};
        sent_tail[s]++;
      end
    end
  end

  // Drive pk_ready in several patterns
  always @(posedge clk) begin
    #0.2;
    case (ready_mode)
      0: pk_ready = 1'b1;
      1: pk_ready = !pk_ready;
      2: pk_ready = ($urandom_range(3) != 0);
      3: pk_ready = 1'b0;
      default: pk_ready = $urandom_range(1);
    endcase
  end

  // Check a slot against the slice's own stream
  task automatic check_slot(input logic [1:0] slice, input logic is_header, input logic [127:0] data);
    logic [149:0] want;
    logic         needs;
    logic [15:0]  window;
    if (is_header) begin
      headers_out++;
      if (data[15:0] != 16'hC3A5 || data[17:16] != slice || data[23] != 1'b0 || data[127:40] != 88'd0) begin
        fail($sformatf("bad header %h for slice %0d", data, slice));
      end
      if (header_waiting[slice]) begin
        fail($sformatf("two headers in a row for slice %0d", slice));
      end
      header_waiting[slice] = 1'b1;
      header_seen[slice] = data;
      want = sent[slice][sent_head[slice] % 256];
      if (sent_tail[slice] != sent_head[slice] && want[131] && want[133]) begin
        sent_next[slice] = 1'b1;
        resync_headers++;
      end
      return;
    end
    words_out++;
    if (sent_tail[slice] == sent_head[slice]) begin
      fail($sformatf("slice %0d word with nothing sent", slice));
      return;
    end
    want = sent[slice][sent_head[slice] % 256];
    sent_head[slice]++;
    if (data !== want[127:0]) begin
      fail($sformatf("slice %0d word out of order: %h, expected %h", slice, data, want[127:0]));
    end
    needs = want[131] || (want[130:128] != 3'd0);
    if (needs != header_waiting[slice]) begin
      fail($sformatf("slice %0d header presence %0d, expected %0d", slice, header_waiting[slice], needs));
    end
    window = (want[131] && want[133]) ? want[149:134] : window_model[slice];
    if (needs && header_waiting[slice]) begin
      if (header_seen[slice][18] !== want[131] || header_seen[slice][19] !== (want[131] && want[132]) || header_seen[slice][22:20] !== want[130:128] || header_seen[slice][39:24] !== window) begin
        fail($sformatf("slice %0d header %h does not match word flags %h or window %h", slice, header_seen[slice][39:0], want[133:128], window));
      end
    end
    window_model[slice] = window + 16'(want[130:128]);
    header_waiting[slice] = 1'b0;
  endtask

  // Check every beat taken at the output
  always @(posedge clk) begin
    if (rst_n) begin
      if (restart_sent !== sent_expected) begin
        fail($sformatf("restart_sent %b, expected %b one edge after the restart headers left", restart_sent, sent_expected));
      end
      sent_next = '0;
      if (held && ({pk_valid, pk_keep, pk_slice, pk_header, pk_data} !== held_beat)) begin
        fail("beat changed while it waited for pk_ready");
      end
      held = pk_valid && !pk_ready;
      held_beat = {pk_valid, pk_keep, pk_slice, pk_header, pk_data};
      if (!pk_valid && (pk_keep != 2'b00 || pk_data != 256'd0)) begin
        fail("idle beat not zero");
      end
      if (pk_valid && (pk_keep != 2'b01) && (pk_keep != 2'b11)) begin
        fail($sformatf("pk_keep %b", pk_keep));
      end
      if (pk_valid && !pk_keep[1] && (pk_data[255:128] != 128'd0 || pk_slice[3:2] != 2'd0 || pk_header[1])) begin
        fail("empty slot 1 not zero");
      end
      if (pk_valid && pk_ready) begin
        check_slot(pk_slice[1:0], pk_header[0], pk_data[127:0]);
        if (pk_keep[1]) begin
          check_slot(pk_slice[3:2], pk_header[1], pk_data[255:128]);
        end
      end
      sent_expected = sent_next;
    end
  end

  initial begin
    for (int s = 0; s < 4; s++) begin
      window_model[s] = '0;
      counter[s] = 0;
      source_head[s] = 0;
      source_tail[s] = 0;
      sent_head[s] = 0;
      sent_tail[s] = 0;
    end
    $display("merge: reset");
    produce_percent = 0;
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    for (int mode = 0; mode < 5; mode++) begin
      $display("merge: ready pattern %0d", mode);
      ready_mode = mode;
      produce_percent = 30 + 15 * mode;
      repeat (3000) @(posedge clk);
    end
    $display("merge: long backpressure, then release");
    ready_mode = 3;
    produce_percent = 100;
    repeat (2000) @(posedge clk);
    ready_mode = 0;
    produce_percent = 0;
    repeat (200) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      if (sent_tail[s] != sent_head[s]) begin
        fail($sformatf("slice %0d has %0d words left", s, sent_tail[s] - sent_head[s]));
      end
    end
    if (!output_empty) begin
      fail("output not empty at the end");
    end
    $display("merge: %0d words and %0d headers checked, %0d double takes, %0d restart headers after a slice reset", words_out, headers_out, double_takes, resync_headers);
    if (double_takes == 0) begin
      fail("no slice ever gave two words in one beat");
    end
    if (resync_headers == 0) begin
      fail("no restart header after a slice reset left the output");
    end
    if (errors == 0) begin
      $display("PASS merge");
    end else begin
      $display("FAIL merge with %0d errors", errors);
    end
    $finish;
  end

endmodule
