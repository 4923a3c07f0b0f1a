// Glitch-free core clock mux

module clock_mux (
  input  logic tx64_clk,
  input  logic tx32_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic rst_core_sync_n,
  input  logic ll_rate64,
  input  logic rate_sel_q,
  output logic clk_core,
  output logic en64_q,
  output logic en32_q
);

  logic core_ready_q;
  logic mux_req64;
  logic req64;
  logic req32;
  logic en64_meta_n;
  logic en32_meta_n;
  logic run64;
  logic run32;
  logic gclk64;
  logic gclk32;
  logic gclk_scan;

  // Hand the request to the rate controller one cycle after the reset
  // synchronizer releases. Its ll_rate64 synchronizer only holds the current
  // level from that cycle on, because the clock stood still during reset.
  always_ff @(posedge clk_core) begin
    core_ready_q <= rst_core_sync_n;
  end

  assign mux_req64 = (rst_core_sync_n & core_ready_q) ? rate_sel_q : ll_rate64;

  // enable the 64 branch once the 32 branch is off
  assign req64 = mux_req64 & ~en32_q;

  DFFASRHQNx1_ASAP7_75t_R u_en64_meta (
    .QN     (en64_meta_n),
    .D      (req64),
    .RESETN (core_rst_n),
    .SETN   (1'b1),
    .CLK    (tx64_clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_en64_sync (
    .QN     (en64_q),
    .D      (en64_meta_n),
    .RESETN (1'b1),
    .SETN   (core_rst_n),
    .CLK    (tx64_clk)
  );

  // enable the 32 branch once the 64 branch is off
  assign req32 = ~mux_req64 & ~en64_q;

  DFFASRHQNx1_ASAP7_75t_R u_en32_meta (
    .QN     (en32_meta_n),
    .D      (req32),
    .RESETN (core_rst_n),
    .SETN   (1'b1),
    .CLK    (tx32_clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_en32_sync (
    .QN     (en32_q),
    .D      (en32_meta_n),
    .RESETN (1'b1),
    .SETN   (core_rst_n),
    .CLK    (tx32_clk)
  );

  // gate each branch
  assign run64 = en64_q & ~scan_mode;
  assign run32 = en32_q & ~scan_mode;

  ICGx1_ASAP7_75t_R u_gate64 (
    .GCLK (gclk64),
    .ENA  (run64),
    .SE   (1'b0),
    .CLK  (tx64_clk)
  );

  ICGx1_ASAP7_75t_R u_gate32 (
    .GCLK (gclk32),
    .ENA  (run32),
    .SE   (1'b0),
    .CLK  (tx32_clk)
  );

  ICGx1_ASAP7_75t_R u_gate_scan (
    .GCLK (gclk_scan),
    .ENA  (scan_mode),
    .SE   (1'b0),
    .CLK  (scan_clk)
  );

  // Combine the branches in an AO221x1 with the 64 branch on pin A2. From an
  // ICGx1 through that arc the SS rise and fall delays agree within about
  // 1 ps at a load of 4 to 5 fF (OR2x2 3 ps, OR3x1 14 ps), so the 1 GHz clock
  // keeps 500 ps phases. Drive one tree root buffer of that load from here.
  AO221x1_ASAP7_75t_R u_combine (
    .Y  (clk_core),
    .A1 (1'b1),
    .A2 (gclk64),
    .B1 (gclk32),
    .B2 (1'b1),
    .C  (gclk_scan)
  );

endmodule
