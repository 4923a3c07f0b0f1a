// Rate-switch test

`timescale 1ns/1fs

module rate_switch_tb;

  localparam int SWITCHES = 10;
  localparam int CYCLE_LIMIT = 20000;
  localparam real SLOW_PERIOD_NS = 2.0;

  // Take the tx64_clk period from +period_ns, as the bench's own generator
  // does (0.909 for the 1.1 GHz grade). It is read in the declaration,
  // because the PLL model below needs it at time zero.
  real fast_period_ns = plusarg_real("period_ns=%f", 1.0);

  function automatic real plusarg_real(string format, real default_value);
    real value;
    if (!$value$plusargs(format, value)) value = default_value;
    return value;
  endfunction

  // Two changes of one output bit a cycle apart differ by its rising and
  // falling clock-to-output delays in a netlist run, so allow 50 ps for that.
  localparam real OUTPUT_SPREAD_NS = 0.05;

  txsched_tb bench ();

  // PLL models
  // Each PLL restarts at a phase drawn at random, because the two PLLs are
  // asynchronous and the mux must not rely on how their edges line up. A
  // stopped PLL finishes its high phase and then stays low.
  logic pll64_clk = 1'b0;
  logic pll32_clk = 1'b0;
  real phase64_ns = 0.0;
  real phase32_ns = 0.0;

  // Draw the phases from a seed of their own, so that every run of one seed
  // sees the same PLL edges whatever else draws random numbers.
  int phase_seed = 5;

  initial void'($value$plusargs("phase_seed=%d", phase_seed));

  initial begin
    force bench.tx64_clk = pll64_clk;
    force bench.tx32_clk = pll32_clk;
  end

  always begin
    wait (bench.pll64_run);
    #(phase64_ns);
    while (1) begin
      #(fast_period_ns / 2.0);
      if (!bench.pll64_run) break;
      pll64_clk = 1'b1;
      #(fast_period_ns / 2.0);
      pll64_clk = 1'b0;
    end
  end

  always begin
    wait (bench.pll32_run);
    #(phase32_ns);
    while (1) begin
      #(SLOW_PERIOD_NS / 2.0);
      if (!bench.pll32_run) break;
      pll32_clk = 1'b1;
      #(SLOW_PERIOD_NS / 2.0);
      pll32_clk = 1'b0;
    end
  end

  // Link layer clock
  // The link layer's flops sit on a tree matched to the block's, so the bench
  // is clocked that much after the PLL edge, or it would sample outputs that
  // a slow netlist has not yet settled. The delay is read at a port register
  // on the first core edge after reset, while the core outputs still hold.
  logic link_clk = 1'b0;
  real link_delay_ns = 0.0;
  real pll64_rise = 0.0;
  wire pll_clk = bench.use64 ? pll64_clk : pll32_clk;

  initial force bench.bench_clk = link_clk;

  always @(pll_clk) link_clk <= #(link_delay_ns) pll_clk;

  always @(posedge pll64_clk) pll64_rise = $realtime;

`ifdef NETLIST
  initial begin
    real delay;
    wait (bench.core_rst_n === 1'b0);
    wait (bench.core_rst_n === 1'b1);
    @(posedge `PORT_CLOCK);
    delay = $realtime - pll64_rise;
    @(negedge pll64_clk);
    link_delay_ns = delay;
    $display("[%0t] bench clocked %0.3f ns after the PLL edge, as the port registers are", $time, delay);
  end
`endif

  // switch record
  bit  switch_to64 [SWITCHES];
  real request_ns [SWITCHES];
  real ack_ns [SWITCHES];
  real pll_stop_ns [SWITCHES];
  real restart_phase_ns [SWITCHES];
  int  switches_done = 0;
  int  open_switch = -1;
  bit  sequence_done = 1'b0;

  // stop the old PLL as soon as ll_rate_ack shows the new branch
  task automatic watch_switch(input int index, input bit to64);
    @(bench.ll_rate64);
    request_ns[index] = $realtime;
    open_switch = index;
    wait (bench.ll_rate_ack === to64);
    ack_ns[index] = $realtime;
    open_switch = -1;
    if (to64) bench.pll32_run = 1'b0;
    else bench.pll64_run = 1'b0;
    pll_stop_ns[index] = $realtime;
  endtask

  // Every core-clocked output changes just after a rising edge of the clock
  // mux output, so the shortest time between two changes of one output bit
  // bounds the shortest core period. A glitch at the mux output gives an
  // extra edge and a shorter time.
  localparam int WATCHED = 137;

  wire [WATCHED-1:0] watched = {bench.ll_tx_hdr0, bench.ll_tx_valid, bench.ll_tx_hdr_valid, bench.ll_tx_data_valid,
                                bench.ll_tx_data_last, bench.ll_rx_ready, bench.sl_ready, bench.ll_rate_ack,
                                bench.ll_cr_resync};
  logic [WATCHED-1:0] watched_last;
  real bit_change [WATCHED];
  real period_min = 1.0e9;
  int short_periods = 0;

  initial foreach (bit_change[b]) bit_change[b] = -1.0;

  always @(watched) begin
    if (bench.core_up_cycles > 8) begin
      for (int b = 0; b < WATCHED; b++) begin
        if (watched[b] !== watched_last[b]) begin
          if (bit_change[b] >= 0.0) begin
            if ($realtime - bit_change[b] < period_min) period_min = $realtime - bit_change[b];
            if ($realtime - bit_change[b] < fast_period_ns - OUTPUT_SPREAD_NS) begin
              short_periods++;
              if (short_periods <= 10)
                $display("ERROR core output bit %0d changed %0.3f ns after its last change, at %0.3f ns",
                         b, $realtime - bit_change[b], $realtime);
            end
          end
          bit_change[b] = $realtime;
        end
      end
    end
    watched_last = watched;
  end

  // Stream ledger
  // Every header of phase 0 has a slot: its stream and its place in that
  // stream. A header that arrives behind a later one of its stream is out of
  // order, a second copy is doubled, and a slot never filled is lost.
  int stream_expected [int];
  int stream_delivered [int];
  int stream_doubled [int];
  int stream_out_of_order [int];
  int stream_top [int];
  int slot_stream [$];
  int slot_place [$];
  int slot_copies [$];
  int slots_of [logic [127:0]][$];
  int shared_headers = 0;
  int unknown_headers = 0;

  function automatic void build_ledger(int phase);
    int first;
    int count;
    first = bench.ph(phase, 3);
    count = bench.ph(phase, 2);
    for (int rec = first; rec < first + count; rec++) begin
      int sid;
      sid = bench.rec_stream(rec);
      if (!stream_expected.exists(sid)) begin
        stream_expected[sid] = 0;
        stream_delivered[sid] = 0;
        stream_doubled[sid] = 0;
        stream_out_of_order[sid] = 0;
        stream_top[sid] = -1;
      end
      for (int rep = 0; rep < bench.rec_count(rec); rep++) begin
        logic [127:0] h;
        h = bench.rec_hdr(rec, rep);
        if (slots_of.exists(h)) shared_headers++;
        slots_of[h].push_back(slot_stream.size());
        slot_stream.push_back(sid);
        slot_place.push_back(stream_expected[sid]);
        slot_copies.push_back(0);
        stream_expected[sid]++;
      end
    end
  endfunction

  // take the first slot of a header that is still open, else its first slot
  function automatic void ledger_take(logic [127:0] h);
    int slot;
    int sid;
    if (!slots_of.exists(h)) begin
      unknown_headers++;
      return;
    end
    slot = slots_of[h][0];
    for (int i = 0; i < slots_of[h].size(); i++) begin
      if (slot_copies[slots_of[h][i]] == 0) begin
        slot = slots_of[h][i];
        break;
      end
    end
    sid = slot_stream[slot];
    slot_copies[slot]++;
    if (slot_copies[slot] > 1) begin
      stream_doubled[sid]++;
    end else begin
      stream_delivered[sid]++;
      if (slot_place[slot] < stream_top[sid]) stream_out_of_order[sid]++;
      else stream_top[sid] = slot_place[slot];
    end
  endfunction

  // take what the next rising edge transfers, as the bench does
  always @(bench.cycle_done) begin
    if (bench.ll_tx_valid === 1'b1 && bench.ll_tx_ready === 1'b1) begin
      if (bench.ll_tx_hdr_valid[0] === 1'b1) ledger_take(bench.ll_tx_hdr0);
      if (bench.ll_tx_hdr_valid[1] === 1'b1) ledger_take(bench.ll_tx_hdr1);
    end
  end

  initial begin
    bit to64;
    wait (bench.external_ready);
    build_ledger(0);
    $display("[%0t] ledger: %0d streams, %0d TLPs, %0d headers shared by two slots",
             $time, stream_expected.num(), slot_stream.size(), shared_headers);
    bench.wait_resync(1, 2000);
    bench.program_registers();
    bench.load_phase(0);
    bench.start_engines(0);

    // ten switches under the running script
    to64 = 1'b0;
    for (int n = 0; n < SWITCHES; n++) begin
      bench.cycles(120);

      // start the PLL of the new rate before the request
      switch_to64[n] = to64;
      restart_phase_ns[n] = -1.0;
      if (to64 && !bench.pll64_run) begin
        phase64_ns = real'($dist_uniform(phase_seed, 0, int'(1000.0 * fast_period_ns) - 1)) / 1000.0;
        restart_phase_ns[n] = phase64_ns;
        bench.pll64_run = 1'b1;
      end else if (!to64 && !bench.pll32_run) begin
        phase32_ns = real'($dist_uniform(phase_seed, 0, int'(1000.0 * SLOW_PERIOD_NS) - 1)) / 1000.0;
        restart_phase_ns[n] = phase32_ns;
        bench.pll32_run = 1'b1;
      end
      #20;
      fork
        automatic int index = n;
        automatic bit target = to64;
        watch_switch(index, target);
      join_none
      bench.switch_rate(to64);
      switches_done++;
      $display("switch %0d done, %0d TLPs left", n + 1, bench.phase_left[0]);
      to64 = !to64;
    end

    bench.wait_phase(0, CYCLE_LIMIT);
    bench.check_counters(0);
    bench.external_done = 1'b1;
    wait (bench.bench_finished);
    sequence_done = 1'b1;
    $finish;
  end

endmodule
