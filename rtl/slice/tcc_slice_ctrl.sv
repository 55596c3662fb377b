// Slice window control

module tcc_slice_ctrl #(
  parameter int LANES = 5
) (
  input  logic             core_clk,
  input  logic             slice_rst_n,

  input  logic             in_valid,
  input  logic             in_flush,
  input  logic [2:0]       in_count,
  input  logic             bist_busy,

  output logic [10:0]      net_index,
  output logic [10:0]      net_next,
  output logic             s0_window_end,
  output logic [LANES-1:0] s0_net_valid,
  output logic             set_select,
  output logic             zero_ref,

  output logic             s1_valid,
  output logic             s1_flush,
  output logic             s1_window_end,
  output logic             s1_zero_ref
);

  logic        nets_valid;
  logic [2:0]  net_count;

  // Count the nets of the S0 transfer
  assign nets_valid = in_valid & ~in_flush;
  assign net_count = nets_valid ? in_count : 3'd0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      s0_net_valid[lane] = nets_valid & (in_count > 3'(lane));
    end
  end

  // Advance past the transfer. The window ends when the count carries past net 2047,
  // which is found from the index bits directly to keep the adder carry off the path.
  assign net_next = net_index + 11'(net_count);
  assign s0_window_end = (&net_index[10:3]) && ((4'(net_index[2:0]) + 4'(net_count)) > 4'd7);

  // Net counter, set select and zero reference
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n || bist_busy) begin
      net_index <= '0;
      zero_ref <= 1'b1;
    end else begin
      net_index <= net_next;
      if (s0_window_end) begin
        zero_ref <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      set_select <= 1'b0;
    end else if (s0_window_end) begin
      set_select <= ~set_select;
    end
  end

  // Register the transfer bits for S1
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      s1_valid <= 1'b0;
      s1_flush <= 1'b0;
      s1_window_end <= 1'b0;
      s1_zero_ref <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_flush <= in_valid & in_flush;
      s1_window_end <= s0_window_end;
      s1_zero_ref <= zero_ref;
    end
  end

endmodule
