// Register port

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
  logic        ack_rise;

  logic        request_sync;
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

  // Raise the crossing request a cycle after the fields settle, and only
  // once the acknowledge of the previous access has fallen. A reset of
  // either side can leave a stale acknowledge in the synchronizer.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_out <= 1'b0;
    end else begin
      request_out <= reg_req && request_seen && (request_out || !ack_sync);
    end
  end

  tcc_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_core),
    .data_out (ack_sync)
  );

  assign ack_rise = request_out && ack_sync && !reg_ack;

  // Acknowledge and hold the read data until the request falls
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request_out && ack_sync;
      if (ack_rise) begin
        reg_rdata <= read_data_core;
      end else if (!(request_out && ack_sync)) begin
        reg_rdata <= '0;
      end
    end
  end

  tcc_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_out),
    .data_out (request_sync)
  );

  // Capture the held fields, perform the access, then acknowledge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      captured <= 1'b0;
      ack_core <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
      read_data_core <= '0;
    end else if (!request_sync) begin
      captured <= 1'b0;
      ack_core <= 1'b0;
    end else if (!captured) begin
      captured <= 1'b1;
      access_write <= host_write;
      access_address <= host_address;
      access_write_data <= host_write_data;
    end else if (!ack_core) begin
      ack_core <= 1'b1;
      read_data_core <= access_write ? 32'd0 : access_read_data;
    end
  end

  assign access_valid = captured && !ack_core;

endmodule
