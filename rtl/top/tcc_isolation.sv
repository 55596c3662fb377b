// Slice output clamps

module tcc_isolation (
  input  logic [3:0]   iso_en,
  input  logic         test_mode,

  input  logic [3:0]   slice_cin_ready,
  input  logic [3:0]   slice_rec_valid,
  input  logic [511:0] slice_rec_data,
  input  logic [11:0]  slice_rec_eow_count,
  input  logic [3:0]   slice_rec_restart,
  input  logic [3:0]   slice_rec_zero_ref,
  input  logic [3:0]   slice_rec_idle,
  input  logic [3:0]   slice_bist_busy,
  input  logic [3:0]   slice_bist_fail,
  input  logic [15:0]  slice_scan_out,

  output logic [3:0]   cin_ready,
  output logic [3:0]   rec_valid,
  output logic [511:0] rec_data,
  output logic [11:0]  rec_eow_count,
  output logic [3:0]   rec_restart,
  output logic [3:0]   rec_zero_ref,
  output logic [3:0]   rec_idle,
  output logic [3:0]   bist_busy,
  output logic [3:0]   bist_fail,
  output logic [15:0]  scan_out
);

  localparam int WIDTH = 142;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic             clamp;
    logic [WIDTH-1:0] raw;
    logic [WIDTH-1:0] held;

    // Open the clamps in test mode so that the slice chains can shift
    assign clamp = iso_en[s] && !test_mode;

    assign raw = {slice_scan_out[4*s +: 4], slice_bist_fail[s], slice_bist_busy[s], slice_rec_idle[s], slice_rec_zero_ref[s], slice_rec_restart[s], slice_rec_eow_count[3*s +: 3], slice_rec_data[128*s +: 128], slice_rec_valid[s], slice_cin_ready[s]};

    tcc_iso_clamp #(
      .WIDTH (WIDTH)
    ) u_clamp (
      .clamp    (clamp),
      .data_in  (raw),
      .data_out (held)
    );

    assign cin_ready[s] = held[0];
    assign rec_valid[s] = held[1];
    assign rec_data[128*s +: 128] = held[129:2];
    assign rec_eow_count[3*s +: 3] = held[132:130];
    assign rec_restart[s] = held[133];
    assign rec_zero_ref[s] = held[134];
    assign rec_idle[s] = held[135];
    assign bist_busy[s] = held[136];
    assign bist_fail[s] = held[137];
    assign scan_out[4*s +: 4] = held[141:138];
  end

endmodule
