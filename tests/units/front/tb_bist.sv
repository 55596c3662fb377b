// Memory test testbench

`timescale 1ns / 1ps

module tb_bist;

  localparam int LANES = 5;
  localparam int WORDS = 256;

  logic core_clk = 1'b0;
  logic slice_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  logic [LANES-1:0][31:0] previous;
  logic                   store_ready;
  logic                   bist_start;
  logic                   rec_idle;
  logic                   bist_busy;
  logic                   bist_fail;

  tcc_counter_store #(.LANES(LANES)) u_store (
    .core_clk      (core_clk),
    .slice_rst_n   (slice_rst_n),
    .scan_en       (1'b0),
    .in_data       (160'd0),
    .s0_net_valid  ('0),
    .net_index     (11'd0),
    .net_next      (11'd0),
    .s0_window_end (1'b0),
    .set_select    (1'b0),
    .zero_ref      (1'b1),
    .previous      (previous),
    .cin_ready     (1'b0),
    .store_ready   (store_ready),
    .bist_start    (bist_start),
    .rec_idle      (rec_idle),
    .bist_busy     (bist_busy),
    .bist_fail     (bist_fail)
  );

  // Expected operations of one test: write flag, address, data, read flag
  localparam int OPERATIONS = 2 * (WORDS + 4 * 2 * WORDS + WORDS);

  logic        expect_write [OPERATIONS];
  logic [7:0]  expect_address [OPERATIONS];
  logic [63:0] expect_data [OPERATIONS];
  int          operation_count;

  function automatic logic [63:0] background(input int pass, input int address,
                                             input int value);
    logic [63:0] word;
    word = (pass == 0) ? 64'd0 : ((address % 2 == 0) ? 64'h5555_5555_5555_5555 :
                                                       64'hAAAA_AAAA_AAAA_AAAA);
    background = (value != 0) ? ~word : word;
  endfunction

  task automatic add(input logic write, input int address, input logic [63:0] data);
    expect_write[operation_count] = write;
    expect_address[operation_count] = 8'(address);
    expect_data[operation_count] = data;
    operation_count++;
  endtask

  // Element with one read and one write per address
  task automatic read_write(input int pass, input bit down, input int read_value,
                           input int write_value);
    for (int step = 0; step < WORDS; step++) begin
      int address;
      address = down ? WORDS - 1 - step : step;
      add(1'b0, address, background(pass, address, read_value));
      add(1'b1, address, background(pass, address, write_value));
    end
  endtask

  // Build March C- for both backgrounds
  task automatic build_march();
    operation_count = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < WORDS; address++) begin
        add(1'b1, address, background(pass, address, 0));
      end
      read_write(pass, 1'b0, 0, 1);
      read_write(pass, 1'b0, 1, 0);
      read_write(pass, 1'b1, 0, 1);
      read_write(pass, 1'b1, 1, 0);
      for (int address = 0; address < WORDS; address++) begin
        add(1'b0, address, background(pass, address, 0));
      end
    end
  endtask

  int errors;
  int observed;
  bit tracing;

  // Compare every RAM operation with the expected sequence
  always @(posedge core_clk) begin
    if (tracing && u_store.g_set[0].g_bank[0].g_half[0].chip_enable) begin
      if (observed >= OPERATIONS) begin
        errors++;
        $display("ERROR operation %0d beyond the test", observed);
      end else if (u_store.g_set[0].g_bank[0].g_half[0].write_enable !== expect_write[observed] ||
                   u_store.g_set[0].g_bank[0].g_half[0].address !== expect_address[observed] ||
                   (expect_write[observed] &&
                    u_store.g_set[0].g_bank[0].g_half[0].write_data !== expect_data[observed])) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR operation %0d: write %b address %0d data %h, expected %b %0d %h",
                   observed, u_store.g_set[0].g_bank[0].g_half[0].write_enable,
                   u_store.g_set[0].g_bank[0].g_half[0].address,
                   u_store.g_set[0].g_bank[0].g_half[0].write_data, expect_write[observed],
                   expect_address[observed], expect_data[observed]);
        end
      end
      observed++;
    end
  end

  // Every RAM must see the same operation while no fault is forced. Outside the test the
  // functional ports drive the RAMs, and their idle addresses differ by set.
  bit faults_off;

  always @(posedge core_clk) begin
    if (tracing && faults_off && bist_busy) begin
      for (int set = 0; set < 2; set++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int half = 0; half < 2; half++) begin
            logic [73:0] port;
            logic [73:0] reference;
            reference = {u_store.g_set[0].g_bank[0].g_half[0].chip_enable,
                         u_store.g_set[0].g_bank[0].g_half[0].write_enable,
                         u_store.g_set[0].g_bank[0].g_half[0].address,
                         u_store.g_set[0].g_bank[0].g_half[0].write_data};
            case (set * 4 + bank * 2 + half)
              1: port = {u_store.g_set[0].g_bank[0].g_half[1].chip_enable,
                         u_store.g_set[0].g_bank[0].g_half[1].write_enable,
                         u_store.g_set[0].g_bank[0].g_half[1].address,
                         u_store.g_set[0].g_bank[0].g_half[1].write_data};
              2: port = {u_store.g_set[0].g_bank[1].g_half[0].chip_enable,
                         u_store.g_set[0].g_bank[1].g_half[0].write_enable,
                         u_store.g_set[0].g_bank[1].g_half[0].address,
                         u_store.g_set[0].g_bank[1].g_half[0].write_data};
              3: port = {u_store.g_set[0].g_bank[1].g_half[1].chip_enable,
                         u_store.g_set[0].g_bank[1].g_half[1].write_enable,
                         u_store.g_set[0].g_bank[1].g_half[1].address,
                         u_store.g_set[0].g_bank[1].g_half[1].write_data};
              4: port = {u_store.g_set[1].g_bank[0].g_half[0].chip_enable,
                         u_store.g_set[1].g_bank[0].g_half[0].write_enable,
                         u_store.g_set[1].g_bank[0].g_half[0].address,
                         u_store.g_set[1].g_bank[0].g_half[0].write_data};
              5: port = {u_store.g_set[1].g_bank[0].g_half[1].chip_enable,
                         u_store.g_set[1].g_bank[0].g_half[1].write_enable,
                         u_store.g_set[1].g_bank[0].g_half[1].address,
                         u_store.g_set[1].g_bank[0].g_half[1].write_data};
              6: port = {u_store.g_set[1].g_bank[1].g_half[0].chip_enable,
                         u_store.g_set[1].g_bank[1].g_half[0].write_enable,
                         u_store.g_set[1].g_bank[1].g_half[0].address,
                         u_store.g_set[1].g_bank[1].g_half[0].write_data};
              7: port = {u_store.g_set[1].g_bank[1].g_half[1].chip_enable,
                         u_store.g_set[1].g_bank[1].g_half[1].write_enable,
                         u_store.g_set[1].g_bank[1].g_half[1].address,
                         u_store.g_set[1].g_bank[1].g_half[1].write_data};
              default: port = reference;
            endcase
            if (port !== reference) begin
              errors++;
              $display("ERROR RAM %0d differs from RAM 0", set * 4 + bank * 2 + half);
            end
          end
        end
      end
    end
  end

  // Idempotent coupling fault: a rising write of the aggressor bit sets the victim bit
  bit coupling_fault;

  always @(posedge core_clk) begin
    if (coupling_fault && u_store.g_set[1].g_bank[0].g_half[1].chip_enable &&
        u_store.g_set[1].g_bank[0].g_half[1].write_enable &&
        u_store.g_set[1].g_bank[0].g_half[1].address == 8'd17 &&
        u_store.g_set[1].g_bank[0].g_half[1].write_data[9] &&
        !u_store.g_set[1].g_bank[0].g_half[1].u_ram.u_macro.mem[17][9]) begin
      #0.1;
      u_store.g_set[1].g_bank[0].g_half[1].u_ram.u_macro.mem[200][9] = 1'b1;
    end
  end

  // Run one test and return its cycles and result
  task automatic run_test(output int cycles, output logic failed);
    observed = 0;
    tracing = 1'b1;
    bist_start <= 1'b1;
    @(posedge core_clk);
    bist_start <= 1'b0;
    cycles = 0;
    #0.1;
    while (bist_busy) begin
      cycles++;
      @(posedge core_clk);
      #0.1;
    end
    tracing = 1'b0;
    failed = bist_fail;
  endtask

  int   cycles;
  logic failed;

  initial begin
    errors = 0;
    tracing = 1'b0;
    coupling_fault = 1'b0;
    faults_off = 1'b1;
    bist_start = 1'b0;
    rec_idle = 1'b1;
    build_march();
    repeat (3) @(posedge core_clk);
    slice_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);

    // Good RAMs, with the sequence checked operation by operation
    run_test(cycles, failed);
    $display("good RAMs: %0d cycles, %0d operations, fail %b", cycles, observed, failed);
    if (failed !== 1'b0 || observed != OPERATIONS || cycles != OPERATIONS + 1) begin
      errors++;
      $display("ERROR good RAMs: expected pass in %0d cycles", OPERATIONS + 1);
    end
    if (store_ready !== 1'b0) begin
      @(posedge core_clk);
    end
    repeat (2) @(posedge core_clk);
    if (store_ready !== 1'b1) begin
      errors++;
      $display("ERROR store not ready after the test");
    end

    // A start while the slice is busy is ignored
    rec_idle = 1'b0;
    bist_start <= 1'b1;
    @(posedge core_clk);
    bist_start <= 1'b0;
    repeat (2) @(posedge core_clk);
    if (bist_busy !== 1'b0) begin
      errors++;
      $display("ERROR test started while not idle");
    end
    rec_idle = 1'b1;
    $display("start refused while not idle");

    // Stuck-at-0 data bit on one RAM output
    faults_off = 1'b0;
    force u_store.g_set[0].g_bank[1].g_half[0].u_ram.read_data[37] = 1'b0;
    run_test(cycles, failed);
    release u_store.g_set[0].g_bank[1].g_half[0].u_ram.read_data[37];
    $display("stuck-at-0 read bit: fail %b", failed);
    if (failed !== 1'b1) begin
      errors++;
      $display("ERROR stuck-at-0 read bit not found");
    end

    // Stuck-at-1 data bit on one RAM input
    force u_store.g_set[1].g_bank[1].g_half[1].u_ram.u_macro.wd_in[60] = 1'b1;
    run_test(cycles, failed);
    release u_store.g_set[1].g_bank[1].g_half[1].u_ram.u_macro.wd_in[60];
    $display("stuck-at-1 write bit: fail %b", failed);
    if (failed !== 1'b1) begin
      errors++;
      $display("ERROR stuck-at-1 write bit not found");
    end

    // Address line stuck at 0 on one RAM
    force u_store.g_set[1].g_bank[0].g_half[0].u_ram.u_macro.addr_in[6] = 1'b0;
    run_test(cycles, failed);
    release u_store.g_set[1].g_bank[0].g_half[0].u_ram.u_macro.addr_in[6];
    $display("address line stuck at 0: fail %b", failed);
    if (failed !== 1'b1) begin
      errors++;
      $display("ERROR address fault not found");
    end

    // Coupling fault between two words
    coupling_fault = 1'b1;
    run_test(cycles, failed);
    coupling_fault = 1'b0;
    $display("coupling fault: fail %b", failed);
    if (failed !== 1'b1) begin
      errors++;
      $display("ERROR coupling fault not found");
    end

    // A new start clears the result
    faults_off = 1'b1;
    run_test(cycles, failed);
    $display("good RAMs again: fail %b", failed);
    if (failed !== 1'b0) begin
      errors++;
      $display("ERROR result not cleared by the next test");
    end

    if (errors == 0) begin
      $display("PASS tb_bist: March C- with two backgrounds in %0d cycles", OPERATIONS + 1);
    end else begin
      $display("FAIL tb_bist: %0d errors", errors);
    end
    $finish;
  end

endmodule
