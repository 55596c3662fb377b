// Record merge and output register

module tcc_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  front_valid,
  input  logic [95:0]  front_flags,
  input  logic [511:0] head_data,
  input  logic [511:0] second_data,
  output logic [7:0]   head_take,

  input  logic [63:0]  restart_window,
  output logic [3:0]   restart_sent,

  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [255:0] pk_data,
  output logic [1:0]   pk_keep,
  output logic [3:0]   pk_slice,
  output logic [1:0]   pk_header,
  output logic         output_empty
);

  localparam logic [15:0] MARKER = 16'hC3A5;
  localparam int BEAT_BITS = 269;

  logic [3:0]   head_valid;
  logic [11:0]  head_eow_count;
  logic [3:0]   head_restart;
  logic [3:0]   head_zero_ref;
  logic [3:0]   head_resync;
  logic [3:0]   second_valid;
  logic [11:0]  second_eow_count;
  logic [3:0]   second_restart;
  logic [5:0]   head_flags [0:3];
  logic [5:0]   second_flags [0:3];
  logic [7:0]   take_next;
  logic [1:0]   round_robin;
  logic [1:0]   order [0:3];
  logic [3:0]   header_done;
  logic [15:0]  slice_window [0:3];
  logic [3:0]   header_pending;
  logic [3:0]   second_item;
  logic [3:0]   head_pop;
  logic [15:0]  header_window [0:3];
  logic [20:0]  header_fields [0:3];
  logic         produce;
  logic         granted;
  logic         found0;
  logic         found1;
  logic [1:0]   select0;
  logic [1:0]   select1;
  logic         slot0_header;
  logic         slot1_header;
  logic         slot1_second;
  logic [1:0]   served_last;
  logic [3:0]   header_sent;
  logic         grant_valid;
  logic [1:0]   grant_keep;
  logic [3:0]   grant_slice;
  logic [1:0]   grant_header;
  logic [3:0]   grant_resync;
  logic [3:0]   grant_head0;
  logic [3:0]   grant_head1;
  logic [3:0]   grant_second1;
  logic [20:0]  grant_fields0;
  logic [20:0]  grant_fields1;
  logic [127:0] header0;
  logic [127:0] header1;
  logic [127:0] slot0_data;
  logic [127:0] slot1_data;
  logic [BEAT_BITS-1:0] beat_new;
  logic [BEAT_BITS-1:0] out_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [BEAT_BITS-1:0] spare_beat;
  logic [BEAT_BITS-1:0] out_take;
  logic [BEAT_BITS-1:0] out_hold;
  logic [BEAT_BITS-1:0] skid_take;
  logic [BEAT_BITS-1:0] skid_hold;
  logic [BEAT_BITS-1:0] spare_take;
  logic [BEAT_BITS-1:0] spare_hold;
  logic [3:0]   sent_take;
  logic         out_valid;
  logic         skid_valid;
  logic         spare_valid;

  // Look past the words of last cycle's grant. Its take reaches the FIFO's
  // pointers only at the next edge, so each FIFO shows its first four words
  // and the merge starts from the word after those it has already taken.
  for (genvar s = 0; s < 4; s++) begin : g_front
    always_comb begin
      case (head_take[2*s +: 2])
        2'd0: begin
          head_valid[s] = front_valid[4*s];
          second_valid[s] = front_valid[4*s + 1];
          head_flags[s] = front_flags[24*s +: 6];
          second_flags[s] = front_flags[24*s + 6 +: 6];
        end
        2'd1: begin
          head_valid[s] = front_valid[4*s + 1];
          second_valid[s] = front_valid[4*s + 2];
          head_flags[s] = front_flags[24*s + 6 +: 6];
          second_flags[s] = front_flags[24*s + 12 +: 6];
        end
        default: begin
          head_valid[s] = front_valid[4*s + 2];
          second_valid[s] = front_valid[4*s + 3];
          head_flags[s] = front_flags[24*s + 12 +: 6];
          second_flags[s] = front_flags[24*s + 18 +: 6];
        end
      endcase
    end

    assign head_eow_count[3*s +: 3] = head_flags[s][2:0];
    assign head_restart[s] = head_flags[s][3];
    assign head_zero_ref[s] = head_flags[s][4];
    assign head_resync[s] = head_flags[s][5];
    assign second_eow_count[3*s +: 3] = second_flags[s][2:0];
    assign second_restart[s] = second_flags[s][3];
  end

  // Build each slice's header fields for its head word. A slice offers a
  // second item when its head word follows a pending header, or when the
  // word behind the head needs no header of its own.
  for (genvar s = 0; s < 4; s++) begin : g_header
    assign header_pending[s] = head_valid[s] && (head_restart[s] || (head_eow_count[3*s +: 3] != 3'd0)) && !header_done[s];
    assign second_item[s] = header_pending[s] || (second_valid[s] && !second_restart[s] && (second_eow_count[3*s +: 3] == 3'd0));
    assign header_window[s] = (head_restart[s] && head_resync[s]) ? restart_window[16*s +: 16] : slice_window[s];
    assign header_fields[s] = {header_window[s], head_eow_count[3*s +: 3], head_restart[s] && head_zero_ref[s], head_restart[s]};
  end

  // Grant a beat only while the output, skid and spare registers can hold
  // it and the granted beat ahead of it, whatever pk_ready does meanwhile
  assign produce = !spare_valid && !(skid_valid && grant_valid);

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
    assign take_next[2*s +: 2] = {1'b0, head_pop[s]} + {1'b0, produce && found1 && (select1 == 2'(s)) && slot1_second};
    assign header_sent[s] = produce && ((found0 && (select0 == 2'(s)) && slot0_header) || (found1 && (select1 == 2'(s)) && slot1_header));
  end

  // Register the take, so that no path runs from one FIFO's head through
  // the grant to another FIFO's pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_take <= '0;
    end else begin
      head_take <= take_next;
    end
  end

  // Track headers and each slice's window number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
      header_done <= 4'd0;
    end else begin
      if (produce && found0) begin
        round_robin <= served_last + 2'd1;
      end
      header_done <= (header_done | header_sent) & ~head_pop;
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

  // Register the grant. The granted words stay at the front of their FIFOs
  // until the take lands, so the beat is assembled from them a cycle later.
  assign granted = produce && found0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_keep <= '0;
      grant_slice <= '0;
      grant_header <= '0;
      grant_resync <= '0;
      grant_fields0 <= '0;
      grant_fields1 <= '0;
    end else begin
      grant_valid <= granted;
      grant_keep <= {granted && found1, granted};
      grant_slice <= granted ? {found1 ? select1 : 2'd0, select0} : 4'd0;
      grant_header <= {granted && found1 && slot1_header, granted && slot0_header};
      grant_resync <= header_sent & head_restart & head_resync;
      grant_fields0 <= (granted && slot0_header) ? header_fields[select0] : '0;
      grant_fields1 <= (granted && found1 && slot1_header) ? header_fields[select1] : '0;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_head0[s] <= 1'b0;
        grant_head1[s] <= 1'b0;
        grant_second1[s] <= 1'b0;
      end else begin
        grant_head0[s] <= granted && !slot0_header && (select0 == 2'(s));
        grant_head1[s] <= granted && found1 && !slot1_header && !slot1_second && (select1 == 2'(s));
        grant_second1[s] <= granted && found1 && slot1_second && (select1 == 2'(s));
      end
    end
  end

  // Build the headers from the registered fields
  assign header0 = {88'd0, grant_fields0[20:5], 1'b0, grant_fields0[4:0], grant_slice[1:0], MARKER} & {128{grant_header[0]}};
  assign header1 = {88'd0, grant_fields1[20:5], 1'b0, grant_fields1[4:0], grant_slice[3:2], MARKER} & {128{grant_header[1]}};

  // Select the slot contents with one-hot AND-OR trees
  always_comb begin
    slot0_data = header0;
    slot1_data = header1;
    for (int s = 0; s < 4; s++) begin
      slot0_data = slot0_data | (head_data[128*s +: 128] & {128{grant_head0[s]}});
      slot1_data = slot1_data | (second_data[128*s +: 128] & {128{grant_second1[s]}});
      slot1_data = slot1_data | (head_data[128*s +: 128] & {128{grant_head1[s]}});
    end
  end

  // Assemble the granted beat: valid, the slices whose restart header after a
  // slice reset it carries, keep, slice, header and both slots
  assign beat_new = {grant_valid, grant_resync, grant_keep, grant_slice, grant_header, slot1_data, slot0_data};

  // The output, skid and spare registers load through a final multiplexer
  // whose select is pk_ready itself, so the pin reaches them through buffers
  // only. They fill in that order and drain through the output register.
  assign out_valid = out_beat[BEAT_BITS-1];
  assign skid_valid = skid_beat[BEAT_BITS-1];
  assign spare_valid = spare_beat[BEAT_BITS-1];
  assign out_take = !rst_n ? '0 : (skid_valid ? skid_beat : beat_new);
  assign out_hold = !rst_n ? '0 : (out_valid ? out_beat : beat_new);
  assign skid_take = !rst_n ? '0 : (spare_valid ? spare_beat : (skid_valid ? beat_new : '0));
  assign skid_hold = !rst_n ? '0 : ((out_valid && !skid_valid) ? beat_new : skid_beat);
  assign spare_take = !rst_n ? '0 : (spare_valid ? beat_new : '0);
  assign spare_hold = !rst_n ? '0 : ((skid_valid && !spare_valid) ? beat_new : spare_beat);

  // Report a restart header after a slice reset in the cycle after it leaves,
  // since the distributor waits for that before it resynchronizes the slice again
  assign sent_take = !rst_n ? '0 : out_beat[BEAT_BITS-2 -: 4];

  always_ff @(posedge clk) begin
    out_beat <= pk_ready ? out_take : out_hold;
    skid_beat <= pk_ready ? skid_take : skid_hold;
    spare_beat <= pk_ready ? spare_take : spare_hold;
    restart_sent <= pk_ready ? sent_take : '0;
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
      output_empty <= !grant_valid && !out_valid && !skid_valid && !spare_valid;
    end
  end

endmodule
