// Counter RAM wrapper

module tcc_counter_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // Gate the macro clock. The clock enable must be 1 whenever the chip enable is, and it
  // may be 1 without an access, so it can be formed earlier than the chip enable.
  tcc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
