// Register port unit test
`timescale 1ns/1ps

module tb_reg_port;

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

  always #5.0 reg_clk = ~reg_clk;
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

  // Raise a hardware error in the very cycle of an ERROR clear
  assign bist_refused = refuse_armed && access_valid && access_write && (access_address == 16'h0018);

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

  always @(posedge core_clk) begin
    if (!core_rst_sync_n && access_valid) begin
      $display("FAIL access performed in core reset");
      errors++;
    end
  end

  task automatic fail(input string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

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

  initial begin
    $display("reg_port: reset and identifier");
    #23;
    reg_rst_n = 1'b1;
    #7;
    core_rst_n = 1'b1;
    expect_read(16'h0000, 32'h54434301, "ID");
    expect_read(16'h0004, 32'h0, "CONTROL");
    expect_read(16'h0008, 32'h00000F0F, "POWER");
    expect_read(16'h000C, 32'h1234FF01, "STATUS");
    expect_read(16'h0014, 32'h0, "BIST_STATUS");
    expect_read(16'h0018, 32'h0, "ERROR");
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

    if (errors == 0) begin
      $display("PASS reg_port");
    end else begin
      $display("FAIL reg_port with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL reg_port timeout");
    $finish;
  end

endmodule
