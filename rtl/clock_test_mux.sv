// APB test clock mux

module clock_test_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_sel;

  // scan_mode is static, so a plain AND-OR mux is enough
  INVx1_ASAP7_75t_R u_select_inv (
    .Y (func_sel),
    .A (scan_mode)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (func_clk),
    .B2 (func_sel)
  );

endmodule
