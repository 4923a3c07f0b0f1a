// Rate-switch test with the clock-mux output watched

`timescale 1ns/1ps

// The combining cell's output, in the RTL or in a flat netlist
`ifndef MUX_OUT
`define MUX_OUT rs.bench.dut.u_clock_mux.u_combine.Y
`endif

module rate_switch_pulse_tb;

  localparam real PULSE_MIN_NS = 0.5;
  localparam real TOLERANCE_NS = 0.0005;

  rate_switch_tb rs ();

  wire mux_out = `MUX_OUT;

  real last_edge = -1.0;
  real high_min = 1.0e9;
  real low_min = 1.0e9;
  int narrow = 0;
  int edges = 0;

  // measure each phase between two edges of the mux output
  always @(mux_out) begin
    if (last_edge >= 0.0 && (mux_out === 1'b0 || mux_out === 1'b1)) begin
      if (mux_out === 1'b0 && $realtime - last_edge < high_min) high_min = $realtime - last_edge;
      if (mux_out === 1'b1 && $realtime - last_edge < low_min) low_min = $realtime - last_edge;
      if ($realtime - last_edge < PULSE_MIN_NS - TOLERANCE_NS) begin
        narrow++;
        $display("ERROR %s pulse of %0.4f ns at the mux output ending at %0.3f ns",
                 mux_out === 1'b0 ? "high" : "low", $realtime - last_edge, $realtime);
      end
    end
    if (mux_out === 1'b0 || mux_out === 1'b1) begin
      last_edge = $realtime;
      edges++;
    end
  end

  // report the narrowest phases once the test ends
  final begin
    $display("mux output: %0d edges, narrowest high %0.4f ns, narrowest low %0.4f ns", edges, high_min, low_min);
    if (edges < 1000) $display("ERROR only %0d edges seen at the mux output", edges);
    if (narrow == 0 && edges >= 1000) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
  end

endmodule
