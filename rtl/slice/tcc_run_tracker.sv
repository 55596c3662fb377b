// Zero run tracker

module tcc_run_tracker #(
  parameter int LANES = 5
) (
  input  logic                   core_clk,
  input  logic                   slice_rst_n,
  input  logic                   bist_busy,

  input  logic                   s1_valid,
  input  logic                   s1_flush,
  input  logic                   s1_window_end,
  input  logic                   s1_zero_ref,
  input  logic [LANES-1:0]       s1_net_valid,
  input  logic [LANES-1:0]       s1_nonzero,

  output logic [LANES-1:0]       run_emit,
  output logic [LANES-1:0][10:0] run_length,
  output logic                   record_enable,

  output logic [20:0]            s2_tail_bits,
  output logic [4:0]             s2_tail_len,
  output logic                   s2_valid,
  output logic                   s2_flush,
  output logic                   s2_window_end,
  output logic                   s2_zero_ref
);

  localparam logic [4:0] RUN_CODE = 5'd31;
  localparam logic [4:0] END_CODE = 5'd30;

  // Zero nets of the window not yet covered by a run record
  logic [10:0] pending;

  // Pending count plus each possible lane offset, minus one
  logic [LANES:0][10:0] carried;
  logic [LANES:0]       carried_nonzero;

  always_comb begin
    for (int offset = 0; offset <= LANES; offset++) begin
      carried[offset] = pending + 11'(offset) - 11'd1;
      carried_nonzero[offset] = (pending != 11'd0) || (offset != 0);
    end
  end

  // Zero nets since the last nonzero net, over the first lanes of a transfer
  function automatic logic [2:0] zeros_since(input logic [LANES-1:0] nonzero,
                                             input logic [LANES-1:0] valid,
                                             input int lanes);
    zeros_since = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < lanes) begin
        if (nonzero[lane]) begin
          zeros_since = 3'd0;
        end else if (valid[lane]) begin
          zeros_since = zeros_since + 3'd1;
        end
      end
    end
  endfunction

  // Find the run that ends at each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_run
    logic       seen;
    logic [2:0] zeros;

    if (lane == 0) begin : g_first
      assign seen = 1'b0;
    end else begin : g_later
      assign seen = |s1_nonzero[lane-1:0];
    end

    assign zeros = zeros_since(s1_nonzero, s1_net_valid, lane);
    assign run_emit[lane] = s1_nonzero[lane] && (seen ? (zeros != 3'd0) : carried_nonzero[lane]);
    assign run_length[lane] = seen ? (11'(zeros) - 11'd1) : carried[lane];
  end

  // Count the zero nets after the last nonzero net
  logic [2:0]  net_count;
  logic        any_nonzero;
  logic [2:0]  trailing;
  logic [10:0] tail_run;
  logic        tail_emit;
  logic [10:0] pending_next;

  always_comb begin
    net_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (s1_net_valid[lane]) begin
        net_count = 3'(lane + 1);
      end
    end
  end

  assign trailing = zeros_since(s1_nonzero, s1_net_valid, LANES);
  assign any_nonzero = |s1_nonzero;

  always_comb begin
    if (any_nonzero) begin
      tail_run = 11'(trailing) - 11'd1;
      tail_emit = trailing != 3'd0;
    end else begin
      tail_run = carried[net_count];
      tail_emit = carried_nonzero[net_count];
    end
  end

  assign pending_next = any_nonzero ? 11'(trailing) : pending + 11'(net_count);

  // Update the pending run, a window end closes it
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n || bist_busy) begin
      pending <= '0;
    end else if (s1_valid) begin
      pending <= s1_window_end ? 11'd0 : pending_next;
    end
  end

  // Register the tail slot and the transfer bits
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      s2_tail_bits <= '0;
      s2_tail_len <= '0;
      s2_valid <= 1'b0;
      s2_flush <= 1'b0;
      s2_window_end <= 1'b0;
      s2_zero_ref <= 1'b0;
    end else begin
      s2_tail_bits <= '0;
      s2_tail_len <= '0;
      if (s1_valid && s1_window_end) begin
        if (tail_emit) begin
          s2_tail_bits <= {END_CODE, tail_run, RUN_CODE};
          s2_tail_len <= 5'd21;
        end else begin
          s2_tail_bits <= {16'd0, END_CODE};
          s2_tail_len <= 5'd5;
        end
      end
      s2_valid <= s1_valid;
      s2_flush <= s1_flush;
      s2_window_end <= s1_window_end;
      s2_zero_ref <= s1_zero_ref;
    end
  end

  assign record_enable = s1_valid | s2_valid;

endmodule
