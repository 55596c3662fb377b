// Two-flop synchronizer with crossing timing set by plusargs, for unit benches
//
// It stands in for rtl/common/tcc_sync.sv, with the same ports. The crossing
// constraints bound each crossing path by a maximum delay of 889 ps, so a
// change can reach the first stage up to 889 ps after it leaves its flop,
// and a change that arrives at an edge can go metastable and resolve to the
// old value. Either way, a change that left its flop less than 889 ps before
// an edge may be taken at that edge or at the next. This model lets a bench
// choose:
//
//   +sync_late=NAME    every instance whose path holds NAME takes each change
//                      of its input one edge late, as a path of a whole
//                      period would (within the bound on core_clk)
//   +sync_random=SEED  every instance takes each change that came less than
//                      889 ps before an edge at that edge or at the next,
//                      drawn at random for each change
//
// With neither plusarg it is the ideal two-flop synchronizer.

`timescale 1ns/1ps

module tcc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  localparam realtime WINDOW = 0.889;

  logic  input_late = 1'b0;
  realtime last_change = 0.0;
  logic  stage0;
  logic  stage1;
  bit    late;
  bit    random;
  int    seed;
  bit [31:0] state;
  string name;

  initial begin
    late = 1'b0;
    random = $value$plusargs("sync_random=%d", seed);
    if ($value$plusargs("sync_late=%s", name)) begin
      late = path_holds($sformatf("%m"), name);
    end
    // A different stream for each instance
    if (random) begin
      state = seed + path_hash($sformatf("%m"));
      if (state == 0) begin
        state = 1;
      end
    end
  end

  // One draw of a 32-bit xorshift stream
  function automatic bit draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  function automatic bit path_holds(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int path_hash(input string path);
    int hash;
    hash = 17;
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash * 31 + path[i]) % 1000003;
    end
    return hash;
  endfunction

  // The value that the first stage sees: one edge behind for a late path
  always @(posedge clk) begin
    input_late <= data_in;
  end

  always @(data_in) begin
    last_change = $realtime;
  end

  always @(posedge clk) begin
    if (late) begin
      stage0 <= input_late;
    end else if (random && (data_in !== stage0) && ($realtime - last_change < WINDOW) && draw()) begin
      // Resolve to the old value, and take the change at the next edge
    end else begin
      stage0 <= data_in;
    end
    stage1 <= stage0;
  end

  assign data_out = stage1;

endmodule
