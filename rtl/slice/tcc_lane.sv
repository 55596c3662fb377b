// Lane delta coder

module tcc_lane (
  input  logic        core_clk,
  input  logic        slice_rst_n,
  input  logic        scan_en,

  input  logic        net_valid,
  input  logic [31:0] current,
  input  logic [31:0] previous,
  output logic        nonzero,

  input  logic        record_enable,
  input  logic        run_emit,
  input  logic [10:0] run_length,

  output logic        s1_net_valid,
  output logic        s1_nonzero,
  output logic [4:0]  s1_len_a,
  output logic [4:0]  s1_len_b,
  output logic [16:0] s1_zig_a,
  output logic [16:0] s1_zig_b,

  output logic [59:0] s2_rec_bits,
  output logic [5:0]  s2_rec_len
);

  localparam logic [4:0] RUN_CODE = 5'd31;

  // Significant bits of a zigzag value
  function automatic logic [4:0] bit_length(input logic [16:0] value);
    bit_length = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (value[bit_index]) begin
        bit_length = 5'(bit_index + 1);
      end
    end
  endfunction

  // Map a signed delta to zigzag form
  function automatic logic [16:0] zigzag(input logic [16:0] delta);
    zigzag = {delta[15:0] ^ {16{delta[16]}}, delta[16]};
  endfunction

  logic [16:0] delta_a;
  logic [16:0] delta_b;
  logic [16:0] zig_a;
  logic [16:0] zig_b;
  logic        s1_clk;

  // Subtract the previous window's counters
  assign delta_a = {1'b0, current[15:0]} - {1'b0, previous[15:0]};
  assign delta_b = {1'b0, current[31:16]} - {1'b0, previous[31:16]};
  assign zig_a = zigzag(delta_a);
  assign zig_b = zigzag(delta_b);
  assign nonzero = net_valid && (current != previous);

  // Register S1 flags
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      s1_net_valid <= 1'b0;
      s1_nonzero <= 1'b0;
    end else begin
      s1_net_valid <= net_valid;
      s1_nonzero <= nonzero;
    end
  end

  // Register S1 codes only for a valid net
  tcc_clock_gate u_s1_gate (
    .clk       (core_clk),
    .enable    (net_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_zig_a <= zig_a;
    s1_zig_b <= zig_b;
    s1_len_a <= bit_length(zig_a);
    s1_len_b <= bit_length(zig_b);
  end

  logic        has_record;
  logic [26:0] field_b;
  logic [43:0] net_record;
  logic [59:0] record_bits;
  logic [5:0]  record_len;
  logic        s2_clk;

  // Place counter B's fields after counter A's
  assign has_record = s1_nonzero & slice_rst_n;
  assign field_b = {s1_zig_b, s1_len_b, 5'd0};
  assign net_record = ({17'd0, field_b} << s1_len_a) | {22'd0, s1_zig_a, s1_len_a};

  // Put a pending run record ahead of the net record
  always_comb begin
    record_bits = '0;
    record_len = '0;
    if (has_record) begin
      if (run_emit) begin
        record_bits = {net_record, run_length, RUN_CODE};
        record_len = 6'd26 + 6'(s1_len_a) + 6'(s1_len_b);
      end else begin
        record_bits = {16'd0, net_record};
        record_len = 6'd10 + 6'(s1_len_a) + 6'(s1_len_b);
      end
    end
  end

  // Register S2 record, cleared through reset while enabled
  tcc_clock_gate u_s2_gate (
    .clk       (core_clk),
    .enable    (record_enable | ~slice_rst_n),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_rec_bits <= record_bits;
    s2_rec_len <= record_len;
  end

endmodule
