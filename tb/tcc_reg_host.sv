// Register port host

module tcc_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int ack_limit = 64;

  bit ack_seen = 1'b0;
  bit req_seen = 1'b0;
  bit write_seen = 1'b0;
  int core_reset_cycles = 0;
  int released_cycles = 0;
  int reset_edges = 0;

  // At the start of simulation no reset edge has happened, so allow the synchronizer to fill
  int settle_edges = 3;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL: register port: %s (t=%0.3f ns)", reason, $realtime);
    $finish;
  endfunction

  // Raise a request
  task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // Wait for the acknowledge, then close the handshake
  task automatic complete(output logic [31:0] rdata);
    int waited;
    waited = 0;
    rdata = 32'h0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (core_rst_n)
        waited++;
      if (waited > ack_limit)
        fail($sformatf("no acknowledge within %0d cycles (addr 0x%04h)", ack_limit, reg_addr));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ack_limit)
        fail($sformatf("acknowledge stays high (addr 0x%04h)", reg_addr));
    end
  endtask

  // Raise a request and wait for its acknowledge, keeping the request up
  task automatic raise_until_ack(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int waited;
    raise(write, address, data);
    waited = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ack_limit)
        fail($sformatf("no acknowledge within %0d cycles (addr 0x%04h)", ack_limit, reg_addr));
    end
    rdata = reg_rdata;
  endtask

  // Drop the request without waiting, for a port reset in mid-access
  task automatic drop();
    reg_req = 1'b0;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    raise(write, address, data);
    complete(rdata);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  // Count the edges that a port reset has acted on
  always @(posedge reg_clk)
    reset_edges = reg_rst_n ? 0 : reset_edges + 1;

  // Check the port on every cycle
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reset_edges >= settle_edges && reg_ack !== 1'b0)
        fail("reg_ack is not 0 in reset");
      if (reset_edges >= settle_edges && reg_rdata !== 32'h0)
        fail("reg_rdata is not 0 in reset");
      released_cycles = 0;
    end else begin
      settle_edges = 1;
      if (released_cycles < 2 && reg_ack !== 1'b0)
        fail("reg_ack is not 0 in the first cycle after reg_rst_n");
      if (reg_ack === 1'b1 && !ack_seen) begin
        if (!req_seen)
          fail("reg_ack rises without a request");
        if (core_reset_cycles > 2)
          fail("reg_ack rises while the core is in reset");
      end
      if (reg_ack === 1'b0 && ack_seen && reg_req && req_seen)
        fail("reg_ack falls before reg_req");
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if ((reg_ack !== 1'b1 || write_seen) && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is 0x%08h outside a read acknowledge", reg_rdata));
      if (released_cycles < 1000)
        released_cycles++;
    end
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    ack_seen = (reg_ack === 1'b1);
    req_seen = reg_req;
    write_seen = reg_we;
  end

endmodule
