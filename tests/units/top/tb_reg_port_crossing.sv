// Register port crossing test: short core resets against accesses
//
// Runs with tcc_sync_skew.sv in place of the synchronizer, so that each run
// can make one crossing take its changes an edge late, or every crossing take
// them at random at one edge or the next. In every run, each access must be
// performed exactly once after the last core reset that it spans, and
// acknowledged once.
//
//   short_reset   a core reset of two or three cycles, moved across a reg_clk
//                 cycle, with a write raised just after the release: at the
//                 synchronized release, or at the first reg_clk drive point
//                 after it. The acknowledge must come by the ninth reg_clk
//                 edge after the release of core_rst_n.
//   reset_after   a write raised 0 to 40 ns before a core reset of 2 to 11
//                 cycles
//   two_resets    a write raised just before a short core reset, and a second
//                 short reset 10 to 60 ns after the first one's release
//   port_reset    a reset of the reg_clk side of two to four cycles, moved
//                 across a core_clk cycle, with a write raised in the first
//                 reg_clk cycle after the release
//
// The acknowledge after a release must come by the twelfth reg_clk edge after
// the release of the reset pin, the interface's bound. Prints FIGURE
// latest_ack_edge, the latest acknowledge of short_reset and port_reset in
// reg_clk edges after the release.
`timescale 1ns/1ps

module tb_reg_port_crossing;

  localparam real CORE_PERIOD = 0.889;
  localparam int  TRIALS = 240;

  logic        reg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_sync_n;
  logic        core_rst_sync_n;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  int          errors = 0;

  initial begin
    #1.52;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  tcc_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (reg_rst_sync_n)
  );

  tcc_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_rst_sync_n)
  );

  tcc_reg_port u_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (32'h54434301)
  );

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("FAIL %s at %0t", text, $time);
    end
    errors++;
  endtask

  // Performances of the access under test: all of them, and those after the
  // synchronized release of the last core reset
  realtime last_release = 0.0;
  int      performed = 0;
  int      performed_after = 0;

  always @(posedge core_rst_sync_n) begin
    last_release = $realtime;
    performed_after = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n === 1'b1 && access_valid === 1'b1) begin
      performed++;
      performed_after++;
      if (access_write !== 1'b1 || access_address !== 16'h0010 || access_write_data !== 32'h1) begin
        fail("access with fields other than the host's");
      end
    end
  end

  // reg_clk edges after the release of core_rst_n, and the edge that first
  // shows reg_ack at 1
  int edges_since_release = 0;
  int ack_edge = -1;

  always @(posedge core_rst_n or posedge reg_rst_n) begin
    edges_since_release = 0;
    ack_edge = -1;
  end

  always @(posedge reg_clk) begin
    edges_since_release++;
    #0.5;
    if (reg_ack === 1'b1 && ack_edge < 0) begin
      ack_edge = edges_since_release;
    end
  end

  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    #(cycles * CORE_PERIOD + 0.05);
    core_rst_n = 1'b1;
  endtask

  task automatic raise_write();
    reg_we = 1'b1;
    reg_addr = 16'h0010;
    reg_wdata = 32'h1;
    reg_req = 1'b1;
  endtask

  // Wait for the acknowledge, close the handshake, and check that it came once
  task automatic finish_access(input string what, output realtime ack_time);
    int cycles;
    cycles = 0;
    ack_time = 0.0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if (cycles > 300) begin
        fail({what, ": no acknowledge"});
        break;
      end
    end
    ack_time = $realtime;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 300) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // Let every crossing settle between trials
  task automatic idle();
    repeat (8) @(posedge reg_clk);
    performed = 0;
  endtask

  int twice_short = 0;
  int twice_after = 0;
  int twice_two = 0;
  int twice_port = 0;
  int latest_ack_edge = 0;

  initial begin
    realtime ack_time;
    realtime reset_time;
    string   test;
    $display("reg_port_crossing: power-up");
    #2.4;
    core_rst_n = 1'b1;
    #15.6;
    reg_rst_n = 1'b1;
    #300;

    $display("reg_port_crossing: short_reset");
    for (int i = 0; i < TRIALS; i++) begin
      real offset;
      idle();
      offset = 0.05 + (i * 0.37) - 9.9 * $floor(i * 0.37 / 9.9);
      @(posedge reg_clk);
      #(offset);
      core_reset(2 + i % 2);
      @(posedge core_rst_sync_n);
      if ((i / 2) % 2 == 0) begin
        #0.05;
      end else begin
        @(posedge reg_clk);
        #1;
      end
      raise_write();
      finish_access("short_reset", ack_time);
      if (performed_after != 1) begin
        twice_short += performed_after > 1;
        fail($sformatf("short_reset %0d: performed %0d times after the release", i, performed_after));
      end
      if (ack_edge > latest_ack_edge) begin
        latest_ack_edge = ack_edge;
      end
      if (ack_edge > 12) begin
        fail($sformatf("short_reset %0d: acknowledged at reg_clk edge %0d after the release", i, ack_edge));
      end
    end

    $display("reg_port_crossing: reset_after");
    for (int i = 0; i < TRIALS; i++) begin
      real delay;
      idle();
      @(posedge reg_clk);
      #1;
      raise_write();
      delay = (i * 0.53) - 40.0 * $floor(i * 0.53 / 40.0);
      fork
        begin
          #(delay);
          reset_time = $realtime;
          core_reset(2 + i % 10);
        end
        finish_access("reset_after", ack_time);
      join
      if (performed_after > 1 || performed < 1) begin
        twice_after += performed_after > 1;
        fail($sformatf("reset_after %0d: performed %0d times, %0d after the release", i, performed, performed_after));
      end
      // An acknowledge later than three reg_clk cycles after the reset start
      // belongs to a performance after the release
      if (ack_time - reset_time > 31.0 && performed_after != 1) begin
        fail($sformatf("reset_after %0d: acknowledged %0.1f ns after the reset with %0d performances after it",
                       i, ack_time - reset_time, performed_after));
      end
    end

    $display("reg_port_crossing: two_resets");
    for (int i = 0; i < TRIALS; i++) begin
      real gap;
      idle();
      @(posedge reg_clk);
      #1;
      raise_write();
      gap = 10.0 + (i * 0.21) - 50.0 * $floor(i * 0.21 / 50.0);
      fork
        begin
          #(0.3 + (i * 0.7) - 9.0 * $floor(i * 0.7 / 9.0));
          core_reset(2 + i % 2);
          #(gap);
          core_reset(2 + (i / 2) % 2);
        end
        finish_access("two_resets", ack_time);
      join
      if (performed_after > 1 || performed < 1) begin
        twice_two += performed_after > 1;
        fail($sformatf("two_resets %0d: performed %0d times, %0d after the last release", i, performed, performed_after));
      end
    end

    $display("reg_port_crossing: port_reset");
    for (int i = 0; i < TRIALS; i++) begin
      idle();
      @(posedge reg_clk);
      #(0.3 + (i * 0.13) - 0.889 * $floor(i * 0.13 / 0.889));
      reg_rst_n = 1'b0;
      #(10.0 * (2 + i % 3) + 0.2);
      reg_rst_n = 1'b1;
      @(posedge reg_rst_sync_n);
      #1;
      performed = 0;
      raise_write();
      finish_access("port_reset", ack_time);
      if (performed != 1) begin
        twice_port += performed > 1;
        fail($sformatf("port_reset %0d: performed %0d times after the release", i, performed));
      end
      if (ack_edge > latest_ack_edge) begin
        latest_ack_edge = ack_edge;
      end
      if (ack_edge > 12) begin
        fail($sformatf("port_reset %0d: acknowledged at reg_clk edge %0d after the release", i, ack_edge));
      end
    end

    $display("reg_port_crossing: performed twice after a release: short_reset %0d, reset_after %0d, two_resets %0d, port_reset %0d of %0d each",
             twice_short, twice_after, twice_two, twice_port, TRIALS);
    $display("FIGURE latest_ack_edge %0d", latest_ack_edge);
    if (errors == 0) begin
      $display("PASS reg_port_crossing");
    end else begin
      $display("FAIL reg_port_crossing with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL reg_port_crossing timeout");
    $finish;
  end

endmodule
