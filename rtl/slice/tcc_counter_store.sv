// Counter store

module tcc_counter_store #(
  parameter int LANES = 5
) (
  input  logic                   core_clk,
  input  logic                   slice_rst_n,
  input  logic                   scan_en,

  input  logic [159:0]           in_data,
  input  logic [LANES-1:0]       s0_net_valid,
  input  logic [10:0]            net_index,
  input  logic [10:0]            net_next,
  input  logic                   s0_window_end,
  input  logic                   set_select,
  input  logic                   zero_ref,

  output logic [LANES-1:0][31:0] previous,
  input  logic                   cin_ready,
  output logic                   store_ready,

  input  logic                   bist_start,
  input  logic                   rec_idle,
  output logic                   bist_busy,
  output logic                   bist_fail
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_FILL_ROW,
    READ_FILL_NEXT,
    READ_RUN
  } read_state_t;

  // A transfer of up to five nets touches at most two adjacent rows, one in each bank, so
  // two rows of four nets (eight slots, indexed by the low three bits of the net index)
  // hold every net of the S0 transfer, for reading and for row assembly alike. The
  // store therefore serves at most five lanes.
  logic [2:0]       slot_base;
  logic [7:0]       lane_valid;
  logic [7:0][31:0] lane_data;
  logic [7:0]       slot_covered;
  logic [7:0][31:0] slot_data;

  assign slot_base = net_index[2:0];
  assign lane_valid = 8'(s0_net_valid);
  assign lane_data = 256'(in_data[32*LANES-1:0]);

  // Map every slot to the lane that carries its net
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [2:0] lane;

    assign lane = 3'(slot) - slot_base;
    assign slot_covered[slot] = lane_valid[lane];
    assign slot_data[slot] = lane_data[lane];
  end

  // Retire a row when the transfer holds its last net
  logic [1:0] row_retire;

  assign row_retire = {slot_covered[7], slot_covered[3]};

  // Assemble the current nets into rows
  logic [7:0][31:0] assembly;

  for (genvar slot = 0; slot < 8; slot++) begin : g_assembly
    logic        slot_clk;
    logic [31:0] counters;

    tcc_clock_gate u_slot_gate (
      .clk       (core_clk),
      .enable    (slot_covered[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      counters <= slot_data[slot];
    end

    assign assembly[slot] = counters;
  end

  // Write a row in the cycle that brings its last net, merging the arriving nets with
  // the ones already assembled
  logic [1:0][7:0]  row_address;
  logic [7:0][31:0] row_data;

  assign row_address[0] = net_index[10:3] + 8'(net_index[2]);
  assign row_address[1] = net_index[10:3];

  for (genvar slot = 0; slot < 8; slot++) begin : g_row_data
    assign row_data[slot] = slot_covered[slot] ? slot_data[slot] : assembly[slot];
  end

  // Read ahead in the previous window's set
  read_state_t     read_state;
  logic            reading;
  logic            read_set;
  logic [1:0][7:0] read_address;
  logic [1:0]      row_load;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n || bist_busy) begin
      read_state <= READ_IDLE;
    end else if (s0_window_end) begin
      read_state <= READ_FILL_ROW;
    end else begin
      case (read_state)
        READ_FILL_ROW:  read_state <= READ_FILL_NEXT;
        READ_FILL_NEXT: read_state <= READ_RUN;
        default:        read_state <= read_state;
      endcase
    end
  end

  // The next window reads the set that the ending window's last row was written to in
  // the cycle before.
  assign reading = (read_state == READ_FILL_ROW) || (read_state == READ_FILL_NEXT) ||
                   (read_state == READ_RUN);
  assign read_set = ~set_select;

  // Keep the row after each active row in the RAM output, reading it every cycle, and
  // step on when the bank retires its active row. Both candidate addresses are
  // registered, so the retire decision only drives the final select.
  logic [1:0][7:0] next_row_address;
  logic [1:0][7:0] address_plus_one;
  logic [1:0][7:0] address_plus_two;

  assign next_row_address[0] = net_next[10:3] + 8'(net_next[2]);
  assign next_row_address[1] = net_next[10:3];

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      address_plus_one[bank] <= next_row_address[bank] + 8'd1;
      address_plus_two[bank] <= next_row_address[bank] + 8'd2;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_state == READ_FILL_ROW) begin
        read_address[bank] = 8'd0;
      end else if (row_retire[bank]) begin
        read_address[bank] = address_plus_two[bank];
      end else begin
        read_address[bank] = address_plus_one[bank];
      end
    end
  end

  // Load an active row when its bank retires a row
  assign row_load[0] = (read_state == READ_FILL_NEXT) ||
                       ((read_state == READ_RUN) && row_retire[0]);
  assign row_load[1] = (read_state == READ_FILL_NEXT) ||
                       ((read_state == READ_RUN) && row_retire[1]);

  // Memory test
  logic                 bist_enable;
  logic                 bist_write;
  logic [7:0]           bist_address;
  logic [63:0]          bist_write_data;
  logic [7:0][63:0]     ram_read_data;

  tcc_slice_bist u_bist (
    .core_clk       (core_clk),
    .slice_rst_n    (slice_rst_n),
    .bist_start     (bist_start),
    .rec_idle       (rec_idle),
    .bist_busy      (bist_busy),
    .bist_fail      (bist_fail),
    .ram_enable     (bist_enable),
    .ram_write      (bist_write),
    .ram_address    (bist_address),
    .ram_write_data (bist_write_data),
    .ram_read_data  (ram_read_data)
  );

  // Counter RAMs, index set * 4 + bank * 2 + half
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic write_here;
      logic write_may;
      logic read_here;

      assign write_here = row_retire[bank] && (set_select == 1'(set));
      assign write_may = s0_net_valid[0] && (set_select == 1'(set));
      assign read_here = reading && (read_set == 1'(set));

      for (genvar half = 0; half < 2; half++) begin : g_half
        logic        clock_enable;
        logic        chip_enable;
        logic        write_enable;
        logic [7:0]  address;
        logic [63:0] write_data;

        // Give the memory test priority over the functional ports. The clock runs on every
        // S0 transfer, which keeps the retire decision off the clock gate enable.
        assign clock_enable = bist_busy ? bist_enable : (write_may | read_here);
        assign chip_enable = bist_busy ? bist_enable : (write_here | read_here);
        assign write_enable = bist_busy ? bist_write : write_here;
        assign address = bist_busy ? bist_address :
                         (write_here ? row_address[bank] : read_address[bank]);
        assign write_data = bist_busy ? bist_write_data :
                            {row_data[4*bank + 2*half + 1], row_data[4*bank + 2*half]};

        tcc_counter_ram u_ram (
          .clk          (core_clk),
          .scan_en      (scan_en),
          .clock_enable (clock_enable),
          .chip_enable  (chip_enable),
          .write_enable (write_enable),
          .address      (address),
          .write_data   (write_data),
          .read_data    (ram_read_data[4*set + 2*bank + half])
        );
      end
    end
  end

  // Hold the active row of each bank
  logic [7:0][31:0] active;

  for (genvar bank = 0; bank < 2; bank++) begin : g_active
    logic             bank_clk;
    logic [3:0][31:0] row;

    tcc_clock_gate u_row_gate (
      .clk       (core_clk),
      .enable    (row_load[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (read_set) begin
        row <= {ram_read_data[4 + 2*bank + 1], ram_read_data[4 + 2*bank]};
      end else begin
        row <= {ram_read_data[2*bank + 1], ram_read_data[2*bank]};
      end
    end

    assign active[4*bank +: 4] = row;
  end

  // Register a one-hot slot select for every lane, all zero in a zero-reference window.
  // The select is decoded a cycle early to keep its fanout out of the delta path.
  logic [LANES-1:0][7:0] lane_select;
  logic                  select_zero;

  assign select_zero = !slice_rst_n || bist_busy || (zero_ref && !s0_window_end);

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_zero) begin
        lane_select[lane] <= '0;
      end else begin
        lane_select[lane] <= 8'd1 << (net_next[2:0] + 3'(lane));
      end
    end
  end

  // Select each lane's previous counters
  for (genvar lane = 0; lane < LANES; lane++) begin : g_previous
    logic [7:0][31:0] masked;

    for (genvar slot = 0; slot < 8; slot++) begin : g_mask
      assign masked[slot] = active[slot] & {32{lane_select[lane][slot]}};
    end

    assign previous[lane] = masked[0] | masked[1] | masked[2] | masked[3] |
                            masked[4] | masked[5] | masked[6] | masked[7];
  end

  // Permit a transfer only if it cannot be the first of a window whose rows are not
  // read yet. A permit given now reaches S0 four cycles later, and the next window's
  // rows are ready three cycles after the window end reaches S0. The window must
  // therefore not be able to end with the second or third of the permitted transfers
  // still ahead of S0, counted at five nets each.
  logic        ready_delay;
  logic [11:0] remaining;
  logic [3:0]  reach_second;
  logic [3:0]  reach_third;
  logic        second_ends;
  logic        third_ends;
  logic        ready_next;

  assign remaining = 12'd2048 - 12'(net_next);
  assign reach_second = 4'd5 * (4'(ready_delay) + 4'(cin_ready));
  assign reach_third = reach_second + 4'd5 * 4'(store_ready);
  assign second_ends = cin_ready && (remaining <= 12'(reach_second));
  assign third_ends = store_ready && (remaining <= 12'(reach_third));
  assign ready_next = s0_window_end || !(second_ends || third_ends);

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      store_ready <= 1'b0;
      ready_delay <= 1'b0;
    end else begin
      store_ready <= ready_next & ~bist_busy;
      ready_delay <= cin_ready;
    end
  end

endmodule
