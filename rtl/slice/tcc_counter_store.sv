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
  // Unused since the read-ahead covers the window boundary, and kept for the slice's port map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   cin_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   store_ready,

  input  logic                   bist_start,
  input  logic                   rec_idle,
  output logic                   bist_busy,
  output logic                   bist_fail
);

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
  logic            reading;
  logic            read_set;
  logic [1:0]      row_load;

  // The zero-reference window has no previous set to read
  assign reading = ~zero_ref;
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

  // Read the next window's first rows from the set being written
  // Rows 0 and 1 replace the window's last rows at the boundary, and row 2 follows row 0
  // in the window's first cycle, before the RAM output can hold it. The reads start at
  // net 16, after those rows are written, and use cycles in which the bank has no write.
  // A bank is written in at most two cycles running, so they end within six cycles.
  logic            ahead_open;
  logic [2:0]      ahead_done;
  logic [1:0]      ahead_want;
  logic [1:0]      ahead_issue;
  logic [1:0][7:0] ahead_address;
  logic [2:0]      ahead_capture;

  assign ahead_open = |net_index[10:4];
  assign ahead_want[0] = ahead_open && !(ahead_done[0] && ahead_done[2]);
  assign ahead_want[1] = ahead_open && !ahead_done[1];
  assign ahead_address[0] = 8'(ahead_done[0]);
  assign ahead_address[1] = 8'd0;

  // Give the write of the ending window priority
  assign ahead_issue = ahead_want & ~row_retire;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n || bist_busy || s0_window_end) begin
      ahead_done <= '0;
    end else begin
      if (ahead_issue[0]) begin
        ahead_done[0] <= 1'b1;
        ahead_done[2] <= ahead_done[0];
      end
      if (ahead_issue[1]) begin
        ahead_done[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n || bist_busy) begin
      ahead_capture <= '0;
    end else begin
      ahead_capture[0] <= ahead_issue[0] && !ahead_done[0];
      ahead_capture[1] <= ahead_issue[1];
      ahead_capture[2] <= ahead_issue[0] && ahead_done[0];
    end
  end

  // Decode the source of each active row a cycle early
  // A bank whose active row is its last of the window loads the row read ahead, and bank 0
  // loads row 2 from its buffer in the first cycle of a window.
  logic [1:0] last_row;
  logic       window_first;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n || bist_busy) begin
      last_row <= '0;
      window_first <= 1'b0;
    end else begin
      last_row[0] <= &next_row_address[0];
      last_row[1] <= &next_row_address[1];
      window_first <= s0_window_end;
    end
  end

  // Load an active row when its bank retires a row. The zero-reference window loads only
  // the rows read ahead for the window after it.
  assign row_load = row_retire & ({2{reading}} | last_row);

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
      logic write_set;
      logic write_here;
      logic write_may;
      logic read_may;
      logic read_here;

      // The set being written takes the read-ahead in cycles without a write
      assign write_set = (set_select == 1'(set));
      assign write_here = row_retire[bank] && write_set;
      assign write_may = s0_net_valid[0] && write_set;
      assign read_may = write_set ? ahead_want[bank] : reading;
      assign read_here = write_set ? ahead_issue[bank] : reading;

      for (genvar half = 0; half < 2; half++) begin : g_half
        logic        clock_enable;
        logic        chip_enable;
        logic        write_enable;
        logic [7:0]  retire_address;
        logic [7:0]  hold_address;
        logic [7:0]  address;
        logic [63:0] write_data;

        // Give the memory test priority over the functional ports. The clock runs on every
        // S0 transfer, which keeps the retire decision off the clock gate enable.
        assign clock_enable = bist_busy ? bist_enable : (write_may | read_may);
        assign chip_enable = bist_busy ? bist_enable : (write_here | read_here);
        assign write_enable = bist_busy ? bist_write : write_here;

        // Select the address by set first, so that the retire decision drives one mux
        assign retire_address = write_set ? row_address[bank] : address_plus_two[bank];
        assign hold_address = write_set ? ahead_address[bank] : address_plus_one[bank];
        assign address = bist_busy ? bist_address :
                         (row_retire[bank] ? retire_address : hold_address);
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

  // Hold the rows read ahead
  logic [1:0][127:0] write_set_row;
  logic [2:0][127:0] ahead_row;

  for (genvar bank = 0; bank < 2; bank++) begin : g_write_set_row
    assign write_set_row[bank] = set_select ?
                                 {ram_read_data[4 + 2*bank + 1], ram_read_data[4 + 2*bank]} :
                                 {ram_read_data[2*bank + 1], ram_read_data[2*bank]};
  end

  for (genvar row = 0; row < 3; row++) begin : g_ahead
    logic         ahead_clk;
    logic [127:0] counters;

    tcc_clock_gate u_ahead_gate (
      .clk       (core_clk),
      .enable    (ahead_capture[row]),
      .scan_en   (scan_en),
      .gated_clk (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
      counters <= write_set_row[row % 2];
    end

    assign ahead_row[row] = counters;
  end

  // Hold the active row of each bank
  logic [7:0][31:0]  active;
  logic [1:0][3:0]   row_source;
  logic [1:0][127:0] second_row;

  assign second_row[0] = ahead_row[2];
  assign second_row[1] = '0;

  // Form one-hot sources from flops: RAM set 0, RAM set 1, first row read ahead, row 2
  assign row_source[0] = {window_first,
                          last_row[0],
                          read_set && !last_row[0] && !window_first,
                          !read_set && !last_row[0] && !window_first};
  assign row_source[1] = {1'b0,
                          last_row[1],
                          read_set && !last_row[1],
                          !read_set && !last_row[1]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_active
    logic             bank_clk;
    logic [127:0]     set0_row;
    logic [127:0]     set1_row;
    logic [127:0]     loaded;
    logic [3:0][31:0] row;

    tcc_clock_gate u_row_gate (
      .clk       (core_clk),
      .enable    (row_load[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    assign set0_row = {ram_read_data[2*bank + 1], ram_read_data[2*bank]};
    assign set1_row = {ram_read_data[4 + 2*bank + 1], ram_read_data[4 + 2*bank]};
    assign loaded = (set0_row & {128{row_source[bank][0]}}) |
                    (set1_row & {128{row_source[bank][1]}}) |
                    (ahead_row[bank] & {128{row_source[bank][2]}}) |
                    (second_row[bank] & {128{row_source[bank][3]}});

    always_ff @(posedge bank_clk) begin
      row <= loaded;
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

  // Permit transfers at any time outside the memory test, because the rows of the next
  // window are read ahead before the window ends
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      store_ready <= 1'b0;
    end else begin
      store_ready <= ~bist_busy;
    end
  end

endmodule
