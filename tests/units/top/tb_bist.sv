// Memory test unit test
`timescale 1ns/1ps

module tb_bist;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start_request = 1'b0;
  logic       idle = 1'b1;
  logic [3:0] iso_en = 4'h0;
  logic [3:0] slice_reset = 4'h0;
  logic       busy;
  logic       refused;
  logic [3:0] slice_bist_start;
  logic [3:0] slice_bist_busy = 4'h0;
  logic [3:0] slice_bist_fail = 4'h0;
  logic       mem_active;
  logic       mem_clear;
  logic       mem_write;
  logic [5:0] mem_write_address;
  logic [1:0] mem_write_pattern;
  logic       mem_read;
  logic [5:0] mem_read_address;
  logic       mem_check;
  logic [1:0] mem_check_pattern;
  wire  [3:0] fifo_fail;
  logic       done;
  logic       pass;
  logic [3:0] slice_tested;
  logic [3:0] slice_failed;
  logic [3:0] fifo_failed;

  wire  [3:0] head_valid;
  wire  [3:0] fifo_empty;
  logic       rec_valid0 = 1'b0;
  logic [127:0] rec_data0 = '0;
  logic       pop0 = 1'b0;

  int         errors = 0;
  int         refusals = 0;
  logic [3:0] slice_dead = 4'h0;
  logic [3:0] slice_bad = 4'h0;
  int         slice_length = 1500;
  int         remaining [0:3];
  logic [3:0] expect_fifo = 4'h0;
  string      fault_kind;

  always #0.4445 clk = ~clk;

  tcc_top_bist u_bist (
    .clk               (clk),
    .rst_n             (rst_n),
    .start_request     (start_request),
    .idle              (idle),
    .iso_en            (iso_en),
    .slice_reset       (slice_reset),
    .busy              (busy),
    .refused           (refused),
    .slice_bist_start  (slice_bist_start),
    .slice_bist_busy   (slice_bist_busy),
    .slice_bist_fail   (slice_bist_fail),
    .mem_active        (mem_active),
    .mem_clear         (mem_clear),
    .mem_write         (mem_write),
    .mem_write_address (mem_write_address),
    .mem_write_pattern (mem_write_pattern),
    .mem_read          (mem_read),
    .mem_read_address  (mem_read_address),
    .mem_check         (mem_check),
    .mem_check_pattern (mem_check_pattern),
    .fifo_fail         (fifo_fail),
    .done              (done),
    .pass              (pass),
    .slice_tested      (slice_tested),
    .slice_failed      (slice_failed),
    .fifo_failed       (fifo_failed)
  );

  for (genvar f = 0; f < 4; f++) begin : g_fifo
    logic [3:0] front;
    logic       written;
    logic [6:0] space;
    logic [127:0] data;
    logic       valid;
    logic       empty;
    logic       failed;

    assign valid = front[0];
    assign head_valid[f] = valid;
    assign fifo_empty[f] = empty;
    assign fifo_fail[f] = failed;

    tcc_record_fifo u_fifo (
      .clk                (clk),
      .rst_n              (rst_n),
      .link               (1'b1),
      .rec_valid          (rec_valid0),
      .rec_data           (rec_data0),
      .rec_eow_count      (3'd0),
      .rec_restart        (1'b0),
      .rec_zero_ref       (1'b0),
      .rec_space          (space),
      .restart_recorded   (1'b0),
      .restart_written    (written),
      .front_valid        (front),
      .front_flags        (),
      .head_data          (data),
      .second_data        (),
      .head_take          ({1'b0, pop0}),
      .empty              (empty),
      .bist_active        (mem_active),
      .bist_clear         (mem_clear),
      .bist_write         (mem_write),
      .bist_write_address (mem_write_address),
      .bist_write_pattern (mem_write_pattern),
      .bist_read          (mem_read),
      .bist_read_address  (mem_read_address),
      .bist_check         (mem_check),
      .bist_check_pattern (mem_check_pattern),
      .bist_fail          (failed)
    );
  end

  task automatic fail(input string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // Slice models: busy a while after the start pulse, then report
  always @(posedge clk) begin
    if (refused) begin
      refusals++;
    end
    for (int s = 0; s < 4; s++) begin
      if (slice_bist_start[s] && !slice_dead[s]) begin
        remaining[s] = slice_length;
        slice_bist_fail[s] <= 1'b0;
        slice_bist_busy[s] <= 1'b1;
      end else if (slice_bist_busy[s]) begin
        remaining[s]--;
        if (remaining[s] == 0) begin
          slice_bist_busy[s] <= 1'b0;
          slice_bist_fail[s] <= slice_bad[s];
        end
      end
    end
  end

  // Note the background in which a FIFO first fails
  always @(posedge fifo_fail[2]) begin
    $display("bist: FIFO 2 failed in background %0d, element %0d", u_bist.background, u_bist.element);
    if ((fault_kind == "bridge") && (u_bist.background != 1'b1)) begin
      fail("bridge fault caught by the solid background");
    end
  end

  task automatic request();
    @(posedge clk);
    #0.1;
    start_request = 1'b1;
    @(posedge clk);
    #0.1;
    start_request = 1'b0;
  endtask

  task automatic run(input logic [3:0] tested, input logic [3:0] failed, input string name);
    int cycles;
    request();
    if (!busy) begin
      fail($sformatf("%s: test did not start", name));
    end
    cycles = 0;
    while (busy) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("%s: test never ended", name));
        break;
      end
    end
    #0.1;
    $display("bist: %s took %0d cycles", name, cycles);
    if (!done || slice_tested != tested || slice_failed != failed || fifo_failed != expect_fifo || pass != ((failed == 4'h0) && (expect_fifo == 4'h0))) begin
      fail($sformatf("%s: done %b pass %b tested %b failed %b fifo %b", name, done, pass, slice_tested, slice_failed, fifo_failed));
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault_kind)) begin
      fault_kind = "none";
    end
    expect_fifo = (fault_kind == "none") ? 4'h0 : 4'b0100;
    $display("bist: fault %0s", fault_kind);
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("bist: start refused while not idle");
    idle = 1'b0;
    request();
    repeat (3) @(posedge clk);
    if (busy || refusals != 1) begin
      fail("start taken while not idle");
    end
    idle = 1'b1;

    $display("bist: every slice released, slice 3 bad");
    slice_bad = 4'b1000;
    fork
      run(4'hF, 4'b1000, "all slices");
      begin
        repeat (20) @(posedge clk);
        request();
        if (refusals != 2) begin
          fail("second start taken while running");
        end
      end
    join
    slice_bad = 4'h0;

    $display("bist: slice 1 held and slice 2 clamped");
    slice_reset = 4'b0010;
    iso_en = 4'b0100;
    run(4'b1001, 4'b0000, "two slices out");
    slice_reset = 4'h0;
    iso_en = 4'h0;

    $display("bist: slice 0 clamped during its test");
    fork
      run(4'hF, 4'b0001, "disturbed slice");
      begin
        repeat (100) @(posedge clk);
        iso_en = 4'b0001;
      end
    join
    iso_en = 4'h0;

    $display("bist: slice 3 never starts");
    slice_dead = 4'b1000;
    run(4'hF, 4'b1000, "dead slice");
    slice_dead = 4'h0;

    $display("bist: every part passes");
    run(4'hF, 4'h0, "clean slices");

    $display("bist: the FIFOs carry words after the test");
    for (int i = 0; i < 5; i++) begin
      @(posedge clk);
      #0.1;
      rec_valid0 = 1'b1;
      rec_data0 = {4{32'(i + 100)}};
    end
    @(posedge clk);
    #0.1;
    rec_valid0 = 1'b0;
    repeat (6) @(posedge clk);
    for (int i = 0; i < 5; i++) begin
      #0.1;
      if (!head_valid[0] || g_fifo[0].data != {4{32'(i + 100)}}) begin
        fail($sformatf("word %0d after the test: %h", i, g_fifo[0].data));
      end
      pop0 = 1'b1;
      @(posedge clk);
      #0.1;
      pop0 = 1'b0;
      repeat (2) @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS bist %0s", fault_kind);
    end else begin
      $display("FAIL bist %0s with %0d errors", fault_kind, errors);
    end
    $finish;
  end

endmodule
