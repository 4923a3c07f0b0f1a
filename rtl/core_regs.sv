// Core register file

module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the APB bridge
  input  logic        req,
  input  logic [9:0]  addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        ack_q,
  output logic [31:0] rdata_q,
  output logic        err_q,

  // configuration
  output logic [3:0]  cfg_eng_start,
  output logic [3:0]  cfg_eng_stop,
  output logic [6:0]  cfg_eng_start_idx [4],
  output logic [2:0]  cfg_cal_k,
  output logic [15:0] cfg_cpl_id,
  output logic [9:0]  cfg_cpl_pattern,
  output logic [15:0] cfg_cpl_resp [8],
  output logic [11:0] cfg_cr_hdr_inf,
  output logic [11:0] cfg_cr_data_inf,

  // status and events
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

  // word addresses
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_ENGINE_CTRL    = 10'h001;
  localparam logic [9:0] ADDR_ENGINE_START0  = 10'h004;
  localparam logic [9:0] ADDR_ENGINE_START3  = 10'h007;
  localparam logic [9:0] ADDR_CAL_CFG        = 10'h008;
  localparam logic [9:0] ADDR_CPL_ID         = 10'h009;
  localparam logic [9:0] ADDR_CPL_PATTERN    = 10'h00A;
  localparam logic [9:0] ADDR_CR_INFINITE    = 10'h00B;
  localparam logic [9:0] ADDR_CPL_RESP0      = 10'h00C;
  localparam logic [9:0] ADDR_CPL_RESP7      = 10'h013;
  localparam logic [9:0] ADDR_STAT_HDR       = 10'h018;
  localparam logic [9:0] ADDR_STAT_BEAT      = 10'h019;
  localparam logic [9:0] ADDR_STAT_LATE_CPL  = 10'h01A;
  localparam logic [9:0] ADDR_STAT_PAT_STALL = 10'h01B;
  localparam logic [9:0] ADDR_STAT_ERR       = 10'h01C;
  localparam logic [9:0] ADDR_STATUS         = 10'h01D;
  localparam logic [9:0] ADDR_STAT_CLEAR     = 10'h01E;

  localparam logic [31:0] ID_VALUE       = 32'h5458_5331;
  localparam logic [15:0] CPL_RESP_RESET = 16'h0100;

  logic        req_s;
  logic        armed_q;
  logic        access;
  logic        is_start;
  logic        is_resp;
  logic [1:0]  start_index;
  logic [2:0]  resp_index;
  logic        defined;
  logic        locked;
  logic        access_error;
  logic        do_write;
  logic        setup_write;
  logic        setup_enable;
  logic        setup_clk;
  logic [31:0] read_data;
  logic [31:0] stat_hdr_q;
  logic [31:0] stat_beat_q;
  logic [31:0] stat_late_cpl_q;
  logic [31:0] stat_pat_stall_q;
  logic [15:0] stat_desc_err_q;
  logic [15:0] stat_load_err_q;
  logic [16:0] desc_err_sum;
  logic [16:0] load_err_sum;
  logic [4:0]  stat_clear;
  logic        late_seen_q;
  logic [2:0]  desc_err_events;

  // synchronize the request
  sync_2ff u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_s)
  );

  // Serve a request only after the request line was seen low since reset.
  // A request that spans a core reset is then answered with an error and has
  // no effect.
  assign access = req_s & ~ack_q & armed_q;

  // decode the address
  assign is_start    = (addr >= ADDR_ENGINE_START0) && (addr <= ADDR_ENGINE_START3);
  assign is_resp     = (addr >= ADDR_CPL_RESP0) && (addr <= ADDR_CPL_RESP7);
  assign start_index = addr[1:0];
  assign resp_index  = 3'(addr - ADDR_CPL_RESP0);

  always_comb begin
    read_data = 32'h0;
    defined   = 1'b1;
    locked    = 1'b0;
    if (is_start) begin
      read_data = {25'h0, cfg_eng_start_idx[start_index]};
    end else if (is_resp) begin
      read_data = {16'h0, cfg_cpl_resp[resp_index]};
      locked    = write & ~st_cpl_empty;
    end else begin
      case (addr)
        ADDR_ID:             read_data = ID_VALUE;
        ADDR_ENGINE_CTRL:    read_data = {28'h0, st_eng_running};
        ADDR_CAL_CFG: begin
          read_data = {29'h0, cfg_cal_k};
          locked    = write & ~st_cal_empty;
        end
        ADDR_CPL_ID:         read_data = {16'h0, cfg_cpl_id};
        ADDR_CPL_PATTERN:    read_data = {22'h0, cfg_cpl_pattern};
        ADDR_CR_INFINITE:    read_data = {4'h0, cfg_cr_data_inf, 4'h0, cfg_cr_hdr_inf};
        ADDR_STAT_HDR:       read_data = stat_hdr_q;
        ADDR_STAT_BEAT:      read_data = stat_beat_q;
        ADDR_STAT_LATE_CPL:  read_data = stat_late_cpl_q;
        ADDR_STAT_PAT_STALL: read_data = stat_pat_stall_q;
        ADDR_STAT_ERR:       read_data = {stat_load_err_q, stat_desc_err_q};
        ADDR_STATUS:         read_data = {23'h0, late_seen_q, st_eng_running, st_rate_ack, st_cal_empty, st_cpl_empty, st_resync};
        ADDR_STAT_CLEAR:     read_data = 32'h0;
        default:             defined   = 1'b0;
      endcase
    end
  end

  assign access_error = ~defined | locked;
  assign do_write     = access & write & ~access_error;

  // answer the bridge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      if (req_s && !ack_q)
        ack_q <= 1'b1;
      else if (!req_s)
        ack_q <= 1'b0;
      if (!req_s)
        armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req_s && !ack_q) begin
      err_q   <= ~armed_q | access_error;
      rdata_q <= (armed_q && !write) ? read_data : 32'h0;
    end
  end

  // pulse the engine controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_eng_start <= 4'h0;
      cfg_eng_stop  <= 4'h0;
    end else if (do_write && addr == ADDR_ENGINE_CTRL) begin
      cfg_eng_start <= wdata[3:0];
      cfg_eng_stop  <= wdata[7:4];
    end else begin
      cfg_eng_start <= 4'h0;
      cfg_eng_stop  <= 4'h0;
    end
  end

  // gate the setup registers
  assign setup_write  = do_write && (is_start || is_resp || addr == ADDR_CAL_CFG || addr == ADDR_CPL_ID ||
                                     addr == ADDR_CPL_PATTERN || addr == ADDR_CR_INFINITE);
  assign setup_enable = setup_write | ~rst_n;

  clock_gate u_setup_gate (
    .clk     (clk),
    .enable  (setup_enable),
    .scan_en (scan_en),
    .gclk    (setup_clk)
  );

  // write the setup registers
  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        cfg_eng_start_idx[i] <= 7'h0;
      cfg_cal_k       <= 3'h0;
      cfg_cpl_id      <= 16'h0;
      cfg_cpl_pattern <= 10'h0;
      cfg_cr_hdr_inf  <= 12'h0;
      cfg_cr_data_inf <= 12'h0;
      for (int i = 0; i < 8; i++)
        cfg_cpl_resp[i] <= CPL_RESP_RESET;
    end else if (setup_write) begin
      if (is_start)
        cfg_eng_start_idx[start_index] <= wdata[6:0];
      if (is_resp)
        cfg_cpl_resp[resp_index] <= wdata[15:0];
      if (addr == ADDR_CAL_CFG)
        cfg_cal_k <= wdata[2:0];
      if (addr == ADDR_CPL_ID)
        cfg_cpl_id <= wdata[15:0];
      if (addr == ADDR_CPL_PATTERN)
        cfg_cpl_pattern <= wdata[9:0];
      if (addr == ADDR_CR_INFINITE) begin
        cfg_cr_hdr_inf  <= wdata[11:0];
        cfg_cr_data_inf <= wdata[27:16];
      end
    end
  end

  // count events
  assign desc_err_sum = {1'b0, stat_desc_err_q} + 17'(ev_desc_err[0]) + 17'(ev_desc_err[1]) +
                        17'(ev_desc_err[2]) + 17'(ev_desc_err[3]);
  assign load_err_sum = {1'b0, stat_load_err_q} + 17'(ev_load_err);

  // Clear the counters on a write of ones. A counter that is cleared takes
  // the events of the clearing cycle, so no event is lost across a clear.
  // STAT_CLEAR is always defined and never locked, so the decode leaves out
  // the access error and its paths from the engine and completer status.
  assign stat_clear      = (access && write && addr == ADDR_STAT_CLEAR) ? wdata[4:0] : 5'h0;
  assign desc_err_events = 3'(ev_desc_err[0]) + 3'(ev_desc_err[1]) + 3'(ev_desc_err[2]) + 3'(ev_desc_err[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_hdr_q       <= 32'h0;
      stat_beat_q      <= 32'h0;
      stat_late_cpl_q  <= 32'h0;
      stat_pat_stall_q <= 32'h0;
      stat_desc_err_q  <= 16'h0;
      stat_load_err_q  <= 16'h0;
    end else begin
      stat_hdr_q       <= stat_clear[0] ? 32'(ev_hdr_sent) : stat_hdr_q + 32'(ev_hdr_sent);
      stat_beat_q      <= stat_clear[1] ? 32'(ev_beat_sent) : stat_beat_q + 32'(ev_beat_sent);
      stat_late_cpl_q  <= stat_clear[2] ? 32'(ev_late_cpl) : stat_late_cpl_q + 32'(ev_late_cpl);
      stat_pat_stall_q <= stat_clear[3] ? 32'(ev_pat_stall) : stat_pat_stall_q + 32'(ev_pat_stall);
      if (stat_clear[4]) begin
        stat_desc_err_q <= 16'(desc_err_events);
        stat_load_err_q <= 16'(ev_load_err);
      end else begin
        stat_desc_err_q <= desc_err_sum[16] ? 16'hFFFF : desc_err_sum[15:0];
        stat_load_err_q <= load_err_sum[16] ? 16'hFFFF : load_err_sum[15:0];
      end
    end
  end

  // Hold a late completion until STAT_CLEAR bit 2. An event at the clearing
  // edge wins, as it does in the counter.
  always_ff @(posedge clk) begin
    if (!rst_n)
      late_seen_q <= 1'b0;
    else if (ev_late_cpl)
      late_seen_q <= 1'b1;
    else if (stat_clear[2])
      late_seen_q <= 1'b0;
  end

endmodule
