// Chunk rotator and beat register

module chunk_rotator (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [511:0] row,
  input  logic [1:0]   rot,
  input  logic [3:0]   last_dw,
  input  logic         load,
  output logic [511:0] beat
);

  logic [127:0] chunk [4];
  logic [511:0] aligned;

  // put the window in payload order, bank rot first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      chunk[b] = row[128 * b +: 128];
    end
    for (int p = 0; p < 4; p++) begin
      aligned[128 * p +: 128] = chunk[2'(p) + rot];
    end
  end

  // zero the DWs past the end of the TLP
  logic [511:0] masked;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      masked[32 * d +: 32] = (4'(d) <= last_dw) ? aligned[32 * d +: 32] : 32'd0;
    end
  end

  logic beat_gclk;

  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat <= masked;
  end

endmodule
