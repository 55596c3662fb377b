// Register port
//
// A four-phase handshake on reg_clk, carried to core_clk as a request level
// and back as an acknowledge level, each through two flops. A third pair of
// flops in each direction tells each side whether the other can take part:
// the core side sees the reg side's synchronized reset, and the reg side
// sees the core side's ready flag.
//
// The core side serves a request only while ready. It clears ready in its
// own reset and while the reg side is in reset, and sets it again only once
// it sees the request low and the reg side's view of ready low, so it never
// serves the request that was up when it lost its state, nor one that the
// reg side raised before it saw ready fall. The reg side takes an acknowledge only while the core
// side shows ready. When ready falls under an outstanding request, the reg
// side lowers the request and raises it again once ready is back and the
// old acknowledge has fallen, so the access is served after the release
// and acknowledged once. reg_ack, once up, holds until reg_req falls.

module tcc_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request_seen;
  logic        request_out;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        ack_sync;
  logic        ready_sync;
  logic        ack_take;

  logic        request_sync;
  logic        reg_up_sync;
  logic        ready_echo;
  logic        core_ready;
  logic        captured;
  logic        ack_core;
  logic [31:0] read_data_core;

  // Register the request and take the access fields on its first cycle
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
      host_write <= 1'b0;
      host_address <= '0;
      host_write_data <= '0;
    end else begin
      request_seen <= reg_req;
      if (reg_req && !request_seen) begin
        host_write <= reg_we;
        host_address <= reg_addr;
        host_write_data <= reg_wdata;
      end
    end
  end

  tcc_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_core),
    .data_out (ack_sync)
  );

  tcc_sync u_ready_sync (
    .clk      (reg_clk),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // An acknowledge counts only under the request and while the core side
  // shows ready
  assign ack_take = request_out && ack_sync && ready_sync;

  // Raise the crossing request a cycle after the fields settle, once the
  // core side is ready and the acknowledge of any earlier request has
  // fallen. Lower it at the acknowledge, or when the core side stops
  // showing ready, and then raise it again for the same access.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_out <= 1'b0;
    end else if (request_out) begin
      request_out <= reg_req && ready_sync && !ack_take;
    end else begin
      request_out <= reg_req && request_seen && !reg_ack && ready_sync && !ack_sync;
    end
  end

  // Acknowledge once and hold the read data until the request falls
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req && (reg_ack || ack_take);
      if (ack_take) begin
        reg_rdata <= read_data_core;
      end else if (!(reg_req && reg_ack)) begin
        reg_rdata <= '0;
      end
    end
  end

  tcc_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_out),
    .data_out (request_sync)
  );

  tcc_sync u_reg_up_sync (
    .clk      (core_clk),
    .data_in  (reg_rst_n),
    .data_out (reg_up_sync)
  );

  // Return the reg side's view of ready, so that a short core reset is seen
  // there before the core side serves again
  tcc_sync u_ready_echo_sync (
    .clk      (core_clk),
    .data_in  (ready_sync),
    .data_out (ready_echo)
  );

  // Become ready once the reg side is out of reset, has seen ready low, and
  // no request is up. Then capture the held fields, perform the access, and
  // acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !reg_up_sync) begin
      core_ready <= 1'b0;
      captured <= 1'b0;
      ack_core <= 1'b0;
    end else if (!core_ready) begin
      core_ready <= !request_sync && !ready_echo;
    end else if (!request_sync) begin
      captured <= 1'b0;
      ack_core <= 1'b0;
    end else if (!captured) begin
      captured <= 1'b1;
    end else begin
      ack_core <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else if (core_ready && request_sync && !captured) begin
      access_write <= host_write;
      access_address <= host_address;
      access_write_data <= host_write_data;
    end
  end

  // The read data has no reset: a reset must not change it while the reg
  // side takes it, and the reg side takes it only at an acknowledge
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_data_core <= access_write ? 32'd0 : access_read_data;
    end
  end

  assign access_valid = captured && !ack_core;

endmodule
