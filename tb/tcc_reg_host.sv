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

  // Raise a request at once, as a host does that turns around within the cycle
  task automatic raise_now(input bit write, input logic [15:0] address, input logic [31:0] data);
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

      // Take an acknowledge that rose before the reset, since its access is complete
      if (!reg_rst_n && reg_ack !== 1'b1) begin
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

  // Close the handshake as a host built of reg_clk flops does. Each decision takes reg_ack as it was
  // before an edge and acts just after that edge, a cycle later than complete.
  task automatic complete_registered(output logic [31:0] rdata);
    bit seen;
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      seen = reg_ack === 1'b1;
      rdata = reg_rdata;
      @(posedge reg_clk);
      #1;
      waited++;
      if (waited > ack_limit)
        fail($sformatf("no acknowledge within %0d cycles (addr 0x%04h)", ack_limit, reg_addr));
    end while (!seen);
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      seen = reg_ack === 1'b1;
      @(posedge reg_clk);
      #1;
    end while (seen);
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

  // Handshake state at each reg_clk edge
  bit edge_request = 1'b0;
  bit edge_request_before = 1'b0;
  bit edge_reg_reset = 1'b0;
  bit reg_reset_since_edge = 1'b0;
  bit core_reset_since_edge = 1'b0;
  realtime edge_time = 0.0;
  bit ack_before = 1'b0;
  int request_edges = 0;
  int request_acks = 0;
  bit request_reset = 1'b0;
  bit request_quiet = 1'b0;
  int quiet_edges = 0;
  int gap_edges = 1000;

  // Figures that tests read
  int acknowledges = 0;
  int requests = 0;
  realtime ack_rise_time = 0.0;
  int latency_checked = 0;
  int latency_seen [8];
  int release_checked = 0;
  int release_latest = 0;

  // Acknowledge bound after a reset
  localparam int RELEASE_ACK_EDGES = 9;
  int release_edges = 1000;
  string release_pin = "";
  bit release_watch = 1'b0;
  int release_request_edge = 0;

  initial
    foreach (latency_seen[i])
      latency_seen[i] = 0;

  always @(negedge reg_rst_n)
    reg_reset_since_edge = 1'b1;

  always @(negedge core_rst_n)
    core_reset_since_edge = 1'b1;

  // Number the reg_clk edges from the release of the later reset pin
  function automatic void start_release(input string pin);
    release_edges = 0;
    release_pin = pin;
    release_watch = 1'b0;
  endfunction

  always @(posedge core_rst_n)
    if (reg_rst_n)
      start_release("core_rst_n");

  always @(posedge reg_rst_n)
    if (core_rst_n)
      start_release("reg_rst_n");

  always @(negedge core_rst_n or negedge reg_rst_n) begin
    release_edges = 1000;
    release_watch = 1'b0;
  end

  // Sample the request at the edge, and number the edges of each request
  always @(posedge reg_clk) begin
    edge_time = $realtime;
    edge_request_before = edge_request;
    edge_request = reg_req;
    edge_reg_reset = reg_reset_since_edge || !reg_rst_n;
    if (edge_reg_reset || core_reset_since_edge || !core_rst_n)
      quiet_edges = 0;
    else if (quiet_edges < 1000)
      quiet_edges++;
    if (gap_edges < 1000)
      gap_edges++;
    if (edge_request && !edge_request_before) begin
      requests++;
      request_edges = 0;
      request_acks = 0;
      request_reset = edge_reg_reset;
      request_quiet = quiet_edges >= 8 && gap_edges >= 3;
    end else if (edge_request) begin
      request_edges++;
      if (edge_reg_reset)
        request_reset = 1'b1;
      if (quiet_edges == 0)
        request_quiet = 1'b0;
    end else if (edge_request_before && request_acks == 0 && !request_reset && !edge_reg_reset) begin
      fail("reg_req fell before its acknowledge");
    end

    // Watch a request that the first or second edge after the release samples at 1, which is one
    // that was up at the release or rose in the cycle after it
    if (release_edges < 1000)
      release_edges++;
    if (!edge_request)
      release_watch = 1'b0;
    else if (release_edges <= 2 && !ack_before && !release_watch) begin
      release_watch = 1'b1;
      release_request_edge = release_edges;
    end
    reg_reset_since_edge = !reg_rst_n;
    core_reset_since_edge = !core_rst_n;
  end

  // Check what the edge did to reg_ack. The flop changes only at the rising edge, so its value here
  // is the one that the edge loaded.
  always @(negedge reg_clk) begin
    bit ack_now;
    ack_now = reg_ack === 1'b1;
    if (ack_before && !ack_now && edge_request && !edge_reg_reset)
      fail("reg_ack fell while reg_req was 1");
    if (ack_before && ack_now && !edge_request && !edge_reg_reset)
      fail("reg_ack stayed 1 at an edge that sampled reg_req at 0");
    if (ack_before && !ack_now)
      gap_edges = 0;
    if (!ack_before && ack_now) begin
      if (!edge_request)
        fail("reg_ack rose at an edge that sampled reg_req at 0");
      if (request_acks != 0)
        fail($sformatf("second acknowledge of one request (addr 0x%04h)", reg_addr));
      request_acks++;
      acknowledges++;
      ack_rise_time = edge_time;
      if (request_quiet) begin
        latency_checked++;
        latency_seen[request_edges < 7 ? request_edges : 7]++;
        if (request_edges < 4 || request_edges > 5)
          fail($sformatf("reg_ack rose at edge %0d of the request, not the fourth or fifth", request_edges));
      end
    end

    // Check the acknowledge bound after a reset
    if (release_watch && ack_now) begin
      release_watch = 1'b0;
      release_checked++;
      if (release_edges > release_latest)
        release_latest = release_edges;
    end else if (release_watch && release_edges >= RELEASE_ACK_EDGES) begin
      fail($sformatf("no reg_ack by reg_clk edge %0d after %s rose, for a request first sampled at edge %0d (addr 0x%04h)",
                     RELEASE_ACK_EDGES, release_pin, release_request_edge, reg_addr));
    end
    ack_before = ack_now;
  end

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
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && !write_seen && $isunknown(reg_rdata))
        fail("reg_rdata is unknown in a read acknowledge");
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
