// Record merge and output register

module tcc_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   head_valid,
  input  logic [511:0] head_data,
  input  logic [11:0]  head_eow_count,
  input  logic [3:0]   head_restart,
  input  logic [3:0]   head_zero_ref,
  input  logic [3:0]   head_resync,
  input  logic [3:0]   second_valid,
  input  logic [511:0] second_data,
  input  logic [11:0]  second_eow_count,
  input  logic [3:0]   second_restart,
  output logic [7:0]   head_take,

  input  logic [63:0]  restart_window,
  output logic [3:0]   restart_used,

  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [255:0] pk_data,
  output logic [1:0]   pk_keep,
  output logic [3:0]   pk_slice,
  output logic [1:0]   pk_header,
  output logic         output_empty
);

  localparam logic [15:0] MARKER = 16'hC3A5;
  localparam int BEAT_BITS = 265;

  logic [1:0]   round_robin;
  logic [1:0]   order [0:3];
  logic [3:0]   header_done;
  logic [15:0]  slice_window [0:3];
  logic [3:0]   header_pending;
  logic [3:0]   second_item;
  logic [3:0]   head_pop;
  logic [15:0]  header_window [0:3];
  logic [127:0] header [0:3];
  logic         produce;
  logic         found0;
  logic         found1;
  logic [1:0]   select0;
  logic [1:0]   select1;
  logic         slot0_header;
  logic         slot1_header;
  logic         slot1_second;
  logic [1:0]   served_last;
  logic [3:0]   header_sent;
  logic [127:0] slot0_data;
  logic [127:0] slot1_data;
  logic [BEAT_BITS-1:0] beat_new;
  logic [BEAT_BITS-1:0] out_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [BEAT_BITS-1:0] out_take;
  logic [BEAT_BITS-1:0] out_hold;
  logic [BEAT_BITS-1:0] skid_hold;
  logic         out_valid;
  logic         skid_valid;

  // Build each slice's header for its head word. A slice offers a second
  // item when its head word follows a pending header, or when the word
  // behind the head needs no header of its own.
  for (genvar s = 0; s < 4; s++) begin : g_header
    assign header_pending[s] = head_valid[s] && (head_restart[s] || (head_eow_count[3*s +: 3] != 3'd0)) && !header_done[s];
    assign second_item[s] = header_pending[s] || (second_valid[s] && !second_restart[s] && (second_eow_count[3*s +: 3] == 3'd0));
    assign header_window[s] = (head_restart[s] && head_resync[s]) ? restart_window[16*s +: 16] : slice_window[s];
    assign header[s] = {88'd0, header_window[s], 1'b0, head_eow_count[3*s +: 3], head_restart[s] && head_zero_ref[s], head_restart[s], 2'(s), MARKER};
  end

  // Make a new beat only while the skid register is empty
  assign produce = !skid_valid;

  // Fill slot 0 round robin and slot 1 from the next slice with a word.
  // Only when no other slice has one does slot 1 take the first slice's
  // second item, which lets a busy slice catch up after a missed beat.
  for (genvar k = 0; k < 4; k++) begin : g_order
    assign order[k] = round_robin + 2'(k);
  end

  always_comb begin
    found0 = 1'b0;
    found1 = 1'b0;
    select0 = 2'd0;
    select1 = 2'd0;
    slot0_header = 1'b0;
    slot1_header = 1'b0;
    slot1_second = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (head_valid[order[k]]) begin
        if (!found0) begin
          found0 = 1'b1;
          select0 = order[k];
          slot0_header = header_pending[order[k]];
        end else if (!found1) begin
          found1 = 1'b1;
          select1 = order[k];
          slot1_header = header_pending[order[k]];
        end
      end
    end
    if (found0 && !found1 && second_item[select0]) begin
      found1 = 1'b1;
      select1 = select0;
      slot1_second = !header_pending[select0];
    end
  end

  assign served_last = found1 ? select1 : select0;

  for (genvar s = 0; s < 4; s++) begin : g_pop
    assign head_pop[s] = produce && ((found0 && (select0 == 2'(s)) && !slot0_header) || (found1 && (select1 == 2'(s)) && !slot1_header));
    assign head_take[2*s +: 2] = {1'b0, head_pop[s]} + {1'b0, produce && found1 && (select1 == 2'(s)) && slot1_second};
    assign header_sent[s] = produce && ((found0 && (select0 == 2'(s)) && slot0_header) || (found1 && (select1 == 2'(s)) && slot1_header));
  end

  // Track headers and each slice's window number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
      header_done <= 4'd0;
      restart_used <= 4'd0;
    end else begin
      if (produce && found0) begin
        round_robin <= served_last + 2'd1;
      end
      header_done <= (header_done | header_sent) & ~head_pop;
      restart_used <= head_pop & head_restart & head_resync;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_window[s] <= '0;
      end else if (head_pop[s]) begin
        slice_window[s] <= header_window[s] + {13'd0, head_eow_count[3*s +: 3]};
      end
    end
  end

  // Select the slot contents with one-hot AND-OR trees
  always_comb begin
    slot0_data = '0;
    slot1_data = '0;
    for (int s = 0; s < 4; s++) begin
      slot0_data = slot0_data | (header[s] & {128{found0 && slot0_header && (select0 == 2'(s))}});
      slot0_data = slot0_data | (head_data[128*s +: 128] & {128{found0 && !slot0_header && (select0 == 2'(s))}});
      slot1_data = slot1_data | (header[s] & {128{found1 && slot1_header && (select1 == 2'(s))}});
      slot1_data = slot1_data | (second_data[128*s +: 128] & {128{found1 && slot1_second && (select1 == 2'(s))}});
      slot1_data = slot1_data | (head_data[128*s +: 128] & {128{found1 && !slot1_header && !slot1_second && (select1 == 2'(s))}});
    end
  end

  // Assemble the new beat: valid, keep, slice, header and both slots
  assign beat_new = {produce && found0, found1, found0, found1 ? select1 : 2'd0, select0, found1 && slot1_header, found0 && slot0_header, slot1_data, slot0_data};

  // The output and skid registers load through a final multiplexer whose
  // select is pk_ready itself, so the pin reaches them through buffers only
  assign out_valid = out_beat[BEAT_BITS-1];
  assign skid_valid = skid_beat[BEAT_BITS-1];
  assign out_take = !rst_n ? '0 : (skid_valid ? skid_beat : beat_new);
  assign out_hold = !rst_n ? '0 : (out_valid ? out_beat : beat_new);
  assign skid_hold = !rst_n ? '0 : ((out_valid && !skid_valid) ? beat_new : skid_beat);

  always_ff @(posedge clk) begin
    out_beat <= pk_ready ? out_take : out_hold;
    skid_beat <= pk_ready ? '0 : skid_hold;
  end

  assign pk_valid = out_valid;
  assign pk_keep = out_beat[263:262];
  assign pk_slice = out_beat[261:258];
  assign pk_header = out_beat[257:256];
  assign pk_data = out_beat[255:0];

  // Register the empty flag at its source for the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_empty <= 1'b1;
    end else begin
      output_empty <= !out_valid && !skid_valid;
    end
  end

endmodule
