// APB register block

module apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [3:0]  cfg_eng_start,
  output logic [3:0]  cfg_eng_stop,
  output logic [6:0]  cfg_eng_start_idx [4],
  output logic [2:0]  cfg_cal_k,
  output logic [15:0] cfg_cpl_id,
  output logic [9:0]  cfg_cpl_pattern,
  output logic [15:0] cfg_cpl_resp [8],
  output logic [11:0] cfg_cr_hdr_inf,
  output logic [11:0] cfg_cr_data_inf,

  input  logic [3:0]  st_eng_running,
  input  logic        st_cal_empty,
  input  logic        st_cpl_empty,
  input  logic        st_resync,
  input  logic        st_rate_ack,
  input  logic [1:0]  ev_hdr_sent,
  input  logic        ev_beat_sent,
  input  logic        ev_late_cpl,
  input  logic        ev_pat_stall,
  input  logic [3:0]  ev_desc_err,
  input  logic        ev_load_err
);

  logic        req_q;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;

  // APB side
  apb_bridge u_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_rst_n  (rst_n),
    .req_q       (req_q),
    .addr_q      (addr_q),
    .write_q     (write_q),
    .wdata_q     (wdata_q),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_err    (core_err)
  );

  // core side
  core_regs u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .req               (req_q),
    .addr              (addr_q),
    .write             (write_q),
    .wdata             (wdata_q),
    .ack_q             (core_ack),
    .rdata_q           (core_rdata),
    .err_q             (core_err),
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
    .st_resync         (st_resync),
    .st_rate_ack       (st_rate_ack),
    .ev_hdr_sent       (ev_hdr_sent),
    .ev_beat_sent      (ev_beat_sent),
    .ev_late_cpl       (ev_late_cpl),
    .ev_pat_stall      (ev_pat_stall),
    .ev_desc_err       (ev_desc_err),
    .ev_load_err       (ev_load_err)
  );

endmodule
