--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -85,6 +85,7 @@
   logic [16:0] desc_err_sum;
   logic [16:0] load_err_sum;
   logic [4:0]  stat_clear;
+  logic        late_seen_q;
   logic [2:0]  desc_err_events;
 
   // synchronize the request
@@ -130,7 +131,7 @@
         ADDR_STAT_LATE_CPL:  read_data = stat_late_cpl_q;
         ADDR_STAT_PAT_STALL: read_data = stat_pat_stall_q;
         ADDR_STAT_ERR:       read_data = {stat_load_err_q, stat_desc_err_q};
-        ADDR_STATUS:         read_data = {24'h0, st_eng_running, st_rate_ack, st_cal_empty, st_cpl_empty, st_resync};
+        ADDR_STATUS:         read_data = {23'h0, late_seen_q, st_eng_running, st_rate_ack, st_cal_empty, st_cpl_empty, st_resync};
         ADDR_STAT_CLEAR:     read_data = 32'h0;
         default:             defined   = 1'b0;
       endcase
@@ -253,4 +254,15 @@
     end
   end
 
+  // Hold a late completion until STAT_CLEAR bit 2. An event at the clearing
+  // edge wins, as it does in the counter.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      late_seen_q <= 1'b0;
+    else if (ev_late_cpl)
+      late_seen_q <= 1'b1;
+    else if (stat_clear[2])
+      late_seen_q <= 1'b0;
+  end
+
 endmodule
--- a/tb/txsched_tb.sv
+++ b/tb/txsched_tb.sv
@@ -1443,6 +1443,49 @@
     if (rx_q.size() != 0) fail("received requests left");
   endtask
 
+  // late completions and STATUS[8]
+
+  function automatic int completions_of(int phase);
+    int n;
+    n = 0;
+    for (int rec = ph(phase, 3); rec < ph(phase, 3) + ph(phase, 2); rec++)
+      if (((rec_stream(rec) >> 5) & 7) == 5) n += rec_count(rec);
+    return n;
+  endfunction
+
+  // STATUS[8] is set exactly while STAT_LATE_CPL has counted since the last
+  // clear. The two registers can't be read in one access, so the counter is
+  // read before STATUS for one direction of that rule and after it for the
+  // other. When no completion can be offered, both reads must agree.
+  task automatic check_late_seen(input string where, input bit quiet, output logic [31:0] late);
+    logic [31:0] earlier;
+    logic [31:0] status;
+    apb_read(REG_STAT_LATE, earlier);
+    apb_read(REG_STATUS, status);
+    apb_read(REG_STAT_LATE, late);
+    if (earlier != 0 && !status[8])
+      fail($sformatf("%s: STATUS[8] is 0 after STAT_LATE_CPL read %0d", where, earlier));
+    if (status[8] && late == 0)
+      fail($sformatf("%s: STATUS[8] is 1 and STAT_LATE_CPL reads 0 after it", where));
+    if (quiet && late != earlier)
+      fail($sformatf("%s: STAT_LATE_CPL went from %0d to %0d with no completion waiting", where, earlier, late));
+  endtask
+
+  // poll STAT_LATE_CPL until a late completion has been counted
+  task automatic wait_late(input int limit, output logic [31:0] late);
+    int n;
+    n = 0;
+    apb_read(REG_STAT_LATE, late);
+    while (late == 0) begin
+      n++;
+      if (n > limit) begin
+        fail("no late completion was counted");
+        break;
+      end
+      apb_read(REG_STAT_LATE, late);
+    end
+  endtask
+
   // runs
 
   task automatic test_workload();
@@ -1485,7 +1528,9 @@
 
   task automatic test_reset_core();
     logic [31:0] rdata;
+    logic [31:0] late;
     bit err;
+    int resyncs;
     wait_resync(1, 2000);
     program_registers();
     queue_load(0);
@@ -1523,10 +1568,43 @@
     wait_phase(1, 20000);
     if (resync_count != 2) fail($sformatf("%0d resync handshakes, expected 2", resync_count));
     check_counters(0);
+
+    // Run phase 1 again with every completion late. ll_tx_ready is high one
+    // cycle in five, so that the phase outlasts the polling reads.
+    check_late_seen("before the late run", 1'b1, late);
+    for (int tc = 0; tc < 8; tc++) apb_write(REG_CPL_RESP + 12'(4 * tc), 32'h0);
+    ready_pct = 20;
+    deactivate_phase(1);
+    start_engines(1);
+    wait_late(100, late);
+    check_late_seen("before the second core reset", 1'b0, late);
+
+    // reset the core again in mid-traffic, with late_seen set
+    $display("[%0t] core reset asserted with %0d late completions counted and %0d TLPs of phase 1 left",
+             $time, late, phase_left[1]);
+    if (phase_left[1] == 0) fail("phase 1 ended before the second core reset");
+    resyncs = resync_done_count;
+    core_reset_begin();
+    ready_pct = 100;
+    rx_q.delete();
+    ll_rx_valid = 1'b0;
+    cycles(2);
+    deactivate_phase(1);
+    cycles(30);
+    core_reset_end();
+
+    // read STATUS in the first APB cycle after the release
+    apb_access(1'b0, REG_STATUS, 32'h0, rdata, err);
+    $display("first STATUS read after core reset: %08h, PSLVERR=%0b", rdata, err);
+    if (!err && rdata[8]) fail("STATUS[8] set in the first read after a core reset");
+    wait_resync(resyncs + 1, 4000);
+    check_late_seen("after the second core reset", 1'b1, late);
+    if (late != 0) fail($sformatf("STAT_LATE_CPL is %0d after a core reset", late));
   endtask
 
   task automatic test_reset_apb();
     logic [31:0] rdata;
+    logic [31:0] late;
     bit err;
     lim_h[3][1] = 0;
     lim_d[3][1] = 0;
@@ -1552,8 +1630,33 @@
     apb_expect(REG_CR_INFINITE, 32'h0FFF_0FFF, cfg[4]);
     apb_expect(REG_CAL_CFG, 32'h7, 32'(ph(0, 12)));
     for (int e = 0; e < 4; e++) apb_expect(REG_ENGINE_START + 12'(4 * e), 32'h7F, 32'(ph(0, 7 + e)));
+    apb_expect(REG_STATUS, 32'h100, 32'h0);
     wait_phase(0, 20000);
     check_counters(0);
+
+    // run phase 0 again with every completion late
+    for (int tc = 0; tc < 8; tc++) apb_write(REG_CPL_RESP + 12'(4 * tc), 32'h0);
+    deactivate_phase(0);
+    start_engines(0);
+    wait_late(100, late);
+    check_late_seen("before the second APB reset", 1'b0, late);
+
+    // reset the APB side again, and read STATUS first after the release
+    @(negedge apb_clk);
+    apb_rst_n = 1'b0;
+    $display("[%0t] APB reset asserted with %0d late completions counted", $time, late);
+    repeat (20) @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    apb_access(1'b0, REG_STATUS, 32'h0, rdata, err);
+    if (err || !rdata[8])
+      fail($sformatf("first read after APB reset gave STATUS %08h, PSLVERR=%0b", rdata, err));
+    $display("[%0t] APB reset released, first read STATUS %08h", $time, rdata);
+    check_late_seen("after the second APB reset", 1'b0, late);
+    wait_phase(0, 20000);
+    cycles(40);
+    check_late_seen("after the late run", 1'b1, late);
+    if (late !== 32'(completions_of(0)))
+      fail($sformatf("STAT_LATE_CPL is %0d after the late run, %0d completions were sent", late, completions_of(0)));
   endtask
 
   // wait until the core has picked every credit of one VC and class
@@ -1860,12 +1963,15 @@
 
   task automatic test_completer();
     logic [31:0] value;
+    logic [31:0] late;
+    int rx_next;
     // two completion headers per VC, so that the table fills while they are held
     for (int v = 0; v < 4; v++) lim_h[v][2] = 2;
     held[1][2] = 1'b1;
     wait_resync(1, 2000);
     program_registers();
     apb_write(REG_CPL_RESP + 12'h8, 32'hFFFF);
+    check_late_seen("before any request", 1'b1, late);
     queue_load(0);
     wait_host_idle(4000);
     start_engines(0);
@@ -1881,6 +1987,7 @@
     apb_expect(REG_STATUS, 32'h2, 32'h2);
     apb_read(REG_STAT_LATE, value);
     if (value !== cfg[6]) fail($sformatf("STAT_LATE_CPL is %0d after mixed classes, expected %0d", value, cfg[6]));
+    check_late_seen("after mixed classes", 1'b1, late);
 
     // fill the table while completion credits are held
     for (int v = 0; v < 4; v++) held[v][2] = 1'b1;
@@ -1894,6 +2001,112 @@
     for (int v = 0; v < 4; v++) held[v][2] = 1'b0;
     wait_phase(1, 6000);
     check_counters(0);
+
+    // late_seen stays through reads and writes that don't clear STAT_LATE_CPL
+    check_late_seen("after the table filled", 1'b1, late);
+    apb_write(REG_STATUS, 32'h0);
+    apb_write(REG_STATUS, 32'hFFFF_FFFF);
+    apb_write(REG_STAT_CLEAR, 32'h1B);
+    check_late_seen("after STATUS and STAT_CLEAR writes without bit 2", 1'b1, late);
+    if (late !== cfg[6]) fail($sformatf("STAT_LATE_CPL is %0d after a clear without bit 2, expected %0d", late, cfg[6]));
+    apb_write(REG_STAT_CLEAR, 32'h4);
+    check_late_seen("after a clear of bit 2", 1'b1, late);
+    if (late !== 0) fail($sformatf("STAT_LATE_CPL is %0d after a clear of bit 2", late));
+    $display("[%0t] late_seen held over reads and other writes, cleared with STAT_LATE_CPL", $time);
+
+    // Run phase 1 again with every completion late, its first requests one
+    // at a time against clears and the rest while clears keep coming.
+    for (int tc = 0; tc < 8; tc++) apb_write(REG_CPL_RESP + 12'(4 * tc), 32'h0);
+    deactivate_phase(1);
+    activate_phase(1);
+    late_slide(1, 4, 36, rx_next);
+    late_clear_rounds(1, rx_next);
+    wait_phase(1, 6000);
+    cycles(20);
+    check_late_seen("after the late run", 1'b1, late);
+  endtask
+
+  // Send one request of the phase at a time, each one cycle later against a
+  // clear of STAT_LATE_CPL than the last. The completer is otherwise empty,
+  // so the count of its late completion follows the request by a steady
+  // delay, and one offset puts it on the clearing edge, where STATUS[8] must
+  // stay set.
+  task automatic late_slide(input int phase, input int first_offset, input int last_offset, output int rx_next);
+    int cleared_side;
+    int counted_side;
+    int first_counted;
+    cleared_side = 0;
+    counted_side = 0;
+    first_counted = -1;
+    rx_next = ph(phase, 5);
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      realtime lo_ns;
+      realtime hi_ns;
+      bit err;
+      logic [31:0] late;
+      logic [31:0] status;
+      int pieces;
+      pieces = pieces_of(rx_mem[rx_next][127:0]);
+      @(negedge apb_clk);
+      fork
+        apb_write_window(REG_STAT_CLEAR, 32'h4, lo_ns, hi_ns, err);
+        begin
+          #(real'(offset) + 0.25);
+          rx_q.push_back(rx_next);
+          rx_wait = 0;
+        end
+      join
+      rx_next++;
+      cycles(40);
+      apb_read(REG_STAT_LATE, late);
+      apb_read(REG_STATUS, status);
+      if (err) fail("STAT_CLEAR write completed with PSLVERR");
+      if (status[8] !== (late != 0))
+        fail($sformatf("request %0d ns after a clear of bit 2 began: STATUS[8] is %0b, STAT_LATE_CPL %0d",
+                       offset, status[8], late));
+      if (late > 32'(pieces))
+        fail($sformatf("STAT_LATE_CPL is %0d after a clear and one request of %0d completions", late, pieces));
+      if (late == 0) begin
+        cleared_side++;
+      end else begin
+        counted_side++;
+        if (first_counted < 0) first_counted = offset;
+      end
+    end
+    $display("[%0t] STAT_CLEAR 4 against one late completion at %0d offsets: %0d cleared, %0d counted, first counted at %0d ns",
+             $time, last_offset - first_offset + 1, cleared_side, counted_side, first_counted);
+    if (cleared_side == 0 || counted_side == 0) fail("the late completions did not reach both sides of the clear");
+  endtask
+
+  // Send the phase's other requests at random gaps, and clear STAT_LATE_CPL
+  // at random times while their late completions keep coming. Both
+  // directions of the late_seen rule are checked after each clear.
+  task automatic late_clear_rounds(input int phase, input int first_request);
+    int rounds;
+    int counted;
+    bit feeding;
+    rounds = 0;
+    counted = 0;
+    feeding = 1'b1;
+    fork
+      begin
+        for (int i = first_request; i < ph(phase, 5) + ph(phase, 4); i++) begin
+          cycles($urandom_range(50, 10));
+          rx_q.push_back(i);
+        end
+        feeding = 1'b0;
+      end
+      while (feeding || phase_left[phase] > 0) begin
+        logic [31:0] late;
+        cycles($urandom_range(20, 0));
+        apb_write(REG_STAT_CLEAR, rounds % 2 ? 32'h1F : 32'h4);
+        check_late_seen($sformatf("clear %0d during late completions", rounds), 1'b0, late);
+        rounds++;
+        if (late != 0) counted++;
+      end
+    join
+    $display("[%0t] %0d clears during late completions, STAT_LATE_CPL above 0 after %0d of them", $time, rounds, counted);
+    if (counted == 0) fail("no late completion was counted after a clear");
   endtask
 
   task automatic test_host_load();
@@ -2315,7 +2528,9 @@
     logic [31:0] expected [5];
     logic [31:0] seen [5];
     logic [31:0] rdata;
+    logic [31:0] late;
     bit err;
+    check_late_seen("before the late run", 1'b1, late);
     stat_make_counts();
     stat_read_all(expected);
     $display("[%0t] counters before the clears: %0d %0d %0d %0d %08h", $time,
@@ -2333,6 +2548,12 @@
       if (seen[r] !== expected[r])
         fail($sformatf("%s changed from %08h to %08h on a STAT_CLEAR read or a write without bits 4:0",
                        names[r], expected[r], seen[r]));
+    check_late_seen("STAT_CLEAR read and written without bits 4:0", 1'b1, late);
+
+    // writes to STATUS leave late_seen
+    apb_write(REG_STATUS, 32'h0);
+    apb_write(REG_STATUS, 32'hFFFF_FFFF);
+    check_late_seen("STATUS written", 1'b1, late);
 
     // clear each bit alone
     for (int n = 0; n < 5; n++) begin
@@ -2344,6 +2565,7 @@
       for (int r = 0; r < 5; r++)
         if (seen[r] !== expected[r])
           fail($sformatf("STAT_CLEAR bit %0d: %s reads %08h, expected %08h", bit_index, names[r], seen[r], expected[r]));
+      check_late_seen($sformatf("STAT_CLEAR bit %0d alone", bit_index), 1'b1, late);
     end
     $display("[%0t] STAT_CLEAR bits cleared one at a time, %s", $time, descending ? "bit 4 first" : "bit 0 first");
   endtask
@@ -2588,14 +2810,14 @@
     core_rst_n = 1'b1;
     cycles(40);
 
-    // reset values, resync still pending
+    // reset values, resync still pending and no late completion
     apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
-    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0F);
+    apb_expect(REG_STATUS, 32'hFFFF_FFFF, {23'h0, 1'b0, 8'h0F});
     resync_hold = 1'b0;
     wait_resync(1, 2000);
 
-    // reset values, with every reserved bit read as 0
-    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0E);
+    // reset values, with late_seen clear and every reserved bit read as 0
+    apb_expect(REG_STATUS, 32'hFFFF_FFFF, {23'h0, 1'b0, 8'h0E});
     apb_expect(REG_ENGINE_CTRL, 32'hFFFF_FFFF, 32'h0);
     for (int e = 0; e < 4; e++) apb_expect(REG_ENGINE_START + 12'(4 * e), 32'hFFFF_FFFF, 32'h0);
     apb_expect(REG_CAL_CFG, 32'hFFFF_FFFF, 32'h0);
