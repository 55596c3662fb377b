// Counter RAM memory test

module tcc_slice_bist (
  input  logic             core_clk,
  input  logic             slice_rst_n,

  input  logic             bist_start,
  input  logic             rec_idle,
  output logic             bist_busy,
  output logic             bist_fail,

  output logic             ram_enable,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic [63:0]      ram_write_data,
  input  logic [7:0][63:0] ram_read_data
);

  // March C- as listed in "Functional RAM Testing" (Landrault), March test summary:
  // {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}.
  // The word-wide form replaces 0 and 1 by a data background and its complement, as in
  // the section "Test of Word-Oriented Memories". Two backgrounds run in turn, solid
  // (all zeros) and checkerboard (0x5555... at even addresses, 0xAAAA... at odd ones).
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  // Keep busy for one more cycle, so that the last read is compared before it falls
  localparam logic [2:0] DRAIN = 3'd6;

  // Background word or its complement
  function automatic logic [63:0] pattern(input logic alternate, input logic odd,
                                          input logic polarity);
    logic flip;
    flip = polarity ^ (alternate & odd);
    if (alternate) begin
      pattern = {32{2'b01}} ^ {64{flip}};
    end else begin
      pattern = {64{flip}};
    end
  endfunction

  logic       checkerboard;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;

  logic       read_now;
  logic       write_now;
  logic       read_polarity;
  logic       write_polarity;
  logic       last_address;
  logic       element_done;
  logic       descending;

  // Decode the current march element
  always_comb begin
    read_now = 1'b0;
    write_now = 1'b0;
    read_polarity = 1'b0;
    write_polarity = 1'b0;
    descending = 1'b0;
    case (element)
      WRITE_ZERO: begin
        write_now = 1'b1;
      end
      UP_ZERO_ONE: begin
        read_now = ~write_phase;
        write_now = write_phase;
        write_polarity = 1'b1;
      end
      UP_ONE_ZERO: begin
        read_now = ~write_phase;
        write_now = write_phase;
        read_polarity = 1'b1;
      end
      DOWN_ZERO_ONE: begin
        read_now = ~write_phase;
        write_now = write_phase;
        write_polarity = 1'b1;
        descending = 1'b1;
      end
      DOWN_ONE_ZERO: begin
        read_now = ~write_phase;
        write_now = write_phase;
        read_polarity = 1'b1;
        descending = 1'b1;
      end
      READ_ZERO: begin
        read_now = 1'b1;
      end
      default: begin
      end
    endcase
    read_now = read_now & bist_busy;
    write_now = write_now & bist_busy;
  end

  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_done = last_address & (write_now | (element == READ_ZERO));

  // Step through elements, addresses and backgrounds
  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      bist_busy <= 1'b0;
      checkerboard <= 1'b0;
      element <= WRITE_ZERO;
      address <= '0;
      write_phase <= 1'b0;
    end else if (!bist_busy) begin
      if (bist_start && rec_idle) begin
        bist_busy <= 1'b1;
        checkerboard <= 1'b0;
        element <= WRITE_ZERO;
        address <= '0;
        write_phase <= 1'b0;
      end
    end else if (element == DRAIN) begin
      bist_busy <= 1'b0;
    end else begin
      write_phase <= read_now & (element != READ_ZERO);
      if (element_done) begin
        if (element == READ_ZERO) begin
          if (checkerboard) begin
            element <= DRAIN;
          end else begin
            checkerboard <= 1'b1;
            element <= WRITE_ZERO;
          end
          address <= '0;
        end else begin
          element <= element + 3'd1;
          address <= (element == UP_ONE_ZERO || element == DOWN_ZERO_ONE) ? 8'd255 : 8'd0;
        end
      end else if (write_now || element == READ_ZERO) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Drive every RAM with the same operation
  assign ram_enable = read_now | write_now;
  assign ram_write = write_now;
  assign ram_address = address;
  assign ram_write_data = pattern(checkerboard, address[0], write_polarity);

  // Compare the read data in the cycle after the read. Every background word repeats
  // one bit pair, so all even bits and all odd bits of the eight words are checked
  // against one expected value each.
  logic         check;
  logic         expect_odd;
  logic         expect_even;
  logic         read_flip;
  logic [255:0] even_bits;
  logic [255:0] odd_bits;
  logic         even_mismatch;
  logic         odd_mismatch;
  logic         mismatch;

  assign read_flip = read_polarity ^ (checkerboard & address[0]);

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      check <= 1'b0;
    end else begin
      check <= read_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_now) begin
      expect_odd <= read_flip;
      expect_even <= read_flip ^ checkerboard;
    end
  end

  for (genvar ram = 0; ram < 8; ram++) begin : g_ram
    for (genvar pair = 0; pair < 32; pair++) begin : g_pair
      assign even_bits[32*ram + pair] = ram_read_data[ram][2*pair];
      assign odd_bits[32*ram + pair] = ram_read_data[ram][2*pair + 1];
    end
  end

  assign even_mismatch = expect_even ? ~&even_bits : |even_bits;
  assign odd_mismatch = expect_odd ? ~&odd_bits : |odd_bits;
  assign mismatch = even_mismatch | odd_mismatch;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      bist_fail <= 1'b0;
    end else if (!bist_busy && bist_start && rec_idle) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
