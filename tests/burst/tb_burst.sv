// Incompressible burst bench
`timescale 1ns/1ps

module tb_burst;

  localparam int BEATS = 512;
  localparam logic [15:0] STEP = 16'd40000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_POWER = 16'h0008;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         cnt_valid = 1'b0;
  logic         cnt_ready;
  logic [511:0] cnt_data = '0;
  logic         pk_valid;
  logic [255:0] pk_data;
  logic [1:0]   pk_keep;
  logic [3:0]   pk_slice;
  logic [1:0]   pk_header;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  scan_out;

  always #0.4445 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  tcc_top dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .cnt_valid  (cnt_valid),
    .cnt_ready  (cnt_ready),
    .cnt_data   (cnt_data),
    .pk_valid   (pk_valid),
    .pk_ready   (1'b1),
    .pk_data    (pk_data),
    .pk_keep    (pk_keep),
    .pk_slice   (pk_slice),
    .pk_header  (pk_header),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_in    (24'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  tcc_reg_host host (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Run settings
  int length = 32;
  int first_start = 0;
  int last_start = BEATS - 1;
  int start_step = 1;
  int order = 1;
  int start_count;

  // Stream state
  logic [15:0] value [0:BEATS-1];
  int    offered = 0;
  int    burst_index = -1;
  int    burst_begin = 0;
  int    burst_start = 0;
  int    phase = -1;
  bit    streaming = 1'b0;
  bit    finished = 1'b0;

  // Figures of the burst and of the run
  int lost = 0;
  int peak = 0;
  int least_space = 127;
  int settle = 0;
  int total_lost = 0;
  int starts_lost = 0;
  int worst_lost = 0;
  int worst_lost_start = -1;
  int highest_peak = 0;
  int highest_peak_start = -1;
  int lowest_peak = 99;
  int lowest_space = 127;
  int unsettled = 0;

  function automatic bit in_burst(input int beat);
    return streaming && (beat >= burst_begin) && (beat < burst_begin + length);
  endfunction

  // Net value of a beat: a burst beat toggles between 0 and STEP, so that
  // both counters of each net move by exactly STEP and code in 44 bits
  function automatic logic [15:0] offer_value(input int beat);
    logic [15:0] old;
    old = value[beat % BEATS];
    if (!in_burst(beat)) begin
      return old;
    end
    return (old == 16'd0) ? STEP : 16'd0;
  endfunction

  task automatic present(input int beat);
    logic [15:0] net;
    net = offer_value(beat);
    cnt_data = {32{net, net}};
  endtask

  // Count the beats that a queue holds, with the one that it commits at
  // this edge, which is the figure that its room check compares
  function automatic int queue_count(input int s);
    case (s)
      0: return int'(dut.u_distributor.g_queue[0].count_kept);
      1: return int'(dut.u_distributor.g_queue[1].count_kept);
      2: return int'(dut.u_distributor.g_queue[2].count_kept);
      default: return int'(dut.u_distributor.g_queue[3].count_kept);
    endcase
  endfunction

  // Close the figures of one burst
  task automatic report_burst();
    $display("burst: length %0d start %0d lost %0d peak %0d space %0d phase %0d", length, burst_start, lost, peak, least_space, phase);
    total_lost += lost;
    if (lost > 0) begin
      starts_lost++;
    end
    if (lost > worst_lost) begin
      worst_lost = lost;
      worst_lost_start = burst_start;
    end
    if (peak > highest_peak) begin
      highest_peak = peak;
      highest_peak_start = burst_start;
    end
    if (peak < lowest_peak) begin
      lowest_peak = peak;
    end
    if (least_space < lowest_space) begin
      lowest_space = least_space;
    end
  endtask

  // Place the next burst at its start beat in the first window that leaves
  // a whole window after the last burst's first beat. An order other than 1
  // visits the starts in another sequence, so that each start meets the
  // packer at another bit offset.
  task automatic next_burst();
    int start;
    burst_index++;
    start = first_start + start_step * ((burst_index * order) % start_count);
    if (burst_index == 0) begin
      burst_begin = BEATS + start;
    end else begin
      burst_begin = burst_begin + BEATS + (start - burst_start + BEATS) % BEATS;
    end
    burst_start = start;
    lost = 0;
    peak = 0;
    least_space = 127;
    phase = -1;
  endtask

  // Source: offer a beat every cycle and keep what was accepted
  always @(posedge core_clk) begin
    if (streaming && !finished) begin
      if (cnt_valid && cnt_ready) begin
        value[offered % BEATS] = offer_value(offered);
        offered++;
      end

      // Note the packer's bit offset as the burst's first beat is offered
      if (offered == burst_begin && phase < 0) begin
        phase = int'(dut.u_slice0.u_prefix.offset[6:0]);
      end

      // Measure from the first beat of the burst to the first of the next
      if (offered >= burst_begin) begin
        if (!cnt_ready) begin
          lost++;
        end
        for (int s = 0; s < 4; s++) begin
          if (queue_count(s) > peak) begin
            peak = queue_count(s);
          end
          if (int'(dut.rec_space[7*s +: 7]) < least_space) begin
            least_space = int'(dut.rec_space[7*s +: 7]);
          end
        end
      end

      // Check that the queues have settled before the next burst starts
      if (offered == burst_begin + BEATS - 1 && cnt_ready) begin
        for (int s = 0; s < 4; s++) begin
          if (queue_count(s) > 2) begin
            settle++;
          end
        end
      end

      if (offered >= burst_begin + BEATS) begin
        report_burst();
        if (settle != 0) begin
          unsettled++;
          settle = 0;
        end
        if (burst_index + 1 >= start_count) begin
          finished = 1'b1;
        end else begin
          next_burst();
          if (burst_index % 64 == 0) begin
            $display("burst: length %0d at start %0d, %0d lost cycles so far", length, burst_start, total_lost);
          end
        end
      end
    end
    #0.1;
    present(offered);
  end

  initial begin
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("first=%d", first_start));
    void'($value$plusargs("last=%d", last_start));
    void'($value$plusargs("step=%d", start_step));
    void'($value$plusargs("order=%d", order));
    start_count = (last_start - first_start) / start_step + 1;

    // Refuse an order that would visit a start twice
    for (int k = 1; k < start_count; k++) begin
      if ((k * order) % start_count == 0) begin
        $display("FAIL burst: order %0d visits a start twice among %0d", order, start_count);
        $finish;
      end
    end
    for (int k = 0; k < BEATS; k++) begin
      value[k] = 16'd0;
    end

    // Reset both domains
    $display("burst: length %0d, starts %0d to %0d by %0d in order %0d", length, first_start, last_start, start_step, order);
    repeat (20) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (5) @(posedge reg_clk);

    // Release the slices, then their clamps, then start the stream
    host.write(A_POWER, 32'h0000000F);
    host.write(A_POWER, 32'h00000000);
    host.write(A_CONTROL, 32'h00000001);
    @(posedge core_clk);
    #0.2;
    next_burst();
    streaming = 1'b1;
    cnt_valid = 1'b1;

    wait (finished);
    $display("burst: summary length %0d starts %0d lost %0d starts_lost %0d worst_lost %0d at %0d peak %0d to %0d at %0d space %0d unsettled %0d",
             length, burst_index + 1, total_lost, starts_lost, worst_lost, worst_lost_start,
             lowest_peak, highest_peak, highest_peak_start, lowest_space, unsettled);
    $finish;
  end

endmodule
