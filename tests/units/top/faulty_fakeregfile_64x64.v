// Register file macro test model with one injected fault
//
// The fault sits in the instance named by +fault_path (default: the low
// macro of FIFO 2 in tb_bist). +fault selects its kind:
//   stuck0, stuck1  cell (17, bit 5) stuck at a value
//   transition      cell (17, bit 5) cannot rise from 0 to 1
//   bridge          bits 5 and 6 of word 17 shorted (wired AND)
//   alias           a write to word 17 also writes word 40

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
  string kind;
  string target;
  string path;
  reg faulty;

  initial begin
    if (!$value$plusargs("fault=%s", kind))
      kind = "none";
    if (!$value$plusargs("fault_path=%s", target))
      target = "tb_bist.g_fifo[2].u_fifo.u_ram_low.u_macro";
    path = $sformatf("%m");
    faulty = (path == target) && (kind != "none");
    if (faulty)
      $display("fault model: %0s in %m", kind);
  end

  function [63:0] stored(input [5:0] address, input [63:0] old, input [63:0] data);
    reg [63:0] word;
    begin
      word = data;
      if (faulty && address == 6'd17) begin
        if (kind == "stuck0")
          word[5] = 1'b0;
        else if (kind == "stuck1")
          word[5] = 1'b1;
        else if (kind == "transition" && old[5] == 1'b0)
          word[5] = 1'b0;
        else if (kind == "bridge") begin
          word[5] = data[5] & data[6];
          word[6] = data[5] & data[6];
        end
      end
      stored = word;
    end
  endfunction

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= stored(waddr_in, mem[waddr_in], (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
      if (faulty && kind == "alias" && waddr_in == 6'd17)
        mem[40] <= (mem[40] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0)
      mem[waddr_in] <= {64{1'bx}};
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

endmodule
