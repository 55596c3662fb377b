diff -ruN a/tb/tcc_top_tb.sv b/tb/tcc_top_tb.sv
--- a/tb/tcc_top_tb.sv	2026-12-27 00:33:31.755501768 +0000
+++ b/tb/tcc_top_tb.sv	2026-12-27 00:33:31.759133469 +0000
@@ -141,6 +141,7 @@
   int src_valid_pct = 100;
   bit src_junk = 1'b0;
   int src_beat = 0;
+  int src_hold_at = -1;
   int src_window = 0;
   bit gen_done = 1'b0;
   int windows_since_stop = 0;
@@ -546,6 +547,11 @@
     return 1'b1;
   endfunction
 
+  // Source stopped at a chosen stream position
+  function automatic bit source_held();
+    return src_hold_at >= 0 && src_window * BEATS + src_beat >= src_hold_at;
+  endfunction
+
   // Per-cycle checks and drive, at the falling edge
   function automatic void check_outputs();
     bit must_be_low;
@@ -642,7 +648,7 @@
       generate_window(src_window);
       gen_done = 1'b1;
     end
-    offer = src_on && random_percent(src_valid_pct);
+    offer = src_on && random_percent(src_valid_pct) && !source_held();
     take = offer && cnt_ready === 1'b1 && core_rst_n;
     cnt_valid = offer;
     if (offer && (take || !src_junk))
@@ -1086,7 +1092,60 @@
       note($sformatf("incompressible bursts of %0d beats at the window end", tail_beats));
       wait_beat(src_window + 2, 1, 20000);
     end
+    stop_behind_stall();
+  endtask
+
+  // Stop the stream with the last beats of the window waiting in one slice's full queue. A first
+  // window with a long tail measures how many tail beats the block takes with pk_ready low. Each
+  // slice then gets a tail one beat shorter, which leaves about 15 beats in its queue at the stop.
+  // The window after a stop is drawn as the stop is taken, so each round sets up the next one.
+  task automatic stop_behind_stall();
+    int window;
+    int tail;
+    int depth;
+    int heavy;
+    set_profile_all(P_ZERO);
+    next_profile[0] = P_TAIL;
+    tail_beats = 128;
     stop_and_drain("long_stall");
+    depth = 0;
+    for (int round = 0; round <= SLICES; round++) begin
+      tail = tail_beats;
+      heavy = round == 0 ? 0 : round - 1;
+      window = src_window;
+      reg_write(A_CONTROL, 32'h1);
+      wait_beat(window, 1, 4000);
+      if (round > 0 && round < SLICES) begin
+        set_profile_all(P_ZERO);
+        next_profile[round] = P_TAIL;
+      end
+      reg_write(A_CONTROL, 32'h0);
+      wait_beat(window, BEATS - tail - 8, 4000);
+      ready_mode = R_LOW;
+      while (src_window == window && ready_low_run < 200)
+        wait_cycles(1);
+
+      if (round == 0) begin
+        depth = src_beat - (BEATS - tail);
+        if (src_window != window || depth < 16 || depth > tail - 8)
+          fail($sformatf("the stream took %0d beats of a %0d-beat tail with pk_ready low", depth, tail));
+        note($sformatf("the block takes %0d incompressible beats of slice 0 with pk_ready low", depth));
+        tail_beats = depth - 1;
+      end else if (src_window == window) begin
+        note($sformatf("stream stalled at beat %0d of window %0d before its stop", src_beat, window));
+      end else begin
+        note($sformatf("window %0d stopped with pk_ready low, the last %0d beats of slice %0d incompressible",
+                       window, tail, heavy));
+      end
+
+      wait_cycles(20);
+      ready_mode = R_HIGH;
+      wait_beat(window + 1, 0, 8000);
+      wait_idle("stop behind a stall");
+      check_drained();
+    end
+    note($sformatf("stopped behind a stall, windows decoded %0d/%0d/%0d/%0d", dec_windows[0], dec_windows[1],
+                   dec_windows[2], dec_windows[3]));
   endtask
 
   task automatic test_zero_windows();
@@ -1274,6 +1333,92 @@
     stop_and_drain("reset_again");
   endtask
 
+  // Record bits of the first nets of a window, without a zero run still open after them
+  function automatic int prefix_bits(input int window, input int s, input int nets);
+    int bits;
+    int run;
+    int record;
+    bits = 0;
+    run = 0;
+    for (int n = 0; n < nets; n++) begin
+      record = net_bits(sent[(window - 1) % HISTORY][s].net[n], sent[window % HISTORY][s].net[n]);
+      if (record == 0) begin
+        run++;
+      end else begin
+        if (run != 0)
+          bits += RUN_BITS;
+        run = 0;
+        bits += record;
+      end
+    end
+    return bits;
+  endfunction
+
+  // Stop the source and wait for empty queues and FIFOs, which leaves each packer its partial word
+  task automatic hold_source(input int window, input int beat);
+    logic [31:0] status;
+    int reads;
+    src_hold_at = window * BEATS + beat;
+    wait_beat(window, beat, 8000);
+    reads = 0;
+    do begin
+      reg_read(A_STATUS, status);
+      reads++;
+      if (reads > 50)
+        fail($sformatf("queues and FIFOs never empty with the source stopped (STATUS %08h)", status));
+    end while (status[15:8] != 8'hFF);
+  endtask
+
+  // Reset every slice with the packer's partial word in each of its eight words in turn. The stop
+  // beat comes from the record bits since the restart, and the restarted window is decoded whole,
+  // so a bit of the old stream left in any word shows.
+  task automatic reset_in_each_word();
+    int window;
+    int hold;
+    int position;
+    bit found;
+    sparse_nets = 64;
+
+    // Stop early in an incompressible window, so that no older window waits in a packer
+    set_profile_all(P_INCOMP);
+    window = src_window + 1;
+    hold = 8;
+    for (int word = -1; word < 8; word++) begin
+      hold_source(window, hold);
+      if (word >= 0)
+        note($sformatf("every slice reset with its partial word in packer word %0d", word));
+      else
+        note("every slice reset with the source stopped");
+      set_profile_all(P_SPARSE);
+      reg_write(A_POWER, 32'h00000F00);
+      reg_write(A_POWER, 32'h0);
+      host.write(A_ERROR, 32'h2);
+      src_hold_at = -1;
+      if (word == 7)
+        break;
+
+      // Find the stop in the window after the restart
+      window++;
+      wait_beat(window, 1, 8000);
+      set_profile_all(P_INCOMP);
+      wait_beat(window + 1, 1, 8000);
+      found = 1'b0;
+      for (int beat = src_beat + 4; beat < src_beat + 100 && !found; beat++) begin
+        found = 1'b1;
+        for (int s = 0; s < SLICES; s++) begin
+          position = win_bits[window % HISTORY][s] + prefix_bits(window + 1, s, 4 * beat);
+          if ((position / WORD_BITS) % 8 != word + 1 || position % WORD_BITS == 0)
+            found = 1'b0;
+        end
+        hold = beat;
+      end
+      if (!found)
+        fail($sformatf("no beat of window %0d leaves every partial word in packer word %0d", window + 1, word + 1));
+      window++;
+    end
+    sparse_nets = 2;
+  endtask
+
   // Core reset with an access pending across it
   task automatic reset_core_in_traffic();
     logic [31:0] data;
@@ -1390,6 +1535,7 @@
       reg_write(A_POWER, 32'h0);
       host.write(A_ERROR, 32'h2);
     end
+    reset_in_each_word();
     set_profile_all(P_MIXED);
     wait_beat(src_window + 2, 1, 8000);
     stop_and_drain("slice reset");
@@ -2077,6 +2223,7 @@
     src_on = 1'b0;
     src_valid_pct = 100;
     src_junk = 1'b0;
+    src_hold_at = -1;
     ready_mode = R_HIGH;
     #(40.0);
     core_rst_n = 1'b1;
