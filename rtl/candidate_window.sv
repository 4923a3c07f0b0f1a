// Candidate window and two-wide pick

module candidate_window
  import txsched_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [5:0]   src_valid,
  input  tlp_t         src_tlp [6],
  output logic [5:0]   src_ready,

  input  logic [11:0]  cr_hdr_cnt [4][3],
  input  logic [15:0]  cr_data_cnt [4][3],
  input  logic [15:0]  cr_replay_cnt,
  input  logic         cr_fast [4][3],
  input  logic         cr_replay_fast,
  input  logic         cr_hdr_inf [4][3],
  input  logic         cr_data_inf [4][3],
  input  logic         cr_block,

  output logic [1:0]   cons_valid,
  output logic [1:0]   cons_vc [2],
  output logic [1:0]   cons_cls [2],
  output logic [5:0]   cons_dcred [2],
  output logic [5:0]   cons_rcost [2],

  input  logic         out_stall,
  input  logic         lane_free,

  output logic [1:0]   pick_valid,
  output logic [127:0] pick_hdr0,
  output logic [127:0] pick_hdr1,
  output logic         pick_pay_valid,
  output logic [7:0]   pick_pay_dw,
  output logic [9:0]   pick_pat_off
);

  localparam int N = WINDOW_ENTRIES;
  localparam int QUOTA = 1 + (N - 6) / 2;
  localparam int CW = $clog2(N + 1);
  localparam int NX = NUM_VC * NUM_CLASS;

  // entry contents, one clock gate per entry
  logic [N-1:0]  valid_q;
  logic [127:0]  ent_hdr [N];
  logic [1:0]    ent_vc [N];
  logic [1:0]    ent_cls [N];
  logic [7:0]    ent_pay_dw [N];
  logic [9:0]    ent_pat_off [N];
  logic [2:0]    ent_src [N];
  logic [5:0]    ent_dcred [N];
  logic [5:0]    ent_rcost [N];
  logic [N-1:0]  ent_pay;
  logic [N-1:0]  ent_multi;
  logic [NX-1:0] ent_x [N];
  logic [N-1:0]  ent_dep [N];

  // credit fit bits, registered one cycle ahead of the pick
  logic [N-1:0]  fit_credit_q;
  logic [N-1:0]  fit_replay_q;
  logic [N-1:0]  fresh_q;

  // age matrix: older[i][j] means entry i arrived before entry j
  logic [N-1:0]  older [N];
  logic [N-1:0]  older_col [N];

  // pick register
  logic [N-1:0]  sel0_q;
  logic [N-1:0]  sel1_q;
  logic [1:0]    pick_valid_q;
  logic [1:0]    pick_vc_q [2];
  logic [1:0]    pick_cls_q [2];
  logic [5:0]    pick_dcred_q [2];
  logic [5:0]    pick_rcost_q [2];
  logic [1:0][2:0] pick_src_q;
  logic          pick_pay_q;
  logic          pick_multi_q;

  // insertion
  logic [N-1:0]  ins_we;
  logic [N-1:0]  ins_port1;
  logic [5:0]    grant0;
  logic [5:0]    grant1;
  tlp_t          port_tlp [2];
  logic [2:0]    port_src [2];
  logic [5:0]    port_dcred [2];
  logic [5:0]    port_rcost [2];
  logic [N-1:0]  port_dep [2];

  // pick
  logic [N-1:0]  elig;
  logic [N-1:0]  elig1;
  logic [N-1:0]  slot0;
  logic [N-1:0]  slot1;
  logic [N-1:0]  conflict0;

  // source arbitration and quotas

  logic [5:0][CW-1:0] src_count_q;
  logic          shared_ge1_q;
  logic          shared_ge2_q;
  logic [2:0]    rr_q;
  logic [5:0]    below_quota;
  logic [5:0]    src_empty;
  logic [5:0]    elig_first;
  logic [5:0]    elig_second;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      below_quota[s] = src_count_q[s] < CW'(QUOTA);
      src_empty[s] = src_count_q[s] == '0;
      elig_first[s] = src_valid[s] && below_quota[s] && (src_empty[s] || shared_ge1_q);
      elig_second[s] = src_valid[s] && below_quota[s] && (src_empty[s] || shared_ge2_q);
    end
  end

  // grant up to two sources, round robin from rr_q
  logic [2:0] last_grant;
  logic       any_grant;

  // Select sources by a one-hot mask rather than an index, because rr_q has
  // codes 6 and 7 that never occur and an index would read past the vector.
  always_comb begin
    logic found0;
    logic found1;
    logic [2:0] s;
    logic [5:0] one;
    grant0 = '0;
    grant1 = '0;
    found0 = 1'b0;
    found1 = 1'b0;
    last_grant = rr_q;
    for (int k = 0; k < 6; k++) begin
      s = 3'((int'(rr_q) + k) % 6);
      one = 6'd1 << s;
      if (!found0 && |(elig_first & one)) begin
        grant0 = one;
        found0 = 1'b1;
        last_grant = s;
      end else if (found0 && !found1 && |(elig_second & one)) begin
        grant1 = one;
        found1 = 1'b1;
        last_grant = s;
      end
    end
    any_grant = found0;
  end

  assign src_ready = grant0 | grant1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_q <= '0;
    end else if (any_grant) begin
      rr_q <= (last_grant == 3'd5) ? 3'd0 : last_grant + 3'd1;
    end
  end

  // Count entries per source. Removals are taken from the pick register, one
  // cycle late, so the counts never fall below the real occupancy.
  logic [4:0] used_sum;
  logic [1:0] grant_shared;

  always_comb begin
    used_sum = '0;
    grant_shared = '0;
    for (int s = 0; s < 6; s++) begin
      used_sum = used_sum + (src_empty[s] ? 5'd1 : 5'(src_count_q[s]));
      grant_shared = grant_shared + 2'((grant0[s] || grant1[s]) && !src_empty[s]);
    end
  end

  // Derive next cycle's shared-pool flags from this cycle's counts and
  // grants. Removals in flight are ignored, which only makes them safe.
  logic signed [6:0] shared_next;

  assign shared_next = 7'(N) - 7'(used_sum) - 7'(grant_shared);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_ge1_q <= (N - 6) >= 1;
      shared_ge2_q <= (N - 6) >= 2;
    end else begin
      shared_ge1_q <= shared_next >= 7'sd1;
      shared_ge2_q <= shared_next >= 7'sd2;
    end
  end

  for (genvar s = 0; s < 6; s++) begin : g_src_count
    logic [1:0] removed;

    assign removed = 2'(pick_valid_q[0] && pick_src_q[0] == 3'(s)) + 2'(pick_valid_q[1] && pick_src_q[1] == 3'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        src_count_q[s] <= '0;
      end else begin
        src_count_q[s] <= src_count_q[s] + CW'(grant0[s] || grant1[s]) - CW'(removed);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (src_count_q[s] + CW'(grant0[s] || grant1[s]) >= CW'(removed)) else $error("source %0d entry count below zero", s);
      end
    end
  end

  // insertion ports

  // Record order dependence on valid entries only. A free entry still holds
  // its last TLP, and when port 0 refills it in the same cycle the new entry
  // is older than the one on port 1, so a stale match would block port 1's
  // TLP behind another source.
  logic [N-1:0] src_dep [6];

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < N; i++) begin
        src_dep[s][i] = valid_q[i] && ent_src[i] == 3'(s) && ent_vc[i] == src_tlp[s].vc && (ent_cls[i] == CLS_P || ent_cls[i] == src_tlp[s].cls);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_tlp[p] = '0;
      port_src[p] = '0;
      port_dcred[p] = '0;
      port_rcost[p] = '0;
      port_dep[p] = '0;
      for (int s = 0; s < 6; s++) begin
        if ((p == 0) ? grant0[s] : grant1[s]) begin
          port_tlp[p] = port_tlp[p] | src_tlp[s];
          port_src[p] = port_src[p] | 3'(s);
          port_dcred[p] = port_dcred[p] | data_credits(src_tlp[s].pay_dw);
          port_rcost[p] = port_rcost[p] | replay_cost(src_tlp[s].pay_dw);
          port_dep[p] = port_dep[p] | src_dep[s];
        end
      end
    end
  end

  // first and second free entries
  logic [N-1:0] free0;
  logic [N-1:0] free1;

  always_comb begin
    logic found0;
    logic found1;
    free0 = '0;
    free1 = '0;
    found0 = 1'b0;
    found1 = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (!valid_q[e] && !found0) begin
        free0[e] = 1'b1;
        found0 = 1'b1;
      end else if (!valid_q[e] && !found1) begin
        free1[e] = 1'b1;
        found1 = 1'b1;
      end
    end
  end

  assign ins_we = ({N{|grant0}} & free0) | ({N{|grant1}} & free1);
  assign ins_port1 = free1;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|grant0) || |free0) else $error("window insertion without a free entry");
      assert (!(|grant1) || |free1) else $error("window insertion without a second free entry");
      assert ((grant0 & grant1) == '0) else $error("one source granted twice");
    end
  end

  // entries

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic         gclk;
    tlp_t         tlp_q;
    logic [2:0]   src_q;
    logic [5:0]   dcred_q;
    logic [5:0]   rcost_q;
    logic [N-1:0] dep_q;
    logic         port;

    assign port = ins_port1[e];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (ins_we[e]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      tlp_q <= port_tlp[port];
      src_q <= port_src[port];
      dcred_q <= port_dcred[port];
      rcost_q <= port_rcost[port];
      dep_q <= port_dep[port];
    end

    assign ent_hdr[e] = tlp_q.hdr;
    assign ent_vc[e] = tlp_q.vc;
    assign ent_cls[e] = tlp_q.cls;
    assign ent_pay_dw[e] = tlp_q.pay_dw;
    assign ent_pat_off[e] = tlp_q.pat_off;
    assign ent_src[e] = src_q;
    assign ent_dcred[e] = dcred_q;
    assign ent_rcost[e] = rcost_q;
    assign ent_pay[e] = tlp_q.pay_dw != 8'd0;
    assign ent_multi[e] = tlp_q.pay_dw > 8'd16;
    assign ent_dep[e] = dep_q;

    for (genvar x = 0; x < NX; x++) begin : g_x
      assign ent_x[e][x] = tlp_q.vc == 2'(x / 3) && tlp_q.cls == 2'(x % 3);
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~slot0 & ~slot1) | ins_we;
    end
  end

  // Age matrix, upper triangle in flops. A new entry is younger than every
  // entry present, and port 0 is older than port 1 in the same cycle.
  for (genvar i = 0; i < N; i++) begin : g_age_row
    for (genvar j = 0; j < N; j++) begin : g_age_col
      if (i < j) begin : g_flop
        logic age_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            age_q <= 1'b1;
          end else if (ins_we[i] && ins_we[j]) begin
            age_q <= !ins_port1[i];
          end else if (ins_we[j]) begin
            age_q <= 1'b1;
          end else if (ins_we[i]) begin
            age_q <= 1'b0;
          end
        end
        assign older[i][j] = age_q;
      end else if (i > j) begin : g_mirror
        assign older[i][j] = !older[j][i];
      end else begin : g_diag
        assign older[i][j] = 1'b0;
      end
      assign older_col[j][i] = older[i][j];
    end
  end

  // credit fit bits

  logic [NX-1:0] x_hdr_ok;
  logic [NX-1:0] x_data_big;
  logic [5:0]    x_data_low [NX];
  logic [NX-1:0] x_fast;
  logic          replay_big;

  always_comb begin
    for (int x = 0; x < NX; x++) begin
      x_hdr_ok[x] = cr_hdr_inf[x / 3][x % 3] || cr_hdr_cnt[x / 3][x % 3] != 12'd0;
      x_data_big[x] = cr_data_inf[x / 3][x % 3] || cr_data_cnt[x / 3][x % 3][15:6] != 10'd0;
      x_data_low[x] = cr_data_cnt[x / 3][x % 3][5:0];
      x_fast[x] = cr_fast[x / 3][x % 3];
    end
  end

  assign replay_big = cr_replay_cnt[15:6] != 10'd0;

  logic [N-1:0] fit_credit_next;
  logic [N-1:0] fit_replay_next;

  always_comb begin
    logic       hdr_ok;
    logic       data_big;
    logic [5:0] data_low;
    for (int e = 0; e < N; e++) begin
      hdr_ok = |(ent_x[e] & x_hdr_ok);
      data_big = |(ent_x[e] & x_data_big);
      data_low = '0;
      for (int x = 0; x < NX; x++) begin
        data_low = data_low | (ent_x[e][x] ? x_data_low[x] : 6'd0);
      end
      fit_credit_next[e] = hdr_ok && (data_big || data_low >= ent_dcred[e]);
      fit_replay_next[e] = replay_big || cr_replay_cnt[5:0] >= ent_rcost[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_credit_q <= '0;
      fit_replay_q <= '0;
      fresh_q <= '0;
    end else begin
      fit_credit_q <= fit_credit_next;
      fit_replay_q <= fit_replay_next;
      fresh_q <= ins_we;
    end
  end

  // holds behind older entries short of a count

  // Compare VC and class once per pair. No source offers class 3, so this
  // matches the class vectors that the credit checks use.
  logic [N-1:0] same_x [N];

  for (genvar i = 0; i < N; i++) begin : g_same_row
    for (genvar j = 0; j < N; j++) begin : g_same_col
      if (i < j) begin : g_compare
        assign same_x[i][j] = ent_vc[i] == ent_vc[j] && ent_cls[i] == ent_cls[j];
      end else if (i > j) begin : g_mirror
        assign same_x[i][j] = same_x[j][i];
      end else begin : g_diag
        assign same_x[i][j] = 1'b0;
      end
    end
  end

  // Hold an entry while an older one lacks replay space, or lacks credits of
  // the same VC and class and the entry has payload, so that younger TLPs
  // cannot spend every return that the older one waits for. The hold is
  // registered from the counts that give the fit bits and applies with them.
  // Header credits need no hold of their own, because every entry of a VC and
  // class sees the same header count.
  logic [N-1:0] short_credit;
  logic [N-1:0] short_replay;
  logic [N-1:0] wait_next;
  logic [N-1:0] wait_q;

  assign short_credit = valid_q & ~fit_credit_next;
  assign short_replay = valid_q & ~fit_replay_next;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      wait_next[e] = valid_q[e] && |(older_col[e] & (short_replay | ({N{ent_pay[e]}} & same_x[e] & short_credit)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else begin
      wait_q <= wait_next;
    end
  end

  // blocking after picks

  // The fit bits lag the picks by two cycles, so a VC and class picked in
  // either of the last two cycles waits unless its headroom flag is set.
  logic [NX-1:0] picked1;
  logic [NX-1:0] picked2_q;
  logic          any_pick2_q;

  always_comb begin
    picked1 = '0;
    for (int p = 0; p < 2; p++) begin
      for (int x = 0; x < NX; x++) begin
        if (pick_valid_q[p] && pick_vc_q[p] == 2'(x / 3) && pick_cls_q[p] == 2'(x % 3)) begin
          picked1[x] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked2_q <= '0;
      any_pick2_q <= 1'b0;
    end else begin
      picked2_q <= picked1;
      any_pick2_q <= |pick_valid_q;
    end
  end

  // eligibility and the two-wide pick

  logic lane_ok;
  logic replay_quiet;

  // A multi-beat payload pick holds the lane until the packer's flag catches up.
  assign lane_ok = lane_free && !(pick_pay_q && pick_multi_q);
  assign replay_quiet = pick_valid_q == 2'b00 && !any_pick2_q;

  always_comb begin
    logic order_block;
    logic x_is_fast;
    logic x_blocked;
    logic credit_ok;
    logic replay_ok;
    for (int e = 0; e < N; e++) begin
      order_block = |(ent_dep[e] & valid_q & older_col[e]);
      x_is_fast = |(ent_x[e] & x_fast);
      x_blocked = |(ent_x[e] & (picked1 | picked2_q));
      credit_ok = x_is_fast || (fit_credit_q[e] && !fresh_q[e] && !x_blocked);
      replay_ok = cr_replay_fast || (fit_replay_q[e] && !fresh_q[e] && replay_quiet);
      elig[e] = valid_q[e] && !order_block && !wait_q[e] && credit_ok && replay_ok && (!ent_pay[e] || lane_ok) && !cr_block && !out_stall;
    end
  end

  // slot 0: oldest eligible entry
  always_comb begin
    for (int j = 0; j < N; j++) begin
      slot0[j] = elig[j] && !(|(elig & older_col[j]));
    end
  end

  // Slot 1 may not take a second payload TLP, nor the VC and class of slot 0
  // below its headroom flag, nor anything while replay space is short.
  logic [N-1:0] conflict [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        conflict[j][i] = (ent_pay[i] && ent_pay[j]) || (same_x[i][j] && !(|(ent_x[i] & x_fast)));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      conflict0[j] = |(slot0 & conflict[j]);
      elig1[j] = elig[j] && !slot0[j] && cr_replay_fast && !conflict0[j];
    end
    for (int j = 0; j < N; j++) begin
      slot1[j] = elig1[j] && !(|(elig1 & older_col[j]));
    end
  end

  // pick register

  logic [1:0] slot_vc [2];
  logic [1:0] slot_cls [2];
  logic [5:0] slot_dcred [2];
  logic [5:0] slot_rcost [2];
  logic [2:0] slot_src [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      slot_vc[p] = '0;
      slot_cls[p] = '0;
      slot_dcred[p] = '0;
      slot_rcost[p] = '0;
      slot_src[p] = '0;
      for (int e = 0; e < N; e++) begin
        if ((p == 0) ? slot0[e] : slot1[e]) begin
          slot_vc[p] = slot_vc[p] | ent_vc[e];
          slot_cls[p] = slot_cls[p] | ent_cls[e];
          slot_dcred[p] = slot_dcred[p] | ent_dcred[e];
          slot_rcost[p] = slot_rcost[p] | ent_rcost[e];
          slot_src[p] = slot_src[p] | ent_src[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel0_q <= '0;
      sel1_q <= '0;
      pick_valid_q <= '0;
      pick_pay_q <= 1'b0;
      pick_multi_q <= 1'b0;
    end else begin
      sel0_q <= slot0;
      sel1_q <= slot1;
      pick_valid_q <= {|slot1, |slot0};
      pick_pay_q <= |((slot0 | slot1) & ent_pay);
      pick_multi_q <= |((slot0 | slot1) & ent_multi);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pick_vc_q[p] <= slot_vc[p];
      pick_cls_q[p] <= slot_cls[p];
      pick_dcred_q[p] <= slot_dcred[p];
      pick_rcost_q[p] <= slot_rcost[p];
      pick_src_q[p] <= slot_src[p];
    end
  end

  assign cons_valid = pick_valid_q;
  assign cons_vc = pick_vc_q;
  assign cons_cls = pick_cls_q;
  assign cons_dcred = pick_dcred_q;
  assign cons_rcost = pick_rcost_q;

  // Read the picked headers out of the entries in the cycle after the pick.
  // The entries are freed by then but cannot be written before the next edge.
  always_comb begin
    logic [N-1:0] pay_sel;
    pick_hdr0 = '0;
    pick_hdr1 = '0;
    pick_pay_dw = '0;
    pick_pat_off = '0;
    pay_sel = (sel0_q | sel1_q) & ent_pay;
    for (int e = 0; e < N; e++) begin
      pick_hdr0 = pick_hdr0 | (sel0_q[e] ? ent_hdr[e] : 128'd0);
      pick_hdr1 = pick_hdr1 | (sel1_q[e] ? ent_hdr[e] : 128'd0);
      pick_pay_dw = pick_pay_dw | (pay_sel[e] ? ent_pay_dw[e] : 8'd0);
      pick_pat_off = pick_pat_off | (pay_sel[e] ? ent_pat_off[e] : 10'd0);
    end
  end

  assign pick_valid = pick_valid_q;
  assign pick_pay_valid = pick_pay_q;

  // checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pick_valid_q != 2'b10) else $error("slot 1 picked without slot 0");
      assert ((slot0 & slot1) == '0) else $error("one entry in both slots");
      assert ($countones(slot0) <= 1 && $countones(slot1) <= 1) else $error("slot select not one-hot");
      assert ($countones((slot0 | slot1) & ent_pay) <= 1) else $error("two payload TLPs in one pick");
      assert ((ins_we & valid_q) == '0) else $error("insertion into a valid entry");
      assert (rr_q < 3'd6) else $error("round-robin pointer out of range");
    end
  end

  // check that order dependence stays inside one source and VC
  for (genvar e = 0; e < N; e++) begin : g_dep_check
    for (genvar i = 0; i < N; i++) begin : g_other
      if (i != e) begin : g_pair
        always_ff @(posedge clk) begin
          if (rst_n && valid_q[e] && valid_q[i] && ent_dep[e][i] && older[i][e]) begin
            assert (ent_src[i] == ent_src[e] && ent_vc[i] == ent_vc[e]) else $error("entry %0d depends on entry %0d of another stream", e, i);
          end
        end
      end
    end
  end

endmodule
