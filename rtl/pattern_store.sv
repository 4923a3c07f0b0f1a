// Pattern store banks and row register

module pattern_store (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         issue,
  input  logic         reread,
  input  logic [7:0]   issue_addr [4],
  input  logic [7:0]   hold_addr [4],

  input  logic         write,
  input  logic         write_odd,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  input  logic         row_load,
  output logic [511:0] row
);

  logic [127:0] rdata [4];

  // banks, interleaved by 16 bytes
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       in_pair;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign in_pair = write_odd == (b >= 2);
    assign ce = issue || reread || (write && in_pair);
    assign we = write && in_pair;
    assign addr = write ? write_row : (issue ? issue_addr[b] : hold_addr[b]);

    sram_sp_256x128 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_data[128 * (b % 2) +: 128]),
      .rdata (rdata[b])
    );
  end

  // row register
  logic row_gclk;

  clock_gate u_row_gate (
    .clk     (clk),
    .enable  (row_load),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row <= {rdata[3], rdata[2], rdata[1], rdata[0]};
  end

endmodule
