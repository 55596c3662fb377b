// Compressor slice

module tcc_slice (
  input  logic         core_clk,
  input  logic         slice_rst_n,

  input  logic         cin_valid,
  input  logic [2:0]   cin_count,
  input  logic         cin_flush,
  input  logic [159:0] cin_data,
  output logic         cin_ready,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  output logic [2:0]   rec_eow_count,
  output logic         rec_restart,
  output logic         rec_zero_ref,
  input  logic [6:0]   rec_space,
  output logic         rec_idle,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_fail,

  // Scan inputs and test mode reach the chains only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int LANES = 5;

  // Port register and admission
  logic         in_valid;
  logic [2:0]   in_count;
  logic         in_flush;
  logic [159:0] in_data;
  logic [9:0]   fill_next;
  logic [6:0]   space;
  logic         store_ready;

  logic                   s1_valid;
  logic                   s1_flush;
  logic                   s1_window_end;
  logic                   s1_zero_ref;
  logic [LANES-1:0]       s1_net_valid;
  logic [LANES-1:0]       s1_nonzero;
  logic [LANES-1:0][4:0]  s1_len_a;
  logic [LANES-1:0][4:0]  s1_len_b;

  // The lanes read their own zigzag values in S2
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][16:0] s1_zig_a;
  logic [LANES-1:0][16:0] s1_zig_b;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [9:0]       offset;
  logic [6:0]       s3_end;
  logic [10:0]      net_index;
  logic [10:0]      net_next;
  logic             s0_window_end;
  logic [LANES-1:0] s0_net_valid;
  logic [LANES-1:0] s0_nonzero;

  tcc_slice_input #(
    .LANES (LANES)
  ) u_input (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .cin_valid     (cin_valid),
    .cin_count     (cin_count),
    .cin_flush     (cin_flush),
    .cin_data      (cin_data),
    .cin_ready     (cin_ready),
    .in_valid      (in_valid),
    .in_count      (in_count),
    .in_flush      (in_flush),
    .in_data       (in_data),
    .s0_net_valid  (s0_net_valid),
    .s0_nonzero    (s0_nonzero),
    .s0_window_end (s0_window_end),
    .s1_valid      (s1_valid),
    .s1_flush      (s1_flush),
    .s1_window_end (s1_window_end),
    .s1_net_valid  (s1_net_valid),
    .s1_nonzero    (s1_nonzero),
    .s1_len_a      (s1_len_a),
    .s1_len_b      (s1_len_b),
    .s3_offset     (offset[6:0]),
    .s3_end        (s3_end),
    .fill_next     (fill_next),
    .space         (space),
    .bist_busy     (bist_busy),
    .store_ready   (store_ready)
  );

  // Net and window control
  logic             set_select;
  logic             zero_ref;

  tcc_slice_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .in_valid      (in_valid),
    .in_flush      (in_flush),
    .in_count      (in_count),
    .bist_busy     (bist_busy),
    .net_index     (net_index),
    .net_next      (net_next),
    .s0_window_end (s0_window_end),
    .s0_net_valid  (s0_net_valid),
    .set_select    (set_select),
    .zero_ref      (zero_ref),
    .s1_valid      (s1_valid),
    .s1_flush      (s1_flush),
    .s1_window_end (s1_window_end),
    .s1_zero_ref   (s1_zero_ref)
  );

  // Counter store and memory test
  logic [LANES-1:0][31:0] previous;

  tcc_counter_store #(
    .LANES (LANES)
  ) u_store (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .s0_net_valid  (s0_net_valid),
    .net_index     (net_index),
    .net_next      (net_next),
    .s0_window_end (s0_window_end),
    .set_select    (set_select),
    .zero_ref      (zero_ref),
    .previous      (previous),
    .store_ready   (store_ready),
    .cin_ready     (cin_ready),
    .bist_start    (bist_start),
    .rec_idle      (rec_idle),
    .bist_busy     (bist_busy),
    .bist_fail     (bist_fail)
  );

  // Lanes
  logic [LANES-1:0]       run_emit;
  logic [LANES-1:0][10:0] run_length;
  logic                   record_enable;
  logic [LANES-1:0][59:0] s2_rec_bits;
  logic [LANES-1:0][5:0]  s2_rec_len;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tcc_lane u_lane (
      .core_clk      (core_clk),
      .slice_rst_n   (slice_rst_n),
      .scan_en       (scan_en),
      .net_valid     (s0_net_valid[lane]),
      .current       (in_data[32*lane +: 32]),
      .previous      (previous[lane]),
      .nonzero       (s0_nonzero[lane]),
      .record_enable (record_enable),
      .run_emit      (run_emit[lane]),
      .run_length    (run_length[lane]),
      .s1_net_valid  (s1_net_valid[lane]),
      .s1_nonzero    (s1_nonzero[lane]),
      .s1_len_a      (s1_len_a[lane]),
      .s1_len_b      (s1_len_b[lane]),
      .s1_zig_a      (s1_zig_a[lane]),
      .s1_zig_b      (s1_zig_b[lane]),
      .s2_rec_bits   (s2_rec_bits[lane]),
      .s2_rec_len    (s2_rec_len[lane])
    );
  end

  // Zero runs and the end-of-window slot
  logic [20:0] s2_tail_bits;
  logic [4:0]  s2_tail_len;
  logic        s2_valid;
  logic        s2_flush;
  logic        s2_window_end;
  logic        s2_zero_ref;

  tcc_run_tracker #(
    .LANES (LANES)
  ) u_runs (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .bist_busy     (bist_busy),
    .s1_valid      (s1_valid),
    .s1_flush      (s1_flush),
    .s1_window_end (s1_window_end),
    .s1_zero_ref   (s1_zero_ref),
    .s1_net_valid  (s1_net_valid),
    .s1_nonzero    (s1_nonzero),
    .run_emit      (run_emit),
    .run_length    (run_length),
    .record_enable (record_enable),
    .s2_tail_bits  (s2_tail_bits),
    .s2_tail_len   (s2_tail_len),
    .s2_valid      (s2_valid),
    .s2_flush      (s2_flush),
    .s2_window_end (s2_window_end),
    .s2_zero_ref   (s2_zero_ref)
  );

  // Slot positions and running offset
  logic [LANES-1:0][59:0] s3_rec_bits;
  logic [20:0]            s3_tail_bits;
  logic [LANES:1][7:0]    s3_position;
  logic                   s3_valid;
  logic                   s3_window_end;
  logic                   s3_restart;
  logic                   s3_zero_ref;

  tcc_prefix_sum #(
    .LANES (LANES)
  ) u_prefix (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .scan_en       (scan_en),
    .bist_busy     (bist_busy),
    .s2_rec_bits   (s2_rec_bits),
    .s2_rec_len    (s2_rec_len),
    .s2_tail_bits  (s2_tail_bits),
    .s2_tail_len   (s2_tail_len),
    .s2_valid      (s2_valid),
    .s2_flush      (s2_flush),
    .s2_window_end (s2_window_end),
    .s2_zero_ref   (s2_zero_ref),
    .s3_rec_bits   (s3_rec_bits),
    .s3_tail_bits  (s3_tail_bits),
    .s3_position   (s3_position),
    .s3_valid      (s3_valid),
    .s3_end        (s3_end),
    .s3_window_end (s3_window_end),
    .s3_restart    (s3_restart),
    .s3_zero_ref   (s3_zero_ref),
    .offset        (offset)
  );

  // Crossbar
  logic [383:0] s5_field;
  logic [2:0]   s5_word;
  logic [9:0]   s5_end;
  logic         s5_valid;
  logic         s5_window_end;
  logic         s5_restart;
  logic         s5_zero_ref;
  logic         s4_valid;

  tcc_pack_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .scan_en       (scan_en),
    .s3_rec_bits   (s3_rec_bits),
    .s3_tail_bits  (s3_tail_bits),
    .s3_position   (s3_position),
    .s3_valid      (s3_valid),
    .s3_window_end (s3_window_end),
    .s3_restart    (s3_restart),
    .s3_zero_ref   (s3_zero_ref),
    .offset        (offset),
    .s4_valid      (s4_valid),
    .s5_field      (s5_field),
    .s5_word       (s5_word),
    .s5_end        (s5_end),
    .s5_valid      (s5_valid),
    .s5_window_end (s5_window_end),
    .s5_restart    (s5_restart),
    .s5_zero_ref   (s5_zero_ref)
  );

  // Accumulator and word register
  logic upstream_idle;

  assign upstream_idle = ~(cin_valid | in_valid | s1_valid | s2_valid | s3_valid | s4_valid);

  tcc_word_assembler u_assembler (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .scan_en       (scan_en),
    .s5_field      (s5_field),
    .s5_word       (s5_word),
    .s5_end        (s5_end),
    .s5_valid      (s5_valid),
    .s5_window_end (s5_window_end),
    .s5_restart    (s5_restart),
    .s5_zero_ref   (s5_zero_ref),
    .rec_space     (rec_space),
    .upstream_idle (upstream_idle),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_eow_count (rec_eow_count),
    .rec_restart   (rec_restart),
    .rec_zero_ref  (rec_zero_ref),
    .rec_idle      (rec_idle),
    .fill_next     (fill_next),
    .space         (space)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
