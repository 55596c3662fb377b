// Slice stand-in with unknown outputs

module tcc_slice (bist_busy, bist_fail, bist_start, cin_flush, cin_ready, cin_valid, core_clk, rec_idle,
                  rec_restart, rec_valid, rec_zero_ref, scan_en, slice_rst_n, test_mode, cin_count,
                  cin_data, rec_data, rec_eow_count, rec_space, scan_in, scan_out);
  output         bist_busy;
  output         bist_fail;
  input          bist_start;
  input          cin_flush;
  output         cin_ready;
  input          cin_valid;
  input          core_clk;
  output         rec_idle;
  output         rec_restart;
  output         rec_valid;
  output         rec_zero_ref;
  input          scan_en;
  input          slice_rst_n;
  input          test_mode;
  input  [2:0]   cin_count;
  input  [159:0] cin_data;
  output [127:0] rec_data;
  output [2:0]   rec_eow_count;
  input  [6:0]   rec_space;
  input  [3:0]   scan_in;
  output [3:0]   scan_out;

  assign bist_busy = 1'bx;
  assign bist_fail = 1'bx;
  assign cin_ready = 1'bx;
  assign rec_idle = 1'bx;
  assign rec_restart = 1'bx;
  assign rec_valid = 1'bx;
  assign rec_zero_ref = 1'bx;
  assign rec_data = {128{1'bx}};
  assign rec_eow_count = 3'bxxx;
  assign scan_out = 4'bxxxx;

endmodule
