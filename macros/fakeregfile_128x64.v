// fakeregfile_128x64 simulation model

module fakeregfile_128x64 (
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rclk,
  ren_in,
  raddr_in,
  rdata_out
);

  input             wclk;
  input             wen_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             rclk;
  input             ren_in;
  input      [6:0]  raddr_in;
  output reg [63:0] rdata_out;

  reg [63:0] mem [0:127];

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the address written on the same edge returns the old word,
  // and rdata_out holds in a cycle without ren_in.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
