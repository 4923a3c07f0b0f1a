// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic released;

  // Assert at once and release on the second edge. The first stage holds its
  // complement on QN, so each stage can feed the next without an inverter.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (stage1_n),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (released),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .CLK    (clk)
  );

  // bypass in scan mode
  assign rst_sync_n = scan_mode ? arst_n : released;

endmodule
