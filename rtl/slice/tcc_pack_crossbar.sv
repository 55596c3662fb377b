// Packing crossbar

module tcc_pack_crossbar #(
  parameter int LANES = 5
) (
  input  logic                   core_clk,
  input  logic                   slice_rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0][59:0] s3_rec_bits,
  input  logic [20:0]            s3_tail_bits,
  input  logic [LANES:1][7:0]    s3_position,
  input  logic                   s3_valid,
  input  logic                   s3_window_end,
  input  logic                   s3_restart,
  input  logic                   s3_zero_ref,
  input  logic [9:0]             offset,

  output logic                   s4_valid,
  output logic [383:0]           s5_field,
  output logic [2:0]             s5_word,
  output logic [9:0]             s5_end,
  output logic                   s5_valid,
  output logic                   s5_window_end,
  output logic                   s5_restart,
  output logic                   s5_zero_ref
);

  // Longest transfer: five net records, one run record and the end code
  localparam int RECORD_BITS = 44 * LANES + 21;

  // Close the gaps between the slots
  logic [RECORD_BITS-1:0] packed_bits;

  always_comb begin
    packed_bits = RECORD_BITS'(s3_rec_bits[0]);
    for (int lane = 1; lane < LANES; lane++) begin
      packed_bits = packed_bits | (RECORD_BITS'(s3_rec_bits[lane]) << s3_position[lane]);
    end
    packed_bits = packed_bits | (RECORD_BITS'(s3_tail_bits) << s3_position[LANES]);
  end

  // Register the packed records with their start offset
  logic                   s4_window_end;
  logic                   s4_restart;
  logic                   s4_zero_ref;
  logic [RECORD_BITS-1:0] s4_bits;
  logic [9:0]             s4_start;
  logic                   s4_clk;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      s4_valid <= 1'b0;
      s4_window_end <= 1'b0;
      s4_restart <= 1'b0;
      s4_zero_ref <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_window_end <= s3_window_end;
      s4_restart <= s3_restart;
      s4_zero_ref <= s3_zero_ref;
    end
  end

  tcc_clock_gate u_s4_gate (
    .clk       (core_clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_bits <= packed_bits;
    s4_start <= offset;
  end

  // Shift the records to their bit offset in the start word
  logic [383:0] aligned;

  assign aligned = 384'(s4_bits) << s4_start[6:0];

  // Register the aligned words, the start word and the end offset
  // The offset register already holds the end of the S4 transfer here, because it advanced
  // by that transfer's total at the last edge.
  logic s5_clk;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      s5_valid <= 1'b0;
      s5_window_end <= 1'b0;
      s5_restart <= 1'b0;
      s5_zero_ref <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_window_end <= s4_valid & s4_window_end;
      s5_restart <= s4_valid & s4_restart;
      s5_zero_ref <= s4_zero_ref;
    end
  end

  tcc_clock_gate u_s5_gate (
    .clk       (core_clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_field <= aligned;
    s5_word <= s4_start[9:7];
    s5_end <= offset;
  end

endmodule
