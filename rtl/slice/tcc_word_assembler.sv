// Record word assembler

module tcc_word_assembler (
  input  logic         core_clk,
  input  logic         slice_rst_n,
  input  logic         scan_en,

  input  logic [383:0] s5_field,
  input  logic [2:0]   s5_word,
  input  logic [9:0]   s5_end,
  input  logic         s5_valid,
  input  logic         s5_window_end,
  input  logic         s5_restart,
  input  logic         s5_zero_ref,

  input  logic [6:0]   rec_space,
  input  logic         upstream_idle,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  output logic [2:0]   rec_eow_count,
  output logic         rec_restart,
  output logic         rec_zero_ref,
  output logic         rec_idle,

  output logic [9:0]   fill_next,
  output logic [6:0]   space
);

  localparam int WORDS = 8;

  logic [WORDS-1:0][127:0] slot;
  logic [WORDS-1:0][2:0]   slot_eow_count;
  logic [WORDS-1:0]        slot_restart;
  logic [WORDS-1:0]        slot_zero_ref;
  logic [9:0]              bit_end;
  logic [2:0]              read_word;
  logic                    presented_before;
  logic                    release_word;

  // Register the FIFO's free entries
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      space <= '0;
      presented_before <= 1'b0;
    end else begin
      space <= rec_space;
      presented_before <= rec_valid;
    end
  end

  // Release a whole word while the FIFO has room for it
  // The registered space lags by two cycles, so the words presented in this and the last
  // cycle are not yet counted in it.
  logic word_complete;
  logic fifo_room;

  assign word_complete = bit_end[9:7] != read_word;
  assign fifo_room = space > 7'(rec_valid) + 7'(presented_before);
  assign release_word = word_complete & fifo_room;

  // Track the end of the written bits and the next word to release
  logic [9:0] end_next;

  assign end_next = s5_valid ? s5_end : bit_end;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      bit_end <= '0;
      read_word <= '0;
    end else begin
      bit_end <= end_next;
      read_word <= read_word + 3'(release_word);
    end
  end

  assign fill_next = {end_next[9:7] - read_word - 3'(release_word), end_next[6:0]};

  // Find the word in which the end code of the S5 transfer ends
  logic [2:0] last_word;

  assign last_word = 3'((s5_end - 10'd1) >> 7);

  // Merge the S5 words into their slots and clear the released slot
  for (genvar word = 0; word < WORDS; word++) begin : g_slot
    logic [2:0]   distance;
    logic         write_word;
    logic         clear_word;
    logic [127:0] incoming;
    logic [127:0] content;
    logic         slot_clk;

    assign distance = 3'(word) - s5_word;
    assign write_word = s5_valid & (distance < 3'd3);
    assign clear_word = release_word & (read_word == 3'(word));

    always_comb begin
      case (distance)
        3'd0:    incoming = s5_field[127:0];
        3'd1:    incoming = s5_field[255:128];
        default: incoming = s5_field[383:256];
      endcase
    end

    tcc_clock_gate u_slot_gate (
      .clk       (core_clk),
      .enable    (write_word | clear_word | ~slice_rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // Clear the slot outright in reset. The write enable comes from the S5 valid flop, which
    // still holds its old value at the first reset edge.
    always_ff @(posedge slot_clk) begin
      if (!slice_rst_n) begin
        content <= '0;
      end else if (clear_word) begin
        content <= incoming & {128{write_word}};
      end else begin
        content <= content | (incoming & {128{write_word}});
      end
    end

    assign slot[word] = content;

    // Count end codes and mark the word where the stream restarts
    always_ff @(posedge core_clk) begin
      if (!slice_rst_n || clear_word) begin
        slot_eow_count[word] <= '0;
        slot_restart[word] <= 1'b0;
        slot_zero_ref[word] <= 1'b0;
      end else if (s5_valid) begin
        if (s5_window_end && last_word == 3'(word)) begin
          slot_eow_count[word] <= slot_eow_count[word] + 3'd1;
        end
        if (s5_restart && s5_word == 3'(word)) begin
          slot_restart[word] <= 1'b1;
          slot_zero_ref[word] <= s5_zero_ref;
        end
      end
    end
  end

  // Present the released word
  logic word_clk;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n || !release_word) begin
      rec_valid <= 1'b0;
      rec_eow_count <= '0;
      rec_restart <= 1'b0;
      rec_zero_ref <= 1'b0;
    end else begin
      rec_valid <= 1'b1;
      rec_eow_count <= slot_eow_count[read_word];
      rec_restart <= slot_restart[read_word];
      rec_zero_ref <= slot_zero_ref[read_word];
    end
  end

  tcc_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (release_word),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    rec_data <= slot[read_word];
  end

  // Report idle when nothing is in flight and every bit has left
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      rec_idle <= 1'b0;
    end else begin
      rec_idle <= upstream_idle & ~s5_valid & (bit_end == {read_word, 7'd0});
    end
  end

endmodule
