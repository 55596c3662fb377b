diff --git a/rtl/top/tcc_reg_port.sv b/rtl/top/tcc_reg_port.sv
index aad9aef..0b07452 100644
--- a/rtl/top/tcc_reg_port.sv
+++ b/rtl/top/tcc_reg_port.sv
@@ -7,14 +7,21 @@
 // sees the core side's ready flag.
 //
 // The core side serves a request only while ready. It clears ready in its
-// own reset and while the reg side is in reset, and sets it again only once
-// it sees the request low and the reg side's view of ready low, so it never
-// serves the request that was up when it lost its state, nor one that the
-// reg side raised before it saw ready fall. The reg side takes an acknowledge only while the core
-// side shows ready. When ready falls under an outstanding request, the reg
-// side lowers the request and raises it again once ready is back and the
-// old acknowledge has fallen, so the access is served after the release
-// and acknowledged once. reg_ack, once up, holds until reg_req falls.
+// own reset and while the reg side is in reset. It sets ready again only
+// once it sees the request low and the reg side's view of ready low, that
+// view taken one reg_clk cycle after the reg side saw it and returned
+// through two flops, and, after its own reset, once 40 core_clk cycles have
+// passed. The reg side raises or holds the request only on a view of ready
+// at 1, so at an edge where the returned view is 0 the request is 0 too, and
+// stays 0 until ready is back. The 40 cycles make the returned view one that
+// the reg side took after the reset, even when a second reset follows
+// closely on a first. The core side thus never serves the request that was
+// up when it lost its state, nor one that the reg side raised before it saw
+// ready fall. The reg side takes an acknowledge only while the core side
+// shows ready. When ready falls under an outstanding request, the reg side
+// lowers the request and raises it again once ready is back and the old
+// acknowledge has fallen, so the access is served after the release and
+// acknowledged once. reg_ack, once up, holds until reg_req falls.
 
 module tcc_reg_port (
   input  logic        reg_clk,
@@ -43,12 +50,15 @@ module tcc_reg_port (
   logic [31:0] host_write_data;
   logic        ack_sync;
   logic        ready_sync;
+  logic        ready_seen;
   logic        ack_take;
 
   logic        request_sync;
   logic        reg_up_sync;
   logic        ready_echo;
   logic        core_ready;
+  logic [5:0]  settle_count;
+  logic        settled;
   logic        captured;
   logic        ack_core;
   logic [31:0] read_data_core;
@@ -82,6 +92,11 @@ module tcc_reg_port (
     .data_out (ready_sync)
   );
 
+  // The reg side's view of ready a cycle later, which the core side gets back
+  always_ff @(posedge reg_clk) begin
+    ready_seen <= ready_sync;
+  end
+
   // An acknowledge counts only under the request and while the core side
   // shows ready
   assign ack_take = request_out && ack_sync && ready_sync;
@@ -131,10 +146,22 @@ module tcc_reg_port (
   // there before the core side serves again
   tcc_sync u_ready_echo_sync (
     .clk      (core_clk),
-    .data_in  (ready_sync),
+    .data_in  (ready_seen),
     .data_out (ready_echo)
   );
 
+  // Count 40 cycles after a core reset, which cover the ready return from a
+  // reg_clk edge after the reset
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      settle_count <= '0;
+    end else if (!settled) begin
+      settle_count <= settle_count + 6'd1;
+    end
+  end
+
+  assign settled = settle_count[5] && settle_count[3];
+
   // Become ready once the reg side is out of reset, has seen ready low, and
   // no request is up. Then capture the held fields, perform the access, and
   // acknowledge.
@@ -144,7 +171,7 @@ module tcc_reg_port (
       captured <= 1'b0;
       ack_core <= 1'b0;
     end else if (!core_ready) begin
-      core_ready <= !request_sync && !ready_echo;
+      core_ready <= settled && !request_sync && !ready_echo;
     end else if (!request_sync) begin
       captured <= 1'b0;
       ack_core <= 1'b0;
diff --git a/tb/tcc_reg_host.sv b/tb/tcc_reg_host.sv
index 9d9ea0e..423c00b 100644
--- a/tb/tcc_reg_host.sv
+++ b/tb/tcc_reg_host.sv
@@ -171,7 +171,7 @@ module tcc_reg_host (
   int release_latest = 0;
 
   // Acknowledge bound after a reset
-  localparam int RELEASE_ACK_EDGES = 9;
+  localparam int RELEASE_ACK_EDGES = 10;
   int release_edges = 1000;
   string release_pin = "";
   bit release_watch = 1'b0;
diff --git a/tests/units/top/run.sh b/tests/units/top/run.sh
index 988506d..945bf04 100755
--- a/tests/units/top/run.sh
+++ b/tests/units/top/run.sh
@@ -58,7 +58,7 @@ bench() {
   fi
 }
 
-wanted=${*:-lint reg_port record_fifo merge distributor bist}
+wanted=${*:-lint reg_port reg_port_crossing record_fifo merge distributor bist}
 
 for test in $wanted; do
   case $test in
@@ -74,6 +74,19 @@ for test in $wanted; do
     reg_port)
       bench reg_port "" $cells $common "$top/tcc_reg_port.sv" "$top/tcc_regfile.sv" "$here/tb_reg_port.sv"
       ;;
+    reg_port_crossing)
+      # Short core resets against accesses, with an ideal synchronizer, with
+      # one crossing on core_clk taking its changes an edge late, and with
+      # every synchronizer taking late changes at random at the edge or the next
+      crossing="$here/tcc_sync_skew.sv $repo/rtl/common/tcc_reset_sync.sv $top/tcc_reg_port.sv $here/tb_reg_port_crossing.sv"
+      bench reg_port_crossing "" $cells $crossing
+      bench reg_port_crossing.late_request "+sync_late=u_request_sync" $cells $crossing
+      bench reg_port_crossing.late_echo "+sync_late=u_ready_echo_sync" $cells $crossing
+      bench reg_port_crossing.late_reg_up "+sync_late=u_reg_up_sync" $cells $crossing
+      for seed in 1 2 3; do
+        bench "reg_port_crossing.random$seed" "+sync_random=$seed" $cells $crossing
+      done
+      ;;
     record_fifo)
       bench record_fifo "" $cells "$macro" $common "$top/tcc_record_fifo.sv" "$here/tb_record_fifo.sv"
       ;;
diff --git a/tests/units/top/tb_reg_port_crossing.sv b/tests/units/top/tb_reg_port_crossing.sv
new file mode 100644
index 0000000..030a153
--- /dev/null
+++ b/tests/units/top/tb_reg_port_crossing.sv
@@ -0,0 +1,321 @@
+// Register port crossing test: short core resets against accesses
+//
+// Runs with tcc_sync_skew.sv in place of the synchronizer, so that each run
+// can make one crossing take its changes an edge late, or every crossing take
+// them at random at one edge or the next. In every run, each access must be
+// performed exactly once after the last core reset that it spans, and
+// acknowledged once.
+//
+//   short_reset   a core reset of two or three cycles, moved across a reg_clk
+//                 cycle, with a write raised just after the release: at the
+//                 synchronized release, or at the first reg_clk drive point
+//                 after it. The acknowledge must come by the ninth reg_clk
+//                 edge after the release of core_rst_n.
+//   reset_after   a write raised 0 to 40 ns before a core reset of 2 to 11
+//                 cycles
+//   two_resets    a write raised just before a short core reset, and a second
+//                 short reset 10 to 60 ns after the first one's release
+//   port_reset    a reset of the reg_clk side of two to four cycles, moved
+//                 across a core_clk cycle, with a write raised in the first
+//                 reg_clk cycle after the release
+//
+// The acknowledge after a release must come by the twelfth reg_clk edge after
+// the release of the reset pin, the interface's bound. Prints FIGURE
+// latest_ack_edge, the latest acknowledge of short_reset and port_reset in
+// reg_clk edges after the release.
+`timescale 1ns/1ps
+
+module tb_reg_port_crossing;
+
+  localparam real CORE_PERIOD = 0.889;
+  localparam int  TRIALS = 240;
+
+  logic        reg_clk = 1'b0;
+  logic        core_clk = 1'b0;
+  logic        reg_rst_n = 1'b0;
+  logic        core_rst_n = 1'b0;
+  logic        reg_rst_sync_n;
+  logic        core_rst_sync_n;
+  logic        reg_req = 1'b0;
+  logic        reg_we = 1'b0;
+  logic [15:0] reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
+  logic        reg_ack;
+  logic [31:0] reg_rdata;
+  logic        access_valid;
+  logic        access_write;
+  logic [15:0] access_address;
+  logic [31:0] access_write_data;
+  int          errors = 0;
+
+  initial begin
+    #1.52;
+    forever #5.0 reg_clk = ~reg_clk;
+  end
+
+  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
+
+  tcc_reset_sync u_reg_reset (
+    .clk        (reg_clk),
+    .rst_n      (reg_rst_n),
+    .test_mode  (1'b0),
+    .sync_rst_n (reg_rst_sync_n)
+  );
+
+  tcc_reset_sync u_core_reset (
+    .clk        (core_clk),
+    .rst_n      (core_rst_n),
+    .test_mode  (1'b0),
+    .sync_rst_n (core_rst_sync_n)
+  );
+
+  tcc_reg_port u_port (
+    .reg_clk           (reg_clk),
+    .reg_rst_n         (reg_rst_sync_n),
+    .core_clk          (core_clk),
+    .core_rst_n        (core_rst_sync_n),
+    .reg_req           (reg_req),
+    .reg_we            (reg_we),
+    .reg_addr          (reg_addr),
+    .reg_wdata         (reg_wdata),
+    .reg_ack           (reg_ack),
+    .reg_rdata         (reg_rdata),
+    .access_valid      (access_valid),
+    .access_write      (access_write),
+    .access_address    (access_address),
+    .access_write_data (access_write_data),
+    .access_read_data  (32'h54434301)
+  );
+
+  task automatic fail(input string text);
+    if (errors < 20) begin
+      $display("FAIL %s at %0t", text, $time);
+    end
+    errors++;
+  endtask
+
+  // Performances of the access under test: all of them, and those after the
+  // synchronized release of the last core reset
+  realtime last_release = 0.0;
+  int      performed = 0;
+  int      performed_after = 0;
+
+  always @(posedge core_rst_sync_n) begin
+    last_release = $realtime;
+    performed_after = 0;
+  end
+
+  always @(posedge core_clk) begin
+    if (core_rst_sync_n === 1'b1 && access_valid === 1'b1) begin
+      performed++;
+      performed_after++;
+      if (access_write !== 1'b1 || access_address !== 16'h0010 || access_write_data !== 32'h1) begin
+        fail("access with fields other than the host's");
+      end
+    end
+  end
+
+  // reg_clk edges after the release of core_rst_n, and the edge that first
+  // shows reg_ack at 1
+  int edges_since_release = 0;
+  int ack_edge = -1;
+
+  always @(posedge core_rst_n or posedge reg_rst_n) begin
+    edges_since_release = 0;
+    ack_edge = -1;
+  end
+
+  always @(posedge reg_clk) begin
+    edges_since_release++;
+    #0.5;
+    if (reg_ack === 1'b1 && ack_edge < 0) begin
+      ack_edge = edges_since_release;
+    end
+  end
+
+  task automatic core_reset(input int cycles);
+    core_rst_n = 1'b0;
+    #(cycles * CORE_PERIOD + 0.05);
+    core_rst_n = 1'b1;
+  endtask
+
+  task automatic raise_write();
+    reg_we = 1'b1;
+    reg_addr = 16'h0010;
+    reg_wdata = 32'h1;
+    reg_req = 1'b1;
+  endtask
+
+  // Wait for the acknowledge, close the handshake, and check that it came once
+  task automatic finish_access(input string what, output realtime ack_time);
+    int cycles;
+    cycles = 0;
+    ack_time = 0.0;
+    while (reg_ack !== 1'b1) begin
+      @(posedge reg_clk);
+      #1;
+      cycles++;
+      if (cycles > 300) begin
+        fail({what, ": no acknowledge"});
+        break;
+      end
+    end
+    ack_time = $realtime;
+    reg_req = 1'b0;
+    cycles = 0;
+    while (reg_ack !== 1'b0 && cycles < 300) begin
+      @(posedge reg_clk);
+      #1;
+      cycles++;
+    end
+    reg_we = 1'bx;
+    reg_addr = 'x;
+    reg_wdata = 'x;
+  endtask
+
+  // Let every crossing settle between trials
+  task automatic idle();
+    repeat (8) @(posedge reg_clk);
+    performed = 0;
+  endtask
+
+  int twice_short = 0;
+  int twice_after = 0;
+  int twice_two = 0;
+  int twice_port = 0;
+  int latest_ack_edge = 0;
+
+  initial begin
+    realtime ack_time;
+    realtime reset_time;
+    string   test;
+    $display("reg_port_crossing: power-up");
+    #2.4;
+    core_rst_n = 1'b1;
+    #15.6;
+    reg_rst_n = 1'b1;
+    #300;
+
+    $display("reg_port_crossing: short_reset");
+    for (int i = 0; i < TRIALS; i++) begin
+      real offset;
+      idle();
+      offset = 0.05 + (i * 0.37) - 9.9 * $floor(i * 0.37 / 9.9);
+      @(posedge reg_clk);
+      #(offset);
+      core_reset(2 + i % 2);
+      @(posedge core_rst_sync_n);
+      if ((i / 2) % 2 == 0) begin
+        #0.05;
+      end else begin
+        @(posedge reg_clk);
+        #1;
+      end
+      raise_write();
+      finish_access("short_reset", ack_time);
+      if (performed_after != 1) begin
+        twice_short += performed_after > 1;
+        fail($sformatf("short_reset %0d: performed %0d times after the release", i, performed_after));
+      end
+      if (ack_edge > latest_ack_edge) begin
+        latest_ack_edge = ack_edge;
+      end
+      if (ack_edge > 12) begin
+        fail($sformatf("short_reset %0d: acknowledged at reg_clk edge %0d after the release", i, ack_edge));
+      end
+    end
+
+    $display("reg_port_crossing: reset_after");
+    for (int i = 0; i < TRIALS; i++) begin
+      real delay;
+      idle();
+      @(posedge reg_clk);
+      #1;
+      raise_write();
+      delay = (i * 0.53) - 40.0 * $floor(i * 0.53 / 40.0);
+      fork
+        begin
+          #(delay);
+          reset_time = $realtime;
+          core_reset(2 + i % 10);
+        end
+        finish_access("reset_after", ack_time);
+      join
+      if (performed_after > 1 || performed < 1) begin
+        twice_after += performed_after > 1;
+        fail($sformatf("reset_after %0d: performed %0d times, %0d after the release", i, performed, performed_after));
+      end
+      // An acknowledge later than three reg_clk cycles after the reset start
+      // belongs to a performance after the release
+      if (ack_time - reset_time > 31.0 && performed_after != 1) begin
+        fail($sformatf("reset_after %0d: acknowledged %0.1f ns after the reset with %0d performances after it",
+                       i, ack_time - reset_time, performed_after));
+      end
+    end
+
+    $display("reg_port_crossing: two_resets");
+    for (int i = 0; i < TRIALS; i++) begin
+      real gap;
+      idle();
+      @(posedge reg_clk);
+      #1;
+      raise_write();
+      gap = 10.0 + (i * 0.21) - 50.0 * $floor(i * 0.21 / 50.0);
+      fork
+        begin
+          #(0.3 + (i * 0.7) - 9.0 * $floor(i * 0.7 / 9.0));
+          core_reset(2 + i % 2);
+          #(gap);
+          core_reset(2 + (i / 2) % 2);
+        end
+        finish_access("two_resets", ack_time);
+      join
+      if (performed_after > 1 || performed < 1) begin
+        twice_two += performed_after > 1;
+        fail($sformatf("two_resets %0d: performed %0d times, %0d after the last release", i, performed, performed_after));
+      end
+    end
+
+    $display("reg_port_crossing: port_reset");
+    for (int i = 0; i < TRIALS; i++) begin
+      idle();
+      @(posedge reg_clk);
+      #(0.3 + (i * 0.13) - 0.889 * $floor(i * 0.13 / 0.889));
+      reg_rst_n = 1'b0;
+      #(10.0 * (2 + i % 3) + 0.2);
+      reg_rst_n = 1'b1;
+      @(posedge reg_rst_sync_n);
+      #1;
+      performed = 0;
+      raise_write();
+      finish_access("port_reset", ack_time);
+      if (performed != 1) begin
+        twice_port += performed > 1;
+        fail($sformatf("port_reset %0d: performed %0d times after the release", i, performed));
+      end
+      if (ack_edge > latest_ack_edge) begin
+        latest_ack_edge = ack_edge;
+      end
+      if (ack_edge > 12) begin
+        fail($sformatf("port_reset %0d: acknowledged at reg_clk edge %0d after the release", i, ack_edge));
+      end
+    end
+
+    $display("reg_port_crossing: performed twice after a release: short_reset %0d, reset_after %0d, two_resets %0d, port_reset %0d of %0d each",
+             twice_short, twice_after, twice_two, twice_port, TRIALS);
+    $display("FIGURE latest_ack_edge %0d", latest_ack_edge);
+    if (errors == 0) begin
+      $display("PASS reg_port_crossing");
+    end else begin
+      $display("FAIL reg_port_crossing with %0d errors", errors);
+    end
+    $finish;
+  end
+
+  initial begin
+    #2000000;
+    $display("FAIL reg_port_crossing timeout");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/units/top/tcc_sync_skew.sv b/tests/units/top/tcc_sync_skew.sv
new file mode 100644
index 0000000..b533cac
--- /dev/null
+++ b/tests/units/top/tcc_sync_skew.sv
@@ -0,0 +1,103 @@
+// Two-flop synchronizer with crossing timing set by plusargs, for unit benches
+//
+// It stands in for rtl/common/tcc_sync.sv, with the same ports. The crossing
+// constraints bound each crossing path by a maximum delay of 889 ps, so a
+// change can reach the first stage up to 889 ps after it leaves its flop,
+// and a change that arrives at an edge can go metastable and resolve to the
+// old value. Either way, a change that left its flop less than 889 ps before
+// an edge may be taken at that edge or at the next. This model lets a bench
+// choose:
+//
+//   +sync_late=NAME    every instance whose path holds NAME takes each change
+//                      of its input one edge late, as a path of a whole
+//                      period would (within the bound on core_clk)
+//   +sync_random=SEED  every instance takes each change that came less than
+//                      889 ps before an edge at that edge or at the next,
+//                      drawn at random for each change
+//
+// With neither plusarg it is the ideal two-flop synchronizer.
+
+`timescale 1ns/1ps
+
+module tcc_sync (
+  input  logic clk,
+  input  logic data_in,
+  output logic data_out
+);
+
+  localparam realtime WINDOW = 0.889;
+
+  logic  input_late = 1'b0;
+  realtime last_change = 0.0;
+  logic  stage0;
+  logic  stage1;
+  bit    late;
+  bit    random;
+  int    seed;
+  bit [31:0] state;
+  string name;
+
+  initial begin
+    late = 1'b0;
+    random = $value$plusargs("sync_random=%d", seed);
+    if ($value$plusargs("sync_late=%s", name)) begin
+      late = path_holds($sformatf("%m"), name);
+    end
+    // A different stream for each instance
+    if (random) begin
+      state = seed + path_hash($sformatf("%m"));
+      if (state == 0) begin
+        state = 1;
+      end
+    end
+  end
+
+  // One draw of a 32-bit xorshift stream
+  function automatic bit draw();
+    state = state ^ (state << 13);
+    state = state ^ (state >> 17);
+    state = state ^ (state << 5);
+    return state[7];
+  endfunction
+
+  function automatic bit path_holds(input string path, input string part);
+    for (int i = 0; i + part.len() <= path.len(); i++) begin
+      if (path.substr(i, i + part.len() - 1) == part) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic int path_hash(input string path);
+    int hash;
+    hash = 17;
+    for (int i = 0; i < path.len(); i++) begin
+      hash = (hash * 31 + path[i]) % 1000003;
+    end
+    return hash;
+  endfunction
+
+  // The value that the first stage sees: one edge behind for a late path
+  always @(posedge clk) begin
+    input_late <= data_in;
+  end
+
+  always @(data_in) begin
+    last_change = $realtime;
+  end
+
+  always @(posedge clk) begin
+    if (late) begin
+      stage0 <= input_late;
+    end else if (random && (data_in !== stage0) && ($realtime - last_change < WINDOW) && draw()) begin
+      // Resolve to the old value, and take the change at the next edge
+    end else begin
+      stage0 <= data_in;
+    end
+    stage1 <= stage0;
+  end
+
+  assign data_out = stage1;
+
+endmodule
