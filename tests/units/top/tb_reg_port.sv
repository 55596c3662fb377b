// Register port unit test
`timescale 1ns/1ps

module tb_reg_port;

  localparam logic [31:0] ID_VALUE = 32'h54434301;
  localparam logic [31:0] POWER_RESET = 32'h00000F0F;
  localparam logic [31:0] STATUS_RESET = 32'h1234FF01;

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
  logic [31:0] access_read_data;
  logic        enable;
  logic [3:0]  iso_en;
  logic [3:0]  slice_reset;
  logic        bist_start_request;
  logic        idle;
  logic        running = 1'b0;
  logic        bist_refused;
  logic        refuse_armed = 1'b0;
  int          errors = 0;
  logic [31:0] value;

  // Second port, powered up with the resets released in the other order
  logic        second_reg_rst_n = 1'b0;
  logic        second_core_rst_n = 1'b0;
  logic        second_reg_rst_sync_n;
  logic        second_core_rst_sync_n;
  logic        second_reg_req = 1'b0;
  logic        second_reg_we = 1'b0;
  logic [15:0] second_reg_addr = '0;
  logic [31:0] second_reg_wdata = '0;
  logic        second_reg_ack;
  logic [31:0] second_reg_rdata;
  logic        second_access_valid;
  logic        second_access_write;
  logic [15:0] second_access_address;
  logic [31:0] second_access_write_data;
  logic [31:0] second_access_read_data;
  logic        second_enable;
  logic [3:0]  second_iso_en;
  logic [3:0]  second_slice_reset;
  logic        second_bist_start_request;
  logic        second_idle;
  bit          second_requested = 1'b0;
  bit          second_done = 1'b0;

  // First reg_clk edge at 6.52 ns, so that a reset can be released before it
  initial begin
    #1.52;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always #0.4445 core_clk = ~core_clk;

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
    .access_read_data  (access_read_data)
  );

  tcc_regfile u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .enable             (enable),
    .iso_en             (iso_en),
    .slice_reset        (slice_reset),
    .bist_start_request (bist_start_request),
    .idle               (idle),
    .running            (running),
    .window             (16'h1234),
    .accept_pending     (1'b0),
    .queue_empty        (4'hF),
    .fifo_empty         (4'hF),
    .output_empty       (1'b1),
    .rec_idle           (4'h0),
    .bist_busy          (1'b0),
    .bist_done          (1'b0),
    .bist_pass          (1'b0),
    .bist_slice_tested  (4'h0),
    .bist_slice_failed  (4'h0),
    .bist_fifo_failed   (4'h0),
    .bist_refused       (bist_refused)
  );

  tcc_reset_sync u_second_reg_reset (
    .clk        (reg_clk),
    .rst_n      (second_reg_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (second_reg_rst_sync_n)
  );

  tcc_reset_sync u_second_core_reset (
    .clk        (core_clk),
    .rst_n      (second_core_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (second_core_rst_sync_n)
  );

  tcc_reg_port u_second_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (second_reg_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (second_core_rst_sync_n),
    .reg_req           (second_reg_req),
    .reg_we            (second_reg_we),
    .reg_addr          (second_reg_addr),
    .reg_wdata         (second_reg_wdata),
    .reg_ack           (second_reg_ack),
    .reg_rdata         (second_reg_rdata),
    .access_valid      (second_access_valid),
    .access_write      (second_access_write),
    .access_address    (second_access_address),
    .access_write_data (second_access_write_data),
    .access_read_data  (second_access_read_data)
  );

  tcc_regfile u_second_regs (
    .clk                (core_clk),
    .rst_n              (second_core_rst_sync_n),
    .access_valid       (second_access_valid),
    .access_write       (second_access_write),
    .access_address     (second_access_address),
    .access_write_data  (second_access_write_data),
    .access_read_data   (second_access_read_data),
    .enable             (second_enable),
    .iso_en             (second_iso_en),
    .slice_reset        (second_slice_reset),
    .bist_start_request (second_bist_start_request),
    .idle               (second_idle),
    .running            (1'b0),
    .window             (16'h1234),
    .accept_pending     (1'b0),
    .queue_empty        (4'hF),
    .fifo_empty         (4'hF),
    .output_empty       (1'b1),
    .rec_idle           (4'h0),
    .bist_busy          (1'b0),
    .bist_done          (1'b0),
    .bist_pass          (1'b0),
    .bist_slice_tested  (4'h0),
    .bist_slice_failed  (4'h0),
    .bist_fifo_failed   (4'h0),
    .bist_refused       (1'b0)
  );

  // Raise a hardware error in the very cycle of an ERROR clear
  assign bist_refused = refuse_armed && access_valid && access_write && (access_address == 16'h0018);

  task automatic fail(input string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // Watch the port rules on every reg_clk edge once the reset has acted
  always @(posedge reg_clk) begin
    if ($time < 20) begin
    end else if (!reg_ack && (reg_rdata !== 32'd0)) begin
      $display("FAIL reg_rdata %h while reg_ack is low", reg_rdata);
      errors++;
    end else if ((reg_ack !== 1'b0) && (reg_ack !== 1'b1)) begin
      $display("FAIL reg_ack unknown");
      errors++;
    end
  end

  // A reset asserted between two edges leaves access_valid up until the next edge, at which the
  // register file is already in reset, so only an edge after an edge in reset must see it low.
  bit core_reset_at_edge = 1'b1;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n && core_reset_at_edge && access_valid) begin
      $display("FAIL access performed in core reset");
      errors++;
    end
    core_reset_at_edge = !core_rst_sync_n;
  end

  // Handshake rules at each reg_clk edge. The request and the acknowledge are taken before the
  // edge, and the acknowledge again just after it.
  bit      reg_reset_since_edge = 1'b0;
  bit      core_reset_since_edge = 1'b0;
  int      quiet_edges = 0;
  int      gap_edges = 1000;
  int      request_number = 0;
  int      request_edges = -1;
  int      request_acks = 0;
  bit      request_reg_reset = 1'b0;
  bit      request_core_reset = 1'b0;
  int      request_gap = 0;
  bit      request_quiet = 1'b0;
  realtime ack_rise_time = 0.0;
  int      acknowledges = 0;
  int      latency_quiet [8];
  int      latency_close [8];
  int      accesses = 0;

  initial begin
    foreach (latency_quiet[i]) begin
      latency_quiet[i] = 0;
      latency_close[i] = 0;
    end
  end

  always @(negedge reg_rst_n)
    reg_reset_since_edge = 1'b1;

  always @(negedge core_rst_n)
    core_reset_since_edge = 1'b1;

  // Check the access count of a request once it is over
  task automatic close_request();
    if (request_number == 0) begin
    end else if (request_reg_reset && request_core_reset) begin
    end else if (request_core_reset) begin
      if (request_acks == 1 && (accesses < 1 || accesses > 2))
        fail($sformatf("request %0d across a core reset made %0d accesses", request_number, accesses));
    end else if (request_reg_reset) begin
      if (accesses > 1 || (request_acks == 1 && accesses != 1))
        fail($sformatf("request %0d across reg_rst_n made %0d accesses", request_number, accesses));
    end else if (accesses != 1) begin
      fail($sformatf("request %0d made %0d accesses", request_number, accesses));
    end
  endtask

  always @(posedge reg_clk) begin
    bit request_before;
    bit ack_before;
    bit ack_after;
    bit reset_here;
    request_before = reg_req;
    ack_before = reg_ack === 1'b1;
    reset_here = reg_reset_since_edge || !reg_rst_n;
    if (reset_here || core_reset_since_edge || !core_rst_n)
      quiet_edges = 0;
    else if (quiet_edges < 1000)
      quiet_edges++;
    if (gap_edges < 1000)
      gap_edges++;

    // Number the edges of a request from the first one that samples it at 1
    if (request_edges >= 0 && reset_here)
      request_reg_reset = 1'b1;
    if (request_edges >= 0 && (core_reset_since_edge || !core_rst_n))
      request_core_reset = 1'b1;
    if (request_before && request_edges < 0) begin
      close_request();
      request_number++;
      request_edges = 0;
      request_acks = 0;
      accesses = 0;
      request_reg_reset = reset_here;
      request_core_reset = core_reset_since_edge || !core_rst_n;
      request_gap = gap_edges;
      request_quiet = quiet_edges >= 8;
    end else if (request_before) begin
      request_edges++;
    end else begin
      if (request_edges >= 0 && request_acks == 0 && !request_reg_reset)
        fail("reg_req fell before its acknowledge");
      request_edges = -1;
    end
    if (quiet_edges == 0)
      request_quiet = 1'b0;
    reg_reset_since_edge = !reg_rst_n;
    core_reset_since_edge = !core_rst_n;

    #0.5;
    ack_after = reg_ack === 1'b1;
    if ($time > 20 && reg_rst_sync_n === 1'b1 && reg_ack !== 1'b0 && reg_ack !== 1'b1)
      fail("reg_ack unknown after an edge");
    if (ack_before && !ack_after && request_before && !reset_here)
      fail("reg_ack fell while reg_req was 1");
    if (ack_before && ack_after && !request_before && !reset_here)
      fail("reg_ack stayed 1 at an edge that sampled reg_req at 0");
    if (ack_before && !ack_after)
      gap_edges = 0;
    if (!ack_before && ack_after) begin
      if (!request_before)
        fail("reg_ack rose at an edge that sampled reg_req at 0");
      if (request_acks != 0)
        fail($sformatf("second acknowledge of request %0d", request_number));
      request_acks++;
      acknowledges++;
      ack_rise_time = $realtime - 0.5;

      // The interface allows four or five edges once the previous acknowledge has fallen on the
      // core side, which it does within three reg_clk cycles of the fall of reg_ack.
      if (request_quiet && request_gap >= 3) begin
        latency_quiet[request_edges < 7 ? request_edges : 7]++;
        if (request_edges < 4 || request_edges > 5)
          fail($sformatf("reg_ack rose at edge %0d of request %0d, not the fourth or fifth", request_edges, request_number));
      end else if (request_quiet) begin
        latency_close[request_edges < 7 ? request_edges : 7]++;
      end
    end
  end

  // Count the accesses of each request, and allow none without one
  always @(posedge core_clk) begin
    if (core_rst_sync_n === 1'b1 && access_valid !== 1'b0 && access_valid !== 1'b1)
      fail("access_valid unknown out of reset");
    if (access_valid === 1'b1 && core_rst_sync_n === 1'b1) begin
      if (request_number == 0)
        fail("access without a request");
      accesses++;
    end
  end

  // Four-phase access from the host side
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_back);
    int cycles;
    @(posedge reg_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if (cycles > 2000) begin
        fail("no acknowledge");
        break;
      end
    end
    read_back = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if (cycles > 200) begin
        fail("acknowledge stuck");
        break;
      end
    end
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    access(1'b0, address, 32'd0, data);
    if (data !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, data, expected));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  // Raise a request, then wait for its acknowledge unless reg_rst_n cuts it off
  task automatic raise(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic raise_now(input logic write, input logic [15:0] address, input logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic complete(output logic [31:0] read_back, output bit acknowledged);
    int cycles;
    read_back = 32'd0;
    acknowledged = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #1;
      if (reg_ack !== 1'b1 && !reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      cycles++;
      if (cycles > 200) begin
        fail("no acknowledge");
        return;
      end
    end
    acknowledged = 1'b1;
    read_back = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #1;
    end
  endtask

  // Close the handshake as a host built of reg_clk flops does, a cycle later than complete
  task automatic complete_registered(output logic [31:0] read_back);
    bit seen;
    int cycles;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      seen = reg_ack === 1'b1;
      read_back = reg_rdata;
      @(posedge reg_clk);
      #1;
      cycles++;
      if (cycles > 200) begin
        fail("no acknowledge");
        seen = 1'b1;
      end
    end while (!seen);
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      seen = reg_ack === 1'b1;
      @(posedge reg_clk);
      #1;
    end while (seen);
  endtask

  // Reset values, with no unknown bit
  task automatic expect_reset_values(input string when);
    expect_read(16'h0008, POWER_RESET, {"POWER ", when});
    expect_read(16'h0004, 32'h0, {"CONTROL ", when});
    expect_read(16'h000C, STATUS_RESET, {"STATUS ", when});
    expect_read(16'h0000, ID_VALUE, {"ID ", when});
    expect_read(16'h0018, 32'h0, {"ERROR ", when});
  endtask

  // Core reset of two core_clk cycles, offset ns after the request rises. Variant 0 reads ID across
  // it and then POWER, variant 1 reads ID and then writes POWER, and variant 2 writes POWER across it.
  // Variants 3 and 4 repeat 0 and 1 with a host built of flops.
  task automatic core_reset_point(input int variant, input real offset);
    logic [31:0] data;
    logic [31:0] expected;
    realtime reset_time;
    bit acknowledged;
    bit registered;
    registered = variant >= 3;
    if (variant == 2)
      raise(1'b1, 16'h0008, 32'h0000000F);
    else
      raise(1'b0, 16'h0000, 32'h0);
    acknowledged = 1'b1;
    fork
      begin
        #(offset);
        reset_time = $realtime;
        core_rst_n = 1'b0;
        #(2.0 * 0.889);
        core_rst_n = 1'b1;
      end
      if (registered)
        complete_registered(data);
      else
        complete(data, acknowledged);
    join
    if (!acknowledged)
      fail($sformatf("access across a core reset %0.1f ns into it is not acknowledged", offset));
    if (variant != 2 && data !== ID_VALUE)
      fail($sformatf("read of ID across a core reset %0.1f ns into it returns %h", offset, data));
    // Start the next access in the cycle in which reg_ack is seen low
    case (variant)
      0, 3: begin
        raise_now(1'b0, 16'h0008, 32'h0);
        if (registered)
          complete_registered(data);
        else
          complete(data, acknowledged);
        if (data !== POWER_RESET)
          fail($sformatf("POWER right after an access across a core reset read %h", data));
      end
      1, 4: begin
        raise_now(1'b1, 16'h0008, 32'h0000000F);
        if (registered)
          complete_registered(data);
        else
          complete(data, acknowledged);
        expect_read(16'h0008, 32'h0000000F, "POWER written right after an access across a core reset");
      end
      default: begin
        // An acknowledge within three reg_clk cycles of the reset belongs to a write that the reset undid
        expected = (ack_rise_time - reset_time <= 30.0) ? POWER_RESET : 32'h0000000F;
        expect_read(16'h0008, expected, $sformatf("POWER after a write acknowledged %0.1f ns after a core reset",
                                                  ack_rise_time - reset_time));
      end
    endcase
  endtask

  // reg_rst_n of 25 ns, offset ns after the request rises. Variant 0 reads ID and variant 1 writes POWER.
  task automatic port_reset_point(input int variant, input real offset, inout logic [31:0] power);
    logic [31:0] data;
    logic [31:0] target;
    logic [31:0] result;
    bit acknowledged;
    target = (power == POWER_RESET) ? 32'h0000050A : POWER_RESET;
    if (variant == 1)
      raise(1'b1, 16'h0008, target);
    else
      raise(1'b0, 16'h0000, 32'h0);
    fork
      begin
        #(offset);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #25.0;
        reg_rst_n = 1'b1;
      end
      complete(data, acknowledged);
    join
    if (variant == 0 && acknowledged && data !== ID_VALUE)
      fail($sformatf("read of ID acknowledged before reg_rst_n returns %h", data));

    // Read POWER in the first cycle after the reset
    access(1'b0, 16'h0008, 32'd0, result);
    if (variant == 0 && result !== power)
      fail($sformatf("POWER reads %h after a read of ID cut off by reg_rst_n %0.1f ns into it, expected %h", result, offset, power));
    if (variant == 1 && acknowledged && result !== target)
      fail($sformatf("POWER reads %h after its write was acknowledged, expected %h", result, target));
    if (variant == 1 && result !== target && result !== power)
      fail($sformatf("POWER reads %h after a write of %h cut off by reg_rst_n %0.1f ns into it, from %h", result, target, offset, power));
    power = result;
  endtask

  // Second port: reg_rst_n released before the first reg_clk edge, core_rst_n at 18 ns
  task automatic second_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    int cycles;
    @(posedge reg_clk);
    #1;
    second_reg_we = 1'b0;
    second_reg_addr = address;
    second_reg_req = 1'b1;
    second_requested = 1'b1;
    cycles = 0;
    while (second_reg_ack !== 1'b1 && cycles < 200) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    if (second_reg_ack !== 1'b1 || second_reg_rdata !== expected)
      fail($sformatf("second port: %s read %h, expected %h", name, second_reg_rdata, expected));
    second_reg_req = 1'b0;
    while (second_reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #1;
    end
  endtask

  always @(posedge core_clk) begin
    if (!second_requested && second_access_valid !== 1'b0 && $time > 1)
      fail("second port: access without a request");
  end

  always @(posedge reg_clk) begin
    if (!second_requested && second_reg_ack !== 1'b0 && second_reg_rst_sync_n === 1'b1)
      fail("second port: reg_ack without a request");
  end

  initial begin
    #2.4;
    second_reg_rst_n = 1'b1;
    #15.6;
    second_core_rst_n = 1'b1;
    #300;
    $display("reg_port: second port, reset values after reg_rst_n released first");
    second_read(16'h0008, POWER_RESET, "POWER");
    second_read(16'h0004, 32'h0, "CONTROL");
    second_read(16'h000C, STATUS_RESET, "STATUS");
    second_read(16'h0000, ID_VALUE, "ID");
    second_done = 1'b1;
  end

  initial begin
    logic [31:0] power;
    $display("reg_port: power-up, core_rst_n released before the first reg_clk edge");
    #2.4;
    core_rst_n = 1'b1;
    #15.6;
    reg_rst_n = 1'b1;
    #300;
    expect_reset_values("after power-up");

    $display("reg_port: reset and identifier");
    expect_read(16'h0014, 32'h0, "BIST_STATUS");
    expect_read(16'h0002, 32'h0, "unmapped");
    expect_read(16'h0100, 32'h0, "unmapped high");

    $display("reg_port: writes and read-back");
    write(16'h0004, 32'hFFFF_FFFF);
    expect_read(16'h0004, 32'h1, "CONTROL after write");
    write(16'h0008, 32'hFFFF_F5FA);
    expect_read(16'h0008, 32'h0000050A, "POWER after write");
    write(16'h0000, 32'h0);
    expect_read(16'h0000, 32'h54434301, "ID after write");
    write(16'h0040, 32'hFFFF_FFFF);
    expect_read(16'h0040, 32'h0, "unmapped after write");

    $display("reg_port: acknowledge latency with gaps of 0 to 6 cycles");
    for (int i = 0; i < 28; i++) begin
      repeat (i % 7) @(posedge reg_clk);
      expect_read(16'h0000, 32'h54434301, "ID in the latency run");
    end

    $display("reg_port: power bit set while not idle");
    running = 1'b1;
    repeat (4) @(posedge core_clk);
    write(16'h0008, 32'h0000050B);
    expect_read(16'h0018, 32'h2, "ERROR power_not_idle");
    write(16'h0008, 32'h0000050A);
    expect_read(16'h0018, 32'h2, "ERROR after clearing a power bit");
    running = 1'b0;
    repeat (4) @(posedge core_clk);
    write(16'h0018, 32'h2);
    expect_read(16'h0018, 32'h0, "ERROR after write one to clear");

    $display("reg_port: hardware set wins over clear");
    refuse_armed = 1'b1;
    write(16'h0018, 32'h1);
    refuse_armed = 1'b0;
    expect_read(16'h0018, 32'h1, "ERROR set and cleared in one cycle");
    write(16'h0018, 32'h1);
    expect_read(16'h0018, 32'h0, "ERROR cleared");

    $display("reg_port: core reset with a request pending");
    write(16'h0004, 32'h0);
    fork
      begin
        write(16'h0004, 32'h1);
      end
      begin
        @(posedge reg_req);
        #3;
        core_rst_n = 1'b0;
        repeat (60) begin
          @(posedge reg_clk);
          if (reg_ack === 1'b1) begin
            fail("acknowledge while core in reset");
          end
        end
        core_rst_n = 1'b1;
      end
    join
    expect_read(16'h0004, 32'h1, "CONTROL written after core release");
    expect_read(16'h0008, 32'h00000F0F, "POWER back to reset value");

    $display("reg_port: access in the first cycle after core reset");
    core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_rst_sync_n);
    expect_read(16'h0004, 32'h0, "CONTROL right after core reset");

    $display("reg_port: register port reset during an access");
    write(16'h0004, 32'h1);
    fork
      begin
        logic [31:0] data;
        access(1'b0, 16'h0000, 32'd0, data);
      end
      begin
        @(posedge reg_req);
        repeat (2) @(posedge reg_clk);
        #2;
        reg_rst_n = 1'b0;
        repeat (3) @(posedge reg_clk);
        #1;
        if (reg_ack !== 1'b0) begin
          fail("reg_ack high in register port reset");
        end
        if (reg_rdata !== 32'd0) begin
          fail("reg_rdata not zero in register port reset");
        end
        reg_req = 1'b0;
        repeat (3) @(posedge reg_clk);
        reg_rst_n = 1'b1;
        reg_req = 1'b1;
      end
    join
    expect_read(16'h0004, 32'h1, "CONTROL kept through register port reset");

    $display("reg_port: access in the first cycle after register port reset");
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    @(posedge reg_rst_sync_n);
    expect_read(16'h0000, 32'h54434301, "ID right after register port reset");

    // Move a core reset of two cycles across an access, in steps of 1.5 ns from 4.2 ns after the request.
    // No point falls on a reg_clk edge, where the outcome would rest on the order of simulation events.
    for (int variant = 0; variant < 5; variant++) begin
      $display("reg_port: core reset sweep, variant %0d", variant);
      core_rst_n = 1'b0;
      #(2.0 * 0.889);
      core_rst_n = 1'b1;
      #30;
      for (int i = 0; i < 40; i++)
        core_reset_point(variant, 4.2 + 1.5 * i);
    end

    // Move reg_rst_n across an access in the same steps
    access(1'b0, 16'h0008, 32'd0, power);
    for (int variant = 0; variant < 2; variant++) begin
      $display("reg_port: reg_rst_n sweep, variant %0d", variant);
      for (int i = 0; i < 40; i++)
        port_reset_point(variant, 4.2 + 1.5 * i, power);
    end
    expect_read(16'h0004, 32'h0, "CONTROL after the reset sweeps");
    expect_read(16'h0018, 32'h0, "ERROR after the reset sweeps");

    // Hold reg_req for four cycles after reg_ack, with a core reset in the second
    $display("reg_port: reg_req held after reg_ack across a core reset");
    raise(1'b0, 16'h0000, 32'h0);
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #1;
    end
    for (int i = 0; i < 4; i++) begin
      if (i == 1) begin
        core_rst_n = 1'b0;
        #(2.0 * 0.889);
        core_rst_n = 1'b1;
      end
      @(posedge reg_clk);
      #1;
      if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
        fail($sformatf("reg_ack %b and reg_rdata %h while reg_req is held", reg_ack, reg_rdata));
    end
    reg_req = 1'b0;
    @(posedge reg_clk);
    #1;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
      fail("reg_ack or reg_rdata not 0 at the first edge after reg_req fell");

    // Assert both resets together and release them in each order, with an access as the later one ends
    for (int order = 0; order < 2; order++) begin
      $display("reg_port: both resets, %s released first", order == 0 ? "reg_rst_n" : "core_rst_n");
      #3.3;
      reg_rst_n = 1'b0;
      core_rst_n = 1'b0;
      #40;
      if (order == 0) begin
        reg_rst_n = 1'b1;
        #15.7;
        core_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b1;
        #13.3;
        reg_rst_n = 1'b1;
      end
      expect_reset_values("after both resets");
    end

    wait (second_done);
    $display("reg_port: acknowledge latency, requests raised 3 or more edges after reg_ack fell: %0d at edge 4, %0d at edge 5, %0d other",
             latency_quiet[4], latency_quiet[5], latency_quiet[0] + latency_quiet[1] + latency_quiet[2] + latency_quiet[3]
             + latency_quiet[6] + latency_quiet[7]);
    $display("reg_port: acknowledge latency, requests raised 2 edges or less after reg_ack fell: %0d at edge 4, %0d at edge 5, %0d other",
             latency_close[4], latency_close[5], latency_close[0] + latency_close[1] + latency_close[2] + latency_close[3]
             + latency_close[6] + latency_close[7]);
    if (latency_quiet[4] + latency_quiet[5] < 20)
      fail("too few accesses had their latency checked");
    if (errors == 0) begin
      $display("PASS reg_port");
    end else begin
      $display("FAIL reg_port with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL reg_port timeout");
    $finish;
  end

endmodule
