// Register file

module tcc_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,

  output logic        enable,
  output logic [3:0]  iso_en,
  output logic [3:0]  slice_reset,
  output logic        bist_start_request,
  output logic        idle,

  input  logic        running,
  input  logic [15:0] window,
  input  logic        accept_pending,
  input  logic [3:0]  queue_empty,
  input  logic [3:0]  fifo_empty,
  input  logic        output_empty,
  input  logic [3:0]  rec_idle,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [3:0]  bist_slice_tested,
  input  logic [3:0]  bist_slice_failed,
  input  logic [3:0]  bist_fifo_failed,
  input  logic        bist_refused
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_POWER = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_BIST_CONTROL = 16'h0010;
  localparam logic [15:0] ADDRESS_BIST_STATUS = 16'h0014;
  localparam logic [15:0] ADDRESS_ERROR = 16'h0018;
  localparam logic [31:0] IDENTIFIER = 32'h54434301;

  logic        control_enable;
  logic [3:0]  power_iso_en;
  logic [3:0]  power_slice_reset;
  logic        write_control;
  logic        write_power;
  logic        write_bist;
  logic        write_error;
  logic        power_set;
  logic [1:0]  error;
  logic [1:0]  error_set;
  logic [1:0]  error_clear;
  logic [3:0]  slice_idle;
  logic [3:0]  queue_empty_q;
  logic [3:0]  fifo_empty_q;
  logic        accept_pending_q;
  logic        output_empty_q;
  logic        running_q;
  logic [15:0] window_q;
  logic        starting;
  logic        idle_now;
  logic [31:0] status;
  logic [31:0] bist_status;

  assign write_control = access_valid && access_write && (access_address == ADDRESS_CONTROL);
  assign write_power = access_valid && access_write && (access_address == ADDRESS_POWER);
  assign write_bist = access_valid && access_write && (access_address == ADDRESS_BIST_CONTROL);
  assign write_error = access_valid && access_write && (access_address == ADDRESS_ERROR);

  // Control and power registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      power_iso_en <= 4'hF;
      power_slice_reset <= 4'hF;
    end else begin
      if (write_control) begin
        control_enable <= access_write_data[0];
      end
      if (write_power) begin
        power_iso_en <= access_write_data[3:0];
        power_slice_reset <= access_write_data[11:8];
      end
    end
  end

  // Copy the control bits for their users across the strip. Each copy is
  // placed beside its users (the enable at the center, the POWER bits of a
  // slice under that slice), which leaves the long wire between two flops.
  // Every user outside this file takes the copy, so the stream, queues,
  // clamps, FIFOs, slice resets and memory test follow a write one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      iso_en <= 4'hF;
      slice_reset <= 4'hF;
    end else begin
      enable <= control_enable;
      iso_en <= power_iso_en;
      slice_reset <= power_slice_reset;
    end
  end

  // Pulse the start request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_request <= 1'b0;
    end else begin
      bist_start_request <= write_bist && access_write_data[0];
    end
  end

  // Sticky errors, where a hardware set wins over a clear
  assign power_set = |(access_write_data[3:0] & ~power_iso_en) || |(access_write_data[11:8] & ~power_slice_reset);
  assign error_set = {write_power && power_set && (!idle || starting), bist_refused};
  assign error_clear = write_error ? access_write_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 2'b00;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Register the status inputs, which come from across the strip. Each one
  // is registered at its source as well, so all of them arrive equally late
  // and no handover from one flag to the next leaves a gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      window_q <= '0;
      slice_idle <= 4'h0;
      queue_empty_q <= 4'hF;
      fifo_empty_q <= 4'hF;
      accept_pending_q <= 1'b0;
      output_empty_q <= 1'b1;
      idle <= 1'b1;
    end else begin
      running_q <= running;
      window_q <= window;
      slice_idle <= rec_idle;
      queue_empty_q <= queue_empty;
      fifo_empty_q <= fifo_empty;
      accept_pending_q <= accept_pending;
      output_empty_q <= output_empty;
      idle <= idle_now;
    end
  end

  // Count an enable that is about to take effect as activity. When a memory
  // test ends with the enable set, the stream starts by itself, and the
  // status flags show it only a few cycles later. The sequencer refuses a
  // start in the cycle after a test for the same reason.
  assign starting = control_enable && !bist_busy;

  // Slices that are held or clamped do not count against idle
  assign idle_now = !running_q && !starting && !accept_pending_q && (&queue_empty_q) && (&fifo_empty_q) && output_empty_q && (&(slice_idle | power_iso_en | power_slice_reset));

  assign status = {window_q, fifo_empty_q, queue_empty_q, slice_idle, 1'b0, bist_busy, running_q, idle};
  assign bist_status = {16'd0, bist_fifo_failed, bist_slice_failed, bist_slice_tested, 1'b0, bist_pass, bist_done, bist_busy};

  // Read the register as it was before the access edge
  always_comb begin
    case (access_address)
      ADDRESS_ID: access_read_data = IDENTIFIER;
      ADDRESS_CONTROL: access_read_data = {31'd0, control_enable};
      ADDRESS_POWER: access_read_data = {20'd0, power_slice_reset, 4'd0, power_iso_en};
      ADDRESS_STATUS: access_read_data = status;
      ADDRESS_BIST_STATUS: access_read_data = bist_status;
      ADDRESS_ERROR: access_read_data = {30'd0, error};
      default: access_read_data = 32'd0;
    endcase
  end

endmodule
