// Ophicleide-TCC top

module tcc_top (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         cnt_valid,
  output logic         cnt_ready,
  input  logic [511:0] cnt_data,

  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [255:0] pk_data,
  output logic [1:0]   pk_keep,
  output logic [3:0]   pk_slice,
  output logic [1:0]   pk_header,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic         core_rst_sync_n;
  logic [3:0]   fifo_rst_n;
  logic         reg_rst_sync_n;

  logic         access_valid;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_write_data;
  logic [31:0]  access_read_data;

  logic         enable;
  logic [3:0]   iso_en;
  logic [3:0]   slice_reset;
  logic [3:0]   link;
  logic         bist_start_request;
  logic         idle;
  logic         running;
  logic [15:0]  window;
  logic         accept_pending;
  logic [3:0]   queue_empty;
  logic [3:0]   fifo_empty;
  logic         output_empty;

  logic [3:0]   cin_valid;
  logic [11:0]  cin_count;
  logic [3:0]   cin_flush;
  logic [639:0] cin_data;
  logic [27:0]  rec_space;
  logic [3:0]   slice_rst_n;
  logic [3:0]   slice_bist_start;

  logic [3:0]   slice_cin_ready;
  logic [3:0]   slice_rec_valid;
  logic [511:0] slice_rec_data;
  logic [11:0]  slice_rec_eow_count;
  logic [3:0]   slice_rec_restart;
  logic [3:0]   slice_rec_zero_ref;
  logic [3:0]   slice_rec_idle;
  logic [3:0]   slice_bist_busy;
  logic [3:0]   slice_bist_fail;
  logic [15:0]  slice_scan_out;

  logic [3:0]   cin_ready;
  logic [3:0]   rec_valid;
  logic [511:0] rec_data;
  logic [11:0]  rec_eow_count;
  logic [3:0]   rec_restart;
  logic [3:0]   rec_zero_ref;
  logic [3:0]   rec_idle;
  logic [3:0]   bist_busy;
  logic [3:0]   bist_fail;

  logic [3:0]   rec_idle_status;
  logic         center_bist_busy;

  logic [3:0]   restart_recorded;
  logic [63:0]  restart_window;
  logic [3:0]   restart_written;
  logic [3:0]   restart_sent;

  logic [15:0]  front_valid;
  logic [95:0]  front_flags;
  logic [511:0] head_data;
  logic [511:0] second_data;
  logic [7:0]   head_take;

  logic         test_busy;
  logic         test_refused;
  logic         test_done;
  logic         test_pass;
  logic [3:0]   test_slice_tested;
  logic [3:0]   test_slice_failed;
  logic [3:0]   test_fifo_failed;
  logic         mem_active;
  logic         mem_clear;
  logic         mem_write;
  logic [5:0]   mem_write_address;
  logic [1:0]   mem_write_pattern;
  logic         mem_read;
  logic [5:0]   mem_read_address;
  logic         mem_check;
  logic [1:0]   mem_check_pattern;
  logic [3:0]   fifo_fail;

  // Reset synchronizers
  tcc_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  tcc_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reg_rst_sync_n)
  );

  // Register port and registers
  tcc_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  tcc_regfile u_regfile (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .enable             (enable),
    .iso_en             (iso_en),
    .slice_reset        (slice_reset),
    .bist_start_request (bist_start_request),
    .idle               (idle),
    .running            (running),
    .window             (window),
    .accept_pending     (accept_pending),
    .queue_empty        (queue_empty),
    .fifo_empty         (fifo_empty),
    .output_empty       (output_empty),
    .rec_idle           (rec_idle_status),
    .bist_busy          (test_busy),
    .bist_done          (test_done),
    .bist_pass          (test_pass),
    .bist_slice_tested  (test_slice_tested),
    .bist_slice_failed  (test_slice_failed),
    .bist_fifo_failed   (test_fifo_failed),
    .bist_refused       (test_refused)
  );

  // The POWER bits arrive from copies beside each slice. The reset follows
  // a cycle after the link falls, as the queue's discard does.
  assign link = ~(iso_en | slice_reset);

  // Drive each slice reset from a flop
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      slice_rst_n <= 4'd0;
    end else begin
      slice_rst_n <= ~slice_reset;
    end
  end

  // Copy the test's busy flag at the center for the ready flop
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      center_bist_busy <= 1'b0;
    end else begin
      center_bist_busy <= test_busy;
    end
  end

  // Counter stream into the slices
  tcc_cnt_distributor u_distributor (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .cnt_valid        (cnt_valid),
    .cnt_ready        (cnt_ready),
    .cnt_data         (cnt_data),
    .enable           (enable),
    .iso_en           (iso_en),
    .slice_reset      (slice_reset),
    .bist_busy        (center_bist_busy),
    .cin_ready        (cin_ready),
    .cin_valid        (cin_valid),
    .cin_count        (cin_count),
    .cin_flush        (cin_flush),
    .cin_data         (cin_data),
    .restart_recorded (restart_recorded),
    .restart_window   (restart_window),
    .restart_written  (restart_written),
    .restart_sent     (restart_sent),
    .running          (running),
    .window           (window),
    .accept_pending   (accept_pending),
    .queue_empty      (queue_empty)
  );

  // Slices
  tcc_slice u_slice0 (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n[0]),
    .cin_valid     (cin_valid[0]),
    .cin_count     (cin_count[2:0]),
    .cin_flush     (cin_flush[0]),
    .cin_data      (cin_data[159:0]),
    .cin_ready     (slice_cin_ready[0]),
    .rec_valid     (slice_rec_valid[0]),
    .rec_data      (slice_rec_data[127:0]),
    .rec_eow_count (slice_rec_eow_count[2:0]),
    .rec_restart   (slice_rec_restart[0]),
    .rec_zero_ref  (slice_rec_zero_ref[0]),
    .rec_space     (rec_space[6:0]),
    .rec_idle      (slice_rec_idle[0]),
    .bist_start    (slice_bist_start[0]),
    .bist_busy     (slice_bist_busy[0]),
    .bist_fail     (slice_bist_fail[0]),
    .scan_in       (scan_in[3:0]),
    .scan_out      (slice_scan_out[3:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  tcc_slice u_slice1 (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n[1]),
    .cin_valid     (cin_valid[1]),
    .cin_count     (cin_count[5:3]),
    .cin_flush     (cin_flush[1]),
    .cin_data      (cin_data[319:160]),
    .cin_ready     (slice_cin_ready[1]),
    .rec_valid     (slice_rec_valid[1]),
    .rec_data      (slice_rec_data[255:128]),
    .rec_eow_count (slice_rec_eow_count[5:3]),
    .rec_restart   (slice_rec_restart[1]),
    .rec_zero_ref  (slice_rec_zero_ref[1]),
    .rec_space     (rec_space[13:7]),
    .rec_idle      (slice_rec_idle[1]),
    .bist_start    (slice_bist_start[1]),
    .bist_busy     (slice_bist_busy[1]),
    .bist_fail     (slice_bist_fail[1]),
    .scan_in       (scan_in[7:4]),
    .scan_out      (slice_scan_out[7:4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  tcc_slice u_slice2 (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n[2]),
    .cin_valid     (cin_valid[2]),
    .cin_count     (cin_count[8:6]),
    .cin_flush     (cin_flush[2]),
    .cin_data      (cin_data[479:320]),
    .cin_ready     (slice_cin_ready[2]),
    .rec_valid     (slice_rec_valid[2]),
    .rec_data      (slice_rec_data[383:256]),
    .rec_eow_count (slice_rec_eow_count[8:6]),
    .rec_restart   (slice_rec_restart[2]),
    .rec_zero_ref  (slice_rec_zero_ref[2]),
    .rec_space     (rec_space[20:14]),
    .rec_idle      (slice_rec_idle[2]),
    .bist_start    (slice_bist_start[2]),
    .bist_busy     (slice_bist_busy[2]),
    .bist_fail     (slice_bist_fail[2]),
    .scan_in       (scan_in[11:8]),
    .scan_out      (slice_scan_out[11:8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  tcc_slice u_slice3 (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n[3]),
    .cin_valid     (cin_valid[3]),
    .cin_count     (cin_count[11:9]),
    .cin_flush     (cin_flush[3]),
    .cin_data      (cin_data[639:480]),
    .cin_ready     (slice_cin_ready[3]),
    .rec_valid     (slice_rec_valid[3]),
    .rec_data      (slice_rec_data[511:384]),
    .rec_eow_count (slice_rec_eow_count[11:9]),
    .rec_restart   (slice_rec_restart[3]),
    .rec_zero_ref  (slice_rec_zero_ref[3]),
    .rec_space     (rec_space[27:21]),
    .rec_idle      (slice_rec_idle[3]),
    .bist_start    (slice_bist_start[3]),
    .bist_busy     (slice_bist_busy[3]),
    .bist_fail     (slice_bist_fail[3]),
    .scan_in       (scan_in[15:12]),
    .scan_out      (slice_scan_out[15:12]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Clamps on every slice output
  tcc_isolation u_isolation (
    .iso_en              (iso_en),
    .test_mode           (test_mode),
    .slice_cin_ready     (slice_cin_ready),
    .slice_rec_valid     (slice_rec_valid),
    .slice_rec_data      (slice_rec_data),
    .slice_rec_eow_count (slice_rec_eow_count),
    .slice_rec_restart   (slice_rec_restart),
    .slice_rec_zero_ref  (slice_rec_zero_ref),
    .slice_rec_idle      (slice_rec_idle),
    .slice_bist_busy     (slice_bist_busy),
    .slice_bist_fail     (slice_bist_fail),
    .slice_scan_out      (slice_scan_out),
    .cin_ready           (cin_ready),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_eow_count       (rec_eow_count),
    .rec_restart         (rec_restart),
    .rec_zero_ref        (rec_zero_ref),
    .rec_idle            (rec_idle),
    .bist_busy           (bist_busy),
    .bist_fail           (bist_fail),
    .scan_out            (scan_out[15:0])
  );

  // Register the clamped idle flags beside the slices for the register file
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      rec_idle_status <= 4'h0;
    end else begin
      rec_idle_status <= rec_idle;
    end
  end

  // Copy the synchronized reset beside each FIFO, whose flag array's clock
  // gates take it as an enable and see their clocks early
  for (genvar s = 0; s < 4; s++) begin : g_fifo_reset
    tcc_local_copy #(
      .WIDTH       (1),
      .RESET_VALUE (1'b0)
    ) u_reset_copy (
      .clk      (core_clk),
      .rst_n    (1'b1),
      .data_in  (core_rst_sync_n),
      .data_out (fifo_rst_n[s])
    );
  end

  // Record FIFOs below the slices
  tcc_record_fifo u_fifo0 (
    .clk                (core_clk),
    .rst_n              (fifo_rst_n[0]),
    .link               (link[0]),
    .rec_valid          (rec_valid[0]),
    .rec_data           (rec_data[127:0]),
    .rec_eow_count      (rec_eow_count[2:0]),
    .rec_restart        (rec_restart[0]),
    .rec_zero_ref       (rec_zero_ref[0]),
    .rec_space          (rec_space[6:0]),
    .restart_recorded   (restart_recorded[0]),
    .restart_written    (restart_written[0]),
    .front_valid        (front_valid[3:0]),
    .front_flags        (front_flags[23:0]),
    .head_data          (head_data[127:0]),
    .second_data        (second_data[127:0]),
    .head_take          (head_take[1:0]),
    .empty              (fifo_empty[0]),
    .bist_active        (mem_active),
    .bist_clear         (mem_clear),
    .bist_write         (mem_write),
    .bist_write_address (mem_write_address),
    .bist_write_pattern (mem_write_pattern),
    .bist_read          (mem_read),
    .bist_read_address  (mem_read_address),
    .bist_check         (mem_check),
    .bist_check_pattern (mem_check_pattern),
    .bist_fail          (fifo_fail[0])
  );

  tcc_record_fifo u_fifo1 (
    .clk                (core_clk),
    .rst_n              (fifo_rst_n[1]),
    .link               (link[1]),
    .rec_valid          (rec_valid[1]),
    .rec_data           (rec_data[255:128]),
    .rec_eow_count      (rec_eow_count[5:3]),
    .rec_restart        (rec_restart[1]),
    .rec_zero_ref       (rec_zero_ref[1]),
    .rec_space          (rec_space[13:7]),
    .restart_recorded   (restart_recorded[1]),
    .restart_written    (restart_written[1]),
    .front_valid        (front_valid[7:4]),
    .front_flags        (front_flags[47:24]),
    .head_data          (head_data[255:128]),
    .second_data        (second_data[255:128]),
    .head_take          (head_take[3:2]),
    .empty              (fifo_empty[1]),
    .bist_active        (mem_active),
    .bist_clear         (mem_clear),
    .bist_write         (mem_write),
    .bist_write_address (mem_write_address),
    .bist_write_pattern (mem_write_pattern),
    .bist_read          (mem_read),
    .bist_read_address  (mem_read_address),
    .bist_check         (mem_check),
    .bist_check_pattern (mem_check_pattern),
    .bist_fail          (fifo_fail[1])
  );

  tcc_record_fifo u_fifo2 (
    .clk                (core_clk),
    .rst_n              (fifo_rst_n[2]),
    .link               (link[2]),
    .rec_valid          (rec_valid[2]),
    .rec_data           (rec_data[383:256]),
    .rec_eow_count      (rec_eow_count[8:6]),
    .rec_restart        (rec_restart[2]),
    .rec_zero_ref       (rec_zero_ref[2]),
    .rec_space          (rec_space[20:14]),
    .restart_recorded   (restart_recorded[2]),
    .restart_written    (restart_written[2]),
    .front_valid        (front_valid[11:8]),
    .front_flags        (front_flags[71:48]),
    .head_data          (head_data[383:256]),
    .second_data        (second_data[383:256]),
    .head_take          (head_take[5:4]),
    .empty              (fifo_empty[2]),
    .bist_active        (mem_active),
    .bist_clear         (mem_clear),
    .bist_write         (mem_write),
    .bist_write_address (mem_write_address),
    .bist_write_pattern (mem_write_pattern),
    .bist_read          (mem_read),
    .bist_read_address  (mem_read_address),
    .bist_check         (mem_check),
    .bist_check_pattern (mem_check_pattern),
    .bist_fail          (fifo_fail[2])
  );

  tcc_record_fifo u_fifo3 (
    .clk                (core_clk),
    .rst_n              (fifo_rst_n[3]),
    .link               (link[3]),
    .rec_valid          (rec_valid[3]),
    .rec_data           (rec_data[511:384]),
    .rec_eow_count      (rec_eow_count[11:9]),
    .rec_restart        (rec_restart[3]),
    .rec_zero_ref       (rec_zero_ref[3]),
    .rec_space          (rec_space[27:21]),
    .restart_recorded   (restart_recorded[3]),
    .restart_written    (restart_written[3]),
    .front_valid        (front_valid[15:12]),
    .front_flags        (front_flags[95:72]),
    .head_data          (head_data[511:384]),
    .second_data        (second_data[511:384]),
    .head_take          (head_take[7:6]),
    .empty              (fifo_empty[3]),
    .bist_active        (mem_active),
    .bist_clear         (mem_clear),
    .bist_write         (mem_write),
    .bist_write_address (mem_write_address),
    .bist_write_pattern (mem_write_pattern),
    .bist_read          (mem_read),
    .bist_read_address  (mem_read_address),
    .bist_check         (mem_check),
    .bist_check_pattern (mem_check_pattern),
    .bist_fail          (fifo_fail[3])
  );

  // Merge onto the output
  tcc_merge u_merge (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .front_valid      (front_valid),
    .front_flags      (front_flags),
    .head_data        (head_data),
    .second_data      (second_data),
    .head_take        (head_take),
    .restart_window   (restart_window),
    .restart_sent     (restart_sent),
    .pk_valid         (pk_valid),
    .pk_ready         (pk_ready),
    .pk_data          (pk_data),
    .pk_keep          (pk_keep),
    .pk_slice         (pk_slice),
    .pk_header        (pk_header),
    .output_empty     (output_empty)
  );

  // Memory test
  tcc_top_bist u_bist (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .start_request     (bist_start_request),
    .idle              (idle),
    .iso_en            (iso_en),
    .slice_reset       (slice_reset),
    .busy              (test_busy),
    .refused           (test_refused),
    .slice_bist_start  (slice_bist_start),
    .slice_bist_busy   (bist_busy),
    .slice_bist_fail   (bist_fail),
    .mem_active        (mem_active),
    .mem_clear         (mem_clear),
    .mem_write         (mem_write),
    .mem_write_address (mem_write_address),
    .mem_write_pattern (mem_write_pattern),
    .mem_read          (mem_read),
    .mem_read_address  (mem_read_address),
    .mem_check         (mem_check),
    .mem_check_pattern (mem_check_pattern),
    .fifo_fail         (fifo_fail),
    .done              (test_done),
    .pass              (test_pass),
    .slice_tested      (test_slice_tested),
    .slice_failed      (test_slice_failed),
    .fifo_failed       (test_fifo_failed)
  );

  // Tie the top's own chain outputs low until scan insertion connects them
  assign scan_out[23:16] = 8'd0;

endmodule
