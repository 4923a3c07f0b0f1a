// Rate-switch test with the clock-mux output watched

`timescale 1ns/1fs

// the combining cell's output, in the RTL or in the flat netlist
`ifdef NETLIST
`define MUX_OUT rs.bench.dut.\u_clock_mux.u_combine .Y
`else
`define MUX_OUT rs.bench.dut.u_clock_mux.u_combine.Y
`endif

module rate_switch_pulse_tb;

  // The narrowest pulse allowed is half the tx64_clk period, 500 ps at
  // 1.0 GHz and 454.5 ps at 1.1 GHz, unless +pulse_min_ps sets it.
  real pulse_min_ns;

  initial pulse_min_ns = rs.plusarg_real("pulse_min_ps=%f", 500.0 * rs.fast_period_ns) / 1000.0;

  // Times are whole femtoseconds held as real nanoseconds, so widths compare
  // to within one femtosecond.
  localparam real RESOLUTION_NS = 1.0e-6;

  rate_switch_tb rs ();

  wire mux_out = `MUX_OUT;

  initial $timeformat(-9, 3, " ns", 0);

  real last_edge = -1.0;
  real high_min = 1.0e9;
  real low_min = 1.0e9;
  real high_min_at = 0.0;
  real low_min_at = 0.0;
  int narrow = 0;
  int edges = 0;
  real stop_ns [int];
  bit stop_high [int];

  // measure each phase between two edges of the mux output
  always @(mux_out) begin
    if (last_edge >= 0.0 && (mux_out === 1'b0 || mux_out === 1'b1)) begin
      real width;
      width = $realtime - last_edge;
      if (mux_out === 1'b0 && width < high_min) begin
        high_min = width;
        high_min_at = $realtime;
      end
      if (mux_out === 1'b1 && width < low_min) begin
        low_min = width;
        low_min_at = $realtime;
      end
      if (width < pulse_min_ns - RESOLUTION_NS) begin
        narrow++;
        if (narrow <= 10)
          $display("ERROR %s pulse of %0.3f ps at the mux output ending at %0.3f ns",
                   mux_out === 1'b0 ? "high" : "low", 1000.0 * width, $realtime);
      end
      if (rs.open_switch >= 0 && (!stop_ns.exists(rs.open_switch) || width > stop_ns[rs.open_switch])) begin
        stop_ns[rs.open_switch] = width;
        stop_high[rs.open_switch] = mux_out === 1'b0;
      end
    end
    if (mux_out === 1'b0 || mux_out === 1'b1) begin
      last_edge = $realtime;
      edges++;
    end
  end

  // Report the run once it ends, also when the bench's watchdog ends it
  final begin
    int stream_faults;
    int expected_total;
    int delivered_total;
    int doubled_total;
    int lost_total;
    int order_total;
    string verdict;
    string summary;

    $display("");
    $display("rate-switch report");
    $display("cycles %0d, limit %0d", rs.bench.cyc, rs.CYCLE_LIMIT);
    $display("tx64_clk period %0.3f ps, tx32_clk period %0.3f ps, narrowest pulse allowed %0.3f ps",
             1000.0 * rs.fast_period_ns, 1000.0 * rs.SLOW_PERIOD_NS, 1000.0 * pulse_min_ns);

    // switches
    $display("switch  direction  request_ns  ack_ns     old_pll_stop_ns  longest_phase_ns  new_pll_phase_ns");
    for (int n = 0; n < rs.SWITCHES; n++) begin
      if (n >= rs.switches_done || !stop_ns.exists(n)) begin
        $display("%6d  not done", n + 1);
        continue;
      end
      $display("%6d  %s   %10.3f  %9.3f  %15.3f  %11.3f %s  %16s", n + 1, rs.switch_to64[n] ? "32 to 64" : "64 to 32",
               rs.request_ns[n], rs.ack_ns[n], rs.pll_stop_ns[n], stop_ns[n], stop_high[n] ? "high" : "low ",
               rs.restart_phase_ns[n] < 0.0 ? "running" : $sformatf("%0.3f", rs.restart_phase_ns[n]));
    end

    // clock pulses
    $display("mux output: %0d edges, narrowest high %0.3f ps at %0.3f ns, narrowest low %0.3f ps at %0.3f ns",
             edges, 1000.0 * high_min, high_min_at, 1000.0 * low_min, low_min_at);
    $display("pulses under %g ps: %0d", 1000.0 * pulse_min_ns, narrow);
    $display("shortest time between changes of one core output bit %0.3f ns (%0d under %0.3f ns)",
             rs.period_min, rs.short_periods, rs.fast_period_ns - rs.OUTPUT_SPREAD_NS);

    // streams
    $display("stream  source  key  class  expected  delivered  doubled  lost  out_of_order");
    stream_faults = 0;
    expected_total = 0;
    delivered_total = 0;
    doubled_total = 0;
    lost_total = 0;
    order_total = 0;
    foreach (rs.stream_expected[sid]) begin
      int lost;
      lost = rs.stream_expected[sid] - rs.stream_delivered[sid];
      $display("   %03h  %6d  %3d  %5d  %8d  %9d  %7d  %4d  %12d", sid, (sid >> 5) & 7, (sid >> 2) & 7, sid & 3,
               rs.stream_expected[sid], rs.stream_delivered[sid], rs.stream_doubled[sid], lost,
               rs.stream_out_of_order[sid]);
      if (lost != 0 || rs.stream_doubled[sid] != 0 || rs.stream_out_of_order[sid] != 0) stream_faults++;
      expected_total += rs.stream_expected[sid];
      delivered_total += rs.stream_delivered[sid];
      doubled_total += rs.stream_doubled[sid];
      lost_total += lost;
      order_total += rs.stream_out_of_order[sid];
    end
    $display("   all                     %8d  %9d  %7d  %4d  %12d", expected_total, delivered_total, doubled_total,
             lost_total, order_total);
    $display("headers in no stream %0d, bench errors %0d", rs.unknown_headers, rs.bench.errors);

    // verdict
    verdict = "";
    if (!rs.sequence_done) verdict = {verdict, ", did not finish"};
    if (rs.switches_done != rs.SWITCHES) verdict = {verdict, $sformatf(", %0d switches done", rs.switches_done)};
    if (rs.bench.cyc >= rs.CYCLE_LIMIT) verdict = {verdict, ", over the cycle limit"};
    if (edges < 1000) verdict = {verdict, $sformatf(", %0d mux output edges", edges)};
    if (narrow != 0) verdict = {verdict, $sformatf(", %0d pulses under %g ps", narrow, 1000.0 * pulse_min_ns)};
    if (rs.short_periods != 0) verdict = {verdict, $sformatf(", %0d short output periods", rs.short_periods)};
    if (stream_faults != 0) verdict = {verdict, $sformatf(", %0d streams with lost, doubled or reordered TLPs",
                                                          stream_faults)};
    if (rs.unknown_headers != 0) verdict = {verdict, $sformatf(", %0d unknown headers", rs.unknown_headers)};
    if (rs.bench.errors != 0) verdict = {verdict, $sformatf(", %0d bench errors", rs.bench.errors)};
    summary = $sformatf("%0d cycles, %0d switches, narrowest high %0.3f ps, low %0.3f ps", rs.bench.cyc,
                        rs.switches_done, 1000.0 * high_min, 1000.0 * low_min);
    summary = {summary, $sformatf(", %0d of %0d TLPs delivered, %0d doubled, %0d lost, %0d out of order",
                                  delivered_total, expected_total, doubled_total, lost_total, order_total)};
    if (verdict == "") $display("RATE_SWITCH PASS: %s", summary);
    else $display("RATE_SWITCH FAIL: %s (%s)", summary, verdict.substr(2, verdict.len() - 1));
    if (verdict == "") $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
  end

endmodule
