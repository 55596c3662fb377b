// Memory test sequencer

module tcc_top_bist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start_request,
  input  logic       idle,
  input  logic [3:0] iso_en,
  input  logic [3:0] slice_reset,
  output logic       busy,
  output logic       refused,

  output logic [3:0] slice_bist_start,
  input  logic [3:0] slice_bist_busy,
  input  logic [3:0] slice_bist_fail,

  output logic       mem_active,
  output logic       mem_clear,
  output logic       mem_write,
  output logic [5:0] mem_write_address,
  output logic [1:0] mem_write_pattern,
  output logic       mem_read,
  output logic [5:0] mem_read_address,
  output logic       mem_check,
  output logic [1:0] mem_check_pattern,
  input  logic [3:0] fifo_fail,

  output logic       done,
  output logic       pass,
  output logic [3:0] slice_tested,
  output logic [3:0] slice_failed,
  output logic [3:0] fifo_failed
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_MARCH = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;
  localparam logic [1:0] PHASE_SLICES = 2'd3;

  logic [1:0] phase;
  logic       background;
  logic [2:0] element;
  logic [5:0] address;
  logic       second_op;
  logic [1:0] drain_count;
  logic       start;
  logic       busy_q;
  logic [3:0] link;
  logic [3:0] busy_seen;
  logic [3:0] slice_done;
  logic [3:0] busy_in;
  logic [3:0] fail_in;
  logic       is_read;
  logic       last_op;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       element_end;
  logic [1:0] read_pattern;
  logic [1:0] write_pattern;

  assign link = ~(iso_en | slice_reset);
  assign busy = (phase != PHASE_IDLE);

  // Refuse a start in the cycle after a test as well. A stream that the
  // enable starts then is not yet in the idle flag.
  assign start = start_request && !busy && !busy_q && idle;
  assign refused = start_request && (busy || busy_q || !idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  // Run March C- as listed in "Functional RAM Testing", section "Test
  // algorithms for RAM": E0 w0, E1 up r0 w1, E2 up r1 w0, E3 down r0 w1,
  // E4 down r1 w0, E5 r0. One operation a cycle keeps the read and the
  // write of an address on different edges of the two-port macro.
  assign is_read = (element == 3'd5) || ((element != 3'd0) && !second_op);
  assign last_op = (element == 3'd0) || (element == 3'd5) || second_op;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign element_end = last_op && (descending ? (address == 6'd0) : (address == 6'd63));

  // Write a background for 0 and its complement for 1, as the section
  // "Test of Word-Oriented Memories" of the same slides asks. The
  // checkerboard (0x5555... at even addresses for 0) also finds bridges
  // between neighboring bits, which the solid background cannot excite.
  assign read_pattern = background ? {address[0] ^ read_value, !address[0] ^ read_value} : {2{read_value}};
  assign write_pattern = background ? {address[0] ^ write_value, !address[0] ^ write_value} : {2{write_value}};

  // Sequence the elements and backgrounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      background <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second_op <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_MARCH;
            background <= 1'b0;
            element <= 3'd0;
            address <= 6'd0;
            second_op <= 1'b0;
          end
        end
        PHASE_MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else if (!element_end) begin
            second_op <= 1'b0;
            address <= descending ? address - 6'd1 : address + 6'd1;
          end else if (element != 3'd5) begin
            second_op <= 1'b0;
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 6'd63 : 6'd0;
          end else if (!background) begin
            second_op <= 1'b0;
            background <= 1'b1;
            element <= 3'd0;
            address <= 6'd0;
          end else begin
            phase <= PHASE_DRAIN;
            drain_count <= 2'd0;
          end
        end
        PHASE_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            phase <= PHASE_SLICES;
          end
        end
        default: begin
          if (&slice_done) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the macros from flops, and check a cycle after each read. The
  // background of a read goes out with the read, and each FIFO holds it for
  // its check beside the macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_active <= 1'b0;
      mem_clear <= 1'b0;
      mem_write <= 1'b0;
      mem_write_address <= 6'd0;
      mem_write_pattern <= 2'd0;
      mem_read <= 1'b0;
      mem_read_address <= 6'd0;
      mem_check <= 1'b0;
      mem_check_pattern <= 2'd0;
    end else begin
      mem_active <= busy || start;
      mem_clear <= start;
      mem_write <= (phase == PHASE_MARCH) && !is_read;
      mem_write_address <= address;
      mem_write_pattern <= write_pattern;
      mem_read <= (phase == PHASE_MARCH) && is_read;
      mem_read_address <= address;
      mem_check <= mem_read;
      mem_check_pattern <= read_pattern;
    end
  end

  // Register the clamped slice status at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_in <= 4'd0;
      fail_in <= 4'd0;
    end else begin
      busy_in <= slice_bist_busy;
      fail_in <= slice_bist_fail;
    end
  end

  // Start the released and unclamped slices, then follow each one. A slice
  // that is held or clamped during its test, or never shows busy, fails.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_bist_start[s] <= 1'b0;
        slice_tested[s] <= 1'b0;
        slice_failed[s] <= 1'b0;
        slice_done[s] <= 1'b1;
        busy_seen[s] <= 1'b0;
      end else if (start) begin
        slice_bist_start[s] <= link[s];
        slice_tested[s] <= link[s];
        slice_failed[s] <= 1'b0;
        slice_done[s] <= !link[s];
        busy_seen[s] <= 1'b0;
      end else begin
        slice_bist_start[s] <= 1'b0;
        if (busy && !slice_done[s]) begin
          if (!link[s]) begin
            slice_failed[s] <= 1'b1;
            slice_done[s] <= 1'b1;
          end else if (busy_in[s]) begin
            busy_seen[s] <= 1'b1;
          end else if (busy_seen[s]) begin
            slice_failed[s] <= fail_in[s];
            slice_done[s] <= 1'b1;
          end else if (phase == PHASE_SLICES) begin
            slice_failed[s] <= 1'b1;
            slice_done[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Report the result when every part has finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= 1'b0;
      fifo_failed <= 4'd0;
    end else if (start) begin
      fifo_failed <= 4'd0;
    end else if ((phase == PHASE_SLICES) && (&slice_done)) begin
      done <= 1'b1;
      pass <= !(|slice_failed) && !(|fifo_fail);
      fifo_failed <= fifo_fail;
    end
  end

endmodule
