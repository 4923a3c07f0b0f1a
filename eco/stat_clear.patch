diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -56,6 +56,7 @@
   localparam logic [9:0] ADDR_STAT_PAT_STALL = 10'h01B;
   localparam logic [9:0] ADDR_STAT_ERR       = 10'h01C;
   localparam logic [9:0] ADDR_STATUS         = 10'h01D;
+  localparam logic [9:0] ADDR_STAT_CLEAR     = 10'h01E;
 
   localparam logic [31:0] ID_VALUE       = 32'h5458_5331;
   localparam logic [15:0] CPL_RESP_RESET = 16'h0100;
@@ -83,6 +84,8 @@
   logic [15:0] stat_load_err_q;
   logic [16:0] desc_err_sum;
   logic [16:0] load_err_sum;
+  logic [4:0]  stat_clear;
+  logic [2:0]  desc_err_events;
 
   // synchronize the request
   sync_2ff u_sync_req (
@@ -128,6 +131,7 @@
         ADDR_STAT_PAT_STALL: read_data = stat_pat_stall_q;
         ADDR_STAT_ERR:       read_data = {stat_load_err_q, stat_desc_err_q};
         ADDR_STATUS:         read_data = {24'h0, st_eng_running, st_rate_ack, st_cal_empty, st_cpl_empty, st_resync};
+        ADDR_STAT_CLEAR:     read_data = 32'h0;
         default:             defined   = 1'b0;
       endcase
     end
@@ -219,6 +223,13 @@
                         17'(ev_desc_err[2]) + 17'(ev_desc_err[3]);
   assign load_err_sum = {1'b0, stat_load_err_q} + 17'(ev_load_err);
 
+  // Clear the counters on a write of ones. A counter that is cleared takes
+  // the events of the clearing cycle, so no event is lost across a clear.
+  // STAT_CLEAR is always defined and never locked, so the decode leaves out
+  // the access error and its paths from the engine and completer status.
+  assign stat_clear      = (access && write && addr == ADDR_STAT_CLEAR) ? wdata[4:0] : 5'h0;
+  assign desc_err_events = 3'(ev_desc_err[0]) + 3'(ev_desc_err[1]) + 3'(ev_desc_err[2]) + 3'(ev_desc_err[3]);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stat_hdr_q       <= 32'h0;
@@ -228,12 +239,17 @@
       stat_desc_err_q  <= 16'h0;
       stat_load_err_q  <= 16'h0;
     end else begin
-      stat_hdr_q       <= stat_hdr_q + 32'(ev_hdr_sent);
-      stat_beat_q      <= stat_beat_q + 32'(ev_beat_sent);
-      stat_late_cpl_q  <= stat_late_cpl_q + 32'(ev_late_cpl);
-      stat_pat_stall_q <= stat_pat_stall_q + 32'(ev_pat_stall);
-      stat_desc_err_q  <= desc_err_sum[16] ? 16'hFFFF : desc_err_sum[15:0];
-      stat_load_err_q  <= load_err_sum[16] ? 16'hFFFF : load_err_sum[15:0];
+      stat_hdr_q       <= stat_clear[0] ? 32'(ev_hdr_sent) : stat_hdr_q + 32'(ev_hdr_sent);
+      stat_beat_q      <= stat_clear[1] ? 32'(ev_beat_sent) : stat_beat_q + 32'(ev_beat_sent);
+      stat_late_cpl_q  <= stat_clear[2] ? 32'(ev_late_cpl) : stat_late_cpl_q + 32'(ev_late_cpl);
+      stat_pat_stall_q <= stat_clear[3] ? 32'(ev_pat_stall) : stat_pat_stall_q + 32'(ev_pat_stall);
+      if (stat_clear[4]) begin
+        stat_desc_err_q <= 16'(desc_err_events);
+        stat_load_err_q <= 16'(ev_load_err);
+      end else begin
+        stat_desc_err_q <= desc_err_sum[16] ? 16'hFFFF : desc_err_sum[15:0];
+        stat_load_err_q <= load_err_sum[16] ? 16'hFFFF : load_err_sum[15:0];
+      end
     end
   end
 
diff -ruN a/tb/txsched_tb.sv b/tb/txsched_tb.sv
--- a/tb/txsched_tb.sv
+++ b/tb/txsched_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] REG_STAT_PAT     = 12'h06C;
   localparam logic [11:0] REG_STAT_ERR     = 12'h070;
   localparam logic [11:0] REG_STATUS       = 12'h074;
+  localparam logic [11:0] REG_STAT_CLEAR   = 12'h078;
   localparam logic [31:0] ID_VALUE         = 32'h5458_5331;
 
   // case data sizes
@@ -563,6 +564,7 @@
   int core_up_cycles = 0;
   int ready_pct = 100;
   bit ready_force_low = 1'b0;
+  bit ready_pulse = 1'b0;
   int timed_checked = 0;
   int timed_slack_min = 1000;
 
@@ -842,6 +844,8 @@
     // link layer transmit readiness
     if (link_stop || ready_force_low) ll_tx_ready = 1'b0;
     else ll_tx_ready = ($urandom_range(99, 0) < ready_pct);
+    if (ready_pulse && !link_stop) ll_tx_ready = 1'b1;
+    ready_pulse = 1'b0;
 
     // credit and replay returns
     ll_cr_valid = 1'b0;
@@ -2150,6 +2154,430 @@
     check_counters(0);
   endtask
 
+  // STAT_CLEAR
+
+  localparam real APB_PERIOD_NS = 10.0;
+
+  // The specification gives no delay from a script-load beat to its count in
+  // STAT_ERR, so a beat taken this many core cycles before the first edge at
+  // which a clear can act is taken as counted before it.
+  localparam int LOAD_ERROR_LAG = 8;
+
+  // core clock edges, transfers on ll_tx and load errors logged around a clear
+  bit clear_watch = 1'b0;
+  realtime apb_rise_ns = 0.0;
+  realtime edge_ns [$];
+  realtime tx_ns [$];
+  int tx_hdrs [$];
+  int tx_beats [$];
+  realtime load_error_ns [$];
+  bit tx_pending = 1'b0;
+  bit load_error_pending = 1'b0;
+  int pending_hdrs = 0;
+  int pending_beats = 0;
+
+  always @(posedge apb_clk) apb_rise_ns = $realtime;
+
+  // mark what the next rising edge takes
+  always @(cycle_done) begin
+    tx_pending = core_rst_n && ll_tx_valid && ll_tx_ready;
+    pending_hdrs = int'(ll_tx_hdr_valid[0]) + int'(ll_tx_hdr_valid[1]);
+    pending_beats = int'(ll_tx_data_valid);
+    load_error_pending = core_rst_n && sl_valid && sl_ready && sl_addr[10];
+  end
+
+  always @(posedge bench_clk) begin
+    if (clear_watch) begin
+      edge_ns.push_back($realtime);
+      if (tx_pending) begin
+        tx_ns.push_back($realtime);
+        tx_hdrs.push_back(pending_hdrs);
+        tx_beats.push_back(pending_beats);
+      end
+      if (load_error_pending) load_error_ns.push_back($realtime);
+    end
+    tx_pending = 1'b0;
+    load_error_pending = 1'b0;
+  end
+
+  function automatic void clear_log();
+    edge_ns.delete();
+    tx_ns.delete();
+    tx_hdrs.delete();
+    tx_beats.delete();
+    load_error_ns.delete();
+  endfunction
+
+  // Return a mask of the core edges in (lo_ns, hi_ns], counted from the first
+  // one, at which a clear gives the counts read. A clear at edge e keeps the
+  // transfers taken from the edge before e on.
+  function automatic longint unsigned clear_fits(realtime lo_ns, realtime hi_ns, bit use_hdrs, longint hdrs,
+                                                 bit use_beats, longint beats);
+    longint unsigned mask;
+    int first;
+    mask = 0;
+    first = -1;
+    if (edge_ns.size() < 2 || edge_ns[0] >= lo_ns || edge_ns[edge_ns.size() - 1] < hi_ns) begin
+      fail("the edge log does not span the window of a clear");
+      return 0;
+    end
+    for (int i = 1; i < edge_ns.size(); i++) begin
+      if (edge_ns[i] > lo_ns && edge_ns[i] <= hi_ns) begin
+        longint h;
+        longint b;
+        if (first < 0) first = i;
+        h = 0;
+        b = 0;
+        foreach (tx_ns[k]) begin
+          if (tx_ns[k] >= edge_ns[i - 1]) begin
+            h += tx_hdrs[k];
+            b += tx_beats[k];
+          end
+        end
+        if ((!use_hdrs || h == hdrs) && (!use_beats || b == beats) && i - first < 64) mask[i - first] = 1'b1;
+      end
+    end
+    if (first < 0) fail($sformatf("no core edge between %0.3f and %0.3f ns for a clear", lo_ns, hi_ns));
+    return mask;
+  endfunction
+
+  // first and last core edge in (lo_ns, hi_ns], as indices into the log
+  function automatic void window_edges(realtime lo_ns, realtime hi_ns, output int first, output int last);
+    first = -1;
+    last = -1;
+    foreach (edge_ns[i]) begin
+      if (edge_ns[i] > lo_ns && edge_ns[i] <= hi_ns) begin
+        if (first < 0) first = i;
+        last = i;
+      end
+    end
+  endfunction
+
+  // Write and give the window in which the write can act: after the second
+  // apb_clk edge of the access, and two apb_clk cycles or more before
+  // apb_pready rises.
+  task automatic apb_write_window(input logic [11:0] addr, input logic [31:0] wdata,
+                                  output realtime lo_ns, output realtime hi_ns, output bit err);
+    int wait_count;
+    @(negedge apb_clk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = addr;
+    apb_pwdata = wdata;
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    @(posedge apb_clk);
+    lo_ns = $realtime;
+    @(negedge apb_clk);
+    wait_count = 0;
+    while (!apb_pready) begin
+      @(negedge apb_clk);
+      wait_count++;
+      if (wait_count > 400) begin
+        fail($sformatf("APB access to %03h never completed", addr));
+        break;
+      end
+    end
+    hi_ns = apb_rise_ns - 2.0 * APB_PERIOD_NS;
+    err = apb_pslverr;
+    @(negedge apb_clk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  task automatic stat_read_all(output logic [31:0] value [5]);
+    for (int r = 0; r < 5; r++) apb_read(REG_STAT_HDR + 12'(4 * r), value[r]);
+  endtask
+
+  // Run phase 0 again with every completion late, and send its pattern and
+  // bad-address beats as the output lets a backlog of payload go, so that
+  // each counter is above zero. The backlog keeps reads pending for more
+  // than 16 cycles, so a pattern write displaces one.
+  task automatic stat_make_counts();
+    deactivate_phase(0);
+    apb_write(REG_CPL_RESP, 32'h0);
+    ready_force_low = 1'b1;
+    start_engines(0);
+    cycles(60);
+    for (int i = ph(0, 1); i < ph(0, 1) + ph(0, 0); i++)
+      if (load_mem[i][266] || load_mem[i][266:265] == 2'b01) host_q.push_back(i);
+    ready_force_low = 1'b0;
+    wait_host_idle(4000);
+    wait_phase(0, 6000);
+    cycles(60);
+  endtask
+
+  // Clear one counter at a time, lowest bit first or last, so that every
+  // other counter is above zero when a bit is written.
+  task automatic stat_bit_round(input bit descending);
+    string names [5] = '{"STAT_HDR", "STAT_BEAT", "STAT_LATE_CPL", "STAT_PAT_STALL", "STAT_ERR"};
+    logic [31:0] expected [5];
+    logic [31:0] seen [5];
+    logic [31:0] rdata;
+    bit err;
+    stat_make_counts();
+    stat_read_all(expected);
+    $display("[%0t] counters before the clears: %0d %0d %0d %0d %08h", $time,
+             expected[0], expected[1], expected[2], expected[3], expected[4]);
+    for (int r = 0; r < 4; r++) if (expected[r] == 0) fail($sformatf("%s is 0, so its clear can't be checked", names[r]));
+    if (expected[4][15:0] == 0 || expected[4][31:16] == 0) fail("a half of STAT_ERR is 0, so its clear can't be checked");
+
+    // read STAT_CLEAR, then write 0 and the reserved bits alone
+    apb_access(1'b0, REG_STAT_CLEAR, 32'h0, rdata, err);
+    if (err || rdata !== 32'h0) fail($sformatf("STAT_CLEAR read %08h with PSLVERR=%0b", rdata, err));
+    apb_write(REG_STAT_CLEAR, 32'h0);
+    apb_write(REG_STAT_CLEAR, 32'hFFFF_FFE0);
+    stat_read_all(seen);
+    for (int r = 0; r < 5; r++)
+      if (seen[r] !== expected[r])
+        fail($sformatf("%s changed from %08h to %08h on a STAT_CLEAR read or a write without bits 4:0",
+                       names[r], expected[r], seen[r]));
+
+    // clear each bit alone
+    for (int n = 0; n < 5; n++) begin
+      int bit_index;
+      bit_index = descending ? 4 - n : n;
+      apb_write(REG_STAT_CLEAR, 32'h1 << bit_index);
+      expected[bit_index] = 32'h0;
+      stat_read_all(seen);
+      for (int r = 0; r < 5; r++)
+        if (seen[r] !== expected[r])
+          fail($sformatf("STAT_CLEAR bit %0d: %s reads %08h, expected %08h", bit_index, names[r], seen[r], expected[r]));
+    end
+    $display("[%0t] STAT_CLEAR bits cleared one at a time, %s", $time, descending ? "bit 4 first" : "bit 0 first");
+  endtask
+
+  // Clear while engine 1 runs its loop at one header a cycle and ll_tx_ready
+  // stays high, then compare with the transfers from one cut in the window.
+  task automatic stat_full_rate();
+    realtime lo_ns;
+    realtime hi_ns;
+    bit err;
+    logic [31:0] hdrs;
+    logic [31:0] beats;
+    longint unsigned fits;
+    longint h0;
+    longint b0;
+    int first;
+    int last;
+    int window_hdrs;
+    activate_phase(1);
+    apb_write(REG_ENGINE_START + 12'h4, 32'(ph(1, 8)));
+    apb_write(REG_ENGINE_CTRL, 32'h2);
+    cycles(60);
+    clear_log();
+    clear_watch = 1'b1;
+    apb_write_window(REG_STAT_CLEAR, 32'h3, lo_ns, hi_ns, err);
+    if (err) fail("STAT_CLEAR write during traffic completed with PSLVERR");
+    cycles(30);
+    ready_force_low = 1'b1;
+    cycles(4);
+    clear_watch = 1'b0;
+    apb_read(REG_STAT_HDR, hdrs);
+    apb_read(REG_STAT_BEAT, beats);
+    fits = clear_fits(lo_ns, hi_ns, 1'b1, longint'(hdrs), 1'b1, longint'(beats));
+    window_edges(lo_ns, hi_ns, first, last);
+    window_hdrs = 0;
+    foreach (tx_ns[k]) if (first > 0 && tx_ns[k] >= edge_ns[first - 1] && tx_ns[k] <= edge_ns[last]) window_hdrs += tx_hdrs[k];
+    $display("[%0t] clear at full rate: %0d headers and %0d beats counted after it, %0d headers taken in its window of %0d edges, fits %0h",
+             $time, hdrs, beats, window_hdrs, last - first + 1, fits);
+    if (4 * window_hdrs < 3 * (last - first + 1))
+      fail($sformatf("only %0d headers in the %0d cycles around the clear, so traffic was not at full rate",
+                     window_hdrs, last - first + 1));
+    if (fits == 0)
+      fail($sformatf("STAT_HDR %0d and STAT_BEAT %0d after a clear match no edge in its window", hdrs, beats));
+
+    // writes of 0 and of reserved bits alone lose and add nothing while traffic runs
+    h0 = longint'(hdrs) - hdr_total;
+    b0 = longint'(beats) - beat_total;
+    ready_force_low = 1'b0;
+    cycles(20);
+    apb_write(REG_STAT_CLEAR, 32'h0);
+    apb_write(REG_STAT_CLEAR, 32'hFFFF_FFE0);
+    cycles(20);
+    ready_force_low = 1'b1;
+    cycles(4);
+    apb_read(REG_STAT_HDR, hdrs);
+    apb_read(REG_STAT_BEAT, beats);
+    if (longint'(hdrs) != h0 + hdr_total || longint'(beats) != b0 + beat_total)
+      fail($sformatf("STAT_HDR %0d and STAT_BEAT %0d after writes without clear bits during traffic, expected %0d and %0d",
+                     hdrs, beats, h0 + hdr_total, b0 + beat_total));
+  endtask
+
+  // Hold ll_tx_ready low with a bundle waiting and let one transfer through
+  // at a time, each one cycle later against a clear than the last. The
+  // counts must show one cut inside the window: every transfer before it
+  // cleared, every one from it on counted once.
+  task automatic stat_slide(input logic [31:0] bits, input int first_offset, input int last_offset);
+    longint unsigned common;
+    int cleared_side;
+    int counted_side;
+    logic [31:0] beats_ref;
+    common = '1;
+    cleared_side = 0;
+    counted_side = 0;
+    ready_force_low = 1'b1;
+    cycles(10);
+    apb_read(REG_STAT_BEAT, beats_ref);
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      realtime lo_ns;
+      realtime hi_ns;
+      bit err;
+      logic [31:0] hdrs;
+      logic [31:0] beats;
+      longint unsigned fits;
+      int first;
+      int last;
+      clear_log();
+      clear_watch = 1'b1;
+      @(negedge apb_clk);
+      fork
+        apb_write_window(REG_STAT_CLEAR, bits, lo_ns, hi_ns, err);
+        begin
+          #(real'(offset) + 0.25);
+          ready_pulse = 1'b1;
+        end
+      join
+      cycles(4);
+      clear_watch = 1'b0;
+      apb_read(REG_STAT_HDR, hdrs);
+      apb_read(REG_STAT_BEAT, beats);
+      if (err) fail("STAT_CLEAR write completed with PSLVERR");
+      if (tx_ns.size() != 1) begin
+        fail($sformatf("%0d transfers for one ready pulse", tx_ns.size()));
+        continue;
+      end
+      if (bits[1]) begin
+        fits = clear_fits(lo_ns, hi_ns, 1'b1, longint'(hdrs), 1'b1, longint'(beats));
+      end else begin
+        fits = clear_fits(lo_ns, hi_ns, 1'b1, longint'(hdrs), 1'b0, 0);
+        beats_ref += 32'(tx_beats[0]);
+        if (beats !== beats_ref) fail($sformatf("STAT_BEAT %0d after a clear of STAT_HDR alone, expected %0d", beats, beats_ref));
+      end
+      if (fits == 0)
+        fail($sformatf("transfer %0.1f ns after the access began: STAT_HDR %0d and STAT_BEAT %0d after the clear, %0d headers and %0d beats taken",
+                       tx_ns[0] - lo_ns + 15.0, hdrs, beats, tx_hdrs[0], tx_beats[0]));
+      common &= fits;
+      window_edges(lo_ns, hi_ns, first, last);
+      if (first > 0 && tx_ns[0] < edge_ns[first - 1]) cleared_side++;
+      if (last > 0 && tx_ns[0] >= edge_ns[last - 1]) counted_side++;
+    end
+    $display("[%0t] STAT_CLEAR %0h against one transfer at %0d offsets: %0d before the window, %0d after it, edges of the window that fit all %0h",
+             $time, bits, last_offset - first_offset + 1, cleared_side, counted_side, common);
+    if (cleared_side == 0 || counted_side == 0) fail("the transfers did not reach both sides of the clear window");
+    if (common == 0) fail("no single clear edge in the window fits every transfer");
+    ready_force_low = 1'b0;
+  endtask
+
+  // Stop engine 1's loop and let what it holds leave.
+  task automatic stat_stop_loop();
+    ready_force_low = 1'b0;
+    apb_write(REG_ENGINE_CTRL, 32'h20);
+    cycles(60);
+    apb_expect(REG_ENGINE_CTRL, 32'h2, 32'h0);
+    cycles(20);
+    if (payq.size() != 0) fail($sformatf("%0d payload TLPs without all beats after the loop stopped", payq.size()));
+    deactivate_phase(1);
+  endtask
+
+  // A clear as the first access after a core reset, starting 0.25 ns or
+  // 9.75 ns after the release. Bad-address beats wait on sl through the
+  // reset and are taken as soon as sl_ready rises, ahead of the clear.
+  task automatic stat_clear_after_reset(input bit release_late);
+    realtime lo_ns;
+    realtime hi_ns;
+    realtime release_ns;
+    realtime period;
+    bit err;
+    logic [31:0] value;
+    int early;
+    int between;
+    int late;
+    int first;
+    int last;
+    int resyncs;
+    resyncs = resync_done_count;
+    core_reset_begin();
+    cycles(4);
+
+    // nothing is taken while the core is in reset
+    apb_expect_error(1'b1, REG_STAT_CLEAR, 32'h1F);
+    apb_expect_error(1'b0, REG_STAT_CLEAR, 32'h0);
+    apb_expect_error(1'b1, REG_ENGINE_START + 12'hC, 32'h55);
+    apb_expect_error(1'b0, REG_STAT_HDR, 32'h0);
+    for (int i = ph(0, 1); i < ph(0, 1) + ph(0, 0); i++) if (load_mem[i][266]) host_q.push_back(i);
+    clear_log();
+    clear_watch = 1'b1;
+    @(negedge apb_clk);
+    if (release_late) #0.25;
+    else #(APB_PERIOD_NS - 0.25);
+    release_ns = $realtime;
+    core_reset_end();
+    apb_write_window(REG_STAT_CLEAR, 32'h1F, lo_ns, hi_ns, err);
+    for (int i = ph(0, 1); i < ph(0, 1) + ph(0, 0); i++) if (load_mem[i][266]) host_q.push_back(i);
+    wait_host_idle(200);
+    cycles(10);
+    clear_watch = 1'b0;
+
+    // sort the bad-address beats against the window
+    period = edge_ns[1] - edge_ns[0];
+    window_edges(lo_ns, hi_ns, first, last);
+    early = 0;
+    between = 0;
+    late = 0;
+    foreach (load_error_ns[i]) begin
+      if (first >= 0 && load_error_ns[i] + LOAD_ERROR_LAG * period < edge_ns[first]) early++;
+      else if (load_error_ns[i] >= hi_ns) late++;
+      else between++;
+    end
+    wait_resync(resyncs + 1, 2000);
+    apb_read(REG_STAT_ERR, value);
+    $display("[%0t] clear begun %0.2f ns after a core reset: PSLVERR=%0b, window %0.2f to %0.2f ns, load errors %0d early, %0d between, %0d late, STAT_ERR %08h",
+             $time, lo_ns - 15.0 - release_ns, err, lo_ns - release_ns, hi_ns - release_ns, early, between, late, value);
+    if (load_error_ns.size() == 0) fail("no load errors were logged around the clear after the core reset");
+    if (err) begin
+      if (value[31:16] != 16'(early + between + late))
+        fail($sformatf("STAT_ERR load errors %0d after a clear refused with PSLVERR, %0d were sent", value[31:16], early + between + late));
+    end else begin
+      if (early == 0) fail("no load error was counted before the clear after the core reset");
+      if (value[31:16] < 16'(late) || value[31:16] > 16'(late + between))
+        fail($sformatf("STAT_ERR load errors %0d after a clear, expected %0d to %0d", value[31:16], late, late + between));
+    end
+    if (value[15:0] != 16'h0) fail($sformatf("STAT_ERR descriptor errors %0d after a core reset", value[15:0]));
+    apb_expect(REG_ENGINE_START + 12'hC, 32'hFFFF_FFFF, 32'h0);
+
+    // counting goes on from the reset
+    activate_phase(1);
+    apb_write(REG_ENGINE_START + 12'h4, 32'(ph(1, 8)));
+    apb_write(REG_ENGINE_CTRL, 32'h2);
+    cycles(150);
+    stat_stop_loop();
+    apb_read(REG_STAT_HDR, value);
+    if (value !== 32'(hdr_since_reset) || hdr_since_reset == 0)
+      fail($sformatf("STAT_HDR is %0d after a clear following a core reset, %0d headers were transferred", value, hdr_since_reset));
+    apb_read(REG_STAT_BEAT, value);
+    if (value !== 32'(beat_since_reset) || beat_since_reset == 0)
+      fail($sformatf("STAT_BEAT is %0d after a clear following a core reset, %0d beats were transferred", value, beat_since_reset));
+  endtask
+
+  task automatic check_stat_clear();
+    logic [31:0] rdata;
+    bit err;
+    wait_resync(resync_done_count + 1, 2000);
+    program_registers();
+    apb_access(1'b0, REG_STAT_CLEAR, 32'h0, rdata, err);
+    if (err || rdata !== 32'h0) fail($sformatf("STAT_CLEAR read %08h with PSLVERR=%0b after reset", rdata, err));
+    stat_bit_round(1'b0);
+    stat_bit_round(1'b1);
+    stat_full_rate();
+    stat_slide(32'h3, 12, 44);
+    stat_slide(32'h1, 12, 44);
+    stat_stop_loop();
+    stat_clear_after_reset(1'b0);
+    stat_clear_after_reset(1'b1);
+  endtask
+
   task automatic test_registers();
 
     // core registers are refused during core reset
@@ -2206,7 +2634,7 @@
     apb_expect_error(1'b0, 12'h008, 32'h0, 1'b1);
     apb_expect_error(1'b0, 12'h00C, 32'h0, 1'b1);
     apb_expect_error(1'b0, 12'h050, 32'h0, 1'b1);
-    apb_expect_error(1'b0, 12'h078, 32'h0, 1'b1);
+    apb_expect_error(1'b0, 12'h07C, 32'h0, 1'b1);
     apb_expect_error(1'b0, 12'h100, 32'h0, 1'b1);
     apb_expect_error(1'b0, 12'hFFC, 32'h0, 1'b1);
     apb_expect_error(1'b1, 12'h05C, 32'h1);
@@ -2251,6 +2679,7 @@
     apb_expect_error(1'b0, REG_STAT_HDR, 32'h0);
     check_shift_apb();
     core_rst_n = 1'b1;
+    check_stat_clear();
   endtask
 
   // In shift the APB bridge runs on scan_clk, so with scan_clk held low even
