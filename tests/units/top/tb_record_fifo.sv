// Record FIFO unit test
`timescale 1ns/1ps

module tb_record_fifo;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         link = 1'b1;
  logic         rec_valid = 1'b0;
  logic [127:0] rec_data = '0;
  logic [2:0]   rec_eow_count = '0;
  logic         rec_restart = 1'b0;
  logic         rec_zero_ref = 1'b0;
  logic [6:0]   rec_space;
  logic         restart_recorded = 1'b0;
  logic         restart_written;
  logic [3:0]   front_valid;
  logic [23:0]  front_flags;
  logic         head_valid;
  logic [127:0] head_data;
  logic [2:0]   head_eow_count;
  logic         head_restart;
  logic         head_zero_ref;
  logic         head_resync;
  logic         second_valid;
  logic [127:0] second_data;
  logic [2:0]   second_eow_count;
  logic         second_restart;
  logic [1:0]   head_take = 2'd0;
  logic         empty;
  logic         bist_fail;

  int errors = 0;
  int presented = 0;
  int popped = 0;
  int written_restarts = 0;
  logic [133:0] expected [$];
  int produce_percent = 100;
  int pop_percent = 100;
  logic tag_next = 1'b0;

  always #0.4445 clk = ~clk;

  tcc_record_fifo u_fifo (
    .clk                (clk),
    .rst_n              (rst_n),
    .link               (link),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_eow_count      (rec_eow_count),
    .rec_restart        (rec_restart),
    .rec_zero_ref       (rec_zero_ref),
    .rec_space          (rec_space),
    .restart_recorded   (restart_recorded),
    .restart_written    (restart_written),
    .front_valid        (front_valid),
    .front_flags        (front_flags),
    .head_data          (head_data),
    .second_data        (second_data),
    .head_take          (head_take),
    .empty              (empty),
    .bist_active        (1'b0),
    .bist_clear         (1'b0),
    .bist_write         (1'b0),
    .bist_write_address (6'd0),
    .bist_write_pattern (2'd0),
    .bist_read          (1'b0),
    .bist_read_address  (6'd0),
    .bist_check         (1'b0),
    .bist_check_pattern (2'd0),
    .bist_fail          (bist_fail)
  );

  assign head_valid = front_valid[0];
  assign {head_resync, head_zero_ref, head_restart, head_eow_count} = front_flags[5:0];
  assign second_valid = front_valid[1];
  assign {second_restart, second_eow_count} = front_flags[9:6];

  task automatic fail(input string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // Slice model: present a word whenever rec_space allows it, because
  // rec_space already counts every word presented before this cycle
  always @(posedge clk) begin
    #0.1;
    rec_valid = 1'b0;
    if (rst_n && link && (rec_space != 7'd0) && ($urandom_range(99) < produce_percent)) begin
      rec_valid = 1'b1;
      rec_data = {$urandom, $urandom, $urandom, 32'(presented)};
      rec_eow_count = ($urandom_range(3) == 0) ? 3'($urandom_range(7)) : 3'd0;
      rec_restart = ($urandom_range(15) == 0);
      rec_zero_ref = rec_restart && $urandom_range(1);
      expected.push_back({restart_recorded && rec_restart, rec_zero_ref, rec_restart, rec_eow_count, rec_data});
      presented++;
    end
  end

  // Merge model: take one or two words at random and compare them. The
  // flags of the words behind the head must match the queue as well, and
  // the take lands at the edge after it was set, like the merge's register.
  always @(posedge clk) begin
    logic [133:0] want;
    for (int k = 0; k < 4; k++) begin
      if (front_valid[k] && ((k > 0 && !front_valid[k-1]) || expected.size() <= k)) begin
        fail($sformatf("front_valid %b with %0d words expected", front_valid, expected.size()));
      end else if (front_valid[k]) begin
        want = expected[k];
        if (front_flags[6*k +: 6] !== want[133:128]) begin
          fail($sformatf("flags of word %0d from the head differ: got %h, expected %h", k, front_flags[6*k +: 6], want[133:128]));
        end
      end
    end
    if (head_take != 2'd0) begin
      if (expected.size() == 0) begin
        fail("take with nothing expected");
      end else begin
        want = expected.pop_front();
        if ({head_resync, head_zero_ref, head_restart, head_eow_count, head_data} !== want) begin
          fail($sformatf("word %0d differs: got %h, expected %h", popped, {head_resync, head_zero_ref, head_restart, head_eow_count, head_data}, want));
        end
      end
      popped++;
    end
    if (head_take == 2'd2) begin
      if (expected.size() == 0) begin
        fail("second take with nothing expected");
      end else begin
        want = expected.pop_front();
        if ({second_restart, second_eow_count, second_data} !== want[131:0]) begin
          fail($sformatf("second word %0d differs: got %h, expected %h", popped, {second_restart, second_eow_count, second_data}, want[131:0]));
        end
      end
      popped++;
    end
    if (restart_written) begin
      written_restarts++;
    end
    #0.2;
    head_take = 2'd0;
    if (head_valid && ($urandom_range(99) < pop_percent)) begin
      head_take = (second_valid && $urandom_range(1)) ? 2'd2 : 2'd1;
    end
  end

  // Check the credit rule on every edge. The link change reaches
  // rec_space at the next edge, like the slice's own reset.
  logic link_q = 1'b1;

  always @(posedge clk) begin
    link_q <= link;
    if (rst_n && (rec_space > 7'd64)) begin
      fail($sformatf("rec_space %0d above 64", rec_space));
    end
    if (rst_n && !link && !link_q && (rec_space != 7'd0)) begin
      fail("rec_space nonzero while not linked");
    end
  end

  task automatic drain();
    pop_percent = 100;
    produce_percent = 0;
    repeat (200) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d words never came out", expected.size()));
    end
    if (!empty) begin
      fail("not empty after draining");
    end
    if (rec_space != 7'd64) begin
      fail($sformatf("rec_space %0d after draining", rec_space));
    end
  endtask

  initial begin
    int start_popped;
    $display("record_fifo: reset");
    produce_percent = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (rec_space != 7'd64 || !empty || head_valid) begin
      fail("wrong state after reset");
    end

    $display("record_fifo: fill against a stalled merge");
    pop_percent = 0;
    produce_percent = 100;
    repeat (300) @(posedge clk);
    if (rec_space != 7'd0) begin
      fail($sformatf("rec_space %0d with a stalled merge", rec_space));
    end
    if (presented != 69) begin
      fail($sformatf("%0d words taken, expected 64 in the macros and 5 in the head slots", presented));
    end
    if (front_valid != 4'b1111) begin
      fail($sformatf("front_valid %b with the head slots full", front_valid));
    end
    drain();

    $display("record_fifo: one word a cycle through");
    start_popped = popped;
    pop_percent = 100;
    produce_percent = 100;
    repeat (1000) @(posedge clk);
    if (popped - start_popped < 990) begin
      fail($sformatf("only %0d words in 1000 cycles", popped - start_popped));
    end
    drain();

    $display("record_fifo: random traffic");
    for (int phase = 0; phase < 20; phase++) begin
      // Change the restart slot only while no word is on its way in
      produce_percent = 0;
      repeat (3) @(posedge clk);
      tag_next = (phase % 3 == 0);
      restart_recorded = tag_next;
      produce_percent = $urandom_range(100);
      pop_percent = $urandom_range(100);
      repeat (300) @(posedge clk);
    end
    tag_next = 1'b0;
    drain();
    restart_recorded = 1'b0;

    $display("record_fifo: slice held");
    produce_percent = 100;
    pop_percent = 0;
    repeat (20) @(posedge clk);
    #0.05;
    link = 1'b0;
    repeat (20) @(posedge clk);
    link = 1'b1;
    repeat (200) @(posedge clk);
    if (rec_space != 7'd0) begin
      fail("rec_space not zero with a full FIFO");
    end
    drain();

    if (written_restarts == 0) begin
      fail("no restart word seen");
    end
    $display("record_fifo: %0d words checked", popped);
    if (errors == 0) begin
      $display("PASS record_fifo");
    end else begin
      $display("FAIL record_fifo with %0d errors", errors);
    end
    $finish;
  end

endmodule
