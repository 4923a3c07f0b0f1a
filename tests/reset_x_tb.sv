// Reset X test

`timescale 1ns/1ps

module reset_x_tb;

  localparam int OUTPUTS = 11;
  localparam real RESET_NS = 100.0;
  localparam real SETTLE_NS = 50.0;
  localparam int IDLE_CYCLES = 500;
  localparam logic [11:0] STATUS_ADDR = 12'h074;
  localparam int APB_TIMEOUT = 100;

  localparam string NAMES [OUTPUTS] = '{
    "ll_tx_valid", "ll_tx_hdr_valid", "ll_tx_data_valid", "ll_tx_data_last", "ll_cr_resync",
    "ll_rx_ready", "ll_rate_ack", "sl_ready", "apb_pready", "apb_pslverr", "scan_out"
  };

  // Outputs that the specification holds low while their domain is in reset.
  // apb_pready is low from the first apb_clk edge of the reset on.
  localparam bit [OUTPUTS-1:0] LOW_IN_RESET = 11'b001_1111_0001;

  logic tx64_clk = 1'b0;
  logic tx32_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;

  wire         ll_tx_valid;
  wire [1:0]   ll_tx_hdr_valid;
  wire         ll_tx_data_valid;
  wire         ll_tx_data_last;
  wire         ll_cr_resync;
  wire         ll_rx_ready;
  wire         ll_rate_ack;
  wire         sl_ready;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [31:0]  apb_prdata;
  wire [15:0]  scan_out;

  txsched dut (
    .tx64_clk           (tx64_clk),
    .tx32_clk           (tx32_clk),
    .scan_clk           (1'b0),
    .apb_clk            (apb_clk),
    .core_rst_n         (core_rst_n),
    .apb_rst_n          (apb_rst_n),
    .ll_tx_valid        (ll_tx_valid),
    .ll_tx_ready        (1'b1),
    .ll_tx_hdr_valid    (ll_tx_hdr_valid),
    .ll_tx_hdr0         (),
    .ll_tx_hdr1         (),
    .ll_tx_data_valid   (ll_tx_data_valid),
    .ll_tx_data         (),
    .ll_tx_data_last    (ll_tx_data_last),
    .ll_cr_valid        (1'b0),
    .ll_cr_vc           (2'b00),
    .ll_cr_class        (2'b00),
    .ll_cr_hdr          (8'h00),
    .ll_cr_data         (12'h000),
    .ll_cr_replay_valid (1'b0),
    .ll_cr_replay       (12'h000),
    .ll_cr_resync       (ll_cr_resync),
    .ll_cr_resync_done  (1'b0),
    .ll_rx_valid        (1'b0),
    .ll_rx_ready        (ll_rx_ready),
    .ll_rx_hdr          (128'h0),
    .ll_rate64          (1'b1),
    .ll_rate_ack        (ll_rate_ack),
    .sl_valid           (1'b0),
    .sl_ready           (sl_ready),
    .sl_addr            (11'h000),
    .sl_data            (256'h0),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (1'b0),
    .apb_paddr          (STATUS_ADDR),
    .apb_pwdata         (32'h0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  always #0.5 tx64_clk = ~tx64_clk;
  always #1.0 tx32_clk = ~tx32_clk;
  always #5.0 apb_clk = ~apb_clk;

  function automatic logic [15:0] control(int index);
    case (index)
      0:       return ll_tx_valid;
      1:       return ll_tx_hdr_valid;
      2:       return ll_tx_data_valid;
      3:       return ll_tx_data_last;
      4:       return ll_cr_resync;
      5:       return ll_rx_ready;
      6:       return ll_rate_ack;
      7:       return sl_ready;
      8:       return apb_pready;
      9:       return apb_pslverr;
      default: return scan_out;
    endcase
  endfunction

  int passed = 0;
  int failed = 0;
  int bad [OUTPUTS];
  real first_bad [OUTPUTS];
  logic [15:0] first_value [OUTPUTS];

  task automatic clear();
    foreach (bad[i]) begin
      bad[i] = 0;
      first_bad[i] = 0.0;
      first_value[i] = '0;
    end
  endtask

  // note a bad sample of one output
  task automatic sample(int index, bit wrong);
    if (!wrong) return;
    if (bad[index] == 0) begin
      first_bad[index] = $realtime;
      first_value[index] = control(index);
    end
    bad[index]++;
  endtask

  // turn the samples of one phase into one item an output
  task automatic report(string phase, bit [OUTPUTS-1:0] checked);
    foreach (NAMES[i]) begin
      if (!checked[i]) continue;
      if (bad[i] == 0) begin
        $display("%s: %s pass, now %0b", phase, NAMES[i], control(i));
        passed++;
      end else begin
        $display("%s: %s FAIL, %0d bad samples, first %0b at %0.2f ns",
                 phase, NAMES[i], bad[i], first_value[i], first_bad[i]);
        failed++;
      end
    end
  endtask

  initial begin
    $display("core and APB reset asserted, PLL clocks running");

    // in reset: the defined outputs are low
    #20.0;
    clear();
    while ($realtime < RESET_NS) begin
      foreach (NAMES[i]) if (LOW_IN_RESET[i]) sample(i, control(i) !== '0);
      #0.25;
    end
    report("in reset", LOW_IN_RESET);

    // release both domains between clock edges
    #0.3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("resets released at %0.2f ns", $realtime);

    // a few cycles after release: nothing unknown
    #(SETTLE_NS);
    clear();
    foreach (NAMES[i]) sample(i, $isunknown(control(i)));
    report("after release", '1);

    // idle: nothing unknown in any sample
    clear();
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      #0.25;
      foreach (NAMES[i]) sample(i, $isunknown(control(i)));
      #0.75;
      if (cycle % 100 == 0) $display("idle cycle %0d of %0d", cycle, IDLE_CYCLES);
    end
    report("idle", '1);

    // read STATUS: every bit known
    @(negedge apb_clk);
    apb_psel = 1'b1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    begin
      int waited;
      waited = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
        @(posedge apb_clk);
        waited++;
      end
      if (apb_pready !== 1'b1) begin
        $display("STATUS read: apb_prdata FAIL, no apb_pready in %0d cycles", APB_TIMEOUT);
        failed++;
      end else if ($isunknown(apb_prdata) || apb_pslverr !== 1'b0) begin
        $display("STATUS read: apb_prdata FAIL, %h with apb_pslverr %b", apb_prdata, apb_pslverr);
        failed++;
      end else begin
        $display("STATUS read: apb_prdata pass, %h", apb_prdata);
        passed++;
      end
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    if (failed != 0) $error("reset X test failed on %0d items", failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
