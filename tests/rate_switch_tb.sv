// Rate-switch test

`timescale 1ns/1ps

module rate_switch_tb;

  localparam int SWITCHES = 10;
  localparam int CYCLE_LIMIT = 20000;
  localparam real FAST_PERIOD_NS = 1.0;

  txsched_tb bench ();

  // Every core-clocked output changes just after a rising edge of the clock
  // mux output, so the shortest time between two changes bounds the
  // shortest core period. A glitch at the mux output gives an extra edge
  // and a shorter time.
  real last_change = -1.0;
  real period_min = 1.0e9;
  int short_periods = 0;

  always @(bench.ll_tx_valid or bench.ll_tx_hdr_valid or bench.ll_tx_hdr0 or bench.ll_tx_data_valid or
           bench.ll_tx_data_last or bench.ll_rx_ready or bench.sl_ready or bench.ll_rate_ack or
           bench.ll_cr_resync) begin
    if (bench.core_up_cycles > 8) begin
      if (last_change >= 0.0 && $realtime - last_change > 0.001) begin
        if ($realtime - last_change < period_min) period_min = $realtime - last_change;
        if ($realtime - last_change < FAST_PERIOD_NS - 0.001) begin
          short_periods++;
          $display("ERROR core outputs changed %0.3f ns apart at %0.3f ns", $realtime - last_change, $realtime);
        end
      end
      if ($realtime - last_change > 0.001) last_change = $realtime;
    end
  end

  // stop the old PLL as soon as ll_rate_ack shows the new branch
  task automatic stop_old_pll(input bit to64);
    while (bench.ll_rate_ack !== to64) #0.01;
    if (to64) bench.pll32_run = 1'b0;
    else bench.pll64_run = 1'b0;
  endtask

  initial begin
    bit to64;
    wait (bench.external_ready);
    bench.wait_resync(1, 2000);
    bench.program_registers();
    bench.load_phase(0);
    bench.start_engines(0);

    // ten switches under the running script
    to64 = 1'b0;
    for (int n = 0; n < SWITCHES; n++) begin
      bench.cycles(120);

      // start the PLL of the new rate before the request
      if (to64) bench.pll64_run = 1'b1;
      else bench.pll32_run = 1'b1;
      #20;
      fork
        stop_old_pll(to64);
      join_none
      bench.switch_rate(to64);
      $display("switch %0d done, %0d TLPs left", n + 1, bench.phase_left[0]);
      to64 = !to64;
    end

    bench.wait_phase(0, CYCLE_LIMIT);
    bench.check_counters(0);
    $display("shortest time between core output changes %0.3f ns", period_min);
    bench.external_done = 1'b1;
    wait (bench.bench_finished);
    if (bench.cyc >= CYCLE_LIMIT) $display("ERROR the test took %0d cycles", bench.cyc);
    if (short_periods == 0 && bench.errors == 0 && bench.cyc < CYCLE_LIMIT) begin
      $display("RATE_SWITCH PASS");
      $display("BENCH PASS");
    end else begin
      $display("RATE_SWITCH FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
