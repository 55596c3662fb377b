// Reset synchronizer

module tcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage0_qn;
  logic stage1_qn;
  logic release_n;

  // Set the first stage in reset so that its QN reads 0
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (stage0_qn)
  );

  // Clear the second stage in reset so that its QN reads 1
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage0_qn),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (stage1_qn)
  );

  assign release_n = ~stage1_qn;

  // Bypass the synchronizer in test mode so that scan controls the reset
  assign sync_rst_n = test_mode ? rst_n : release_n;

endmodule
