// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic released;
  logic functional;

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

  // Bypass the chain in scan mode with kit cells. A behavioural mux here is
  // merged into the reset logic behind it, which leaves the raw reset on
  // every core register that has one.
  INVx1_ASAP7_75t_R u_select_inv (
    .Y (functional),
    .A (scan_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst_sync_n),
    .A1 (arst_n),
    .A2 (scan_mode),
    .B1 (released),
    .B2 (functional)
  );

endmodule
