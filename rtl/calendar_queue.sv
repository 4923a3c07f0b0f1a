// Calendar queue

module calendar_queue
  import txsched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  cfg_k,
  output logic        st_empty,
  output logic [31:0] now,
  input  logic [3:0]  ins_valid,
  input  tlp_t        ins [4],
  input  logic [6:0]  ins_delay [4],
  output logic [3:0]  ins_ready,
  output logic        cand_valid,
  output tlp_t        cand,
  input  logic        cand_ready
);

  // The walk leads the due time by four cycles. Each node that it reads waits that long
  // in the buffer, so at one insertion a cycle a longer lead would fill the buffer past
  // the entries kept for the insertions in flight, and the calendar would take fewer.
  localparam int LOOKAHEAD = 4;
  localparam int BUFFER_ENTRIES = 8;

  // fields that travel with a node outside the header
  typedef struct packed {
    logic [1:0] vc;
    logic [1:0] cls;
    logic [7:0] pay_dw;
    logic [9:0] pat_off;
  } fields_t;

  // lookahead entry: wait is due time minus now, floored at -32
  typedef struct packed {
    logic              valid;
    logic signed [5:0] wait_time;
    logic [6:0]        node;
    fields_t           fields;
  } entry_t;

  logic [31:0]  now_q;
  logic [31:0]  slot_now;
  logic [2:0]   k_q;
  logic         k_change;
  logic [31:0]  step;
  logic [31:0]  phase_mask;
  logic signed [31:0] second_limit;

  logic [1:0]   rr_ptr;
  logic [3:0]   grant;
  logic [1:0]   grant_idx;
  logic         ins_open;
  logic         xfer;

  logic [127:0] free_map;
  logic [127:0] free_mask;
  logic [6:0]   alloc_q;
  logic         alloc_ok_q;
  logic [6:0]   alloc_next;
  logic         alloc_found;
  logic         release_node;

  logic         i1_valid;
  logic         i1_far_q;
  logic [7:0]   take_sum;
  logic         take_far;
  tlp_t         i1_tlp;
  logic [6:0]   i1_delay;
  logic [31:0]  i1_base;
  logic [6:0]   i1_node;
  logic [31:0]  i1_slot;
  logic [31:0]  i1_due;
  fields_t      i1_fields;

  logic         i2_valid;
  logic         i2_far_q;
  logic         i2_hold;
  logic         carry_mode_q;
  logic         i2_go;
  logic [31:0]  round;
  logic [31:0]  i2_due;
  logic [6:0]   i2_slot;
  logic [6:0]   i2_node;
  fields_t      i2_fields;
  logic         i2_direct;
  logic         i2_append;
  logic signed [5:0] i2_wait;
  logic signed [31:0] i1_wait;
  logic signed [31:0] next_wait;

  logic [6:0]   head [128];
  logic [6:0]   tail [128];
  logic [127:0] occupied;
  logic         link_q;
  logic [6:0]   link_prev_q;
  logic [6:0]   link_node_q;

  logic [31:0]  walk_slot;
  logic [6:0]   walk_idx;
  logic [6:0]   walk_idx_next;
  logic [31:0]  slot_now_next;
  logic signed [31:0] lag;
  logic [127:0] from_walk;
  logic [127:0] before_now;
  logic [127:0] passed;
  logic         passed_clear;
  logic [6:0]   i2_offset;
  logic         i2_passed;
  logic         catch_up;
  logic         walk_behind;
  logic         carry;
  logic         carry_idle;
  logic         carry_walk;
  logic [6:0]   carry_first;
  logic         link_valid;
  logic [6:0]   link_slot;
  logic [6:0]   link_first;
  logic [6:0]   link_last;
  logic         link_join;
  logic [31:0]  walk_time;
  logic signed [31:0] walk_lead;
  logic         walk_active;
  logic [6:0]   walk_node;
  logic         walk_ok;
  logic         walk_ok_second;
  logic         chain_ok;
  logic         lists_empty;
  logic         behind_two;
  logic         resync;
  logic         hold_here;
  logic         hold_next;
  logic         walk_tail;
  logic         forward_now;
  logic         forward_last;
  logic [6:0]   walk_next;
  logic         walk_space;
  logic         walk_take;
  logic [1:0]   advance;
  logic         walk_ren;
  logic [6:0]   walk_raddr;
  logic [63:0]  next_rdata;
  logic [63:0]  meta_rdata;
  logic [31:0]  meta_due;
  fields_t      meta_fields;
  logic signed [5:0] walk_wait;

  entry_t [BUFFER_ENTRIES-1:0] buffer;
  entry_t       inserted [BUFFER_ENTRIES];
  entry_t       appended [BUFFER_ENTRIES];
  entry_t       aged [BUFFER_ENTRIES];
  entry_t       shifted [BUFFER_ENTRIES];
  entry_t       x_entry;
  entry_t       w_entry;
  logic [3:0]   buffer_count;
  logic [3:0]   buffer_free;
  logic [1:0]   pending;
  logic [BUFFER_ENTRIES-1:0] behind;
  logic         front_returning;
  logic         pop;
  logic         target_valid;
  logic signed [5:0] target_wait;
  logic [6:0]   target_node;
  logic         hdr_ren;
  logic         read_valid_q;
  logic [6:0]   read_node_q;
  logic [63:0]  hdr_lo_rdata;
  logic [63:0]  hdr_hi_rdata;

  logic         out_valid;
  tlp_t         out_tlp;

  logic         unused_scan_en;

  assign unused_scan_en = scan_en;

  // time base
  assign step = 32'd1 << cfg_k;
  assign phase_mask = step - 32'd1;
  assign second_limit = 32'(LOOKAHEAD) - $signed(step);
  assign k_change = cfg_k != k_q;
  assign slot_now_next = (now_q + 32'd1) >> cfg_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
      slot_now <= '0;
      k_q <= '0;
    end else begin
      now_q <= now_q + 32'd1;
      slot_now <= slot_now_next;
      k_q <= cfg_k;
    end
  end

  assign now = now_q;

  // round-robin insertion, one a cycle
  always_comb begin
    grant = '0;
    grant_idx = rr_ptr;
    for (int j = 3; j >= 0; j--) begin
      if (ins_valid[2'(rr_ptr + 2'(j))]) begin
        grant = '0;
        grant[2'(rr_ptr + 2'(j))] = 1'b1;
        grant_idx = 2'(rr_ptr + 2'(j));
      end
    end
  end

  // keep a lookahead entry for every insertion in flight
  assign buffer_free = 4'(BUFFER_ENTRIES) - buffer_count;
  assign pending = 2'(i1_valid) + 2'(i2_valid);
  assign ins_open = alloc_ok_q & (buffer_free > {2'd0, pending}) & ~i2_hold & ~(i1_valid & i1_far_q) & ~carry_mode_q & ~k_change;
  assign ins_ready = grant & {4{ins_open}};
  assign xfer = |(ins_valid & ins_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_ptr <= '0;
    end else if (xfer) begin
      rr_ptr <= grant_idx + 2'd1;
    end
  end

  // free nodes, next one found a cycle ahead
  always_comb begin
    free_mask = free_map;
    if (xfer) begin
      free_mask[alloc_q] = 1'b0;
    end
    alloc_found = 1'b0;
    alloc_next = '0;
    for (int n = 127; n >= 0; n--) begin
      if (free_mask[n]) begin
        alloc_found = 1'b1;
        alloc_next = 7'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      alloc_q <= '0;
      alloc_ok_q <= 1'b0;
    end else begin
      alloc_q <= alloc_next;
      alloc_ok_q <= alloc_found;
      if (xfer) begin
        free_map[alloc_q] <= 1'b0;
      end
      if (release_node) begin
        free_map[buffer[0].node] <= 1'b1;
      end
    end
  end

  // stage 1: due time, node memories written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= xfer | (i1_valid & i2_hold);
    end
  end

  // Take no TLP behind one that will wait in stage 2. The walk can pass the due time of
  // a TLP held in stage 1, which would then enter the lookahead buffer behind later TLPs
  // of the same floored wait. A delay is below 128 slots, so the sum of the walk's lag
  // and the delay reaches a round only from a lag of 1 or more.
  assign take_sum = {1'b0, lag[6:0]} + {1'b0, ins_delay[grant_idx]};
  assign take_far = (lag > 32'sd127) | ((lag > 0) & (take_sum >= 8'd128));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_far_q <= 1'b0;
    end else if (xfer) begin
      i1_far_q <= take_far;
    end
  end

  always_ff @(posedge clk) begin
    if (xfer) begin
      i1_tlp <= ins[grant_idx];
      i1_delay <= ins_delay[grant_idx];
      i1_base <= slot_now;
      i1_node <= alloc_q;
    end
  end

  assign i1_slot = i1_base + {25'd0, i1_delay};
  assign i1_due = i1_slot << cfg_k;
  assign i1_fields.vc = i1_tlp.vc;
  assign i1_fields.cls = i1_tlp.cls;
  assign i1_fields.pay_dw = i1_tlp.pay_dw;
  assign i1_fields.pat_off = i1_tlp.pat_off;

  sram_tp_128x64 u_meta (
    .clk   (clk),
    .wen   (i1_valid),
    .waddr (i1_node),
    .wdata ({10'd0, i1_due, i1_fields}),
    .ren   (walk_ren),
    .raddr (walk_raddr),
    .rdata (meta_rdata)
  );

  sram_tp_128x64 u_hdr_lo (
    .clk   (clk),
    .wen   (i1_valid),
    .waddr (i1_node),
    .wdata (i1_tlp.hdr[63:0]),
    .ren   (hdr_ren),
    .raddr (target_node),
    .rdata (hdr_lo_rdata)
  );

  sram_tp_128x64 u_hdr_hi (
    .clk   (clk),
    .wen   (i1_valid),
    .waddr (i1_node),
    .wdata (i1_tlp.hdr[127:64]),
    .ren   (hdr_ren),
    .raddr (target_node),
    .rdata (hdr_hi_rdata)
  );

  // stage 2: into the lookahead buffer if its slot was walked, else onto the slot list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= i1_valid | i2_hold;
    end
  end

  // A node due a round or more after the walk's slot waits here, and stage 1 and the
  // engines with it. A walk held back by a full lookahead buffer would otherwise pass
  // it as a node of a later round. The walk only moves on, so the hold is judged a
  // cycle early.
  assign round = 32'd128 << cfg_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_far_q <= 1'b0;
    end else if (i2_hold) begin
      i2_far_q <= $signed(i2_due - walk_time) >= $signed(round);
    end else begin
      i2_far_q <= $signed(i1_due - walk_time) >= $signed(round);
    end
  end

  assign i2_hold = i2_valid & i2_far_q;
  assign i2_go = i2_valid & ~i2_hold;

  // Wait of a direct entry, floored at -32 like the buffer's. A node released from the
  // hold can be due long ago, so the wait is taken from the full due time.
  assign i1_wait = $signed(i1_due - now_q) - 32'sd1;
  assign next_wait = i2_hold ? $signed(i2_due - now_q) - 32'sd1 : i1_wait;

  always_ff @(posedge clk) begin
    if (i1_valid && !i2_hold) begin
      i2_due <= i1_due;
      i2_slot <= i1_slot[6:0];
      i2_node <= i1_node;
      i2_fields <= i1_fields;
    end
    if (next_wait < -32'sd32) begin
      i2_wait <= -6'sd32;
    end else if (next_wait > 32'sd31) begin
      i2_wait <= 6'sd31;
    end else begin
      i2_wait <= 6'(next_wait);
    end
  end

  assign i2_direct = $signed(i2_due - walk_time) < 0;
  assign i2_append = i2_go & ~i2_direct;

  sram_tp_128x64 u_next (
    .clk   (clk),
    .wen   (link_join),
    .waddr (carry ? tail[walk_idx] : tail[i2_slot]),
    .wdata ({57'd0, carry ? head[walk_idx_next] : i2_node}),
    .ren   (walk_ren),
    .raddr (walk_raddr),
    .rdata (next_rdata)
  );

  logic unused_rdata;
  assign unused_rdata = ^{next_rdata[63:7], meta_rdata[63:54]};

  // walk one node a cycle
  assign meta_due = meta_rdata[53:22];
  assign meta_fields = meta_rdata[21:0];
  assign walk_idx = walk_slot[6:0];
  assign walk_idx_next = walk_idx + 7'd1;
  assign walk_ok = walk_lead <= 32'(LOOKAHEAD);
  assign walk_ok_second = walk_lead <= second_limit;
  assign hold_here = i2_append & (i2_slot == walk_idx);
  assign hold_next = i2_append & (i2_slot == walk_idx_next);

  assign walk_tail = (tail[walk_idx] == walk_node) & ~hold_here;
  assign forward_now = hold_here & (tail[walk_idx] == walk_node);
  assign forward_last = link_q & (link_prev_q == walk_node);
  assign walk_space = buffer_free >= {2'd0, pending} + 4'd2;
  assign walk_take = walk_active & walk_space;

  // While the next slot is already due, carry the slot's list into the next slot, in
  // front of its own nodes: the whole list while the buffer is full, or the rest of it
  // behind the node that the walk takes. The walk then keeps pace with now, and the
  // waiting nodes stay in due order in one list that leaves one a cycle.
  assign walk_behind = walk_lead < -$signed(step);
  assign carry_idle = ~walk_active & occupied[walk_idx] & ~walk_space;
  assign carry_walk = walk_take & ~walk_tail;
  assign carry = (carry_idle | carry_walk) & walk_behind & ~i2_append;
  assign carry_first = walk_active ? walk_next : head[walk_idx];

  // Take no TLP while the walk carries a list behind now. An append takes the one link of
  // its cycle, so the appends would hold the carry back and the walk would fall behind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_mode_q <= 1'b0;
    end else begin
      carry_mode_q <= walk_behind & (walk_active | occupied[walk_idx]);
    end
  end

  // read data of the walked node feeds the next address: forward links made while it was read
  always_comb begin
    if (forward_now) begin
      walk_next = i2_node;
    end else if (forward_last) begin
      walk_next = link_node_q;
    end else begin
      walk_next = next_rdata[6:0];
    end
  end

  // after the tail of a slot, or past an empty slot, go straight on to the next head
  assign chain_ok = walk_ok_second & ~hold_next & occupied[walk_idx_next];
  assign walk_ren = walk_active | (walk_ok & (occupied[walk_idx] | occupied[walk_idx_next]));

  always_comb begin
    if (walk_active) begin
      walk_raddr = walk_tail ? head[walk_idx_next] : walk_next;
    end else begin
      walk_raddr = occupied[walk_idx] ? head[walk_idx] : head[walk_idx_next];
    end
  end

  always_comb begin
    advance = 2'd0;
    if (walk_active) begin
      if (walk_take && (walk_tail || carry)) begin
        advance = 2'd1;
      end
    end else if (carry) begin
      advance = 2'd1;
    end else if (walk_ok && !hold_here && !occupied[walk_idx]) begin
      if (walk_ok_second && !hold_next && !occupied[walk_idx_next]) begin
        advance = 2'd2;
      end else begin
        advance = 2'd1;
      end
    end
  end

  // A walk two slots or more behind now restarts at the current slot once no list is left
  // in the slots that it has still to pass. One slot behind, it moves on by itself, and a
  // restart there would leave it one slot behind again in the next cycle when k is 0. An
  // insertion appended in the passed slots in this cycle holds the restart.
  assign lag = $signed(slot_now - walk_slot);
  assign behind_two = lag > 32'sd1;
  assign lists_empty = ~|occupied;

  always_comb begin
    for (int n = 0; n < 128; n++) begin
      from_walk[n] = 7'(n) >= walk_idx;
      before_now[n] = 7'(n) < slot_now[6:0];
    end
  end

  assign passed = (walk_idx <= slot_now[6:0]) ? (from_walk & before_now) : (from_walk | before_now);
  assign passed_clear = (lag > 32'sd127) ? lists_empty : ~|(occupied & passed);
  assign i2_offset = i2_slot - walk_idx;
  assign i2_passed = (lag > 32'sd127) | ({25'd0, i2_offset} < 32'(lag));
  assign catch_up = ~walk_active & behind_two & passed_clear & ~(i2_append & i2_passed);
  assign resync = k_change | catch_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_slot <= '0;
      walk_time <= '0;
      walk_lead <= '0;
      walk_active <= 1'b0;
    end else if (resync) begin
      walk_slot <= now_q >> cfg_k;
      walk_time <= now_q & ~phase_mask;
      walk_lead <= -$signed(now_q & phase_mask) - 32'sd1;
      walk_active <= 1'b0;
    end else begin
      walk_slot <= walk_slot + 32'(advance);
      walk_time <= walk_time + (32'(advance) << cfg_k);
      walk_lead <= walk_lead + $signed(32'(advance) << cfg_k) - 32'sd1;
      if (walk_active) begin
        walk_active <= walk_take & (~walk_tail | chain_ok);
      end else begin
        walk_active <= walk_ok & ~hold_here & ~carry & (occupied[walk_idx] | chain_ok);
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_node <= walk_raddr;
  end

  // one link a cycle: an insertion appended to its slot, or a carried list put in front
  assign link_valid = i2_append | carry;
  assign link_slot = carry ? walk_idx_next : i2_slot;
  assign link_first = carry ? carry_first : i2_node;
  assign link_last = carry ? tail[walk_idx] : i2_node;
  assign link_join = carry ? occupied[walk_idx_next] : i2_append & occupied[i2_slot];

  // slot lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      link_q <= 1'b0;
    end else begin
      link_q <= link_join;
      if ((walk_take && walk_tail) || carry) begin
        occupied[walk_idx] <= 1'b0;
      end
      if (link_valid) begin
        occupied[link_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    link_prev_q <= carry ? tail[walk_idx] : tail[i2_slot];
    link_node_q <= carry ? head[walk_idx_next] : i2_node;
    if (walk_take && !walk_tail) begin
      head[walk_idx] <= walk_next;
    end
    if (link_valid) begin
      if (carry || !link_join) begin
        head[link_slot] <= link_first;
      end
      if (!carry || !link_join) begin
        tail[link_slot] <= link_last;
      end
    end
  end

  // lookahead buffer, kept in due order
  assign walk_wait = (walk_lead < -32'sd32) ? -6'sd32 : 6'(walk_lead);

  assign x_entry.valid = 1'b1;
  assign x_entry.wait_time = i2_wait;
  assign x_entry.node = i2_node;
  assign x_entry.fields = i2_fields;

  assign w_entry.valid = 1'b1;
  assign w_entry.wait_time = walk_wait;
  assign w_entry.node = walk_node;
  assign w_entry.fields = meta_fields;

  assign front_returning = read_valid_q & buffer[0].valid & (buffer[0].node == read_node_q);
  assign pop = front_returning & (~out_valid | cand_ready);
  assign release_node = pop;

  // insert a direct entry behind every entry due no later
  always_comb begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      behind[i] = ~buffer[i].valid | (buffer[i].wait_time > i2_wait);
    end
    if (front_returning) begin
      behind[0] = 1'b0;
    end
    inserted[0] = (i2_go && i2_direct && behind[0]) ? x_entry : buffer[0];
    for (int i = 1; i < BUFFER_ENTRIES; i++) begin
      inserted[i] = buffer[i];
      if (i2_go && i2_direct && behind[i]) begin
        inserted[i] = behind[i - 1] ? buffer[i - 1] : x_entry;
      end
    end
  end

  // append a walked entry at the end
  always_comb begin
    appended[0] = (walk_take && !inserted[0].valid) ? w_entry : inserted[0];
    for (int i = 1; i < BUFFER_ENTRIES; i++) begin
      appended[i] = inserted[i];
      if (walk_take && !inserted[i].valid && inserted[i - 1].valid) begin
        appended[i] = w_entry;
      end
    end
  end

  // age every entry by a cycle
  always_comb begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      aged[i] = appended[i];
      if (appended[i].wait_time != -6'sd32) begin
        aged[i].wait_time = appended[i].wait_time - 6'sd1;
      end
    end
  end

  // drop the front entry when it leaves
  always_comb begin
    for (int i = 0; i < BUFFER_ENTRIES - 1; i++) begin
      shifted[i] = pop ? aged[i + 1] : aged[i];
    end
    shifted[BUFFER_ENTRIES - 1] = pop ? '0 : aged[BUFFER_ENTRIES - 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        buffer[i].valid <= 1'b0;
      end
      buffer_count <= '0;
    end else begin
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        buffer[i] <= shifted[i];
      end
      buffer_count <= buffer_count + 4'(i2_go & i2_direct) + 4'(walk_take) - 4'(pop);
    end
  end

  // read the header one cycle before its due time, second entry when the first is leaving
  assign target_valid = front_returning ? appended[1].valid : appended[0].valid;
  assign target_wait = front_returning ? appended[1].wait_time : appended[0].wait_time;
  assign target_node = front_returning ? appended[1].node : appended[0].node;
  assign hdr_ren = target_valid & (target_wait <= 6'sd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= hdr_ren;
    end
  end

  always_ff @(posedge clk) begin
    read_node_q <= target_node;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (cand_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_tlp.hdr <= {hdr_hi_rdata, hdr_lo_rdata};
      out_tlp.vc <= buffer[0].fields.vc;
      out_tlp.cls <= buffer[0].fields.cls;
      out_tlp.pay_dw <= buffer[0].fields.pay_dw;
      out_tlp.pat_off <= buffer[0].fields.pat_off;
    end
  end

  assign cand_valid = out_valid;
  assign cand = out_tlp;
  assign st_empty = (&free_map) & ~i1_valid & ~i2_valid & ~out_valid;

  // check the lookahead accounting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (buffer_count <= 4'(BUFFER_ENTRIES))
      else $error("calendar: lookahead buffer overrun");
      assert (!(i2_go && i2_direct) || i2_wait <= 6'(LOOKAHEAD))
      else $error("calendar: direct entry beyond the lookahead");
      assert (!xfer || free_map[alloc_q])
      else $error("calendar: allocated node is not free");
      assert (!walk_active || $signed(meta_due - walk_time) <= 0)
      else $error("calendar: walked node is due after its slot");
    end
  end

endmodule
