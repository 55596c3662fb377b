// Register file macro model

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
      rdata_out <= mem[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

endmodule
