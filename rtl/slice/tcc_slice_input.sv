// Slice port register and admission

module tcc_slice_input #(
  parameter int LANES = 5
) (
  input  logic                  core_clk,
  input  logic                  slice_rst_n,

  input  logic                  cin_valid,
  input  logic [2:0]            cin_count,
  input  logic                  cin_flush,
  input  logic [32*LANES-1:0]   cin_data,
  output logic                  cin_ready,

  output logic                  in_valid,
  output logic [2:0]            in_count,
  output logic                  in_flush,
  output logic [32*LANES-1:0]   in_data,

  input  logic [LANES-1:0]      s0_net_valid,
  input  logic [LANES-1:0]      s0_nonzero,
  input  logic                  s0_window_end,

  input  logic                  s1_valid,
  input  logic                  s1_flush,
  input  logic                  s1_window_end,
  input  logic [LANES-1:0]      s1_net_valid,
  input  logic [LANES-1:0]      s1_nonzero,
  input  logic [LANES-1:0][4:0] s1_len_a,
  input  logic [LANES-1:0][4:0] s1_len_b,

  input  logic [6:0]            s3_offset,
  input  logic [6:0]            s3_end,
  input  logic [9:0]            fill_next,
  input  logic [6:0]            space,

  input  logic                  bist_busy,
  input  logic                  store_ready
);

  // Record sizes
  localparam int WORD_BITS = 128;
  localparam int NET_BITS = 44;
  localparam int LENGTH_BITS = 10;
  localparam int RUN_BITS = 16;
  localparam int END_BITS = 5;
  localparam int PAD_BITS = WORD_BITS - 1;
  localparam int WORST_BITS = NET_BITS * LANES + RUN_BITS + END_BITS;

  // The latency check counts a transfer of unknown lengths at its incompressible size. The
  // capacity then follows, because the worst case adds at most 21 bits for each of the four
  // unknown transfers to a fill of at most five words, well inside the eight-word accumulator.
  localparam int TYPICAL_BITS = NET_BITS * LANES;
  localparam int MARGIN_BITS = 5 * WORD_BITS;

  // Limits on the bits still to come, one for each point at which the packer may run out of
  // whole words, counting the releases that remain until the new transfer lands. The bits of
  // the partial word left at that point come on top.
  localparam int DRY_BASE = MARGIN_BITS - TYPICAL_BITS;
  localparam int LIMIT_DRY_S2 = DRY_BASE + 4 * WORD_BITS;
  localparam int LIMIT_DRY_S3 = DRY_BASE + 5 * WORD_BITS;
  localparam int LIMIT_DRY_S4 = DRY_BASE + 6 * WORD_BITS;
  localparam int LIMIT_DRY_S5 = DRY_BASE + 7 * WORD_BITS;
  localparam int LIMIT_BUSY = MARGIN_BITS - TYPICAL_BITS + 9 * WORD_BITS;

  // FIFO words for the worst case of the six youngest transfers, rounding up, and for the
  // two presented words that the registered space does not yet count
  localparam int CREDIT_BITS = 6 * WORST_BITS + PAD_BITS + 2 * WORD_BITS;

  // Capture the port every cycle
  // A transfer counts only in the cycle after a ready, so nothing is taken in the first cycle
  // after a reset.
  logic ready_before;
  logic arriving;

  assign arriving = cin_valid & ready_before;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      ready_before <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready_before <= cin_ready;
      in_valid <= arriving;
    end
  end

  always_ff @(posedge core_clk) begin
    in_count <= cin_count;
    in_flush <= cin_flush;
    in_data <= cin_data;
  end

  // Look up the bits of the arriving transfer plus a number of permitted ones
  function automatic logic [9:0] young_bits(input logic valid, input logic flush,
                                            input logic [2:0] count, input int permitted);
    young_bits = 10'(TYPICAL_BITS * permitted);
    if (valid && flush) begin
      young_bits = 10'(TYPICAL_BITS * permitted + PAD_BITS);
    end else if (valid) begin
      for (int nets = 1; nets <= LANES; nets++) begin
        if (count == 3'(nets)) begin
          young_bits = 10'(TYPICAL_BITS * permitted + NET_BITS * nets);
        end
      end
    end
  endfunction

  // Register the bound of the S0 and permitted transfers with the port
  // There is one value for each state of the ready that this cycle decides, so the checks
  // start from flops.
  logic [9:0] young_idle;
  logic [9:0] young_ready;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      young_idle <= '0;
      young_ready <= 10'(TYPICAL_BITS);
    end else if (cin_ready) begin
      young_idle <= young_bits(arriving, cin_flush, cin_count, 1);
      young_ready <= young_bits(arriving, cin_flush, cin_count, 2);
    end else begin
      young_idle <= young_bits(arriving, cin_flush, cin_count, 0);
      young_ready <= young_bits(arriving, cin_flush, cin_count, 1);
    end
  end

  // Track a zero run that is still open after the S1 transfer
  logic [LANES-1:0] s1_last;
  logic             s1_last_zero;
  logic             run_open;
  logic             run_open_next;

  always_comb begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      s1_last[lane] = s1_net_valid[lane] & ~s1_net_valid[lane + 1];
    end
    s1_last[LANES - 1] = s1_net_valid[LANES - 1];
  end

  assign s1_last_zero = |(s1_last & ~s1_nonzero);

  always_comb begin
    if (bist_busy) begin
      run_open_next = 1'b0;
    end else if (s1_valid && !s1_flush) begin
      run_open_next = s1_last_zero & ~s1_window_end;
    end else begin
      run_open_next = run_open;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      run_open <= 1'b0;
    end else begin
      run_open <= run_open_next;
    end
  end

  // Add the fixed parts of the S0 records: length codes, run records, end code and padding
  logic [LANES-1:0] s0_last;
  logic             s0_last_zero;
  logic [LANES-1:0] run_before;
  logic [7:0]       fixed_next;
  logic [7:0]       fixed_s1;

  always_comb begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      s0_last[lane] = s0_net_valid[lane] & ~s0_net_valid[lane + 1];
    end
    s0_last[LANES - 1] = s0_net_valid[LANES - 1];
  end

  assign s0_last_zero = |(s0_last & ~s0_nonzero);

  always_comb begin
    run_before[0] = s0_nonzero[0] & run_open_next;
    for (int lane = 1; lane < LANES; lane++) begin
      run_before[lane] = s0_nonzero[lane] & ~s0_nonzero[lane - 1];
    end
  end

  // Count nonzero nets and run records, then scale; a flush has neither, so its padding is
  // merged with an OR
  logic [2:0] nonzero_count;
  logic [2:0] run_count;
  logic [7:0] end_bits;

  always_comb begin
    nonzero_count = 3'd0;
    run_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      nonzero_count = nonzero_count + 3'(s0_nonzero[lane]);
      run_count = run_count + 3'(run_before[lane]);
    end
  end

  always_comb begin
    if (!s0_window_end) begin
      end_bits = 8'd0;
    end else if (s0_last_zero) begin
      end_bits = 8'(RUN_BITS + END_BITS);
    end else begin
      end_bits = 8'(END_BITS);
    end
  end

  assign fixed_next = (8'(LENGTH_BITS) * 8'(nonzero_count) + 8'(RUN_BITS) * 8'(run_count) +
                       end_bits) | ((in_valid && in_flush) ? 8'(PAD_BITS) : 8'd0);

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      fixed_s1 <= '0;
    end else begin
      fixed_s1 <= fixed_next;
    end
  end

  // Carry-save adders for the checks
  // The checks need the S1 bits within the cycle, so every sum stays in carry-save form and
  // ends in a single carry chain.
  typedef logic [12:0] amount_t;

  function automatic amount_t sum3(input amount_t a, input amount_t b, input amount_t c);
    sum3 = a ^ b ^ c;
  endfunction

  function automatic amount_t carry3(input amount_t a, input amount_t b, input amount_t c);
    carry3 = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Reduce twelve operands to eight
  function automatic logic [7:0][12:0] reduce12(input logic [11:0][12:0] operand);
    for (int group = 0; group < 4; group++) begin
      reduce12[2 * group] = sum3(operand[3 * group], operand[3 * group + 1],
                                 operand[3 * group + 2]);
      reduce12[2 * group + 1] = carry3(operand[3 * group], operand[3 * group + 1],
                                       operand[3 * group + 2]);
    end
  endfunction

  // Add nine operands
  function automatic amount_t total9(input logic [8:0][12:0] operand);
    logic [5:0][12:0] level1;
    logic [3:0][12:0] level2;
    logic [2:0][12:0] level3;
    amount_t          last_sum;
    amount_t          last_carry;
    for (int group = 0; group < 3; group++) begin
      level1[2 * group] = sum3(operand[3 * group], operand[3 * group + 1],
                               operand[3 * group + 2]);
      level1[2 * group + 1] = carry3(operand[3 * group], operand[3 * group + 1],
                                     operand[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level2[2 * group] = sum3(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = carry3(level1[3 * group], level1[3 * group + 1],
                                     level1[3 * group + 2]);
    end
    level3[0] = sum3(level2[0], level2[1], level2[2]);
    level3[1] = carry3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    last_sum = sum3(level3[0], level3[1], level3[2]);
    last_carry = carry3(level3[0], level3[1], level3[2]);
    total9 = last_sum + last_carry;
  endfunction

  // Add sixteen operands and one that arrives late
  function automatic amount_t total17(input logic [15:0][12:0] operand, input amount_t late);
    logic [7:0][12:0] level1;
    logic [7:0][12:0] level2;
    level1 = reduce12(operand[11:0]);
    level2 = reduce12({level1, operand[15:12]});
    total17 = total9({level2, late});
  endfunction

  // Tell whether nine operands add up to a negative amount
  function automatic logic negative9(input logic [8:0][12:0] operand);
    negative9 = 1'(total9(operand) >> 12);
  endfunction

  // Gate the field lengths of the S1 nets, which hold stale values in empty lanes
  logic [2*LANES-1:0][12:0] field;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      field[2 * lane] = s1_nonzero[lane] ? amount_t'(s1_len_a[lane]) : '0;
      field[2 * lane + 1] = s1_nonzero[lane] ? amount_t'(s1_len_b[lane]) : '0;
    end
  end

  // Carry the bounds of the S2 to S4 transfers along the pipeline
  logic [7:0] bits_s1;
  logic [7:0] bound_s2;
  logic [7:0] bound_s3;
  logic [7:0] bound_s4;

  assign bits_s1 = 8'(total17({field, amount_t'(fixed_s1), amount_t'(0), amount_t'(0),
                               amount_t'(0), amount_t'(0), amount_t'(0)}, amount_t'(0)));

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      bound_s2 <= '0;
      bound_s3 <= '0;
      bound_s4 <= '0;
    end else begin
      bound_s2 <= bits_s1;
      bound_s3 <= bound_s2;
      bound_s4 <= bound_s3;
    end
  end

  // Prepare the limits for the next cycle from the transfers one stage older
  // A check that lets the packer run out of whole words after some transfer lands counts the
  // partial word that it leaves. The bit offsets at the ends of the S4 and S3 transfers
  // (s3_offset, s3_end) give these partial words exactly, one stage early.
  // The S1 transfer moves to S2 and the fill takes this cycle's arrival and release, so each
  // limit of the next cycle is a sum of values known now. Each register holds the bits that
  // its check counts beyond the young transfers, minus its limit and one, so it stays
  // negative while there is room.
  logic [12:0] credit_base;
  amount_t     fill_credit;
  amount_t     s2_end;
  logic [6:0]  next_s2_end;
  amount_t     excess_s3;
  amount_t     excess_s4;
  amount_t     excess_s5;
  amount_t     excess_busy;
  logic [5:0]  credit_words;

  assign s2_end = amount_t'(7'(s3_end + bound_s2[6:0]));

  // Add the fill last, because it waits for this cycle's release
  assign credit_base = 13'(bound_s4) + 13'(bound_s3) + 13'(bound_s2) + 13'(CREDIT_BITS);

  // Count the first release only when a whole word will be waiting
  // A fill below one word has its bit 7 clear, so adding the word sets that bit.
  assign fill_credit = amount_t'({fill_next[9:8], fill_next[7] | (fill_next[9:7] == 3'd0),
                                  fill_next[6:0]});

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      next_s2_end <= '0;
      excess_s3 <= amount_t'(-LIMIT_DRY_S3 - 1);
      excess_s4 <= amount_t'(-LIMIT_DRY_S4 - 1);
      excess_s5 <= amount_t'(-LIMIT_DRY_S5 - 1);
      excess_busy <= amount_t'(WORD_BITS - LIMIT_BUSY - 1);
      credit_words <= 6'(CREDIT_BITS / WORD_BITS);
    end else begin
      next_s2_end <= 7'(total17({field, amount_t'(fixed_s1), amount_t'(bound_s2), amount_t'(0),
                                 amount_t'(0), amount_t'(0), amount_t'(0)},
                                amount_t'(s3_end)));
      excess_s3 <= total17({field, amount_t'(fixed_s1), amount_t'(-LIMIT_DRY_S3 - 1),
                            amount_t'(0), amount_t'(0), amount_t'(0), amount_t'(0)},
                           s2_end);
      excess_s4 <= total17({field, amount_t'(fixed_s1), amount_t'(-LIMIT_DRY_S4 - 1),
                            amount_t'(bound_s2), amount_t'(0), amount_t'(0), amount_t'(0)},
                           amount_t'(s3_end));
      excess_s5 <= total17({field, amount_t'(fixed_s1), amount_t'(-LIMIT_DRY_S5 - 1),
                            amount_t'(bound_s2), amount_t'(bound_s3), amount_t'(s3_offset),
                            amount_t'(0)}, amount_t'(0));
      excess_busy <= total17({field, amount_t'(fixed_s1), amount_t'(-LIMIT_BUSY - 1),
                              amount_t'(bound_s2), amount_t'(bound_s3), amount_t'(bound_s4),
                              amount_t'(0)}, fill_credit);
      credit_words <= 6'((credit_base + 13'(fill_next)) >> 7);
    end
  end

  // Fold the limit of the S2 check into its own copy of the young bound
  // That check adds the partial word after the S2 transfer, which is only known at the end of
  // this cycle, so its limit cannot go into a register with the other terms.
  amount_t young_idle_s2;
  amount_t young_ready_s2;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      young_idle_s2 <= amount_t'(-LIMIT_DRY_S2 - 1);
      young_ready_s2 <= amount_t'(TYPICAL_BITS - LIMIT_DRY_S2 - 1);
    end else if (cin_ready) begin
      young_idle_s2 <= amount_t'(young_bits(arriving, cin_flush, cin_count, 1)) +
                       amount_t'(-LIMIT_DRY_S2 - 1);
      young_ready_s2 <= amount_t'(young_bits(arriving, cin_flush, cin_count, 2)) +
                        amount_t'(-LIMIT_DRY_S2 - 1);
    end else begin
      young_idle_s2 <= amount_t'(young_bits(arriving, cin_flush, cin_count, 0)) +
                       amount_t'(-LIMIT_DRY_S2 - 1);
      young_ready_s2 <= amount_t'(young_bits(arriving, cin_flush, cin_count, 1)) +
                        amount_t'(-LIMIT_DRY_S2 - 1);
    end
  end

  // Add the S1 bits to the young transfers
  logic [7:0][12:0] young;
  logic [7:0][12:0] young_s2;

  assign young = reduce12({field, amount_t'(fixed_s1),
                           cin_ready ? amount_t'(young_ready) : amount_t'(young_idle)});
  assign young_s2 = reduce12({field, amount_t'(fixed_s1),
                              cin_ready ? young_ready_s2 : young_idle_s2});

  // Check every point at which the packer may run dry, and the FIFO room
  // Each sum is negative exactly when the young transfers fit.
  logic fits_s2;
  logic fits_s3;
  logic fits_s4;
  logic fits_s5;
  logic fits_busy;
  logic fits_fifo;

  assign fits_s2 = negative9({young_s2, amount_t'(next_s2_end)});
  assign fits_s3 = negative9({young, excess_s3});
  assign fits_s4 = negative9({young, excess_s4});
  assign fits_s5 = negative9({young, excess_s5});
  assign fits_busy = negative9({young, excess_busy});
  assign fits_fifo = 7'(credit_words) <= space;

  // Register the ready, low in reset and in the cycle after it
  logic admit;

  assign admit = fits_s2 & fits_s3 & fits_s4 & fits_s5 & fits_busy & fits_fifo;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      cin_ready <= 1'b0;
    end else begin
      cin_ready <= admit & store_ready & ~bist_busy;
    end
  end

endmodule
