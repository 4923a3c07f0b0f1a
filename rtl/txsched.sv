// Transmit TLP scheduler

module txsched
  import txsched_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 11
) (
  // clocks and resets
  input  logic         tx64_clk,
  input  logic         tx32_clk,
  input  logic         scan_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  // transmit to the link layer
  output logic         ll_tx_valid,
  input  logic         ll_tx_ready,
  output logic [1:0]   ll_tx_hdr_valid,
  output logic [127:0] ll_tx_hdr0,
  output logic [127:0] ll_tx_hdr1,
  output logic         ll_tx_data_valid,
  output logic [511:0] ll_tx_data,
  output logic         ll_tx_data_last,

  // credit and replay-space returns
  input  logic         ll_cr_valid,
  input  logic [1:0]   ll_cr_vc,
  input  logic [1:0]   ll_cr_class,
  input  logic [7:0]   ll_cr_hdr,
  input  logic [11:0]  ll_cr_data,
  input  logic         ll_cr_replay_valid,
  input  logic [11:0]  ll_cr_replay,
  output logic         ll_cr_resync,
  input  logic         ll_cr_resync_done,

  // received requests
  input  logic         ll_rx_valid,
  output logic         ll_rx_ready,
  input  logic [127:0] ll_rx_hdr,

  // rate select
  input  logic         ll_rate64,
  output logic         ll_rate_ack,

  // script load
  input  logic         sl_valid,
  output logic         sl_ready,
  input  logic [10:0]  sl_addr,
  input  logic [255:0] sl_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks, resets and rate control
  logic clk_core;
  logic apb_clk_int;
  logic rst_core_sync_n;
  logic rst_apb_sync_n;
  logic en64_q;
  logic en32_q;
  logic rate_sel_q;
  logic rate_ack_q;
  logic port_hold;

  // configuration and status
  logic [3:0]  cfg_eng_start;
  logic [3:0]  cfg_eng_stop;
  logic [6:0]  cfg_eng_start_idx [4];
  logic [2:0]  cfg_cal_k;
  logic [15:0] cfg_cpl_id;
  logic [9:0]  cfg_cpl_pattern;
  logic [15:0] cfg_cpl_resp [8];
  logic [11:0] cfg_cr_hdr_inf;
  logic [11:0] cfg_cr_data_inf;
  logic [3:0]  st_eng_running;
  logic        st_cal_empty;
  logic        st_cpl_empty;
  logic [1:0]  ev_hdr_sent;
  logic        ev_beat_sent;
  logic        ev_late_cpl;
  logic        ev_pat_stall;
  logic [3:0]  ev_desc_err;
  logic        ev_load_err;

  // script load to the stores
  logic         sl_ready_int;
  logic [3:0]   sw_valid;
  logic [3:0]   sw_ready;
  logic [6:0]   sw_index;
  logic [255:0] sw_data;
  logic         pw_valid;
  logic         pw_ready;
  logic [8:0]   pw_beat;
  logic [255:0] pw_data;

  // sources to the window and the calendar
  logic [3:0]  eng_cand_valid;
  logic [3:0]  eng_cand_ready;
  tlp_t        eng_cand [4];
  logic [3:0]  eng_ins_valid;
  logic [3:0]  eng_ins_ready;
  tlp_t        eng_ins [4];
  logic [6:0]  eng_ins_delay [4];
  logic        cal_cand_valid;
  logic        cal_cand_ready;
  tlp_t        cal_cand;
  logic        cpl_cand_valid;
  logic        cpl_cand_ready;
  tlp_t        cpl_cand;
  logic [31:0] now;
  logic        rx_ready_int;
  logic [5:0]  src_valid;
  logic [5:0]  src_ready;
  tlp_t        src_tlp [6];

  // credits
  logic        cr_resync_q;
  logic [1:0]  cons_valid;
  logic [1:0]  cons_vc [2];
  logic [1:0]  cons_cls [2];
  logic [5:0]  cons_dcred [2];
  logic [5:0]  cons_rcost [2];
  logic [11:0] cr_hdr_cnt [4][3];
  logic [15:0] cr_data_cnt [4][3];
  logic [15:0] cr_replay_cnt;
  logic        cr_fast [4][3];
  logic        cr_replay_fast;
  logic        cr_hdr_inf [4][3];
  logic        cr_data_inf [4][3];
  logic        cr_block;

  // picks and output stage
  logic [1:0]   pick_valid;
  logic [127:0] pick_hdr0;
  logic [127:0] pick_hdr1;
  logic         pick_pay_valid;
  logic [7:0]   pick_pay_dw;
  logic [9:0]   pick_pat_off;
  logic         out_stall;
  logic         lane_free;
  logic         ll_tx_valid_int;

  // core clock mux
  clock_mux u_clock_mux (
    .tx64_clk        (tx64_clk),
    .tx32_clk        (tx32_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .rst_core_sync_n (rst_core_sync_n),
    .ll_rate64       (ll_rate64),
    .rate_sel_q      (rate_sel_q),
    .clk_core        (clk_core),
    .en64_q          (en64_q),
    .en32_q          (en32_q)
  );

  // APB test clock mux
  clock_test_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk_int)
  );

  // reset synchronizers
  reset_sync u_reset_core (
    .clk        (clk_core),
    .arst_n     (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  reset_sync u_reset_apb (
    .clk        (apb_clk_int),
    .arst_n     (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_apb_sync_n)
  );

  // rate controller
  rate_ctrl u_rate_ctrl (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .ll_rate64  (ll_rate64),
    .en64_q     (en64_q),
    .en32_q     (en32_q),
    .rate_sel_q (rate_sel_q),
    .port_hold  (port_hold),
    .rate_ack_q (rate_ack_q)
  );

  // script load
  script_load u_script_load (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .sl_valid     (sl_valid),
    .sl_addr      (sl_addr),
    .sl_data      (sl_data),
    .sl_ready_int (sl_ready_int),
    .port_hold    (port_hold),
    .sw_valid     (sw_valid),
    .sw_index     (sw_index),
    .sw_data      (sw_data),
    .sw_ready     (sw_ready),
    .pw_valid     (pw_valid),
    .pw_beat      (pw_beat),
    .pw_data      (pw_data),
    .pw_ready     (pw_ready),
    .ev_load_err  (ev_load_err)
  );

  // script engines
  for (genvar i = 0; i < NUM_ENGINES; i++) begin : g_engine
    script_engine #(
      .ENGINE (i)
    ) u_engine (
      .clk           (clk_core),
      .rst_n         (rst_core_sync_n),
      .scan_en       (scan_en),
      .cfg_start     (cfg_eng_start[i]),
      .cfg_stop      (cfg_eng_stop[i]),
      .cfg_start_idx (cfg_eng_start_idx[i]),
      .st_running    (st_eng_running[i]),
      .ev_desc_err   (ev_desc_err[i]),
      .sw_valid      (sw_valid[i]),
      .sw_index      (sw_index),
      .sw_data       (sw_data),
      .sw_ready      (sw_ready[i]),
      .cand_valid    (eng_cand_valid[i]),
      .cand          (eng_cand[i]),
      .cand_ready    (eng_cand_ready[i]),
      .ins_valid     (eng_ins_valid[i]),
      .ins           (eng_ins[i]),
      .ins_delay     (eng_ins_delay[i]),
      .ins_ready     (eng_ins_ready[i])
    );

    assign src_tlp[i] = eng_cand[i];
  end

  // calendar queue
  calendar_queue u_calendar (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_en    (scan_en),
    .cfg_k      (cfg_cal_k),
    .st_empty   (st_cal_empty),
    .now        (now),
    .ins_valid  (eng_ins_valid),
    .ins        (eng_ins),
    .ins_delay  (eng_ins_delay),
    .ins_ready  (eng_ins_ready),
    .cand_valid (cal_cand_valid),
    .cand       (cal_cand),
    .cand_ready (cal_cand_ready)
  );

  // completion inserter
  completer u_completer (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .now             (now),
    .cfg_cpl_id      (cfg_cpl_id),
    .cfg_cpl_pattern (cfg_cpl_pattern),
    .cfg_cpl_resp    (cfg_cpl_resp),
    .st_empty        (st_cpl_empty),
    .ev_late_cpl     (ev_late_cpl),
    .rx_valid        (ll_rx_valid),
    .rx_hdr          (ll_rx_hdr),
    .port_hold       (port_hold),
    .rx_ready_int    (rx_ready_int),
    .cand_valid      (cpl_cand_valid),
    .cand            (cpl_cand),
    .cand_ready      (cpl_cand_ready)
  );

  // credit tracker
  credit_tracker u_credits (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .cr_valid        (ll_cr_valid),
    .cr_vc           (ll_cr_vc),
    .cr_class        (ll_cr_class),
    .cr_hdr          (ll_cr_hdr),
    .cr_data         (ll_cr_data),
    .cr_replay_valid (ll_cr_replay_valid),
    .cr_replay       (ll_cr_replay),
    .cr_resync_done  (ll_cr_resync_done),
    .cr_resync_q     (cr_resync_q),
    .cfg_hdr_inf     (cfg_cr_hdr_inf),
    .cfg_data_inf    (cfg_cr_data_inf),
    .cons_valid      (cons_valid),
    .cons_vc         (cons_vc),
    .cons_cls        (cons_cls),
    .cons_dcred      (cons_dcred),
    .cons_rcost      (cons_rcost),
    .hdr_cnt         (cr_hdr_cnt),
    .data_cnt        (cr_data_cnt),
    .replay_cnt      (cr_replay_cnt),
    .fast            (cr_fast),
    .replay_fast     (cr_replay_fast),
    .hdr_inf         (cr_hdr_inf),
    .data_inf        (cr_data_inf),
    .block           (cr_block)
  );

  // candidate window and two-wide pick
  assign src_valid   = {cpl_cand_valid, cal_cand_valid, eng_cand_valid};
  assign src_tlp[SRC_CALENDAR]  = cal_cand;
  assign src_tlp[SRC_COMPLETER] = cpl_cand;
  assign eng_cand_ready = src_ready[3:0];
  assign cal_cand_ready = src_ready[SRC_CALENDAR];
  assign cpl_cand_ready = src_ready[SRC_COMPLETER];

  candidate_window #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) u_window (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .src_valid         (src_valid),
    .src_tlp           (src_tlp),
    .src_ready         (src_ready),
    .cr_hdr_cnt        (cr_hdr_cnt),
    .cr_data_cnt       (cr_data_cnt),
    .cr_replay_cnt     (cr_replay_cnt),
    .cr_fast           (cr_fast),
    .cr_replay_fast    (cr_replay_fast),
    .cr_hdr_inf        (cr_hdr_inf),
    .cr_data_inf       (cr_data_inf),
    .cr_block          (cr_block),
    .cons_valid        (cons_valid),
    .cons_vc           (cons_vc),
    .cons_cls          (cons_cls),
    .cons_dcred        (cons_dcred),
    .cons_rcost        (cons_rcost),
    .out_stall         (out_stall),
    .lane_free         (lane_free),
    .pick_valid        (pick_valid),
    .pick_hdr0         (pick_hdr0),
    .pick_hdr1         (pick_hdr1),
    .pick_pay_valid    (pick_pay_valid),
    .pick_pay_dw       (pick_pay_dw),
    .pick_pat_off      (pick_pat_off)
  );

  // pattern store, aligner and output stage
  packer u_packer (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .pick_valid       (pick_valid),
    .pick_hdr0        (pick_hdr0),
    .pick_hdr1        (pick_hdr1),
    .pick_pay_valid   (pick_pay_valid),
    .pick_pay_dw      (pick_pay_dw),
    .pick_pat_off     (pick_pat_off),
    .out_stall        (out_stall),
    .lane_free        (lane_free),
    .pw_valid         (pw_valid),
    .pw_beat          (pw_beat),
    .pw_data          (pw_data),
    .pw_ready         (pw_ready),
    .ll_tx_valid_int  (ll_tx_valid_int),
    .ll_tx_hdr_valid  (ll_tx_hdr_valid),
    .ll_tx_hdr0       (ll_tx_hdr0),
    .ll_tx_hdr1       (ll_tx_hdr1),
    .ll_tx_data_valid (ll_tx_data_valid),
    .ll_tx_data       (ll_tx_data),
    .ll_tx_data_last  (ll_tx_data_last),
    .ll_tx_ready      (ll_tx_ready),
    .ev_hdr_sent      (ev_hdr_sent),
    .ev_beat_sent     (ev_beat_sent),
    .ev_pat_stall     (ev_pat_stall)
  );

  // APB registers
  apb_regs u_apb_regs (
    .apb_clk           (apb_clk_int),
    .apb_rst_n         (rst_apb_sync_n),
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_eng_start     (cfg_eng_start),
    .cfg_eng_stop      (cfg_eng_stop),
    .cfg_eng_start_idx (cfg_eng_start_idx),
    .cfg_cal_k         (cfg_cal_k),
    .cfg_cpl_id        (cfg_cpl_id),
    .cfg_cpl_pattern   (cfg_cpl_pattern),
    .cfg_cpl_resp      (cfg_cpl_resp),
    .cfg_cr_hdr_inf    (cfg_cr_hdr_inf),
    .cfg_cr_data_inf   (cfg_cr_data_inf),
    .st_eng_running    (st_eng_running),
    .st_cal_empty      (st_cal_empty),
    .st_cpl_empty      (st_cpl_empty),
    .st_resync         (cr_resync_q),
    .st_rate_ack       (rate_ack_q),
    .ev_hdr_sent       (ev_hdr_sent),
    .ev_beat_sent      (ev_beat_sent),
    .ev_late_cpl       (ev_late_cpl),
    .ev_pat_stall      (ev_pat_stall),
    .ev_desc_err       (ev_desc_err),
    .ev_load_err       (ev_load_err)
  );

  // Gate the handshake outputs with the reset itself. The core clock stops
  // during a core reset, so registered values would otherwise hold.
  assign ll_tx_valid  = ll_tx_valid_int & rst_core_sync_n;
  assign sl_ready     = sl_ready_int & rst_core_sync_n;
  assign ll_rx_ready  = rx_ready_int & rst_core_sync_n;
  assign ll_rate_ack  = rate_ack_q & rst_core_sync_n;
  assign ll_cr_resync = cr_resync_q & rst_core_sync_n;

  // Tie the scan outputs low until the chains are stitched after placement.
  assign scan_out = 16'h0000;

endmodule
