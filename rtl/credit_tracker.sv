// Credit tracker

module credit_tracker
  import txsched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cr_valid,
  input  logic [1:0]  cr_vc,
  input  logic [1:0]  cr_class,
  input  logic [7:0]  cr_hdr,
  input  logic [11:0] cr_data,
  input  logic        cr_replay_valid,
  input  logic [11:0] cr_replay,
  input  logic        cr_resync_done,
  output logic        cr_resync_q,

  input  logic [11:0] cfg_hdr_inf,
  input  logic [11:0] cfg_data_inf,

  input  logic [1:0]  cons_valid,
  input  logic [1:0]  cons_vc [2],
  input  logic [1:0]  cons_cls [2],
  input  logic [5:0]  cons_dcred [2],
  input  logic [5:0]  cons_rcost [2],

  output logic [11:0] hdr_cnt [4][3],
  output logic [15:0] data_cnt [4][3],
  output logic [15:0] replay_cnt,
  output logic        fast [4][3],
  output logic        replay_fast,
  output logic        hdr_inf [4][3],
  output logic        data_inf [4][3],
  output logic        block
);

  localparam int HDR_FAST = 4;
  localparam int DATA_FAST = 4 * (MAX_PAY_DW / 4);
  localparam int REPLAY_FAST = 4 * (1 + MAX_PAY_DW / 4);

  // return input registers
  logic        ret_valid_q;
  logic        ret_replay_valid_q;
  logic [1:0]  ret_vc_q;
  logic [1:0]  ret_class_q;
  logic [7:0]  ret_hdr_q;
  logic [11:0] ret_data_q;
  logic [11:0] ret_replay_q;
  logic        ret_gclk;

  // Gate the amount fields on either valid so that idle cycles do not toggle them.
  clock_gate u_ret_gate (
    .clk     (clk),
    .enable  (cr_valid | cr_replay_valid),
    .scan_en (scan_en),
    .gclk    (ret_gclk)
  );

  always_ff @(posedge ret_gclk) begin
    ret_vc_q <= cr_vc;
    ret_class_q <= cr_class;
    ret_hdr_q <= cr_hdr;
    ret_data_q <= cr_data;
    ret_replay_q <= cr_replay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
      ret_replay_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= cr_valid;
      ret_replay_valid_q <= cr_replay_valid;
    end
  end

  // resync state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_resync_q <= 1'b1;
    end else if (cr_resync_done) begin
      cr_resync_q <= 1'b0;
    end
  end

  assign block = cr_resync_q;

  // infinite flags
  logic [11:0] hdr_inf_q;
  logic [11:0] data_inf_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_inf_q <= '0;
      data_inf_q <= '0;
    end else begin
      hdr_inf_q <= cfg_hdr_inf;
      data_inf_q <= cfg_data_inf;
    end
  end

  // header and data counters per VC and class
  for (genvar vc = 0; vc < NUM_VC; vc++) begin : g_vc
    for (genvar cls = 0; cls < NUM_CLASS; cls++) begin : g_cls
      localparam int IDX = 3 * vc + cls;

      logic [11:0] hdr_q;
      logic [15:0] data_q;
      logic        fast_q;
      logic        ret_hit;
      logic [1:0]  take_hit;
      logic [7:0]  ret_hdr;
      logic [11:0] ret_data;
      logic [5:0]  take_data0;
      logic [5:0]  take_data1;
      logic [1:0]  take_hdr;
      logic [13:0] hdr_sum;
      logic [17:0] data_sum;
      logic [11:0] hdr_next;
      logic [15:0] data_next;

      // select this counter's return and consumption
      assign ret_hit = ret_valid_q && ret_vc_q == 2'(vc) && ret_class_q == 2'(cls);
      assign take_hit[0] = cons_valid[0] && cons_vc[0] == 2'(vc) && cons_cls[0] == 2'(cls);
      assign take_hit[1] = cons_valid[1] && cons_vc[1] == 2'(vc) && cons_cls[1] == 2'(cls);
      assign ret_hdr = ret_hit ? ret_hdr_q : 8'd0;
      assign ret_data = ret_hit ? ret_data_q : 12'd0;
      assign take_hdr = hdr_inf_q[IDX] ? 2'd0 : 2'(take_hit[0]) + 2'(take_hit[1]);
      assign take_data0 = (take_hit[0] && !data_inf_q[IDX]) ? cons_dcred[0] : 6'd0;
      assign take_data1 = (take_hit[1] && !data_inf_q[IDX]) ? cons_dcred[1] : 6'd0;

      // add returns, subtract picks, saturate
      assign hdr_sum = {2'b00, hdr_q} + {6'd0, ret_hdr} - {12'd0, take_hdr};
      assign data_sum = {2'b00, data_q} + {6'd0, ret_data} - {12'd0, take_data0} - {12'd0, take_data1};
      assign hdr_next = hdr_sum[12] ? 12'hfff : hdr_sum[11:0];
      assign data_next = data_sum[16] ? 16'hffff : data_sum[15:0];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hdr_q <= '0;
          data_q <= '0;
          fast_q <= 1'b0;
        end else begin
          hdr_q <= hdr_next;
          data_q <= data_next;
          fast_q <= (cfg_hdr_inf[IDX] || hdr_next >= 12'(HDR_FAST)) && (cfg_data_inf[IDX] || data_next >= 16'(DATA_FAST));
        end
      end

      assign hdr_cnt[vc][cls] = hdr_q;
      assign data_cnt[vc][cls] = data_q;
      assign fast[vc][cls] = fast_q;
      assign hdr_inf[vc][cls] = hdr_inf_q[IDX];
      assign data_inf[vc][cls] = data_inf_q[IDX];

      // A pick never takes more than the registered count holds.
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (hdr_sum[13] == 1'b0) else $error("header credit count of VC %0d class %0d below zero", vc, cls);
          assert (data_sum[17] == 1'b0) else $error("data credit count of VC %0d class %0d below zero", vc, cls);
        end
      end
    end
  end

  // replay space
  logic [15:0] replay_q;
  logic        replay_fast_q;
  logic [11:0] ret_replay;
  logic [5:0]  take_replay0;
  logic [5:0]  take_replay1;
  logic [17:0] replay_sum;
  logic [15:0] replay_next;

  assign ret_replay = ret_replay_valid_q ? ret_replay_q : 12'd0;
  assign take_replay0 = cons_valid[0] ? cons_rcost[0] : 6'd0;
  assign take_replay1 = cons_valid[1] ? cons_rcost[1] : 6'd0;
  assign replay_sum = {2'b00, replay_q} + {6'd0, ret_replay} - {12'd0, take_replay0} - {12'd0, take_replay1};
  assign replay_next = replay_sum[16] ? 16'hffff : replay_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_q <= '0;
      replay_fast_q <= 1'b0;
    end else begin
      replay_q <= replay_next;
      replay_fast_q <= replay_next >= 16'(REPLAY_FAST);
    end
  end

  assign replay_cnt = replay_q;
  assign replay_fast = replay_fast_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (replay_sum[17] == 1'b0) else $error("replay space below zero");
      assert (!(cr_resync_q && cons_valid != 2'b00)) else $error("pick during credit resync");
    end
  end

endmodule
