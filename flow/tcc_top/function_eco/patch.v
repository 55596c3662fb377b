// Logic that the function ECO adds to the register port of the routed
// database: the next state of the settle counter and of the ready flag.
// It is the logic of rtl/top/tcc_reg_port.sv (settle_count, settled and
// core_ready) over the nets that the database already holds, so that
// yosys can map it to cells (flow/tcc_top/function_eco/patch.tcl) and
// flow/tcc_top/function_eco/function_eco.tcl can place those cells.
//
// Ports, as nets of the database:
//   core_rst_n         the register port's core reset
//   settle_count_n     QN of the six counter flops (the scan flops have QN only)
//   core_ready         the ready flag
//   core_ready_held    the ready flag's next state before the change:
//                      core_rst_n && reg_up_sync && (core_ready || !request_sync && !ready_echo)

module tcc_reg_port_function_patch (
  input  wire       core_rst_n,
  input  wire [5:0] settle_count_n,
  input  wire       core_ready,
  input  wire       core_ready_held,
  output wire [5:0] settle_count_next,
  output wire       core_ready_next
);

  wire [5:0] settle_count = ~settle_count_n;
  wire       settled = settle_count[5] & settle_count[3];

  assign settle_count_next = !core_rst_n ? 6'd0 : settled ? settle_count : settle_count + 6'd1;
  assign core_ready_next = core_ready_held & (core_ready | settled);

endmodule
