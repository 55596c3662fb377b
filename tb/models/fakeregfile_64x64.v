// Register file model for the testbench

module fakeregfile_64x64 (
  rdata_out,
  rclk,
  ren_in,
  raddr_in,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  output reg [63:0] rdata_out;
  input             rclk;
  input             ren_in;
  input      [5:0]  raddr_in;
  input             wclk;
  input             wen_in;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:63];
  string path;

  initial path = $sformatf("%m");

  // Find a name part in this instance's path, flattened or not
  function automatic bit path_has(input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Apply the stuck cell that the bench has set on this macro, if any
  function automatic [63:0] with_fault(input [5:0] address, input [63:0] word);
    reg [63:0] result;
    result = word;
    if (tcc_bench_pkg::fault_fifo >= 0 && address == 6'(tcc_bench_pkg::fault_address)
        && path_has($sformatf("u_fifo%0d", tcc_bench_pkg::fault_fifo))
        && path_has(tcc_bench_pkg::fault_high ? "u_ram_high" : "u_ram_low"))
      result[tcc_bench_pkg::fault_bit] = tcc_bench_pkg::fault_value;
    return result;
  endfunction

  // Write the masked bits, and spoil the word on an unknown enable
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      mem[waddr_in] <= {64{1'bx}};
  end

  // Read through the output register, which holds while ren_in is low
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= with_fault(raddr_in, mem[raddr_in]);
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

endmodule
