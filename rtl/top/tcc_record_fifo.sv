// Record FIFO

module tcc_record_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link,

  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  input  logic [2:0]   rec_eow_count,
  input  logic         rec_restart,
  input  logic         rec_zero_ref,
  output logic [6:0]   rec_space,

  input  logic         restart_recorded,
  output logic         restart_written,

  output logic [3:0]   front_valid,
  output logic [23:0]  front_flags,
  output logic [127:0] head_data,
  output logic [127:0] second_data,
  input  logic [1:0]   head_take,
  output logic         empty,

  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic [5:0]   bist_write_address,
  input  logic [1:0]   bist_write_pattern,
  input  logic         bist_read,
  input  logic [5:0]   bist_read_address,
  input  logic         bist_check,
  input  logic [1:0]   bist_check_pattern,
  output logic         bist_fail
);

  localparam int FLAGS = 6;
  localparam int SLOTS = 5;
  localparam int SLOT_BITS = 3;
  localparam int OCCUPANCY_BITS = 3;

  logic             word_in;
  logic             valid_q;
  logic [127:0]     data_q;
  logic [2:0]       eow_q;
  logic             restart_q;
  logic             zero_ref_q;
  logic             tag;
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [6:0]       free;
  logic [6:0]       free_next;
  logic [6:0]       free_kept;
  logic [6:0]       free_taken;
  logic [6:0]       unread;
  logic             read_start;
  logic             in_flight;
  logic [FLAGS-1:0] flag_array [0:63];
  logic [FLAGS-1:0] flight_flags;
  logic [FLAGS-1:0] flag_read;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [OCCUPANCY_BITS-1:0] occupancy_taken;
  logic [SLOT_BITS-1:0] head_index;
  logic [SLOT_BITS-1:0] head_next;
  logic [SLOT_BITS-1:0] head_after_two;
  logic [SLOT_BITS-1:0] tail_index;
  logic [127:0]     slot_data [0:SLOTS-1];
  logic [FLAGS-1:0] slot_flags [0:SLOTS-1];
  logic [SLOT_BITS-1:0] head_index_next;
  logic [SLOT_BITS-1:0] front_index [0:3];
  logic [OCCUPANCY_BITS-1:0] occupancy_next;
  logic [FLAGS+127:0] slot_next [0:SLOTS-1];
  logic [FLAGS+127:0] head_word_next;
  logic [FLAGS+127:0] second_word_next;
  logic [FLAGS-1:0] third_flags_next;
  logic [FLAGS-1:0] fourth_flags_next;
  logic [FLAGS+127:0] head_word;
  logic [FLAGS+127:0] second_word;
  logic [FLAGS-1:0] third_flags;
  logic [FLAGS-1:0] fourth_flags;
  logic [127:0]     read_data;
  logic             ram_read;
  logic [5:0]       ram_read_address;
  logic             ram_write;
  logic [5:0]       ram_write_address;
  logic [127:0]     ram_write_data;
  logic             test_active;
  logic             test_clear;
  logic             test_write;
  logic [5:0]       test_write_address;
  logic [1:0]       test_write_pattern;
  logic             test_read;
  logic [5:0]       test_read_address;
  logic             test_check;
  logic [1:0]       test_check_pattern;
  logic             bist_active_q;
  logic [1:0]       check_pattern_q;
  logic [127:0]     expected;

  // Register the clamped slice outputs at the boundary. A word that finds
  // no free entry is dropped, so that a faulty slice cannot wrap the count.
  assign word_in = rec_valid && link && (free != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= '0;
      eow_q <= '0;
      restart_q <= 1'b0;
      zero_ref_q <= 1'b0;
    end else begin
      valid_q <= word_in;
      data_q <= rec_data;
      eow_q <= rec_eow_count;
      restart_q <= rec_restart;
      zero_ref_q <= rec_zero_ref;
    end
  end

  // Tag the restart word whose window number waits in the distributor
  assign restart_written = valid_q && restart_q;
  assign tag = restart_written && restart_recorded;

  // Count free entries, including the word presented in the last cycle.
  // Both sums come from flops, so the slice's valid only selects one.
  // Reads stop on a local copy of the test's flag, which keeps the wire from
  // the sequencer out of the free count. A test starts only while the FIFO is
  // empty, so the copy's extra cycle lets no read through.
  // A read may refill the slots that the take landing at this edge empties,
  // so the merge's registered take costs the read-ahead no cycle.
  assign read_start = (unread != 7'd0) && ((occupancy_taken + OCCUPANCY_BITS'(in_flight)) < OCCUPANCY_BITS'(SLOTS)) && !bist_active_q;
  assign free_kept = free + {6'd0, read_start};
  assign free_taken = free_kept - 7'd1;
  assign free_next = word_in ? free_taken : free_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 7'd64;
      rec_space <= 7'd0;
    end else begin
      free <= free_next;
      rec_space <= link ? free_next : 7'd0;
    end
  end

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (valid_q) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag_array[e] <= '0;
      end else if (valid_q && (write_pointer == 6'(e))) begin
        flag_array[e] <= {tag, zero_ref_q, restart_q, eow_q};
      end
    end
  end

  // Read the flags of the word being read through a one-hot AND-OR tree
  always_comb begin
    flag_read = '0;
    for (int e = 0; e < 64; e++) begin
      flag_read = flag_read | (flag_array[e] & {FLAGS{read_pointer == 6'(e)}});
    end
  end

  // Read ahead into the head slots. A read starts from registered counts
  // alone, so two slots carry the read latency at one word a cycle. The other
  // three bridge beats in which the merge served other slices, because the
  // macro cannot read faster than one word a cycle to win them back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      unread <= '0;
      in_flight <= 1'b0;
      flight_flags <= '0;
    end else begin
      if (read_start) begin
        read_pointer <= read_pointer + 6'd1;
      end
      unread <= unread + {6'd0, valid_q} - {6'd0, read_start};
      in_flight <= read_start;
      flight_flags <= flag_read;
    end
  end

  // Keep the head slots as a ring. The merge takes up to two words a beat,
  // so that a slice can catch up after a beat in which other slices had the
  // slots, and a take moves only the head index. The take comes from a
  // register in the merge and lands an edge after the merge's grant.
  assign occupancy_taken = occupancy - OCCUPANCY_BITS'(head_take);
  assign occupancy_next = occupancy_taken + OCCUPANCY_BITS'(in_flight);
  assign head_next = (head_index == SLOT_BITS'(SLOTS - 1)) ? '0 : head_index + SLOT_BITS'(1);
  assign head_after_two = (head_next == SLOT_BITS'(SLOTS - 1)) ? '0 : head_next + SLOT_BITS'(1);

  always_comb begin
    case (head_take)
      2'd1: head_index_next = head_next;
      2'd2: head_index_next = head_after_two;
      default: head_index_next = head_index;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      head_index <= '0;
      tail_index <= '0;
    end else begin
      occupancy <= occupancy_next;
      head_index <= head_index_next;
      if (in_flight) begin
        tail_index <= (tail_index == SLOT_BITS'(SLOTS - 1)) ? '0 : tail_index + SLOT_BITS'(1);
      end
    end
  end

  // The word in flight lands in the tail slot. Each slot loads under an
  // enable of its own, so synthesis gives it a clock gate; written as the
  // slot's next value, the tenth pass's RTL left all 670 slot flops of a
  // FIFO ungated. The front below reads each slot's next value.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_next[i] = (in_flight && (tail_index == SLOT_BITS'(i))) ? {flight_flags, read_data} : {slot_flags[i], slot_data[i]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_data[i] <= '0;
        slot_flags[i] <= '0;
      end else if (in_flight && (tail_index == SLOT_BITS'(i))) begin
        slot_data[i] <= read_data;
        slot_flags[i] <= flight_flags;
      end
    end
  end

  // Register the front of the ring for the merge. Its next value is read
  // from the slots and head index after this edge, so the outputs equal a
  // read of the ring after the edge, and the merge's paths start at these
  // registers: read behind the head index, the far FIFOs' heads reached the
  // merge's registers 116 ps late at global route (the ninth pass).
  for (genvar k = 0; k < 4; k++) begin : g_front_index
    if (k == 0) begin : g_head
      assign front_index[k] = head_index_next;
    end else begin : g_behind
      assign front_index[k] = (front_index[k-1] == SLOT_BITS'(SLOTS - 1)) ? '0 : front_index[k-1] + SLOT_BITS'(1);
    end
  end

  // Read the head and the word behind it through one-hot AND-OR trees. The
  // merge grants past the words whose take has not landed, so it also needs
  // the flags of the third and fourth words.
  always_comb begin
    head_word_next = '0;
    second_word_next = '0;
    third_flags_next = '0;
    fourth_flags_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_word_next = head_word_next | (slot_next[i] & {(FLAGS+128){front_index[0] == SLOT_BITS'(i)}});
      second_word_next = second_word_next | (slot_next[i] & {(FLAGS+128){front_index[1] == SLOT_BITS'(i)}});
      third_flags_next = third_flags_next | (slot_next[i][FLAGS+127:128] & {FLAGS{front_index[2] == SLOT_BITS'(i)}});
      fourth_flags_next = fourth_flags_next | (slot_next[i][FLAGS+127:128] & {FLAGS{front_index[3] == SLOT_BITS'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= '0;
      head_word <= '0;
      second_word <= '0;
      third_flags <= '0;
      fourth_flags <= '0;
    end else begin
      front_valid[0] <= (occupancy_next != '0);
      front_valid[1] <= (occupancy_next > OCCUPANCY_BITS'(1));
      front_valid[2] <= (occupancy_next > OCCUPANCY_BITS'(2));
      front_valid[3] <= (occupancy_next > OCCUPANCY_BITS'(3));
      head_word <= head_word_next;
      second_word <= second_word_next;
      third_flags <= third_flags_next;
      fourth_flags <= fourth_flags_next;
    end
  end

  assign front_flags = {fourth_flags, third_flags, second_word[FLAGS+127:128], head_word[FLAGS+127:128]};
  assign head_data = head_word[127:0];
  assign second_data = second_word[127:0];

  // Register the empty flag at its source for the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !valid_q && (unread == 7'd0) && !in_flight && (occupancy == '0);
    end
  end

  // Hand the macros to the memory test while it runs
  // Register the memory test's controls beside the macros. The sequencer
  // sits at the strip's centre, and its address reached the far FIFO's
  // macro 44 ps late at global route in the tenth pass. The copy delays
  // every control, and so each read and its check, by the same cycle; the
  // sequencer's drain of four cycles after the last read still covers the
  // check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      test_clear <= 1'b0;
      test_write <= 1'b0;
      test_write_address <= '0;
      test_write_pattern <= '0;
      test_read <= 1'b0;
      test_read_address <= '0;
      test_check <= 1'b0;
      test_check_pattern <= '0;
    end else begin
      test_active <= bist_active;
      test_clear <= bist_clear;
      test_write <= bist_write;
      test_write_address <= bist_write_address;
      test_write_pattern <= bist_write_pattern;
      test_read <= bist_read;
      test_read_address <= bist_read_address;
      test_check <= bist_check;
      test_check_pattern <= bist_check_pattern;
    end
  end

  assign ram_read = test_active ? test_read : read_start;
  assign ram_read_address = test_active ? test_read_address : read_pointer;
  assign ram_write = test_active ? test_write : valid_q;
  assign ram_write_address = test_active ? test_write_address : write_pointer;
  assign ram_write_data = test_active ? {64{test_write_pattern}} : data_q;

  tcc_fifo_ram u_ram_low (
    .clk           (clk),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[63:0])
  );

  tcc_fifo_ram u_ram_high (
    .clk           (clk),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[127:64])
  );

  // Stop the reads a cycle after the test's flag, and hold each read's
  // background for its check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      check_pattern_q <= 2'd0;
    end else begin
      bist_active_q <= test_active;
      check_pattern_q <= test_check_pattern;
    end
  end

  // Compare read data against the background a cycle after the read
  assign expected = {64{check_pattern_q}};

  always_ff @(posedge clk) begin
    if (!rst_n || test_clear) begin
      bist_fail <= 1'b0;
    end else if (test_check && (read_data != expected)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
