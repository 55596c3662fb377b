// Record prefix sum and bit offset

module tcc_prefix_sum #(
  parameter int LANES = 5
) (
  input  logic                   core_clk,
  input  logic                   slice_rst_n,
  input  logic                   scan_en,
  input  logic                   bist_busy,

  input  logic [LANES-1:0][59:0] s2_rec_bits,
  input  logic [LANES-1:0][5:0]  s2_rec_len,
  input  logic [20:0]            s2_tail_bits,
  input  logic [4:0]             s2_tail_len,
  input  logic                   s2_valid,
  input  logic                   s2_flush,
  input  logic                   s2_window_end,
  input  logic                   s2_zero_ref,

  output logic [LANES-1:0][59:0] s3_rec_bits,
  output logic [20:0]            s3_tail_bits,
  output logic [LANES:1][7:0]    s3_position,
  output logic                   s3_valid,
  output logic [6:0]             s3_end,
  output logic                   s3_window_end,
  output logic                   s3_restart,
  output logic                   s3_zero_ref,
  output logic [9:0]             offset
);

  localparam logic [7:0] PAD_TOTAL = 8'd127;

  // Sum the slot lengths ahead of each slot
  logic [LANES:0][7:0] position;

  always_comb begin
    position[0] = 8'd0;
    for (int slot = 1; slot <= LANES; slot++) begin
      position[slot] = 8'd0;
      for (int lane = 0; lane < slot; lane++) begin
        position[slot] = position[slot] + 8'(s2_rec_len[lane]);
      end
    end
  end

  logic [7:0] total;

  assign total = position[LANES] + 8'(s2_tail_len);

  // Register the slot positions and transfer bits
  logic       s3_flush;
  logic [7:0] s3_total;
  logic       restart_pending;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      s3_position <= '0;
      s3_total <= '0;
      s3_valid <= 1'b0;
      s3_flush <= 1'b0;
      s3_window_end <= 1'b0;
      s3_restart <= 1'b0;
      s3_zero_ref <= 1'b0;
    end else begin
      s3_position <= position[LANES:1];
      s3_valid <= s2_valid;
      s3_flush <= s2_valid & s2_flush;
      s3_window_end <= s2_valid & s2_window_end;
      s3_restart <= s2_valid & ~s2_flush & restart_pending;
      s3_zero_ref <= s2_zero_ref;
      if (!s2_valid) begin
        s3_total <= 8'd0;
      end else if (s2_flush) begin
        s3_total <= PAD_TOTAL;
      end else begin
        s3_total <= total;
      end
    end
  end

  // Mark the first transfer after a reset, a memory test or a flush
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n || bist_busy) begin
      restart_pending <= 1'b1;
    end else if (s2_valid) begin
      restart_pending <= s2_flush;
    end
  end

  // Register the slot bits for a valid transfer
  logic bits_clk;

  tcc_clock_gate u_bits_gate (
    .clk       (core_clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    s3_rec_bits <= s2_rec_bits;
    s3_tail_bits <= s2_tail_bits;
  end

  // Advance the offset by the registered total
  // A flush counts 127 bits, so the carry into the word index is set exactly when the partial
  // word holds bits, and the bit offset is then cleared. This rounds up to the word boundary
  // without a second adder on the loop.
  logic [9:0] offset_sum;
  logic [9:0] offset_next;

  assign offset_sum = offset + {2'b00, s3_total};
  assign offset_next = {offset_sum[9:7], offset_sum[6:0] & {7{~s3_flush}}};

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      offset <= '0;
    end else begin
      offset <= offset_next;
    end
  end

  // Tell the admission where the S3 transfer ends within its word
  assign s3_end = offset_next[6:0];

endmodule
