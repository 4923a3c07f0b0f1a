// Script engine

module script_engine
  import txsched_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_start,
  input  logic         cfg_stop,
  input  logic [6:0]   cfg_start_idx,
  output logic         st_running,
  output logic         ev_desc_err,
  input  logic         sw_valid,
  input  logic [6:0]   sw_index,
  input  logic [255:0] sw_data,
  output logic         sw_ready,
  output logic         cand_valid,
  output tlp_t         cand,
  input  logic         cand_ready,
  output logic         ins_valid,
  output tlp_t         ins,
  output logic [6:0]   ins_delay,
  input  logic         ins_ready
);

  // word 1 fields kept in the prefetch buffer
  typedef struct packed {
    logic [7:0]  delay;
    logic [1:0]  cls;
    logic [1:0]  vc;
    logic [9:0]  pat_off;
    logic [11:0] repeats;
    logic [9:0]  gap;
    logic [9:0]  length;
  } control_t;

  localparam int ENTRIES = 3;

  logic         running;
  logic         fetching;
  logic [6:0]   fetch_idx;
  logic         flush;

  logic         write_second;
  logic         write_waited;
  logic         fetch_second;
  logic         fetch_third;
  logic         boundary;
  logic         fetch_want;
  logic         write_first;
  logic         fetch_first;

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;

  logic [1:0]   alloc_count;
  logic [1:0]   wr_ptr;
  logic [1:0]   rd_ptr;
  logic [1:0]   cap_slot;
  logic [ENTRIES-1:0] entry_ready;
  logic [127:0] tmpl [ENTRIES];
  control_t     ctl [ENTRIES];
  control_t     cap_ctl;

  logic         head_ready;
  logic [127:0] head_tmpl;
  control_t     head_ctl;
  logic         head_started;
  logic [7:0]   cur_tag;
  logic [61:0]  cur_addr;
  logic [11:0]  remaining;

  logic         has_data;
  logic         four_dw;
  logic         length_big;
  logic [7:0]   pay_dw;
  logic [9:0]   sent_length;
  logic [10:0]  addr_step;
  logic         desc_err;
  logic [11:0]  repeat_count;
  logic         last_repeat;
  logic [7:0]   tag;
  logic [61:0]  dw_addr;
  logic [127:0] hdr;
  tlp_t         next_tlp;

  logic         out_valid;
  tlp_t         out_tlp;
  logic         out_timed;
  logic [6:0]   out_delay;
  logic [9:0]   out_gap;
  logic [9:0]   gap_count;
  logic         out_fire;
  logic         gap_ok;
  logic         out_load;
  logic         consume;

  assign flush = cfg_start | cfg_stop;

  // memory schedule: a fetch reads word 1 then word 0, a host write takes two cycles
  assign boundary = ~write_second & ~fetch_second;
  assign fetch_want = running & fetching & (alloc_count != 2'(ENTRIES)) & ~flush;
  assign sw_ready = boundary & (write_waited | ~fetch_want | (alloc_count >= 2'd2));
  assign write_first = sw_valid & sw_ready;
  assign fetch_first = boundary & fetch_want & ~write_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_second <= 1'b0;
      write_waited <= 1'b0;
      fetch_second <= 1'b0;
      fetch_third <= 1'b0;
    end else begin
      write_second <= write_first;
      write_waited <= sw_valid & ~sw_ready;
      fetch_second <= fetch_first;
      fetch_third <= fetch_second & ~flush;
    end
  end

  // script store port
  assign mem_ce = write_first | write_second | fetch_first | fetch_second;
  assign mem_we = write_first | write_second;
  assign mem_wdata = write_second ? sw_data[255:128] : sw_data[127:0];

  always_comb begin
    if (write_first) begin
      mem_addr = {sw_index, 1'b0};
    end else if (write_second) begin
      mem_addr = {sw_index, 1'b1};
    end else begin
      mem_addr = {fetch_idx, fetch_first};
    end
  end

  sram_sp_256x128 u_store (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // pick word 1 fields straight off the macro
  assign cap_ctl.delay = mem_rdata[71:64];
  assign cap_ctl.cls = mem_rdata[63:62];
  assign cap_ctl.vc = mem_rdata[61:60];
  assign cap_ctl.pat_off = mem_rdata[57:48];
  assign cap_ctl.repeats = mem_rdata[43:32];
  assign cap_ctl.gap = mem_rdata[25:16];
  assign cap_ctl.length = mem_rdata[9:0];

  // fetch sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetching <= 1'b0;
      fetch_idx <= '0;
    end else if (cfg_start) begin
      running <= 1'b1;
      fetching <= 1'b1;
      fetch_idx <= cfg_start_idx;
    end else if (cfg_stop) begin
      running <= 1'b0;
      fetching <= 1'b0;
    end else begin
      if (fetch_second) begin
        fetch_idx <= mem_rdata[78:72];
        fetching <= fetching & ~mem_rdata[79];
      end
      if (running & ~fetching & (alloc_count == 2'd0)) begin
        running <= 1'b0;
      end
    end
  end

  // prefetch buffer bookkeeping
  assign consume = out_load & last_repeat;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      alloc_count <= 2'd0;
      wr_ptr <= '0;
      rd_ptr <= '0;
      cap_slot <= '0;
      entry_ready <= '0;
    end else begin
      alloc_count <= alloc_count + 2'(fetch_first) - 2'(consume);
      if (fetch_first) begin
        wr_ptr <= (wr_ptr == 2'(ENTRIES - 1)) ? 2'd0 : wr_ptr + 2'd1;
        cap_slot <= wr_ptr;
      end
      if (consume) begin
        rd_ptr <= (rd_ptr == 2'(ENTRIES - 1)) ? 2'd0 : rd_ptr + 2'd1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (fetch_third && cap_slot == 2'(e)) begin
          entry_ready[e] <= 1'b1;
        end else if (consume && rd_ptr == 2'(e)) begin
          entry_ready[e] <= 1'b0;
        end
      end
    end
  end

  // descriptor storage, written only from the macro output
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         tmpl_clk;
    logic         ctl_clk;
    logic [127:0] tmpl_q;
    control_t     ctl_q;

    clock_gate u_tmpl_gate (
      .clk     (clk),
      .enable  (fetch_third & (cap_slot == 2'(e))),
      .scan_en (scan_en),
      .gclk    (tmpl_clk)
    );

    clock_gate u_ctl_gate (
      .clk     (clk),
      .enable  (fetch_second & (cap_slot == 2'(e))),
      .scan_en (scan_en),
      .gclk    (ctl_clk)
    );

    always_ff @(posedge tmpl_clk) begin
      tmpl_q <= mem_rdata;
    end

    always_ff @(posedge ctl_clk) begin
      ctl_q <= cap_ctl;
    end

    assign tmpl[e] = tmpl_q;
    assign ctl[e] = ctl_q;
  end

  // Select the head descriptor by compare, because rd_ptr has a code 3 that
  // never occurs and an index would read past the three entries.
  always_comb begin
    head_ready = entry_ready[0];
    head_tmpl = tmpl[0];
    head_ctl = ctl[0];
    for (int e = 1; e < ENTRIES; e++) begin
      if (rd_ptr == 2'(e)) begin
        head_ready = entry_ready[e];
        head_tmpl = tmpl[e];
        head_ctl = ctl[e];
      end
    end
  end

  assign has_data = head_tmpl[126];
  assign four_dw = head_tmpl[125];
  assign length_big = (head_ctl.length == 10'd0) | (head_ctl.length > 10'd128);

  always_comb begin
    if (!has_data) begin
      pay_dw = 8'd0;
      sent_length = head_ctl.length;
      addr_step = (head_ctl.length == 10'd0) ? 11'd1024 : {1'b0, head_ctl.length};
    end else if (length_big) begin
      pay_dw = 8'd128;
      sent_length = 10'd128;
      addr_step = 11'd128;
    end else begin
      pay_dw = head_ctl.length[7:0];
      sent_length = head_ctl.length;
      addr_step = {1'b0, head_ctl.length};
    end
  end

  assign desc_err = (head_ctl.cls == 2'd3) | head_ctl.delay[7] | (has_data & length_big);
  assign repeat_count = (head_ctl.repeats == 12'd0) ? 12'd1 : head_ctl.repeats;
  assign last_repeat = head_started ? (remaining == 12'd1) : (repeat_count == 12'd1);

  // per-repeat tag and address
  always_comb begin
    if (head_started) begin
      tag = cur_tag;
      dw_addr = cur_addr;
    end else begin
      tag = head_tmpl[79:72];
      if (four_dw) begin
        dw_addr = {head_tmpl[63:32], head_tmpl[31:2]};
      end else begin
        dw_addr = {32'd0, head_tmpl[63:34]};
      end
    end
  end

  // build the header
  always_comb begin
    hdr = head_tmpl;
    hdr[105:96] = sent_length;
    hdr[79:72] = tag;
    if (four_dw) begin
      hdr[63:32] = dw_addr[61:30];
      hdr[31:2] = dw_addr[29:0];
    end else begin
      hdr[63:34] = dw_addr[29:0];
    end
  end

  assign next_tlp.hdr = hdr;
  assign next_tlp.vc = head_ctl.vc;
  assign next_tlp.cls = (head_ctl.cls == 2'd3) ? CLS_P : head_ctl.cls;
  assign next_tlp.pay_dw = pay_dw;
  assign next_tlp.pat_off = head_ctl.pat_off;

  // output register and gap
  assign out_fire = out_valid & (out_timed ? ins_ready : cand_ready);
  assign gap_ok = out_valid ? (out_fire & (out_gap == 10'd0)) : (gap_count <= 10'd1);
  assign out_load = running & head_ready & gap_ok & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      gap_count <= '0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (out_fire) begin
        out_valid <= 1'b0;
      end
      if (out_fire) begin
        gap_count <= out_gap;
      end else if (gap_count != 10'd0) begin
        gap_count <= gap_count - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_tlp <= next_tlp;
      out_timed <= head_ctl.delay != 8'd0;
      out_delay <= head_ctl.delay[7] ? 7'd127 : head_ctl.delay[6:0];
      out_gap <= head_ctl.gap;
    end
  end

  // repeat counters
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_started <= 1'b0;
    end else if (out_load) begin
      head_started <= ~last_repeat;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      cur_tag <= tag + 8'd1;
      cur_addr <= dw_addr + 62'(addr_step);
      remaining <= (head_started ? remaining : repeat_count) - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_desc_err <= 1'b0;
    end else begin
      ev_desc_err <= out_load & ~head_started & desc_err;
    end
  end

  assign st_running = running | out_valid;
  assign cand_valid = out_valid & ~out_timed;
  assign cand = out_tlp;
  assign ins_valid = out_valid & out_timed;
  assign ins = out_tlp;
  assign ins_delay = out_delay;

  // check the buffer accounting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetch_first && alloc_count == 2'(ENTRIES)))
      else $error("engine %0d: prefetch buffer overrun", ENGINE);
      assert (!(write_first && fetch_second))
      else $error("engine %0d: host write inside a fetch", ENGINE);
      assert (rd_ptr < 2'(ENTRIES) && wr_ptr < 2'(ENTRIES))
      else $error("engine %0d: buffer pointer out of range", ENGINE);
    end
  end

endmodule
